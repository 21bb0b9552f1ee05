# ============================================================================
# trunk.tcl
# Planned core clock trunk to the four slots
# ============================================================================

# The trunk runs from a root stage at the core_clk pin to a split stage in
# the south band, and from there over seven branches of five stages each: one
# to each slot gate, just south of the slice's clock pin, and one to each of
# three regions of the top's own registers (the band under S0 and S1, the
# band under S2 and S3, and the southwest quarter). Each branch starts with a
# stage beside the split, so that the split drives seven equal stubs and no
# shared Steiner tree (which put 17 ps between branches). The slot branches are drawn with
# equal length, so the short ones (S1, S2) carry an out-and-back detour. The
# other stage points are spaced evenly along each branch, except that a
# detour's turn always takes a point, because a wire between points on either
# side of it would cut the corner. The root is a buffer and every other
# stage an inverter, six inversions to every tap. Longer segments with
# fewer stages broke the 60 ps clock slew.

set block        [ord::get_db_block]
set root_buffer  BUFx16f_ASAP7_75t_L
set split_buffer INVx13_ASAP7_75t_L
set trunk_buffer INVx11_ASAP7_75t_L
set branch_buffers 5

proc um {dbu} {
    expr {$dbu / 1000.0}
}

proc dbu {um} {
    expr {round($um * 1000)}
}

# ----------------------------------------------------------------------------
# Slot pins and gates
# ----------------------------------------------------------------------------
set gate_offset 4.0
set gates {}
for {set slot 0} {$slot < 4} {incr slot} {
    set pin [[$block findInst u_slice$slot] findITerm core_clk]
    set box [$pin getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [$box yMin]]
    dict set gates $slot [list $pin_x [expr {$pin_y - $gate_offset}]]
}

# ----------------------------------------------------------------------------
# Root and split
# ----------------------------------------------------------------------------
# The split stands where the two long branches (S0 north-west, S3 east) come
# out equal: S0 runs north then west, S3 east then north.
set root_pin [$block findBTerm core_clk]
set root_box [$root_pin getBBox]
set root_x   [um [expr {([$root_box xMin] + [$root_box xMax]) / 2}]]
set root_y   3.0

set split_y  20.0
set band_rise 20.0
lassign [dict get $gates 0] g0_x g0_y
lassign [dict get $gates 3] g3_x g3_y
set split_x [expr {($g0_x + $g3_x + ($g3_y - $split_y) - ($g0_y - $split_y)) / 2.0}]

proc path_length {points} {
    set total 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $total
}

# ----------------------------------------------------------------------------
# Branch paths
# ----------------------------------------------------------------------------
set split [list $split_x $split_y]
set paths {}
lassign [dict get $gates 0] x y
dict set paths 0 [list $split [list $split_x [expr {$y - $band_rise}]] [list $x [expr {$y - $band_rise}]] [list $x $y]]
lassign [dict get $gates 3] x y
dict set paths 3 [list $split [list $x $split_y] [list $x $y]]
set branch_length [expr {max([path_length [dict get $paths 0]], [path_length [dict get $paths 3]])}]

# S1 detours west through the top's logic area, above the split
lassign [dict get $gates 1] x y
set direct [path_length [list $split [list $split_x [expr {$y - $band_rise}]] [list $x [expr {$y - $band_rise}]] [list $x $y]]]
set reach  [expr {($branch_length - $direct) / 2.0}]
set low    [expr {$split_y + 40.0}]
set high   [expr {$low + 8.0}]
dict set paths 1 [list $split [list $split_x $low] [list [expr {$split_x - $reach}] $low] \
    [list [expr {$split_x - $reach}] $high] [list $split_x $high] \
    [list $split_x [expr {$y - $band_rise}]] [list $x [expr {$y - $band_rise}]] [list $x $y]]

# S2 detours west along the south edge, below the split
lassign [dict get $gates 2] x y
set low    [expr {$split_y - 8.0}]
set lowest [expr {$split_y - 14.0}]
set direct [path_length [list $split [list $split_x $low] [list $split_x $lowest] [list $x $lowest] [list $x $y]]]
set reach  [expr {($branch_length - $direct) / 2.0}]
dict set paths 2 [list $split [list $split_x $low] [list [expr {$split_x - $reach}] $low] \
    [list [expr {$split_x - $reach}] $lowest] [list $split_x $lowest] [list $x $lowest] [list $x $y]]

# The top's registers, by region. The readout path's registers lie near
# every slot's readout pins, so its gate gets a copy in each region.
set half_x [um [expr {[[$block getDieArea] xMax] / 2}]]
set half_y [um [expr {[[$block getDieArea] yMax] / 2}]]
proc region_of {inst} {
    global half_x half_y
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$y > $half_y} {
        return nw
    }
    if {$x > $half_x} {
        return se
    }
    return sw
}

