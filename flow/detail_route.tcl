# ============================================================================
# detail_route.tcl
# Detailed route, DRC count and extracted timing
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 5_1_grt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $build_dir/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -save_guide_updates -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
        if {[string match "*violation type*" $line]} {
            incr violations
        }
    }
    close $report
}
puts "Detailed route DRC violations: $violations"

check_antennas -report_file $build_dir/5_2_route_antenna.rpt

# Extraction drops the router's patches, so the database is written first.
global_connect
write_stage 5_2_route

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules. Reading the SPEF once annotates one
# corner only, so it is read for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
slack_summary "After detailed route, extracted"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
