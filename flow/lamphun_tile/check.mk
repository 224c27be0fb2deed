# ==============================================================================
# check.mk : checks of the tile layout after global placement, of its
#            operation-code copies and of its clock tree
# ==============================================================================

ifndef TILE_RESULTS
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/rules.mk
endif

TILE_CHECK_ODB ?= $(TILE_RESULTS)/3_3_place_gp.odb
TILE_CHECK_SDC ?= $(TILE_SDC)
TILE_CHECK_LOG ?= $(TILE_REPORTS)/flow_check.log

.PHONY: tile-flow-check

# The SDC is read in functional mode, so the setting that frees the test
# ports for the layout flow is cleared first. TILE_CHECK_ODB and
# TILE_CHECK_SDC point the check at another stage or constraint file.
tile-flow-check: $(TILE_RESULTS)/3_3_place_gp.def
	@mkdir -p $(TILE_REPORTS)
	@echo "tile-flow-check: $(notdir $(TILE_CHECK_ODB)) against $(notdir $(TILE_CHECK_SDC)), log in $(TILE_CHECK_LOG)"
	@unset FLOW_TEST_PORTS_FREE; \
	LAYOUT_ODB=$(TILE_CHECK_ODB) LAYOUT_SDC=$(TILE_CHECK_SDC) \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_tile/flow_check.tcl > $(TILE_CHECK_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(FINDING|Warning:|flow_check.tcl:)' $(TILE_CHECK_LOG); \
	grep -q '^flow_check.tcl: 0 findings' $(TILE_CHECK_LOG) && exit $$status; \
	echo "tile-flow-check: failed, log in $(TILE_CHECK_LOG)"; exit 1

# ------------------------------------------------------------------------------
# Operation-code copies of the accumulate stage
# ------------------------------------------------------------------------------
# The tile holds op_accumulate once a row as well (op_accumulate_row, 8 x 2
# flops). They equal op_accumulate from reset on, so a synthesis that may
# join equal registers folds them into one that drives all 40 cells.
# tile-opcode-check counts them in a netlist, OPCODE_NETLIST (the tile's
# synthesis by default); the floorplan check's rule opcode_copies counts them
# in the layout.
PYTHON         ?= python3
OPCODE_NETLIST ?= $(TILE_BUILD)/synth.v

.PHONY: tile-opcode-check tile-opcode-fault tile-opcode-def-fault

tile-opcode-check: $(OPCODE_NETLIST)
	$(PYTHON) $(PROJECT_ROOT)/scripts/count_opcode.py $<

# Each check seen to fail. tile-opcode-fault synthesizes the tile as
# tile-synth does, but with equal registers free to join: without
# the setting that keeps every register (no_keep_registers), and with the
# synthesis defaults, which join equal registers freely (free_policy). The netlist check must
# fail on each for missing row copies and exit 1; exit 2 (no netlist, nothing
# to count) is no catch.
OPCODE_FAULT_BUILD ?= $(PROJECT_ROOT)/build/opcode_fault
OPCODE_FAULTS      := no_keep_registers free_policy
OPCODE_FAULT_no_keep_registers := SYNTH_REGISTER_POLICY=keep SYNTH_KEEP_REGISTERS=0
OPCODE_FAULT_free_policy       := SYNTH_REGISTER_POLICY=free SYNTH_KEEP_REGISTERS=0

$(OPCODE_FAULT_BUILD)/%/synth.v: $(TILE_RTL) $(TILE_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	@test -n "$(OPCODE_FAULT_$*)" || { echo "tile-opcode-fault: no fault $*"; exit 1; }
	mkdir -p $(@D)
	SYNTH_KEEP_MODULES='$(TILE_KEEP_MODULES)' $(TILE_SYNTH_SETTINGS) $(OPCODE_FAULT_$*) \
	$(SYNTHESIZE) lamphun_tile $(@D) $(TILE_SDC) $(TILE_RTL) > $(@D)/synth.log 2>&1 \
		|| { tail -5 $(@D)/synth.log; exit 1; }

tile-opcode-fault: $(foreach fault,$(OPCODE_FAULTS),$(OPCODE_FAULT_BUILD)/$(fault)/synth.v)
	@missed=0; \
	for fault in $(OPCODE_FAULTS); do \
		log=$(OPCODE_FAULT_BUILD)/$$fault/count_opcode.log; \
		$(PYTHON) $(PROJECT_ROOT)/scripts/count_opcode.py $(OPCODE_FAULT_BUILD)/$$fault/synth.v > $$log 2>&1; \
		status=$$?; \
		cat $$log; \
		if [ $$status -eq 1 ] && grep -Eq '^FAIL  opcode_copies +([0-9]|1[0-5]) of 16 row copies' $$log; then \
			echo "caught: $$fault, row copies joined in synthesis"; \
		else \
			echo "MISSED: $$fault, the netlist check did not fail for missing row copies (exit $$status), log in $$log"; \
			missed=1; \
		fi; \
	done; \
	exit $$missed

# tile-opcode-def-fault takes the row copies out of a tile layout,
# OPCODE_FAULT_DEF (the routed tile by default): their components and their
# pins on the nets go, so that the rows' cells are left undriven. The
# floorplan check on that copy must fail opcode_copies. The DEF is no
# prerequisite, so that the target never starts a layout run.
OPCODE_FAULT_DEF ?= $(TILE_RESULTS)/6_final.def
OPCODE_FAULT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

tile-opcode-def-fault:
	@test -f $(OPCODE_FAULT_DEF) || { echo "MISSED: no layout $(OPCODE_FAULT_DEF)"; exit 1; }
	mkdir -p $(OPCODE_FAULT_BUILD)
	awk 'NR == FNR { \
			if (/^COMPONENTS /) c = 1; else if (/^END COMPONENTS/) c = 0; \
			else if (c && /^ *- op_accumulate_row\\\[/) gone++; \
			next } \
		/^COMPONENTS / { in_c = 1; sub(/[0-9]+/, $$2 - gone) } \
		/^END COMPONENTS/ { in_c = 0 } \
		in_c && /^ *- op_accumulate_row\\\[/ { skip = 1 } \
		skip { if (/;[ \t]*$$/) skip = 0; next } \
		/^NETS / { in_n = 1 } \
		/^END NETS/ { in_n = 0 } \
		in_n { gsub(/\( op_accumulate_row\\\[[0-9]+\\\]\\\[[0-9]+\\\][^ ]* [A-Za-z0-9_]+ \)/, "") } \
		{ print }' $(OPCODE_FAULT_DEF) $(OPCODE_FAULT_DEF) > $(OPCODE_FAULT_BUILD)/copies_removed.def
	@left=$$(grep -c 'op_accumulate_row' $(OPCODE_FAULT_BUILD)/copies_removed.def); \
	test "$$left" -eq 0 || { echo "MISSED: $$left lines still name op_accumulate_row in copies_removed.def"; exit 1; }
	@log=$(OPCODE_FAULT_BUILD)/copies_removed.log; \
	CHECK_DEF=$(OPCODE_FAULT_BUILD)/copies_removed.def CHECK_LEFS='$(OPCODE_FAULT_LEFS)' CHECK_CONFIG=$(TILE_CONFIG) \
	openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) +opcode_copies' $$log; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL  opcode_copies +([0-9]|1[0-5]) of 16 row copies' $$log && \
		grep -Eq '^check_floorplan: [0-9]+ rule\(s\) failed' $$log; then \
		echo "caught: row copies removed from $(notdir $(OPCODE_FAULT_DEF))"; \
	else \
		echo "MISSED: the floorplan check did not fail opcode_copies for missing row copies (exit $$status), log in $$log"; \
		exit 1; \
	fi

# ------------------------------------------------------------------------------
# Picture of the routed tile
# ------------------------------------------------------------------------------
TILE_PICTURE_DEF ?= $(TILE_RESULTS)/6_final.def

.PHONY: tile-picture

tile-picture:
	@test -f $(TILE_PICTURE_DEF) || { echo "tile-picture: no layout $(TILE_PICTURE_DEF)"; exit 1; }
	mkdir -p $(TILE_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_PICTURE_DEF) PICTURE_LEFS='$(TILE_FLOORPLAN_LEFS)' \
	PICTURE_PNG=$(TILE_REPORTS)/lamphun_tile.png PICTURE_GRID_PNG=$(TILE_REPORTS)/lamphun_tile_grid.png \
	openroad -no_init -no_splash -gui $(PROJECT_ROOT)/flow/lamphun_gemm/picture.tcl > $(TILE_REPORTS)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------
# One session a corner: the tree and arrivals at SS, FF and TT, and power at
# TT at both grades. TILE_CLOCK_RESULTS and TILE_CLOCK_VIEWS point the report
# at another build, which it only reads. The layout is no prerequisite, so
# that the target never starts a layout run. The workload power reads
# sign-off's activity of each grade, on 6_final alone, since the activity
# names the routed netlist; an empty TILE_CLOCK_ACTIVITY_1067 leaves it out.
STAGE                ?= 6_final
TILE_CLOCK_RESULTS   ?= $(TILE_RESULTS)
TILE_CLOCK_VIEWS     ?= $(TILE_VIEWS)
TILE_CLOCK_DIR       ?= $(TILE_REPORTS)/clock
TILE_CLOCK_SIGNOFF   ?= $(PROJECT_ROOT)/build/signoff
TILE_CLOCK_ACTIVITY_1067 ?= $(TILE_CLOCK_SIGNOFF)/lamphun_tile/activity/activity.tcl
TILE_CLOCK_ACTIVITY_1200 ?= $(TILE_CLOCK_SIGNOFF)/lamphun_tile_1200/activity/activity.tcl

TILE_CLOCK_PARASITICS_4_cts   = placement
TILE_CLOCK_PARASITICS_5_1_grt = global_routing
TILE_CLOCK_PARASITICS_6_final = $(TILE_CLOCK_RESULTS)/6_final.spef
TILE_CLOCK_WORKLOAD = $(if $(and $(filter 6_final,$(STAGE)),$(TILE_CLOCK_ACTIVITY_1067)),1)

# $(call tile_clock_session,NAME,CORNER,GRADE,ACTIVITY)
tile_clock_session = LAMPHUN_GRADE=$(3) CLOCK_CORNER=$(2) CLOCK_ACTIVITY=$(4) \
	LAYOUT_ODB=$(TILE_CLOCK_RESULTS)/$(STAGE).odb LAYOUT_SDC=$(TILE_SDC) \
	LAYOUT_PARASITICS=$(TILE_CLOCK_PARASITICS_$(STAGE)) REPORT_FILE=$(TILE_CLOCK_DIR)/$(STAGE)_$(1).rpt \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_tile/clock_report.tcl > $(TILE_CLOCK_DIR)/$(STAGE)_$(1).log 2>&1 \
		|| { tail -5 $(TILE_CLOCK_DIR)/$(STAGE)_$(1).log; exit 1; }

.PHONY: tile-clock-report tile-clock-reports tile-clock-lead-fault

tile-clock-report:
	@test -n "$(TILE_CLOCK_PARASITICS_$(STAGE))" || { echo "tile-clock-report: no parasitics for stage $(STAGE)"; exit 1; }
	@test -f $(TILE_CLOCK_RESULTS)/$(STAGE).odb || { echo "tile-clock-report: no layout $(TILE_CLOCK_RESULTS)/$(STAGE).odb"; exit 1; }
	mkdir -p $(TILE_CLOCK_DIR)
	$(call tile_clock_session,slow,slow,1200,)
	$(call tile_clock_session,fast,fast,1200,)
	$(call tile_clock_session,typ_1067,typ,1067,)
	$(call tile_clock_session,typ_1200,typ,1200,)
	$(if $(TILE_CLOCK_WORKLOAD),$(call tile_clock_session,work_1067,typ,1067,$(TILE_CLOCK_ACTIVITY_1067)))
	$(if $(TILE_CLOCK_WORKLOAD),$(call tile_clock_session,work_1200,typ,1200,$(TILE_CLOCK_ACTIVITY_1200)))
	$(PYTHON) $(PROJECT_ROOT)/scripts/clock_table.py --dir $(TILE_CLOCK_DIR) --stage $(STAGE) \
		$(if $(TILE_CLOCK_WORKLOAD),--workload) \
		$(if $(filter 6_final,$(STAGE)),--lead-slow $(TILE_CLOCK_VIEWS)/lamphun_tile_lead_slow.txt \
			--lead-fast $(TILE_CLOCK_VIEWS)/lamphun_tile_lead_fast.txt) \
		> $(TILE_CLOCK_DIR)/$(STAGE)_clock.rpt; \
		status=$$?; cat $(TILE_CLOCK_DIR)/$(STAGE)_clock.rpt; exit $$status

tile-clock-reports:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile tile-clock-report STAGE=4_cts
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile tile-clock-report STAGE=6_final

# Seen to fail: the placed tree's SS and FF reports against the lead of the
# extracted layout must fail the comparison with the lead.
tile-clock-lead-fault:
	@test -f $(TILE_CLOCK_DIR)/4_cts_slow.rpt || { echo "MISSED: no 4_cts reports, run make tile-clock-report STAGE=4_cts"; exit 1; }
	@log=$(TILE_CLOCK_DIR)/lead_fault.log; \
	$(PYTHON) $(PROJECT_ROOT)/scripts/clock_table.py --dir $(TILE_CLOCK_DIR) --stage 4_cts \
		--lead-slow $(TILE_CLOCK_VIEWS)/lamphun_tile_lead_slow.txt \
		--lead-fast $(TILE_CLOCK_VIEWS)/lamphun_tile_lead_fast.txt > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) insertion' $$log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL insertion at SS' $$log; then \
		echo "caught: 4_cts insertion against the extracted lead"; \
	else \
		echo "MISSED: the lead comparison did not fail (exit $$status), log in $$log"; exit 1; \
	fi
