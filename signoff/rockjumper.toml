# ============================================================================
# rockjumper.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/rockjumper.limits.toml", "signoff/rockjumper.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/rockjumper/1_synth.v"
odb   = "build/rockjumper/6_final.odb"
gds   = "build/rockjumper/6_final.gds"

# Kit macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# Hardened slice, from the views of the final slice
[[macro]]
name = "rockjumper_slice"
lef  = "build/rockjumper_slice/views/rockjumper_slice.lef"
gds  = "build/rockjumper_slice/6_final.gds"
lib  = { slow = "build/rockjumper_slice/views/rockjumper_slice_slow.lib", typical = "build/rockjumper_slice/views/rockjumper_slice_typical.lib", fast = "build/rockjumper_slice/views/rockjumper_slice_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rockjumper.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rockjumper.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports follow the shift clock; in functional mode scan_en is 0 and the
# chains only need a budget that the tools can meet.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.1, 0.55]
output_ns = [0.0, 0.55]
optional  = true

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low"
