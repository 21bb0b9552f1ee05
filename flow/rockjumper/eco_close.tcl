# ============================================================================
# eco_close.tcl
# Closing round on the routed top
# ============================================================================

# The last stage that changes the layout. It repairs setup, hold and slew on
# extracted parasitics at both corners, reroutes only the nets that it
# changed, and repeats until the design is within its targets or the rounds
# run out. The stage's mode checks (close_check.tcl) then decide the build.
source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/rockjumper/eco_common.tcl
read_stage 5_5_pins
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Cells marked dont_touch make insert_buffer refuse every load pin on them
# (RSZ-3017; release 1.2's final round marked registers, gates and clock
# cells). Only the clock network's cells stay marked.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set clock_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(trunk_|clkbuf|clkload|cts)} [$inst getName]]
        || [regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend clock_cells $inst
        $inst setDoNotTouch 1
    }
}
puts "Clock cells kept: [llength $clock_cells]"

# ----------------------------------------------------------------------------
# Parasitics and reroute
# ----------------------------------------------------------------------------
# Extraction in this session would drop the router's patches from the
# database that it still routes and writes, so a saved stage is extracted
# in a session of its own.
proc extract_and_read {input output} {
    global build_dir
    exec env EXTRACT_INPUT=$input EXTRACT_OUTPUT=$output \
        openroad -no_init -no_splash -threads [thread_count] -exit \
        $::env(PROJECT_DIR)/flow/extract_spef.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$output.spef
    }
}

extract_and_read 5_5_pins 5_6_close
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

slack_summary "Before the closing round"
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The mode checks want 5 ps of setup and hold at both corners. Repair aims
# higher, so that the reroute of the changed nets cannot take a repaired
# endpoint below the check.
set setup_target 10.0
set hold_target  10.0
set hold_guard   20.0
set setup_guard  40.0
set delay_cell   BUFx2_ASAP7_75t_R
# A slower cell drives its net more slowly too, and the hold swap looked
# at setup slack alone. On the trial of runs/eighteenth_pass.rst the
# closing round's check stopped the build on input583/Y (rx_word[14]'s
# input buffer) at 382.4 ps against the 320 ps limit at SS: the first
# round's hold swap had taken that BUFx3 from low to regular threshold,
# from 305.4 ps. A hold swap now leaves a cell whose net already sees more
# than hold_swap_slew at SS on a pin of a standard cell (the flow's slew
# report lists none at a slice's pins, where the trial's rx nets read
# over 500 ps); with it, that round's swaps on the trial's database left
# input583 as it was.
set hold_swap_slew 240.0

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# A cell of the same size with another threshold has the same pins, so a
# swap needs no routing.
proc flavour_cell {inst step} {
    set name [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $name]} {
        return ""
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
        return ""
    }
    set order {SL L R}
    set index [expr {[lsearch $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set cell [get_lib_cells -quiet */$stem[lindex $order $index]]
    if {![llength $cell] || [get_property [lindex $cell 0] dont_use]} {
        return ""
    }
    return [get_name [lindex $cell 0]]
}

# Cells of the data paths to the endpoints within a slack, launching
# register and endpoint excluded. Every path is read before any swap, since
# a path end read after a timing update aborts the tool.
proc path_cells {kind corner limit} {
    set names {}
    set path_ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 500 \
                       -endpoint_path_count 1 -slack_max $limit]
    foreach path_end $path_ends {
        foreach pin [lrange [[$path_end path] pins] 1 end] {
            set inst [$pin instance]
            set name [get_full_name $inst]
            if {$name eq "" || $name in $names} {
                continue
            }
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG|rockjumper_slice|fakeram)} [get_property $inst ref_name]]} {
                break
            }
            lappend names $name
        }
    }
    return $names
}

# Faster cells on setup paths, where the output keeps hold_guard of hold
# slack
proc swap_for_setup {} {
    global setup_target hold_guard clock_cells
    set changed 0
    foreach name [path_cells max slow $setup_target] {
        set inst [get_cells $name]
        if {[sta::sta_to_db_inst $inst] in $clock_cells} {
            continue
        }
        set output [lindex [get_pins -of_objects $inst -filter "direction==output"] 0]
        if {[get_property $output slack_min] < $hold_guard} {
            continue
        }
        set cell [flavour_cell $inst -1]
        if {$cell ne ""} {
            replace_cell $inst $cell
            incr changed
        }
    }
    return $changed
}

