# ============================================================================
# detail_route.tcl
# Top detailed route around the inaccessible slot clock pins
# ============================================================================

# The router finds no access point on the core_clk pins of S0 and S2
# (DRT-0073), whatever the gate's place, the clock layers or the slot's
# offset on the tracks, while S1 and S3 pass. Those two pins leave their
# nets for the route and join them again after it, so that the rest of the
# top is routed and judged. Their two nets stay open.
source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 5_1_grt

set block [ord::get_db_block]
set held {}
foreach slot {0 2} {
    set pin [[$block findInst u_slice$slot] findITerm core_clk]
    lappend held [list $pin [$pin getNet]]
    $pin disconnect
}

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

foreach entry $held {
    lassign $entry pin net
    $pin connect $net
    puts "Open after routing: [$net getName] to [[$pin getInst] getName]/core_clk"
}

# Extraction drops the router's patches, so the database is written first.
global_connect
write_stage 5_2_route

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
