# ============================================================================
# eco_setup.tcl
# Top: setup repair on extracted parasitics, after the slew and hold ECO
# ============================================================================

# The top loses setup between the tree stage and the routed layout (the
# collector's pair registers, reached across the die, and the FIFOs' read
# issue from axis_*_tready; runs/top_route.rst), and the shared ECO stage
# repairs slew and hold only. This round repairs setup on the ECO's
# extracted parasitics, then hold again with setup kept, and reroutes the
# changed nets in the same way.
source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 5_3_eco
apply_dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

slack_summary "Routed, before the setup ECO"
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
repair_timing -setup -repair_tns 100
repair_timing -hold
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
set drc_report $build_dir/5_3_setup_drc.rpt
file delete -force $drc_report
if {[dict size $reroute]} {
    global_route -end_incremental -congestion_report_file $build_dir/5_3_setup_congestion.rpt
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
puts "Setup ECO detailed route DRC violations: $violations"
check_antennas -report_file $build_dir/5_3_setup_antenna.rpt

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
slack_summary "After the setup ECO, extracted"
report_check_types -max_slew -max_capacitance -violators
