# ============================================================================
# floorplan.tcl
# Top L outline, rows and tracks
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 1_synth
apply_dont_use

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is an L in a W x H box, with the link PHY in the northeast quarter.
# A quarter holds two slices side by side with a 12 um channel between them
# and a 10 um rx channel, and under them a 40 um band for the top's logic:
# W/2 = 2w + 12 + 10 and H/2 = h + 10 + 40. W/2 is rounded up to the site
# grid and H/2 to two rows, so that rows and the notch line up.
set slice_master [[ord::get_db] findMaster rockjumper_slice]
set slice_width  [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]

set half_width  [expr {0.054 * ceil((2 * $slice_width + 12 + 10) / 0.054 - 1e-6)}]
set half_height [expr {0.54 * ceil(($slice_height + 10 + 40) / 0.54 - 1e-6)}]
set die_width   [expr {2 * $half_width}]
set die_height  [expr {2 * $half_height}]

set outline [list 0 0  $die_width 0  $die_width $half_height  $half_width $half_height \
                  $half_width $die_height  0 $die_height]

# The core keeps a margin from every edge of the L, so that no rail or strap
# reaches the outline and the M7 straps alone become supply pins: 4 rows
# north and south, and 1.728 um east and west, a step of the slot grid, so
# that S0 and S3 stand flush with the core and leave no sliver for the grid.
set margin_x 1.728
set margin_y 1.08
set core [list $margin_x $margin_y \
               [expr {$die_width - $margin_x}] $margin_y \
               [expr {$die_width - $margin_x}] [expr {$half_height - $margin_y}] \
               [expr {$half_width - $margin_x}] [expr {$half_height - $margin_y}] \
               [expr {$half_width - $margin_x}] [expr {$die_height - $margin_y}] \
               $margin_x [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area $outline -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "Slice %.3f x %.3f um; top box %.3f x %.3f um, notch %.3f x %.3f um" \
    $slice_width $slice_height $die_width $die_height $half_width $half_height]

# ----------------------------------------------------------------------------
# Link PHY notch
# ----------------------------------------------------------------------------
# No wire of the top may enter the notch, which belongs to the PHY.
set block [ord::get_db_block]
set notch [list [expr {round($half_width * 1000)}] [expr {round($half_height * 1000)}] \
                [expr {round($die_width * 1000)}] [expr {round($die_height * 1000)}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    repair_tie_fanout -separation 0 [lindex [get_lib_pins */$cell/$port] 0]
}
remove_buffers

write_stage 2_1_floorplan
