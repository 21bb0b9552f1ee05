# ============================================================================
# Makefile
# Implementation flow of the slice and the top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD    ?= openroad
# Every run uses this thread count, since the router's result changes with
# it. Twelve leave three of the machine's fifteen cores for the slice's
# sign-off beside the top's flow.
NUM_CORES   := 12

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE       := build/rockjumper_slice
TOP         := build/rockjumper

SLICE_VIEWS := $(SLICE)/views/rockjumper_slice.lef \
               $(SLICE)/views/rockjumper_slice_slow.lib \
               $(SLICE)/views/rockjumper_slice_fast.lib \
               $(SLICE)/views/rockjumper_slice_typical.lib \
               $(SLICE)/views/clock_latency_slow.tcl \
               $(SLICE)/views/clock_latency_fast.tcl

SLICE_RTL   := $(addprefix rtl/, sram_256x32.sv sram_256x128.sv clock_gate.sv \
               sync_cell.sv reset_sync.sv link_input.sv link_fifo.sv \
               deinterleave.sv rotation_writer.sv rotation_banks.sv \
               rotation_reader.sv accumulator.sv readout_port.sv \
               slice_control.sv rockjumper_slice.sv)
TOP_RTL     := $(addprefix rtl/, sram_256x256.sv clock_gate.sv sync_cell.sv \
               reset_sync.sv stream_fifo.sv apb_bridge.sv register_file.sv \
               frame_sequencer.sv readout_collector.sv threshold_splitter.sv \
               rockjumper.sv)

SLICE_SDC   := $(wildcard constraints/rockjumper_slice.*.sdc)
TOP_SDC     := $(filter-out %.flat.sdc,$(wildcard constraints/rockjumper.*.sdc))

SLICE_FLOW  := flow/common.tcl flow/rockjumper_slice/settings.tcl
TOP_FLOW    := flow/common.tcl flow/rockjumper/settings.tcl

.PHONY: all slice top FORCE
all: slice top

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
# orfs LEVEL TARGETS: ORFS synthesis of one level, working under build/LEVEL.
# ORFS runs serially: under make signoff's -j3 its synthesis targets ran
# Yosys twice at once, and one run read the other's half-written memory list.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(CURDIR)/build/$(1)/orfs \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(2)

# stage LEVEL SCRIPT NAME: one own stage in OpenROAD, logged as NAME
stage = mkdir -p build/$(1)/logs && \
        PROJECT_DIR=$(CURDIR) LEVEL=$(1) BUILD_DIR=$(CURDIR)/build/$(1) \
        ORFS_VARS=$(CURDIR)/build/$(1)/orfs_vars.tcl \
        $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/$(2) \
        2>&1 | tee build/$(1)/logs/$(3).log

# gds LEVEL: stream the final DEF with ORFS's KLayout merge, with the GDS of
# the level's hardened blocks
GDS_BLOCKS_rockjumper := $(CURDIR)/$(SLICE)/6_final.gds
gds = mkdir -p $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base && \
      cp build/$(1)/6_final.def build/$(1)/orfs/results/asap7/$(1)/base/6_final.def && \
      $(call orfs,$(1),do-gds ADDITIONAL_GDS='$(GDS_BLOCKS_$(1))') 2>&1 | tee build/$(1)/logs/6_gds.log && \
      cp build/$(1)/orfs/results/asap7/$(1)/base/6_final.gds $@

# hash STAMP INPUTS: rewrite the stamp only when an input's content changes
hash = @scripts/content_hash.sh $(1) $(filter-out FORCE,$(2))

FORCE:

# ============================================================================
# Slice
# ============================================================================
.PHONY: slice slice_synth slice_floorplan slice_macros slice_pins slice_pdn \
        slice_scan slice_global_place slice_place slice_timing slice_check \
        slice_picture slice_cts slice_grt slice_route slice_eco slice_pin_shapes slice_final slice_gds \
        slice_views

slice:              slice_timing slice_check
slice_synth:        $(SLICE)/1_synth.v
slice_floorplan:    $(SLICE)/2_1_floorplan.odb
slice_macros:       $(SLICE)/2_2_macros.odb
slice_pins:         $(SLICE)/2_3_pins.odb
slice_pdn:          $(SLICE)/2_4_pdn.odb
slice_scan:         $(SLICE)/2_5_scan.odb
slice_global_place: $(SLICE)/3_1_global_place.odb
slice_place:        $(SLICE)/3_place.odb
slice_timing:       $(SLICE)/3_place_timing.rpt
slice_cts:          $(SLICE)/4_cts.odb
slice_grt:          $(SLICE)/5_1_grt.odb
slice_route:        $(SLICE)/5_2_route.odb
slice_eco:          $(SLICE)/5_3_eco.odb
slice_pin_shapes:   $(SLICE)/5_4_pins.odb
slice_final:        $(SLICE)/6_final.odb
slice_gds:          $(SLICE)/6_final.gds
slice_views:        $(SLICE_VIEWS)

