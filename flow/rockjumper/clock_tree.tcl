# ============================================================================
# clock_tree.tcl
# Top clock trunk, register trees and timing repair
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 3_place
read_flow_constraints
apply_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
set_wire_rc -clock -layer M6

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Planned trunk
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/rockjumper/trunk.tcl
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
set_dont_touch [get_cells $trunk_cells]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The tap feeds the top's core registers directly and through the readout and
# FIFO gates; each gated net is listed, or it gets no tree. The FIFO banks'
# clock pins come off their nets for the build and are clocked after it by a
# leaf buffer of their own, fed beside the nearest leaf from the same net, so
# that the banks are clocked with the registers around them and load no
# leaf: a bank on a leaf's net (12 loads, 35 fF) took that leaf's delay to
# 118 ps at FF on the final top of the first full pass.
proc gated_nets {net} {
    set result [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
            set result [concat $result [gated_nets [[$inst findITerm GCLK] getNet]]]
        }
    }
    return $result
}

set tree_nets {}
foreach tap $top_taps {
    set tree_nets [concat $tree_nets [gated_nets $tap]]
}
lappend tree_nets [[$block findBTerm apb_clk] getNet]

# The tree builder took a hierarchical name such as u_low_fifo/fifo_clk for
# a module net with a dozen sinks and left the flat net unbuilt, so every
# tree net gets a flat name first.
foreach net $tree_nets {
    if {[string first / [$net getName]] >= 0} {
        $net rename [string map {/ _ \\ {}} [$net getName]]
    }
}

set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set clock_pin [$inst findITerm clk]
        lappend bank_pins [list $clock_pin [$clock_pin getNet]]
        $clock_pin disconnect
    }
}

set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets \
    -clk_nets [lsort -decreasing [lmap net $tree_nets {$net getName}]]

foreach entry $bank_pins {
    lassign $entry clock_pin net
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set pattern "clkbuf_leaf_*[string map {/ * \\ *} [$net getName]]*"
    set nearest ""
    set nearest_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest [[$inst findITerm A] getNet]
            set nearest_distance $distance
        }
    }
    # A net small enough to need no buffers keeps its pin
    if {$nearest eq ""} {
        $clock_pin connect $net
        puts [format "%s clk -> %s" [[$clock_pin getInst] getName] [$net getName]]
        continue
    }
    set bank_name [string map {/ _ \\ {} [ _ ] _ . _} [[$clock_pin getInst] getName]]
    set bank_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] \
        clkbuf_bank_$bank_name]
    $bank_buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $bank_buffer setPlacementStatus PLACED
    set bank_net [odb::dbNet_create $block clknet_bank_$bank_name]
    $bank_net setSigType CLOCK
    [$bank_buffer findITerm A] connect $nearest
    [$bank_buffer findITerm Y] connect $bank_net
    $clock_pin connect $bank_net
    puts [format "%s clk -> %s (%.1f um)" [[$clock_pin getInst] getName] [$nearest getName] \
        [expr {$nearest_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Branch buffers over their loads
# ----------------------------------------------------------------------------
# The tree builder sets its branch buffers on the points of a regular tree
# over the sinks' bounding box, which in the FIFO quarter lie over the banks,
# and legalization then puts them in the channel beside the banks. On the
# fifth pass the low FIFO's clkbuf_3_5__f stood at (54.4, 108.8) um while
# its fifteen leaf buffers lay below the banks around (32, 39) um: 92 um
# from the centre of its loads. Its net took its leaves' inputs to 495 ps
# at SS against 446 ps on the other branches of the same gate, and its 180
# registers arrived up to 552 ps, the latest of the top's registers
# (routed, before the ECO). Each branch buffer that drives two or more
# clock buffers moves to the centre of those buffers, deepest level first
# so that each level follows the one below it. The builder's dummy loads
# and any register on a branch net (moved to a leaf below) do not count. A
# repeater with one load stays between its driver and its load, and the
# root buffer of each tree stays where the builder put it, beside its gate
# or tap.
set centred 0
set branch_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_([0-9]+)_} [$inst getName] -> depth] && $depth > 0} {
        lappend branch_buffers [list $depth $inst]
    }
}
foreach entry [lsort -integer -decreasing -index 0 $branch_buffers] {
    set inst [lindex $entry 1]
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {![string match clkbuf_* [$load getName]]} {
            continue
        }
        lassign [$load getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr count
    }
    if {$count < 2} {
        continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]
    if {$distance > 10.0} {
        $inst setLocation $x $y
        puts [format "%s moved %.1f um to the centre of its %d loads" [$inst getName] $distance $count]
        incr centred
    }
}
puts "Branch buffers moved to their loads: $centred"

