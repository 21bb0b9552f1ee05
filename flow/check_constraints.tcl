# ============================================================================
# check_constraints.tcl
# Constraint coverage of a placed level in one mode
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 3_place

set mode $::env(MODE)
read_mode_constraints $mode

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which would leave every gated register of shift mode unclocked here. The
# test enable is freed for this check and given a budget on the core clock,
# so those registers and the enable's own endpoints are timed.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock core_clk [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints, clocks and loops
# ----------------------------------------------------------------------------
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
    puts $findings
    error "check_setup reports findings in mode $mode"
}

# ----------------------------------------------------------------------------
# Supplies and macros
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose

set die [[ord::get_db_block] getDieArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] is not fixed inside the die"
    }
}

puts "CONSTRAINTS CLEAN $mode"