set readout_gate [$block findInst u_readout_gate/u_icg]
set readout_net  [[$readout_gate findITerm GCLK] getNet]
set region_sinks [dict create nw {} se {} sw {}]
foreach iterm [concat [[$root_pin getNet] getITerms] [$readout_net getITerms]] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $readout_gate || [string match u_slot_gate* [$inst getName]]} {
        continue
    }
    dict lappend region_sinks [region_of $inst] $iterm
}
foreach region {nw se sw} {
    set sum_x 0.0
    set sum_y 0.0
    set count [llength [dict get $region_sinks $region]]
    foreach iterm [dict get $region_sinks $region] {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    dict set centres $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach region {nw sw} {
    lassign [dict get $centres $region] x y
    dict set paths $region [list $split [list $split_x $y] [list $x $y]]
}
lassign [dict get $centres se] x y
dict set paths se [list $split [list $x $split_y] [list $x $y]]

# ----------------------------------------------------------------------------
# Buffer points
# ----------------------------------------------------------------------------
# Points at equal arc length. Where the path reverses between two points,
# the wire between them would cut the corner, so the nearer point moves onto
# the vertex where the reversal starts.
proc point_at {points arc} {
    set walked 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$walked + $length >= $arc - 1e-9} {
            set t [expr {$length > 0 ? ($arc - $walked) / $length : 0}]
            return [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
                         [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
        }
        set walked [expr {$walked + $length}]
    }
    return [lindex $points end]
}

proc vertex_arcs {points} {
    set result {}
    set walked 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set walked [expr {$walked + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        lappend result $walked
    }
    return [lrange $result 0 end-1]
}

proc manhattan {a b} {
    expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}
}

proc buffer_points {points count} {
    set total [path_length $points]
    set arcs [list 0.0]
    for {set i 1} {$i <= $count} {incr i} {
        lappend arcs [expr {$total * $i / ($count + 1)}]
    }
    lappend arcs $total
    for {set i 1} {$i < [llength $arcs]} {incr i} {
        set from [lindex $arcs [expr {$i - 1}]]
        set to   [lindex $arcs $i]
        set span [manhattan [point_at $points $from] [point_at $points $to]]
        if {$span > $to - $from - 0.01} {
            continue
        }
        # Move the nearer inner point onto the first vertex inside the span
        # that keeps the span ahead of it monotone.
        foreach vertex [vertex_arcs $points] {
            if {$vertex > $from && $vertex < $to &&
                [manhattan [point_at $points $from] [point_at $points $vertex]] >= $vertex - $from - 0.01} {
                set moved $i
                if {$i == [llength $arcs] - 1 || ($i > 1 && $vertex - $from < $to - $vertex)} {
                    set moved [expr {$i - 1}]
                }
                lset arcs $moved $vertex
            }
        }
    }
    set result {}
    foreach arc [lrange $arcs 1 end-1] {
        lappend result [point_at $points $arc]
    }
    set stops [concat [list [lindex $points 0]] $result [list [lindex $points end]]]
    if {abs([path_length $stops] - $total) > 0.1} {
        error [format "trunk points cut a corner: %.1f um of %.1f" [path_length $stops] $total]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
# A fixed cell takes the orientation of its row, so that its rails meet the
# row's rails (a slot gate flipped against its row shorted VDD to VSS).
proc place_fixed {inst x y} {
    set site_width 0.054
    set row_height 0.270
    set master [$inst getMaster]
    set x [expr {$site_width * round(($x - [um [$master getWidth]] / 2) / $site_width)}]
    set y [dbu [expr {$row_height * round($y / $row_height)}]]
    set orient R0
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orient [$row getOrient]
            break
        }
    }
    $inst setLocation [dbu $x] $y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
}

proc make_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    place_fixed $inst $x $y
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set core_net [$root_pin getNet]
set sinks {}
foreach iterm [$core_net getITerms] {
    lappend sinks $iterm
}

set root_net  [make_buffer trunk_root $root_buffer $root_x $root_y $core_net]
set split_net [make_buffer trunk_split $split_buffer $split_x $split_y $root_net]

set stub_offsets {0 -6.0 1 -3.0 2 0.0 3 3.0 nw 6.0 se 9.0 sw -9.0}
puts "Trunk plan (um)"
puts [format "%-6s %8s %8s  %s" branch length buffers points]
set branch_ends {}
foreach branch {0 1 2 3 nw se sw} {
    set points [dict get $paths $branch]
    set net $split_net
    set index 0
    set stub [list [expr {$split_x + [dict get $stub_offsets $branch]}] $split_y]
    set points [lreplace $points 0 0 $stub]
    set stops [concat [list $stub] [buffer_points $points [expr {$branch_buffers - 1}]]]
    lset stops 0 1 [expr {$split_y + 0.54}]
    foreach stop $stops {
        lassign $stop x y
        set net [make_buffer trunk_b${branch}_$index $trunk_buffer $x $y $net]
        incr index
    }
    dict set branch_ends $branch $net
    set wire [path_length [concat $stops [list [lindex $points end]]]]
    puts [format "%-6s %8.1f %8d  %s" $branch $wire [llength $stops] \
        [join [lmap stop $stops {format "(%.1f, %.1f)" {*}$stop}] " "]]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Each slot gate stands at its branch end. The top's sinks of core_clk move
# to their region's tap, and the readout gate's sinks to its copy in their
# region. The copies share the gate's enable and test enable.

# The slot gate drives the slice's clock pin and its first buffers, which
# took an ICGx1 85 ps at SS on the fourth pass (45 ps planned). The slice's
# constraints drive core_clk with the same cell.
set slot_gate_cell ICGx4_ASAP7_75t_L
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[regexp {^u_slot_gate(\d)/} [$inst getName] -> slot]} {
        $inst swapMaster [[ord::get_db] findMaster $slot_gate_cell]
        $iterm disconnect
        lassign [dict get $gates $slot] x y
        place_fixed $inst $x $y
        $iterm connect [dict get $branch_ends $slot]
    }
}

set readout_enable [[$readout_gate findITerm ENA] getNet]
set readout_test   [[$readout_gate findITerm SE] getNet]
[$readout_gate findITerm CLK] disconnect
foreach region {nw se sw} {
    set tap [dict get $branch_ends $region]
    if {$region eq "sw"} {
        set gate $readout_gate
        set gated $readout_net
    } else {
        set gate [odb::dbInst_create $block [$readout_gate getMaster] u_readout_gate/u_icg_$region]
        [$gate findITerm ENA] connect $readout_enable
        [$gate findITerm SE] connect $readout_test
        set gated [odb::dbNet_create $block readout_clk_$region]
        $gated setSigType CLOCK
        [$gate findITerm GCLK] connect $gated
        lassign [dict get $centres $region] x y
        $gate setLocation [dbu $x] [dbu $y]
        $gate setPlacementStatus PLACED
    }
    [$gate findITerm CLK] connect $tap
    foreach iterm [dict get $region_sinks $region] {
        set from [$iterm getNet]
        $iterm disconnect
        $iterm connect [expr {$from eq $readout_net ? $gated : $tap}]
    }
    dict set region_gates $region $gate
}

set top_taps [lmap region {nw se sw} {dict get $branch_ends $region}]

# Registers far from the rest of their gate's registers get a copy of the
# gate beside them, on the same tap, enable and test enable. On the fifth
# pass the low FIFO's level and busy registers (11) were placed near the
# readout logic, about 190 um from the FIFO's other registers; the tree
# builder reached them through two repeaters, and they arrived 55 ps after
# the slice flops' latest at SS (609.6 ps at global route, the latest of the
# top). A copy gets its own tree and pads, like any other gate. A register
# is far when it lies more than far_reach from the median of its gate's
# registers; far registers within far_link of one another form a group,
# with one copy to each group.
set far_reach 150.0
set far_link 25.0
set far_copies 0
foreach gate [$block getInsts] {
    set gate_name [$gate getName]
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_slot_gate* $gate_name]
        || [string match u_readout_gate/* $gate_name]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set registers {}
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend registers $iterm
        lappend xs $x
        lappend ys $y
    }
    if {[llength $registers] < 2} {
        continue
    }
    set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    # Far registers within far_link of each other share a copy
    set far {}
    foreach iterm $registers x $xs y $ys {
        if {abs($x - $median_x) + abs($y - $median_y) > [dbu $far_reach]} {
            lappend far [list $iterm $x $y]
        }
    }
    set groups {}
    while {[llength $far]} {
        set group [list [lindex $far 0]]
        set far [lrange $far 1 end]
        set grown 1
        while {$grown} {
            set grown 0
            set rest {}
            foreach entry $far {
                lassign $entry iterm x y
                set near 0
                foreach member $group {
                    if {abs($x - [lindex $member 1]) + abs($y - [lindex $member 2]) <= [dbu $far_link]} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    lappend group $entry
                    set grown 1
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
        }
        lappend groups [lmap entry $group {lindex $entry 0}]
    }
    set index 0
    foreach iterms $groups {
        set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_far$index]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block [string map {/ _} ${gate_name}_far${index}_clk]]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $copy setPlacementStatus PLACED
        puts [format "%s_far%d: %d registers, %.1f um from the median of its gate's registers" \
            $gate_name $index [llength $iterms] \
            [expr {(abs($sum_x / [llength $iterms] - $median_x) + abs($sum_y / [llength $iterms] - $median_y)) / 1000.0}]]
        incr index
        incr far_copies
    }
}
puts "Gate copies for far registers: $far_copies"

# Trunk wires at twice the spacing. On the fourth pass the slot branches,
# routed at the default rule on M4 to M7, reached their gates 20 ps apart
# at SS, the latest (S0) with the most wire on M4 and M5. Twice the width
# as well left Rect Only markers on M4 and M5 that detailed route could
# not clear (fifth pass: 144 after 14 iterations). The region taps stay
# at the default rule, because the tree stage builds below them.
create_ndr -name trunk_rule -spacing *2
foreach net [$block getNets] {
    if {[string match trunk_*_out [$net getName]] && $net ni $top_taps} {
        assign_ndr -ndr trunk_rule -net [$net getName]
    }
}

# Legalize the planned cells where they stand, then fix them. A slot gate
# placed over a tap cell was moved by later legalization without its
# orientation, which cut its rails off the grid.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]] || [string match u_slot_gate*/* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
