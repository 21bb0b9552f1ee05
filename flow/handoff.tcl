# ============================================================================
# handoff.tcl
# Hand-off abstract, timing views and constraints
# ============================================================================

# One session writes one view: the LEF abstract by default, the Liberty of
# one corner with HANDOFF_CORNER, or the SDC of one mode with HANDOFF_MODE.
# With several corners loaded, every Liberty view would get the slow
# corner's clock-to-output.

source $::env(PROJECT_DIR)/flow/common.tcl

set handoff_dir [file dirname $build_dir]/handoff/$level
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# write_abstract_lef covers every occupied layer with the die's box. On the
# L that hides the notch, and the notch's blockages make M8, M9 and Pad count
# as occupied, although the chip's M8 straps must cross the block to reach
# its M7 supply pins. The obstructions are rewritten as the outline's
# rectangles on the layers up to the level's top routing layer. The kit has
# no OVERLAP layer, so these obstructions alone carry the notch.
if {![info exists ::env(HANDOFF_CORNER)] && ![info exists ::env(HANDOFF_MODE)]} {
    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set lef   $handoff_dir/$level.lef

    # Outline: the die's box less the blockages that the floorplan of an L
    # puts on the highest layer, cut into vertical slabs
    set die [$block getDieArea]
    set highest [[lindex [$tech getLayers] end] getName]
    set cuts {}
    set edges [list [$die xMin] [$die xMax]]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $highest} {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend edges [$box xMin] [$box xMax]
        }
    }
    set edges [lsort -integer -unique $edges]
    set outline {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set y [$die yMin]
        foreach cut [lsort -integer -index 1 $cuts] {
            lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
            if {$cut_x0 > $x0 || $cut_x1 < $x1} {
                continue
            }
            if {$cut_y0 > $y} {
                lappend outline [list $x0 $y $x1 $cut_y0]
            }
            set y [expr {max($y, $cut_y1)}]
        }
        if {$y < [$die yMax]} {
            lappend outline [list $x0 $y $x1 [$die yMax]]
        }
    }
    puts "outline of $lef: $outline"

    write_abstract_lef -bloat_occupied_layers $lef.abstract
    set handle [open $lef.abstract]
    set text [read $handle]
    close $handle
    file delete $lef.abstract

    # Obstructions
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs_range]} {
        error "write_abstract_lef gave no obstructions"
    }
    set top_number [[$tech findLayer [lindex [split $signal_layers -] end]] getNumber]
    set lines [list "" "  OBS"]
    foreach {- name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$obs_range]] {
        if {[[$tech findLayer $name] getNumber] > $top_number} {
            puts "dropped the obstruction on $name"
            continue
        }
        lappend lines "    LAYER $name ;"
        foreach rect $outline {
            lappend lines [format "     RECT  %s ;" [lmap value $rect {expr {$value / 1000.0}}]]
        }
    }
    lappend lines "  END" ""

    set handle [open $lef w]
    puts -nonewline $handle [string replace $text {*}$obs_range [join $lines \n]]
    close $handle
    exit
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    set corner_libs [dict create \
        slow    $::env(WC_NLDM_LIB_FILES) \
        fast    $::env(BC_NLDM_LIB_FILES) \
        typical $::env(TC_NLDM_LIB_FILES)]

    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib [concat [dict get $corner_libs $corner] $::env(ADDITIONAL_LIBS)] {
        if {![string match */views/* $lib]} {
            read_liberty $lib
        }
    }
    foreach block_name $block_views {
        read_liberty $::env(PROJECT_DIR)/build/$block_name/views/${block_name}_$corner.lib
    }
    read_db $build_dir/6_final.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $build_dir/6_final.spef

    # As for the slice's views: scan_en stays free, so that the view times
    # both modes, and the ports have no driver, because write_timing_model
    # would count the driver's delay into every arc.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_flow_constraints
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${level}_$corner -cell_name $level \
        $handoff_dir/${level}_$corner.lib

    # Mean register latency behind each clock pin, against which the chip's
    # tree balances the registers on the other side of each interface
    foreach clock [all_clocks] {
        puts [format "mean register latency at %s: %s %.1f ps" $corner [get_name $clock] \
                  [mean_clock_arrival [get_name $clock]]]
    }

    # Clock tree paths
    # write_timing_model picks each clock's earliest and latest register
    # with a block's own clock tree path added behind the block's clock
    # pin, but writes the arc without it. Wherever a slice register came
    # out first or last, the arc ended at the slice's pin: at FF both arcs
    # of core_clk, and every rx clock arc, which reaches only slice pins.
    # The arcs are measured again here as the model writes them, without
    # the derates, with each block's own arcs added, and replaced in the
    # view. For a clock that reaches no block they must equal the tool's.
    proc tree_path_arcs {file {replace {}}} {
        set handle [open $file]
        set lines [split [read $handle] \n]
        close $handle
        if {![regexp {time_unit\s*: "1ps";} [join [lrange $lines 0 20] \n]]} {
            error "$file is not in ps"
        }
        set arcs {}
        set pin ""
        set side ""
        set edge ""
        set replaced 0
        set index 0
        foreach line $lines {
            if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
                set side ""
            } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
                set side [expr {[regexp {^(min|max)_clock_tree_path$} $type -> found] ? $found : ""}]
            } elseif {$side ne "" && [regexp {cell_(rise|fall)} $line -> edge]} {
                # the values on a later line are this edge's
            } elseif {$side ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
                dict set arcs $pin $side $edge $value
                if {[dict exists $replace $pin $side $edge]} {
                    lset lines $index [format %s%.5f%s $head [dict get $replace $pin $side $edge] $tail]
                    incr replaced
                }
            }
            incr index
        }
        if {$replaced} {
            set handle [open $file w]
            puts -nonewline $handle [join $lines \n]
            close $handle
        }
        return [list $arcs $replaced]
    }

    set block_arcs {}
    foreach block_name $block_views {
        dict set block_arcs $block_name [lindex [tree_path_arcs \
            $::env(PROJECT_DIR)/build/$block_name/views/${block_name}_$corner.lib] 0]
    }

    # Latency of the transition that each edge at the clock pin brings to
    # each register clock pin, flip-flops, SRAM macros and block pins alike
    unset_timing_derate
    sta::worst_slack_cmd max
    set measured {}
    set through_block {}
    foreach pin [all_registers -clock_pins] {
        set block [get_property [$pin instance] ref_name]
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                set internal 0.0
                if {[dict exists $block_arcs $block]} {
                    set internal [expr {[dict get $block_arcs $block [$pin port_name] $side $edge] * 1e-12}]
                }
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                        continue
                    }
                    set source [expr {$mark eq "^" ? "rise" : "fall"}]
                    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source] + $internal}]
                    if {[dict exists $measured $clock $side $source]} {
                        set latency [tcl::mathfunc::$side $latency [dict get $measured $clock $side $source]]
                    }
                    dict set measured $clock $side $source $latency
                    if {[dict exists $block_arcs $block]} {
                        dict set through_block $clock 1
                    }
                }
                $paths finish
            }
        }
    }

    set model $handoff_dir/${level}_$corner.lib
    set written [lindex [tree_path_arcs $model] 0]
    set replace {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set port [get_full_name [lindex [$clock sources] 0]]
        set old {}
        set new {}
        foreach side {min max} {
            foreach edge {rise fall} {
                if {![dict exists $measured $name $side $edge] || ![dict exists $written $port $side $edge]} {
                    error "no $side clock tree path of $name at the $edge edge of $port"
                }
                set value [expr {[dict get $measured $name $side $edge] * 1e12}]
                lappend old [format %.1f [dict get $written $port $side $edge]]
                lappend new [format %.1f $value]
                if {[dict exists $through_block $name]} {
                    dict set replace $port $side $edge $value
                } elseif {abs($value - [dict get $written $port $side $edge]) > 0.05} {
                    error "$name reaches no block, but its $side $edge clock tree path measures\
                           [format %.2f $value] ps against [dict get $written $port $side $edge] ps"
                }
            }
        }
        puts "clock tree path at $corner: $port min [join [lrange $new 0 1] /] max\
              [join [lrange $new 2 3] /] ps (rise/fall), written as min [join [lrange $old 0 1] /]\
              max [join [lrange $old 2 3] /] ps"
    }
    set replaced [lindex [tree_path_arcs $model $replace] 1]
    if {$replaced != 4 * [dict size $through_block]} {
        error "replaced $replaced clock tree path values in $model, not [expr {4 * [dict size $through_block]}]"
    }
    exit
}

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------
# Read as the final stage reads it, with both corners, the extracted
# parasitics and propagated clocks, on which the budgets' reference pins
# are chosen.
set mode $::env(HANDOFF_MODE)
read_stage 6_final
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $handoff_dir/$level.$mode.sdc
