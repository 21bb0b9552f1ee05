# ============================================================================
# eco_route.tcl
# Slew, setup and hold repair on extracted parasitics
# ============================================================================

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
# Cells before
# ----------------------------------------------------------------------------
# Each cell's master is recorded, so that new and resized cells are known
# afterwards. Placed cells are locked, so that detailed placement moves only
# the new ones.
set block [ord::get_db_block]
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
# Setup is repaired here as well, since detailed routing can lose 20 ps
# against global route on the core reset's path through the scan bypass
# into the accumulator's synchronous resets.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}

# When a cell changed, every signal wire is routed again on the kept
# guides. Rerouting only the changed nets and the nets beside new cells
# still stopped on DRT-1231 at an untouched flop's pin (u_readout's
# tag_valid[5] SE, slice at the 53% outline), so unchanged nets keep their
# global paths but not their wires.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}
set reroute [dict create]
if {[llength $touched]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set reroute [$net getName] $net
            odb::dbWire_destroy [$net getWire]
        }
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
if {[dict size $reroute]} {
    global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt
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
