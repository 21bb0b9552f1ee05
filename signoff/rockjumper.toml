# ============================================================================
# rockjumper.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/rockjumper.limits.toml", "signoff/rockjumper.power.toml"]
design  = "design.json"
patience = 4

# The final database by default; an earlier stage by -D stage=NAME
[vars]
stage = "6_final"

[files]
synth = "build/rockjumper/1_synth.v"
odb   = "build/rockjumper/$stage.odb"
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
# Scan ports follow the shift clock; in functional mode scan_en is 0, the
# tester holds the ports still, and the chains of S0 and S1 cross half the
# die, so 10% of the period lies outside.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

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
# Synchronizer skew
# ----------------------------------------------------------------------------
# The first transfer after an apb reset, with the APB bridge's two core-side
# synchronizers resolving each change at once or one core cycle late, by
# seed. The option forces signals inside the design, so these runs stay out
# of the main bench and of gate-level simulation. Its bind finds no bridge in
# the flattened netlist that mutants simulates, where the runs are plain.
[[extra_bench]]
top      = "rockjumper_tb"
files    = ["tb/rockjumper_tb.sv", "tb/apb_sync_skew.sv"]
plusargs = ["+test=apb_first_cycle",
            "+test=apb_first_cycle +sync_skew=1",
            "+test=apb_first_cycle +sync_skew=2",
            "+test=apb_first_cycle +sync_skew=6"]

# ----------------------------------------------------------------------------
# Directed runs beside the main bench
# ----------------------------------------------------------------------------
# The main bench holds the twelve runs that the bench check allows, so these
# runs stand here. apb_read_reset binds a monitor of the APB bridge's held
# response, and apply_replace one of the slices' withdrawn commits, so the
# runs are RTL only.
[[extra_bench]]
top      = "rockjumper_tb"
files    = ["tb/rockjumper_tb.sv", "tb/apb_response_hold.sv", "tb/commit_withdraw_watch.sv"]
plusargs = ["+test=apply_replace",
            "+test=apply_race",
            "+test=ring_hold",
            "+test=enable_restart",
            "+test=full_tile",
            "+test=apb_read_reset"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axis_low_tdata[31]", "axis_low_tdata[63]", "axis_high_tdata[31]", "axis_high_tdata[63]"]
reason = "bits 31:24 of every output lane are zero by the output beat format; the stream FIFO keeps tlast and tuser in bits 31 and 63 of its bank words and drives those two output bits low"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 27 (CONFIG frames, bits 27:16)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.acknowledge_toggle", "u_apb_bridge.request_toggle", "u_slice*.rx_active"]
reason = "two-flop sync_cell chains: the APB bridge's request and acknowledge toggles, and each slice's link activity into the slot gate enables"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.request_addr"]
reason = "held APB request, sampled in the core domain behind the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_error", "u_apb_bridge.response_rdata"]
reason = "held core response, sampled in the APB domain behind the synchronised acknowledge toggle"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.capture", "u_core_reset_sync.settled"]
reason = "asynchronous assertion, synchronous release through reset_sync in the core domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.capture", "u_apb_reset_sync.settled"]
reason = "asynchronous assertion, synchronous release through reset_sync in the APB domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_apb_bridge.apb_reset_state", "u_apb_bridge.core_reset_state"]
reason = "each side's reset state, seen by the other side through its own sync_cell"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n", "core_rst_n"]
to     = ["u_slice*.rx_rst_n", "u_slice*.core_rst_n"]
reason = "the raw resets go straight to each slice, which releases them through its own reset_sync chains (checked as reset crossings by the slice's own sign-off)"
