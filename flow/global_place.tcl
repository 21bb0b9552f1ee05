# ============================================================================
# global_place.tcl
# Port buffers and timing-driven global placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 2_5_scan
read_flow_constraints
apply_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $cell_padding -pad_right $cell_padding

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_global_place
