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
