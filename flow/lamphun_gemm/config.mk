# ==============================================================================
# config.mk : ORFS settings of the lamphun_gemm layout
# ==============================================================================

GEMM_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_ROOT  ?= $(abspath $(GEMM_FLOW_DIR)/../..)

export DESIGN_NAME     = lamphun_gemm
export DESIGN_NICKNAME = lamphun_gemm
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/lamphun_gemm

# ------------------------------------------------------------------------------
# Netlist, constraints and the tile's views
# ------------------------------------------------------------------------------
# Synthesis runs outside ORFS, so the flow starts from its netlist. The tile
# enters as a hard block through the abstract that its own flow writes.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/lamphun_gemm.func.sdc
export GEMM_SDC_FILE        = $(SDC_FILE)
export FLOW_TEST_PORTS_FREE = 1

TILE_VIEWS     ?= $(PROJECT_ROOT)/build/lamphun_tile/views
TILE_LEF       ?= $(TILE_VIEWS)/lamphun_tile.lef
TILE_SLOW_LIB  ?= $(TILE_VIEWS)/lamphun_tile_slow.lib
TILE_FAST_LIB  ?= $(TILE_VIEWS)/lamphun_tile_fast.lib

SRAM_LEF_DIR = $(PLATFORM_DIR)/lef
SRAM_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SRAM_MACROS  = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x21

TILE_GDS       ?= $(PROJECT_ROOT)/build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.gds

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(m).lef) $(TILE_LEF)
export ADDITIONAL_GDS  = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT leads, as in synthesis, so taps, ties and fill are LVT. The fakeram
# views are typical only and serve both corners.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m).lib) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m).lib) $(TILE_FAST_LIB)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m).lib) $(TILE_SLOW_LIB)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die follows the tile's outline (geometry.tcl): for the 49.6 x 82.9 um
# tile it is 533.5 x 146.9 um.
GEMM_DIE := $(shell tclsh $(GEMM_FLOW_DIR)/die_area.tcl $(TILE_LEF))
export DIE_AREA            = $(GEMM_DIE)
export CORE_AREA           = $(GEMM_DIE)
export PRE_FLOORPLAN_TCL   = $(GEMM_FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL       = $(GEMM_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GEMM_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export TAPCELL_TCL         = $(GEMM_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(GEMM_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(GEMM_FLOW_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The tree's trunk nets, those that reach no register or block pin, are held
# to M6 and M7. Their resistance differs by 5% where M4 to M7 spans a factor
# of 1.7, so the tree's estimate holds whichever layer the router picks.
export MIN_CLK_ROUTING_LAYER = M6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The pins are fixed by pins.tcl, so the flow skips its placement without
# ports. The scan hook places once itself and stitches the chains by location.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GEMM_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(GEMM_FLOW_DIR)/place_report.tcl
export PLACE_DENSITY = 0.60

# The tile chains' scan wires go on M6 and M7 before repair buffers them
# (scan_layers.tcl). Setup is repaired once the design is buffered, in
# functional mode (place_repair.tcl), ahead of detailed placement.
export PRE_RESIZE_TCL     = $(GEMM_FLOW_DIR)/scan_layers.tcl
export POST_RESIZE_TCL    = $(GEMM_FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN = 10

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The macros' clock pins leave the tree before it is built and join an
# early branch after it (macro_clock.tcl). Repair then runs in the hook with
# the constraints read again against the built tree. Skew is bounded at
# 20 ps, since the builder otherwise spends it on timing, and neighbouring
# tiles' clock pins have 15 ps between them for the hop. Each tile then
# gets stages of its own at its pin, aimed to lead the mean arrival at the
# top's registers by the tile's insertion delay, read from the tile's
# extraction at SS, so that the tiles' registers are clocked with the top's
# (tile_clock.tcl). Early branches from the trunk would land the pins on
# the aim, but the tree that reaches the east tiles early enough cost the
# operand port its hold (runs/clock_alignment.rst), so they are off.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(LAYOUT_TREE_ARGS)
export PRE_CTS_TCL            = $(GEMM_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(GEMM_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_ADVANCE_PS = 60
export TILE_CLOCK_MARGIN_PS   = 35
export TILE_CLOCK_ADVANCE_PS  = 75
export TILE_CLOCK_BRANCHES    = 0
# What the estimates at global route still miss against extraction, per
# tile or for all: the tiles' mean late arrival less the top's in the flat
# session, set in runs k13 to k17 on this tree so that each tile's SS and FF
# offsets fall on either side of zero.
export TILE_CLOCK_RESIDUAL_PS = 0.1 0.9 -0.7 -5.2 -5.2 -2.4 -5.6 -4.4
# Threshold of each tile's stages on estimates, per tile or for all. With
# LVT stages tile 2 was 7.4 ps early at FF and tiles 6 and 7 5.1 and 5.6 ps
# late (k15), as the top's tree reaches them at 0.698 and 0.735 against
# 0.708 for the others.
export TILE_CLOCK_FLAVOURS    = L L SL L L L R R
# Each stage's threshold on the routed top, from the flat session on the
# extracted layout of run k20 (scripts/tile_clock_trim.py), where the tiles
# were up to 5.8 ps late at SS and 3.9 ps early at FF. Empty leaves them as
# the trim on estimates chose them.
export TILE_CLOCK_STAGE_FLAVOURS = \
	tile_clock_0_a14350=L tile_clock_0_b14358=SL tile_clock_0_c14359=R tile_clock_0_d14360=L \
	tile_clock_1_a14351=SL tile_clock_1_b14361=SL tile_clock_1_c14362=R tile_clock_1_d14363=R \
	tile_clock_2_a14352=SL tile_clock_2_b14364=SL tile_clock_2_c14365=SL tile_clock_2_d14366=SL tile_clock_2_e18507=SL \
	tile_clock_3_a14353=L tile_clock_3_b14367=L tile_clock_3_c14368=SL tile_clock_3_d14369=L \
	tile_clock_4_a14354=R tile_clock_4_b14370=SL tile_clock_4_c14371=SL tile_clock_4_d14372=SL \
	tile_clock_5_a14355=SL tile_clock_5_b14373=R tile_clock_5_c14374=SL tile_clock_5_d14375=SL \
	tile_clock_6_a14356=R tile_clock_6_b14376=R tile_clock_6_c14377=L \
	tile_clock_7_a14357=R tile_clock_7_b14378=R tile_clock_7_c14379=L
export PRE_FINAL_REPORT_TCL   = $(GEMM_FLOW_DIR)/tile_clock_final.tcl
# At 15 the flat session on sign-off's extraction read the operand port's
# hold 2.0 ps short at FF (k19), where the top's own sign-off read +1.8 ps;
# at 20 the flow puts in 943 hold buffers against 717, and at 30 some
# 11,400.
export HOLD_SLACK_MARGIN      = 20
# Hold repair may spend setup down to this margin. At 0 it strung six hold
# buffers onto m_axis_res_tready's path to the result port's registers, and
# sign-off's extraction then read that path 7.6 ps short of the clock.
export SETUP_SLACK_MARGIN     = 15
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Routing and the final report
# ------------------------------------------------------------------------------
# The test ports' nets get their slew repair on the global routes
# (grt_post.tcl), since the constraints hold these ports from the tree on.
export POST_GLOBAL_ROUTE_TCL = $(GEMM_FLOW_DIR)/grt_post.tcl

# The platform's M8 and M9 have no resistance, which stops the flow's own
# drop analysis (PSM-0021) on this grid. The static drop is judged at
# sign-off from the bumps, so the flow's analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
