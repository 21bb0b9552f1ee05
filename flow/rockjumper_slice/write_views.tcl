# ============================================================================
# write_views.tcl
# Slice abstract and timing views for the top
# ============================================================================

# Without VIEW_CORNER this session writes the LEF abstract; with it, the
# Liberty view of that corner alone. With several corners loaded, every view
# would get the slow corner's clock-to-output.

source $::env(PROJECT_DIR)/flow/common.tcl

# The final slice by default. CI writes the views of the placed slice, with
# ideal clocks and placement parasitics, to synthesize the top early.
set view_stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
    set view_stage $::env(VIEW_STAGE)
}
set routed [expr {$view_stage eq "6_final"}]

set views_dir $build_dir/views
file mkdir $views_dir

# The abstract covers each occupied layer with one obstruction, which
# leaves a pin reachable only along its own track from outside the block.
# The final slice draws every signal pin at its layer's wire width (the
# pin shape stage); the placed slice, whose views CI reads, still has the
# 48 nm core_clk pin, which the abstract narrows the same way.
source $::env(PROJECT_DIR)/flow/rockjumper_slice/narrow_pins.tcl

if {![info exists ::env(VIEW_CORNER)]} {
    read_db $build_dir/$view_stage.odb
    narrow_wide_pins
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
read_db $build_dir/$view_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    read_spef $build_dir/6_final.spef
} else {
    estimate_parasitics -placement
}

# The model keeps scan_en free, so that the top can time both modes. It is
# written without port drivers, because write_timing_model would count the
# driver's delay into every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built $routed
read_flow_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$routed} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# The top matches its own registers to this mean register latency of
# core_clk behind the clock pin.
set latency [open $views_dir/clock_latency_$corner.tcl w]
puts $latency [format "dict set slice_clock_latency %s %.1f" $corner [mean_clock_arrival core_clk]]
close $latency