# ----------------------------------------------------------------------------
# Gates beside their trees
# ----------------------------------------------------------------------------
# The tree builder places buffers over the FIFO banks, and legalization
# then moves them out. On the fifth pass the low FIFO's gate and its root
# buffer, placed side by side over a bank, came out 69 um apart, and the
# gate's ICGx1 took 116 ps into that wire at SS (24 ps on the fourth
# pass), so the FIFO's registers arrived 152 ps after the slice flops. The
# tree is legalized first, and each of the top's gates then moves beside
# the root buffer that it drives, or to the centre of its loads where the
# builder added none, and stays there.
detailed_placement
set moved_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_slot_gate* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match clkbuf_* [[lindex $loads 0] getName]]} {
        lassign [[lindex $loads 0] getLocation] x y
        set x [expr {$x - [[$inst getMaster] getWidth]}]
    } else {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [$load getLocation] load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
    }
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved_gates $inst
    puts [format "%s moved %.1f um to its tree" [$inst getName] \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]]
}

detailed_placement
foreach inst $moved_gates {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------
# The tree builder can leave a register on a net that drives leaf buffers:
# u_high_fifo/out_select[4] hung on a branch net 100 um long and saw 233 ps
# of clock slew at TT on the final top of the first full pass (limit 60 ps).
# Each such register moves to the output of the nearest leaf buffer on that
# net, one buffer deeper, like the registers around it. The tree builder's
# dummy loads (clkload*) stay where it put them.
set moved 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        } elseif {![string match BUF* $master] && ![string match INV* $master]
                  && ![string match ICG* $master] && ![[$inst getMaster] isBlock]
                  && ![string match clkload* [$inst getName]]} {
            lappend registers $iterm
        }
    }
    if {![llength $leaves]} {
        continue
    }
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        set nearest_distance 1e12
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        puts [format "%s/%s moved from branch %s to %s (%.1f um)" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$net getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
        incr moved
    }
}
puts "Registers moved from branch nets to leaf buffers: $moved"

# ----------------------------------------------------------------------------
# Registers on wide nets
# ----------------------------------------------------------------------------
# A small tree can drive registers that lie far apart straight from one net:
# clknet_1_1_0_trunk_bnw_4_out_regs spanned 174 um with nine registers and
# clknet_1_0_0_trunk_bnw_4_out_regs 84 um with fourteen, and their registers
# saw up to 88 ps of clock slew at TT on the final top of the second pass
# (limit 60 ps). The registers of a net whose span (half perimeter with its
# driver) exceeds wide_span are grouped by 25 um squares of the die.
#
# A group of a gated tree moves to the nearest leaf buffer of the same gate
# when one stands within leaf_reach of the group's centre and nearer than
# the net's own driver. The other groups get a buffer of their own at their
# centre, fed from the net. A buffer fed from the net still hangs on its
# long wire: on the final top of the third pass, the collector registers
# behind the split buffers of clknet_leaf_45_readout_clk_se (161 um) and
# clknet_leaf_58_readout_clk_se (179 um) arrived at up to 661 ps at SS,
# the latest of the block, while leaves of the same gate stood 2.5 to
# 12.5 um from each far group (runs/top_third_pass.rst).
#
# A net under that span can still lie far from its driver. On the trial of
# runs/eighteenth_pass.rst, clknet_2_3__leaf_trunk_bnw_4_out_regs (14
# sequencer registers, span 54.8 um) had its buffer about 40 um from its
# registers, whose clock pins read 61.7 to 65.6 ps of slew at SS here with
# placement parasitics; sign-off's clock check read 66.7 ps at TT on the
# detailed route and 62.1 ps after the ECO round (limit 60 ps). No other
# register net of the top read more than 40.3 ps. So a net is also split
# when a register's clock pin reads more than slow_pin_slew at SS here.

