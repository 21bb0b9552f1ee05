# ============================================================================
# pin_shapes.tcl
# Slice pins narrowed to their layer's wire width in the layout
# ============================================================================

# The slice places core_clk 48 nm wide on M5 (pin_place.tcl), and the top's
# clock wire meets it 24 nm wide. The layout's pins, and with them the GDS,
# become the same wire-wide strips as the abstract that the top routes to.
# A pin narrower than its placed shape keeps its centre track, so no wire
# of the slice moves.

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/rockjumper_slice/narrow_pins.tcl
read_stage 5_3_eco
narrow_wide_pins
write_stage 5_4_pins
