# ==============================================================================
# sim.mk : simulator commands and the simulation targets
# ==============================================================================

POPPY    ?= poppy
SIM_WORK ?= $(PROJECT_ROOT)/build/sim

SIM_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_MACRO_MODELS = $(wildcard $(PROJECT_ROOT)/sim/fakeram*.sv)

# The kit models RVT cells alone. L and SL cells do the same, so a netlist is
# simulated with every cell renamed to its RVT twin.
SIM_RVT_NAMES = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

# Run, keep the log and show its verdict lines: $(call sim_run,LOG,ARGUMENTS)
sim_run = $(POPPY) sim --threads $(TOOL_THREADS) $(2) > $(1) 2>&1; status=$$?; \
	grep -Ei '^(chain|scan shift|x check|core_clk|cfg_clk)|error' $(1); \
	echo "$(notdir $(1)): exit $$status"; exit $$status

.PHONY: tile-scan-sim gemm-scan-sim tile-scan-sim-fault gemm-scan-sim-fault x-check x-check-rtl x-check-netlist x-check-routed \
	x-check-routed-tile x-check-routed-gemm x-check-routed-fault

# ------------------------------------------------------------------------------
# Project testbench
# ------------------------------------------------------------------------------
# The top Makefile appends the test and the seed, which the shell sees as $$0
# and $$1.
SIMULATE = cd $(PROJECT_ROOT) && sh -c '$(POPPY) sim -f tests/bench_files.f --top lamphun_gemm_tb \
	--threads $(TOOL_THREADS) --seed "$$1" +test="$$0" +seed="$$1"'

# ------------------------------------------------------------------------------
# Scan shift through the layout netlists
# ------------------------------------------------------------------------------
# Layouts from make tile-place and make gemm-place
SCAN_TILE_ODB     ?= $(PROJECT_ROOT)/build/lamphun_tile/results/asap7/lamphun_tile/base/3_place.odb
SCAN_TILE_CHAINS  ?= $(dir $(SCAN_TILE_ODB))scan_chains.txt
SCAN_TILE_WORK     = $(SIM_WORK)/tile_scan
SCAN_TILE_NETLIST ?= $(SCAN_TILE_WORK)/lamphun_tile.v

# The top takes the tile's final layout, which its views come from.
SCAN_GEMM_ODB     ?= $(PROJECT_ROOT)/build/lamphun_gemm/results/asap7/lamphun_gemm/base/3_place.odb
SCAN_GEMM_CHAINS  ?= $(wildcard $(dir $(SCAN_GEMM_ODB))scan_chains.txt)
SCAN_BLOCK_ODB    ?= $(PROJECT_ROOT)/build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.odb
SCAN_BLOCK_CHAINS ?= $(dir $(SCAN_BLOCK_ODB))scan_chains.txt
SCAN_GEMM_WORK     = $(SIM_WORK)/gemm_scan
SCAN_GEMM_NETLIST ?= $(SCAN_GEMM_WORK)/lamphun_gemm.v

# Layout netlist: $(call scan_netlist,ODB,VERILOG)
scan_netlist = mkdir -p $(dir $(2)) && LAYOUT_ODB=$(1) LAYOUT_VERILOG=$(2) \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/scripts/scan_shift.tcl > $(2).log 2>&1

$(SCAN_TILE_WORK)/lamphun_tile.v: $(SCAN_TILE_ODB) $(PROJECT_ROOT)/scripts/scan_shift.tcl
	$(call scan_netlist,$<,$@)

$(SCAN_GEMM_WORK)/lamphun_gemm.v: $(SCAN_GEMM_ODB) $(PROJECT_ROOT)/scripts/scan_shift.tcl
	$(call scan_netlist,$<,$@)

$(SCAN_GEMM_WORK)/lamphun_tile.v: $(SCAN_BLOCK_ODB) $(PROJECT_ROOT)/scripts/scan_shift.tcl
	$(call scan_netlist,$<,$@)

# The cells run with -nospecify, so the shift is checked without timing.
tile-scan-sim: $(SCAN_TILE_NETLIST)
	mkdir -p $(SCAN_TILE_WORK)
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_shift.py --netlist $< --top lamphun_tile \
		--chains $(SCAN_TILE_CHAINS) --clock core_clk \
		--models $(SIM_CELL_MODELS) --out $(SCAN_TILE_WORK) > $(SCAN_TILE_WORK)/chains.log
	$(call sim_run,$(SCAN_TILE_WORK)/sim.log,-f $(SCAN_TILE_WORK)/files.f --top scan_shift_tb -nospecify)