# The clock gate that a clock net hangs behind, through buffers and
# inverters, or none
proc gate_of {net_name} {
    global gate_cache
    if {[info exists gate_cache($net_name)]} {
        return $gate_cache($net_name)
    }
    set net [[ord::get_db_block] findNet $net_name]
    set gate ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
            break
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set gate_cache($net_name) $gate
    return $gate
}

set wide_span 60.0
set slow_pin_slew 50.0
set square 25.0
set leaf_reach 20.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The worst clock pin slew at SS of a net's registers, in ps
proc register_pin_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set gate_leaves [dict create]
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set gate [gate_of [[[$inst findITerm Y] getNet] getName]]
        if {$gate ne ""} {
            dict lappend gate_leaves $gate $inst
        }
    }
}
set moved_groups 0
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match trunk_* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    set xs [list $x]
    set ys [list $y]
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]
            || [[$inst getMaster] isBlock] || [string match clkload* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend registers $iterm
    }
    if {![llength $registers]} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set pin_slew [register_pin_slew $registers]
    if {$span <= $wide_span && $pin_slew <= $slow_pin_slew} {
        continue
    }
    set groups [dict create]
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups "[expr {int($x / 1000.0 / $square)}] [expr {int($y / 1000.0 / $square)}]" $iterm
    }
    set gate [gate_of [$net getName]]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set index 0
    set moved_here 0
    dict for {key iterms} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $iterms]}]
        set centre_y [expr {$sum_y / [llength $iterms]}]
        set nearest ""
        set nearest_distance [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
        if {$gate ne "" && [dict exists $gate_leaves $gate]} {
            foreach leaf [dict get $gate_leaves $gate] {
                if {$leaf eq [$driver getInst]} {
                    continue
                }
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
                if {$distance < $nearest_distance && $distance <= $leaf_reach * 1000} {
                    set nearest $leaf
                    set nearest_distance $distance
                }
            }
        }
        if {$nearest ne ""} {
            set leaf_net [[$nearest findITerm Y] getNet]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            puts [format "%s: %d registers moved to %s (%.1f um from their centre)" [$net getName] \
                [llength $iterms] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
            incr moved_here
            incr moved_groups
            continue
        }
        set name [string map {/ _ \\ {} [ _ ] _ . _} [$net getName]]_split_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_$name]
        $buffer setLocation [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block clknet_$name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        incr index
    }
    puts [format "%s: %d registers over %.1f um, %.1f ps at SS, %d groups moved to leaves, %d buffered" \
        [$net getName] [llength $registers] $span $pin_slew $moved_here $index]
    incr split_nets
}
puts "Wide or slow register nets split: $split_nets, groups moved to leaves of their gate: $moved_groups"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every register must still see its clock after the build
sta::worst_slack_cmd max
set clocked [dict size [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]]
puts "Core registers with a clock arrival: $clocked"

# ----------------------------------------------------------------------------
# Top registers against the slice flops
# ----------------------------------------------------------------------------
# The slice's mean register latency behind its clock pin comes with its
# views. Each region's tap gets a chain of buffers ahead of its tree until
# the region's registers arrive with the slice flops at the slow corner.
set slice_clock_latency {}
foreach corner {slow fast} {
    source $::env(PROJECT_DIR)/build/rockjumper_slice/views/clock_latency_$corner.tcl
}

# Registers by clock gate, and the ungated ones by region. Each gated tree
# is matched on its own: with one pad chain ahead of all of a region's gates,
# the FIFOs' shallow trees arrived at 400 to 480 ps and the north-west
# readout tree up to 636 ps at SS on the final top of the second pass, while
# the region means matched the slice flops.
proc group_means {corner} {
    global gate_cache
    array unset gate_cache
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        set clock_net [get_full_name [get_nets -of_objects $pin]]
        set gate [gate_of $clock_net]
        if {$gate eq ""} {
            set group "[region_of [sta::sta_to_db_inst [$pin instance]]] direct"
        } else {
            set group "gate $gate"
        }
        dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) \
            + [dict get $corners $corner] * 1e12}]
        dict incr counts $group
    }
    dict map {group sum} $sums {expr {$sum / [dict get $counts $group]}}
}