# Synthesis
$(SLICE)/1_synth.sha: $(SLICE_RTL) $(SLICE_SDC) flow/rockjumper_slice/config.mk \
    flow/rockjumper_slice/synth.sdc FORCE
	$(call hash,$@,$^)
$(SLICE)/1_synth.v: $(SLICE)/1_synth.sha
	$(call orfs,rockjumper_slice,clean_synth synth vars)
	cp $(SLICE)/orfs/objects/asap7/rockjumper_slice/base/vars.tcl $(SLICE)/orfs_vars.tcl
	cp $(SLICE)/orfs/results/asap7/rockjumper_slice/base/1_synth.odb $(SLICE)/1_synth.odb
	cp $(SLICE)/orfs/reports/asap7/rockjumper_slice/base/synth_stat.txt $(SLICE)/1_synth_stat.txt
	cp $(SLICE)/orfs/results/asap7/rockjumper_slice/base/1_2_yosys.v $@

# Floorplan
$(SLICE)/2_1_floorplan.sha: $(SLICE)/1_synth.v $(SLICE_FLOW) \
    flow/rockjumper_slice/floorplan.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/2_1_floorplan.odb: $(SLICE)/2_1_floorplan.sha
	$(call stage,rockjumper_slice,rockjumper_slice/floorplan.tcl,2_1_floorplan)

# Macro placement
$(SLICE)/2_2_macros.sha: $(SLICE)/2_1_floorplan.odb $(SLICE_FLOW) \
    flow/rockjumper_slice/macro_place.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/2_2_macros.odb: $(SLICE)/2_2_macros.sha
	$(call stage,rockjumper_slice,rockjumper_slice/macro_place.tcl,2_2_macros)

# Pin placement
$(SLICE)/2_3_pins.sha: $(SLICE)/2_2_macros.odb $(SLICE_FLOW) \
    flow/rockjumper_slice/pin_place.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/2_3_pins.odb: $(SLICE)/2_3_pins.sha
	$(call stage,rockjumper_slice,rockjumper_slice/pin_place.tcl,2_3_pins)

# Power grid
$(SLICE)/2_4_pdn.sha: $(SLICE)/2_3_pins.odb $(SLICE_FLOW) flow/rockjumper_slice/pdn.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/2_4_pdn.odb: $(SLICE)/2_4_pdn.sha
	$(call stage,rockjumper_slice,rockjumper_slice/pdn.tcl,2_4_pdn)

# Scan flop swap
$(SLICE)/2_5_scan.sha: $(SLICE)/2_4_pdn.odb $(SLICE_FLOW) flow/scan_swap.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/2_5_scan.odb: $(SLICE)/2_5_scan.sha
	$(call stage,rockjumper_slice,scan_swap.tcl,2_5_scan)

# Global placement
$(SLICE)/3_1_global_place.sha: $(SLICE)/2_5_scan.odb $(SLICE_SDC) $(SLICE_FLOW) \
    flow/global_place.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/3_1_global_place.odb: $(SLICE)/3_1_global_place.sha
	$(call stage,rockjumper_slice,global_place.tcl,3_1_global_place)

# Scan chains, detailed placement and timing repair
$(SLICE)/3_place.sha: $(SLICE)/3_1_global_place.odb $(SLICE_SDC) $(SLICE_FLOW) flow/place.tcl \
    flow/scan_stitch.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/3_place.odb: $(SLICE)/3_place.sha
	$(call stage,rockjumper_slice,place.tcl,3_place)

# Timing report
$(SLICE)/3_place_timing.sha: $(SLICE)/3_place.odb $(SLICE_SDC) $(SLICE_FLOW) \
    flow/timing_report.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/3_place_timing.rpt: $(SLICE)/3_place_timing.sha
	$(call stage,rockjumper_slice,timing_report.tcl,3_place_timing)

# Clock tree, port budgets on the tree and timing repair
$(SLICE)/4_cts.sha: $(SLICE)/3_place.odb $(SLICE_SDC) $(SLICE_FLOW) flow/cts.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/4_cts.odb: $(SLICE)/4_cts.sha
	$(call stage,rockjumper_slice,cts.tcl,4_cts)

# Global route
$(SLICE)/5_1_grt.sha: $(SLICE)/4_cts.odb $(SLICE_SDC) $(SLICE_FLOW) flow/global_route.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/5_1_grt.odb: $(SLICE)/5_1_grt.sha
	$(call stage,rockjumper_slice,global_route.tcl,5_1_grt)

# Detailed route
$(SLICE)/5_2_route.sha: $(SLICE)/5_1_grt.odb $(SLICE_SDC) $(SLICE_FLOW) flow/detail_route.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/5_2_route.odb: $(SLICE)/5_2_route.sha
	$(call stage,rockjumper_slice,detail_route.tcl,5_2_route)

