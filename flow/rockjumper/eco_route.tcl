# ============================================================================
# eco_route.tcl (top)
# Slew, setup and hold repair on extracted parasitics
# ============================================================================

# The top loses setup between the tree stage and the routed layout (the
# collector's pair registers, reached across the die; runs/top_route.rst),
# and the slice's ECO stage repairs slew and hold only. This stage repairs
# slew, setup and then hold with setup kept, and slew again. Incremental
# rerouting of the changed nets stopped on a pin of an untouched cell that
# had lost its access (DRT-1231, on a collector flop), so every signal net
# is routed again from a fresh global route whenever a cell was added or
# resized.
source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/rockjumper/eco_common.tcl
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

# ----------------------------------------------------------------------------
# Netlist before
# ----------------------------------------------------------------------------
# Each cell's master is recorded, so that new and resized cells are known
# afterwards. Placed cells are locked, so that detailed placement moves only
# the new ones.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance are repaired with a margin, and again after the hold
# repair: its buffers on long nets left 35 pins over the 320 ps slew limit
# at SS, and one pin 0.1 fF over its capacitance limit, in the final top of
# the first full pass.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# The rerouted rounds after this one move wire delays by up to 25 ps, and
# the setup round can change only threshold voltages: on the sixth pass
# axis_high_tdata[137] (the high FIFO's lane select, through four wire
# repeaters to the port) passed here and ended at -7.75 ps at SS, on cells
# that were already SLVT. Setup is repaired here with a 20 ps margin.
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_timing -hold
repair_design -slew_margin 10 -cap_margin 10
# Setup repair resizes cells in place, and a locked cell that grew
# overlapped its neighbour (six overlaps stopped the final stage's
# placement check): resized cells are unlocked for the legalization too.
foreach inst $unlocked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}

# New and resized cells. Every signal net is routed again below when there
# is any.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}
puts "Cells added or resized by the ECO: [llength $touched]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# With nothing to repair the routed database passes through unchanged.
set drc_report $build_dir/5_3_eco_drc.rpt
file delete -force $drc_report
# The changed nets and their neighbours were routed incrementally at
# first, but the router stopped twice with DRT-1231 on a collector flop
# that the repair had not touched, and, once the wires around that flop
# were removed, with a net that it left open (checkConnectivity on apb_clk).
# So every signal net is now routed again from a fresh global route, as at
# the detailed-route stage (runs/top_route.rst).
if {[llength $touched]} {
    global_route -end_incremental
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_global_routing_layer_adjustment $signal_layers $layer_adjust
    global_route -congestion_iterations 30 -congestion_report_file $build_dir/5_3_eco_congestion.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
} else {
    global_route -end_incremental
}
finish_eco_round "ECO" $drc_report "After the ECO, extracted"
