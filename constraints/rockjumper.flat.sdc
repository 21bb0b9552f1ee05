# ============================================================================
# rockjumper.flat.sdc
# Slice crossings seen only in flat timing
# ============================================================================

# The slices' own SDC bounds their link FIFO crossings. Timed flat, these
# paths appear between the top's clocks, which the top's SDC alone never
# sees, so the same bounds are given here per slot.
for {set slice 0} {$slice < 4} {incr slice} {
    # Core to rx inside slice N: Gray pointer and hold flag through sync_cell.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$slice]
    # Core to rx inside slice N: asynchronous clocks, no hold relation.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$slice]
}