# Slew and hold ECO on extracted parasitics
$(SLICE)/5_3_eco.sha: $(SLICE)/5_2_route.odb $(SLICE_SDC) $(SLICE_FLOW) flow/eco_route.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/5_3_eco.odb: $(SLICE)/5_3_eco.sha
	$(call stage,rockjumper_slice,eco_route.tcl,5_3_eco)

# Pins narrowed to their layer's wire width, as in the abstract
$(SLICE)/5_4_pins.sha: $(SLICE)/5_3_eco.odb $(SLICE_FLOW) flow/rockjumper_slice/pin_shapes.tcl \
    flow/rockjumper_slice/narrow_pins.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/5_4_pins.odb: $(SLICE)/5_4_pins.sha
	$(call stage,rockjumper_slice,rockjumper_slice/pin_shapes.tcl,5_4_pins)

# Fill, final database, netlist and parasitics
$(SLICE)/6_final.sha: $(SLICE)/5_4_pins.odb $(SLICE_SDC) $(SLICE_FLOW) flow/final.tcl FORCE
	$(call hash,$@,$^)
$(SLICE)/6_final.odb: $(SLICE)/6_final.sha
	export FINAL_INPUT=5_4_pins; $(call stage,rockjumper_slice,final.tcl,6_final)

# GDS, streamed by the flow's own merge from the final DEF
$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	$(call gds,rockjumper_slice)

# Layout picture of the placed slice
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
                asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                asap7sc7p5t_28_SL_1x_220121a.lef)

slice_picture: runs/rockjumper_slice_placed.png
.PHONY: top_picture
runs/rockjumper_slice_placed.png: $(SLICE)/3_place.odb scripts/layout_picture.py
	klayout -zz -rd def_file=$(SLICE)/3_place.def -rd out=$@ \
	    -rd lefs="$(PLATFORM_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
	              fakeram7_256x32.lef fakeram_256x128.lef)" \
	    -r scripts/layout_picture.py

# Layout picture of the final top, signal layers over the cell outlines
top_picture: runs/rockjumper_top_final.png
runs/rockjumper_top_final.png: $(TOP)/6_final.odb scripts/layout_picture.py
	klayout -zz -rd def_file=$(TOP)/6_final.def -rd out=$@ -rd layers="OUTLINE M2 M3 M4 M5 M6 M7" \
	    -rd lefs="$(PLATFORM_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	              $(CURDIR)/$(SLICE)/views/rockjumper_slice.lef" \
	    -r scripts/layout_picture.py

# Floorplan and scan targets
slice_check: $(SLICE)/3_place.odb
	PROJECT_DIR=$(CURDIR) $(OPENROAD) -python -no_init -no_splash -exit \
	    scripts/check_floorplan.py rockjumper_slice $(SLICE)/3_place.odb

# Constraint coverage, supplies and macros in each mode
.PHONY: slice_constraints
slice_constraints: $(SLICE)/3_place.odb
	for mode in func shift; do \
	    export MODE=$$mode; $(call stage,rockjumper_slice,check_constraints.tcl,check_constraints_$$mode) && \
	    scripts/check_stage_log.py $(SLICE)/logs/check_constraints_$$mode.log "CONSTRAINTS CLEAN $$mode" || exit 1; \
	done

# ============================================================================
# Top
# ============================================================================
.PHONY: top top_synth top_floorplan top_macros top_pins top_pdn top_scan \
        top_global_place top_place top_timing top_check top_cts top_grt top_route \
        top_eco top_eco_final top_close top_final top_gds

top:                top_timing top_check
top_synth:          $(TOP)/1_synth.v
top_floorplan:      $(TOP)/2_1_floorplan.odb
top_macros:         $(TOP)/2_2_macros.odb
top_pins:           $(TOP)/2_3_pins.odb
top_pdn:            $(TOP)/2_4_pdn.odb
top_scan:           $(TOP)/2_5_scan.odb
top_global_place:   $(TOP)/3_1_global_place.odb
top_place:          $(TOP)/3_place.odb
top_timing:         $(TOP)/3_place_timing.rpt
top_cts:            $(TOP)/4_cts.odb
top_grt:            $(TOP)/5_1_grt.odb
top_route:          $(TOP)/5_2_route.odb
top_eco:            $(TOP)/5_3_eco.odb
top_eco_final:      $(TOP)/5_4_eco.odb
top_close:          $(TOP)/5_6_close.odb
top_final:          $(TOP)/6_final.odb
top_gds:            $(TOP)/6_final.gds

# Slice views for the top, written from the final slice: LEF, Liberty of
# each corner in a session of its own, and the mean register latency
VIEW_STAGE ?= 6_final
export VIEW_STAGE
$(SLICE)/views.sha: $(SLICE)/$(VIEW_STAGE).odb $(SLICE_SDC) $(SLICE_FLOW) \
    flow/rockjumper_slice/write_views.tcl flow/rockjumper_slice/narrow_pins.tcl FORCE
	$(call hash,$@,$^)
