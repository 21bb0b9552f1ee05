# ============================================================================
# clock_points.tcl
# Core clock arrival at the slot gates and pins
# ============================================================================

proc report_slot_clock {} {
    sta::worst_slack_cmd max
    puts "Slot clock gates and pins (ps)"
    puts [format "%-26s %8s %8s" pin slow fast]
    set slice_pins {}
    for {set slot 0} {$slot < 4} {incr slot} {
        foreach pin_name [list u_slot_gate$slot/u_icg/CLK u_slot_gate$slot/u_icg/GCLK u_slice$slot/core_clk] {
            set vertex [lindex [[get_pins $pin_name] vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
            set slow [expr {[dict get $arrival slow] * 1e12}]
            set fast [expr {[dict get $arrival fast] * 1e12}]
            puts [format "%-26s %8.1f %8.1f" $pin_name $slow $fast]
            if {[string match u_slice* $pin_name]} {
                lappend slice_pins [list $slow $fast]
            }
        }
    }
    set slow [lmap pair $slice_pins {lindex $pair 0}]
    set fast [lmap pair $slice_pins {lindex $pair 1}]
    puts [format "Slice clock pin spread: slow %.1f ps, fast %.1f ps" \
        [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
        [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
}

# Top registers against the slice flops, whose mean latency behind the clock
# pin comes with the slice's views
proc report_register_clock {} {
    global slice_clock_latency
    foreach corner {slow fast} {
        source $::env(PROJECT_DIR)/build/rockjumper_slice/views/clock_latency_$corner.tcl
    }
    sta::worst_slack_cmd max
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $latencies {
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        set slice_times {}
        for {set slot 0} {$slot < 4} {incr slot} {
            set vertex [lindex [[get_pins u_slice$slot/core_clk] vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
            lappend slice_times [expr {$arrival * 1e12 + [dict get $slice_clock_latency $corner]}]
        }
        puts [format "Top registers (%s): %d, min %.1f, mean %.1f, max %.1f ps; slice flops mean %.1f ps" \
            $corner [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$slice_times] / 4.0}]]
    }
}
