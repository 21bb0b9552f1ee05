# ============================================================================
# rockjumper.func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name rx_clk0  -period 2000  [get_ports {rx_clk[0]}]
create_clock -name rx_clk1  -period 2000  [get_ports {rx_clk[1]}]
create_clock -name rx_clk2  -period 2000  [get_ports {rx_clk[2]}]
create_clock -name rx_clk3  -period 2000  [get_ports {rx_clk[3]}]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 60  [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  8   [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: every scan flop takes its D input and every clock gate and
# reset synchronizer follows its functional input.
set_case_analysis 0 [get_ports scan_en]

set scan_share 0.1
source [file join [file dirname [info script]] rockjumper.interface.sdc]
