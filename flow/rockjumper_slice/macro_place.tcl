# ============================================================================
# macro_place.tcl
# Rotation and accumulator banks, halos and taps
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

# ----------------------------------------------------------------------------
# Macros by master, in instance-name order
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set rotation_banks    [macros_of fakeram7_256x32]
set accumulator_banks [macros_of fakeram_256x128]
if {[llength $rotation_banks] != 8 || [llength $accumulator_banks] != 3} {
    error "expected 8 rotation and 3 accumulator banks, found [llength $rotation_banks] and [llength $accumulator_banks]"
}

# Snap to the site grid (x) and the rows (y) from the core origin
proc on_grid {x y} {
    global core_x0 core_y0
    list [expr {$core_x0 + 0.054 * round(($x - $core_x0) / 0.054)}] \
         [expr {$core_y0 + 0.270 * round(($y - $core_y0) / 0.270)}]
}

# ----------------------------------------------------------------------------
# Rotation banks: west, two rows of four
# ----------------------------------------------------------------------------
# Every pin is on a macro's west edge (M4), so the west bank of each pair is
# mirrored (MY) and the pair faces one pin channel, which holds the crossbar
# lanes and the bank registers. Between pairs the macros stand back to back.
set bank_width     8.36
set bank_height    42.0
set bank_channel   12.96
set back_gap       1.08
set row_gap        4.32

set rotation_height [expr {2 * $bank_height + $row_gap}]
set rotation_y0     [expr {($core_y0 + $core_y1 - $rotation_height) / 2}]
set pair_width      [expr {2 * $bank_width + $bank_channel}]

foreach name $rotation_banks index {0 1 2 3 4 5 6 7} {
    set row      [expr {$index / 4}]
    set pair     [expr {($index % 4) / 2}]
    set east     [expr {$index % 2}]
    set x [expr {$core_x0 + $pair * ($pair_width + $back_gap) + $east * ($bank_width + $bank_channel)}]
    set y [expr {$rotation_y0 + (1 - $row) * ($bank_height + $row_gap)}]
    set orientation [expr {$east ? "R0" : "MY"}]
    place_macro -macro_name $name -location [on_grid $x $y] -orientation $orientation
}
set rotation_x1 [expr {$core_x0 + 2 * $pair_width + $back_gap}]

# ----------------------------------------------------------------------------
# Accumulator banks: east
# ----------------------------------------------------------------------------
# A1 stands at the east edge facing west, A0 is mirrored to face it across
# the adder channel, and A2 stands back to back with A0, facing the reader
# and accumulator control in the middle of the slice.
set acc_width   16.72
set acc_height  84.0
set acc_channel 19.98

set acc_y  [expr {($core_y0 + $core_y1 - $acc_height) / 2}]
set a1_x   [expr {$core_x1 - $acc_width}]
set a0_x   [expr {$a1_x - $acc_channel - $acc_width}]
set a2_x   [expr {$a0_x - $back_gap - $acc_width}]

lassign $accumulator_banks a0 a1 a2
place_macro -macro_name $a0 -location [on_grid $a0_x $acc_y] -orientation MY
place_macro -macro_name $a1 -location [on_grid $a1_x $acc_y] -orientation R0
place_macro -macro_name $a2 -location [on_grid $a2_x $acc_y] -orientation R0

puts [format "Middle zone between the rotation and accumulator banks: %.2f um" [expr {$a2_x - $rotation_x1}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%-40s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# Rows end 1.08 um (four rows) from every macro edge. The halo keeps cells
# off the pin edges, where the router needs room for the M4 pin escapes.
set halo 1.08
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

write_stage 2_2_macros
