# ============================================================================
# pin_place.tcl
# Top pins: links on the notch, streams west, APB south
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 2_2_macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width   [expr {[$die xMax] / 1000.0}]
set die_height  [expr {[$die yMax] / 1000.0}]
set half_width  [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

# Every port pin is as wide as its layer's wire (24 nm) and centred on a
# track. Pins of 48 nm broke the deck's rule that an M4 or M5 shape may not
# be an even multiple of the minimum width (M4.W.3, M5.W.3: 762 markers on
# the final top of the first full pass), and beside the link pins of S3
# they left 12 nm to a wire on the next track.
#
# Pins in a row from (x, y), one step (dx, dy) apart. M4 and M5 tracks both
# lie at 0.012 um plus multiples of 0.048 um, so the row starts on a track.
proc on_track {value} {
    expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}

proc place_row {names layer x y dx dy size} {
    if {$dx != 0} {
        set x [on_track $x]
    } else {
        set y [on_track $y]
    }
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

proc link_pins {slice} {
    set names [list "rx_clk\[$slice\]" "rx_rst_n\[$slice\]" "rx_valid\[$slice\]"]
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "rx_word\[[expr {64 * $slice + $bit}]\]"
    }
    return $names
}

# ----------------------------------------------------------------------------
# Links 0 and 1: the notch's west edge
# ----------------------------------------------------------------------------
# Both buses run north beside S1 and then west over the slices, so link 0,
# which goes furthest, takes the north half of the edge. Pins are M4, 1.152
# um apart, and stand just inside the die.
set pin_pitch 1.152
foreach slice {0 1} start [list [expr {$die_height - 3.0}] [expr {$half_height + 3.0 + 67 * $pin_pitch}]] {
    place_row [link_pins $slice] M4 [expr {$half_width - 0.12}] $start 0 -$pin_pitch {0.24 0.024}
}

# ----------------------------------------------------------------------------
# Links 2 and 3: the notch's south edge
# ----------------------------------------------------------------------------
# Each pin stands straight above the slice pin that it feeds, 10 um further
# north, so the bus drops through the rx channel without a turn.
foreach slice {2 3} {
    set slot [$block findInst u_slice$slice]
    set slot_x [expr {[lindex [$slot getLocation] 0] / 1000.0}]
    foreach name [link_pins $slice] {
        regsub {\[\d+\]$} $name "" port
        set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
        set slice_pin [expr {$port eq "rx_word" ? "rx_word\[[expr {$bit % 64}]\]" : $port}]
        set box [[lindex [[[$slot getMaster] findMTerm $slice_pin] getMPins] 0] getBBox]
        set x [expr {$slot_x + ([$box xMin] + [$box xMax]) / 2000.0}]
        place_pin -pin_name $name -layer M5 -location [list $x [expr {$half_height - 0.12}]] \
            -pin_size {0.024 0.24}
    }
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
place_pin -pin_name core_clk -layer M5 -location [list [on_track $half_width] 0.288] -pin_size {0.024 0.576}

# ----------------------------------------------------------------------------
# Streams west
# ----------------------------------------------------------------------------
# The low stream's pins run south of the FIFO row's middle line and the high
# stream's north of it, six M4 tracks apart. Each stream's tvalid, tready,
# tlast and tuser stand at the inner end, next to the line, because tready
# steers the FIFO's output pointers and lane selects. The pin placer cannot take the
# L outline, so every pin is placed here.
proc stream_data {stream} {
    set names {}
    for {set bit 0} {$bit < 256} {incr bit} {
        lappend names "axis_${stream}_tdata\[$bit\]"
    }
    return $names
}
proc stream_control {stream} {
    list axis_${stream}_tvalid axis_${stream}_tready axis_${stream}_tlast axis_${stream}_tuser
}

set fifo_middle 0.0
set fifo_banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set box [$inst getBBox]
        set fifo_middle [expr {$fifo_middle + ([$box yMin] + [$box yMax]) / 2000.0}]
        incr fifo_banks
    }
}
set fifo_middle [expr {$fifo_middle / $fifo_banks}]

set stream_pitch 0.288
place_row [concat [stream_control low] [stream_data low]] M4 0.12 \
    [expr {$fifo_middle - 0.5}] 0 -$stream_pitch {0.24 0.024}
place_row [concat [stream_control high] [stream_data high]] M4 0.12 \
    [expr {$fifo_middle + 0.5}] 0 $stream_pitch {0.24 0.024}

# ----------------------------------------------------------------------------
# APB, resets and scan south
# ----------------------------------------------------------------------------
# West of the core clock, 20 M5 tracks apart, under the top's control logic.
set south_pins [list apb_clk apb_rst_n core_rst_n scan_en]
foreach port [get_ports {apb_p*}] {
    lappend south_pins [get_name $port]
}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $south_pins M5 [expr {$half_width - 4.8 - [llength $south_pins] * 0.96}] 0.12 0.96 0 {0.024 0.24}

write_stage 2_3_pins
