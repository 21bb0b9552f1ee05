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
lock_placed_cells

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
# A 10 ps margin left +3.4 ps at FF in the flow after the reroute and
# -1.1 ps in flat timing (the collector's bus registers behind the slices'
# readout data; second pass); 15 ps left +3.7 ps in the flow and -2.4 ps
# in flat timing on the same registers behind S3 (fifth pass). The reroute
# takes about 11 ps from the worst endpoints and flat timing another 6, so
# the round keeps 25 ps.
# The rx words run along the rx channels to the slices' pins, with a wire
# of up to 90 ps behind a small input buffer, and the slice's view raises
# its hold requirement with the slew at the pin. On the sixth pass the
# round's reroute moved rx_word[83] into S1 (rx_word[19]) from the 25 ps
# margin to -8.2 ps at SS: its pin slew came out at 304 ps, and the view's
# hold requirement at 156.7 ps. The rx paths therefore get 20 ps more hold
# margin in this round, by the hold uncertainty of the rx clocks, which is
# set back before the round's report. The core clock's scan paths, most of
# the round's buffers, keep 25 ps.
set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -hold 28 $rx_clocks
# The FIFO banks' data pins take 30 ps more. Their view is typical only,
# their clock comes 58 ps after the write registers' at FF, and the
# reroute after this round moved the worst of them from the margin to
# +10.3 ps in the release and to -14.5 ps in the rebuild of 52c984d, the
# only misses of that build. Setup there has 466 ps or more at SS, and a
# probe with 40 ps more met it with 72 buffers (Ninth Pass, section 3).
set bank_clocks [get_pins -hierarchical */u_macro/clk]
set_clock_uncertainty -hold 38 $bank_clocks
repair_timing -hold -hold_margin 25
# Hold buffers on long nets can break the slew limit again: one pin stayed
# at 368 ps at SS after the second pass's round (limit 320 ps).
repair_design -slew_margin 20 -cap_margin 10
set_clock_uncertainty -hold 8 $rx_clocks
set_clock_uncertainty -hold 8 $bank_clocks
set touched [legalize_changed_cells]
puts "Cells added or resized in the hold round: $touched"

# ----------------------------------------------------------------------------
# Detailed route on the kept guides
# ----------------------------------------------------------------------------
set drc_report $build_dir/5_3_hold_drc.rpt
reroute_on_kept_guides $drc_report $touched
finish_eco_round "Hold round" $drc_report "After the hold round, extracted"
