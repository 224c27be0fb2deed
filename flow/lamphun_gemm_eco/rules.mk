# ==============================================================================
# rules.mk : make targets of the interrupt ECO on the routed top
# ==============================================================================
# Release 1.1's sources stay as they are. The ECO's RTL, bench and
# constraints are the release's, copied under build/eco/src with the patches
# in eco/ applied. A target is redone when the content of an input changes.

ECO_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(ECO_FLOW_DIR)/../..)

ECO_BUILD   ?= $(PROJECT_ROOT)/build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_PATCHES := $(addprefix $(PROJECT_ROOT)/eco/,rtl.patch bench.patch constraints.patch)
ECO_COPIED  := rtl tb tests sim constraints

# Every build of the ECO keeps to the top's thread budget.
$(ECO_BUILD)/%: TOOL_THREADS = $(GEMM_THREADS)

ECO_COPIED_FILES := $(foreach folder,$(ECO_COPIED),$(shell find $(PROJECT_ROOT)/$(folder) -type f 2>/dev/null | sort))

.PHONY: eco-sources eco-sim eco-synth eco-layout eco-timing eco-gds eco-check-final eco-scan-sim \
	eco-x-check eco-flat-timing eco-skew-check eco-ir-sum eco-picture eco-port-timing

# Stamp: checksums of the prerequisites, kept when they are unchanged
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
$(ECO_STAMPS)/sources.sha: $(ECO_COPIED_FILES) $(wildcard $(ECO_PATCHES)) FORCE
	$(eco_stamp)

$(ECO_SRC)/applied: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "missing $$patch"; exit 1; }; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cp $< $@

eco-sources: $(ECO_SRC)/applied

# One bench run on the patched sources: make eco-sim TEST=NAME SEED=N
eco-sim: $(ECO_SRC)/applied
	$(ECO_SIMULATE) $(TEST) $(SEED)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL with the release's script
# ------------------------------------------------------------------------------
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_SDC   := $(ECO_SRC)/constraints/lamphun_gemm.func.sdc
ECO_RTL    = $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(GEMM_RTL))

$(ECO_SYNTH)/synth.v: $(ECO_SRC)/applied $(TILE_SLOW_LIB) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TILE_SLOW_LIB)' \
	$(SYNTHESIZE) lamphun_gemm $(ECO_SYNTH) $(ECO_SDC) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1

eco-synth: $(ECO_SYNTH)/synth.v

# ------------------------------------------------------------------------------
# Cones of the new and changed registers
# ------------------------------------------------------------------------------
# The changed registers are the read data bits that EVENTS bit 5 and
# IRQ_ENABLE reach, and the error flag, whose decode now maps 0x18. The
# others are new.
ECO_REGISTERS := events[5]$$* irq_enable[*]$$* reg_irq$$* reg_err$$* \
	$(foreach bit,0 1 2 3 4 5,reg_rdata[$(bit)]$$*)
ECO_PORTS     := reg_irq

$(ECO_BUILD)/cones.tcl: $(ECO_SYNTH)/synth.v $(GEMM_BUILD)/synth.v $(ECO_FLOW_DIR)/eco_cones.py
	$(PYTHON) $(ECO_FLOW_DIR)/eco_cones.py --netlist $< --start $(GEMM_BUILD)/synth.v \
		$(foreach register,$(ECO_REGISTERS),--register 'u_register_port.$(register)') \
		$(foreach port,$(ECO_PORTS),--port $(port)) --out $@

# ------------------------------------------------------------------------------
# ECO on release 1.1's routed top
# ------------------------------------------------------------------------------
# The routed top is release 1.1's only if its DEF has the recorded checksum.
# The ORFS variant 'eco' holds the change: 6_1_fill.odb from the ECO script,
# then the flow's final report and GDS.
ECO_RESULTS := $(GEMM_BUILD)/results/asap7/lamphun_gemm/eco
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_START   := $(ECO_FLOW_DIR)/start.sha256

ECO_ORFS = $(GEMM_ORFS) FLOW_VARIANT=eco SDC_FILE=$(ECO_SDC)

$(ECO_STAMPS)/eco.sha: $(GEMM_RESULTS)/6_final.def $(ECO_BUILD)/cones.tcl $(ECO_SRC)/applied $(ECO_START) \
		$(ECO_FLOW_DIR)/eco.tcl FORCE
	$(eco_stamp)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.sha
	cd $(GEMM_RESULTS) && sha256sum --check --strict $(ECO_START)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(GEMM_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_SDC) $(ECO_RESULTS)/6_0_start.sdc
	ECO_CONES=$(ECO_BUILD)/cones.tcl ECO_SDC=$(ECO_SDC) ECO_REPORT_DIR=$(ECO_REPORTS) \
	ECO_CHAIN=49 ECO_FIRST_TOP_CHAIN=32 ECO_CHAIN_LIMIT=700 ECO_SHIFT_SDC=$(ECO_SRC)/constraints/lamphun_gemm.shift.sdc ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=15 ECO_LAYOUT_REPAIR_ARGS='$(ECO_LAYOUT_REPAIR_ARGS)' \
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_BUILD)/eco.log 2>&1

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

# Both modes at SS and FF on the routed change, with the flow's
# extraction, before the GDS is written
$(ECO_REPORTS)/timing.txt: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_REPORTS)
	rm -f $@.new
	for corner in slow fast; do \
	  for mode in func shift; do \
	    libs='$(GEMM_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(GEMM_FAST_LIBS)'; \
	    report=$(ECO_REPORTS)/6_final_$${mode}_$${corner}.rpt; \
	    env -u FLOW_TEST_PORTS_FREE TIMING_ODB=$(ECO_RESULTS)/6_final.odb TIMING_LIBS="$$libs" \
	      TIMING_SPEF=$(ECO_RESULTS)/6_final.spef TIMING_SDC=$(ECO_SRC)/constraints/lamphun_gemm.$$mode.sdc \
	      TIMING_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TIMING_REPORT=$$report \
	      $(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_gemm/timing_report.tcl > $${report%.rpt}.log 2>&1 || exit 1; \
	    setup=`awk '/^worst slack max/ { print $$4 }' $$report`; \
	    hold=`awk '/^worst slack min/ { print $$4 }' $$report`; \
	    echo "$$mode $$corner setup $$setup hold $$hold" | tee -a $@.new; \
	    awk -v setup="$$setup" -v hold="$$hold" 'BEGIN { exit !(setup != "" && hold != "" && setup + 0 >= 0 && hold + 0 >= 0) }' || exit 1; \
	  done; \
	done
	mv $@.new $@

$(ECO_RESULTS)/6_final.gds: $(ECO_REPORTS)/timing.txt
	$(ECO_ORFS) do-gds

eco-layout: $(ECO_RESULTS)/6_final.def
eco-timing: $(ECO_REPORTS)/timing.txt
eco-gds: $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# The project's checks on the ECO layout
# ------------------------------------------------------------------------------
ECO_SIGNOFF := $(PROJECT_ROOT)/build/signoff/lamphun_gemm_eco
ECO_CHECKS   = FLAT_BUILD=$(ECO_BUILD)/flat FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF) FLAT_TOP_RESULTS=$(ECO_RESULTS) \
	FLAT_SDC_func=$(ECO_SRC)/constraints/lamphun_gemm.func.sdc FLAT_SDC_shift=$(ECO_SRC)/constraints/lamphun_gemm.shift.sdc

eco-check-final: $(ECO_RESULTS)/6_final.def
	CHECK_DEF=$< CHECK_LEFS='$(GEMM_LEFS)' CHECK_CONFIG=$(GEMM_CONFIG) \
	openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

eco-scan-sim: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory gemm-scan-sim SIM_WORK=$(ECO_BUILD)/sim SCAN_GEMM_ODB=$(ECO_RESULTS)/6_final.odb

# The four-state check runs the patched RTL and its synthesized netlist, as
# for the release. The layout's netlist holds the scan chains, whose outputs
# come from flops without a reset and stay unknown in functional mode, and
# equivalence ties it to the synthesized netlist.
eco-x-check: $(ECO_SYNTH)/synth.v
	$(MAKE) --no-print-directory x-check SIM_WORK=$(ECO_BUILD)/sim X_CHECK_RTL=$(ECO_SRC)/rtl \
		X_CHECK_NETLIST=$(ECO_SYNTH)/synth.v X_CHECK_TB=$(ECO_SRC)/tb/x_check_tb.sv

eco-flat-timing eco-skew-check:
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_CHECKS)

eco-ir-sum:
	$(MAKE) --no-print-directory ir-sum IR_TOP_REPORT=$(ECO_SIGNOFF)/report.json

# Picture of the ECO's region, new cells marked
ECO_PICTURE_PNG ?= $(ECO_REPORTS)/eco_region.png

eco-picture: $(ECO_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS='$(GEMM_LEFS)' PICTURE_PNG=$(ECO_PICTURE_PNG) \
	openroad -no_init -no_splash -gui $(ECO_FLOW_DIR)/picture.tcl > $(ECO_REPORTS)/picture.log 2>&1

# Slack at the register port and along chain 49, release 1.1 against the
# ECO, each on its flow extraction and its own constraints
eco-port-timing: $(ECO_RESULTS)/6_final.def
	@for corner in slow fast; do \
	  libs='$(GEMM_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(GEMM_FAST_LIBS)'; \
	  for mode in func shift; do \
	    for layout in release eco; do \
	      if [ $$layout = eco ]; then results=$(ECO_RESULTS); sdc=$(ECO_SRC)/constraints; \
	      else results=$(GEMM_RESULTS); sdc=$(PROJECT_ROOT)/constraints; fi; \
	      env -u FLOW_TEST_PORTS_FREE TIMING_ODB=$$results/6_final.odb TIMING_SPEF=$$results/6_final.spef \
	        TIMING_LIBS="$$libs" TIMING_SDC=$$sdc/lamphun_gemm.$$mode.sdc TIMING_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
	        TIMING_LABEL="$$layout $$mode $$corner" \
	        $(LAYOUT_SCRIPT) $(ECO_FLOW_DIR)/port_timing.tcl 2>&1 | grep -E "^$$layout " || exit 1; \
	    done; \
	  done; \
	done
