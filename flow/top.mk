.PHONY: synth-top place-top cts-top route-top bumps-top gds-top signoff-top eco-clock-top parasitics-top

# TOP
TOP = $(FTK_BUILD)/ftk_top

# The tile's abstract and Liberty views come from its own build unless FTK_TILE names
# another folder, which then has no rule to make them.
FTK_TILE ?= $(CURDIR)/$(TILE)
export FTK_TILE
TILE_VIEWS = $(FTK_TILE)/ftk_tile.lef $(FTK_TILE)/ftk_tile_slow.lib $(FTK_TILE)/ftk_tile_fast.lib

synth-top: $(TOP)/1_synth.v

# ORFS reruns synthesis only for newer sources, so its results go first: a changed
# setting or hook must take effect too.
$(TOP)/1_synth.v: $(call ftk_sources,ftk_top) flow/ftk_top/config.mk flow/scripts/synth_memories.tcl
	rm -f $(TOP)/results/asap7/ftk_top/base/1_*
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

$(TOP)/3_4_buffers.odb: $(TOP)/3_3_gpl.odb flow/scripts/tile_buffers.tcl
	$(call ftk_stage,ftk_top,tile_buffers,$<,$@)

$(TOP)/3_4_resize.odb: $(TOP)/3_4_buffers.odb flow/scripts/resize.tcl
	$(call ftk_stage,ftk_top,resize,$<,$@)
	$(call ftk_stage,ftk_top,report,$@,$(TOP)/reports/3_4_resize.rpt)

$(TOP)/3_4_timing.odb: $(TOP)/3_4_resize.odb flow/scripts/timing_top.tcl
	$(call ftk_stage,ftk_top,timing_top,$<,$@)

$(TOP)/3_5_dpl.odb: $(TOP)/3_4_timing.odb flow/scripts/detail_place.tcl
	$(call ftk_stage,ftk_top,detail_place,$<,$@)
	$(call ftk_stage,ftk_top,report,$@,$(TOP)/reports/3_5_dpl.rpt)

place-top: $(TOP)/3_5_dpl.odb

# PICTURES
TOP_UNITS = u_band u_feeder u_slots u_dispatch u_table u_lists u_seed u_writeback u_results u_frame u_cfg

runs/place_ftk_top.png: $(TOP)/3_5_dpl.odb flow/scripts/image.tcl
	$(call ftk_stage,ftk_top,image,$<,$@) FTK_IMAGE_UNITS="$(TOP_UNITS)" FTK_IMAGE_RESOLUTION=0.8

# CLOCK TREE
# Stages past the tree time propagated clocks (FTK_CLOCK_TREE). New cells are
# legalized by the placement stage, which keeps the feeder's fence.
top_stage = $(call ftk_stage,ftk_top,$(1),$(2),$(3)) FTK_CLOCK_TREE=1

$(TOP)/4_1_tree.odb: $(TOP)/3_5_dpl.odb flow/scripts/cts_top.tcl flow/scripts/clock_nets.tcl $(FTK_TILE)/insertion_ps.txt
	$(call top_stage,cts_top,$<,$@)

$(TOP)/4_1_ports.odb: $(TOP)/4_1_tree.odb flow/scripts/port_clocks.tcl flow/scripts/clock_nets.tcl
	$(call top_stage,port_clocks,$<,$@)

$(TOP)/4_1_order.odb: $(TOP)/4_1_ports.odb flow/scripts/scan_order.tcl flow/scripts/clock_nets.tcl
	$(call top_stage,scan_order,$<,$@)

$(TOP)/4_2_tree_legal.odb: $(TOP)/4_1_order.odb flow/scripts/detail_place.tcl
	$(call top_stage,detail_place,$<,$@)

$(TOP)/4_3_repair.odb: $(TOP)/4_2_tree_legal.odb flow/scripts/repair.tcl flow/ftk_top.sdc
	$(call top_stage,repair,$<,$@) FTK_PARASITICS=placement

$(TOP)/4_4_cts.odb: $(TOP)/4_3_repair.odb flow/scripts/detail_place.tcl
	$(call top_stage,detail_place,$<,$@)
	$(call top_stage,report,$@,$(TOP)/reports/4_4_cts.rpt)

cts-top: $(TOP)/4_4_cts.odb

# ROUTING
$(TOP)/5_1_grt.odb: $(TOP)/4_4_cts.odb flow/scripts/grt_top.tcl
	$(call top_stage,grt_top,$<,$@) NUM_CORES=$(FTK_GRT_THREADS_ftk_top)

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/scripts/route_top.tcl
	$(call top_stage,route_top,$<,$@) NUM_CORES=$(FTK_ROUTE_THREADS_ftk_top)

# The last misses are mended on the routed database by swapping threshold flavours
# of the same footprint, as in the tile, so that no wire moves.
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb flow/scripts/extract.tcl flow/scripts/eco_vt.tcl flow/scripts/flavours.tcl flow/scripts/clock_nets.tcl flow/ftk_top.sdc
	$(call top_stage,extract,$<,$(TOP)/5_2_route.spef)
	$(call top_stage,eco_vt,$<,$@) FTK_SPEF=$(CURDIR)/$(TOP)/5_2_route.spef

$(TOP)/final.odb: $(TOP)/5_3_eco.odb flow/scripts/final_top.tcl
	$(call top_stage,final_top,$<,$@)

route-top: $(TOP)/final.odb

# BOUNDARY CLOCK ECO
# A stage on the routed top, which make signoff runs after the top's GDS
# (flow/scripts/eco_clock_top.tcl). It reads sign-off's SS parasitics of that
# database (make parasitics-top) and the tile's clock figures at SS (make
# check-clocks-tile), and swaps clock cells between flavours in the ECO's database
# in place; make gds-top then writes the final database and GDS again, and sign-off
# and check-clocks-top judge them. The trunk's row stage goes to RVT with the tiles'
# own leaf buffers: the stage below it, one for each half row, delayed the tile pins
# at FF too far on release 1.0's database (runs/route_ftk_top.rst, section
# clock_eco).
ECO_CLOCK_DB ?= $(TOP)/5_3_eco.odb
ECO_CLOCK_SPEF ?= $(TOP_PARASITICS)/SS.spef
ECO_CLOCK_TILE_FIGURES ?= $(FTK_BUILD)/checks/clocks_ftk_tile_slow.txt
ECO_CLOCK_MARGIN = 3
ECO_CLOCK_TRUNK = clock_leaf_* clock_trunk_upper clock_trunk_lower
ECO_CLOCK_SETUP_FLOOR = 2
ECO_CLOCK_HOLD_FLOOR = 10

eco-clock-top:
	$(call top_stage,eco_clock_top,$(ECO_CLOCK_DB),$(ECO_CLOCK_DB)) FTK_SPEF=$(abspath $(ECO_CLOCK_SPEF)) \
	  FTK_CHECK_TILE_FIGURES=$(abspath $(ECO_CLOCK_TILE_FIGURES)) FTK_CHECK_SKEW=$(CHECK_SKEW_PS) \
	  FTK_CLOCK_ECO_MARGIN=$(ECO_CLOCK_MARGIN) FTK_CLOCK_ECO_TRUNK="$(ECO_CLOCK_TRUNK)" \
	  FTK_CLOCK_ECO_SETUP_FLOOR=$(ECO_CLOCK_SETUP_FLOOR) FTK_CLOCK_ECO_HOLD_FLOOR=$(ECO_CLOCK_HOLD_FLOOR) RUN_LOG_NAME_STEM=eco_clock_top

# The routed picture shows the tiles and SRAMs with the wires on M6 and M7 over them.
runs/route_ftk_top.png: $(TOP)/final.odb flow/scripts/image.tcl
	$(call top_stage,image,$<,$@) FTK_IMAGE_UNITS="u_band u_table u_feeder u_writeback" FTK_IMAGE_RESOLUTION=0.8 \
	  FTK_IMAGE_LAYERS="M6 M7"

# BUMPS
# Sign-off's IR drop is fed at the bumps: a grid of 43.2 um for each rail, 16 um pads.
signoff/ftk_top.bumps.toml: $(TOP)/final.odb flow/scripts/bumps_top.tcl
	FTK_INPUT=$< FTK_OUTPUT=$@ FTK_BUMP_PITCH=43.2 FTK_BUMP_PAD=16 openroad -no_splash -exit flow/scripts/bumps_top.tcl

bumps-top: signoff/ftk_top.bumps.toml

# GDS
# The tile's layout is merged from its own GDS beside its views.
$(TOP)/final.gds: $(TOP)/final.odb $(FTK_TILE)/final.gds
	$(call ftk_orfs,ftk_top) do-gds
	cp $(TOP)/results/asap7/ftk_top/base/6_final.gds $@

gds-top: $(TOP)/final.gds

# SIGN-OFF
# Sign-off's extraction of the routed top alone, for the boundary clock ECO and the
# project's checks.
TOP_PARASITICS_RUN = $(FTK_BUILD)/signoff/ftk_top_parasitics
TOP_PARASITICS = $(TOP_PARASITICS_RUN)/parasitics

parasitics-top: views-tile
	$(MAKE) gds-top bumps-top
	$(SIGNOFF) run signoff/ftk_top.toml --only parasitics -j $(FTK_SIGNOFF_THREADS_ftk_top) --out $(TOP_PARASITICS_RUN)

signoff-top: $(TOP)/final.gds signoff/ftk_top.bumps.toml
	$(SIGNOFF) run signoff/ftk_top.toml -j $(FTK_SIGNOFF_THREADS_ftk_top) --out $(FTK_BUILD)/signoff/ftk_top --record
