# ============================================================================
# eco_route.tcl (top)
# Slew, setup and hold repair on extracted parasitics, and the reroute
# ============================================================================

# The top loses setup between the tree stage and the routed layout (the
# collector's pair registers, reached across the die; runs/top_route.rst),
# and its hold misses after detailed route (the rx words at the slices' pins
# and the collector's bus registers behind the slices' readout data) need
# thousands of delay cells once the margins below are kept. This stage
# repairs slew, setup, hold with its margins and slew again, and then routes
# every signal net again, once. It is the only round after detailed route
# that routes the whole top: the rounds after it change thresholds, which
# needs no route, and only the slew and closing rounds route the few nets
# that they change.
source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/rockjumper/eco_common.tcl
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
# Slew and capacitance are repaired with a margin, and again after the hold
# repair: hold buffers on long nets left 35 pins over the 320 ps slew limit
# at SS, and one pin 0.1 fF over its capacitance limit, in the final top of
# the first full pass.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
# The reroute below moves wire delays by up to 25 ps, and the setup round
# after it can change only threshold voltages: on the sixth pass
# axis_high_tdata[137] (the high FIFO's lane select, through four wire
# repeaters to the port) passed here and ended at -7.75 ps at SS, on cells
# that were already SLVT. Setup is repaired here with a 20 ps margin.
# The stream output budgets count from the register nearest the mean clock
# arrival. Timed flat, the slices' flip-flops join the mean, and the
# reference of core_clk stood 20.9 ps earlier than here in the release 1.0
# rebuild (u_low_fifo against u_readout_collector), so the flat check read
# axis_high_tdata[42] at -21.16 ps where this flow read -0.3 ps. The stream
# outputs are repaired against a budget 25 ps tighter, which is set back
# before the report.
set stream_outputs [get_ports {axis_*_tdata[*] axis_*_tvalid axis_*_tlast axis_*_tuser}]
set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 575 $stream_outputs
repair_timing -setup -repair_tns 100 -setup_margin 20
# The reroute takes about 11 ps from the worst hold endpoints and flat
# timing another 6: a 10 ps margin left -1.1 ps in flat timing on the
# collector's bus registers behind the slices' readout data (second pass),
# and 15 ps left -2.4 ps on the same registers behind S3 (fifth pass). The
# round keeps 25 ps.
# The rx words run along the rx channels to the slices' pins, with a wire
# of up to 90 ps behind a small input buffer, and the slice's view raises
# its hold requirement with the slew at the pin. On the sixth pass a reroute
# moved rx_word[83] into S1 (rx_word[19]) from the 25 ps margin to -8.2 ps
# at SS: its pin slew came out at 304 ps, and the view's hold requirement
# at 156.7 ps. The rx paths therefore get 20 ps more hold margin, by the
# hold uncertainty of the rx clocks, which is set back before the report.
# The core clock's scan paths, most of the round's buffers, keep 25 ps.
set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -hold 28 $rx_clocks
# The FIFO banks' data pins take 30 ps more. Their view is typical only,
# their clock comes 58 ps after the write registers' at FF, and a reroute
# moved the worst of them from the margin to +10.3 ps in the release and to
# -14.5 ps in the rebuild of 52c984d, the only misses of that build. Setup
# there has 466 ps or more at SS, and a probe with 40 ps more met it with
# 72 buffers (Ninth Pass, section 3).
set bank_clocks [get_pins -hierarchical */u_macro/clk]
set_clock_uncertainty -hold 38 $bank_clocks
repair_timing -hold -hold_margin 25
repair_design -slew_margin 20 -cap_margin 10
set_clock_uncertainty -hold 8 $rx_clocks
set_clock_uncertainty -hold 8 $bank_clocks
set_output_delay {*}$core_reference -max 550 $stream_outputs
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

# New and resized cells. Every signal net is routed again below when there
# is any.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}
puts "Cells added or resized by the ECO: [llength $touched]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# With nothing to repair the routed database passes through unchanged.
set drc_report $build_dir/5_3_eco_drc.rpt
# The changed nets and their neighbours were routed incrementally at
# first, but the router stopped twice with DRT-1231 on a collector flop
# that the repair had not touched, and, once the wires around that flop
# were removed, with a net that it left open (checkConnectivity on apb_clk).
# So every signal net is routed again, on the guides that the detailed
# route kept, as the hold round did before it joined this stage: with the
# hold buffers of the margins above, thousands of cells change here, and a
# route on the kept guides moves the untouched nets' delays less than one
# from a fresh global route.
reroute_on_kept_guides $drc_report [llength $touched]
finish_eco_round "ECO" $drc_report "After the ECO, extracted"
