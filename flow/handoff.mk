.PHONY: handoff handoff-tile-copy handoff-tile-netlist handoff-tile-sdc handoff-tile-fence \
  handoff-top-copy handoff-top-spef handoff-top-views handoff-top-netlist handoff-top-sdc handoff-manifest \
  check-bad-handoff

# SETTINGS
# Each level's routed database folder and the sign-off run on it, by default this
# checkout's own build. A run kept elsewhere is named on the command line, with the
# run names that the manifest records.
HANDOFF_TILE ?= $(FTK_BUILD)/ftk_tile
HANDOFF_TOP ?= $(FTK_BUILD)/ftk_top
HANDOFF_TILE_SIGNOFF ?= $(FTK_BUILD)/signoff/ftk_tile
HANDOFF_TOP_SIGNOFF ?= $(FTK_BUILD)/signoff/ftk_top
HANDOFF_TILE_RUN ?= not named
HANDOFF_TOP_RUN ?= not named
# The top's database takes 5 to 8 GB a session, so its sessions run one at a time.
HANDOFF_THREADS ?= 4

HANDOFF = $(FTK_BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_views = $(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS_ftk_tile = $(call handoff_views,ftk_tile) ftk_tile_context_file.txt
HANDOFF_VIEWS_ftk_top = $(call handoff_views,ftk_top)

# One session on a level's routed database: level, script, output, input.
handoff_session = $(call ftk_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
	RUN_LOG_NAME_STEM=handoff_$(basename $(notdir $(3))) FTK_INPUT=$(abspath $(4)) FTK_OUTPUT=$(abspath $(3)) \
	FTK_SCRIPTS=$(CURDIR)/flow/scripts FTK_REPORTS=$(abspath $(HANDOFF))/reports \
	FTK_TILE=$(abspath $(HANDOFF_TILE)) NUM_CORES=$(HANDOFF_THREADS)

# The top's configuration has no typical list, since only these views use it.
HANDOFF_TOP_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(FTK_TILE)/ftk_tile_typical.lib'

# HAND-OFF
# Every step runs, and the target fails at the end if any step failed or any view
# is missing or empty. The steps and their times go to steps.txt.
HANDOFF_STEPS = tile-copy tile-netlist tile-sdc tile-fence top-copy top-spef top-views top-netlist top-sdc manifest

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ftk_tile $(HANDOFF)/ftk_top
	status=0; \
	for step in $(HANDOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory handoff-$$step; then result=done; else result=FAILED; status=1; fi; \
	  printf '%-12s %6d s  %s\n' $$step $$(( $$(date +%s) - start )) $$result >> $(HANDOFF)/steps.txt; \
	done; \
	cat $(HANDOFF)/steps.txt; \
	exit $$status

# TILE
# The GDS, abstract and timing views are the flow's own for the routed tile. The
# SPEF is the final stage's extraction, from which the views were written. The kit
# has one set of extraction rules, so every corner gets the same file.
handoff-tile-copy:
	mkdir -p $(HANDOFF)/ftk_tile
	cp $(HANDOFF_TILE)/final.gds $(HANDOFF)/ftk_tile/ftk_tile.gds
	cp $(HANDOFF_TILE)/routed/ftk_tile.lef $(addprefix $(HANDOFF_TILE)/routed/ftk_tile_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	  $(HANDOFF)/ftk_tile/
	cp $(HANDOFF_TILE)/final.spef $(HANDOFF)/ftk_tile/ftk_tile_slow.spef
	ln -f $(HANDOFF)/ftk_tile/ftk_tile_slow.spef $(HANDOFF)/ftk_tile/ftk_tile_typical.spef
	ln -f $(HANDOFF)/ftk_tile/ftk_tile_slow.spef $(HANDOFF)/ftk_tile/ftk_tile_fast.spef

handoff-tile-netlist:
	$(call handoff_session,ftk_tile,netlist,$(HANDOFF)/ftk_tile/ftk_tile.v,$(HANDOFF_TILE)/final.odb)

handoff-tile-sdc:
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,ftk_tile,constraints,$(HANDOFF)/ftk_tile/ftk_tile_$(mode)_$(corner).sdc,$(HANDOFF_TILE)/final.odb) \
	  FTK_MODE=$(mode) FTK_CORNER=$(corner) FTK_SPEF=$(abspath $(HANDOFF)/ftk_tile/ftk_tile_$(corner).spef) || failed=1;)) \
	  [ -z "$$failed" ]

handoff-tile-fence:
	FTK_CHECK_DB=$(HANDOFF_TILE)/final.odb FTK_CHECK_REPORT=$(HANDOFF)/ftk_tile/ftk_tile_context_file.txt $(check_fence)

# TOP
# The GDS is the top's final one, with the tile's GDS merged in. The top's flow
# does not extract, so its wires are extracted here as the tile's final stage does.
handoff-top-copy:
	mkdir -p $(HANDOFF)/ftk_top
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/ftk_top/ftk_top.gds

handoff-top-spef:
	$(call handoff_session,ftk_top,extract,$(HANDOFF)/ftk_top/ftk_top_slow.spef,$(HANDOFF_TOP)/final.odb)
	ln -f $(HANDOFF)/ftk_top/ftk_top_slow.spef $(HANDOFF)/ftk_top/ftk_top_typical.spef
	ln -f $(HANDOFF)/ftk_top/ftk_top_slow.spef $(HANDOFF)/ftk_top/ftk_top_fast.spef

# Each corner's timing view in a session of its own, from the SDC without drivers;
# the slow session also writes the abstract.
handoff-top-views:
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,ftk_top,abstract,$(HANDOFF)/ftk_top/ftk_top_$(corner).lib,$(HANDOFF_TOP)/final.odb) \
	  $(HANDOFF_TOP_TYPICAL) FTK_CORNER=$(corner) FTK_OUTPUT_DIR=$(abspath $(HANDOFF)/ftk_top) \
	  FTK_SPEF=$(abspath $(HANDOFF)/ftk_top/ftk_top_$(corner).spef) || failed=1;) \
	  [ -z "$$failed" ]

