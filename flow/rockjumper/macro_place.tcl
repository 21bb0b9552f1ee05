# ============================================================================
# macro_place.tcl
# Slice slots, stream FIFO banks, halos and taps
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 2_1_floorplan

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width   [expr {[$die xMax] / 1000.0}]
set die_height  [expr {[$die yMax] / 1000.0}]
set half_width  [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Slice slots
# ----------------------------------------------------------------------------
# Every slice stands R0, link edge north. S0 and S1 take the northwest
# quarter under a 10 um rx channel, S1 next to the notch with a 10 um
# channel beside it and S0 at the west edge of the core. S2 and S3 take the
# southeast quarter right under the notch's south edge, S3 at the east edge
# of the core. The two slices of a pair are at most 12 um apart, and a band
# of about 40 um of top logic lies under each pair.
set slices [macros_of rockjumper_slice]
if {[llength $slices] != 4} {
    error "expected 4 slices, found [llength $slices]"
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set slice_master [[ord::get_db] findMaster rockjumper_slice]
set slice_width  [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set pair_gap     12.0
set rx_channel   10.0

# Slot corners lie on a 0.432 um grid, common to the sites (0.054) and the
# M5 tracks (0.048), so that the slice's pins stand on the top's tracks, and
# on whole rows.
proc grid_up {x} {
    expr {0.432 * ceil($x / 0.432 - 1e-9)}
}
proc grid_down {x} {
    expr {0.432 * floor($x / 0.432 + 1e-9)}
}

set north_y [expr {$die_height - $rx_channel - $slice_height}]
set south_y [expr {$half_height - $rx_channel - $slice_height}]
set s1_x    [grid_down [expr {$half_width - $rx_channel - $slice_width}]]
set s3_x    [grid_down [expr {$core_x1 - $slice_width}]]
set slots [list \
    [list [grid_up $core_x0] $north_y] \
    [list $s1_x $north_y] \
    [list [grid_up [expr {$s3_x - $pair_gap - $slice_width}]] $south_y] \
    [list $s3_x $south_y]]

foreach name $slices slot $slots {
    lassign $slot x y
    set y [expr {0.270 * round($y / 0.270)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# Stream FIFO banks
# ----------------------------------------------------------------------------
# One row near the west edge of the southwest quarter, low stream first.
# Each stream's even bank (g_bank[0]) is mirrored to face its odd bank
# across the pin channel that holds the FIFO's write buffer and skid
# registers; the two pairs stand back to back.
set fifo_banks [macros_of fakeram7_256x256]
if {[llength $fifo_banks] != 4} {
    error "expected 4 FIFO banks, found [llength $fifo_banks]"
}
set bank_width   33.25
set bank_height  84.0
set west_margin  19.98
set bank_channel 19.98
set back_gap     1.08

set row_y [expr {0.270 * round(($half_height - $bank_height) / 2 / 0.270)}]
set x $west_margin
foreach stream {low high} {
    foreach parity {0 1} orientation {MY R0} {
        foreach name $fifo_banks {
            set plain [string map {\\ {}} $name]
            if {[string match "u_${stream}_fifo/*" $plain] && [string first "\[$parity\]" $plain] >= 0} {
                break
            }
        }
        place_macro -macro_name $name -location [list [expr {0.054 * round($x / 0.054)}] $row_y] \
            -orientation $orientation
        set x [expr {$x + $bank_width + ($parity == 0 ? $bank_channel : $back_gap)}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%-40s %-18s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
set halo 1.08
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

write_stage 2_2_macros
