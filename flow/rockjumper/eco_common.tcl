# ============================================================================
# eco_common.tcl (top)
# Steps that the ECO stage's rounds share
# ============================================================================

# lock_placed_cells: records each cell's master and place, so that new,
# resized and moved cells are known afterwards, and locks the placed cells,
# so that detailed placement moves only the new ones.
proc lock_placed_cells {} {
    global eco_masters eco_places eco_locked
    set eco_masters [dict create]
    set eco_places [dict create]
    set eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set eco_masters [$inst getName] [[$inst getMaster] getName]
        dict set eco_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked $inst
        }
    }
}

# legalize_changed_cells: unlocks the resized cells too (a locked cell that
# grew overlapped its neighbour), legalizes, releases every lock, and
# returns the number of cells added, resized or moved.
proc legalize_changed_cells {} {
    global eco_masters eco_places eco_locked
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
            || [dict get $eco_masters $name] ne [[$inst getMaster] getName]
            || [dict get $eco_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr touched
        }
    }
    return $touched
}

# reroute_changed_nets DRC_REPORT: ends the incremental global route and
# routes again only the nets of cells added, resized or moved since
# lock_placed_cells, and the other nets of the registers that they feed;
# every other wire stays as it is, so that the timing of untouched paths
# does not move. With a register's D net rerouted and its other wires
# kept, the router stopped on the register's SE pin (DRT-1231, also with a
# single delay cell placed clear of the register), and with all of its
# nets but the clock rerouted it did not (Ninth Pass, section 6).
# The router also flags a few hundred markers in the untouched layout that
# sign-off's DRC passes (460 on the release's final round, mostly EOL
# keep-outs; Ninth Pass, section 4) and cannot clear them all, so only a
# marker that involves a rerouted net fails the round.
proc reroute_changed_nets {drc_report} {
    global eco_masters eco_places
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_masters $name]
            && [dict get $eco_masters $name] eq [[$inst getMaster] getName]
            && [dict get $eco_places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            dict set nets [$net getName] $net
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {[dict exists $eco_masters [$register getName]]
                    && ![[$register getMaster] isBlock]} {
                    foreach other [$register getITerms] {
                        set other_net [$other getNet]
                        if {$other_net ne "NULL" && ![$other_net isSpecial]
                            && [$other_net getSigType] ne "CLOCK"
                            && [$other getSigType] ne "CLOCK"} {
                            dict set nets [$other_net getName] $other_net
                        }
                    }
                }
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Nets rerouted: [dict size $nets]"
    global_route -end_incremental
    file delete -force $drc_report
    # Should an untouched pin still lose its access (DRT-1231), every
    # signal net is routed again on its kept guides, as the ECO rounds do:
    # rerouting the nets within 1 um of the new cells stopped on the same
    # pin twice (Ninth Pass, section 6), and no full reroute has met it.
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 6 -verbose 1} message]} {
        if {[string match *DRT-1231* $message]} {
            foreach net [[ord::get_db_block] getNets] {
                if {![$net isSpecial]} {
                    dict set nets [$net getName] $net
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
            }
            puts "DRT-1231: every signal net rerouted on its kept guides: [dict size $nets]"
            file delete -force $drc_report
            if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
                if {![string match *DRT-0218* $message]} {
                    error $message
                }
                route_on_fresh_guides $drc_report
            }
        } elseif {[string match *DRT-0218* $message]} {
            foreach net [[ord::get_db_block] getNets] {
                if {![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
            route_on_fresh_guides $drc_report
        } else {
            error $message
        }
    }

    set markers 0
    set own {}
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set type ""
        foreach line [split [read $report] \n] {
            if {[regexp {violation type: (.*)} $line -> type]} {
                incr markers
            } elseif {[regexp {srcs: (.*)} $line -> sources]} {
                foreach source $sources {
                    if {[dict exists $nets [lindex [split $source :] end]]} {
                        lappend own "$type ($sources)"
                        break
                    }
                }
            }
        }
        close $report
    }
    puts "Route of the changed nets: $markers markers, [llength $own] on rerouted nets"
    if {[llength $own]} {
        error "the route of the changed nets leaves markers on rerouted nets: [join $own {; }]"
    }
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
        if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
            if {![string match *DRT-0218* $message]} {
                error $message
            }
            route_on_fresh_guides $drc_report
        }
    }
}

# route_on_fresh_guides DRC_REPORT: removes every signal wire, routes the
# whole top globally again with the global route stage's settings, and
# routes every signal net on those guides. The incremental global route
# can leave a net's guide apart from one of its pins, and the detailed
# route then stops before its first iteration (DRT-0218): on the trial of
# runs/eighteenth_pass.rst the ECO round's route stopped so on
# u_readout_collector/_02626_, a net to which the hold repair had added a
# buffer, whose guide began one global-route cell beside the cell that
# holds its pins.
proc route_on_fresh_guides {drc_report} {
    global signal_layers layer_adjust
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "DRT-0218: every net routed globally again, and every signal net in detail"
    set_global_routing_layer_adjustment $signal_layers $layer_adjust
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
        -congestion_report_file [string map {_drc.rpt _congestion.rpt} $drc_report] -verbose
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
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
