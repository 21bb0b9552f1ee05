# ============================================================================
# global_route.tcl
# Global route and timing on its parasitics
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 4_cts
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The router finds the clock nets by the SDC's clocks, so it is read first.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Congestion stops the stage, so no database with overflow reaches the
# detailed router.
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The routed slice lost up to 14 ps of hold against the tree stage's figure,
# so hold is repaired here, on the router's own wires, and the changed nets
# are routed again. Extracted slew on the accumulator's wide select nets came
# out about 25% above this stage's estimate, and hold buffers land on some of
# them, so slew is repaired with that margin after the hold buffers too.
estimate_parasitics -global_routing
slack_summary "After global route, before repair"
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -hold -hold_margin 15
repair_design -slew_margin 25 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_incremental.rpt

# ----------------------------------------------------------------------------
# Timing on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
slack_summary "After global route"

puts "Worst setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
puts "Worst hold paths, fast corner"
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators

report_clock_skew -setup
report_clock_skew -hold

write_stage 5_1_grt
