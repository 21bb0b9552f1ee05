# ============================================================================
# rockjumper.interface.sdc
# Top-level port budgets, derates and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram view is typical only, so its delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------------
# Budget reference
# ----------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# rx_clk0 to rx_clk3: links
# ----------------------------------------------------------------------------
for {set slice 0} {$slice < 4} {incr slice} {
    set rx_reference($slice) [at_mean_arrival rx_clk$slice]
    set link_names [list "rx_valid\[$slice\]"]
    for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
        lappend link_names "rx_word\[$bit\]"
    }
    set link_inputs [get_ports $link_names]
    set_input_delay {*}$rx_reference($slice) -max 900 $link_inputs
    set_input_delay {*}$rx_reference($slice) -min 100 $link_inputs
}

# ----------------------------------------------------------------------------
# core_clk: output streams
# ----------------------------------------------------------------------------
set stream_inputs [get_ports {axis_low_tready axis_high_tready}]
set_input_delay {*}$core_reference -max 550 $stream_inputs
set_input_delay {*}$core_reference -min 0   $stream_inputs

set stream_outputs [get_ports {axis_*_tdata[*] axis_*_tvalid axis_*_tlast axis_*_tuser}]
set_output_delay {*}$core_reference -max 550 $stream_outputs
set_output_delay {*}$core_reference -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# apb_clk: register port
# ----------------------------------------------------------------------------
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0    $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chain 5i + j (j = 0 to 3) holds core registers of slice i and chain 5i + 4
# its rx registers; chain 20 holds the top's core registers and chain 21 its
# APB registers. Each scan port gets scan_share of its clock's period
# outside: 40% while shifting, and 10% in functional mode, where the tester
# holds the ports still and the chains of S0 and S1 cross half the die.
set core_period [get_property [get_clocks core_clk] period]
set rx_period   [get_property [get_clocks rx_clk0] period]
set apb_period  [get_property [get_clocks apb_clk] period]

set core_chains {20}
for {set slice 0} {$slice < 4} {incr slice} {
    lappend core_chains {*}[list [expr {5 * $slice}] [expr {5 * $slice + 1}] [expr {5 * $slice + 2}] [expr {5 * $slice + 3}]]
    set rx_chain [expr {5 * $slice + 4}]
    set_input_delay  {*}$rx_reference($slice) -max [expr {$scan_share * $rx_period}] [get_ports "scan_in\[$rx_chain\]"]
    set_input_delay  {*}$rx_reference($slice) -min 0 [get_ports "scan_in\[$rx_chain\]"]
    set_output_delay {*}$rx_reference($slice) -max [expr {$scan_share * $rx_period}] [get_ports "scan_out\[$rx_chain\]"]
    set_output_delay {*}$rx_reference($slice) -min 0 [get_ports "scan_out\[$rx_chain\]"]
}

foreach chain $core_chains {
    set_input_delay  {*}$core_reference -max [expr {$scan_share * $core_period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$core_reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_reference -max [expr {$scan_share * $core_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_reference -min 0 [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$apb_reference -max [expr {$scan_share * $apb_period}] [get_ports {scan_in[21]}]
set_input_delay  {*}$apb_reference -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$apb_reference -max [expr {$scan_share * $apb_period}] [get_ports {scan_out[21]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[21]}]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# core_rst_n is asynchronous. It reaches the top's core reset synchronizer and
# the slices' own synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# In shift mode the slices' synchronizers pass core_rst_n straight on to
# their registers, about 540 ps at SS inside a slice, and each level's
# 1000 ps budget alone let the flat path take 1080 ps (flat timing of the
# final top of the first full pass, shift mode, SS: -104 ps into S3's
# accumulator). The slice's timing view checks its core_rst_n pin against
# its paths to its registers less their clock latency (the slice's own
# constraints hold those paths to 600 ps), so 700 ps to the pin leaves the
# top about 350 ps at SS. The budget holds where the slice is
# its timing view; flat timing reads the slices' netlists, where the pin is
# hierarchical and no endpoint, and times the whole path against 1000 ps.
if {[llength [get_lib_cells -quiet */rockjumper_slice]] > 0} {
    set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n] \
        -to [get_pins u_slice*/core_rst_n]
}
# The core reset is released through synchronizers, so no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# rx_rst_n[3:0] are asynchronous and pass straight to the slices' rx reset
# synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rx_rst_n[*]}]
# The rx resets are released through synchronizers, so no hold relation.
set_false_path -hold -from [get_ports {rx_rst_n[*]}]

# apb_rst_n is asynchronous and reaches the APB reset synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_rst_n]
# The APB reset is released through the synchronizer, so no hold relation.
set_false_path -hold -from [get_ports apb_rst_n]

# In shift mode the synchronizers pass the resets straight on, which opens
# combinational paths to apb_pready, apb_pslverr and axis_*_tvalid. The
# tester holds the resets still while it shifts, so these paths carry no
# transition. With scan_en at 0 no path from these ports reaches an output,
# so the exception is empty in functional mode. It stays here because the
# flow reads this mode with scan_en free and would otherwise repair the
# bypass.
set_false_path -from [get_ports {core_rst_n apb_rst_n}] -to [all_outputs]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
for {set slice 0} {$slice < 4} {incr slice} {
    # rx_active of each slice is synchronized into core_clk for its slot gate
    # enable.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$slice] -to [get_clocks core_clk]
    # rx_active crossing: asynchronous clocks, no hold relation.
    set_false_path -hold -from [get_clocks rx_clk$slice] -to [get_clocks core_clk]
}

# APB to core: the request toggle passes a two-stage synchronizer and the
# held address and write data are sampled behind it, as is the APB reset
# state.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# APB to core: asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB: the acknowledge toggle passes a two-stage synchronizer and the
# held read data and error are sampled behind it, as is the core reset state.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Core to APB: asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
