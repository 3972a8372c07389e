# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FTK_THREADS ?= 8
# DFFHQx4 has no scan twin, and the platform sets this list outright, so it goes on
# the command line.
FTK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FTK_BUILD ?= build

ftk_build = $(CURDIR)/$(FTK_BUILD)/$(1)
ftk_netlist = $(FTK_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
ftk_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call ftk_build,$(1)) \
	NUM_CORES=$(FTK_THREADS) DONT_USE_CELLS="$(FTK_DONT_USE)"

# One stage: level, script, input, output.
ftk_stage = $(call ftk_orfs,$(1)) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) \
	FTK_INPUT=$(CURDIR)/$(3) FTK_OUTPUT=$(CURDIR)/$(4) FTK_NETLIST=$(CURDIR)/$(call ftk_netlist,$(1)) \
	FTK_SCRIPTS=$(CURDIR)/flow/scripts FTK_REPORTS=$(call ftk_build,$(1))/reports

.PHONY: synth-tile place-tile synth-top place-top ci-tile-gpl

# TILE
TILE = $(FTK_BUILD)/ftk_tile
TILE_RTL = rtl/ftk_pkg.sv $(wildcard rtl/ftk_tile*.sv rtl/ftk_clock_gate.sv rtl/ftk_sync.sv)

synth-tile: $(call ftk_netlist,ftk_tile)

$(call ftk_netlist,ftk_tile): $(TILE_RTL) flow/ftk_tile/config.mk
	$(call ftk_orfs,ftk_tile) $(CURDIR)/$@

$(TILE)/2_1_scan.odb: $(call ftk_netlist,ftk_tile) flow/scripts/scan.tcl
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

$(TILE)/3_4_resize.odb: $(TILE)/3_3_gpl.odb flow/scripts/resize.tcl
	$(call ftk_stage,ftk_tile,resize,$<,$@)

$(TILE)/3_5_dpl.odb: $(TILE)/3_4_resize.odb flow/scripts/detail_place.tcl
	$(call ftk_stage,ftk_tile,detail_place,$<,$@)

place-tile: $(TILE)/3_5_dpl.odb

ci-tile-gpl: $(TILE)/3_3_gpl.odb
	$(call ftk_stage,ftk_tile,ci_check,$<,$(TILE)/ci_check.log)
