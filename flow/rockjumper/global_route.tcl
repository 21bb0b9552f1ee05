# ============================================================================
# global_route.tcl
# Top global route with setup, slew and hold repair
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 4_cts
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Unlike the slice, the top loses setup here: the routed wires between the
# regions (collector registers near S2 and S3 feeding the pair registers in
# the southwest) came out up to 135 ps slower than placement had estimated.
# So setup is repaired as well as slew and hold.
estimate_parasitics -global_routing
slack_summary "After global route, before repair"
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -repair_tns 100
# Hold is repaired to a margin of 5 ps here and to none on the extracted
# layout. With 15 ps, 1,804 endpoints qualified and the repair ran 28
# minutes for one buffer: the bank inputs that fail it are reached from
# axis_*_tready, whose setup slack leaves no room (runs/top_route.rst).
repair_timing -hold -hold_margin 5
repair_design -slew_margin 25 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_incremental.rpt

estimate_parasitics -global_routing
slack_summary "After global route"
source $::env(PROJECT_DIR)/flow/rockjumper/clock_points.tcl
report_slot_clock
report_register_clock
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators

global_connect
write_stage 5_1_grt