$(SLICE_VIEWS) &: $(SLICE)/views.sha
	$(call stage,rockjumper_slice,rockjumper_slice/write_views.tcl,views_lef)
	for corner in slow fast typical; do \
	    export VIEW_CORNER=$$corner; \
	    $(call stage,rockjumper_slice,rockjumper_slice/write_views.tcl,views_$$corner) || exit 1; \
	done

# Synthesis, with the slice as a black box of its placed views
$(TOP)/1_synth.sha: $(TOP_RTL) $(TOP_SDC) flow/rockjumper/config.mk flow/rockjumper/synth.sdc \
    $(SLICE_VIEWS) FORCE
	$(call hash,$@,$^)
$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	$(call orfs,rockjumper,clean_synth synth vars)
	cp $(TOP)/orfs/objects/asap7/rockjumper/base/vars.tcl $(TOP)/orfs_vars.tcl
	cp $(TOP)/orfs/results/asap7/rockjumper/base/1_synth.odb $(TOP)/1_synth.odb
	cp $(TOP)/orfs/reports/asap7/rockjumper/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	cp $(TOP)/orfs/results/asap7/rockjumper/base/1_2_yosys.v $@

# Floorplan
$(TOP)/2_1_floorplan.sha: $(TOP)/1_synth.v $(TOP_FLOW) flow/rockjumper/floorplan.tcl \
    $(SLICE_VIEWS) FORCE
	$(call hash,$@,$^)
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.sha
	$(call stage,rockjumper,rockjumper/floorplan.tcl,2_1_floorplan)

# Slots and FIFO macros
$(TOP)/2_2_macros.sha: $(TOP)/2_1_floorplan.odb $(TOP_FLOW) flow/rockjumper/macro_place.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/2_2_macros.odb: $(TOP)/2_2_macros.sha
	$(call stage,rockjumper,rockjumper/macro_place.tcl,2_2_macros)

# Pin placement
$(TOP)/2_3_pins.sha: $(TOP)/2_2_macros.odb $(TOP_FLOW) flow/rockjumper/pin_place.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/2_3_pins.odb: $(TOP)/2_3_pins.sha
	$(call stage,rockjumper,rockjumper/pin_place.tcl,2_3_pins)

# Power grid
$(TOP)/2_4_pdn.sha: $(TOP)/2_3_pins.odb $(TOP_FLOW) flow/rockjumper/pdn.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/2_4_pdn.odb: $(TOP)/2_4_pdn.sha
	$(call stage,rockjumper,rockjumper/pdn.tcl,2_4_pdn)

# Scan flop swap
$(TOP)/2_5_scan.sha: $(TOP)/2_4_pdn.odb $(TOP_FLOW) flow/scan_swap.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/2_5_scan.odb: $(TOP)/2_5_scan.sha
	$(call stage,rockjumper,scan_swap.tcl,2_5_scan)

# Global placement
$(TOP)/3_1_global_place.sha: $(TOP)/2_5_scan.odb $(TOP_SDC) $(TOP_FLOW) flow/global_place.tcl \
    $(SLICE_VIEWS) FORCE
	$(call hash,$@,$^)
$(TOP)/3_1_global_place.odb: $(TOP)/3_1_global_place.sha
	$(call stage,rockjumper,global_place.tcl,3_1_global_place)

# Scan chains, detailed placement and timing repair
$(TOP)/3_place.sha: $(TOP)/3_1_global_place.odb $(TOP_SDC) $(TOP_FLOW) flow/place.tcl \
    flow/scan_stitch.tcl $(SLICE_VIEWS) FORCE
	$(call hash,$@,$^)
$(TOP)/3_place.odb: $(TOP)/3_place.sha
	$(call stage,rockjumper,place.tcl,3_place)

# Timing report
$(TOP)/3_place_timing.sha: $(TOP)/3_place.odb $(TOP_SDC) $(TOP_FLOW) flow/timing_report.tcl \
    $(SLICE_VIEWS) FORCE
	$(call hash,$@,$^)
$(TOP)/3_place_timing.rpt: $(TOP)/3_place_timing.sha
	$(call stage,rockjumper,timing_report.tcl,3_place_timing)

# Planned trunk, register trees, port budgets and timing repair
$(TOP)/4_cts.sha: $(TOP)/3_place.odb $(TOP_SDC) $(TOP_FLOW) flow/rockjumper/clock_tree.tcl \
    flow/rockjumper/trunk.tcl flow/rockjumper/clock_points.tcl flow/rockjumper/port_registers.tcl \
    $(SLICE_VIEWS) FORCE
	$(call hash,$@,$^)
$(TOP)/4_cts.odb: $(TOP)/4_cts.sha
	$(call stage,rockjumper,rockjumper/clock_tree.tcl,4_cts)

