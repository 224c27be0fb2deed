# ==============================================================================
# shift.mk : scan shift power and static IR drop of both levels
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

ifndef LAYOUT_SCRIPT
include $(PROJECT_ROOT)/tools/tools.mk
endif

SHIFT_BUILD   ?= $(PROJECT_ROOT)/build/shift
SHIFT_STA     ?= sta
SHIFT_PDN     ?= openroad
SHIFT_THREADS ?= 8
SHIFT_CHECK    = $(PYTHON) $(PROJECT_ROOT)/scripts/shift_check.py
comma         := ,

.PHONY: shift-power shift-ir shift-faults

# ------------------------------------------------------------------------------
# Layouts, extraction and sign-off runs
# ------------------------------------------------------------------------------
# The netlists and their SAIF come from tools/sim.mk (SHIFT_TILE_NETLIST,
# SHIFT_GEMM_NETLIST, SHIFT_BLOCK_NETLIST). Parasitics, the functional
# activity and the figures compared are those of each level's sign-off run
# at the grade SHIFT_GRADE; the other grade's report gives its power alone.
SHIFT_GRADE        ?= 1067
shift_config        = lamphun_$(1)$(if $(filter 1067,$(2)),,_$(2))
SHIFT_SIGNOFF      ?= $(PROJECT_ROOT)/build/signoff
SHIFT_TILE_SIGNOFF ?= $(SHIFT_SIGNOFF)/$(call shift_config,tile,$(SHIFT_GRADE))
SHIFT_GEMM_SIGNOFF ?= $(SHIFT_SIGNOFF)/$(call shift_config,gemm,$(SHIFT_GRADE))
SHIFT_TILE_REPORTS ?= $(SHIFT_SIGNOFF)/lamphun_tile/report.json $(SHIFT_SIGNOFF)/lamphun_tile_1200/report.json
SHIFT_GEMM_REPORTS ?= $(SHIFT_SIGNOFF)/lamphun_gemm/report.json $(SHIFT_SIGNOFF)/lamphun_gemm_1200/report.json

SHIFT_TILE_DEF       ?= $(dir $(SHIFT_TILE_NETLIST))6_final.def
SHIFT_GEMM_DEF       ?= $(dir $(SHIFT_GEMM_NETLIST))6_final.def
SHIFT_BLOCK_LEF      ?= $(PROJECT_ROOT)/build/lamphun_tile/views/lamphun_tile.lef
SHIFT_TILE_SPEF      ?= $(SHIFT_TILE_SIGNOFF)/parasitics/TT.spef
SHIFT_GEMM_SPEF      ?= $(SHIFT_GEMM_SIGNOFF)/parasitics/TT.spef
SHIFT_TILE_FUNC_ACTIVITY ?= $(SHIFT_TILE_SIGNOFF)/activity/activity.tcl
SHIFT_GEMM_FUNC_ACTIVITY ?= $(SHIFT_GEMM_SIGNOFF)/activity/activity.tcl
SHIFT_TILE_ACTIVITY  ?= $(SHIFT_BUILD)/tile/shift_activity.tcl
SHIFT_GEMM_ACTIVITY  ?= $(SHIFT_BUILD)/gemm/shift_activity.tcl

# Functional clocks of the grade, as sign-off's workload runs them
SHIFT_FUNC_CORE_NS ?= $(if $(filter 1200,$(SHIFT_GRADE)),0.833,0.937)
SHIFT_FUNC_CFG_NS  ?= 2.5

