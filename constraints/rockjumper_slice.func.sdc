# ============================================================================
# rockjumper_slice.func.sdc
# Slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk   -period 2000 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk rx_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: every scan flop takes its D input and every clock gate and
# reset synchronizer follows its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rockjumper_slice.interface.sdc]