handoff-top-netlist:
	$(call handoff_session,ftk_top,netlist,$(HANDOFF)/ftk_top/ftk_top.v,$(HANDOFF_TOP)/final.odb)

handoff-top-sdc:
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,ftk_top,constraints,$(HANDOFF)/ftk_top/ftk_top_$(mode)_$(corner).sdc,$(HANDOFF_TOP)/final.odb) \
	  $(HANDOFF_TOP_TYPICAL) FTK_MODE=$(mode) FTK_CORNER=$(corner) \
	  FTK_SPEF=$(abspath $(HANDOFF)/ftk_top/ftk_top_$(corner).spef) || failed=1;)) \
	  [ -z "$$failed" ]

# MANIFEST
handoff-manifest:
	flow/scripts/manifest.sh ftk_tile $(HANDOFF)/ftk_tile $(HANDOFF_TILE)/final.odb $(HANDOFF_TILE_SIGNOFF) \
	  "$(HANDOFF_TILE_RUN)" $(HANDOFF_VIEWS_ftk_tile) || failed=1; \
	flow/scripts/manifest.sh ftk_top $(HANDOFF)/ftk_top $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP_SIGNOFF) \
	  "$(HANDOFF_TOP_RUN)" $(HANDOFF_VIEWS_ftk_top) || failed=1; \
	[ -z "$$failed" ]

# BAD INPUT
# A copy of the tile's hand-off folder, made by make handoff, loses its fast
# Liberty view and has its abstract emptied. The manifest must fail and list
# neither with a size. The copy is of links, so every file that changes is
# removed from it first.
check-bad-handoff:
	rm -rf $(BAD)/handoff && mkdir -p $(BAD)/handoff
	cp -al $(HANDOFF)/ftk_tile $(BAD)/handoff/
	rm -f $(BAD)/handoff/ftk_tile/MANIFEST.txt $(BAD)/handoff/ftk_tile/ftk_tile_fast.lib $(BAD)/handoff/ftk_tile/ftk_tile.lef
	touch $(BAD)/handoff/ftk_tile/ftk_tile.lef
	$(call expect_fail,flow/scripts/manifest.sh ftk_tile $(BAD)/handoff/ftk_tile $(HANDOFF_TILE)/final.odb $(HANDOFF_TILE_SIGNOFF) \
	  "bad copy" $(HANDOFF_VIEWS_ftk_tile),$(BAD)/handoff.log,^HANDOFF FAIL: ftk_tile: 2 of 16 views missing or empty)
	! grep -E '^[0-9]+ .*(ftk_tile.lef|ftk_tile_fast.lib)$$' $(BAD)/handoff/ftk_tile/MANIFEST.txt
