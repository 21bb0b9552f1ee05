# ============================================================================
# rockjumper_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/rockjumper_slice.limits.toml"
design  = "designs/rockjumper_slice.json"
patience = 3

# The final database by default; an earlier stage by -D stage=NAME
[vars]
stage = "6_final"

[files]
synth = "build/rockjumper_slice/1_synth.v"
odb   = "build/rockjumper_slice/$stage.odb"
gds   = "build/rockjumper_slice/6_final.gds"

# Kit macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# The top's FIFO banks, which the top's testbench needs around the slice
[[macro]]
name = "fakeram7_256x256"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rockjumper_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rockjumper_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Slice port budgets
# ----------------------------------------------------------------------------
# The slice's budgets follow from the top's: a link input keeps the top's
# 100 ps minimum and adds the top's longest link route (about 200 ps) to the
# 900 ps maximum. The core-clock ports are registered on both sides, and of
# the 1000 ps period the top keeps 450 ps plus about 100 ps of route.
[[timing.port]]
name     = "rx_word*"
input_ns = [0.1, 1.1]

[[timing.port]]
name     = "rx_valid"
input_ns = [0.1, 1.1]

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name     = "seq_*"
modes    = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name     = "readout_ready"
modes    = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "status_*"
modes     = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "readout_*"
modes     = ["func"]
output_ns = [0.0, 0.55]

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

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
optional  = true

# core_clk comes from the top's slot gate. The first entry that matches a
# port binds, so this one stands ahead of the others.
[[timing.port]]
name     = "core_clk"
driver   = "ICGx4_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5


# ----------------------------------------------------------------------------
# Directed runs beside the main bench
# ----------------------------------------------------------------------------
# The main bench holds the twelve runs that the bench check allows, so these
# runs stand here. apb_read_reset binds a monitor of the APB bridge's held
# response, and apply_replace one of the slices' withdrawn commits, so the
# runs are RTL only.
[[extra_bench]]
top      = "rockjumper_tb"
files    = ["rtl/sram_256x256.sv", "rtl/stream_fifo.sv", "rtl/apb_bridge.sv", "rtl/register_file.sv",
            "rtl/frame_sequencer.sv", "rtl/readout_collector.sv", "rtl/threshold_splitter.sv",
            "rtl/rockjumper.sv", "tb/rockjumper_tb.sv", "tb/apb_response_hold.sv",
            "tb/commit_withdraw_watch.sv"]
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
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.core_hold", "u_link_fifo.read_gray", "u_link_fifo.wr_clear",
          "u_link_fifo.write_gray", "u_link_fifo.write_pointer[4]"]
reason = "two-flop sync_cell chains: the core hold and rx clear flags and the Gray pointers of the link FIFO; synthesis merges write_gray[4] with the equal top bit of the binary write pointer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rx_rst_n"]
to     = ["u_rx_reset.capture", "u_rx_reset.settled"]
reason = "asynchronous assertion, synchronous release through reset_sync in the rx domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.capture", "u_core_reset.settled"]
reason = "asynchronous assertion, synchronous release through reset_sync in the core domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_link_fifo.wr_in_reset"]
reason = "the rx domain's reset state, seen in the core domain through its own sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_link_fifo.g_slot[*].word"]
to     = ["u_link_fifo.rd_data"]
reason = "a link FIFO word is read only after the synchronised Gray write pointer has passed it"
