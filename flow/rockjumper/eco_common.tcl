# ============================================================================
# eco_common.tcl (top)
# Steps that the ECO stage's rounds share
# ============================================================================

# lock_placed_cells: records each cell's master, so that new and resized
# cells are known afterwards, and locks the placed cells, so that detailed
# placement moves only the new ones.
proc lock_placed_cells {} {
    global eco_masters eco_locked
    set eco_masters [dict create]
    set eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set eco_masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked $inst
        }
    }
}

# legalize_changed_cells: unlocks the resized cells too (a locked cell that
# grew overlapped its neighbour), legalizes, releases every lock, and
# returns the number of cells added or resized.
proc legalize_changed_cells {} {
    global eco_masters eco_locked
    foreach inst $eco_locked {
        if {[dict get $eco_masters [$inst getName]] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $eco_locked {
        $inst setPlacementStatus PLACED
    }
    set touched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $eco_masters $name]
            || [dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
            incr touched
        }
    }
    return $touched
}

# reroute_on_kept_guides DRC_REPORT TOUCHED: ends the incremental global
# route and, when any cell changed, routes every signal wire again on the
# kept guides, so that unchanged nets keep their paths (an incremental
# detailed route stopped on DRT-1231 in the first pass).
proc reroute_on_kept_guides {drc_report touched} {
    global_route -end_incremental
    file delete -force $drc_report
    if {$touched} {
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    }
}

# finish_eco_round LABEL DRC_REPORT TITLE: counts the detailed router's
# violations, checks antennas, writes the stage database, extracts its
# parasitics and reports slack with them, each under the round's label.
proc finish_eco_round {label drc_report title} {
    global build_dir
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
    puts "$label detailed route DRC violations: $violations"
    check_antennas -report_file [string map {_drc.rpt _antenna.rpt} $drc_report]

    global_connect
    write_stage 5_3_eco

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $build_dir/5_3_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_3_eco.spef
    }
    slack_summary $title
    report_check_types -max_slew -max_capacitance -violators
}

# widen_slot_pin_wires: the slice's core_clk pin is drawn 48 nm wide on M5
# and the routed wire that meets it 24 nm, and the step where they join is a
# bend that the deck forbids (M5.AUX.3 at S1's pin on the final top of the
# second pass; the other three slots had the same step). Each slot's last M5
# run, from its via to the pin, gets a 48 nm shape over it on the pin's
# centre line, so that run and pin form one straight shape. The tree stage
# keeps the M5 tracks beside it free (flow/rockjumper/trunk.tcl).
proc widen_slot_pin_wires {} {
    set block [ord::get_db_block]
    set m5 [[ord::get_db_tech] findLayer M5]
    set half_width 24
    for {set slot 0} {$slot < 4} {incr slot} {
        set iterm [[$block findInst u_slice$slot] findITerm core_clk]
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set net [$iterm getNet]
        set run_bottom ""
        set run_top ""
        set path_itr [odb::dbWirePathItr]
        $path_itr begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        # The M5 run on the pin's track that reaches the pin
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
                    continue
                }
                if {([$shape xMin] + [$shape xMax]) / 2 == $centre && [$shape yMax] >= [$box yMin]
                    && [$shape yMin] < [$box yMin]} {
                    set run_bottom [$shape yMin]
                    set run_top [$shape yMax]
                }
            }
        }
        if {$run_bottom eq ""} {
            puts "slot $slot: no M5 run on the core_clk pin's track, left as routed"
            continue
        }
        # The via at the run's foot lies inside the widened shape too
        $path_itr begin [$net getWire]
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] && ([$shape xMin] + [$shape xMax]) / 2 == $centre
                    && [$shape yMax] >= $run_bottom && [$shape yMin] <= $run_bottom} {
                    set run_bottom [expr {min($run_bottom, [$shape yMin])}]
                }
            }
        }
        # A path of one point and a rectangle around it, appended to the
        # net's wire, so that it is written with the net's routing.
        set scratch_net [odb::dbNet_create $block slot_pin_patch_$slot]
        set scratch_wire [odb::dbWire_create $scratch_net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $scratch_wire
        $encoder newPath $m5 ROUTED
        $encoder addPoint $centre $run_top
        $encoder addRect [expr {-$half_width}] [expr {$run_bottom - $run_top}] $half_width 0
        $encoder end
        [$net getWire] append $scratch_wire
        odb::dbNet_destroy $scratch_net
        puts [format "slot %d: M5 run on %s widened to 48 nm from %.3f to %.3f um" $slot \
            [$net getName] [expr {$run_bottom / 1000.0}] [expr {$run_top / 1000.0}]]
    }
}
