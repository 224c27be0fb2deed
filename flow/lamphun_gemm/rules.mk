# ==============================================================================
# rules.mk : make targets of the lamphun_gemm flow
# ==============================================================================
# A stage runs again only when the content of one of its inputs changes: each
# stage depends on a stamp that holds the checksums of its inputs, and the
# stamp is rewritten only when these differ. The tile enters through its
# views (TILE_LEF, TILE_SLOW_LIB, TILE_FAST_LIB), which the tile's flow writes.

GEMM_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  ?= $(abspath $(GEMM_FLOW_DIR)/../..)
FLOW_HOME     ?= /opt/orfs/flow

ifndef SYNTHESIZE
include $(PROJECT_ROOT)/tools/tools.mk
endif

GEMM_THREADS ?= 4
GEMM_BUILD   ?= $(PROJECT_ROOT)/build/lamphun_gemm
GEMM_RESULTS := $(GEMM_BUILD)/results/asap7/lamphun_gemm/base
GEMM_REPORTS := $(GEMM_BUILD)/reports/asap7/lamphun_gemm/base
GEMM_STAMPS  := $(GEMM_BUILD)/stamps
GEMM_CONFIG  := $(PROJECT_ROOT)/flow/lamphun_gemm/config.mk
GEMM_SDC     := $(PROJECT_ROOT)/constraints/lamphun_gemm.func.sdc

TILE_VIEWS    ?= $(PROJECT_ROOT)/build/lamphun_tile/views
TILE_LEF      ?= $(TILE_VIEWS)/lamphun_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/lamphun_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/lamphun_tile_fast.lib
TILE_LEAD     ?= $(TILE_VIEWS)/lamphun_tile_lead_slow.txt

# The tile is a hard block here: its RTL stays out of the top's synthesis.
GEMM_RTL := $(filter-out %/lamphun_tile.sv %/lamphun_tile_cell.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
SRAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x256.lib fakeram7_64x21.lib)

GEMM_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/lamphun_gemm/,geometry.tcl die_area.tcl \
	floorplan_pre.tcl pins.tcl macro_place.tcl regions.tcl tapcell.tcl pdn.tcl scan_swap.tcl)

# The platform overwrites DONT_USE_CELLS in config.mk, so it goes on the
# command line. Flops without a scan twin stay out of repair as well. The
# layout tool's own settings come from the tools' include: the tree
# builder's options as LAYOUT_TREE_ARGS, and a hook ahead of global route
# as GEMM_LAYOUT_GRT_TCL.
GEMM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

GEMM_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(GEMM_CONFIG) \
	WORK_HOME=$(GEMM_BUILD) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(GEMM_THREADS) \
	TILE_LEF=$(TILE_LEF) TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
	TILE_CLOCK_LEAD_FILE=$(TILE_LEAD) \
	DONT_USE_CELLS='$(GEMM_DONT_USE)' \
	LAYOUT_TREE_ARGS='$(GEMM_LAYOUT_TREE_ARGS)' \
	PRE_GLOBAL_ROUTE_TCL='$(GEMM_LAYOUT_GRT_TCL)'

GEMM_WRITE_DEF = LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_gemm/write_def.tcl > $(2).log 2>&1

# Every build of this level keeps to its own thread budget.
$(GEMM_BUILD)/%: TOOL_THREADS = $(GEMM_THREADS)

GEMM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef fakeram7_64x21.lef) \
	$(TILE_LEF)

# Stamp: checksums of the prerequisites and the speed grade whose constraints
# the flow reads, kept when they are unchanged
define gemm_stamp
	@mkdir -p $(GEMM_STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo 'grade=$(LAMPHUN_GRADE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.DELETE_ON_ERROR:
.PHONY: gemm-synth gemm-floorplan gemm-place-global gemm-place gemm-cts gemm-grt \
	gemm-route gemm-final gemm-gds gemm-spare-list gemm-picture gemm-congestion-picture gemm-density-picture gemm-check gemm-bumps gemm-early \
	gemm-timing gemm-clean

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(GEMM_STAMPS)/synth.sha: $(GEMM_RTL) $(GEMM_SDC) $(TILE_SLOW_LIB) $(PROJECT_ROOT)/tools/synth.tcl FORCE
	$(gemm_stamp)

$(GEMM_BUILD)/synth.v: $(GEMM_STAMPS)/synth.sha
	mkdir -p $(GEMM_BUILD)
	SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TILE_SLOW_LIB)' \
	$(SYNTHESIZE) lamphun_gemm $(GEMM_BUILD) $(GEMM_SDC) $(GEMM_RTL) > $(GEMM_BUILD)/synth.log 2>&1

