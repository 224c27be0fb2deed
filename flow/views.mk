# ==============================================================================
# views.mk : hand-off views of the tile and the top
# ==============================================================================

VIEWS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT   ?= $(abspath $(dir $(VIEWS_MAKEFILE))/..)
FLOW_HOME      ?= /opt/orfs/flow
VIEWS_DIR      ?= $(PROJECT_ROOT)/build/views
VIEWS_THREADS  ?= 2

.PHONY: views

ifndef VIEWS_COLLECT

# The views are collected by a make of their own that reads none of the
# layout rules. A built layout is then only an input there, and a changed
# source never starts a layout run from this target.
views:
	@$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) VIEWS_COLLECT=1 TOOL_THREADS=$(VIEWS_THREADS) views

else

include $(PROJECT_ROOT)/tools/tools.mk

.DELETE_ON_ERROR:

# The Liberty sessions run one at a time, to hold the thread budget under
# make -j.
.NOTPARALLEL:

# ------------------------------------------------------------------------------
# Built layouts and their views
# ------------------------------------------------------------------------------
VIEWS_TILE_RESULTS ?= $(PROJECT_ROOT)/build/lamphun_tile/results/asap7/lamphun_tile/base
VIEWS_TILE_VIEWS   ?= $(PROJECT_ROOT)/build/lamphun_tile/views
VIEWS_TOP_RESULTS  ?= $(or $(GEMM_BUILD),$(PROJECT_ROOT)/build/lamphun_gemm)/results/asap7/lamphun_gemm/base
VIEWS_CORNERS      := slow typ fast

VIEWS_TILE_LAYOUT := $(addprefix $(VIEWS_TILE_RESULTS)/,6_final.gds 6_final.v)
VIEWS_TILE_INPUTS := $(VIEWS_TILE_VIEWS)/lamphun_tile.lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_VIEWS)/lamphun_tile_$(corner).lib)
VIEWS_TOP_LAYOUT  := $(addprefix $(VIEWS_TOP_RESULTS)/,6_final.gds 6_final.odb 6_final.v)

# The flow extracts one SPEF a level, at one RC corner. The top's Liberty
# falls back on global-route estimates when its SPEF is absent.
VIEWS_TILE_SPEF := $(wildcard $(VIEWS_TILE_RESULTS)/6_final.spef)
VIEWS_TOP_SPEF  := $(wildcard $(VIEWS_TOP_RESULTS)/6_final.spef)

# Missing inputs
# These rules only report: the layouts are built by their own targets.
views_missing = @echo "views: $@ is missing; run make $(1) first" >&2; exit 1

$(VIEWS_TILE_LAYOUT):
	$(call views_missing,tile-final tile-gds)

$(VIEWS_TILE_INPUTS):
	$(call views_missing,tile-views)

$(VIEWS_TOP_LAYOUT):
	$(call views_missing,gemm-final gemm-gds)

