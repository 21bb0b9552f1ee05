# ============================================================================
# eco_final.tcl
# Sizing, slew and supply round on the routed top
# ============================================================================

# The rerouted rounds leave a few stream outputs of the high FIFO within a
# picosecond of their budget, and a hold buffer over the slew limit at the
# end of a long scan net. This round resizes cells in place, moves that
# buffer, and adds supply straps over the slices, then routes every signal
# net again on its kept guides.
source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/rockjumper/eco_common.tcl
read_stage 5_3_eco
apply_dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

slack_summary "Before the final round"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Supply straps over the slice middles
# ----------------------------------------------------------------------------
# Sign-off draws a slice's current at the middle of each of its M6 supply
# pins. With the 5.4 um strap pitch that point lies up to 3.4 um along a
# pin of 1.3 ohm/um from the nearest M7 strap of its net, and that stretch
# gave 8.5 of the 14.0 mV that S3 dropped on VDD in the release rebuild
# (2.0014% against 2.0%). One VDD and one VSS strap of the grid's width are
# added over each slice's middle, as near to it as the spacing to the
# existing straps allows, with the grid's V6 array at each pin of the same
# net. Signals use no M7 there.
set strap_width   544
set strap_spacing 448
set strap_step    16

# Existing M7 straps and the V6 array that joins them to a slice pin
set straps [dict create VDD {} VSS {}]
set pin_via [dict create]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"
                    && [[$via getTopLayer] getName] eq "M7"
                    && [$box getDX] == $strap_width} {
                    dict set pin_via $net_name $via
                }
            } elseif {[[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
                dict lappend straps $net_name [list [$box xMin] [$box xMax]]
            }
        }
    }
    if {![dict exists $pin_via $net_name]} {
        error "no M6 to M7 pin via on $net_name"
    }
}

# Distance from x to the nearest strap of a net, with one candidate strap
proc strap_distance {x intervals candidate} {
    set best [expr {abs($candidate - $x)}]
    foreach interval $intervals {
        set centre [expr {([lindex $interval 0] + [lindex $interval 1]) / 2}]
        set best [expr {min($best, abs($centre - $x))}]
    }
    return $best
}

# Whether a strap centred at x keeps its spacing to every strap given
proc strap_fits {x intervals} {
    global strap_width strap_spacing
    set low  [expr {$x - $strap_width / 2 - $strap_spacing}]
    set high [expr {$x + $strap_width / 2 + $strap_spacing}]
    foreach interval $intervals {
        if {$high > [lindex $interval 0] && $low < [lindex $interval 1]} {
            return 0
        }
    }
    return 1
}

foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "rockjumper_slice"} {
        continue
    }
    set box [$slice getBBox]
    set origin_x [$box xMin]
    set origin_y [$box yMin]

    # Pin middles and pin rows of each net
    set rows [dict create VDD {} VSS {}]
    set middle {}
    foreach mterm [[$slice getMaster] getMTerms] {
        set net_name [$mterm getName]
        if {$net_name ni {VDD VSS}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M6"} {
                    continue
                }
                set middle [expr {$origin_x + ([$geometry xMin] + [$geometry xMax]) / 2}]
                dict lappend rows $net_name [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2}]
            }
        }
    }

    # Best pair of new straps: the larger of the two nets' distances from
    # the middle to their nearest strap, smallest
    set best ""
    set start [expr {$middle / $strap_step * $strap_step}]
    set nearby {}
    foreach net_name {VDD VSS} {
        dict set local $net_name {}
        foreach interval [dict get $straps $net_name] {
            if {abs([lindex $interval 0] - $middle) < 8000} {
                dict lappend local $net_name $interval
                lappend nearby $interval
            }
        }
    }
    for {set vdd_x [expr {$start - 3000}]} {$vdd_x <= $start + 3000} {incr vdd_x $strap_step} {
        if {![strap_fits $vdd_x $nearby]} {
            continue
        }
        set vdd_distance [strap_distance $middle [dict get $local VDD] $vdd_x]
        set taken [concat $nearby [list [list [expr {$vdd_x - $strap_width / 2}] [expr {$vdd_x + $strap_width / 2}]]]]
        for {set vss_x [expr {$start - 3000}]} {$vss_x <= $start + 3000} {incr vss_x $strap_step} {
            if {![strap_fits $vss_x $taken]} {
                continue
            }
            set cost [expr {max($vdd_distance, [strap_distance $middle [dict get $local VSS] $vss_x])}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $vdd_x $vss_x]
            }
        }
    }
    if {$best eq ""} {
        error "no room for middle straps over [$slice getName]"
    }

    # Straps over the slice's height, and a via at each pin of the net
    foreach net_name {VDD VSS} x [lrange $best 1 2] {
        set net  [$block findNet $net_name]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire [$tech findLayer M7] [expr {$x - $strap_width / 2}] [$box yMin] \
            [expr {$x + $strap_width / 2}] [$box yMax] STRIPE
        foreach y [dict get $rows $net_name] {
            odb::dbSBox_create $wire [dict get $pin_via $net_name] $x $y STRIPE
        }
        puts [format "%s: %s strap at x %.3f um, %d pin vias, %.3f um from the middle" \
                  [$slice getName] $net_name [expr {$x / 1000.0}] [llength [dict get $rows $net_name]] \
                  [expr {abs($x - $middle) / 1000.0}]]
    }
}