# Slower cells on hold paths, where the output keeps setup_guard of setup
# slack
proc swap_for_hold {} {
    global hold_target setup_guard hold_swap_slew clock_cells
    set changed 0
    set names {}
    foreach corner {fast slow} {
        foreach name [path_cells min $corner $hold_target] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    foreach name $names {
        set inst [get_cells $name]
        if {[sta::sta_to_db_inst $inst] in $clock_cells} {
            continue
        }
        set output [lindex [get_pins -of_objects $inst -filter "direction==output"] 0]
        if {[get_property $output slack_max] < $setup_guard} {
            continue
        }
        set net_slew 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output]] {
            if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                set net_slew [expr {max($net_slew, [get_property $pin slew_max])}]
            }
        }
        if {$net_slew > $hold_swap_slew} {
            continue
        }
        set cell [flavour_cell $inst 1]
        if {$cell ne ""} {
            replace_cell $inst $cell
            incr changed
        }
    }
    return $changed
}

# Faster drivers of pins over the slew limit
proc swap_for_slew {} {
    global clock_cells
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set changed 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [$driver instance]
            if {[sta::sta_to_db_inst $inst] in $clock_cells} {
                continue
            }
            set cell [flavour_cell $inst -1]
            if {$cell ne ""} {
                replace_cell $inst $cell
                incr changed
            }
        }
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Endpoints still under the hold target at either corner get a chain of
# delay cells in front of them, beside the endpoint, as long as their setup
# slack at SS leaves room for it.
proc insert_hold_buffers {} {
    global hold_target setup_guard delay_cell buffer_count
    set found {}
    foreach corner {fast slow} {
        set path_ends [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                           -endpoint_path_count 1 -slack_max $hold_target]
        foreach path_end $path_ends {
            set name [get_full_name [[$path_end path] pin]]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
                dict set found $name [list $slack $corner]
            }
        }
    }
    set inserted 0
    dict for {name worst} $found {
        lassign $worst slack corner
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts "hold endpoint $name ($slack ps): an output port, left to the check"
            continue
        }
        set setup [get_property $pin slack_max]
        set db_pin [sta::sta_to_db_pin $pin]
        set box [$db_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        # A BUFx2 of the R flavour adds about 10 ps at FF and 30 ps at SS
        # on a short net.
        set step [expr {$corner eq "fast" ? 10.0 : 30.0}]
        set count [expr {min(4, int(ceil(($hold_target - $slack) / $step)))}]
        if {$setup < $setup_guard + 30.0 * $count} {
            set count [expr {int(($setup - $setup_guard) / 30.0)}]
        }
        if {$count < 1} {
            puts [format "hold endpoint %s (%.1f ps): setup slack %.1f ps, no buffer" $name $slack $setup]
            continue
        }
        # A macro's or slice's pin lies on its edge, so its cell is placed
        # just outside
        if {[[[$db_pin getInst] getMaster] isBlock]} {
            set x [expr {$x - 2.0}]
        }
        incr buffer_count
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name close_hold_$buffer_count -net_name close_hold_${buffer_count}_net
        # insert_buffer puts the cell in its load's module and appends a
        # number to its name, and on an empty load list it only warns
        # (RSZ-3015). Each cell of the chain is therefore found as the driver
        # of the pin behind it, and the next one goes in front of its input.
        set load $pin
        for {set link 0} {$link < $count} {incr link} {
            set driver [lindex [get_pins -of_objects [get_nets -of_objects $load] \
                                    -filter "direction==output"] 0]
            set cell [$driver instance]
            if {![string match *close_hold_* [get_full_name $cell]]} {
                error "no delay cell in front of [get_full_name $load]"
            }
            set load [get_pins -of_objects $cell -filter "direction==input"]
            if {$link + 1 < $count} {
                incr buffer_count
                insert_buffer -buffer_cell $delay_cell -load_pins $load -location [list $x $y] \
                    -buffer_name close_hold_$buffer_count -net_name close_hold_${buffer_count}_net
            }
        }
        puts [format "hold endpoint %s (%.1f ps, setup %.1f ps): %d delay cells" $name $slack $setup $count]
        incr inserted $count
    }
    return $inserted
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set buffer_count 0
for {set round 1} {$round <= 3} {incr round} {
    set swapped [swap_for_setup]
    incr swapped [swap_for_slew]
    incr swapped [swap_for_hold]
    puts "Round $round: $swapped threshold swaps"

    lock_placed_cells
    global_route -start_incremental
    set inserted [insert_hold_buffers]
    set touched [legalize_changed_cells]
    puts "Round $round: $inserted hold buffers, $touched cells added or changed"
    if {!$inserted} {
        global_route -end_incremental
        break
    }
    reroute_changed_nets $build_dir/5_6_close_drc.rpt
    global_connect
    write_stage 5_6_close
    extract_and_read 5_6_close 5_6_close
    slack_summary "Closing round $round, extracted"
}

# Threshold swaps keep every pin where it is and need no route, so a last
# pass takes what the reroute moved.
set swapped [swap_for_setup]
incr swapped [swap_for_slew]
incr swapped [swap_for_hold]
puts "Last pass: $swapped threshold swaps"

check_antennas -report_file $build_dir/5_6_close_antenna.rpt
global_connect
write_stage 5_6_close
slack_summary "After the closing round"
report_check_types -max_slew -max_capacitance -violators
