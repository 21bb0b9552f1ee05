# ============================================================================
# common.tcl
# Libraries, corners and stage databases for own stages
# ============================================================================

# ORFS settings of this level, written by 'make vars'
source $::env(ORFS_VARS)

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $::env(PROJECT_DIR)/flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at both, so every stage that
# times the design loads both corners. A hardened block (block_views in the
# settings) gets the view of each corner in place of the slow one that
# synthesis read.
proc read_libraries {} {
    global block_views
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners slow fast
    set macro_libs {}
    foreach lib $::env(ADDITIONAL_LIBS) {
        if {![string match */views/* $lib]} {
            lappend macro_libs $lib
        }
    }
    foreach {corner libs} [list slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)] {
        foreach lib [concat $libs $macro_libs] {
            read_liberty -corner $corner $lib
        }
        foreach block_name $block_views {
            read_liberty -corner $corner \
                $::env(PROJECT_DIR)/build/$block_name/views/${block_name}_$corner.lib
        }
    }
}

proc read_stage {name} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The flow reads the functional SDC with scan_en left free, so that shift
# paths are timed and repaired too. Sign-off holds scan_en by mode.
proc read_flow_constraints {} {
    global level
    read_sdc $::env(PROJECT_DIR)/constraints/$level.func.sdc
    unset_case_analysis [get_ports scan_en]
}

proc read_mode_constraints {mode} {
    global level
    read_sdc $::env(PROJECT_DIR)/constraints/$level.$mode.sdc
}

# ----------------------------------------------------------------------------
# Dont-use cells
# ----------------------------------------------------------------------------
proc apply_dont_use {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# Slack summary
# ----------------------------------------------------------------------------
proc slack_summary {title} {
    puts "$title"
    puts [format "%-6s %-6s %10s %12s %8s" check corner WNS TNS failing]
    foreach {kind check} {max setup min hold} {
        foreach corner {slow fast} {
            set worst 0.0
            set total 0.0
            set failing 0
            set path_ends [find_timing_paths -path_delay $kind -corner $corner \
                               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            foreach path_end $path_ends {
                set slack [expr {[$path_end slack] * 1e12}]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
                incr failing
            }
            if {!$failing} {
                set path_end [lindex [find_timing_paths -path_delay $kind -corner $corner \
                                          -sort_by_slack] 0]
                set worst [expr {[$path_end slack] * 1e12}]
            }
            puts [format "%-6s %-6s %10.1f %12.1f %8d" $check $corner $worst $total $failing]
        }
    }
    puts ""
}
