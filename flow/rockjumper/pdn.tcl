# ============================================================================
# pdn.tcl
# Top power grid, M1 rails to M7 pins
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 2_3_pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# As in the slice up to M6, with vertical M7 straps over the whole L that
# carry the slices' current and are the top's supply pins. Vias between M6
# and M7 take a 78 nm cut pitch, because pdngen's default packs the V6 cuts
# closer than the deck allows. Each net has an M7 strap every 5.4 um: sign-off
# draws a slice's current at the middle of its M6 supply pins, and with a
# strap every 10.8 um that current ran up to 6 um along a pin of 1.3 ohm/um
# (M6 at 0.38 ohm a square) and dropped 3.1% at the slices in the final top
# of the first full pass. Signals use almost no M7 (0.1% at global route).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The M7 straps cross each slice's M6 supply pins. The grid's halo is 0.81
# um on the north and south edges, a row less than the placement halo, so
# that the core grid's M5 straps reach the first rail outside: with 1.08 um
# they stopped one rail short, and the cells along those rails, fed along
# 190 um of M2, dropped 19% on VDD in the final top of the first full pass.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rockjumper_slice \
    -halo {1.08 0.81 1.08 0.81}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# FIFO banks
# ----------------------------------------------------------------------------
# The core grid's M5 straps cross the banks' M4 supply bars.
define_pdn_grid -name fifo_banks -voltage_domains CORE -macro -cells fakeram7_256x256 \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid fifo_banks -layers {M4 M5}

pdngen

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Supply straps over the slice middles
# ----------------------------------------------------------------------------
# Sign-off draws a slice's current at the middle of each of its M6 supply
# pins. With the 5.4 um strap pitch that point lies up to 3.4 um along a
# pin of 1.3 ohm/um from the nearest M7 strap of its net, and that stretch
# gave 8.5 of the 14.0 mV that S3 dropped on VDD in the release 1.0 rebuild
# (2.0014% against 2.0%). One VDD and one VSS strap of the grid's width are
# added over each slice's middle, as near to it as the spacing to the
# existing straps allows, with the grid's V6 array at each pin of the same
# net. They are drawn here, before placement and routing, so that the
# router sees them; in release 1.2's flow the final round drew them on the
# routed top and then routed every signal net again.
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

write_stage 2_4_pdn