gemm-synth: $(GEMM_BUILD)/synth.v

# ------------------------------------------------------------------------------
# Floorplan: die, ports, scan flops, tiles and macros, taps, power grid
# ------------------------------------------------------------------------------
$(GEMM_STAMPS)/floorplan.sha: $(GEMM_BUILD)/synth.v $(GEMM_SDC) $(GEMM_CONFIG) $(TILE_LEF) \
		$(GEMM_SCRIPTS) FORCE
	$(gemm_stamp)

$(GEMM_RESULTS)/2_floorplan.def: $(GEMM_STAMPS)/floorplan.sha
	mkdir -p $(GEMM_RESULTS)
	cp $(GEMM_BUILD)/synth.v $(GEMM_RESULTS)/1_2_yosys.v
	cp $(GEMM_SDC) $(GEMM_RESULTS)/1_2_yosys.sdc
	$(GEMM_ORFS) do-1_synth do-floorplan
	$(call GEMM_WRITE_DEF,$(GEMM_RESULTS)/2_floorplan.odb,$@)

gemm-floorplan: $(GEMM_RESULTS)/2_floorplan.def

# ------------------------------------------------------------------------------
# Global placement, with the scan chains stitched after a first pass
# ------------------------------------------------------------------------------
# Placement buffers the ports. The buffer of each scan output of the top's
# own chains (32 on) then gives way to a gate that holds the port at 0 while
# test_mode is 0; the tiles' chains come gated from the tiles.
$(GEMM_STAMPS)/place_global.sha: $(GEMM_RESULTS)/2_floorplan.def $(GEMM_CONFIG) \
		$(addprefix $(PROJECT_ROOT)/flow/lamphun_gemm/,scan_stitch.tcl scan_chains.tcl place_report.tcl) \
		$(addprefix $(PROJECT_ROOT)/flow/,scan_out_gates.tcl scan_gate.tcl) FORCE
	$(gemm_stamp)

# The spare stage writes 3_3_place_gp.odb again from this placement, so its
# stamp goes and it runs again even where its inputs come out the same.
$(GEMM_RESULTS)/3_3_place_gp_logic.def: $(GEMM_STAMPS)/place_global.sha
	$(GEMM_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(GEMM_REPORTS)
	GATE_ODB_IN=$(GEMM_RESULTS)/3_3_place_gp.odb GATE_ODB_OUT=$(GEMM_RESULTS)/3_3_place_gp_logic.odb \
	GATE_DEF_OUT=$@ GATE_FIRST_CHAIN=32 \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/scan_out_gates.tcl > $(GEMM_REPORTS)/scan_out_gates.log 2>&1 \
		|| { tail -5 $(GEMM_REPORTS)/scan_out_gates.log; exit 1; }
	rm -f $(GEMM_RESULTS)/3_3_place_gp.odb $(GEMM_RESULTS)/3_3_place_gp.def
	rm -f $(GEMM_STAMPS)/spares.sha

# ------------------------------------------------------------------------------
# Spare cells: groups on their grid points, fixed before legalization
# ------------------------------------------------------------------------------
# flow/spares.tcl writes 3_3_place_gp.odb, which legalization reads, and a
# report of the groups. The west logic's groups join its region's group.
GEMM_SPARE_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,spares.tcl spare_plan.tcl)

$(GEMM_STAMPS)/spares.sha: $(GEMM_RESULTS)/3_3_place_gp_logic.def $(GEMM_SPARE_SCRIPTS) FORCE
	$(gemm_stamp)

$(GEMM_RESULTS)/3_3_place_gp.def: $(GEMM_STAMPS)/spares.sha
	mkdir -p $(GEMM_REPORTS)
	SPARE_ODB_IN=$(GEMM_RESULTS)/3_3_place_gp_logic.odb SPARE_ODB_OUT=$(GEMM_RESULTS)/3_3_place_gp.odb \
	SPARE_DEF_OUT=$@ SPARE_REPORT=$(GEMM_REPORTS)/spares.rpt \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/spares.tcl > $(GEMM_REPORTS)/spares.log 2>&1 \
		|| { tail -5 $(GEMM_REPORTS)/spares.log; exit 1; }

gemm-place-global: $(GEMM_RESULTS)/3_3_place_gp.def

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------
$(GEMM_STAMPS)/place.sha: $(GEMM_RESULTS)/3_3_place_gp.def $(GEMM_CONFIG) \
		$(addprefix $(PROJECT_ROOT)/flow/lamphun_gemm/,scan_layers.tcl place_repair.tcl) FORCE
	$(gemm_stamp)