# ------------------------------------------------------------------------------
# Libraries and LEFs at the typical corner
# ------------------------------------------------------------------------------
SHIFT_NLDM  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SHIFT_LEF   := $(FLOW_HOME)/platforms/asap7/lef
SHIFT_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(SHIFT_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
	$(SHIFT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(SHIFT_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SHIFT_MACROS     := fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x21
SHIFT_MACRO_LIBS  = $(foreach macro,$(SHIFT_MACROS),$(SHIFT_NLDM)/$(macro).lib)
SHIFT_TILE_LEFS   = $(SHIFT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(SHIFT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SHIFT_GEMM_LEFS   = $(SHIFT_TILE_LEFS) $(foreach macro,$(SHIFT_MACROS),$(SHIFT_LEF)/$(macro).lef) $(SHIFT_BLOCK_LEF)

# Sign-off's added macro power and the grid's resistances
SHIFT_MACRO_LIMITS ?= $(PROJECT_ROOT)/signoff/$(call shift_config,gemm,$(SHIFT_GRADE)).limits.toml
SHIFT_RC_SCRIPT    ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
SHIFT_UPPER_RC     ?= M8 8.4e-3 M9 8.9e-3
SHIFT_VOLTS        ?= 0.7
SHIFT_SOURCE_UM    ?= 2.0

# Inputs recorded with their checksums; the record is rewritten only when
# one's content changes, so a new layout or run redoes what reads it.
# $(call shift_inputs,RECORD,FILES)
define shift_inputs
	@mkdir -p $(dir $(1))
	@for file in $(2); do \
	  test -f $$file || { echo "$(notdir $(patsubst %/,%,$(dir $(1)))): no input $$file"; exit 1; }; \
	done
	@sha256sum $(2) > $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

# ------------------------------------------------------------------------------
# Activity of the shift simulation as net commands
# ------------------------------------------------------------------------------
$(SHIFT_BUILD)/tile/shift_activity.tcl: $(SHIFT_TILE_SAIF)
$(SHIFT_BUILD)/gemm/shift_activity.tcl: $(SHIFT_GEMM_SAIF)
$(SHIFT_BUILD)/%/shift_activity.tcl: $(PROJECT_ROOT)/scripts/saif_activity.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/scripts/saif_activity.py --saif $(filter %.saif,$^) --from-ns $(SHIFT_PERIOD) \
		--period $(SHIFT_PERIOD) --out $@ | tee $(@D)/shift_activity.log

# ------------------------------------------------------------------------------
# Power by instance
# ------------------------------------------------------------------------------
# $(call shift_power_run,OUT,NETLIST,SPEF,ACTIVITY,CLOCKS,EXTRA)
define shift_power_run
	env POWER_LIBS='$(SHIFT_CELL_LIBS) $(SHIFT_MACRO_LIBS)' POWER_NETLIST=$(2) POWER_SPEF=$(3) \
	  POWER_ACTIVITY=$(4) POWER_CLOCKS='$(5)' POWER_OUT=$(1) $(6) \
	  $(SHIFT_STA) -no_splash -threads $(SHIFT_THREADS) -exit $(PROJECT_ROOT)/scripts/shift_power.tcl > $(1)/power.log 2>&1 \
	  || { grep -i -m5 'error' $(1)/power.log; exit 1; }
	@grep '^shift_power: \(total_mw\|annotated_pct\|flop_toggle_pct\)' $(1)/power.log
endef

SHIFT_POWER_SCRIPT = $(PROJECT_ROOT)/scripts/shift_power.tcl
SHIFT_GEMM_MACRO_MW = $(shell $(SHIFT_CHECK) macros --limits $(SHIFT_MACRO_LIMITS))
SHIFT_GEMM_BLOCK    = POWER_TOP=lamphun_gemm POWER_BLOCK_NETLIST=$(SHIFT_BLOCK_NETLIST) POWER_BLOCK_SPEF=$(SHIFT_TILE_SPEF) \
	POWER_MACRO_MW='$(SHIFT_GEMM_MACRO_MW)'

$(SHIFT_BUILD)/%/inputs: FORCE
	$(call shift_inputs,$@,$(SHIFT_INPUTS_$*))

SHIFT_INPUTS_tile/shift = $(SHIFT_TILE_NETLIST) $(SHIFT_TILE_SPEF) $(SHIFT_TILE_ACTIVITY)
SHIFT_INPUTS_tile/func  = $(SHIFT_TILE_NETLIST) $(SHIFT_TILE_SPEF) $(SHIFT_TILE_FUNC_ACTIVITY)
SHIFT_INPUTS_gemm/shift = $(SHIFT_GEMM_NETLIST) $(SHIFT_GEMM_SPEF) $(SHIFT_GEMM_ACTIVITY) $(SHIFT_BLOCK_NETLIST) \
	$(SHIFT_TILE_SPEF) $(SHIFT_MACRO_LIMITS)
SHIFT_INPUTS_gemm/func  = $(SHIFT_GEMM_NETLIST) $(SHIFT_GEMM_SPEF) $(SHIFT_GEMM_FUNC_ACTIVITY) $(SHIFT_BLOCK_NETLIST) \
	$(SHIFT_TILE_SPEF) $(SHIFT_MACRO_LIMITS)

$(SHIFT_BUILD)/tile/shift/summary.txt: $(SHIFT_BUILD)/tile/shift/inputs $(SHIFT_POWER_SCRIPT)
	$(call shift_power_run,$(@D),$(SHIFT_TILE_NETLIST),$(SHIFT_TILE_SPEF),$(SHIFT_TILE_ACTIVITY),\
	  core_clk $(SHIFT_PERIOD),POWER_TOP=lamphun_tile)

$(SHIFT_BUILD)/tile/func/summary.txt: $(SHIFT_BUILD)/tile/func/inputs $(SHIFT_POWER_SCRIPT)
	$(call shift_power_run,$(@D),$(SHIFT_TILE_NETLIST),$(SHIFT_TILE_SPEF),$(SHIFT_TILE_FUNC_ACTIVITY),\
	  core_clk $(SHIFT_FUNC_CORE_NS),POWER_TOP=lamphun_tile)

# In shift each macro's added power follows its clock and chip enable.
$(SHIFT_BUILD)/gemm/shift/summary.txt: $(SHIFT_BUILD)/gemm/shift/inputs $(SHIFT_POWER_SCRIPT)
	$(call shift_power_run,$(@D),$(SHIFT_GEMM_NETLIST),$(SHIFT_GEMM_SPEF),$(SHIFT_GEMM_ACTIVITY),\
	  core_clk $(SHIFT_PERIOD) cfg_clk $(SHIFT_PERIOD),$(SHIFT_GEMM_BLOCK) POWER_MACRO_BASIS=access \
	  POWER_MACRO_RATE=$(shell awk 'BEGIN { print $(SHIFT_FUNC_CORE_NS) / $(SHIFT_PERIOD) }'))

# As in sign-off, each tile counts with its own functional run.
$(SHIFT_BUILD)/gemm/func/summary.txt: $(SHIFT_BUILD)/gemm/func/inputs $(SHIFT_BUILD)/tile/func/summary.txt $(SHIFT_POWER_SCRIPT)
	$(call shift_power_run,$(@D),$(SHIFT_GEMM_NETLIST),$(SHIFT_GEMM_SPEF),$(SHIFT_GEMM_FUNC_ACTIVITY),\
	  core_clk $(SHIFT_FUNC_CORE_NS) cfg_clk $(SHIFT_FUNC_CFG_NS),$(SHIFT_GEMM_BLOCK) POWER_MACRO_BASIS=full \
	  POWER_BLOCK_MW=$$(awk '$$1 == "total_mw" { print $$2 }' $(SHIFT_BUILD)/tile/func/summary.txt))

# The shift activity is rebuilt from the simulation only where it is the
# default; a named file is taken as it is.
$(SHIFT_BUILD)/tile/shift/inputs: $(filter $(SHIFT_BUILD)/%,$(SHIFT_TILE_ACTIVITY))
$(SHIFT_BUILD)/gemm/shift/inputs: $(filter $(SHIFT_BUILD)/%,$(SHIFT_GEMM_ACTIVITY))

shift-power: $(foreach level,tile gemm,$(foreach mode,shift func,$(SHIFT_BUILD)/$(level)/$(mode)/summary.txt))
	@$(SHIFT_CHECK) power --loads $(SHIFT_LOADS) --period $(SHIFT_PERIOD) \
	  --level tile,$(SHIFT_BUILD)/tile/shift/summary.txt,$(SHIFT_BUILD)/tile/func/summary.txt,$(SHIFT_BUILD)/tile/shift_activity.log,$(SHIFT_SIM_WORK)/tile/chains.log,$(subst $() ,$(comma),$(SHIFT_TILE_REPORTS)) \
	  --level top,$(SHIFT_BUILD)/gemm/shift/summary.txt,$(SHIFT_BUILD)/gemm/func/summary.txt,$(SHIFT_BUILD)/gemm/shift_activity.log,$(SHIFT_SIM_WORK)/gemm/chains.log,$(subst $() ,$(comma),$(SHIFT_GEMM_REPORTS))


# ------------------------------------------------------------------------------
# Static IR drop per level, mode and rail
# ------------------------------------------------------------------------------
# The top is fed at the bumps of its sign-off layout file, the tile over its
# own pins (its layout file names no sources).
$(SHIFT_BUILD)/%/sources.txt: $(PROJECT_ROOT)/signoff/lamphun_%.layout.toml $(PROJECT_ROOT)/scripts/shift_check.py
	mkdir -p $(@D)
	$(SHIFT_CHECK) sources --layout $< --out $@

shift_level = $(word 1,$(subst /, ,$(1)))
shift_mode  = $(word 2,$(subst /, ,$(1)))
shift_rail  = $(patsubst ir_%,%,$(word 3,$(subst /, ,$(1))))

SHIFT_DEF_tile  = $(SHIFT_TILE_DEF)
SHIFT_DEF_gemm  = $(SHIFT_GEMM_DEF)
SHIFT_LEFS_tile = $(SHIFT_TILE_LEFS)
SHIFT_LEFS_gemm = $(SHIFT_GEMM_LEFS)

$(SHIFT_BUILD)/%/summary.ir: $(SHIFT_BUILD)/%/ir.inputs $(PROJECT_ROOT)/scripts/shift_ir.tcl
	mkdir -p $(@D)
	env IR_LEFS='$(SHIFT_LEFS_$(call shift_level,$*))' IR_DEF=$(SHIFT_DEF_$(call shift_level,$*)) \
	  IR_WATTS=$(SHIFT_BUILD)/$(call shift_level,$*)/$(call shift_mode,$*)/instances.tsv \
	  IR_SOURCES=$(SHIFT_BUILD)/$(call shift_level,$*)/sources.txt IR_NETS=$(call shift_rail,$*) \
	  IR_VOLTS=$(SHIFT_VOLTS) IR_SOURCE_UM=$(SHIFT_SOURCE_UM) IR_RC_SCRIPT=$(SHIFT_RC_SCRIPT) \
	  IR_LAYER_RC='$(SHIFT_UPPER_RC)' IR_OUT=$(@D) \
	  $(SHIFT_PDN) -no_init -no_splash -threads 2 -exit $(PROJECT_ROOT)/scripts/shift_ir.tcl > $(@D)/ir.log 2>&1 \
	  || { grep -i -m5 'error' $(@D)/ir.log; exit 1; }
	mv $(@D)/summary.txt $@
	@grep '^drop' $@

.SECONDEXPANSION:
$(SHIFT_BUILD)/%/ir.inputs: $$(SHIFT_BUILD)/$$(call shift_level,$$*)/$$(call shift_mode,$$*)/summary.txt \
		$$(SHIFT_BUILD)/$$(call shift_level,$$*)/sources.txt FORCE
	$(call shift_inputs,$@,$(SHIFT_DEF_$(call shift_level,$*)) $(SHIFT_LEFS_$(call shift_level,$*)) $(SHIFT_RC_SCRIPT) \
	  $(SHIFT_BUILD)/$(call shift_level,$*)/$(call shift_mode,$*)/instances.tsv)

SHIFT_RAILS ?= VDD VSS
shift_ir_summaries = $(foreach rail,$(SHIFT_RAILS),$(SHIFT_BUILD)/$(1)/$(2)/ir_$(rail)/summary.ir)

# A ratio outside 0.8 to 1.25 passes only with a written reason:
# SHIFT_EXPLAINED = 'top:VDD=REASON' ...
SHIFT_EXPLAINED ?=
SHIFT_IR_TOTAL_PCT ?= 3.0

shift-ir: $(foreach level,tile gemm,$(foreach mode,shift func,$(call shift_ir_summaries,$(level),$(mode))))
	@$(SHIFT_CHECK) ir --total-pct $(SHIFT_IR_TOTAL_PCT) $(foreach reason,$(SHIFT_EXPLAINED),--explained '$(reason)') \
	  --level tile,$(SHIFT_TILE_SIGNOFF)/report.json,$(PROJECT_ROOT)/signoff/$(call shift_config,tile,$(SHIFT_GRADE)).limits.toml,$(subst $() ,:,$(call shift_ir_summaries,tile,func)),$(subst $() ,:,$(call shift_ir_summaries,tile,shift)) \
	  --level top,$(SHIFT_GEMM_SIGNOFF)/report.json,$(PROJECT_ROOT)/signoff/$(call shift_config,gemm,$(SHIFT_GRADE)).limits.toml,$(subst $() ,:,$(call shift_ir_summaries,gemm,func)),$(subst $() ,:,$(call shift_ir_summaries,gemm,shift))

# ------------------------------------------------------------------------------
# Each check seen to fail on a bad input
# ------------------------------------------------------------------------------
# Three runs, each expected to fail: the tile's power without its activity
# file, the tile's grid analysis on a layout whose supply nets have lost
# their wires, and the IR verdict on a sign-off report whose drops are
# doubled, which takes the ratio out of range.
SHIFT_FAULT_BUILD ?= $(PROJECT_ROOT)/build/shift_faults

shift-faults: $(SHIFT_BUILD)/tile/func/summary.txt
	@mkdir -p $(SHIFT_FAULT_BUILD)
	@rm -rf $(SHIFT_FAULT_BUILD)/activity $(SHIFT_FAULT_BUILD)/grid $(SHIFT_FAULT_BUILD)/ratio
	@echo "shift-faults: tile power without an activity file"
	@! $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile $(SHIFT_FAULT_BUILD)/activity/tile/shift/summary.txt \
	  SHIFT_BUILD=$(SHIFT_FAULT_BUILD)/activity SHIFT_TILE_ACTIVITY=$(SHIFT_FAULT_BUILD)/missing.tcl \
	  > $(SHIFT_FAULT_BUILD)/activity.log 2>&1 || { echo "  not caught"; exit 1; }
	@grep -m1 'no input' $(SHIFT_FAULT_BUILD)/activity.log | sed 's/^/  caught: /'
	@echo "shift-faults: tile grid analysis on a layout without supply wires"
	@mkdir -p $(SHIFT_FAULT_BUILD)/grid/tile/func
	@cp $(SHIFT_BUILD)/tile/func/summary.txt $(SHIFT_BUILD)/tile/func/instances.tsv $(SHIFT_FAULT_BUILD)/grid/tile/func/
	@awk '/^SPECIALNETS/ { strip = 1 } /^END SPECIALNETS/ { strip = 0 } \
	  strip && /^ *(\+ (ROUTED|FIXED|COVER)|NEW) / { next } strip && /^ *- / { sub(/ *;? *$$/, " ;") } { print }' \
	  $(SHIFT_TILE_DEF) > $(SHIFT_FAULT_BUILD)/no_grid.def
	@! $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile -o $(SHIFT_FAULT_BUILD)/grid/tile/func/summary.txt \
	  $(SHIFT_FAULT_BUILD)/grid/tile/func/ir_VDD/summary.ir \
	  SHIFT_BUILD=$(SHIFT_FAULT_BUILD)/grid SHIFT_TILE_DEF=$(SHIFT_FAULT_BUILD)/no_grid.def \
	  > $(SHIFT_FAULT_BUILD)/grid.log 2>&1 || { echo "  not caught"; exit 1; }
	@grep -m1 '^Error' $(SHIFT_FAULT_BUILD)/grid/tile/func/ir_VDD/ir.log | sed 's/^/  caught: /'
	@echo "shift-faults: IR verdict against a sign-off report with doubled drops"
	@mkdir -p $(SHIFT_FAULT_BUILD)/ratio
	@$(PYTHON) -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  [item.update(text=re.sub(r"^\s*([0-9.eE+-]+)", lambda m: str(2 * float(m.group(1))), item["text"])) \
	   for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SHIFT_TILE_SIGNOFF)/report.json $(SHIFT_FAULT_BUILD)/ratio/report.json
	@! $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile shift-ir \
	  SHIFT_TILE_SIGNOFF=$(SHIFT_FAULT_BUILD)/ratio \
	  SHIFT_TILE_SPEF=$(SHIFT_TILE_SPEF) SHIFT_TILE_FUNC_ACTIVITY=$(SHIFT_TILE_FUNC_ACTIVITY) \
	  > $(SHIFT_FAULT_BUILD)/ratio.log 2>&1 || { echo "  not caught"; exit 1; }
	@grep -m2 '^FAIL' $(SHIFT_FAULT_BUILD)/ratio.log | sed 's/^/  caught: /'
	@echo "shift-faults: PASS, 3 of 3 faults caught"

# Input records and source lists are kept, so that an unchanged run is not
# redone.
.PRECIOUS: $(SHIFT_BUILD)/%/inputs $(SHIFT_BUILD)/%/ir.inputs $(SHIFT_BUILD)/%/sources.txt

.PHONY: FORCE
FORCE:
