# ============================================================================
# rockjumper_slice.interface.sdc
# Slice port budgets, derates and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# core_clk comes from the top's slot gate, an ICGx4 beside the pin.
set_driving_cell -lib_cell ICGx4_ASAP7_75t_L -from_pin CLK -pin GCLK [get_ports core_clk]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Budget reference
# ----------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set rx_reference   [at_mean_arrival rx_clk]
set core_reference [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# rx_clk: link input
# ----------------------------------------------------------------------------
# The top's budget of 900 ps (max) and 100 ps (min) at its own pins grows by
# the top's longest link route, about 450 um of buffered wire or 200 ps (slot
# S0), so the slice takes 1100 ps and keeps 840 ps after uncertainty.
set link_inputs [get_ports {rx_word[*] rx_valid}]
set_input_delay {*}$rx_reference -max 1100 $link_inputs
set_input_delay {*}$rx_reference -min 100  $link_inputs

# ----------------------------------------------------------------------------
# core_clk: top-side ports
# ----------------------------------------------------------------------------
# The cfg_, seq_, status_ and readout_ ports are registered on both sides. Of
# the 1000 ps period, about 100 ps go to the top's route between its register
# and the slot pin, and each side gets half of the rest (450 ps). The outside
# share seen from the slice is therefore 450 + 100 = 550 ps each way.
set top_inputs [get_ports {cfg_* seq_* readout_ready}]
set_input_delay {*}$core_reference -max 550 $top_inputs
set_input_delay {*}$core_reference -min 0   $top_inputs

set top_outputs [get_ports {status_* readout_valid readout_data[*] readout_last}]
set_output_delay {*}$core_reference -max 550 $top_outputs
set_output_delay {*}$core_reference -min 0   $top_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 3 hold core registers and chain 4 rx registers. Each scan port
# gets 40% of its clock's period outside the slice.
set core_period [get_property [get_clocks core_clk] period]
set rx_period   [get_property [get_clocks rx_clk] period]

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_reference -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

set_input_delay  {*}$rx_reference -max [expr {0.4 * $rx_period}] [get_ports {scan_in[4]}]
set_input_delay  {*}$rx_reference -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$rx_reference -max [expr {0.4 * $rx_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$rx_reference -min 0 [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Asynchronous outputs
# ----------------------------------------------------------------------------
# rx_active is an rx-domain level that the top synchronizes into core_clk. The
# crossing is bounded at 1000 ps, of which the slice takes half.
set_max_delay 500 -ignore_clock_latency -to [get_ports rx_active]
# rx_active has no hold relation to any clock of the top.
set_false_path -hold -to [get_ports rx_active]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# core_rst_n is asynchronous. It reaches the core reset synchronizer's clear
# pins and, in shift mode, its bypass, through which it drives the
# synchronous resets of the slice's registers. The 1000 ps from the top's
# port are shared: the top takes up to 400 ps to the farthest slot (309 ps
# to S3 at SS on the fifth pass) and the slice 600 ps. With the whole 1000
# ps here, the fifth pass's slice took 685 ps (with setup) through the
# bypass into u_control/status_closed_window, which left flat timing in
# shift mode at -10.7 ps at SS and the top's own check of its 700 ps to the
# pin at -43.8 ps.
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset is released through the synchronizer, so no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# rx_rst_n is asynchronous. It reaches the rx reset synchronizer's clear pins
# and, in shift mode, its bypass.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
# The rx reset is released through the synchronizer, so no hold relation.
set_false_path -hold -from [get_ports rx_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# rx to core: the link FIFO write pointer (Gray), the rx clear state and the
# rx reset state pass two-stage synchronizers, and FIFO words are read only
# behind the synchronized write pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx to core: asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core to rx: the link FIFO read pointer (Gray), the core reset state and the
# slice enable pass two-stage synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core to rx: asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
