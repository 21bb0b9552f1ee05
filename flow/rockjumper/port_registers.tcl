# ============================================================================
# port_registers.tcl
# Registers on port paths near their clock's mean arrival
# ============================================================================

# Sourced by clock_tree.tcl once the register trees and their pads are
# final, with the design, the constraints and propagated clocks loaded.
#
# Port budgets count from a clock's mean arrival at the registers, so they
# hold only for registers clocked near that mean, and the specification's
# limits keep every register on a port path within 5% of the period (50 ps
# for core_clk) of its clock's mean at every corner. Here every such
# register that arrives early by more than end_window, half of that, at SS
# or FF with placement parasitics is brought near the mean, which leaves
# room for the arrivals to move up to the extracted layout. A from-empty build of 67f9090, which had no such
# step, failed that limit on 2 of 1,616 core_clk port registers at every
# corner, the worst 102 ps ahead of the mean at SS.
#
# Scan chain ends. A chain's first and last flops are registers on port
# paths, since scan_in and scan_out carry budgets in both modes, and
# stitching picks them by place, before there is a tree. On that build
# chain 20 ended at the second stage of u_apb_bridge's APB reset
# synchronizer, the worst register above. Each end of each chain that lies
# more than end_window from its clock's mean at either corner trades places
# with the chain's nearest flop that lies within it at both corners. The
# last end takes no first stage of a synchronizer, whose output would then
# reach scan_out unsynchronized.
#
# Other registers. A functional port register that arrives more than
# end_window ahead of the mean at either corner gets clock buffers of its
# own, one chain of them between its clock net and its clock pin. The first
# buffer measures what a buffer adds there (about 24 ps), and each later
# round adds or removes the buffers that bring the register nearest the
# mean at SS. On the tree of this flow the core reset synchronizer's two
# flops, whose reset pins take core_rst_n, arrived 86 ps ahead of the mean
# at SS (placement parasitics) and get four buffers each. A register that
# arrives late is only reported: the stream FIFOs' output registers arrive
# up to 31 ps after the mean here.

set window_share 0.025

# The register arrivals of a clock at each corner in ps, and their means,
# over the registers that the budgets' mean takes
proc clock_times {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [dict create]
    dict for {pin corners} $pins {
        dict set times [get_full_name [$pin instance]] \
            [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
    }
    return [list $times [dict map {corner seconds} $means {expr {$seconds * 1e12}}]]
}

# The largest distance from the mean over the corners, in ps, or an empty
# string for an instance that the clock does not reach
proc mean_offset {times means inst_name} {
    if {![dict exists $times $inst_name]} {
        return ""
    }
    set offset 0.0
    dict for {corner mean} $means {
        set offset [expr {max($offset, abs([dict get $times $inst_name $corner] - $mean))}]
    }
    return $offset
}

# The timer's name of an instance, without the database's escapes
proc timer_name {inst} {
    string map {\\ {}} [$inst getName]
}

# A flop whose D input is reached from a register or block pin of another
# clock
proc takes_other_clock {inst clock} {
    foreach pin [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        foreach source_clock [get_property $pin clocks] {
            if {[get_full_name $source_clock] ne $clock} {
                return 1
            }
        }
    }
    return 0
}

# The scan inputs that a net reaches directly or through buffers (timing
# repair buffers long chain links), and whether it reaches the scan_out
# buffer of the chain
proc scan_loads {net chain} {
    set found {}
    set reaches_out 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getName] eq "scan_out_buffer_$chain"} {
                set reaches_out 1
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [list $found $reaches_out]
}

# The chain's flops in order, from the flop behind the scan_in buffer to
# the flop ahead of the scan_out buffer
proc chain_order {chain} {
    set block [ord::get_db_block]
    set net [[[$block findInst scan_in_buffer_$chain] findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 2]] getNet]
    set order {}
    while {1} {
        lassign [scan_loads $net $chain] next reaches_out
        if {$reaches_out && ![llength $next]} {
            return $order
        }
        if {[llength $next] != 1 || $reaches_out} {
            error "chain $chain: [$net getName] reaches [llength $next] scan inputs and the scan_out buffer $reaches_out times"
        }
        lappend order [lindex $next 0]
        if {[llength $order] > 100000} {
            error "chain $chain: the walk does not end"
        }
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
}

proc distance_um {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}

# Take the flop at index from the chain, feed the next flop from the net
# that fed it, and return the net where its own link ended, which its QN
# still reaches
proc unlink {order index} {
    set inst [lindex $order $index]
    set following [[lindex $order [expr {$index + 1}]] findITerm SI]
    set own_end [$following getNet]
    set previous_net [[$inst findITerm SI] getNet]
    $following disconnect
    [$inst findITerm SI] disconnect
    $following connect $previous_net
    return $own_end
}

set block [ord::get_db_block]
lassign $::env(MIN_BUF_CELL_AND_PORTS) port_buffer_name buffer_in buffer_out
set ends_moved 0
proc window_of {clock} {
    global window_share
    expr {$window_share * [sta::time_ui_sta [get_property [get_clocks $clock] period]] * 1e12}
}

foreach {chain clock} $scan_chains {
    set end_window [window_of $clock]
    lassign [clock_times $clock] times means
    foreach end {first last} {
        set order [chain_order $chain]
        set end_inst [lindex $order [expr {$end eq "first" ? 0 : "end"}]]
        set end_name [timer_name $end_inst]
        set offset [mean_offset $times $means $end_name]
        if {$offset eq ""} {
            error "chain $chain: $end_name has no $clock arrival"
        }
        if {$offset <= $end_window} {
            puts [format "Chain %d %s flop %s: %.1f ps from the %s mean, kept" $chain $end $end_name $offset $clock]
            continue
        }
        set best ""
        set best_distance 1e12
        for {set index 1} {$index < [llength $order] - 1} {incr index} {
            set inst [lindex $order $index]
            set name [timer_name $inst]
            set candidate_offset [mean_offset $times $means $name]
            if {$candidate_offset eq "" || $candidate_offset > $end_window} {
                continue
            }
            set distance [distance_um $inst $end_inst]
            if {$distance >= $best_distance} {
                continue
            }
            if {$end eq "last" && [takes_other_clock $inst $clock]} {
                continue
            }
            set best $index
            set best_distance $distance
        }
        if {$best eq ""} {
            error "chain $chain: no flop within $end_window ps of the $clock mean for the $end end"
        }
        set inst [lindex $order $best]
        set own_end [unlink $order $best]
        if {$end eq "first"} {
            # scan_in buffer, the new flop, then the old first flop
            set head [[$end_inst findITerm SI] getNet]
            [$end_inst findITerm SI] disconnect
            [$inst findITerm SI] connect $head
            [$end_inst findITerm SI] connect $own_end
        } else {
            # the old last flop, the new flop, then the scan_out buffer
            set out_pin [[$block findInst scan_out_buffer_$chain] findITerm $buffer_in]
            set tail [$out_pin getNet]
            $out_pin disconnect
            [$inst findITerm SI] connect $tail
            $out_pin connect $own_end
        }
        puts [format "Chain %d %s flop %s: %.1f ps from the %s mean; %s (%.1f ps, %.1f um away) takes its place" \
            $chain $end $end_name $offset $clock [timer_name $inst] \
            [mean_offset $times $means [timer_name $inst]] $best_distance]
        incr ends_moved
    }
    set order [chain_order $chain]
    foreach end {first last} {
        set name [timer_name [lindex $order [expr {$end eq "first" ? 0 : "end"}]]]
        puts [format "Chain %d: %d flops, %s flop %s %.1f ps from the %s mean" $chain [llength $order] \
            $end $name [mean_offset $times $means $name] $clock]
    }
}
puts "Scan chain ends moved: $ends_moved"

# ----------------------------------------------------------------------------
# Clock buffers for early port registers
# ----------------------------------------------------------------------------
# The registers that a functional input reaches first and those that start
# a path to an output, with scan_en held at 0 as in functional mode
proc port_registers {} {
    set_case_analysis 0 [get_ports scan_en]
    set found [dict create]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    unset_case_analysis [get_ports scan_en]
    return [dict keys $found]
}

# One more clock buffer between a register's clock net and its clock pin,
# beside the register
proc add_register_pad {name} {
    set block [ord::get_db_block]
    set label [string map {/ _ \\ {} [ _ ] _ . _ $ _} $name]
    set count 0
    while {[$block findInst clkpad_${label}_$count] ne "NULL"} {
        incr count
    }
    insert_clock_pad [$block findInst $name] CLK clkpad_${label}_$count $count
}

# The last buffer that add_register_pad put ahead of a register comes out
proc remove_register_pad {name} {
    remove_clock_pad [[[ord::get_db_block] findInst $name] findITerm CLK] clkpad_*
}

# A register early by more than the window gets one buffer, which measures
# the delay that a buffer adds there; each later round adds or removes the
# buffers that bring it nearest the mean at SS by that measured delay.
set registers [port_registers]
set late_registers {}
set pad_count [dict create]
set first_arrival [dict create]
for {set round 0} {$round < 6} {incr round} {
    # Buffers are legalized before they are measured: legalization moved
    # six stacked buffers apart and took their register from 86 ps early to
    # 49 ps late, about 22 ps a buffer.
    detailed_placement
    estimate_parasitics -placement
    set changed 0
    foreach clock [lsort -unique [dict values [dict create {*}$scan_chains]]] {
        set end_window [window_of $clock]
        lassign [clock_times $clock] times means
        foreach name $registers {
            if {![dict exists $times $name]} {
                continue
            }
            set early 0.0
            set late 0.0
            dict for {corner mean} $means {
                set early [expr {max($early, $mean - [dict get $times $name $corner])}]
                set late [expr {max($late, [dict get $times $name $corner] - $mean)}]
            }
            set slow_early [expr {[dict get $means slow] - [dict get $times $name slow]}]
            set db_name [string map {[ \\[ ] \\]} $name]
            if {![dict exists $pad_count $name]} {
                if {$round == 0 && $late > $end_window} {
                    lappend late_registers [list $late $name]
                }
                if {$early <= $end_window} {
                    continue
                }
                dict set first_arrival $name [dict get $times $name slow]
                dict set pad_count $name 1
                add_register_pad $db_name
                puts [format "Round %d: port register %s %.1f ps ahead of the %s mean, 1 clock buffer added" \
                    $round $name $early $clock]
                incr changed
                continue
            }
            set count [dict get $pad_count $name]
            if {$count == 0} {
                continue
            }
            set step [expr {([dict get $times $name slow] - [dict get $first_arrival $name]) / $count}]
            if {$step < 1.0} {
                error "$name: its $count clock buffers add [format %.1f $step] ps each"
            }
            set change [expr {int(round($slow_early / $step))}]
            set change [expr {max($change, -$count)}]
            if {$change == 0} {
                continue
            }
            puts [format "Round %d: port register %s %.1f ps ahead of the %s mean at SS, %.1f ps a buffer, %+d clock buffers" \
                $round $name $slow_early $clock $step $change]
            for {set i 0} {$i < abs($change)} {incr i} {
                if {$change > 0} {
                    add_register_pad $db_name
                } else {
                    remove_register_pad $db_name
                }
            }
            dict set pad_count $name [expr {$count + $change}]
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}
if {[llength $late_registers]} {
    lassign [lindex [lsort -real -decreasing -index 0 $late_registers] 0] worst worst_name
    puts [format "Port registers after their clock's mean by more than the window: %d, latest %s %.1f ps; left as they are" \
        [llength $late_registers] $worst_name $worst]
}
detailed_placement
estimate_parasitics -placement
foreach clock [lsort -unique [dict values [dict create {*}$scan_chains]]] {
    lassign [clock_times $clock] times means
    dict for {name count} $pad_count {
        if {[dict exists $times $name]} {
            puts [format "Port register %s: %d clock buffers, %+.1f ps at SS and %+.1f ps at FF from the %s mean" \
                $name $count [expr {[dict get $times $name slow] - [dict get $means slow]}] \
                [expr {[dict get $times $name fast] - [dict get $means fast]}] $clock]
        }
    }
}