# Global route
$(TOP)/5_1_grt.sha: $(TOP)/4_cts.odb $(TOP_SDC) $(TOP_FLOW) flow/rockjumper/global_route.tcl \
    flow/rockjumper/clock_points.tcl $(SLICE_VIEWS) FORCE
	$(call hash,$@,$^)
$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.sha
	$(call stage,rockjumper,rockjumper/global_route.tcl,5_1_grt)

# Detailed route
$(TOP)/5_2_route.sha: $(TOP)/5_1_grt.odb $(TOP_SDC) $(TOP_FLOW) flow/detail_route.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.sha
	$(call stage,rockjumper,detail_route.tcl,5_2_route)

# Slew, setup and hold ECO on extracted parasitics with the one reroute of
# the whole top after detailed route, then a setup round of threshold swaps
# on the reroute's parasitics
$(TOP)/5_3_eco.sha: $(TOP)/5_2_route.odb $(TOP_SDC) $(TOP_FLOW) flow/rockjumper/eco_route.tcl \
    flow/rockjumper/supply.tcl flow/rockjumper/eco_setup.tcl flow/rockjumper/eco_common.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.sha
	$(call stage,rockjumper,rockjumper/eco_route.tcl,5_3_eco)
	$(call stage,rockjumper,rockjumper/supply.tcl,5_3_supply)
	$(call stage,rockjumper,rockjumper/eco_setup.tcl,5_3_setup)

# Slew round, which routes only the nets that it changes
$(TOP)/5_4_eco.sha: $(TOP)/5_3_eco.odb $(TOP_SDC) $(TOP_FLOW) flow/rockjumper/eco_final.tcl \
    flow/rockjumper/eco_common.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco.sha
	$(call stage,rockjumper,rockjumper/eco_final.tcl,5_4_eco)

# The supply straps over the slices as supply pins
$(TOP)/5_5_pins.sha: $(TOP)/5_4_eco.odb $(TOP_FLOW) flow/rockjumper/supply_pins.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/5_5_pins.odb: $(TOP)/5_5_pins.sha
	$(call stage,rockjumper,rockjumper/supply_pins.tcl,5_5_pins)

# Closing round: the last layout change, then a check of each mode that
# stops the build unless both corners keep their margins
$(TOP)/5_6_close.sha: $(TOP)/5_5_pins.odb $(TOP_SDC) $(TOP_FLOW) flow/rockjumper/eco_close.tcl \
    flow/rockjumper/eco_common.tcl flow/rockjumper/close_check.tcl flow/extract_spef.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/5_6_close.odb: $(TOP)/5_6_close.sha
	$(call stage,rockjumper,rockjumper/eco_close.tcl,5_6_close)
	for mode in func shift; do \
	    export CHECK_MODE=$$mode; \
	    $(call stage,rockjumper,rockjumper/close_check.tcl,5_6_check_$$mode) || { rm -f $@; exit 1; }; \
	done

# Fill, final database, netlist and parasitics
$(TOP)/6_final.sha: $(TOP)/5_6_close.odb $(TOP_SDC) $(TOP_FLOW) flow/final.tcl FORCE
	$(call hash,$@,$^)
$(TOP)/6_final.odb: $(TOP)/6_final.sha
	export FINAL_INPUT=5_6_close; $(call stage,rockjumper,final.tcl,6_final)

# GDS with the slice's GDS merged in
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds
	$(call gds,rockjumper)

# Supply feed points for sign-off, from the top's power grid with the
# straps over the slices
signoff/rockjumper.power.toml: $(TOP)/5_4_eco.odb scripts/power_sources.py
	$(OPENROAD) -python -no_splash -exit scripts/power_sources.py $(TOP)/5_4_eco.odb $@

# Floorplan targets
top_check: $(TOP)/3_place.odb
	PROJECT_DIR=$(CURDIR) $(OPENROAD) -python -no_init -no_splash -exit \
	    scripts/check_floorplan.py rockjumper $(TOP)/3_place.odb

# ============================================================================
# Hand-off
# ============================================================================
# Views of each level's final database for chip integration. The kit's
# extraction rules hold one RC set, so one SPEF serves every corner. The
# slice's LEF and Liberty are the views that the top was built on.
HANDOFF       := build/handoff
handoff_files  = $(addprefix $(HANDOFF)/$(1)/$(1), .gds .v .spef .lef _slow.lib _typical.lib \
                 _fast.lib .func.sdc .shift.sdc)
HANDOFF_SLICE := $(call handoff_files,rockjumper_slice)
HANDOFF_TOP   := $(call handoff_files,rockjumper)

# handoff_copies LEVEL: layout, netlist and parasitics as the final stage wrote them
handoff_copies = mkdir -p $(HANDOFF)/$(1) && \
                 cp build/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
                 cp build/$(1)/6_final.v $(HANDOFF)/$(1)/$(1).v && \
                 cp build/$(1)/6_final.spef $(HANDOFF)/$(1)/$(1).spef

