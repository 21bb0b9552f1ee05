# ============================================================================
# idle_power.tcl
# Power of recorded runs at the typical corner
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)

# OpenSTA gives a clock pin its SDC clock's rate even behind a closed clock
# gate. The clocks are therefore removed once the SDC has set drivers and
# loads, and every pin takes the activity of the run, which applies the
# SDC's periods.
delete_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in $::env(POWER_MACROS)} {
        lappend macros $cell
    }
}
puts "macros [llength $macros]"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
array set keys {}
set scene [sta::parse_scene keys]
foreach {label saif scope} $::env(POWER_RUNS) {
    read_saif -scope $scope $saif
    puts "ANNOTATION $label"
    report_activity_annotation
    report_power
    set total [lindex [sta::design_power $scene] 3]
    set macro_power 0.0
    foreach cell $macros {
        set macro_power [expr {$macro_power + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    puts "RESULT $label total $total macros $macro_power"
}
