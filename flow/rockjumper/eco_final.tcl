# ============================================================================
# eco_final.tcl
# Slew round on the routed top
# ============================================================================

# The threshold swaps of the setup round cannot mend a pin over the slew
# limit at the end of a long net behind a small buffer, such as a hold
# buffer that the ECO round placed far from its load. This round moves such
# a buffer and gives its driver more drive, and routes only the nets that
# it changed, and those of the registers that they feed, since a reroute of
# a register's data net alone stopped on the register's SE pin (DRT-1231;
# see the closing round). With no pin over the limit the database passes
# through unchanged. Until release 1.2 this round also resized cells on
# the stream outputs and drew supply straps over the slices, and then
# routed every signal net again; the straps are now drawn with the power
# grid, and the stream outputs are repaired in the ECO and setup rounds.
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

slack_summary "Before the slew round"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
lock_placed_cells
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# repair_design needs the global routes of every net, and the nets that the
# ECO round rebuilt have none in the saved database (RSZ-0074). A pin over
# the slew limit on the input of a single-load buffer is fixed by hand: the
# buffer moves to the middle between its driver and its load, pushed out of
# any block that the middle falls in, and the driver takes the next drive.
# In the release 1.0 rebuild hold28507, which feeds S2's scan_in[4] at the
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
set upsized {}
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
        lappend upsized [get_full_name $driver_inst]
    }
}

# Any other pin over the limit, such as a register's data pin or the input
# of a buffer with more than one load, gets the next drive on the buffer or
# inverter that drives its net, once. On the trial of
# runs/eighteenth_pass.rst, u_high_fifo/buffer_word[98]'s D (344.7 ps,
# behind an INVx1) and place14543/A (326.2 ps, behind a BUFx3), both
# already of the lowest threshold, stayed over the limit through the
# closing round, whose check then stopped the build. Clock nets keep
# their cells.
foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || [get_full_name [$pin instance]] in $moved} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    set driver_inst [[lindex $drivers 0] instance]
    set name [get_full_name $driver_inst]
    if {$name in $upsized || $name in $moved} {
        continue
    }
    set cell [stronger_cell $driver_inst]
    if {$cell ne ""} {
        puts "$name: [get_property $driver_inst ref_name] -> $cell, for $pin_name"
        replace_cell $driver_inst $cell
        lappend upsized $name
    }
}

set touched [legalize_changed_cells]
puts "Cells moved for slew: [llength $moved], drivers upsized: [llength $upsized], cells added, resized or moved: $touched"

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
set drc_report $build_dir/5_4_eco_drc.rpt
file delete -force $drc_report
if {$touched} {
    reroute_changed_nets $drc_report
} else {
    global_route -end_incremental
}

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
puts "Slew round detailed route DRC markers: $violations"
check_antennas -report_file $build_dir/5_4_eco_antenna.rpt
global_connect
write_stage 5_4_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_4_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_4_eco.spef
}
slack_summary "After the slew round, extracted"
report_check_types -max_slew -max_capacitance -violators
foreach name $moved {
    report_checks -through [get_pins $name/A] -path_delay min -corner fast -format full_clock_expanded
    report_checks -through [get_pins $name/A] -path_delay max -corner slow
}
