# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location within each clock domain
# ============================================================================

# Sourced by place.tcl after global placement, with the design and the
# constraints loaded. The chains and their clock ports come from the level's
# settings (scan_chains).

set block [ord::get_db_block]
set db    [ord::get_db]
lassign $::env(MIN_BUF_CELL_AND_PORTS) port_buffer_name buffer_in buffer_out
set port_buffer [$db findMaster $port_buffer_name]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock net is followed up through clock gates and buffers to a port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        dict lappend domains $port $inst
    }
}

set chain_ports [dict create]
foreach {chain port} $scan_chains {
    dict lappend chain_ports $port $chain
}
dict for {port flops} $domains {
    if {![dict exists $chain_ports $port]} {
        error "[llength $flops] scan flops on clock '$port' have no chain"
    }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port unsynchronized. A first stage is a flop whose D
# input is reached from a register of another clock domain.
# The timer names instances without the database's escapes.
proc timer_name {inst} {
    string map {\\ {}} [$inst getName]
}

set flop_port [dict create]
dict for {port flops} $domains {
    foreach inst $flops {
        dict set flop_port [timer_name $inst] $port
    }
}

proc is_first_stage {inst} {
    global flop_port
    set own [dict get $flop_port [timer_name $inst]]
    foreach pin [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only] {
        set source_inst [file dirname [get_full_name $pin]]
        if {[dict exists $flop_port $source_inst] && [dict get $flop_port $source_inst] ne $own} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The domain is cut into as many vertical strips as it has chains, each with
# the same number of flops. A chain runs away from the edge of its scan pins
# through the west half of its strip and back through the east half, so
# that both of its ends lie near the pins. Within a half it runs in bands of
# eight rows, alternating direction.
proc serpentine {flops start_north} {
    set band_height 2160
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        if {$start_north} {
            set band [expr {-$band}]
        }
        set key [expr {($band % 2 == 0) ? $x : -$x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc add_buffer {name from_net to_net location} {
    global block port_buffer buffer_in buffer_out
    set buffer [odb::dbInst_create $block $port_buffer $name]
    [$buffer findITerm $buffer_in]  connect $from_net
    [$buffer findITerm $buffer_out] connect $to_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

dict for {port chains} $chain_ports {
    set flops [lsort -integer -index 0 [lmap inst [dict get $domains $port] {
        list [lindex [$inst getLocation] 0] $inst
    }]]
    set count [llength $flops]
    set chain_count [llength $chains]

    set index 0
    foreach chain $chains {
        set first [expr {$index * $count / $chain_count}]
        set last  [expr {($index + 1) * $count / $chain_count - 1}]
        set strip [lmap item [lrange $flops $first $last] {lindex $item 1}]

        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set start_north [expr {[[$scan_in getBBox] yMin] > $die_middle}]
        set half [expr {[llength $strip] / 2}]
        set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $start_north] \
                          [lreverse [serpentine [lrange $strip $half end] $start_north]]]

        # Move the last flop that is no first stage to the end of the chain
        for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
            if {![is_first_stage [lindex $order $end]]} {
                break
            }
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        # scan_in port, buffered, to the first SI
        set in_net [$scan_in getNet]
        set head_net [odb::dbNet_create $block "scan_head_$chain"]
        add_buffer "scan_in_buffer_$chain" $in_net $head_net [[lindex $order 0] getLocation]
        set previous $head_net

        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Last QN, buffered, to the scan_out port in place of its tie cell
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        add_buffer "scan_out_buffer_$chain" $previous $out_net [[lindex $order end] getLocation]

        puts [format "Scan chain %2d on %-9s %5d flops, ends at %s" $chain $port [llength $order] \
            [[lindex $order end] getName]]
        incr index
    }
}
