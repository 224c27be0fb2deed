# ==============================================================================
# equiv.mk : eqcheck of the tile and top netlists against RTL
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(TOOLS_DIR)/..)

EQCHECK       ?= eqcheck
EQUIV_THREADS ?= 4

# laypnr at the check's own thread count
EQUIV_LAYOUT_SCRIPT = $(LAYPNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit

# Standard cells as synthesis reads them, SS at all three Vt
EQUIV_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_NLDM)/asap7sc7p5t_, \
	SEQ_$(vt)_SS_nldm_220123.lib \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz))

# The rules of both levels are read after this file, so the prerequisites
# below spell out their paths.
EQUIV_TILE_BUILD   = $(PROJECT_ROOT)/build/lamphun_tile
EQUIV_TILE_RESULTS = $(EQUIV_TILE_BUILD)/results/asap7/lamphun_tile/base
EQUIV_GEMM_BUILD   = $(or $(GEMM_BUILD),$(PROJECT_ROOT)/build/lamphun_gemm)

.PHONY: tile-equiv gemm-equiv tile-equiv-final gemm-equiv-final \
	tile-equiv-scan-out tile-equiv-final-scan-out gemm-equiv-final-scan-out

# ------------------------------------------------------------------------------
# Steps shared by both levels
# ------------------------------------------------------------------------------
# Synthesis again, with its inner stages written as hints for the proof. The
# same inputs give the same netlist byte for byte and -stages leaves it as it
# is, so the hints fit the flow's netlist. A difference is reported and the
# proof still runs, because hints only guide the search.
#   $(1) run folder, $(2) top, $(3) SDC, $(4) RTL, $(5) settings, $(6) flow netlist
define equiv_stages
	@mkdir -p $(1)/synthesis $(1)/inputs
	@echo "equiv: synthesis of $(2) with its stages, log in $(1)/synthesis.log"
	@$(5) SYNTH_THREADS=$(EQUIV_THREADS) EQUIV_STAGES=$(1)/inputs/stages \
	EQUIV_SYNTH_ARGS='$(2) $(1)/synthesis $(3) $(4)' \
	$(GATESYN) -e \
		'set argv $$::env(EQUIV_SYNTH_ARGS)' \
		'rename synthesize synthesize_netlist' \
		'proc synthesize {args} {synthesize_netlist {*}$$args -stages $$::env(EQUIV_STAGES)}' \
		'source $(TOOLS_DIR)/synth.tcl' > $(1)/synthesis.log 2>&1
	@cmp -s $(1)/synthesis/synth.v $(6) \
		|| echo "equiv: the netlist with stages differs from $(6), so the hints may not fit"
endef

# Reference: the RTL as one flat module of word-level cells
#   $(1) run folder, $(2) top, $(3) ref options, $(4) RTL
define equiv_reference
	@echo "equiv: reference of $(2), log in $(1)/reference.log"
	@$(GATESYN) ref --top $(2) $(addprefix --lib ,$(EQUIV_CELL_LIBS)) $(3) \
		--findings $(1)/inputs/reference.findings \
		-o $(1)/inputs/reference.v $(4) > $(1)/reference.log 2>&1
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop)\b' $(1)/inputs/reference.findings || true
endef

# eqcheck refuses a path through a link, so it starts in the real run folder.
# Exit 0 alone is a pass: 2 (no answer) fails like a difference.
define equiv_run
	@echo "equiv: eqcheck in $(1)"
	@cd "$$(readlink -f $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h 'Verdict' $(1)/eqcheck.out; \
	echo "equiv: eqcheck exit $$status, report in $(1)/report.json"; exit $$status
endef

# ------------------------------------------------------------------------------
# lamphun_tile: RTL against the netlist after global placement
# ------------------------------------------------------------------------------
# Scan flops are swapped and the chains stitched by then. scan_en is held at 0
# and scan_out comes off both sides, because the RTL ties it low.
TILE_EQUIV_DIR    = $(EQUIV_TILE_BUILD)/equiv
TILE_EQUIV_WALL_S ?= 300

