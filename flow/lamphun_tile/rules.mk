# ==============================================================================
# rules.mk : make targets of the lamphun_tile flow
# ==============================================================================
# A stage runs again only when the content of one of its inputs changes: each
# stage depends on a stamp that holds the checksums of its inputs, and the
# stamp is rewritten only when these differ.

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  ?= $(abspath $(TILE_FLOW_DIR)/../..)
FLOW_HOME     ?= /opt/orfs/flow

ifndef SYNTHESIZE
include $(PROJECT_ROOT)/tools/tools.mk
endif

TILE_BUILD   := $(PROJECT_ROOT)/build/lamphun_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/lamphun_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports/asap7/lamphun_tile/base
TILE_STAMPS  := $(TILE_BUILD)/stamps
TILE_CONFIG  := $(PROJECT_ROOT)/flow/lamphun_tile/config.mk
TILE_SDC     := $(PROJECT_ROOT)/constraints/lamphun_tile.func.sdc

TILE_RTL := \
	$(PROJECT_ROOT)/rtl/lamphun_tile.sv \
	$(PROJECT_ROOT)/rtl/lamphun_tile_cell.sv \
	$(PROJECT_ROOT)/rtl/lamphun_clock_gate.sv
TILE_KEEP_MODULES := lamphun_tile_cell lamphun_clock_gate

# The platform overwrites DONT_USE_CELLS in config.mk, so it goes on the
# command line. Flops without a scan twin stay out of repair as well.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(TOOL_THREADS) \
	LAYOUT_TREE_ARGS='$(TILE_LAYOUT_TREE_ARGS)' \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_WRITE_DEF = LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_tile/write_def.tcl > $(2).log 2>&1

# Stamp: checksums of the prerequisites, the settings given as argument and
# the speed grade whose constraints the flow reads, kept when they are
# unchanged
define tile_stamp
	@mkdir -p $(TILE_STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) grade=$(LAMPHUN_GRADE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.DELETE_ON_ERROR:
.PHONY: tile-synth tile-floorplan tile-place-global tile-place tile-cts tile-grt tile-route tile-final tile-gds tile-spare-list \
	tile-views tile-report tile-report-route tile-early tile-clean

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(TILE_STAMPS)/synth.sha: $(TILE_RTL) $(TILE_SDC) $(PROJECT_ROOT)/tools/synth.tcl FORCE
	$(call tile_stamp,$(TILE_KEEP_MODULES) $(TILE_SYNTH_SETTINGS))

$(TILE_BUILD)/synth.v: $(TILE_STAMPS)/synth.sha
	mkdir -p $(TILE_BUILD)
	SYNTH_KEEP_MODULES='$(TILE_KEEP_MODULES)' $(TILE_SYNTH_SETTINGS) \
	$(SYNTHESIZE) lamphun_tile $(TILE_BUILD) $(TILE_SDC) $(TILE_RTL) > $(TILE_BUILD)/synth.log 2>&1

tile-synth: $(TILE_BUILD)/synth.v

# ------------------------------------------------------------------------------
# Floorplan: outline, pins, scan flops, taps, power grid
# ------------------------------------------------------------------------------
TILE_FLOORPLAN_INPUTS := $(TILE_BUILD)/synth.v $(TILE_SDC) $(TILE_CONFIG) \
	$(addprefix $(PROJECT_ROOT)/flow/lamphun_tile/,pins.tcl pdn.tcl scan_swap.tcl)

$(TILE_STAMPS)/floorplan.sha: $(TILE_FLOORPLAN_INPUTS) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

$(TILE_RESULTS)/2_floorplan.def: $(TILE_STAMPS)/floorplan.sha
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan
	$(call TILE_WRITE_DEF,$(TILE_RESULTS)/2_floorplan.odb,$@)

tile-floorplan: $(TILE_RESULTS)/2_floorplan.def

# ------------------------------------------------------------------------------
# Global placement, with the scan chains stitched after a first pass
# ------------------------------------------------------------------------------
# Placement buffers the ports. The buffer of each scan output then gives way
# to a gate that holds the port at 0 while test_mode is 0.
$(TILE_STAMPS)/place_global.sha: $(TILE_RESULTS)/2_floorplan.def $(TILE_CONFIG) \
		$(PROJECT_ROOT)/flow/lamphun_tile/scan_stitch.tcl \
		$(addprefix $(PROJECT_ROOT)/flow/,scan_out_gates.tcl scan_gate.tcl) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

# The spare stage writes 3_3_place_gp.odb again from this placement, so its
# stamp goes and it runs again even where its inputs come out the same.
$(TILE_RESULTS)/3_3_place_gp_logic.def: $(TILE_STAMPS)/place_global.sha
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(TILE_REPORTS)
	GATE_ODB_IN=$(TILE_RESULTS)/3_3_place_gp.odb GATE_ODB_OUT=$(TILE_RESULTS)/3_3_place_gp_logic.odb \
	GATE_DEF_OUT=$@ GATE_FIRST_CHAIN=0 \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/scan_out_gates.tcl > $(TILE_REPORTS)/scan_out_gates.log 2>&1 \
		|| { tail -5 $(TILE_REPORTS)/scan_out_gates.log; exit 1; }
	rm $(TILE_RESULTS)/3_3_place_gp.odb
	rm -f $(TILE_STAMPS)/spares.sha

# ------------------------------------------------------------------------------
# Spare cells: groups on their grid points, fixed before legalization
# ------------------------------------------------------------------------------
# flow/spares.tcl writes 3_3_place_gp.odb, which legalization reads, and a
# report of the groups.
TILE_SPARE_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,spares.tcl spare_plan.tcl)