# handoff_sdc LEVEL: the SDC of each mode, each in a session of its own
handoff_sdc = for mode in func shift; do \
                  export HANDOFF_MODE=$$mode; \
                  $(call stage,$(1),handoff.tcl,handoff_$$mode) || exit 1; \
              done

# Slice
$(SLICE)/handoff.sha: $(SLICE)/6_final.odb $(SLICE)/6_final.gds $(SLICE_VIEWS) $(SLICE_SDC) \
    $(SLICE_FLOW) flow/handoff.tcl FORCE
	$(call hash,$@,$^)
$(HANDOFF_SLICE) &: $(SLICE)/handoff.sha
	$(call handoff_copies,rockjumper_slice)
	cp $(filter %.lef %.lib,$(SLICE_VIEWS)) $(HANDOFF)/rockjumper_slice/
	$(call handoff_sdc,rockjumper_slice)

# Top: LEF, then the Liberty of each corner in a session of its own
$(TOP)/handoff.sha: $(TOP)/6_final.odb $(TOP)/6_final.gds $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) \
    flow/handoff.tcl FORCE
	$(call hash,$@,$^)
$(HANDOFF_TOP) &: $(TOP)/handoff.sha
	$(call handoff_copies,rockjumper)
	$(call stage,rockjumper,handoff.tcl,handoff_lef)
	for corner in slow typical fast; do \
	    export HANDOFF_CORNER=$$corner; \
	    $(call stage,rockjumper,handoff.tcl,handoff_$$corner) || exit 1; \
	done
	$(call handoff_sdc,rockjumper)

# Flat clock arrivals of each level at each corner, with undriven inputs as
# the Liberty views are written, against which the check holds the views'
# clock tree paths. The check reads only the arrivals and fails on a missing
# or incomplete file, so a slack verdict of these runs does not stop make.
VIEW_ARRIVALS := $(foreach corner,SS TT FF,build/flatsta/views/rockjumper_slice/$(corner)/results.tsv \
                                          build/flatsta/views/rockjumper/$(corner)/results.tsv)
build/flatsta/views/rockjumper_slice/%/results.tsv: $(SLICE)/6_final.v $(SLICE)/6_final.spef $(SLICE_SDC)
	-python3 scripts/flat_timing.py --mode func --corner $* --top rockjumper_slice \
	    --netlist $(SLICE)/6_final.v --spef $(SLICE)/6_final.spef --no-drivers --out $(@D)
build/flatsta/views/rockjumper/%/results.tsv: $(TOP)/6_final.v $(TOP)/6_final.spef $(SLICE)/6_final.v \
    $(SLICE)/6_final.spef $(HANDOFF_TOP) $(TOP_SDC)
	-python3 scripts/flat_timing.py --mode func --corner $* $(FLAT_ARGS) \
	    --references $(HANDOFF)/rockjumper/rockjumper.func.sdc --no-drivers --out $(@D)

# Every view read back: LEF against the layout, Liberty in OpenSTA and
# against flat clock arrivals, SDC onto the netlist
.PHONY: handoff
handoff: $(HANDOFF_SLICE) $(HANDOFF_TOP) $(VIEW_ARRIVALS)
	for level in rockjumper_slice rockjumper; do \
	    PROJECT_DIR=$(CURDIR) LEVEL=$$level BUILD_DIR=$(CURDIR)/build/$$level \
	    ORFS_VARS=$(CURDIR)/build/$$level/orfs_vars.tcl \
	    $(OPENROAD) -python -no_init -no_splash -exit scripts/check_handoff.py \
	    2>&1 | tee build/$$level/logs/handoff_check.log || exit 1; \
	done

# ============================================================================
# Continuous integration
# ============================================================================
# The sources and the bench, the slice through placement with its floorplan
# and scan targets, and each level's constraints before routing: the slice on
# its placed database, the top on its netlist.
.PHONY: ci
CI_STEPS := \
    "signoff run signoff/rockjumper.toml --only lock,design,bench,coverage,mutants" \
    "signoff run signoff/rockjumper_slice.toml --only lock,design,bench,coverage,mutants" \
    "$(MAKE) bench_adders16" \
    "$(MAKE) slice_place slice_check slice_constraints" \
    "signoff run signoff/rockjumper_slice.toml --early $(SLICE)/3_place.odb" \
    "$(MAKE) top_synth VIEW_STAGE=3_place" \
    "signoff run signoff/rockjumper.toml --early $(TOP)/1_synth.v"