tile-equiv: $(EQUIV_TILE_RESULTS)/3_3_place_gp.def
	rm -rf $(TILE_EQUIV_DIR)
	$(call equiv_stages,$(TILE_EQUIV_DIR),lamphun_tile,$(TILE_SDC),$(TILE_RTL),SYNTH_KEEP_MODULES='$(TILE_KEEP_MODULES)' $(TILE_SYNTH_SETTINGS),$(TILE_BUILD)/synth.v)
	$(call equiv_reference,$(TILE_EQUIV_DIR),lamphun_tile,--remove-port scan_out,$(TILE_RTL))
	@echo "equiv: netlist of 3_3_place_gp.odb and job file, log in $(TILE_EQUIV_DIR)/job.log"
	@EQUIV_DIR="$$(readlink -f $(TILE_EQUIV_DIR))" EQUIV_TOP=lamphun_tile \
	EQUIV_ODB=$(EQUIV_TILE_RESULTS)/3_3_place_gp.odb EQUIV_CUT_PORTS=scan_out \
	EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS='scan_en 0' \
	EQUIV_LIBS='$(EQUIV_CELL_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(TILE_EQUIV_WALL_S) \
	$(EQUIV_LAYOUT_SCRIPT) $(TOOLS_DIR)/equiv_job.tcl > $(TILE_EQUIV_DIR)/job.log 2>&1
	$(call equiv_run,$(TILE_EQUIV_DIR))

# The same netlist in functional mode: scan_en and test_mode are held at 0,
# and scan_out stays on both sides, where the gates at the chains' ends hold
# it at 0 as the RTL does. The run above leaves test_mode free. The control
# rule is off here, because it takes each chain's last flop, which reaches
# scan_out only through its gate, for a pulse on a port that the reference
# ties (control-hazard, exit 2); the run above keeps the rule on every
# other port.
TILE_EQUIV_SCAN_DIR = $(EQUIV_TILE_BUILD)/equiv_scan_out

tile-equiv-scan-out: $(EQUIV_TILE_RESULTS)/3_3_place_gp.def
	rm -rf $(TILE_EQUIV_SCAN_DIR)
	$(call equiv_stages,$(TILE_EQUIV_SCAN_DIR),lamphun_tile,$(TILE_SDC),$(TILE_RTL),SYNTH_KEEP_MODULES='$(TILE_KEEP_MODULES)' $(TILE_SYNTH_SETTINGS),$(TILE_BUILD)/synth.v)
	$(call equiv_reference,$(TILE_EQUIV_SCAN_DIR),lamphun_tile,,$(TILE_RTL))
	@echo "equiv: netlist of 3_3_place_gp.odb and job file, log in $(TILE_EQUIV_SCAN_DIR)/job.log"
	@EQUIV_DIR="$$(readlink -f $(TILE_EQUIV_SCAN_DIR))" EQUIV_TOP=lamphun_tile \
	EQUIV_ODB=$(EQUIV_TILE_RESULTS)/3_3_place_gp.odb \
	EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS='scan_en 0 test_mode 0' EQUIV_CONTROL_RULE=off \
	EQUIV_LIBS='$(EQUIV_CELL_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(TILE_EQUIV_WALL_S) \
	$(EQUIV_LAYOUT_SCRIPT) $(TOOLS_DIR)/equiv_job.tcl > $(TILE_EQUIV_SCAN_DIR)/job.log 2>&1
	$(call equiv_run,$(TILE_EQUIV_SCAN_DIR))

# ------------------------------------------------------------------------------
# lamphun_gemm: RTL against the synthesized netlist
# ------------------------------------------------------------------------------
# The tiles and SRAMs are compared at their pins as Liberty cells. The netlist
# holds no scan chains yet, so scan_out stays on both sides and scan_en is
# free. The reference reads exponent_entry past its end (an x there), so an x
# of the RTL may take any value. With two clocks the control rule is off, and
# glitches and crossings are not checked.
GEMM_EQUIV_DIR     = $(EQUIV_GEMM_BUILD)/equiv
GEMM_EQUIV_WALL_S ?= 600
GEMM_EQUIV_LIBS    = $(EQUIV_CELL_LIBS) $(SRAM_LIBS) $(TILE_SLOW_LIB)

