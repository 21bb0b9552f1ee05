# ============================================================================
# supply_pins.tcl
# Supply straps over the slices made top pins
# ============================================================================

# The power grid stage adds straps over the slices' middles as special
# wires.
# The chip's M8 straps feed them, as sign-off's feed points assume, only if
# they are pins of the layout and so of the hand-off LEF. Each M7 strap of a
# supply net that no pin covers becomes one, on the net's own terminal.
source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 5_4_eco
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        error "no terminal on $net_name"
    }
    set pinned {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set added 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$rect in $pinned} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$box getTechLayer] {*}$rect
            $bpin setPlacementStatus FIRM
            lappend pinned $rect
            incr added
        }
    }
    puts "$net_name: $added M7 straps made pins, [llength $pinned] in all"
}

write_stage 5_5_pins
