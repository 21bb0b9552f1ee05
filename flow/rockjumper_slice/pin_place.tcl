# ============================================================================
# pin_place.tcl
# Slice pins: link north, top ports south
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 2_2_macros

set die [[ord::get_db_block] getDieArea]
set die_width  [expr {[$die xMax] / 1000.0}]
set middle     [expr {$die_width / 2}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# core_clk sits at the middle of the south edge, right above the slot gate.
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] \
    -pin_size {0.048 0.576} -force_to_die_boundary
set clock_keepout [format "bottom:%.3f-%.3f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]

# ----------------------------------------------------------------------------
# North edge: link
# ----------------------------------------------------------------------------
set link_pins [list rx_clk rx_rst_n rx_valid {scan_in[4]} {scan_out[4]}]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend link_pins "rx_word\[$bit\]"
}
set_io_pin_constraint -pin_names $link_pins -region top:*

# ----------------------------------------------------------------------------
# South edge: readout east of the clock, control and status west of it
# ----------------------------------------------------------------------------
# The readout register follows the accumulator banks in the east half. The
# data bits stay in order for the collector below the slot.
set readout_pins [list readout_ready readout_valid readout_last]
for {set bit 0} {$bit < 384} {incr bit} {
    lappend readout_pins "readout_data\[$bit\]"
}
set_io_pin_constraint -pin_names $readout_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$middle + 3.0}] [expr {$die_width - 3.0}]]
set_io_pin_constraint -group -order -pin_names [lrange $readout_pins 3 end]

set control_pins [lmap port [get_ports {cfg_* seq_* status_* core_rst_n rx_active scan_en}] {get_name $port}]
foreach chain {0 1 2 3} {
    lappend control_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $control_pins \
    -region [format "bottom:3.0-%.3f" [expr {$middle - 3.0}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 3.0 -exclude $clock_keepout

write_stage 2_3_pins
