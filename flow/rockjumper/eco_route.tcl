# ============================================================================
# eco_route.tcl (top)
# Slew, setup and hold repair on extracted parasitics, crowded port pins
# ============================================================================

# The top loses setup between the tree stage and the routed layout (the
# collector's pair registers, reached across the die, and the FIFOs' read
# issue from axis_*_tready; runs/top_route.rst), and the slice's ECO stage
# repairs slew and hold only. This stage repairs slew, setup and then hold
# with setup kept, and reroutes the changed nets in the same way. The
# router can stop on a pin of an untouched cell that has lost its access
# (DRT-1231, seen here on a collector flop): that cell's nets and its
# neighbours' then lose their wires too, and the route runs again.
source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 5_2_route
apply_dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

slack_summary "Routed, before the ECO"
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Netlist before
# ----------------------------------------------------------------------------
# Each net's pins are recorded, so that afterwards only the nets whose pins
# changed lose their wires. Placed cells are locked, so that detailed
# placement moves only the new ones.
set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        format "%s/%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [[[$iterm getInst] getMaster] getName]
    }]
}
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold
# Setup repair resizes cells in place, and a locked cell that grew
# overlapped its neighbour (six overlaps stopped the final stage's
# placement check): resized cells are unlocked for the legalization too.
foreach inst $unlocked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires, and so do the nets of every
# cell beside a new or resized one, because the new cell can take the
# access points that their wires use (DRT-1231 on an untouched flop).
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}
set reroute [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}
set boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}
foreach inst $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 3000}]
    set y0 [expr {[$box yMin] - 540}]
    set x1 [expr {[$box xMax] + 3000}]
    set y1 [expr {[$box yMax] + 540}]
    foreach entry $boxes {
        lassign $entry bx0 by0 bx1 by1 neighbour
        if {$bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1} {
            continue
        }
        foreach iterm [$neighbour getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set reroute [$net getName] $net
            }
        }
    }
}
# Port pins wider than their layer's wire broke M5 spacing where the link
# pins of S3 stand two tracks apart on the notch (110 router markers at
# detailed route): a wire on the track beside a 48 nm pin is 12 nm from it.
# Each such pin with another port pin within two tracks is cut to the
# wire-wide strip on its centre line, which is on its track, and its net is
# routed again.
set port_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend port_boxes [list $bterm [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
proc crowded {bterm layer x y} {
    global port_boxes
    foreach entry $port_boxes {
        lassign $entry other other_layer other_x other_y
        if {$other ne $bterm && $other_layer eq $layer
            && abs($other_x - $x) <= 100 && abs($other_y - $y) <= 100} {
            return 1
        }
    }
    return 0
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set crowded_pin 0
        foreach box [$bpin getBoxes] {
            if {[crowded $bterm [[$box getTechLayer] getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
                set crowded_pin 1
            }
        }
        if {!$crowded_pin} {
            continue
        }
        set shapes {}
        set narrowed 0
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x0 [$box xMin]; set y0 [$box yMin]
            set x1 [$box xMax]; set y1 [$box yMax]
            set width [$layer getWidth]
            if {[$layer getDirection] eq "VERTICAL" && $x1 - $x0 > $width} {
                set x0 [expr {($x0 + $x1) / 2 - $width / 2}]
                set x1 [expr {$x0 + $width}]
                set narrowed 1
            } elseif {[$layer getDirection] eq "HORIZONTAL" && $y1 - $y0 > $width} {
                set y0 [expr {($y0 + $y1) / 2 - $width / 2}]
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
        if {[$bterm getNet] ne "NULL"} {
            dict set reroute [[$bterm getNet] getName] [$bterm getNet]
        }
        incr narrowed_pins
    }
}
puts "Port pins cut to their layer's wire width: [expr {[info exists narrowed_pins] ? $narrowed_pins : 0}]"

dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Cells added or resized by the ECO: [llength $touched]"
puts "Nets rerouted by the ECO: [dict size $reroute]"

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# With nothing to repair the routed database passes through unchanged.
set drc_report $build_dir/5_3_eco_drc.rpt
file delete -force $drc_report
# The changed nets and their neighbours were routed incrementally at
# first, but the router stopped twice with DRT-1231 on a collector flop
# that the repair had not touched, and, once the wires around that flop
# were removed, with a net that it left open (checkConnectivity on apb_clk).
# So every signal net is now routed again from a fresh global route, as at
# the detailed-route stage (runs/top_route.rst).
if {[dict size $reroute]} {
    global_route -end_incremental
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_global_routing_layer_adjustment $signal_layers $layer_adjust
    global_route -congestion_iterations 30 -congestion_report_file $build_dir/5_3_eco_congestion.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
} else {
    global_route -end_incremental
}
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
        if {[string match "*violation type*" $line]} {
            incr violations
        }
    }
    close $report
}
puts "ECO detailed route DRC violations: $violations"
check_antennas -report_file $build_dir/5_3_eco_antenna.rpt

global_connect
write_stage 5_3_eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
slack_summary "After the ECO, extracted"
report_check_types -max_slew -max_capacitance -violators