# The bench at 16 accumulate adders per slice, the planned count. The slice
# is built with 8, and the bench may not override a parameter, so the runs
# of design.json are made on a copy of the slice's source whose default is
# 16 (scripts/bench_variant.py). Only this run reaches the accumulator's
# code for 16 adders.
.PHONY: bench_adders16
bench_adders16:
	python3 scripts/bench_variant.py --source rtl/rockjumper_slice.sv \
	    --parameter ACC_ADDERS --value 16 --out build/variants/adders16

# Every step runs, in order; a step that needs an earlier one's result fails
# with it. The last line counts the steps.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "STEP FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================
# Every level from a clean checkout to GDS, then the signoff command at each
# level and the project's own checks of the targets that it does not
# measure. Every step runs; the last line counts them.
# Flat timing reads the top's hand-off SDC of each mode whole, so that the
# constraints handed to the chip are the ones timed. Its budgets name the
# top's own register for the mean clock arrival, whereas the source SDC,
# read flat, takes the slices' flip-flops into that mean too. The slices'
# 700 ps reset budget holds only where the slice is its timing view and is
# removed by name.
FINAL_NETLISTS := $(TOP)/6_final.v $(SLICE)/6_final.v
flat_sdc  = --handoff $(HANDOFF)/rockjumper/rockjumper.$(1).sdc --view-only slice_reset_budget
FLAT_ARGS = --netlist $(TOP)/6_final.v --spef $(TOP)/6_final.spef \
            --block rockjumper_slice --block-netlist $(SLICE)/6_final.v \
            --block-spef $(SLICE)/6_final.spef \
            --instances u_slice0 u_slice1 u_slice2 u_slice3

.PHONY: signoff checks flat_timing
CHECK_STEPS := \
    "python3 scripts/scan_shift.py rockjumper_slice $(SLICE)/6_final.v" \
    "python3 scripts/scan_shift.py rockjumper $(TOP)/6_final.v $(SLICE)/6_final.v" \
    "python3 scripts/fourstate.py rockjumper" \
    "python3 scripts/fourstate.py rockjumper_slice" \
    "python3 scripts/flat_timing.py --mode func --corner SS $(FLAT_ARGS) $(call flat_sdc,func)" \
    "python3 scripts/flat_timing.py --mode func --corner FF $(FLAT_ARGS) $(call flat_sdc,func)" \
    "python3 scripts/flat_timing.py --mode shift --corner SS $(FLAT_ARGS) $(call flat_sdc,shift)" \
    "python3 scripts/flat_timing.py --mode shift --corner FF $(FLAT_ARGS) $(call flat_sdc,shift)" \
    "python3 scripts/clock_report.py --ss build/flatsta/rockjumper_func_SS/results.tsv --ff build/flatsta/rockjumper_func_FF/results.tsv --plan flow/rockjumper/clock_plan.csv --out build/flatsta/clock_report.txt" \
    "python3 scripts/slvt_share.py --slice $(SLICE)/6_final.v --top $(TOP)/6_final.v" \
    "$(OPENROAD) -python -no_init -no_splash -exit scripts/utilization.py --slice $(SLICE)/6_final.odb --top $(TOP)/6_final.odb" \
    "python3 scripts/idle_power.py --slice-netlist $(SLICE)/6_final.v --slice-spef $(SLICE)/6_final.spef --top-netlist $(TOP)/6_final.v --top-spef $(TOP)/6_final.spef"

checks: $(TOP)/6_final.odb $(SLICE)/6_final.odb $(HANDOFF_TOP)
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "==== $$step"; \
	    if eval $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CHECK FAILED: $$step"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Hand-off clock report
# ----------------------------------------------------------------------------
# RUN names the run that build/flatsta came from. The document is written
# even when the report fails, so that its problems are handed over with it.
.PHONY: clock_report
clock_report:
	@test -n "$(RUN)" || { echo "clock_report: name the run, e.g. make clock_report RUN=top_final"; exit 1; }
	python3 scripts/clock_report.py \
	    --ss build/flatsta/rockjumper_func_SS/results.tsv \
	    --ff build/flatsta/rockjumper_func_FF/results.tsv \
	    --plan flow/rockjumper/clock_plan.csv --out build/flatsta/clock_report.txt \
	    --rst doc/clock_report.rst --run "$(RUN)"

# Measured figures of the integration notes, from the run that build/ holds
.PHONY: measured_figures
measured_figures:
	@test -n "$(RUN)" || { echo "measured_figures: name the run, e.g. make measured_figures RUN=release"; exit 1; }
	python3 scripts/measured_figures.py --run "$(RUN)"

# The slice's sign-off runs beside the top's flow, and the own checks beside
# the top's sign-off, each with its log under build/logs. Every step runs,
# and the last line counts them.
SIGNOFF_STEPS := signoff_slice signoff_top checks

# A rebuild whose figures are to become the record runs with
# SIGNOFF_ARGS=--record, and runs/signoff.csv is then committed from it.
SIGNOFF_ARGS  ?=

