# ==============================================================================
# check.mk : checks of the tile layout after global placement and of its
#            operation-code copies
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
