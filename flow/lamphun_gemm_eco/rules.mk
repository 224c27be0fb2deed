# ==============================================================================
# rules.mk : make targets of the metal-only ID revision ECO
# ==============================================================================
# Release 1.3's sources stay as they are. The ECO's RTL and bench are the
# release's, copied under build/eco/src with the patches in eco/ applied. A
# target is redone when the content of an input changes.

ECO_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(ECO_FLOW_DIR)/../..)

ECO_BUILD   ?= $(PROJECT_ROOT)/build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_PATCHES ?= $(addprefix $(PROJECT_ROOT)/eco/,rtl.patch bench.patch)
ECO_COPIED  := rtl tb tests sim constraints

ECO_COPIED_FILES := $(foreach folder,$(ECO_COPIED),$(shell find $(PROJECT_ROOT)/$(folder) -type f 2>/dev/null | sort))

.PHONY: eco-sources eco-sim eco-synth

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
# Only the equivalence checks read this netlist: the layout keeps release
# 1.3's cells.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_SDC   := $(ECO_SRC)/constraints/lamphun_gemm.func.sdc
ECO_RTL    = $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(GEMM_RTL))

$(ECO_SYNTH)/synth.v: $(ECO_SRC)/applied $(TILE_SLOW_LIB) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TILE_SLOW_LIB)' \
	$(SYNTHESIZE) lamphun_gemm $(ECO_SYNTH) $(ECO_SDC) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1

eco-synth: $(ECO_SYNTH)/synth.v

# ------------------------------------------------------------------------------
# Metal-only fix on release 1.3's routed top
# ------------------------------------------------------------------------------
# The start is release 1.3's routed top only if its DEF has the checksum in
# start.sha256. It was taken from a rebuild of release 1.3's commit 486d4b5
# in a clone of its own, whose DEF matched the release run's (r06).
# The ORFS variant 'eco' holds the fix: 6_1_fill.odb from the connection,
# scratch route, splice and final sessions, then the flow's final report
# and GDS.
ECO_RESULTS := $(GEMM_BUILD)/results/asap7/lamphun_gemm/eco
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_WORK    := $(ECO_BUILD)/layout
ECO_START   := $(ECO_FLOW_DIR)/start.sha256
ECO_CONNECTIONS ?= $(ECO_FLOW_DIR)/connections.txt
ECO_SCRIPTS := $(addprefix $(ECO_FLOW_DIR)/,eco_connect.tcl eco_route.tcl splice.py eco_final.tcl)

ECO_ORFS = $(GEMM_ORFS) FLOW_VARIANT=eco

# Start check: $(call eco_start_check,FOLDER)
eco_start_check = cd $(1) && sha256sum --check --strict $(ECO_START)

.PHONY: eco-layout eco-timing eco-gds eco-start-fault eco-flag-fault eco-port-timing eco-picture eco-lef

$(ECO_STAMPS)/eco.sha: $(GEMM_RESULTS)/6_final.def $(ECO_START) $(ECO_CONNECTIONS) $(ECO_SCRIPTS) FORCE
	$(eco_stamp)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.sha
	$(call eco_start_check,$(GEMM_RESULTS))
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	ECO_START_ODB=$(GEMM_RESULTS)/6_final.odb ECO_CONNECTIONS=$(ECO_CONNECTIONS) \
	ECO_START_DRC=$(ECO_WORK)/start_drc.rpt ECO_CHANGES=$(ECO_WORK)/changes.txt \
	ECO_TOUCHED=$(ECO_WORK)/touched.txt ECO_STATE=$(ECO_WORK)/state.txt ECO_PATCHED_DEF=$(ECO_WORK)/patched.def \
	$(LAYOUT_SCRIPT) $(ECO_FLOW_DIR)/eco_connect.tcl > $(ECO_WORK)/connect.log 2>&1 || { tail -5 $(ECO_WORK)/connect.log; exit 1; }
	ECO_LEFS='$(GEMM_LEFS)' ECO_PATCHED_DEF=$(ECO_WORK)/patched.def ECO_TOUCHED=$(ECO_WORK)/touched.txt \
	ECO_ROUTE_DRC=$(ECO_WORK)/route_drc.rpt ECO_ROUTED_DEF=$(ECO_WORK)/scratch.def \
	$(LAYOUT_SCRIPT) $(ECO_FLOW_DIR)/eco_route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail -5 $(ECO_WORK)/route.log; exit 1; }
	$(PYTHON) $(ECO_FLOW_DIR)/splice.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/scratch.def \
		--touched $(ECO_WORK)/touched.txt --out $(ECO_WORK)/spliced.def
	ECO_LEFS='$(GEMM_LEFS)' ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def ECO_STATE=$(ECO_WORK)/state.txt \
	ECO_START_DRC=$(ECO_WORK)/start_drc.rpt ECO_FINAL_DRC=$(ECO_WORK)/final_drc.rpt ECO_FINAL_ODB=$@ \
	$(LAYOUT_SCRIPT) $(ECO_FLOW_DIR)/eco_final.tcl > $(ECO_WORK)/final.log 2>&1 || { tail -5 $(ECO_WORK)/final.log; exit 1; }
	cp $(GEMM_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

# Both modes at SS and FF on the routed fix, with the flow's extraction,
# before the GDS is written
$(ECO_REPORTS)/timing.txt: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_REPORTS)
	rm -f $@.new
	for corner in slow fast; do \
	  for mode in func shift; do \
	    libs='$(GEMM_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(GEMM_FAST_LIBS)'; \
	    report=$(ECO_REPORTS)/6_final_$${mode}_$${corner}.rpt; \
	    env -u FLOW_TEST_PORTS_FREE TIMING_ODB=$(ECO_RESULTS)/6_final.odb TIMING_LIBS="$$libs" \
	      TIMING_SPEF=$(ECO_RESULTS)/6_final.spef TIMING_SDC=$(PROJECT_ROOT)/constraints/lamphun_gemm.$$mode.sdc \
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
# Stage checks seen to fail
# ------------------------------------------------------------------------------
# The start check on a DEF with one changed line
ECO_FAULTS := $(PROJECT_ROOT)/build/eco_faults

eco-start-fault: $(GEMM_RESULTS)/6_final.def
	rm -rf $(ECO_FAULTS)/start && mkdir -p $(ECO_FAULTS)/start
	sed '0,/^DIEAREA/s/^DIEAREA.*/& /' $< > $(ECO_FAULTS)/start/6_final.def
	! cmp -s $< $(ECO_FAULTS)/start/6_final.def
	if ($(call eco_start_check,$(ECO_FAULTS)/start)) > $(ECO_FAULTS)/start/check.log 2>&1; then \
	  echo "MISSED: the start check passes a changed DEF"; exit 1; \
	else \
	  echo "caught: the start check refuses a changed DEF"; \
	fi

# The connection session with one dont_touch flag left set
eco-flag-fault: $(GEMM_RESULTS)/6_final.def
	rm -rf $(ECO_FAULTS)/flag && mkdir -p $(ECO_FAULTS)/flag
	grep -v '^clear  *spare_w05_lo1 ' $(ECO_CONNECTIONS) > $(ECO_FAULTS)/flag/connections.txt
	! cmp -s $(ECO_CONNECTIONS) $(ECO_FAULTS)/flag/connections.txt
	if ECO_START_ODB=$(GEMM_RESULTS)/6_final.odb ECO_CONNECTIONS=$(ECO_FAULTS)/flag/connections.txt \
	  ECO_START_DRC=$(ECO_FAULTS)/flag/start_drc.rpt ECO_CHANGES=$(ECO_FAULTS)/flag/changes.txt \
	  ECO_TOUCHED=$(ECO_FAULTS)/flag/touched.txt ECO_STATE=$(ECO_FAULTS)/flag/state.txt \
	  ECO_PATCHED_DEF=$(ECO_FAULTS)/flag/patched.def \
	  $(LAYOUT_SCRIPT) $(ECO_FLOW_DIR)/eco_connect.tcl > $(ECO_FAULTS)/flag/connect.log 2>&1; then \
	  echo "MISSED: the connection session passes with spare_w05_lo1 dont_touch"; exit 1; \
	elif [ "`tail -n 1 $(ECO_FAULTS)/flag/changes.txt`" = "dont_touch clear net spare_w05_lo0" ]; then \
	  echo "caught: the connection session stops at the first pin on spare_w05_lo1"; tail -n 1 $(ECO_FAULTS)/flag/connect.log; \
	else \
	  echo "MISSED: the connection session stops elsewhere"; tail -n 3 $(ECO_FAULTS)/flag/connect.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Slack at the register port, release 1.3 against the fix
