# ============================================================================
# timing_report.tcl
# Placed timing at the slow corner, functional mode
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 3_place
read_mode_constraints func
estimate_parasitics -placement

set report $build_dir/3_place_timing.rpt

# ----------------------------------------------------------------------------
# Path summary
# ----------------------------------------------------------------------------
# One line a path: slack, logic levels (cells between the launching and the
# capturing register), data arrival, start and end.
proc path_line {path_end} {
    set path  [$path_end path]
    set cells {}
    foreach pin [$path pins] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    set end_pin   [get_full_name [$path_end pin]]
    set start_pin [get_full_name [[$path start_path] pin]]
    set levels    [expr {max(0, [llength $cells] - 2)}]
    format "%8.1f %6d %8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] $levels \
        [expr {[$path_end data_arrival_time] * 1e12}] $start_pin $end_pin
}

proc worst_paths {kind corner count} {
    find_timing_paths -path_delay $kind -corner $corner -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
sta::redirect_file_begin $report

puts "Placed $level, functional mode, slow corner with 5% OCV (10% on the"
puts "fakeram views), clock uncertainty from the SDC, ideal clocks. Scan flops"
puts "and clock gates are in the netlist and scan_en is held at 0."
puts ""

puts "Worst slack and total negative slack by capturing clock (ps)"
set by_clock [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set clock [expr {$clock eq "NULL" ? "max_delay" : [get_name $clock]}]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $by_clock $clock]} {
        dict set by_clock $clock [list $slack 0.0 0]
    }
    lassign [dict get $by_clock $clock] worst total failing
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
    }
    dict set by_clock $clock [list [expr {min($worst, $slack)}] $total $failing]
}
puts [format "%-10s %10s %12s %10s" clock WNS TNS failing]
dict for {clock figures} $by_clock {
    lassign $figures worst total failing
    puts [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
puts ""

puts "Worst setup paths, slow corner"
puts [format "%8s %6s %8s  %s" slack levels arrival "start -> end"]
foreach path_end [worst_paths max slow 30] {
    puts [path_line $path_end]
}
puts ""

foreach corner {slow fast} {
    puts "Worst hold paths, $corner corner (ideal clocks, before hold repair)"
    foreach path_end [worst_paths min $corner 5] {
        puts [path_line $path_end]
    }
    puts ""
}

puts "Worst setup path of each clock in full"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1

report_design_area

set vt_count [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    switch -glob -- [[$inst getMaster] getName] {
        *_ASAP7_75t_SL { dict incr vt_count SLVT }
        *_ASAP7_75t_L  { dict incr vt_count LVT }
        *_ASAP7_75t_R  { dict incr vt_count RVT }
    }
}
set cell_count [tcl::mathop::+ {*}[dict values $vt_count]]
puts [format "Standard cells: %d (LVT %d, RVT %d, SLVT %d = %.1f%%)" $cell_count \
    [dict get $vt_count LVT] [dict get $vt_count RVT] [dict get $vt_count SLVT] \
    [expr {100.0 * [dict get $vt_count SLVT] / $cell_count}]]
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Run table row
# ----------------------------------------------------------------------------
set setup_wns [expr {[[lindex [worst_paths max slow 1] 0] slack] * 1e12}]
set setup_tns 0.0
dict for {clock figures} $by_clock {
    set setup_tns [expr {$setup_tns + [lindex $figures 1]}]
}
set hold_wns [expr {1e12 * min([[lindex [worst_paths min slow 1] 0] slack], \
                               [[lindex [worst_paths min fast 1] 0] slack])}]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set row [open $build_dir/3_place_row.csv w]
puts $row [format "%s,place,%.1f,%.1f,%.1f,,,%.0f" $level $setup_wns $setup_tns $hold_wns $area]
close $row

puts [exec cat $report]
