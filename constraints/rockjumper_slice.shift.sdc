# ============================================================================
# rockjumper_slice.shift.sdc
# Slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk   -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk rx_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift: every scan flop takes SI, every clock gate is open through its
# test enable and the reset synchronizers pass their reset input straight on.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rockjumper_slice.interface.sdc]