$(GEMM_RESULTS)/3_place.def: $(GEMM_STAMPS)/place.sha
	$(GEMM_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call GEMM_WRITE_DEF,$(GEMM_RESULTS)/3_place.odb,$@)

gemm-place: $(GEMM_RESULTS)/3_place.def

# ------------------------------------------------------------------------------
# Clock tree, with the macros on their early branch
# ------------------------------------------------------------------------------
$(GEMM_STAMPS)/cts.sha: $(GEMM_RESULTS)/3_place.def $(GEMM_CONFIG) $(TILE_LEAD) \
		$(addprefix $(PROJECT_ROOT)/flow/lamphun_gemm/,cts_pre.tcl cts_post.tcl tile_clock.tcl macro_clock.tcl \
		scan_order.tcl scan_chains.tcl) $(addprefix $(PROJECT_ROOT)/flow/,scan_tree.tcl spare_plan.tcl scan_gate.tcl) FORCE
	$(gemm_stamp)

$(GEMM_RESULTS)/4_1_cts.def: $(GEMM_STAMPS)/cts.sha
	$(GEMM_ORFS) do-4_1_cts do-4_cts

gemm-cts: $(GEMM_RESULTS)/4_1_cts.def

# ------------------------------------------------------------------------------
# Global route, with repair on the routes
# ------------------------------------------------------------------------------
$(GEMM_STAMPS)/grt.sha: $(GEMM_RESULTS)/4_1_cts.def $(GEMM_CONFIG) $(TILE_LEAD) \
		$(addprefix $(PROJECT_ROOT)/flow/lamphun_gemm/,grt_post.tcl tile_clock.tcl) $(GEMM_LAYOUT_GRT_TCL) FORCE
	$(gemm_stamp)

$(GEMM_RESULTS)/5_1_grt.def: $(GEMM_STAMPS)/grt.sha
	$(GEMM_ORFS) do-5_1_grt
	$(call GEMM_WRITE_DEF,$(GEMM_RESULTS)/5_1_grt.odb,$@)

gemm-grt: $(GEMM_RESULTS)/5_1_grt.def

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
$(GEMM_STAMPS)/route.sha: $(GEMM_RESULTS)/5_1_grt.def $(GEMM_CONFIG) FORCE
	$(gemm_stamp)

$(GEMM_RESULTS)/5_2_route.def: $(GEMM_STAMPS)/route.sha
	$(GEMM_ORFS) do-5_2_route
	$(call GEMM_WRITE_DEF,$(GEMM_RESULTS)/5_2_route.odb,$@)

gemm-route: $(GEMM_RESULTS)/5_2_route.def

# ------------------------------------------------------------------------------
# Fill, the final database and GDS
# ------------------------------------------------------------------------------
# The final report writes 6_final.odb, .def, .v and the extracted .spef;
# the stream merges the tile's GDS.
$(GEMM_STAMPS)/final.sha: $(GEMM_RESULTS)/5_2_route.def $(GEMM_CONFIG) \
		$(PROJECT_ROOT)/flow/lamphun_gemm/tile_clock_final.tcl FORCE
	$(gemm_stamp)