$(TILE_STAMPS)/spares.sha: $(TILE_RESULTS)/3_3_place_gp_logic.def $(TILE_SPARE_SCRIPTS) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

$(TILE_RESULTS)/3_3_place_gp.def: $(TILE_STAMPS)/spares.sha
	mkdir -p $(TILE_REPORTS)
	SPARE_ODB_IN=$(TILE_RESULTS)/3_3_place_gp_logic.odb SPARE_ODB_OUT=$(TILE_RESULTS)/3_3_place_gp.odb \
	SPARE_DEF_OUT=$@ SPARE_REPORT=$(TILE_REPORTS)/spares.rpt \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/spares.tcl > $(TILE_REPORTS)/spares.log 2>&1 \
		|| { tail -5 $(TILE_REPORTS)/spares.log; exit 1; }

tile-place-global: $(TILE_RESULTS)/3_3_place_gp.def

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------
$(TILE_STAMPS)/place.sha: $(TILE_RESULTS)/3_3_place_gp.def $(TILE_CONFIG) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

$(TILE_RESULTS)/3_place.def: $(TILE_STAMPS)/place.sha
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call TILE_WRITE_DEF,$(TILE_RESULTS)/3_place.odb,$@)

tile-place: $(TILE_RESULTS)/3_place.def

# ------------------------------------------------------------------------------
# Clock tree, with repair against the tree's port budgets
# ------------------------------------------------------------------------------
$(TILE_STAMPS)/cts.sha: $(TILE_RESULTS)/3_place.def $(TILE_CONFIG) $(TILE_SDC) \
		$(addprefix $(PROJECT_ROOT)/flow/lamphun_tile/,cts_pre.tcl clock_tree.tcl cts_post.tcl scan_order.tcl) \
		$(addprefix $(PROJECT_ROOT)/flow/,scan_tree.tcl spare_plan.tcl scan_gate.tcl) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

$(TILE_RESULTS)/4_cts.def: $(TILE_STAMPS)/cts.sha
	$(TILE_ORFS) do-4_1_cts do-4_cts
	$(call TILE_WRITE_DEF,$(TILE_RESULTS)/4_cts.odb,$@)

tile-cts: $(TILE_RESULTS)/4_cts.def

# ------------------------------------------------------------------------------
# Global route, with repair on the routes
# ------------------------------------------------------------------------------
$(TILE_STAMPS)/grt.sha: $(TILE_RESULTS)/4_cts.def $(TILE_CONFIG) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

$(TILE_RESULTS)/5_1_grt.def: $(TILE_STAMPS)/grt.sha
	$(TILE_ORFS) do-5_1_grt
	$(call TILE_WRITE_DEF,$(TILE_RESULTS)/5_1_grt.odb,$@)

tile-grt: $(TILE_RESULTS)/5_1_grt.def

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
$(TILE_STAMPS)/route.sha: $(TILE_RESULTS)/5_1_grt.def $(TILE_CONFIG) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

$(TILE_RESULTS)/5_2_route.def: $(TILE_STAMPS)/route.sha
	$(TILE_ORFS) do-5_2_route
	$(call TILE_WRITE_DEF,$(TILE_RESULTS)/5_2_route.odb,$@)

tile-route: $(TILE_RESULTS)/5_2_route.def

# ------------------------------------------------------------------------------
# Fill and the final database
# ------------------------------------------------------------------------------
# Filler and decap cells close every row. The final report then writes
# 6_final.odb, .def, .v and the extracted .spef.
$(TILE_STAMPS)/final.sha: $(TILE_RESULTS)/5_2_route.def $(TILE_CONFIG) FORCE
	$(call tile_stamp,$(TILE_DONT_USE))

$(TILE_RESULTS)/6_final.def: $(TILE_STAMPS)/final.sha
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call TILE_WRITE_DEF,$(TILE_RESULTS)/5_route.odb,$(TILE_RESULTS)/5_route.def)

tile-final: $(TILE_RESULTS)/6_final.def

# List of the spare cells for a metal-only fix: name, cell, place, clock
$(TILE_RESULTS)/spares.csv: $(TILE_RESULTS)/6_final.def $(TILE_SPARE_SCRIPTS) $(PROJECT_ROOT)/flow/spare_list.tcl
	SPARE_ODB=$(TILE_RESULTS)/6_final.odb SPARE_LIST=$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/spare_list.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

tile-spare-list: $(TILE_RESULTS)/spares.csv

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The stream puts pins on the .PIN datatype alone. gds_pins.py draws any pin
# shape that no wire covers on the metal datatype too, so that the top's
# wires and the trace of the layout meet metal at each pin.
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.def $(PROJECT_ROOT)/flow/lamphun_tile/gds_pins.py
	$(TILE_ORFS) do-gds
	klayout -zz -rd gds=$@ -r $(PROJECT_ROOT)/flow/lamphun_tile/gds_pins.py > $(TILE_BUILD)/logs/gds_pins.log 2>&1

tile-gds: $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/spares.csv

# ------------------------------------------------------------------------------
# Abstract for the top: LEF and one Liberty view a corner
# ------------------------------------------------------------------------------
TILE_VIEWS    := $(TILE_BUILD)/views
TILE_LEF      := $(TILE_VIEWS)/lamphun_tile.lef
TILE_SLOW_LIB := $(TILE_VIEWS)/lamphun_tile_slow.lib
TILE_TYP_LIB  := $(TILE_VIEWS)/lamphun_tile_typ.lib
TILE_FAST_LIB := $(TILE_VIEWS)/lamphun_tile_fast.lib

$(TILE_LEF): $(TILE_RESULTS)/6_final.def $(PROJECT_ROOT)/flow/lamphun_tile/write_lef.tcl
	mkdir -p $(TILE_VIEWS)
	VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_LEF=$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_tile/write_lef.tcl > $(TILE_VIEWS)/lamphun_tile_lef.log 2>&1

$(TILE_VIEWS)/lamphun_tile_%.lib: $(TILE_RESULTS)/6_final.def $(TILE_SDC) \
		$(PROJECT_ROOT)/flow/lamphun_tile/write_view.tcl
	mkdir -p $(TILE_VIEWS)
	VIEW_CORNER=$* VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	VIEW_SDC=$(TILE_SDC) VIEW_DIR=$(TILE_VIEWS) \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_tile/write_view.tcl > $(TILE_VIEWS)/lamphun_tile_$*.log 2>&1

