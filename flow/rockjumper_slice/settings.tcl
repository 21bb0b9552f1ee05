# ============================================================================
# settings.tcl
# Slice flow settings by stage
# ============================================================================

# Routing
set signal_layers  M2-M6
set clock_layers   M4-M6
set layer_adjust   0.25

# Placement
set place_density  0.60
set cell_padding   1

# Scan chains: chain number and clock port of its registers
set scan_chains    {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 rx_clk}

# Hardened blocks, read by their views
set block_views    {}
