# ============================================================================
# place.tcl
# Scan stitching, detailed placement and timing repair
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 3_1_global_place
read_flow_constraints
apply_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

puts "Before timing repair"
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "After timing repair"
report_worst_slack -max
report_tns
report_design_area

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_place
write_def $build_dir/3_place.def