# ------------------------------------------------------------------------------
eco-port-timing: $(ECO_RESULTS)/6_final.def
	@for corner in slow fast; do \
	  libs='$(GEMM_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(GEMM_FAST_LIBS)'; \
	  for mode in func shift; do \
	    for layout in release eco; do \
	      results=$(GEMM_RESULTS); [ $$layout = eco ] && results=$(ECO_RESULTS); \
	      env -u FLOW_TEST_PORTS_FREE TIMING_ODB=$$results/6_final.odb TIMING_SPEF=$$results/6_final.spef \
	        TIMING_LIBS="$$libs" TIMING_SDC=$(PROJECT_ROOT)/constraints/lamphun_gemm.$$mode.sdc \
	        TIMING_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TIMING_LABEL="$$layout $$mode $$corner" \
	        $(LAYOUT_SCRIPT) $(ECO_FLOW_DIR)/port_timing.tcl 2>&1 | grep -E "^$$layout " || exit 1; \
	    done; \
	  done; \
	done

# ------------------------------------------------------------------------------
# Spare list and floorplan check of the fix
# ------------------------------------------------------------------------------
ECO_SPARE_STATE := $(ECO_FLOW_DIR)/spare_state.py

# Check: $(call eco_check,SPARE_LIST)
eco_check = CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_LEFS='$(GEMM_LEFS)' CHECK_CONFIG=$(GEMM_CONFIG) \
	CHECK_SPARES_USED=$(1) openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

.PHONY: eco-spare-list eco-check-final eco-spare-fault

$(ECO_RESULTS)/spares_raw.csv: $(ECO_RESULTS)/6_final.def $(GEMM_SPARE_SCRIPTS) $(PROJECT_ROOT)/flow/spare_list.tcl
	SPARE_ODB=$(ECO_RESULTS)/6_final.odb SPARE_LIST=$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/spare_list.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(ECO_RESULTS)/spares.csv: $(ECO_RESULTS)/spares_raw.csv $(ECO_CONNECTIONS) $(ECO_SPARE_STATE)
	$(PYTHON) $(ECO_SPARE_STATE) --list $< --connections $(ECO_CONNECTIONS) --out $@

eco-spare-list: $(ECO_RESULTS)/spares.csv

eco-check-final: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/spares.csv
	$(call eco_check,$(ECO_RESULTS)/spares.csv)

# The check on a copy of the list with one used spare marked free
ECO_SPARE_FAULT ?= spare_w05_aoi0

