# ============================================================================
# final.tcl
# Fill, final database, netlist and parasitics
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
# The ECO's database, or the stage that a level adds after it (FINAL_INPUT)
set final_input 5_3_eco
if {[info exists ::env(FINAL_INPUT)]} {
    set final_input $::env(FINAL_INPUT)
}
read_stage $final_input

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
global_connect
check_placement -verbose

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fillers $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
slack_summary "Final, extracted"
report_check_types -max_slew -max_capacitance -violators
report_design_area
