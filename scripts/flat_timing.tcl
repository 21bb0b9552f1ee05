# ============================================================================
# flat_timing.tcl
# Flat OpenSTA session over the top and its slices
# ============================================================================
#
# Run in sta by scripts/flat_timing.py, which sets the FLAT_* variables.

set project_dir  $::env(FLAT_PROJECT)
set out_dir      $::env(FLAT_OUT)
set top_name     $::env(FLAT_TOP)
set block_name   [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set block_paths  [expr {[info exists ::env(FLAT_INSTANCES)] ? $::env(FLAT_INSTANCES) : ""}]

file mkdir $out_dir
cd $out_dir
set results [open results.tsv w]

proc emit {args} {
    puts $::results [join $args \t]
    flush $::results
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------
if {$block_name ne ""} {
    read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top_name

# A cell without a view and without a connected pin is physical only (tap,
# filler) and is left out of the netlist's timing.
proc connected {instance} {
    set pins [$instance pin_iterator]
    set found 0
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}

set leaf_count 0
set unlinked 0
set physical 0
foreach instance [sta::network_leaf_instances] {
    incr leaf_count
    if {[$instance liberty_cell] ne "NULL"} continue
    if {[connected $instance]} {
        emit unlinked [get_full_name $instance] [get_name [$instance cell]]
        incr unlinked
    } else {
        incr physical
    }
}
emit leaf_instances $leaf_count
emit physical_count $physical
emit unlinked_count $unlinked

foreach path $block_paths {
    set instance [get_cells -quiet $path]
    if {$instance eq ""} {
        emit missing_instance $path
        continue
    }
    set cell [get_name [$instance cell]]
    if {$cell ne $block_name || [$instance is_leaf]} {
        emit missing_instance $path $cell
        continue
    }
    emit block_instance $path $cell
    # Block ports left open at the top give SPEF warnings that are expected.
    foreach pin [get_pins $path/*] {
        if {[$pin net] eq "NULL"} {
            emit open_port [get_full_name $pin]
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top is read ahead of the blocks. Each block's network is then joined
# to the top's at the block pins, whereas a top read after the blocks
# replaces the joined networks and drops the block side of every port net.
# The SPEF reader maps the file's own divider (sign-off writes "|") onto the
# netlist's "/", so the path divider stays as it is.
proc read_parasitics {spef {path ""}} {
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

set clock_port [expr {[info exists ::env(FLAT_BLOCK_CLOCK)] ? $::env(FLAT_BLOCK_CLOCK) : "core_clk"}]
proc port_wire_cap {path} {
    set pin [get_pins -quiet $path/$::clock_port]
    if {$pin eq "" || [$pin net] eq "NULL"} {
        return 0
    }
    return [[$pin net] wire_capacitance [sta::cmd_scene] max]
}

# The wire capacitance behind each block's clock pin, from the top alone,
# shows later whether the block's side was joined to it.
read_parasitics $::env(FLAT_TOP_SPEF)
set top_caps {}
foreach path $block_paths {
    dict set top_caps $path [port_wire_cap $path]
}
foreach path $block_paths {
    read_parasitics $::env(FLAT_BLOCK_SPEF) $path
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Same order as sign-off: parasitics, the budget procedures, the SDC from the
# project root with the tree built, propagated clocks, on-chip variation,
# then parasitics again because an SDC that asks for arrivals freezes each
# net's reduced model.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $project_dir
# Port delays from the hand-off SDC alone, when flat_timing.py gives one
set budgets $::env(FLAT_BUDGETS)
if {$budgets ne ""} {
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    proc set_input_delay {args} {}
    proc set_output_delay {args} {}
}
# Without the input driving cells when flat_timing.py asks, to measure the
# clock tree as the hand-off timing views give it
set no_drivers [expr {[info exists ::env(FLAT_NO_DRIVERS)] && $::env(FLAT_NO_DRIVERS) ne ""}]
if {$no_drivers} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}
foreach sdc $::env(FLAT_SDC) {
    source $sdc
}
if {$no_drivers} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}
if {$budgets ne ""} {
    rename set_input_delay {}
    rename set_output_delay {}
    rename sdc_set_input_delay set_input_delay
    rename sdc_set_output_delay set_output_delay
    source $budgets
}
cd $out_dir
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Timing is updated ahead of the second read. Without an update since the
# first read, this sta adds each block's second read (-path) onto the
# first and doubles the wire capacitance of every block net. The source
# SDC's at_mean_arrival makes that update, whereas the hand-off SDC names
# its reference pins and updates nothing (-171 ps at SS inside every
# slice).
sta::worst_slack_cmd max
read_parasitics $::env(FLAT_TOP_SPEF)
foreach path $block_paths {
    read_parasitics $::env(FLAT_BLOCK_SPEF) $path
}
sta::worst_slack_cmd max

# Sampled nets against their SPEF totals, each read exactly once
set samples [open $::env(FLAT_NET_SAMPLES)]
foreach line [split [read -nonewline $samples] \n] {
    lassign [split $line \t] instance name total
    set full [expr {$instance eq "" ? $name : "$instance/$name"}]
    set net [get_nets -quiet $full]
    if {$net eq ""} {
        emit missing_net $full
        continue
    }
    emit net_cap $full $total [format %.4f [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
}
close $samples

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Only drivers with a load count. Tie cells, the tree's dummy loads and
# unused macro outputs drive nothing and carry no parasitics.
proc has_load {pin} {
    set pins [$pin connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load] || [$other is_top_level_port] && [$other is_load]} {
            set loaded 1
            break
        }
    }
    $pins finish
    return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
    emit parse_error report_parasitic_annotation
}
set unannotated 0
set partial 0
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section full
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[string trim $line] ne ""} {
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            set pin [sta::get_port_pin_error pin [get_ports $name]]
        }
        if {$pin eq ""} {
            emit parse_error "unannotated driver $name"
        } elseif {$section eq "partial"} {
            emit partially_annotated $name
            incr partial
        } elseif {[has_load $pin]} {
            emit unannotated $name
            incr unannotated
        }
    }
}
emit unannotated_count $unannotated
emit partial_count $partial

dict for {path before} $top_caps {
    set after [port_wire_cap $path]
    emit joined $path/$clock_port [format %.3f [expr {$before * 1e15}]] [format %.3f [expr {$after * 1e15}]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side word} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total 0.0
    set failing 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
                     -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [$end slack]}]
        incr failing
    }
    emit wns $word [ps $worst]
    emit tns $word [ps $total]
    emit failing $word $failing
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
                     -sort_by_slack] {
        emit path $word [ps [$end slack]] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]] [$end check_role]
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 > $word.rpt
}

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set fh [open check_setup.rpt w]
puts $fh $text
close $fh
# check_setup also lists endpoints reached only from an unclocked port under
# set_max_delay (the reset bypass in shift mode). Those are timed, so an
# endpoint counts as untimed only where no path at all reaches it.
set unconstrained 0
set untimed 0
set section ""
foreach line [split $text \n] {
    if {[regexp {There (?:is|are) (\d+) (.*?)\.?$} $line -> count what]} {
        emit check_setup $count $what
        set section $what
        if {[string match "unconstrained endpoint*" $what]} {
            set unconstrained $count
        }
    } elseif {[string match "unconstrained endpoint*" $section] && [string trim $line] ne ""} {
        set name [string trim $line]
        set end [get_pins -quiet $name]
        if {$end eq ""} {
            set end [get_ports -quiet $name]
        }
        if {$end eq ""} {
            emit parse_error "unconstrained endpoint $name"
        } elseif {![llength [sta::find_timing_paths -to $end -path_delay max]]} {
            emit untimed $name
            incr untimed
        }
    }
}
emit unconstrained_count $unconstrained
emit untimed_count $untimed

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early and late arrival of the rising edge from the clock's edge at the
# port. The SDC's driving cell at the port is timed on the port's net, so
# every arrival behind the port includes it.
proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
        return ""
    }
    ps [$path arrival]
}

proc emit_arrival {kind pin {label ""}} {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set early [arrival $pin min]
    set late [arrival $pin max]
    if {$early eq "" || $late eq ""} {
        emit $kind [get_full_name $pin] [join $clocks ,] - - $label
    } else {
        emit $kind [get_full_name $pin] [join $clocks ,] $early $late $label
    }
}

proc emit_loads {kind pin label {inside ""}} {
    set found 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load] && [string match $inside* [get_full_name $other]]} {
            emit_arrival $kind $other $label
            incr found
        }
    }
    $pins finish
    return $found
}

foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        emit_arrival clock_port $pin
        emit_loads clock_port_load $pin [get_full_name $pin]
    }
}

# all_registers holds the SRAM macros too
foreach pin [all_registers -clock_pins] {
    if {[get_property [[$pin instance] liberty_cell] is_memory]} {
        emit_arrival macro_clock $pin
    } else {
        emit_arrival register $pin
    }
}

set gate_pattern [expr {[info exists ::env(FLAT_GATE_CELLS)] ? $::env(FLAT_GATE_CELLS) : "ICG*"}]
foreach instance [sta::network_leaf_instances] {
    set view [$instance liberty_cell]
    if {$view eq "NULL" || ![string match $gate_pattern [get_name $view]]} continue
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "output"} {
            emit_arrival gate_output $pin
        } elseif {[get_property [$pin liberty_port] is_clock]} {
            emit_arrival gate_clock $pin
        }
    }
}

# The block's clock pin is a hierarchical pin without a timing node, so
# the leaf inputs right behind it stand for it.
foreach path $block_paths {
    set pin [get_pins -quiet $path/$clock_port]
    if {$pin eq ""} {
        emit missing_block_clock $path/$clock_port
        continue
    }
    set found [emit_loads block_clock $pin $path/$clock_port $path/]
    if {!$found} {
        emit missing_block_clock $path/$clock_port
    }
}

emit end
close $results
puts "FLAT TIMING FINISHED"
