# ============================================================================
# floorplan.tcl
# Slice outline, rows and tracks
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 1_synth
read_flow_constraints
apply_dont_use

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is sized for the routed slice at 53% utilization, from the
# routed area that the slice measured (standard cells, taps and macros of the
# final slice of the fourth pass, 11,639 um2; the routed utilization check
# counts the same), not from the synthesized netlist, whose growth through
# scan, the tree, repair and hold buffers left the fourth pass at 52.10%.
set routed_area 11639.0
set utilization 0.53
set core_area   [expr {$routed_area / $utilization}]

set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
puts [format "Synthesized standard-cell area: %.1f um2" $synth_area]

# The die is a 3:2 rectangle, with a margin of 4 rows north and south and 1.5
# times that east and west, so that the core is 3:2 as well. The height is
# the nearest multiple of 0.54 um (two rows), which puts the width on the
# site grid: 123.12 x 184.68 um, a core of 21,947 um2, 53.03% at the measured
# area.
set margin_y 1.08
set margin_x 1.62
set die_height [expr {0.54 * round((sqrt($core_area / 1.5) + 2 * $margin_y) / 0.54)}]
set die_width  [expr {1.5 * $die_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
puts [format "Slice outline: %.3f x %.3f um, core %.0f um2" $die_width $die_height \
    [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    repair_tie_fanout -separation 0 [lindex [get_lib_pins */$cell/$port] 0]
}
remove_buffers

write_stage 2_1_floorplan
