# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FTK_THREADS ?= 8
# DFFHQx4 has no scan twin, and the platform sets this list outright, so it goes on
# the command line.
FTK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FTK_BUILD ?= build

ftk_build = $(CURDIR)/$(FTK_BUILD)/$(1)
ftk_netlist = $(FTK_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
ftk_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
ftk_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call ftk_build,$(1)) \
	NUM_CORES=$(FTK_THREADS) DONT_USE_CELLS="$(FTK_DONT_USE)"

# One stage: level, script, input, output.
ftk_stage = $(call ftk_orfs,$(1)) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(notdir $(4)) \
	FTK_INPUT=$(CURDIR)/$(3) FTK_OUTPUT=$(CURDIR)/$(4) FTK_NETLIST=$(CURDIR)/$(call ftk_netlist,$(1)) \
	FTK_SCRIPTS=$(CURDIR)/flow/scripts FTK_REPORTS=$(call ftk_build,$(1))/reports

.PHONY: synth-tile place-tile abstract-tile synth-top place-top ci-tile-gpl check-floorplan-tile check-floorplan-top

# TILE
TILE = $(FTK_BUILD)/ftk_tile

synth-tile: $(TILE)/1_synth.v

$(TILE)/1_synth.v: $(call ftk_sources,ftk_tile) flow/ftk_tile/config.mk
	$(call ftk_orfs,ftk_tile) $(CURDIR)/$(call ftk_netlist,ftk_tile)
	cp $(call ftk_netlist,ftk_tile) $@

$(TILE)/2_1_scan.odb: $(TILE)/1_synth.v flow/scripts/scan.tcl
	$(call ftk_stage,ftk_tile,scan,$<,$@)

$(TILE)/2_2_floorplan.odb: $(TILE)/2_1_scan.odb flow/scripts/floorplan.tcl
	$(call ftk_stage,ftk_tile,floorplan,$<,$@)

$(TILE)/2_3_fence.odb: $(TILE)/2_2_floorplan.odb flow/scripts/fence.tcl
	$(call ftk_stage,ftk_tile,fence,$<,$@)

$(TILE)/2_4_pdn.odb: $(TILE)/2_3_fence.odb flow/scripts/pdn_tile.tcl
	$(call ftk_stage,ftk_tile,pdn_tile,$<,$@)

$(TILE)/3_1_stitch.odb: $(TILE)/2_4_pdn.odb flow/scripts/stitch.tcl
	$(call ftk_stage,ftk_tile,stitch,$<,$@)

$(TILE)/3_2_pins.odb: $(TILE)/3_1_stitch.odb flow/scripts/pins.tcl
	$(call ftk_stage,ftk_tile,pins,$<,$@)

$(TILE)/3_3_gpl.odb: $(TILE)/3_2_pins.odb flow/scripts/global_place.tcl flow/ftk_tile.sdc
	$(call ftk_stage,ftk_tile,global_place,$<,$@)
	$(call ftk_stage,ftk_tile,report,$@,$(TILE)/reports/3_3_gpl.rpt)

$(TILE)/3_4_resize.odb: $(TILE)/3_3_gpl.odb flow/scripts/resize.tcl
	$(call ftk_stage,ftk_tile,resize,$<,$@)
	$(call ftk_stage,ftk_tile,report,$@,$(TILE)/reports/3_4_resize.rpt)

$(TILE)/3_5_dpl.odb: $(TILE)/3_4_resize.odb flow/scripts/detail_place.tcl
	$(call ftk_stage,ftk_tile,detail_place,$<,$@)
	$(call ftk_stage,ftk_tile,report,$@,$(TILE)/reports/3_5_dpl.rpt)

place-tile: $(TILE)/3_5_dpl.odb

# Abstract of the placed tile for the top, one session a corner.
$(TILE)/ftk_tile_fast.lib: $(TILE)/3_5_dpl.odb flow/scripts/abstract.tcl
	$(call ftk_stage,ftk_tile,abstract,$<,$@) FTK_CORNER=fast FTK_OUTPUT_DIR=$(CURDIR)/$(TILE)

$(TILE)/ftk_tile.lef $(TILE)/ftk_tile_slow.lib &: $(TILE)/3_5_dpl.odb flow/scripts/abstract.tcl
	$(call ftk_stage,ftk_tile,abstract,$<,$@) FTK_CORNER=slow FTK_OUTPUT_DIR=$(CURDIR)/$(TILE)

abstract-tile: $(TILE)/ftk_tile.lef $(TILE)/ftk_tile_slow.lib $(TILE)/ftk_tile_fast.lib

