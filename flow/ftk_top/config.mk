export PLATFORM = asap7
export DESIGN_NAME = ftk_top
export DESIGN_NICKNAME = ftk_top

export FTK_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export FTK_TILE ?= $(FTK_ROOT)/build/ftk_tile

# SOURCES
# The file list is the design description's, in its order. The tile is a hardened
# block, read from its abstract after synthesis.
export VERILOG_FILES = $(addprefix $(FTK_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FTK_ROOT)/designs/ftk_top.json))
export SDC_FILE = $(FTK_ROOT)/flow/ftk_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ftk_tile

# MACROS
export FTK_SRAMS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(FTK_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(FTK_TILE)/ftk_tile.lef
export ADDITIONAL_LIBS = $(foreach sram,$(FTK_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# SYNTHESIS
# The slow corner maps the logic; the platform would map at the fast one.
export CORNER = WC
# SLVT is kept out of synthesis and repair (FTK_DONT_USE_ftk_top): with it ABC gave
# the top 36 % SLVT cells, over the 28 % allowed. Its views are loaded all the same,
# so that the threshold-voltage ECO on the routed top can take a path's cells from
# LVT to SLVT, as in the tile; the LVT cells come first, for flops and the tree.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock adder map (FAx1, HAxp5) and the synth pass's own ABC run give deep adder chains.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Arrays become flip-flops as they are read, so the RTL proof can pair them by name.
export SYNTH_CANONICALIZE_TCL = $(FTK_ROOT)/flow/scripts/synth_memories.tcl

# CORNERS
# The SRAMs have one typical view, which stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FTK_TILE)/ftk_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FTK_TILE)/ftk_tile_fast.lib

# FLOORPLAN
# Outline frozen at RTL freeze, in um (specification, section Floorplan).
export FTK_DIE_AREA = 0 0 582.984 368.280
export FTK_CORE_AREA = 5.4 5.4 577.584 362.880
# Required utilization, which the floorplan check holds the placed top near.
export FTK_UTILIZATION = 0.53
export MAX_ROUTING_LAYER = M7
# Tiles: 4 x 2 array on the north edge, channels between them.
export FTK_TILE_COLUMNS = 4
export FTK_TILE_CHANNEL = 12
# SRAM pairs: pin edges face a shared channel.
export FTK_SRAM_CHANNEL = 20
# Feeder fence: density of its cells inside, and its distance below the lower tile row.
export FTK_FEEDER_DENSITY = 0.5
export FTK_FEEDER_GAP = 16
# Placement blockage kept around the fence while cells are legalized.
export FTK_FENCE_RING = 1.08
# East and west pins stay in the lower share of the edge, beside the SRAMs.
export FTK_SIDE_PIN_SHARE = 0.3

# SCAN
# Chains by clock port: 16 to 22 on core_clk, 23 on cfg_clk. Chains 0 to 15 run
# through the tiles. A chain must not end on a synchronizer's first stage.
export FTK_SCAN_CHAINS = core_clk 16-22 cfg_clk 23
export FTK_SCAN_NO_TAIL = *first_stage*

# PLACEMENT
export FTK_PLACE_DENSITY = 0.60
export FTK_MAX_FANOUT = 20
# Lower-row tile outputs whose farthest load lies further than this, in um, get a
# buffer below the pin: about 28 fF of wire took such a pin to the slew limit at SS.
export FTK_TILE_OUTPUT_REACH = 80
export FTK_TILE_OUTPUT_BUFFER = BUFx4f_ASAP7_75t_L
# Those reaching further than this, in um, get a second buffer halfway to the load.
export FTK_TILE_OUTPUT_SPLIT = 140

# CLOCK TREE
# The tree is routed on M4 to M7, so its wires are estimated with M5's resistance
# rather than the platform's 51 ohm/um. The trunk to the tiles and the delay
# buffers that match it to the register tree are placed by the flow.
export FTK_CLOCK_WIRE_LAYER = M5
export FTK_CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export FTK_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export FTK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export FTK_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
export FTK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# Port registers later than the mean by more than the window get a branch of their
# own for each region of leaves; its first estimate of delay, the match it must
# reach and the region's size.
export FTK_PORT_CLOCK_WINDOW = 20
export FTK_PORT_CLOCK_STEP = 80
export FTK_PORT_CLOCK_MATCH = 10
export FTK_PORT_CLOCK_REGION = 40
# Scan chains are walked again after the tree, leaves taken in steps of this many ps
# of clock arrival at FF, latest first.
export FTK_SCAN_ORDER_STEP = 15

# REPAIR
# Margins in ps. The setup margin covers the step from global-route estimates to
# extracted wires.
export FTK_SETUP_MARGIN = 20
export FTK_HOLD_MARGIN = 10
# Extra hold margin at global route from the scan inputs to their chains' first
# registers, for the routed wire coming out faster than estimated there.
export FTK_SCAN_IN_HOLD_MARGIN = 15

# ECO
# Targets in ps of the threshold-voltage ECO on the routed top. Setup swaps go from
# RVT to LVT, and from LVT to SLVT, which only this ECO may use in the top.
export FTK_ECO_SETUP_TARGET = 10
export FTK_ECO_HOLD_TARGET = 10
# Hold misses below the floor get a slower capturing register and a later launch
# clock, since sign-off reads a port link up to 6 ps worse than the flow's
# extraction. Pins over the slew target get a faster driver.
export FTK_ECO_HOLD_FLOOR = 8
export FTK_ECO_SLEW_TARGET = 300

# GDS
# The kit has no layout for the SRAMs. The tile's comes with its views.
export GDS_ALLOW_EMPTY ?= fakeram_.*
export ADDITIONAL_GDS = $(FTK_TILE)/final.gds