proc slice_flop_mean {corner} {
    global slice_clock_latency
    sta::worst_slack_cmd max
    set times {}
    for {set slot 0} {$slot < 4} {incr slot} {
        set vertex [lindex [[get_pins u_slice$slot/core_clk] vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
        lappend times [expr {$arrival * 1e12 + [dict get $slice_clock_latency $corner]}]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Pads go between a region's tap and its direct tree, the chain placed
# beside the tap, and between each clock gate and the net that feeds it,
# beside the gate. The tree builder hangs the gates
# behind buffers of their own, so a load leads to a gate when one lies
# downstream of it through buffers.
proc leads_to_gate {iterm} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    # Dummy loads of the tree builder drive nothing
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && [leads_to_gate $load]} {
            return 1
        }
    }
    return 0
}

proc add_pad {region kind} {
    global pads clock_buffer branch_ends region_gates
    set block [ord::get_db_block]
    set tap_net [dict get $branch_ends $region]
    set count [dict get $pads "$region $kind"]
    set driver [[$tap_net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] \
        trunk_pad_${region}_${kind}_$count]
    $pad setLocation $x [expr {$y + 270 * ($count % 8 + 1)}]
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block trunk_pad_${region}_${kind}_${count}_out]
    $pad_net setSigType CLOCK
    # The chain's last pad drives the group; its input moves to the new pad.
    set loads {}
    foreach iterm [$tap_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set on_chain [string match trunk_pad_${region}_${kind}_* [$inst getName]]
        set on_other [string match trunk_pad_${region}_* [$inst getName]]
        set to_gate [expr {!$on_other && [leads_to_gate $iterm]}]
        if {$on_chain || ($kind eq "gated" && $to_gate) || ($kind eq "direct" && !$to_gate && !$on_other)} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $pad_net
    }
    [$pad findITerm A] connect $tap_net
    [$pad findITerm Y] connect $pad_net
    dict set pads "$region $kind" [expr {$count + 1}]
}

# A clock buffer named name between an instance's clock pin and the net that
# fed it, placed count rows' worth above the instance
proc insert_clock_pad {inst pin_name name count} {
    global clock_buffer
    set block [ord::get_db_block]
    set clock_pin [$inst findITerm $pin_name]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    $pad setLocation $x [expr {$y + 270 * ($count % 8 + 1)}]
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block ${name}_out]
    $pad_net setSigType CLOCK
    $clock_pin disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $clock_pin connect $pad_net
}

