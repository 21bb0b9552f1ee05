# ============================================================================
# settings.tcl
# Top flow settings by stage
# ============================================================================

# Routing
set signal_layers  M2-M7
# Clocks cross the die, so they keep off M4, whose resistance per um is
# nearly twice M6's and M7's.
set clock_layers   M5-M7
set layer_adjust   0.25

# Placement
set place_density  0.60
set cell_padding   1

# Scan chains of the top's own registers: chain number and clock port
set scan_chains    {20 core_clk 21 apb_clk}

# Hardened blocks, read by their views
set block_views    {rockjumper_slice}
