# ============================================================================
# config.mk
# Top-level synthesis settings for ORFS
# ============================================================================

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS := $(PROJECT_DIR)/build/rockjumper_slice/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The slice comes from the Liberty view of the placed slice as a black box,
# so its RTL is not read here.
export PLATFORM           = asap7
export DESIGN_NAME        = rockjumper
export DESIGN_NICKNAME    = rockjumper
export SYNTH_HDL_FRONTEND = slang

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
    sram_256x256.sv clock_gate.sv sync_cell.sv reset_sync.sv stream_fifo.sv \
    apb_bridge.sv register_file.sv frame_sequencer.sv readout_collector.sv \
    threshold_splitter.sv rockjumper.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/rockjumper/synth.sdc

# ----------------------------------------------------------------------------
# Macros and the slice
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(SLICE_VIEWS)/rockjumper_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(SLICE_VIEWS)/rockjumper_slice_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# As for the slice: slow corner, no stock adder map, one ABC pass.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1
