# ============================================================================
# eco_setup.tcl
# Setup and slew round on the rerouted ECO database, by threshold voltage
# alone
# ============================================================================

# The ECO's full reroute moves wire delays by up to 25 ps: on the third pass
# it left axis_low_tdata[21] at -22.7 ps at SS (the low FIFO's lane select,
# through its output mux to the port), where the repair before the reroute
# had reached +0.6 ps, and the hold round that then followed it ended at
# -9.3 ps there, with two pins over the slew limit. A repair with new cells
# needs the nets' global routes, and those that the ECO round changed are
# not in the saved database (repair_timing stopped with RSZ-0074 on the
# third pass). So this round changes only threshold voltages: a cell of the
# same size and footprint with a lower threshold has the same pins, and the
# routing stays as it is. Cells on every path within the setup margin, and
# the drivers of pins over the slew limit, move one threshold down (RVT to
# LVT, LVT to SLVT).
source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 5_3_eco
apply_dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

slack_summary "After the ECO round, before the setup round"
report_check_types -max_slew -max_capacitance -violators

set setup_margin 10.0
set swapped {}

# The stream outputs are swapped against a budget 25 ps tighter, as in the
# ECO round's repair (flat timing's reference of core_clk stands earlier),
# and the budget is set back before the report.
set stream_outputs [get_ports {axis_*_tdata[*] axis_*_tvalid axis_*_tlast axis_*_tuser}]
set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 575 $stream_outputs

# The next faster flavour of a combinational cell, or nothing
proc faster_cell {inst} {
    set name [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $name]} {
        return ""
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
        return ""
    }
    set faster [expr {$flavour eq "R" ? "L" : "SL"}]
    set cell [get_lib_cells -quiet */$stem$faster]
    if {![llength $cell] || [get_property [lindex $cell 0] dont_use]} {
        return ""
    }
    return [get_name [lindex $cell 0]]
}

proc swap_faster {inst} {
    global swapped
    set name [get_full_name $inst]
    if {[string match trunk_* $name] || [string match clk* $name]} {
        return 0
    }
    set cell [faster_cell $inst]
    if {$cell eq ""} {
        return 0
    }
    puts [format "%s: %s -> %s" $name [get_property $inst ref_name] $cell]
    replace_cell $inst $cell
    lappend swapped $name
    return 1
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The data path's cells only, from the endpoint back to the launching
# register, macro or slice. The path's pins begin with the endpoint's own
# pin, which is skipped: on the third pass the walk stopped at that
# register, so the round changed cells only on paths to output ports. A
# cell whose output has less than hold_guard of hold slack keeps its
# threshold, because a faster cell shortens the hold paths through it too.
# Every path is read before the first swap: a path found before a swap and
# read after a timing update aborted the tool (signal 6 in a vertex table
# lookup, tree stage trial).
set hold_guard 20.0
proc swap_paths {path_ends} {
    global hold_guard
    set names {}
    foreach path_end $path_ends {
        foreach pin [lrange [[$path_end path] pins] 1 end] {
            set inst [$pin instance]
            set name [get_full_name $inst]
            if {$name eq "" || $name in $names} {
                continue
            }
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG|rockjumper_slice|fakeram)} [get_property $inst ref_name]]} {
                break
            }
            lappend names $name
        }
    }
    set changed 0
    foreach name $names {
        set inst [get_cells $name]
        set output [get_pins -of_objects $inst -filter "direction==output"]
        if {[get_property [lindex $output 0] slack_min] < $hold_guard} {
            continue
        }
        incr changed [swap_faster $inst]
    }
    return $changed
}

for {set round 0} {$round < 8} {incr round} {
    set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                       -endpoint_path_count 1 -slack_max $setup_margin]
    if {![llength $path_ends]} {
        break
    }
    set changed [swap_paths $path_ends]
    puts "Setup round $round: [llength $path_ends] endpoints within $setup_margin ps, $changed cells swapped"
    if {!$changed} {
        break
    }
}

# ----------------------------------------------------------------------------
# Stream ready inputs
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival.
# Timed flat, with the slice flops among the registers, that reference
# stands 23.6 ps later than here, where the slices are timing views: the
# third pass's final top met in the flow and had axis_low_tready at
# -16.3 ps at SS in flat timing (runs/top_third_pass.rst). Paths from the
# ready inputs, which now end in the FIFOs' pop registers, therefore take
# the swap within port_margin.
set port_margin 30.0
set ready_inputs [get_ports {axis_low_tready axis_high_tready}]
for {set round 0} {$round < 4} {incr round} {
    set path_ends [find_timing_paths -from $ready_inputs -path_delay max -corner slow \
                       -group_path_count 500 -endpoint_path_count 1 -slack_max $port_margin]
    if {![llength $path_ends]} {
        break
    }
    set changed [swap_paths $path_ends]
    puts "Ready input round $round: [llength $path_ends] endpoints within $port_margin ps, $changed cells swapped"
    if {!$changed} {
        break
    }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Up to two steps for each driver, as long as a pin stays over the limit
for {set round 0} {$round < 2} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set changed 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {![llength $net]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            incr changed [swap_faster [$driver instance]]
        }
    }
    puts "Slew round $round: $changed cells swapped"
    if {!$changed} {
        break
    }
}

set_output_delay {*}$core_reference -max 550 $stream_outputs
puts "Cells swapped to a lower threshold: [llength $swapped]"
slack_summary "After the setup round"
report_check_types -max_slew -max_capacitance -violators

global_connect
write_stage 5_3_eco
