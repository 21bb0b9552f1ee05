# ============================================================================
# write_views.tcl
# Slice abstract and timing views for the top
# ============================================================================

# Without VIEW_CORNER this session writes the LEF abstract; with it, the
# Liberty view of that corner alone. With several corners loaded, every view
# would get the slow corner's clock-to-output.

source $::env(PROJECT_DIR)/flow/common.tcl

set views_dir $build_dir/views
file mkdir $views_dir

if {![info exists ::env(VIEW_CORNER)]} {
    read_db $build_dir/3_place.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    exit
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
set corner $::env(VIEW_CORNER)
set corner_libs [dict create \
    slow    $::env(WC_NLDM_LIB_FILES) \
    fast    $::env(BC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES)]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat [dict get $corner_libs $corner] $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $build_dir/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The model keeps scan_en free, so that the top can time both modes. It is
# written without port drivers, because write_timing_model would count the
# driver's delay into every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_flow_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