# ----------------------------------------------------------------------------
# Stream output budget
# ----------------------------------------------------------------------------
# The budgets count from the register nearest the mean clock arrival. Timed
# flat, the slices' flip-flops join the mean, and the reference of core_clk
# stood 20.9 ps earlier than here in the release rebuild (u_low_fifo against
# u_readout_collector), so the flat check read axis_high_tdata[42] at
# -21.16 ps where this flow read -0.3 ps. The stream outputs are repaired
# here against a budget 25 ps tighter, which is set back before the report.
set stream_outputs [get_ports {axis_*_tdata[*] axis_*_tvalid axis_*_tlast axis_*_tuser}]
set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 575 $stream_outputs

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------
# Registers, clock gates and clock buffers keep their masters, because a
# resized flop or gate changes the loads of the balanced tree.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master] || [[$inst getMaster] isBlock]
        || [regexp {^(clkbuf|clkload|trunk_|cts)} [$inst getName]]} {
        set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
    }
}

lock_placed_cells
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# repair_design needs the global routes of every net, and the nets that the
# hold round rebuilt have none in the saved database (RSZ-0074). A pin over
# the slew limit on the input of a single-load buffer is fixed by hand: the
# buffer moves to the middle between its driver and its load, pushed out of
# any block that the middle falls in, and the driver takes the next drive.
# In the release rebuild hold28507, which feeds S2's scan_in[4] at the
# slice's north-east corner, stood 47 um west of that pin, and its driver
# reached it around the slice over 285 um of wire.
proc stronger_cell {inst} {
    set name [get_property $inst ref_name]
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive suffix flavour]} {
        return ""
    }
    foreach next {3 4 5 6 8 10 12 16} {
        if {$next <= $drive} {
            continue
        }
        foreach candidate [list ${family}x${next}_ASAP7_75t_$flavour ${family}x${next}f_ASAP7_75t_$flavour] {
            set cell [get_lib_cells -quiet */$candidate]
            if {[llength $cell] && ![get_property [lindex $cell 0] dont_use]} {
                return $candidate
            }
        }
    }
    return ""
}

# Centre of a pin's instance in DBU
proc pin_centre {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        continue
    }
    set buffer [$pin instance]
    if {![regexp {^BUF} [get_property $buffer ref_name]] || [get_full_name $buffer] in $moved} {
        continue
    }
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    set load_ports [get_ports -quiet -of_objects [get_nets -of_objects $output]]
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $loads] + [llength $load_ports] != 1 || [llength $drivers] != 1} {
        continue
    }
    set sink [expr {[llength $loads] ? [pin_centre [lindex $loads 0]] : ""}]
    if {$sink eq ""} {
        continue
    }
    # A slice's pin lies on its edge; the load point is that pin's box
    set load_inst [[sta::sta_to_db_pin [lindex $loads 0]] getInst]
    if {[[$load_inst getMaster] isBlock]} {
        set pin_box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
        set sink [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
    set source [pin_centre [lindex $drivers 0]]
    set x [expr {([lindex $source 0] + [lindex $sink 0]) / 2}]
    set y [expr {([lindex $source 1] + [lindex $sink 1]) / 2}]
    foreach block_inst [$block getInsts] {
        if {![[$block_inst getMaster] isBlock]} {
            continue
        }
        set box [$block_inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set margin 2000
        set sides [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
        set side [lindex [lsort -integer -index 0 $sides] 0]
        set x [lindex $side 1]
        set y [lindex $side 2]
    }
    set db_buffer [sta::sta_to_db_inst $buffer]
    set width [[$db_buffer getMaster] getWidth]
    $db_buffer setPlacementStatus PLACED
    $db_buffer setLocation [expr {$x - $width / 2}] $y
    lappend moved [get_full_name $buffer]
    puts [format "%s moved to (%.3f, %.3f) um, between %s and %s" [get_full_name $buffer] \
              [expr {$x / 1000.0}] [expr {$y / 1000.0}] [get_full_name [lindex $drivers 0]] \
              [get_full_name [lindex $loads 0]]]
    set driver_inst [[lindex $drivers 0] instance]
    set cell [stronger_cell $driver_inst]
    if {$cell ne ""} {
        puts "[get_full_name $driver_inst]: [get_property $driver_inst ref_name] -> $cell"
        replace_cell $driver_inst $cell
    }
}

set_output_delay {*}$core_reference -max 550 $stream_outputs
set touched [legalize_changed_cells]
puts "Cells resized in the final round: $touched, moved for slew: [llength $moved]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Every signal net is routed again on its kept guides, as in the hold round.
# Routing only the changed nets and their neighbours stopped twice on
# DRT-1231 at an untouched register file flop's SE pin, and once past it
# ended with 709 violations, 279 of them shorts, at the FIFOs' output muxes
# and the west edge's port pins, the same 709 after 16,123 nets around them
# were routed again (runs/eighth_pass.rst, section 3).
set drc_report $build_dir/5_4_eco_drc.rpt
reroute_on_kept_guides $drc_report 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
        if {[string match "*violation type*" $line]} {
            incr violations
        }
    }
    close $report
}
puts "Final round detailed route DRC violations: $violations"
check_antennas -report_file $build_dir/5_4_eco_antenna.rpt
global_connect
write_stage 5_4_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_4_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_4_eco.spef
}
slack_summary "After the final round, extracted"
report_check_types -max_slew -max_capacitance -violators
foreach name $moved {
    report_checks -through [get_pins $name/A] -path_delay min -corner fast -format full_clock_expanded
    report_checks -through [get_pins $name/A] -path_delay max -corner slow
}
