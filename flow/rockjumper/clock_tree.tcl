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
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Planned trunk
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/rockjumper/trunk.tcl
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]] || [string match u_slot_gate*/* [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
set_dont_touch [get_cells $trunk_cells]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The tap feeds the top's core registers directly and through the readout and
# FIFO gates; each gated net is listed, or it gets no tree. The FIFO banks'
# clock pins come off their nets for the build and go on the nearest leaf
# after, so that the banks are clocked with the registers around them.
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

set tree_nets [gated_nets $top_tap_net]
lappend tree_nets [[$block findBTerm apb_clk] getNet]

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
    -sink_clustering_enable -balance_levels -repair_clock_nets \
    -clk_nets [lmap net $tree_nets {$net getName}]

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
            set nearest [[$inst findITerm Y] getNet]
            set nearest_distance $distance
        }
    }
    # A net small enough to need no buffers keeps its pin
    if {$nearest eq ""} {
        set nearest $net
        set nearest_distance 0
    }
    $clock_pin connect $nearest
    puts [format "%s clk -> %s (%.1f um)" [[$clock_pin getInst] getName] [$nearest getName] \
        [expr {$nearest_distance / 1000.0}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Top registers against the slice flops
# ----------------------------------------------------------------------------
# The slice's mean register latency behind its clock pin comes with its
# views. The tap gets a chain of buffers ahead of its tree until the top's
# registers arrive with the slice flops at the slow corner.
set slice_clock_latency {}
foreach corner {slow fast} {
    source $::env(PROJECT_DIR)/build/rockjumper_slice/views/clock_latency_$corner.tcl
}

proc top_register_mean {corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        lappend times [dict get $corners $corner]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}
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

set pad_unit  20.0
set pad_limit 24
set pad_count 0
set tap_driver [[$top_tap_net getFirstOutput] getInst]
lassign [$tap_driver getLocation] tap_x tap_y
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set shortfall [expr {[slice_flop_mean slow] - [top_register_mean slow]}]
    puts [format "Top registers %.1f ps ahead of the slice flops at SS, %d pad buffers" $shortfall $pad_count]
    set add [expr {min(int(round($shortfall / $pad_unit)), $pad_limit - $pad_count)}]
    if {$add <= 0} {
        break
    }
    for {set i 0} {$i < $add} {incr i} {
        set tap_net [[$tap_driver findITerm Y] getNet]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] trunk_pad_$pad_count]
        $pad setLocation $tap_x [expr {$tap_y + 270 * ($pad_count % 8 + 1)}]
        $pad setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block trunk_pad_${pad_count}_out]
        $pad_net setSigType CLOCK
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $pad_net
            }
        }
        [$pad findITerm A] connect $tap_net
        [$pad findITerm Y] connect $pad_net
        incr pad_count
    }
}
detailed_placement
estimate_parasitics -placement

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
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
slack_summary "After timing repair"

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
puts "Slot clock pins and gates (ps)"
sta::worst_slack_cmd max
foreach pin_name {u_slice0/core_clk u_slice1/core_clk u_slice2/core_clk u_slice3/core_clk
                  u_slot_gate0/u_icg/CLK u_slot_gate1/u_icg/CLK u_slot_gate2/u_icg/CLK
                  u_slot_gate3/u_icg/CLK} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
    puts [format "%-26s slow %7.1f fast %7.1f" $pin_name [expr {[dict get $arrival slow] * 1e12}] \
        [expr {[dict get $arrival fast] * 1e12}]]
}
foreach corner {slow fast} {
    puts [format "Top registers mean %.1f ps, slice flops mean %.1f ps (%s)" \
        [top_register_mean $corner] [slice_flop_mean $corner] $corner]
}
puts ""

report_clock_skew -setup
report_clock_skew -hold
report_design_area

global_connect
write_stage 4_cts
