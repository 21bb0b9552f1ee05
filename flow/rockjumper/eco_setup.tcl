# ============================================================================
# eco_setup.tcl
# Setup round on the database of the hold round
# ============================================================================

# The ECO's full reroute from a fresh global route moves wire delays by up
# to 25 ps: on the third pass it left axis_low_tdata[21] at -22.7 ps at SS
# (the low FIFO's lane select, through its output mux to the port), where
# the repair before the reroute had reached +0.6 ps, and the hold round
# repairs hold and slew only. This round repairs setup with a 10 ps margin,
# hold again with the hold round's margin, and slew, then routes every
# signal wire again on the kept guides as the hold round does, which moved
# wire delays far less than a fresh global route.
source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/rockjumper/eco_common.tcl
read_stage 5_3_eco
apply_dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

slack_summary "After the hold round, before the setup round"
report_checks -path_delay max -corner slow -path_group core_clk -fields {fanout cap slew} -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
lock_placed_cells

global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
repair_design -slew_margin 20 -cap_margin 10
set touched [legalize_changed_cells]
puts "Cells added or resized in the setup round: $touched"

# ----------------------------------------------------------------------------
# Detailed route on the kept guides
# ----------------------------------------------------------------------------
set drc_report $build_dir/5_3_setup_drc.rpt
reroute_on_kept_guides $drc_report $touched
# The reroute removed the widened runs at the slot pins with the wires
if {$touched} {
    widen_slot_pin_wires
}
finish_eco_round "Setup round" $drc_report "After the setup round, extracted"