$(GEMM_RESULTS)/6_final.def: $(GEMM_STAMPS)/final.sha
	$(GEMM_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

gemm-final: $(GEMM_RESULTS)/6_final.def

$(GEMM_RESULTS)/6_final.gds: $(GEMM_RESULTS)/6_final.def
	$(GEMM_ORFS) do-gds

# List of the spare cells for a metal-only fix: name, cell, place, clock
$(GEMM_RESULTS)/spares.csv: $(GEMM_RESULTS)/6_final.def $(GEMM_SPARE_SCRIPTS) $(PROJECT_ROOT)/flow/spare_list.tcl
	SPARE_ODB=$(GEMM_RESULTS)/6_final.odb SPARE_LIST=$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/spare_list.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

gemm-spare-list: $(GEMM_RESULTS)/spares.csv

gemm-gds: $(GEMM_RESULTS)/6_final.gds $(GEMM_RESULTS)/spares.csv

# ------------------------------------------------------------------------------
# Picture, floorplan check and early sign-off
# ------------------------------------------------------------------------------
GEMM_PICTURE_DEF ?= $(GEMM_RESULTS)/3_place.def
GEMM_PICTURE_SPARE_LABELS ?= 1

gemm-picture: $(GEMM_PICTURE_DEF)
	mkdir -p $(GEMM_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS='$(GEMM_LEFS)' PICTURE_SPARE_LABELS=$(GEMM_PICTURE_SPARE_LABELS) \
	PICTURE_PNG=$(GEMM_REPORTS)/lamphun_gemm.png PICTURE_GRID_PNG=$(GEMM_REPORTS)/lamphun_gemm_grid.png \
	openroad -no_init -no_splash -gui $(PROJECT_ROOT)/flow/lamphun_gemm/picture.tcl > $(GEMM_REPORTS)/picture.log 2>&1

# The global router's congestion report over the blocks' outlines
GEMM_CONGESTION_PNG ?= $(GEMM_REPORTS)/lamphun_gemm_congestion.png

gemm-congestion-picture: $(GEMM_RESULTS)/5_1_grt.def
	klayout -zz -r $(PROJECT_ROOT)/scripts/congestion_picture.py -rd def=$< \
		-rd lefs='$(filter-out %asap7_tech_1x_201209.lef %_1x_220121a.lef,$(GEMM_LEFS))' \
		-rd report=$(GEMM_REPORTS)/congestion.rpt -rd png=$(GEMM_CONGESTION_PNG)

# Standard-cell density of the placed top, in 5 um bins
GEMM_DENSITY_PNG ?= $(GEMM_REPORTS)/lamphun_gemm_density.png

gemm-density-picture: $(GEMM_RESULTS)/3_place.def
	mkdir -p $(GEMM_REPORTS)
	klayout -zz -r $(PROJECT_ROOT)/scripts/density_picture.py -rd def=$< \
		-rd lefs='$(GEMM_LEFS)' -rd png=$(GEMM_DENSITY_PNG)

gemm-check: $(GEMM_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_LEFS='$(GEMM_LEFS)' CHECK_CONFIG=$(GEMM_CONFIG) \
	openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Bump sources for the [power] table of signoff/lamphun_gemm.toml
gemm-bumps: $(GEMM_RESULTS)/3_place.def
	BUMPS_DEF=$< BUMPS_LEFS='$(GEMM_LEFS)' \
	openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/lamphun_gemm/bumps.tcl | grep -v '^\['

# GEMM_SIGNOFF_OUT moves sign-off's report folder out of build/signoff.
gemm-early: $(GEMM_RESULTS)/3_place.def
	cd $(PROJECT_ROOT) && signoff run signoff/lamphun_gemm.toml --early $< $(if $(GEMM_SIGNOFF_OUT),--out $(GEMM_SIGNOFF_OUT))

# ------------------------------------------------------------------------------
# Slack of each mode at each corner, as sign-off reads the SDC
# ------------------------------------------------------------------------------
GEMM_TIMING_STAGE ?= 3_place
GEMM_TIMING_SPEF  ?=
GEMM_LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
gemm_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(GEMM_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(GEMM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(GEMM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
GEMM_SLOW_LIBS = $(call gemm_cell_libs,SS) $(SRAM_LIBS) $(TILE_SLOW_LIB)
GEMM_FAST_LIBS = $(call gemm_cell_libs,FF) $(SRAM_LIBS) $(TILE_FAST_LIB)

gemm-timing: $(GEMM_RESULTS)/$(GEMM_TIMING_STAGE).odb
	mkdir -p $(GEMM_REPORTS)
	for corner in slow fast; do \
	  for mode in func shift; do \
	    libs='$(GEMM_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(GEMM_FAST_LIBS)'; \
	    env -u FLOW_TEST_PORTS_FREE TIMING_ODB=$< TIMING_LIBS="$$libs" TIMING_SPEF=$(GEMM_TIMING_SPEF) \
	      TIMING_SDC=$(PROJECT_ROOT)/constraints/lamphun_gemm.$$mode.sdc \
	      TIMING_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	      TIMING_REPORT=$(GEMM_REPORTS)/$(GEMM_TIMING_STAGE)_$${mode}_$${corner}.rpt \
	      $(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_gemm/timing_report.tcl \
	      > $(GEMM_REPORTS)/$(GEMM_TIMING_STAGE)_$${mode}_$${corner}.log 2>&1 || exit 1; \
	    echo "$$mode $$corner: `grep -m1 '^worst slack max' $(GEMM_REPORTS)/$(GEMM_TIMING_STAGE)_$${mode}_$${corner}.rpt`"; \
	  done; \
	done

gemm-clean:
	rm -rf $(GEMM_BUILD)

FORCE:
