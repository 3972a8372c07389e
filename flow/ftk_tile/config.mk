export PLATFORM = asap7
export DESIGN_NAME = ftk_tile
export DESIGN_NICKNAME = ftk_tile

export FTK_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# SOURCES
# The file list is the design description's, in its order.
export VERILOG_FILES = $(addprefix $(FTK_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FTK_ROOT)/designs/ftk_tile.json))
export SDC_FILE = $(FTK_ROOT)/flow/ftk_tile.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# The slow corner maps the logic; the platform would map at the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock adder map (FAx1, HAxp5) and the synth pass's own ABC run give deep adder chains.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Module boundaries are kept so that the context file can be fenced by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner serves only the views for the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
# Outline frozen at RTL freeze, in um (specification, section Floorplan).
export FTK_DIE_AREA = 0 0 112.158 93.690
export FTK_CORE_AREA = 1.08 1.08 111.078 92.610
# Required utilization, which the floorplan check holds the placed tile near.
export FTK_UTILIZATION = 0.52
export MAX_ROUTING_LAYER = M6
# Share of M6 kept free for the top's buses (a third, of which pdn_tile.tcl rounds
# the track count up), and the band pitch (the M6 strap pitch).
export FTK_BAND_SHARE = 0.3334
export FTK_BAND_PITCH = 5.4
# Context file fence: its module, the density of its cells inside, its width as a
# share of the core's, and the largest share of the core area that it may take.
export FTK_FENCE_MODULE = ftk_tile_ctx_file
export FTK_FENCE_DENSITY = 0.60
export FTK_FENCE_WIDTH = 0.5
export FTK_FENCE_SHARE = 0.5
# Placement blockage kept around the fence while cells are legalized.
export FTK_FENCE_RING = 1.08

# SCAN
# Chains by clock port: the tile's two chains both run on core_clk.
export FTK_SCAN_CHAINS = core_clk 0-1
export FTK_SCAN_NO_TAIL =

# PLACEMENT
export FTK_PLACE_DENSITY = 0.62
export FTK_MAX_FANOUT = 20

# CLOCK TREE
# The tree is routed on M4 to M6, so its wires are estimated with M5's resistance
# rather than the platform's 51 ohm/um.
export FTK_CLOCK_WIRE_LAYER = M5
export FTK_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export FTK_CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# REPAIR
# Margins in ps. The setup margin covers the step from global-route estimates to
# extracted wires; the hold margin covers the tile's hold as the top sees it.
export FTK_SETUP_MARGIN = 20
export FTK_HOLD_MARGIN = 10

# ECO
# Targets in ps of the threshold-voltage ECO on the routed tile. Hold keeps 10 ps,
# since flat timing at the top can read a block's hold 4 to 6 ps worse than the
# block alone.
export FTK_ECO_SETUP_TARGET = 10
export FTK_ECO_HOLD_TARGET = 10
# Pins over the slew target get a faster driver, since sign-off reads the same slew
# as the flow's extraction and holds every pin to 320 ps.
export FTK_ECO_SLEW_TARGET = 300
