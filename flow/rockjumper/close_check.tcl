# ============================================================================
# close_check.tcl
# Closing round's result in one mode
# ============================================================================

# Read as sign-off reads it: the mode's own SDC, both corners, the closing
# round's extracted parasitics and propagated clocks. The build stops here
# unless setup and hold keep their margins at both corners and no pin is
# over its slew or capacitance limit.
source $::env(PROJECT_DIR)/flow/common.tcl
set mode $::env(CHECK_MODE)
read_stage 5_6_close
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_6_close.spef
}
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]

# The flow's report has read within 1 ps of sign-off's at the top, and flat
# timing's hold 3 ps under it (Ninth Pass, section 3).
set margin 5.0

set failures {}
foreach {kind check} {max setup min hold} {
    foreach corner {slow fast} {
        set path_end [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack] 0]
        if {$path_end eq ""} {
            lappend failures "$check at $corner: no path"
            continue
        }
        set slack [expr {[$path_end slack] * 1e12}]
        set endpoint [get_full_name [[$path_end path] pin]]
        puts [format "%s %s %s: %.2f ps at %s" $mode $check $corner $slack $endpoint]
        if {$slack < $margin} {
            lappend failures [format "%s at %s %.2f ps (%s)" $check $corner $slack $endpoint]
        }
    }
}

foreach {check option} {slew -max_slew capacitance -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $option -violators
    set report [sta::redirect_string_end]
    set violators [regexp -all {\(VIOLATED\)} $report]
    puts "$mode $check violations: $violators"
    if {$violators} {
        puts $report
        lappend failures "$violators $check violations"
    }
}

if {[llength $failures]} {
    error "closing check $mode: [join $failures {; }]"
}
puts "CLOSING CHECK PASS $mode"
