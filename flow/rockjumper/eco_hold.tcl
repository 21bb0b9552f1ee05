# ============================================================================
# eco_hold.tcl
# Hold and slew round on the rerouted ECO database
# ============================================================================

# The ECO's full reroute moves wire delays by up to 40 ps: the second full
# pass left hold -41.5 ps at SS on three link inputs of S0 and -17.8 ps at
# FF on collector words, and eight pins over the slew limit. This round
# repairs them on the rerouted parasitics. Every signal wire is removed and
# routed again on the kept guides, so that unchanged nets keep their paths
# (an incremental detailed route stopped on DRT-1231 in the first pass).
source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/rockjumper/eco_common.tcl
read_stage 5_3_eco
apply_dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

slack_summary "Rerouted, before the hold round"
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
# A 10 ps margin left +3.4 ps at FF in the flow after the reroute and
# -1.1 ps in flat timing (the collector's bus registers behind the slices'
# readout data; second pass), so the round keeps 15 ps, as the tree stage.
repair_timing -hold -hold_margin 15
# Hold buffers on long nets can break the slew limit again: one pin stayed
# at 368 ps at SS after the second pass's round (limit 320 ps).
repair_design -slew_margin 20 -cap_margin 10
foreach inst $locked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr touched
    }
}
puts "Cells added or resized in the hold round: $touched"

# ----------------------------------------------------------------------------
# Detailed route on the kept guides
# ----------------------------------------------------------------------------
global_route -end_incremental
set drc_report $build_dir/5_3_hold_drc.rpt
file delete -force $drc_report
if {$touched} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

widen_slot_pin_wires
finish_eco_round "Hold round" $drc_report "After the hold round, extracted"