build/logs/signoff_slice.ok: $(SLICE)/6_final.gds $(SLICE_VIEWS) FORCE
	@mkdir -p build/logs; rm -f $@
	signoff run signoff/rockjumper_slice.toml $(SIGNOFF_ARGS) > build/logs/signoff_slice.log 2>&1 && touch $@

build/logs/signoff_top.ok: $(TOP)/6_final.gds $(SLICE)/6_final.gds signoff/rockjumper.power.toml FORCE
	@mkdir -p build/logs; rm -f $@
	signoff run signoff/rockjumper.toml $(SIGNOFF_ARGS) > build/logs/signoff_top.log 2>&1 && touch $@

build/logs/checks.ok: $(TOP)/6_final.odb $(SLICE)/6_final.odb $(HANDOFF_TOP) FORCE
	@mkdir -p build/logs; rm -f $@
	$(MAKE) --no-print-directory checks > build/logs/checks.log 2>&1 && touch $@

signoff:
	@$(MAKE) --no-print-directory -k -j3 $(addprefix build/logs/,$(addsuffix .ok,$(SIGNOFF_STEPS))); \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if [ -f build/logs/$$step.ok ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "STEP FAILED: $$step (build/logs/$$step.log)"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Verification outside CI
# ============================================================================
# The accumulator proof at 16 and 8 adders, and the same proof with the
# forwarding compare cut, which must find a counterexample.
.PHONY: formal formal_fifo formal_mutants cases
formal:
	mkdir -p build/formal
	cd formal && sby -f --prefix ../build/formal/accumulator --sequential \
	    accumulator.sby prove16 prove8 noforward16 noforward8

# The stream FIFO against its reference from before the registered pop
formal_fifo:
	mkdir -p build/formal
	cd formal && sby -f --prefix ../build/formal/stream_fifo stream_fifo.sby prove

# Surviving mutants of the top's draw, each against the real RTL. The mutated
# copies are made here from rtl/, and every substitution must take. The runs
# ending in bit0 put the change where it is observable, and control_status and
# sequencer_closed compare the bad_config flag where it may differ. These must
# fail.
MUTANTS := build/formal/mutants

formal_mutants:
	mkdir -p $(MUTANTS)/run_angle_bit1 $(MUTANTS)/run_angle_bit0
	sed -e 's/^module slice_control (/module slice_control_mutant (/' \
	    -e "s/run_length, run_angle_a, run_angle_b, OP_LOAD/run_length, {1'b0, run_angle_a[0]}, run_angle_b, OP_LOAD/" \
	    rtl/slice_control.sv > $(MUTANTS)/run_angle_bit1/slice_control_mutant.sv
	sed -e 's/^module slice_control (/module slice_control_mutant (/' \
	    -e "s/run_length, run_angle_a, run_angle_b, OP_LOAD/run_length, {run_angle_a[1], 1'b0}, run_angle_b, OP_LOAD/" \
	    rtl/slice_control.sv > $(MUTANTS)/run_angle_bit0/slice_control_mutant.sv
	grep -q "{1'b0, run_angle_a\[0\]}" $(MUTANTS)/run_angle_bit1/slice_control_mutant.sv
	grep -q "{run_angle_a\[1\], 1'b0}" $(MUTANTS)/run_angle_bit0/slice_control_mutant.sv
	cd formal && sby -f --prefix ../build/formal/close_angle --sequential \
	    close_angle_control.sby control control_bit0
	cd formal && eqy -f -j 4 -d ../build/formal/close_angle_reader close_angle_reader.eqy
	cd formal && sed 's/-G ALTER=1 /-G ALTER=1 -G FREE_BIT=0 /' close_angle_reader.eqy \
	    | eqy -f -j 4 -d ../build/formal/close_angle_reader_bit0 - \
	    > ../build/formal/close_angle_reader_bit0.log; test $$? -ne 0
	grep -q "DONE (FAIL" build/formal/close_angle_reader_bit0.log
	mkdir -p $(MUTANTS)/closed_entry_reset
	sed -e 's/^module slice_control (/module slice_control_unreset (/' \
	    -e "s/^\( *\)closed_bad_config\[e\] <= 1'b0;/\1closed_bad_config[e] <= closed_bad_config[e];/" \
	    rtl/slice_control.sv > $(MUTANTS)/closed_entry_reset/slice_control_unreset.sv
	grep -q "closed_bad_config\[e\] <= closed_bad_config\[e\];" $(MUTANTS)/closed_entry_reset/slice_control_unreset.sv
	cd formal && sby -f --prefix ../build/formal/closed_entry_reset --sequential \
	    closed_entry_reset.sby control control_status sequencer sequencer_closed

# Expected images of every bench run, from the reference model
cases:
	python3 model/make_cases.py

# ============================================================================
# Housekeeping
# ============================================================================
.PHONY: clean_slice clean_top
clean_slice:
	rm -rf $(SLICE)/*
clean_top:
	rm -rf $(TOP)/*