# ------------------------------------------------------------------------------
# Libraries of the top's views
# ------------------------------------------------------------------------------
VIEWS_NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_SRAM_LIBS := $(addprefix $(VIEWS_NLDM)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x256.lib fakeram7_64x21.lib)
VIEWS_TOP_SDC   := $(PROJECT_ROOT)/constraints/lamphun_gemm.func.sdc
VIEWS_LOGS      := $(VIEWS_DIR)/logs

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
VIEWS_SDC_FILES := $(notdir $(wildcard $(PROJECT_ROOT)/constraints/*.sdc))

VIEWS_FILES := \
	lamphun_tile.gds lamphun_tile.lef lamphun_tile.v \
	$(foreach corner,$(VIEWS_CORNERS),lamphun_tile_$(corner).lib) \
	$(if $(VIEWS_TILE_SPEF),lamphun_tile.spef) \
	lamphun_gemm.gds lamphun_gemm.lef lamphun_gemm.v \
	$(foreach corner,$(VIEWS_CORNERS),lamphun_gemm_$(corner).lib) \
	$(if $(VIEWS_TOP_SPEF),lamphun_gemm.spef) \
	$(VIEWS_SDC_FILES)

define views_copy
	@mkdir -p $(@D)
	cp $< $@
endef

views: $(VIEWS_DIR)/SHA256SUMS
	@cd $(VIEWS_DIR) && ls -l $(VIEWS_FILES) | awk '{printf "  %12d  %s\n", $$5, $$9}'
	@echo "views: one SPEF a level from the flow's single extraction, none a corner"
	@$(if $(VIEWS_TILE_SPEF),,rm -f $(VIEWS_DIR)/lamphun_tile.spef; echo "views: no SPEF of the tile")
	@$(if $(VIEWS_TOP_SPEF),,rm -f $(VIEWS_DIR)/lamphun_gemm.spef; echo "views: no SPEF of the top")

$(VIEWS_DIR)/SHA256SUMS: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > $(@F)

# ------------------------------------------------------------------------------
# Tile: copies of its layout and of the views its own flow writes
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/lamphun_tile.gds: $(VIEWS_TILE_RESULTS)/6_final.gds
	$(views_copy)

$(VIEWS_DIR)/lamphun_tile.v: $(VIEWS_TILE_RESULTS)/6_final.v
	$(views_copy)

$(VIEWS_DIR)/lamphun_tile.spef: $(VIEWS_TILE_SPEF)
	$(views_copy)

$(VIEWS_DIR)/lamphun_tile.lef: $(VIEWS_TILE_VIEWS)/lamphun_tile.lef
	$(views_copy)

$(VIEWS_DIR)/lamphun_tile_%.lib: $(VIEWS_TILE_VIEWS)/lamphun_tile_%.lib
	$(views_copy)

# ------------------------------------------------------------------------------
# Top: copies of its layout
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/lamphun_gemm.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	$(views_copy)

$(VIEWS_DIR)/lamphun_gemm.v: $(VIEWS_TOP_RESULTS)/6_final.v
	$(views_copy)

$(VIEWS_DIR)/lamphun_gemm.spef: $(VIEWS_TOP_SPEF)
	$(views_copy)

# ------------------------------------------------------------------------------
# Top: LEF abstract, with the keep-out opened and checked
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/lamphun_gemm.lef: $(VIEWS_TOP_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/lamphun_gemm/write_top_lef.tcl \
		$(PROJECT_ROOT)/scripts/check_lef_keepout.py $(VIEWS_TILE_VIEWS)/lamphun_tile.lef
	@mkdir -p $(VIEWS_LOGS)
	VIEW_ODB=$< VIEW_LEF=$@.new \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_gemm/write_top_lef.tcl > $(VIEWS_LOGS)/lamphun_gemm_lef.log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/lamphun_gemm_lef.log; exit 1; }
	@grep '^keep-out' $(VIEWS_LOGS)/lamphun_gemm_lef.log
	python3 $(PROJECT_ROOT)/scripts/check_lef_keepout.py $@.new lamphun_gemm \
		$$(tclsh $(PROJECT_ROOT)/flow/lamphun_gemm/keepout_area.tcl $(VIEWS_TILE_VIEWS)/lamphun_tile.lef)
	mv $@.new $@

# ------------------------------------------------------------------------------
# Top: Liberty, one session a corner
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/lamphun_gemm_%.lib: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_SPEF) \
		$(VIEWS_TILE_VIEWS)/lamphun_tile_%.lib $(VIEWS_TOP_SDC) $(PROJECT_ROOT)/flow/lamphun_gemm/write_top_view.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEW_CORNER=$* VIEW_LIB_DIR=$(VIEWS_NLDM) \
	VIEW_BLOCK_LIBS='$(VIEWS_SRAM_LIBS) $(VIEWS_TILE_VIEWS)/lamphun_tile_$*.lib' \
	VIEW_ODB=$< VIEW_SPEF=$(VIEWS_TOP_SPEF) VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	VIEW_SDC=$(VIEWS_TOP_SDC) VIEW_WORK_DIR=$(VIEWS_LOGS) VIEW_LIB=$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_gemm/write_top_view.tcl > $(VIEWS_LOGS)/lamphun_gemm_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/lamphun_gemm_$*.log; exit 1; }
	@echo "$(@F): `grep -h '^parasitics' $(VIEWS_LOGS)/lamphun_gemm_$*.log`"

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/%.sdc: $(PROJECT_ROOT)/constraints/%.sdc
	$(views_copy)

endif