# The tile's insertion delay at SS and FF, which the top's clock taps take
# as their lead (flow/lamphun_gemm/tile_clock.tcl)
TILE_LEAD_SLOW := $(TILE_VIEWS)/lamphun_tile_lead_slow.txt
TILE_LEAD_FAST := $(TILE_VIEWS)/lamphun_tile_lead_fast.txt

$(TILE_VIEWS)/lamphun_tile_lead_%.txt: $(TILE_RESULTS)/6_final.def $(TILE_SDC) \
		$(PROJECT_ROOT)/flow/lamphun_tile/clock_lead.tcl
	mkdir -p $(TILE_VIEWS)
	LEAD_CORNER=$* LEAD_ODB=$(TILE_RESULTS)/6_final.odb LEAD_SPEF=$(TILE_RESULTS)/6_final.spef \
	LEAD_SDC=$(TILE_SDC) LEAD_FILE=$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_tile/clock_lead.tcl > $(@:.txt=.log) 2>&1 \
		|| { tail -5 $(@:.txt=.log); exit 1; }

tile-views: $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_TYP_LIB) $(TILE_FAST_LIB) $(TILE_LEAD_SLOW) $(TILE_LEAD_FAST)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
$(TILE_REPORTS)/place_summary.rpt: $(TILE_RESULTS)/3_place.def \
		$(PROJECT_ROOT)/flow/lamphun_tile/report_place.tcl $(addprefix $(PROJECT_ROOT)/flow/,scan_gate.tcl spare_plan.tcl)
	mkdir -p $(TILE_REPORTS)
	LAYOUT_ODB=$(TILE_RESULTS)/3_place.odb LAYOUT_SDC=$(TILE_SDC) \
	LAYOUT_CHAINS=$(TILE_RESULTS)/scan_chains.txt REPORT_DIR=$(TILE_REPORTS) \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_tile/report_place.tcl > $(TILE_REPORTS)/place_summary.log 2>&1

tile-report: $(TILE_REPORTS)/place_summary.rpt

# Both corners at the tree, at global route and on the extracted final layout
TILE_STAGE_REPORT = mkdir -p $(TILE_REPORTS) && \
	LAYOUT_ODB=$(TILE_RESULTS)/$(1).odb LAYOUT_SDC=$(TILE_RESULTS)/$(1).sdc \
	LAYOUT_PARASITICS=$(2) REPORT_FILE=$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_tile/report_stage.tcl > $(@:.rpt=.log) 2>&1

$(TILE_REPORTS)/4_cts_summary.rpt: $(TILE_RESULTS)/4_cts.def $(PROJECT_ROOT)/flow/lamphun_tile/report_stage.tcl
	$(call TILE_STAGE_REPORT,4_cts,placement)

$(TILE_REPORTS)/5_1_grt_summary.rpt: $(TILE_RESULTS)/5_1_grt.def $(PROJECT_ROOT)/flow/lamphun_tile/report_stage.tcl
	$(call TILE_STAGE_REPORT,5_1_grt,global_routing)

$(TILE_REPORTS)/6_final_summary.rpt: $(TILE_RESULTS)/6_final.def $(PROJECT_ROOT)/flow/lamphun_tile/report_stage.tcl
	$(call TILE_STAGE_REPORT,6_final,$(TILE_RESULTS)/6_final.spef)

tile-report-route: $(addprefix $(TILE_REPORTS)/,4_cts_summary.rpt 5_1_grt_summary.rpt 6_final_summary.rpt)

# Constraints and taps on the placed layout, as CI runs them
tile-early: $(TILE_RESULTS)/3_place.def
	cd $(PROJECT_ROOT) && signoff run signoff/lamphun_tile.toml --early $<

tile-clean:
	rm -rf $(TILE_BUILD)

FORCE:
