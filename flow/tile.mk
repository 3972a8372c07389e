.PHONY: synth-tile place-tile abstract-tile cts-tile route-tile gds-tile views-tile signoff-tile ci-tile-gpl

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

# VIEWS OF THE PLACED TILE
# The top starts its floorplan from these. Each corner is written in a session of
# its own, and the slow session also writes the LEF.
$(TILE)/placed/ftk_tile.lef $(TILE)/placed/ftk_tile_slow.lib &: $(TILE)/3_5_dpl.odb flow/scripts/abstract.tcl flow/ftk_tile.sdc
	$(call ftk_stage,ftk_tile,abstract,$<,$(TILE)/placed/ftk_tile_slow.lib) FTK_CORNER=slow FTK_OUTPUT_DIR=$(CURDIR)/$(TILE)/placed

$(TILE)/placed/ftk_tile_fast.lib: $(TILE)/3_5_dpl.odb flow/scripts/abstract.tcl flow/ftk_tile.sdc
	$(call ftk_stage,ftk_tile,abstract,$<,$@) FTK_CORNER=fast FTK_OUTPUT_DIR=$(CURDIR)/$(TILE)/placed

$(TILE)/placed/ftk_tile_typical.lib: $(TILE)/3_5_dpl.odb flow/scripts/abstract.tcl flow/ftk_tile.sdc
	$(call ftk_stage,ftk_tile,abstract,$<,$@) FTK_CORNER=typical FTK_OUTPUT_DIR=$(CURDIR)/$(TILE)/placed

TILE_VIEW_FILES = ftk_tile.lef ftk_tile_slow.lib ftk_tile_fast.lib ftk_tile_typical.lib

# The views are handed to the top in the tile's build folder, with a marker file
# that says which database they come from.
abstract-tile: $(addprefix $(TILE)/placed/,$(TILE_VIEW_FILES))
	cp $^ $(TILE)/
	touch $(TILE)/VIEWS_PLACED

# CLOCK TREE
# Stages past the tree time propagated clocks (FTK_CLOCK_TREE). New cells are
# legalized by the placement stage, which keeps the context file's fence.
tile_stage = $(call ftk_stage,ftk_tile,$(1),$(2),$(3)) FTK_CLOCK_TREE=1

$(TILE)/4_1_tree.odb: $(TILE)/3_5_dpl.odb flow/scripts/cts.tcl flow/scripts/fence_join.tcl
	$(call tile_stage,cts,$<,$@)

$(TILE)/4_2_tree_legal.odb: $(TILE)/4_1_tree.odb flow/scripts/detail_place.tcl
	$(call tile_stage,detail_place,$<,$@)

$(TILE)/4_3_repair.odb: $(TILE)/4_2_tree_legal.odb flow/scripts/repair.tcl flow/scripts/fence_join.tcl flow/ftk_tile.sdc
	$(call tile_stage,repair,$<,$@) FTK_PARASITICS=placement

$(TILE)/4_4_cts.odb: $(TILE)/4_3_repair.odb flow/scripts/detail_place.tcl
	$(call tile_stage,detail_place,$<,$@)
	$(call tile_stage,report,$@,$(TILE)/reports/4_4_cts.rpt) FTK_INSERTION=$(CURDIR)/$(TILE)/insertion_ps.txt

cts-tile: $(TILE)/4_4_cts.odb

# ROUTING
# Repair reads the global routes; the repaired cells are legalized and routed again.
$(TILE)/5_1_repair.odb: $(TILE)/4_4_cts.odb flow/scripts/repair.tcl flow/scripts/fence_join.tcl flow/ftk_tile.sdc
	$(call tile_stage,repair,$<,$@) FTK_PARASITICS=global_routing

$(TILE)/5_2_legal.odb: $(TILE)/5_1_repair.odb flow/scripts/detail_place.tcl
	$(call tile_stage,detail_place,$<,$@)

$(TILE)/5_3_grt.odb: $(TILE)/5_2_legal.odb flow/scripts/grt.tcl flow/scripts/timing_summary.tcl
	$(call tile_stage,grt,$<,$@)

$(TILE)/5_4_route.odb: $(TILE)/5_3_grt.odb flow/scripts/route.tcl
	$(call tile_stage,route,$<,$@)

# The last misses are mended on the routed database by swapping threshold flavours
# of the same footprint, so that no wire moves.
$(TILE)/5_5_eco.odb: $(TILE)/5_4_route.odb flow/scripts/extract.tcl flow/scripts/eco_vt.tcl flow/scripts/flavours.tcl flow/ftk_tile.sdc
	$(call tile_stage,extract,$<,$(TILE)/5_4_route.spef)
	$(call tile_stage,eco_vt,$<,$@) FTK_SPEF=$(CURDIR)/$(TILE)/5_4_route.spef

route-tile: $(TILE)/5_5_eco.odb

# FINAL DATABASE AND GDS
# The final stage fills the rows, writes the DEF that the GDS is streamed from, and
# extracts the wires.
TILE_RESULTS = $(TILE)/results/asap7/ftk_tile/base

$(TILE)/final.odb $(TILE)/final.spef &: $(TILE)/5_5_eco.odb flow/scripts/final.tcl flow/scripts/timing_summary.tcl
	$(call tile_stage,final,$<,$(TILE)/final.odb) FTK_DEF=$(CURDIR)/$(TILE_RESULTS)/6_final.def \
	  FTK_SPEF=$(CURDIR)/$(TILE)/final.spef FTK_INSERTION=$(CURDIR)/$(TILE)/insertion_ps.txt

$(TILE)/final.gds: $(TILE)/final.odb
	$(call ftk_orfs,ftk_tile) do-klayout_tech do-klayout do-gds-merged
	cp $(TILE_RESULTS)/6_1_merged.gds $@

gds-tile: $(TILE)/final.odb $(TILE)/final.gds

# VIEWS OF THE ROUTED TILE
$(TILE)/routed/ftk_tile.lef $(TILE)/routed/ftk_tile_slow.lib &: $(TILE)/final.odb $(TILE)/final.spef flow/scripts/abstract.tcl flow/ftk_tile.sdc
	$(call tile_stage,abstract,$<,$(TILE)/routed/ftk_tile_slow.lib) FTK_CORNER=slow \
	  FTK_OUTPUT_DIR=$(CURDIR)/$(TILE)/routed FTK_SPEF=$(CURDIR)/$(TILE)/final.spef

$(TILE)/routed/ftk_tile_fast.lib: $(TILE)/final.odb $(TILE)/final.spef flow/scripts/abstract.tcl flow/ftk_tile.sdc
	$(call tile_stage,abstract,$<,$@) FTK_CORNER=fast \
	  FTK_OUTPUT_DIR=$(CURDIR)/$(TILE)/routed FTK_SPEF=$(CURDIR)/$(TILE)/final.spef

$(TILE)/routed/ftk_tile_typical.lib: $(TILE)/final.odb $(TILE)/final.spef flow/scripts/abstract.tcl flow/ftk_tile.sdc
	$(call tile_stage,abstract,$<,$@) FTK_CORNER=typical \
	  FTK_OUTPUT_DIR=$(CURDIR)/$(TILE)/routed FTK_SPEF=$(CURDIR)/$(TILE)/final.spef

# The routed views are the ones that the top's own make finds. A view is copied
# only where its content differs, so that views written again with the same content
# (a tile's ECO that changed no timing) leave the top's stages standing.
copy_changed = for f in $(1); do cmp -s $$f $(2)/$$(basename $$f) || cp $$f $(2)/; done

$(addprefix $(TILE)/,$(TILE_VIEW_FILES)): $(TILE)/%: $(TILE)/routed/%
	$(call copy_changed,$<,$(TILE))

views-tile: $(addprefix $(TILE)/routed/,$(TILE_VIEW_FILES))
	$(call copy_changed,$^,$(TILE))
	touch $(TILE)/VIEWS_ROUTED

# SIGN-OFF
# Every check, mode and corner, on the final database and GDS.
signoff-tile: gds-tile
	$(SIGNOFF) run signoff/ftk_tile.toml -j $(FTK_THREADS_ftk_tile) --out $(FTK_BUILD)/signoff/ftk_tile --record

ci-tile-gpl: $(TILE)/3_3_gpl.odb
	$(call ftk_stage,ftk_tile,ci_check,$<,$(TILE)/ci_check.log)
	$(MAKE) -f flow/flow.mk check-floorplan-tile FTK_CHECK_DB=$(CURDIR)/$<

# PICTURES
TILE_UNITS = u_ctx_file u_corr u_softargmax u_hash u_issue u_divide u_update u_trk

runs/place_ftk_tile.png: $(TILE)/3_5_dpl.odb flow/scripts/image.tcl
	$(call ftk_stage,ftk_tile,image,$<,$@) FTK_IMAGE_UNITS="$(TILE_UNITS)" FTK_IMAGE_RESOLUTION=0.15

# The routed picture marks only the context file, so that the wires on M4 to M6 show.
runs/route_ftk_tile.png: $(TILE)/final.odb flow/scripts/image.tcl
	$(call ftk_stage,ftk_tile,image,$<,$@) FTK_IMAGE_UNITS=u_ctx_file FTK_IMAGE_RESOLUTION=0.15 \
	  FTK_IMAGE_LAYERS="M4 M5 M6"
