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

write_stage 2_4_pdn
