# ============================================================================
# narrow_pins.tcl
# Signal pins drawn at their layer's wire width
# ============================================================================

# narrow_wide_pins: each signal pin box wider than its layer's wire across
# the layer's direction becomes the wire-wide strip on its centre line.
# The detailed router at the top finds no access point on a pin drawn wider
# than its layer's wire there (DRT-0073 on core_clk, 48 nm wide on M5;
# runs/top_route.rst), and a 24 nm wire that meets a 48 nm pin makes a step
# that the deck forbids (M5.AUX.3; runs/top_second_pass.rst). The strip
# lies inside the drawn shape, so the slice's own routing still reaches it.
proc narrow_wide_pins {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set shapes {}
            set narrowed 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set x0 [$box xMin]; set y0 [$box yMin]
                set x1 [$box xMax]; set y1 [$box yMax]
                set width [$layer getWidth]
                if {[$layer getDirection] eq "VERTICAL" && $x1 - $x0 > $width} {
                    set centre [expr {($x0 + $x1) / 2}]
                    set x0 [expr {$centre - $width / 2}]
                    set x1 [expr {$x0 + $width}]
                    set narrowed 1
                } elseif {[$layer getDirection] eq "HORIZONTAL" && $y1 - $y0 > $width} {
                    set centre [expr {($y0 + $y1) / 2}]
                    set y0 [expr {$centre - $width / 2}]
                    set y1 [expr {$y0 + $width}]
                    set narrowed 1
                }
                lappend shapes [list $layer $x0 $y0 $x1 $y1]
            }
            if {!$narrowed} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus $status
            puts "narrowed pin [$bterm getName] to its layer's wire width"
        }
    }
}

