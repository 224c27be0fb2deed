# ==============================================================================
# config.mk : ORFS settings of the lamphun_tile layout
# ==============================================================================

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_ROOT  ?= $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME     = lamphun_tile
export DESIGN_NICKNAME = lamphun_tile
export PLATFORM        = asap7
export WORK_HOME       = $(PROJECT_ROOT)/build/lamphun_tile

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
# Synthesis runs outside ORFS (tools/), so the flow starts from its netlist.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/lamphun_tile.func.sdc
export FLOW_TEST_PORTS_FREE = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT leads, so taps, ties and fill are LVT. Repair may use all three flavours.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is release 1.4's, fixed with no exception, so that one layout
# serves both speed grades in the same slot (specification, section 15). It
# was first sized from the synthesized cell area for 60% at the end of the
# flow: 2,289 um2 of cells at five columns, grown by 1.153 from synthesis to
# routing (scan, the clock tree and repair), gave a floorplan utilization of
# 60 / 1.153 = 52.0% and a core of 4,402 um2 at 1:1.7. The floorplan then
# snapped the core to 941 sites by 320 rows, 50.814 x 86.400 um at
# (1.026, 1.080), in a die of 52.890 x 88.513 um.
export DIE_AREA  = 0 0 52.890 88.513
export CORE_AREA = 1.0 1.0 51.890 87.513
export FOOTPRINT_TCL     = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL           = $(TILE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl

# M5 straps of the grid (um), read by pdn.tcl and by pins.tcl
export TILE_M5_STRAP_OFFSET  = 0.300
export TILE_M5_STRAP_WIDTH   = 0.120
export TILE_M5_STRAP_SPACING = 0.072
export TILE_M5_STRAP_PITCH   = 5.400

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Chains are stitched by location after a first global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# Hold inside a block read 4 to 6 ps worse in flat timing than alone, so the
# tile keeps 15 ps of hold in hand at sign-off. Repair aims at 20 ps, because
# the extracted routes read the north-edge registers' hold about 2 ps below
# the global-route estimate (13.6 ps at FF with a margin of 15).
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# The tree is the tile's own (clock_tree.tcl, ahead of the tree step). The
# builder keeps it and only gives its upper nets a wider rule.
export CTS_ARGS = $(LAYOUT_TREE_ARGS)
export PRE_CTS_TCL  = $(TILE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_post.tcl

# Repair runs in POST_CTS_TCL, after the port delays are taken from the
# built tree. SDC_FILE is gone by then, so the path goes under another name.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE = $(SDC_FILE)