ci-tile-gpl: $(TILE)/3_3_gpl.odb
	$(call ftk_stage,ftk_tile,ci_check,$<,$(TILE)/ci_check.log)
	$(MAKE) -f flow/flow.mk check-floorplan-tile FTK_CHECK_DB=$(CURDIR)/$<

# FLOORPLAN CHECKS
FTK_CHECK_TILE ?= $(TILE)/3_5_dpl.odb
FTK_CHECK_TOP ?= $(TOP)/3_5_dpl.odb

check-floorplan-tile:
	FTK_CHECK_DB=$(or $(FTK_CHECK_DB),$(FTK_CHECK_TILE)) FTK_CHECK_CONFIG=flow/ftk_tile/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top:
	FTK_CHECK_DB=$(or $(FTK_CHECK_DB),$(FTK_CHECK_TOP)) FTK_CHECK_CONFIG=flow/ftk_top/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# TOP
TOP = $(FTK_BUILD)/ftk_top
TILE_VIEWS = $(TILE)/ftk_tile.lef $(TILE)/ftk_tile_slow.lib $(TILE)/ftk_tile_fast.lib

synth-top: $(TOP)/1_synth.v

$(TOP)/1_synth.v: $(call ftk_sources,ftk_top) flow/ftk_top/config.mk
	$(call ftk_orfs,ftk_top) $(CURDIR)/$(call ftk_netlist,ftk_top)
	cp $(call ftk_netlist,ftk_top) $@
	python3 flow/scripts/strip_block_parameters.py ftk_tile $@

$(TOP)/2_1_scan.odb: $(TOP)/1_synth.v $(TILE_VIEWS) flow/scripts/scan.tcl
	$(call ftk_stage,ftk_top,scan,$<,$@)

$(TOP)/2_2_floorplan.odb: $(TOP)/2_1_scan.odb flow/scripts/floorplan.tcl
	$(call ftk_stage,ftk_top,floorplan,$<,$@)

$(TOP)/2_3_macros.odb: $(TOP)/2_2_floorplan.odb flow/scripts/macros.tcl
	$(call ftk_stage,ftk_top,macros,$<,$@)

$(TOP)/2_4_pdn.odb: $(TOP)/2_3_macros.odb flow/scripts/pdn_top.tcl
	$(call ftk_stage,ftk_top,pdn_top,$<,$@)

$(TOP)/3_1_stitch.odb: $(TOP)/2_4_pdn.odb flow/scripts/stitch.tcl
	$(call ftk_stage,ftk_top,stitch,$<,$@)

$(TOP)/3_2_pins.odb: $(TOP)/3_1_stitch.odb flow/scripts/pins.tcl
	$(call ftk_stage,ftk_top,pins,$<,$@)

$(TOP)/3_3_gpl.odb: $(TOP)/3_2_pins.odb flow/scripts/global_place.tcl flow/ftk_top.sdc
	$(call ftk_stage,ftk_top,global_place,$<,$@)
	$(call ftk_stage,ftk_top,report,$@,$(TOP)/reports/3_3_gpl.rpt)

$(TOP)/3_4_resize.odb: $(TOP)/3_3_gpl.odb flow/scripts/resize.tcl
	$(call ftk_stage,ftk_top,resize,$<,$@)
	$(call ftk_stage,ftk_top,report,$@,$(TOP)/reports/3_4_resize.rpt)

$(TOP)/3_5_dpl.odb: $(TOP)/3_4_resize.odb flow/scripts/detail_place.tcl
	$(call ftk_stage,ftk_top,detail_place,$<,$@)
	$(call ftk_stage,ftk_top,report,$@,$(TOP)/reports/3_5_dpl.rpt)

place-top: $(TOP)/3_5_dpl.odb

# PICTURES
TILE_UNITS = u_ctx_file u_corr u_softargmax u_hash u_issue u_divide u_update u_trk
TOP_UNITS = u_band u_feeder u_slots u_dispatch u_table u_lists u_seed u_writeback u_results u_frame u_cfg

runs/place_ftk_tile.png: $(TILE)/3_5_dpl.odb flow/scripts/image.tcl
	$(call ftk_stage,ftk_tile,image,$<,$@) FTK_IMAGE_UNITS="$(TILE_UNITS)" FTK_IMAGE_RESOLUTION=0.15

runs/place_ftk_top.png: $(TOP)/3_5_dpl.odb flow/scripts/image.tcl
	$(call ftk_stage,ftk_top,image,$<,$@) FTK_IMAGE_UNITS="$(TOP_UNITS)" FTK_IMAGE_RESOLUTION=0.8