gemm-scan-sim: $(SCAN_GEMM_NETLIST) $(SCAN_GEMM_WORK)/lamphun_tile.v
	mkdir -p $(SCAN_GEMM_WORK)
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_shift.py --netlist $< --top lamphun_gemm \
		$(if $(SCAN_GEMM_CHAINS),--chains $(SCAN_GEMM_CHAINS)) \
		--block $(SCAN_GEMM_WORK)/lamphun_tile.v:$(SCAN_BLOCK_CHAINS) --clock core_clk --clock cfg_clk \
		--models $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) --out $(SCAN_GEMM_WORK) > $(SCAN_GEMM_WORK)/chains.log
	$(call sim_run,$(SCAN_GEMM_WORK)/sim.log,-f $(SCAN_GEMM_WORK)/files.f --top scan_shift_tb -nospecify)

# Fault for the shift: test_mode held at 0, so that the gate at the end of
# every chain holds its scan output at 0. Every chain must fail with its
# output at 0 in every sample, each chain counted by its own error line, and
# the run must end with all of them failed.
SCAN_TILE_FAULT_WORK = $(SIM_WORK)/tile_scan_fault
SCAN_GEMM_FAULT_WORK = $(SIM_WORK)/gemm_scan_fault

# $(call scan_fault_run,WORK,TOP)
define scan_fault_run
	$(POPPY) sim --threads $(TOOL_THREADS) -f $(1)/files.f --top scan_shift_tb -nospecify > $(1)/sim.log 2>&1; \
	status=$$?; \
	chains=$$(grep -c '^$(2) chain [0-9]*:' $(1)/chains.log); \
	caught=0; missed=""; \
	for chain in $$(seq 0 $$((chains - 1))); do \
		if grep -Eq "chain $$chain: [0-9]+ flops, [0-9]+ of [0-9]+ bits wrong .*, 0 of [0-9]+ samples not 0" $(1)/sim.log; then \
			caught=$$((caught + 1)); \
		else \
			missed="$$missed $$chain"; \
		fi; \
	done; \
	grep '^scan shift:' $(1)/sim.log; \
	echo "sim.log: exit $$status, $$caught of $$chains chains failed at 0 with test_mode at 0"; \
	if [ $$status -ne 0 ] && [ $$chains -gt 0 ] && [ -z "$$missed" ] && \
		grep -q "^scan shift: $$chains of $$chains chains failed" $(1)/sim.log; then \
		echo "caught: every chain fails, its output at 0, with test_mode at 0"; \
	else \
		echo "MISSED: chains not failing at 0 with test_mode at 0:$${missed:- none}, exit $$status, log in $(1)/sim.log"; \
		exit 1; \
	fi
endef

tile-scan-sim-fault: $(SCAN_TILE_NETLIST)
	mkdir -p $(SCAN_TILE_FAULT_WORK)
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_shift.py --netlist $< --top lamphun_tile \
		--chains $(SCAN_TILE_CHAINS) --clock core_clk --hold test_mode=0 \
		--models $(SIM_CELL_MODELS) --out $(SCAN_TILE_FAULT_WORK) > $(SCAN_TILE_FAULT_WORK)/chains.log
	$(call scan_fault_run,$(SCAN_TILE_FAULT_WORK),lamphun_tile)

gemm-scan-sim-fault: $(SCAN_GEMM_NETLIST) $(SCAN_GEMM_WORK)/lamphun_tile.v
	mkdir -p $(SCAN_GEMM_FAULT_WORK)
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_shift.py --netlist $< --top lamphun_gemm \
		$(if $(SCAN_GEMM_CHAINS),--chains $(SCAN_GEMM_CHAINS)) \
		--block $(SCAN_GEMM_WORK)/lamphun_tile.v:$(SCAN_BLOCK_CHAINS) --clock core_clk --clock cfg_clk \
		--hold test_mode=0 --models $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) --out $(SCAN_GEMM_FAULT_WORK) \
		> $(SCAN_GEMM_FAULT_WORK)/chains.log
	$(call scan_fault_run,$(SCAN_GEMM_FAULT_WORK),lamphun_gemm)

# ------------------------------------------------------------------------------
# Four-state check of the outputs after reset
# ------------------------------------------------------------------------------
X_CHECK_RTL     ?= $(PROJECT_ROOT)/rtl
X_CHECK_NETLIST ?= $(PROJECT_ROOT)/build/lamphun_gemm/synth.v
X_CHECK_BLOCK   ?= $(PROJECT_ROOT)/build/lamphun_tile/synth.v
X_CHECK_WORK     = $(SIM_WORK)/x_check
X_CHECK_TB       = $(PROJECT_ROOT)/tb/x_check_tb.sv

