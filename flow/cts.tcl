# ============================================================================
# cts.tcl
# Clock tree, port budgets and timing repair
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 3_place
read_flow_constraints
apply_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# The platform estimates clock wires at 51 ohm/um, where M5 has 19. The tree
# is routed on M4 to M6, so M5 stands for it.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops they exchange data with. The accumulator banks share
# acc_clk with its registers, so their clock pins are taken off before the
# tree and hung on the nearest leaf of the register tree after it. The
# rotation banks are the only loads of bank_clk behind u_bank_gate, and stay
# on it, because no register tree runs behind that gate.
set block [ord::get_db_block]
set accumulator_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set clock_pin [$inst findITerm clk]
        lappend accumulator_srams $clock_pin
        $clock_pin disconnect
    }
}
puts "Accumulator SRAM clock pins taken off acc_clk: [llength $accumulator_srams]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

foreach clock_pin $accumulator_srams {
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*acc_clk* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf buffer of acc_clk found for [[$clock_pin getInst] getName]"
    }
    set leaf_net [[$nearest findITerm Y] getNet]
    $clock_pin connect $leaf_net
    puts [format "%s clk -> %s (%.1f um)" [[$clock_pin getInst] getName] [$leaf_net getName] \
        [expr {$nearest_distance / 1000.0}]]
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
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
slack_summary "After timing repair"

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Latency of each register's active edge from the clock port, midway between
# early and late, as the port budgets count it.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts "Register clock latency (ps)"
puts [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max spread]
dict for {clock pins} $latencies {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] \
            $low $mean $high [expr {$high - $low}]]
    }
}
puts ""

puts "SRAM clock pin latency (ps)"
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        puts [format "%-46s %-9s slow %7.1f fast %7.1f" [$inst getName] $clock \
            [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
    }
}
puts ""

report_clock_skew -setup
report_clock_skew -hold
report_design_area

write_stage 4_cts