gemm-equiv: $(EQUIV_GEMM_BUILD)/synth.v
	rm -rf $(GEMM_EQUIV_DIR)
	$(call equiv_stages,$(GEMM_EQUIV_DIR),lamphun_gemm,$(GEMM_SDC),$(GEMM_RTL),SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TILE_SLOW_LIB)',$(GEMM_BUILD)/synth.v)
	$(call equiv_reference,$(GEMM_EQUIV_DIR),lamphun_gemm,$(addprefix --lib ,$(SRAM_LIBS) $(TILE_SLOW_LIB)),$(GEMM_RTL))
	@echo "equiv: job file, log in $(GEMM_EQUIV_DIR)/job.log"
	@EQUIV_DIR="$$(readlink -f $(GEMM_EQUIV_DIR))" EQUIV_TOP=lamphun_gemm \
	EQUIV_NETLIST=$(GEMM_BUILD)/synth.v EQUIV_CLOCKS='core_clk cfg_clk' \
	EQUIV_GOLDEN_X=dont_care EQUIV_CONTROL_RULE=off \
	EQUIV_LIBS='$(GEMM_EQUIV_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(GEMM_EQUIV_WALL_S) \
	$(EQUIV_LAYOUT_SCRIPT) $(TOOLS_DIR)/equiv_job.tcl > $(GEMM_EQUIV_DIR)/job.log 2>&1
	$(call equiv_run,$(GEMM_EQUIV_DIR))

# ------------------------------------------------------------------------------
# Routed netlists, spare cells in, against the RTL
# ------------------------------------------------------------------------------
# The netlist of each level's 6_final.odb, with its scan chains and spare
# cells: scan_en is held at 0 and scan_out comes off both sides, because the
# RTL ties the chains low. The spare cells drive nothing. Each level's second
# run holds test_mode at 0 as well and keeps scan_out, which the gates at the
# chains' ends hold at 0, with the control rule off as in tile-equiv-scan-out
# (the top's runs have it off already for their two clocks). GEMM_EQUIV_STAGE
# names another stage of the top (3_place), for a check before routing.
TILE_EQUIV_FINAL_DIR      = $(EQUIV_TILE_BUILD)/equiv_final
TILE_EQUIV_FINAL_SCAN_DIR = $(EQUIV_TILE_BUILD)/equiv_final_scan_out
TILE_EQUIV_FINAL_WALL_S  ?= 600
GEMM_EQUIV_STAGE         ?= 6_final
GEMM_EQUIV_FINAL_DIR      = $(EQUIV_GEMM_BUILD)/equiv_$(subst 6_,,$(GEMM_EQUIV_STAGE))
GEMM_EQUIV_FINAL_SCAN_DIR = $(GEMM_EQUIV_FINAL_DIR)_scan_out
GEMM_EQUIV_FINAL_WALL_S  ?= 900

tile-equiv-final: $(EQUIV_TILE_RESULTS)/6_final.def
	rm -rf $(TILE_EQUIV_FINAL_DIR)
	$(call equiv_stages,$(TILE_EQUIV_FINAL_DIR),lamphun_tile,$(TILE_SDC),$(TILE_RTL),SYNTH_KEEP_MODULES='$(TILE_KEEP_MODULES)' $(TILE_SYNTH_SETTINGS),$(TILE_BUILD)/synth.v)
	$(call equiv_reference,$(TILE_EQUIV_FINAL_DIR),lamphun_tile,--remove-port scan_out,$(TILE_RTL))
	@echo "equiv: netlist of the tile's 6_final.odb and job file, log in $(TILE_EQUIV_FINAL_DIR)/job.log"
	@EQUIV_DIR="$$(readlink -f $(TILE_EQUIV_FINAL_DIR))" EQUIV_TOP=lamphun_tile \
	EQUIV_ODB=$(EQUIV_TILE_RESULTS)/6_final.odb EQUIV_CUT_PORTS=scan_out \
	EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS='scan_en 0' \
	EQUIV_LIBS='$(EQUIV_CELL_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(TILE_EQUIV_FINAL_WALL_S) \
	$(EQUIV_LAYOUT_SCRIPT) $(TOOLS_DIR)/equiv_job.tcl > $(TILE_EQUIV_FINAL_DIR)/job.log 2>&1
	$(call equiv_run,$(TILE_EQUIV_FINAL_DIR))

tile-equiv-final-scan-out: $(EQUIV_TILE_RESULTS)/6_final.def
	rm -rf $(TILE_EQUIV_FINAL_SCAN_DIR)
	$(call equiv_stages,$(TILE_EQUIV_FINAL_SCAN_DIR),lamphun_tile,$(TILE_SDC),$(TILE_RTL),SYNTH_KEEP_MODULES='$(TILE_KEEP_MODULES)' $(TILE_SYNTH_SETTINGS),$(TILE_BUILD)/synth.v)
	$(call equiv_reference,$(TILE_EQUIV_FINAL_SCAN_DIR),lamphun_tile,,$(TILE_RTL))
	@echo "equiv: netlist of the tile's 6_final.odb and job file, log in $(TILE_EQUIV_FINAL_SCAN_DIR)/job.log"
	@EQUIV_DIR="$$(readlink -f $(TILE_EQUIV_FINAL_SCAN_DIR))" EQUIV_TOP=lamphun_tile \
	EQUIV_ODB=$(EQUIV_TILE_RESULTS)/6_final.odb \
	EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS='scan_en 0 test_mode 0' EQUIV_CONTROL_RULE=off \
	EQUIV_LIBS='$(EQUIV_CELL_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(TILE_EQUIV_FINAL_WALL_S) \
	$(EQUIV_LAYOUT_SCRIPT) $(TOOLS_DIR)/equiv_job.tcl > $(TILE_EQUIV_FINAL_SCAN_DIR)/job.log 2>&1
	$(call equiv_run,$(TILE_EQUIV_FINAL_SCAN_DIR))