x-check: x-check-rtl x-check-netlist

x-check-rtl:
	mkdir -p $(X_CHECK_WORK)
	$(call sim_run,$(X_CHECK_WORK)/rtl.log,$(wildcard $(X_CHECK_RTL)/*.sv) \
		$(wildcard $(PROJECT_ROOT)/sim/*.sv) $(X_CHECK_TB) --top x_check_tb)

# The tile is a hard block in the top's netlist, so its own netlist joins it.
x-check-netlist: $(X_CHECK_NETLIST) $(X_CHECK_BLOCK)
	mkdir -p $(X_CHECK_WORK)
	$(SIM_RVT_NAMES) $(X_CHECK_NETLIST) > $(X_CHECK_WORK)/lamphun_gemm.v
	$(SIM_RVT_NAMES) $(X_CHECK_BLOCK) > $(X_CHECK_WORK)/lamphun_tile.v
	$(call sim_run,$(X_CHECK_WORK)/netlist.log,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) \
		$(X_CHECK_WORK)/lamphun_gemm.v $(X_CHECK_WORK)/lamphun_tile.v $(X_CHECK_TB) --top x_check_tb -nospecify)

# ------------------------------------------------------------------------------
# Scan shift activity on the routed netlists
# ------------------------------------------------------------------------------
# Every chain carries random bits through SHIFT_LOADS loads of the longest
# chain, and activity is written from the first change of the scan inputs
# (one period in) to the end of the unload. The flops start from a random
# state rather than X, so that the first load toggles as later ones do.
# Resets are held inactive, so that the functional cones behind the flops
# switch as they would in a tester's shift.
SHIFT_TILE_NETLIST  ?= $(PROJECT_ROOT)/build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.v
SHIFT_TILE_CHAINS   ?= $(dir $(SHIFT_TILE_NETLIST))scan_chains.txt
SHIFT_GEMM_NETLIST  ?= $(PROJECT_ROOT)/build/lamphun_gemm/results/asap7/lamphun_gemm/base/6_final.v
SHIFT_GEMM_CHAINS   ?= $(wildcard $(dir $(SHIFT_GEMM_NETLIST))scan_chains.txt)
SHIFT_BLOCK_NETLIST ?= $(SHIFT_TILE_NETLIST)
SHIFT_BLOCK_CHAINS  ?= $(dir $(SHIFT_BLOCK_NETLIST))scan_chains.txt
SHIFT_LOADS         ?= 2
SHIFT_SEED          ?= 1
SHIFT_PERIOD        ?= 5.0
SHIFT_SIM_WORK      ?= $(SIM_WORK)/shift
SHIFT_TILE_SAIF     ?= $(SHIFT_SIM_WORK)/tile/shift.saif
SHIFT_GEMM_SAIF     ?= $(SHIFT_SIM_WORK)/gemm/shift.saif

shift_from_ps = $(shell awk 'BEGIN { printf "%d", $(SHIFT_PERIOD) * 1000 }')

# $(call shift_sim,LEVEL,TOP,NETLIST,OPTIONS,SAIF)
define shift_sim
	mkdir -p $(SHIFT_SIM_WORK)/$(1)
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_shift.py --netlist $(3) --top $(2) $(4) \
		--loads $(SHIFT_LOADS) --seed $(SHIFT_SEED) --period $(SHIFT_PERIOD) \
		--out $(SHIFT_SIM_WORK)/$(1) > $(SHIFT_SIM_WORK)/$(1)/chains.log
	rm -f $(5)
	$(call sim_run,$(SHIFT_SIM_WORK)/$(1)/sim.log,-f $(SHIFT_SIM_WORK)/$(1)/files.f --top scan_shift_tb -nospecify \
		-initreg random:$(SHIFT_SEED) --activity $(5) --activity-scope scan_shift_tb.dut --activity-from $(shift_from_ps))
	@test -s $(5) || { echo "no activity written to $(5)"; exit 1; }
endef

.PHONY: tile-shift-activity gemm-shift-activity

# The netlists are no prerequisites, so that no layout run starts here; the
# input records (flow/shift.mk) redo the simulation when one changes.
$(SHIFT_SIM_WORK)/tile/sim.inputs: FORCE
	$(call shift_inputs,$@,$(SHIFT_TILE_NETLIST) $(SHIFT_TILE_CHAINS) $(PROJECT_ROOT)/scripts/scan_shift.py)

$(SHIFT_SIM_WORK)/gemm/sim.inputs: FORCE
	$(call shift_inputs,$@,$(SHIFT_GEMM_NETLIST) $(SHIFT_GEMM_CHAINS) $(SHIFT_BLOCK_NETLIST) $(SHIFT_BLOCK_CHAINS) \
	  $(SIM_MACRO_MODELS) $(PROJECT_ROOT)/scripts/scan_shift.py)

$(SHIFT_TILE_SAIF): $(SHIFT_SIM_WORK)/tile/sim.inputs
	$(call shift_sim,tile,lamphun_tile,$(SHIFT_TILE_NETLIST),--chains $(SHIFT_TILE_CHAINS) \
		--clock core_clk --hold rst_n=1 --models $(SIM_CELL_MODELS),$@)

$(SHIFT_GEMM_SAIF): $(SHIFT_SIM_WORK)/gemm/sim.inputs
	$(call shift_sim,gemm,lamphun_gemm,$(SHIFT_GEMM_NETLIST),$(if $(SHIFT_GEMM_CHAINS),--chains $(SHIFT_GEMM_CHAINS)) \
		--block $(SHIFT_BLOCK_NETLIST):$(SHIFT_BLOCK_CHAINS) --clock core_clk --clock cfg_clk \
		--hold core_rst_n=1 --hold cfg_rst_n=1 --models $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS),$@)

tile-shift-activity: $(SHIFT_TILE_SAIF)

gemm-shift-activity: $(SHIFT_GEMM_SAIF)

# ------------------------------------------------------------------------------
# Four-state check of the routed netlists
# ------------------------------------------------------------------------------
# Netlists are written from the final layouts with their taps, fill, decap and
# tie cells. The tile's routed netlist runs first in the RTL top, then in the
# top's routed netlist.
X_ROUTED_TILE_ODB ?= $(PROJECT_ROOT)/build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.odb
X_ROUTED_GEMM_ODB ?= $(PROJECT_ROOT)/build/lamphun_gemm/results/asap7/lamphun_gemm/base/6_final.odb
X_ROUTED_WORK      = $(SIM_WORK)/x_routed

# The kit's models stand in for the project's own models of the same cells.
X_ROUTED_TOP_RTL = $(filter-out %/lamphun_tile.sv %/lamphun_tile_cell.sv,$(wildcard $(X_CHECK_RTL)/*.sv))

$(X_ROUTED_WORK)/lamphun_tile.v: $(X_ROUTED_TILE_ODB) $(PROJECT_ROOT)/scripts/scan_shift.tcl
	$(call scan_netlist,$<,$@)

$(X_ROUTED_WORK)/lamphun_gemm.v: $(X_ROUTED_GEMM_ODB) $(PROJECT_ROOT)/scripts/scan_shift.tcl
	$(call scan_netlist,$<,$@)

$(X_ROUTED_WORK)/%.rvt.v: $(X_ROUTED_WORK)/%.v
	$(SIM_RVT_NAMES) $< > $@

x-check-routed: x-check-routed-tile x-check-routed-gemm

x-check-routed-tile: $(X_ROUTED_WORK)/lamphun_tile.rvt.v
	$(call sim_run,$(X_ROUTED_WORK)/tile.log,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(X_ROUTED_TOP_RTL) \
		$< $(X_CHECK_TB) --top x_check_tb -nospecify)

x-check-routed-gemm: $(X_ROUTED_WORK)/lamphun_gemm.rvt.v $(X_ROUTED_WORK)/lamphun_tile.rvt.v
	$(call sim_run,$(X_ROUTED_WORK)/gemm.log,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $^ \
		$(X_CHECK_TB) --top x_check_tb -nospecify)

# Fault for the check: the top's core reset input cut, so that the core
# domain leaves reset unknown. The check must fail on more than scan_out.
x-check-routed-fault: $(X_ROUTED_WORK)/lamphun_gemm.rvt.v $(X_ROUTED_WORK)/lamphun_tile.rvt.v
	sed -E "s/\.A\(core_rst_n\)/.A(1'bx)/" $< > $(X_ROUTED_WORK)/lamphun_gemm.fault.v
	grep -q "\.A(1'bx)" $(X_ROUTED_WORK)/lamphun_gemm.fault.v
	$(call sim_run,$(X_ROUTED_WORK)/fault.log,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) \
		$(X_ROUTED_WORK)/lamphun_gemm.fault.v $(X_ROUTED_WORK)/lamphun_tile.rvt.v $(X_CHECK_TB) --top x_check_tb -nospecify)
