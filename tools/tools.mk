# ==============================================================================
# tools.mk : commands of the synthesis and layout tools
# ==============================================================================

TOOLS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 8

# Synthesis: tools/synth.tcl TOP OUT_DIR SDC RTL_FILES...
GATESYN    ?= gatesyn
SYNTHESIZE  = SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) $(TOOLS_DIR)/synth.tcl

# Layout: the ORFS flow runs on laypnr in place of openroad, and one-off
# scripts of OpenROAD commands run in it too.
LAYPNR        ?= /usr/local/bin/laypnr
LAYOUT_EXE     = $(LAYPNR)
LAYOUT_SCRIPT  = $(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit

include $(TOOLS_DIR)/equiv.mk
include $(TOOLS_DIR)/sim.mk

# Clock-tree options of the layout tool that OpenROAD lacks. The tile's tree
# is built by its own script, so the builder keeps it and only rules its
# upper nets. At the top the builder spends skew on timing unless the skew
# is bounded, and builds the latency set on a tile's clock pin as a lead of
# that pin only with -latency_as_skew.
TILE_LAYOUT_TREE_ARGS = -keep_tree -apply_ndr half
GEMM_LAYOUT_TREE_ARGS = -max_skew 20 -latency_as_skew

# Hook ahead of global route: the layout tool's repair also buffers against
# crosstalk, which no limit of the top asks for.
GEMM_LAYOUT_GRT_TCL = $(TOOLS_DIR)/layout_grt.tcl

# Synthesis settings of the tile (tools/synth.tcl reads them). At 1.2 GHz the
# default effort and leakage price gave a tile that routed at 63.2% of its
# fixed core by the floorplan check; the highest effort, with the fastest
# threshold voltage priced 1% above its twins, routed at 61.1%. The synthesis
# timer reads the multiply stage 66 ps short where placement reads it met,
# so it spends area that the layout does not need: aimed at 1.04 times the
# period, the tile routed at 60.7% with sign-off setup +17.5 ps at 0.833 ns
# and hold +17.5 ps. Equivalence synthesizes with the same settings.
TILE_SYNTH_SETTINGS = SYNTH_EFFORT=max SYNTH_LEAK_PRICE=0.01 SYNTH_AIM=1.04