gemm-equiv-final: $(EQUIV_GEMM_BUILD)/results/asap7/lamphun_gemm/base/$(GEMM_EQUIV_STAGE).def
	rm -rf $(GEMM_EQUIV_FINAL_DIR)
	$(call equiv_stages,$(GEMM_EQUIV_FINAL_DIR),lamphun_gemm,$(GEMM_SDC),$(GEMM_RTL),SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TILE_SLOW_LIB)',$(GEMM_BUILD)/synth.v)
	$(call equiv_reference,$(GEMM_EQUIV_FINAL_DIR),lamphun_gemm,--remove-port scan_out $(addprefix --lib ,$(SRAM_LIBS) $(TILE_SLOW_LIB)),$(GEMM_RTL))
	@echo "equiv: netlist of the top's $(GEMM_EQUIV_STAGE).odb and job file, log in $(GEMM_EQUIV_FINAL_DIR)/job.log"
	@EQUIV_DIR="$$(readlink -f $(GEMM_EQUIV_FINAL_DIR))" EQUIV_TOP=lamphun_gemm \
	EQUIV_ODB=$(GEMM_RESULTS)/$(GEMM_EQUIV_STAGE).odb EQUIV_CUT_PORTS=scan_out EQUIV_CONSTANTS='scan_en 0' \
	EQUIV_CLOCKS='core_clk cfg_clk' EQUIV_GOLDEN_X=dont_care EQUIV_CONTROL_RULE=off \
	EQUIV_LIBS='$(GEMM_EQUIV_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(GEMM_EQUIV_FINAL_WALL_S) \
	$(EQUIV_LAYOUT_SCRIPT) $(TOOLS_DIR)/equiv_job.tcl > $(GEMM_EQUIV_FINAL_DIR)/job.log 2>&1
	$(call equiv_run,$(GEMM_EQUIV_FINAL_DIR))

gemm-equiv-final-scan-out: $(EQUIV_GEMM_BUILD)/results/asap7/lamphun_gemm/base/$(GEMM_EQUIV_STAGE).def
	rm -rf $(GEMM_EQUIV_FINAL_SCAN_DIR)
	$(call equiv_stages,$(GEMM_EQUIV_FINAL_SCAN_DIR),lamphun_gemm,$(GEMM_SDC),$(GEMM_RTL),SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TILE_SLOW_LIB)',$(GEMM_BUILD)/synth.v)
	$(call equiv_reference,$(GEMM_EQUIV_FINAL_SCAN_DIR),lamphun_gemm,$(addprefix --lib ,$(SRAM_LIBS) $(TILE_SLOW_LIB)),$(GEMM_RTL))
	@echo "equiv: netlist of the top's $(GEMM_EQUIV_STAGE).odb and job file, log in $(GEMM_EQUIV_FINAL_SCAN_DIR)/job.log"
	@EQUIV_DIR="$$(readlink -f $(GEMM_EQUIV_FINAL_SCAN_DIR))" EQUIV_TOP=lamphun_gemm \
	EQUIV_ODB=$(GEMM_RESULTS)/$(GEMM_EQUIV_STAGE).odb EQUIV_CONSTANTS='scan_en 0 test_mode 0' \
	EQUIV_CLOCKS='core_clk cfg_clk' EQUIV_GOLDEN_X=dont_care EQUIV_CONTROL_RULE=off \
	EQUIV_LIBS='$(GEMM_EQUIV_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(GEMM_EQUIV_FINAL_WALL_S) \
	$(EQUIV_LAYOUT_SCRIPT) $(TOOLS_DIR)/equiv_job.tcl > $(GEMM_EQUIV_FINAL_SCAN_DIR)/job.log 2>&1
	$(call equiv_run,$(GEMM_EQUIV_FINAL_SCAN_DIR))
