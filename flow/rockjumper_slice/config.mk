# ============================================================================
# config.mk
# Slice synthesis settings for ORFS
# ============================================================================

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = rockjumper_slice
export DESIGN_NICKNAME    = rockjumper_slice
export SYNTH_HDL_FRONTEND = slang

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
    sram_256x32.sv sram_256x128.sv clock_gate.sv sync_cell.sv reset_sync.sv \
    link_input.sv link_fifo.sv deinterleave.sv rotation_writer.sv \
    rotation_banks.sv rotation_reader.sv accumulator.sv readout_port.sv \
    slice_control.sv rockjumper_slice.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/rockjumper_slice/synth.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Mapped at the slow corner. The stock adder map (FAx1, HAxp5) gives slow
# carry chains at 1 GHz, so adders are left to the generic map and ABC.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Units keep their names, so that paths and queries read by module.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1
