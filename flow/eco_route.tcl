# ============================================================================
# eco_route.tcl
# Slew, setup and hold repair on extracted parasitics
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

# The threshold flavours of a cell share its outline and pins, and the
# kit's LEF macros of the three flavours differ only in their implant
# layers. A change that swaps thresholds alone therefore needs no route.
proc threshold_stem {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

if {[info exists ::env(ECO_SWAPS)]} {
    # ------------------------------------------------------------------------
    # Threshold swaps on the routed database
    # ------------------------------------------------------------------------
    # The repair session found threshold swaps only. Its own database has
    # lost the swapped cells' wires, since ending the incremental global
    # route removes the wires of every net that it marked, so this session
    # makes the same swaps on the routed database, outside any global
    # route, and keeps every wire.
    read_stage 5_2_route
    set handle [open $::env(ECO_SWAPS)]
    set swaps [split [string trim [read $handle]] \n]
    close $handle
    foreach swap $swaps {
        lassign $swap name master
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "threshold swap: no cell $name"
        }
        if {[threshold_stem [[$inst getMaster] getName]] ne [threshold_stem $master]} {
            error "threshold swap: $name is [[$inst getMaster] getName], not a flavour of $master"
        }
        puts "$name: [[$inst getMaster] getName] -> $master"
        replace_cell [get_cells [string map {\\ {}} $name]] $master
    }
    puts "Cells swapped to another threshold on the routed database: [llength $swaps]"
    set drc_report ""
} else {
    read_stage 5_2_route
    apply_dont_use
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_2_route.spef
    }
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers

    slack_summary "Routed, before the ECO"
    report_check_types -max_slew -max_capacitance -violators

    # ------------------------------------------------------------------------
    # Cells before
    # ------------------------------------------------------------------------
    # Each cell's master and place are recorded, so that new, resized and
    # moved cells are known afterwards. Placed cells are locked, so that
    # detailed placement moves only the new ones.
    set block [ord::get_db_block]
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------
    # Setup is repaired here as well, since detailed routing can lose 20 ps
    # against global route on the core reset's path through the scan bypass
    # into the accumulator's synchronous resets.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }

    # New and resized cells. A change of threshold alone, on cells that kept
    # their places, with no cell added or removed, is made again on the
    # routed database in a session of its own (above).
    set touched {}
    set swaps {}
    set swaps_only [expr {[llength [$block getInsts]] == [dict size $masters]}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            lappend touched $inst
            set swaps_only 0
        } elseif {[dict get $masters $name] ne $master} {
            lappend touched $inst
            lappend swaps [list $name $master]
            if {[threshold_stem [dict get $masters $name]] ne [threshold_stem $master]} {
                set swaps_only 0
            }
        } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            set swaps_only 0
        }
    }
    puts "Cells added or resized by the ECO: [llength $touched]"

    if {[llength $touched] && $swaps_only} {
        set swap_file $build_dir/5_3_eco_swaps.txt
        set handle [open $swap_file w]
        puts $handle [join $swaps \n]
        close $handle
        puts "Threshold swaps only: [llength $swaps], made on the routed database without a route"
        exec env ECO_SWAPS=$swap_file openroad -no_init -no_splash -threads [thread_count] -exit \
            $::env(PROJECT_DIR)/flow/eco_route.tcl >@ stdout 2>@ stderr
        exit
    }

    # When a cell was added, moved or resized, every signal wire is routed
    # again on the kept guides. Rerouting only the changed nets and the nets
    # beside new cells still stopped on DRT-1231 at an untouched flop's pin
    # (u_readout's tag_valid[5] SE, slice at the 53% outline), so unchanged
    # nets keep their global paths but not their wires.
    set reroute [dict create]
    if {[llength $touched]} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set reroute [$net getName] $net
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "Nets rerouted by the ECO: [dict size $reroute]"

    # ------------------------------------------------------------------------
    # Detailed route of the changed nets
    # ------------------------------------------------------------------------
    # With nothing to repair the routed database passes through unchanged.
    set drc_report $build_dir/5_3_eco_drc.rpt
    file delete -force $drc_report
    if {[dict size $reroute]} {
        global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    } else {
        global_route -end_incremental
    }
}
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
        if {[string match "*violation type*" $line]} {
            incr violations
        }
    }
    close $report
}
puts "ECO detailed route DRC violations: $violations"
check_antennas -report_file $build_dir/5_3_eco_antenna.rpt

global_connect
write_stage 5_3_eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
if {[info exists ::env(ECO_SWAPS)]} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
}
slack_summary "After the ECO, extracted"
report_check_types -max_slew -max_capacitance -violators