eco-spare-fault: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/spares.csv
	rm -rf $(ECO_FAULTS)/spares && mkdir -p $(ECO_FAULTS)/spares
	awk -F, -v OFS=, -v spare=$(ECO_SPARE_FAULT) '$$2 == spare { $$NF = "free" } 1' \
		$(ECO_RESULTS)/spares.csv > $(ECO_FAULTS)/spares/spares.csv
	if $(call eco_check,$(ECO_FAULTS)/spares/spares.csv) > $(ECO_FAULTS)/spares/check.log 2>&1; then \
	  echo "MISSED: the check passes with $(ECO_SPARE_FAULT) marked free"; exit 1; \
	elif grep -q '^FAIL  spare_used ' $(ECO_FAULTS)/spares/check.log; then \
	  echo "caught: $(ECO_SPARE_FAULT) marked free fails spare_used"; grep '^FAIL  spare_used ' $(ECO_FAULTS)/spares/check.log; \
	else \
	  echo "MISSED: the check fails, but not on spare_used"; grep '^FAIL' $(ECO_FAULTS)/spares/check.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Picture of the fix's region
# ------------------------------------------------------------------------------
ECO_PICTURE_PNG ?= $(ECO_REPORTS)/eco_region.png
ECO_PICTURE_CELLS = $(shell awk '$$1 == "join" || $$1 == "move" { print $$2 }' $(ECO_CONNECTIONS) | sort -u)
ECO_PICTURE_NETS  = $(shell cat $(ECO_WORK)/touched.txt 2>/dev/null)

eco-picture: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS='$(GEMM_LEFS)' PICTURE_PNG=$(ECO_PICTURE_PNG) \
	PICTURE_CELLS='$(ECO_PICTURE_CELLS)' PICTURE_NETS='$(ECO_PICTURE_NETS)' \
	openroad -no_init -no_splash -gui $(ECO_FLOW_DIR)/picture.tcl > $(ECO_REPORTS)/picture.log 2>&1

# ------------------------------------------------------------------------------
# The project's checks on the fix
# ------------------------------------------------------------------------------
# The release's checks with the fix's layout, sign-off run and patched
# sources. The four-state check runs the patched RTL and its synthesis, as
# for the release.
ECO_SIGNOFF := $(PROJECT_ROOT)/build/signoff/lamphun_gemm_eco
ECO_CHECKS   = FLAT_BUILD=$(ECO_BUILD)/flat FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF) FLAT_TOP_RESULTS=$(ECO_RESULTS)

.PHONY: eco-scan-sim eco-x-check eco-flat-timing eco-skew-check eco-ir-sum

eco-scan-sim: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory gemm-scan-sim SIM_WORK=$(ECO_BUILD)/sim SCAN_GEMM_ODB=$(ECO_RESULTS)/6_final.odb

eco-x-check: $(ECO_SYNTH)/synth.v
	$(MAKE) --no-print-directory x-check SIM_WORK=$(ECO_BUILD)/sim X_CHECK_RTL=$(ECO_SRC)/rtl \
		X_CHECK_NETLIST=$(ECO_SYNTH)/synth.v X_CHECK_TB=$(ECO_SRC)/tb/x_check_tb.sv

eco-flat-timing eco-skew-check:
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_CHECKS)

eco-ir-sum:
	$(MAKE) --no-print-directory ir-sum IR_TOP_REPORT=$(ECO_SIGNOFF)/report.json

# ------------------------------------------------------------------------------
# Abstract of the fix against release 1.3's
# ------------------------------------------------------------------------------
# The fix must leave the top's LEF as it is, since the pins and the
# obstructions are release 1.3's. The fix's database is read from DEF, which
# lists the supply pins first, so the pins are compared by name.
eco-lef: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_REPORTS)
	for layout in release eco; do \
	  results=$(GEMM_RESULTS); [ $$layout = eco ] && results=$(ECO_RESULTS); \
	  VIEW_ODB=$$results/6_final.odb VIEW_LEF=$(ECO_REPORTS)/lamphun_gemm_$$layout.lef \
	  $(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_gemm/write_top_lef.tcl > $(ECO_REPORTS)/lef_$$layout.log 2>&1 || exit 1; \
	done
	$(PYTHON) $(PROJECT_ROOT)/scripts/lef_same.py $(ECO_REPORTS)/lamphun_gemm_release.lef $(ECO_REPORTS)/lamphun_gemm_eco.lef