# The buffer that drives a clock pin comes out, and the net that fed it
# drives the pin again; the buffer's name must match pattern
proc remove_clock_pad {clock_pin pattern} {
    set pad_net [$clock_pin getNet]
    set pad [[$pad_net getFirstOutput] getInst]
    if {![string match $pattern [$pad getName]]} {
        error "[[$clock_pin getInst] getName]: its clock pin is driven by [$pad getName], not by a pad"
    }
    set net [[$pad findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $clock_pin connect $net
}

proc add_gate_pad {gate_name} {
    global pads
    set gate [[ord::get_db_block] findInst $gate_name]
    set count [dict get $pads "gate $gate_name"]
    set name [string map {/ _ \\ {} [ _ ] _ . _} $gate_name]
    insert_clock_pad $gate CLK trunk_gate_pad_${name}_$count $count
    dict set pads "gate $gate_name" [expr {$count + 1}]
}

# The pad next to a gate comes out again when a round leaves the gate's
# registers late: its input net drives the gate's clock pin once more.
proc remove_gate_pad {gate_name} {
    global pads
    remove_clock_pad [[[ord::get_db_block] findInst $gate_name] findITerm CLK] trunk_gate_pad_*
    dict set pads "gate $gate_name" [expr {[dict get $pads "gate $gate_name"] - 1}]
}

# A pad's delay depends on its group: one BUFx12 plus its wire cost 20 ps on
# the large regions but more on the small ungated groups, and the third
# pass's single round of 20 ps steps left the north-west and south-east
# ungated groups 34 and 38 ps late at SS (runs/top_third_pass.rst). A group
# without a measured pad delay therefore gets only 60% of the pads that
# 20 ps each would take; after a round that added pads, the group's own
# delay per pad, from its mean before and after, sets the next step. That
# figure is held between 15 and 30 ps, because pads on a region's direct
# tree unload the tap that feeds its gates: the south-east readout gate's
# first pad measured 5.8 ps beside the region's seven, and six more then
# made it 100 ps late.
#
# Pads on a region's direct tree also slow the gates on the same tap, so a
# gate can overshoot: on the sixth pass the north-west readout gate went
# from 23.3 ps early with one pad to 21.4 ps late with three, in the round
# that gave the north-west direct tree two more. A gate whose registers
# are late by more than half its pad delay, and which has pads, loses the
# pad next to it in the next round.
set clock_buffer_delay 20.0
set first_step 0.6
set pad_limit 16
set pads [dict create]
set pad_delay [dict create]
set last_means [dict create]
set last_added [dict create]
foreach region {nw se sw} {
    dict set pads "$region direct" 0
}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set target [slice_flop_mean slow]
    set added 0
    dict for {group mean} [group_means slow] {
        if {![dict exists $pads $group]} {
            dict set pads $group 0
        }
        if {[dict exists $last_added $group] && [dict get $last_added $group] > 0} {
            set measured [expr {($mean - [dict get $last_means $group]) / [dict get $last_added $group]}]
            dict set pad_delay $group [expr {min(max($measured, 15.0), 30.0)}]
        }
        dict set last_means $group $mean
        set shortfall [expr {$target - $mean}]
        puts [format "Round %d: %-36s registers %6.1f ps ahead of the slice flops at SS, %d pad buffers" \
            $round $group $shortfall [dict get $pads $group]]
        if {[dict exists $pad_delay $group]} {
            set steps [expr {$shortfall / [dict get $pad_delay $group]}]
        } else {
            set steps [expr {$first_step * $shortfall / $clock_buffer_delay}]
        }
        set add [expr {min(int(round($steps)), $pad_limit - [dict get $pads $group])}]
        if {[lindex $group 0] eq "gate" && [dict get $pads $group] > 0 && [dict exists $pad_delay $group]
            && $shortfall < -0.5 * [dict get $pad_delay $group]} {
            remove_gate_pad [lindex $group 1]
            puts [format "Round %d: %s loses one pad" $round $group]
            # No per-pad figure is measured from a removal
            dict set last_added $group 0
            incr added
            continue
        }
        dict set last_added $group [expr {max($add, 0)}]
        for {set i 0} {$i < $add} {incr i} {
            if {[lindex $group 0] eq "gate"} {
                add_gate_pad [lindex $group 1]
            } else {
                add_pad {*}$group
            }
            incr added
        }
    }
    if {!$added} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Chain ends trade places with flops clocked near the mean arrival, and other
# early port registers get clock buffers of their own.
source $::env(PROJECT_DIR)/flow/rockjumper/port_registers.tcl

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# With the tree built, the SDC moves every port budget to the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_summary "Before timing repair"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
# Mirroring set the stacked trunk pads differently in two runs from one
# database and one thread count, and nothing else (runs/ninth_pass.rst,
# section 2), so the trunk keeps its orientation.
set held {}
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
optimize_mirroring
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
slack_summary "After timing repair"

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/rockjumper/clock_points.tcl
report_slot_clock
report_register_clock
puts "Readout gates (ps)"
foreach pin_name {u_readout_gate/u_icg/CLK u_readout_gate/u_icg_nw/CLK u_readout_gate/u_icg_se/CLK} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
    puts [format "%-26s slow %7.1f fast %7.1f" $pin_name [expr {[dict get $arrival slow] * 1e12}] \
        [expr {[dict get $arrival fast] * 1e12}]]
}
foreach corner {slow fast} {
    dict for {group mean} [group_means $corner] {
        puts [format "Top registers (%s) mean %.1f ps, slice flops mean %.1f ps (%s)" \
            $group $mean [slice_flop_mean $corner] $corner]
    }
}
puts ""

report_clock_skew -setup
report_clock_skew -hold
report_design_area

global_connect
write_stage 4_cts
