# ==============================================================================
# checks.mk : flat timing, skew, IR sum, hold census, spare checks
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

ifndef LAYOUT_SCRIPT
include $(PROJECT_ROOT)/tools/tools.mk
endif

# Speed grade of the checks: flat timing, skew and the IR sum judge the one
# layout at each grade in turn (CHECK_GRADE=1067 or 1200), each in a folder
# of its own, against the grade's constraints and sign-off reports.
CHECK_GRADE  ?= 1200
grade_suffix  = $(if $(filter 1067,$(1)),,_$(1))

FLAT_BUILD   ?= $(PROJECT_ROOT)/build/flat/$(CHECK_GRADE)
FLAT_STA     ?= sta
FLAT_THREADS ?= 3

.PHONY: flat-timing skew-check clock-alignment ir-sum hold-census

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
FLAT_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x21
FLAT_SEQ    := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,$(FLAT_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

flat_libs = $(foreach vt,LVT RVT SLVT,\
	$(foreach group,AO OA SIMPLE,$(FLAT_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(FLAT_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(foreach macro,$(FLAT_MACROS),$(FLAT_NLDM)/$(macro).lib)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as in
# shift mode, which leaves every register behind it untimed. The copies
# drop that condition from the ICG's clock arcs.
FLAT_ICG_WHEN := when : "(ENA) + (!ENA \* SE)";

$(FLAT_BUILD)/liberty/%.lib: $(FLAT_NLDM)/%.lib
	mkdir -p $(@D)
	grep -q '$(FLAT_ICG_WHEN)' $<
	sed '/$(FLAT_ICG_WHEN)/d' $< > $@

# ------------------------------------------------------------------------------
# Netlists and parasitics of both levels
# ------------------------------------------------------------------------------
# The tile is read as sign-off extracted it. The top is taken from its
# sign-off run once that exists, else from the flow's final stage, else
# from the latest layout stage with estimated parasitics.
FLAT_TILE_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/lamphun_tile
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
flat_tile_spef     = $(FLAT_TILE_SIGNOFF)/parasitics/$(1).spef
FLAT_TILE_COUNT   ?= 8

FLAT_TOP_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/lamphun_gemm
FLAT_TOP_RESULTS ?= $(PROJECT_ROOT)/build/lamphun_gemm/results/asap7/lamphun_gemm/base
FLAT_TOP_STAGES  := 5_1_grt 4_cts 3_place

ifneq ($(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef),)
FLAT_TOP_STAGE ?= signoff
else ifneq ($(wildcard $(FLAT_TOP_RESULTS)/6_final.spef),)
FLAT_TOP_STAGE ?= 6_final
else
FLAT_TOP_STAGE ?= $(firstword $(foreach stage,$(FLAT_TOP_STAGES),$(if $(wildcard $(FLAT_TOP_RESULTS)/$(stage).odb),$(stage))))
endif

ifeq ($(FLAT_TOP_STAGE),signoff)
FLAT_TOP_NETLIST = $(FLAT_TOP_SIGNOFF)/layout/final.v
flat_top_spef    = $(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef
FLAT_TREE_BUILT  = 1
FLAT_STAGE_NOTE  = routed, sign-off extraction
else ifeq ($(FLAT_TOP_STAGE),6_final)
FLAT_TOP_NETLIST = $(FLAT_TOP_RESULTS)/6_final.v
flat_top_spef    = $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TREE_BUILT  = 1
FLAT_STAGE_NOTE  = routed, flow extraction
else
FLAT_TOP_NETLIST = $(FLAT_BUILD)/top/$(FLAT_TOP_STAGE).v
flat_top_spef    = $(FLAT_BUILD)/top/$(FLAT_TOP_STAGE).spef
FLAT_TREE_BUILT  = $(if $(filter 3_%,$(FLAT_TOP_STAGE)),0,1)
FLAT_STAGE_NOTE  = not routed, estimated parasitics
endif

# A stage before routing: its netlist, and parasitics estimated by the layout
# tool. The SPEF is written first, so the netlist stands for both.
$(FLAT_BUILD)/top/%.v: $(FLAT_TOP_RESULTS)/%.odb $(PROJECT_ROOT)/scripts/flat_parasitics.tcl $(FLAT_SEQ)
	mkdir -p $(@D)
	FLAT_LIBS='$(call flat_libs,SS)' FLAT_ODB=$< FLAT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	FLAT_SPEF=$(@:.v=.spef) FLAT_NETLIST=$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/scripts/flat_parasitics.tcl > $(@:.v=.log) 2>&1

$(FLAT_BUILD)/%: TOOL_THREADS = $(FLAT_THREADS)

# ------------------------------------------------------------------------------
# One timer session
# ------------------------------------------------------------------------------
# $(call flat_session,SCRIPT,MODE,CORNER,OUT[,SETTINGS]): the exit status goes to
# OUT/status, so that every session runs and the verdict reads them all.
define flat_session
	@mkdir -p $(4)
	@rm -f $(4)/summary.txt
	@echo "$(notdir $(1)) $(2) $(3), grade $(CHECK_GRADE): top at $(FLAT_TOP_STAGE)"
	@env -u FLOW_TEST_PORTS_FREE LAMPHUN_GRADE=$(CHECK_GRADE) \
	  FLAT_LIBS='$(call flat_libs,$(3))' \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call flat_tile_spef,$(3)) \
	  FLAT_TILE_COUNT=$(FLAT_TILE_COUNT) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(3)) \
	  FLAT_SDC=$(FLAT_SDC_$(2)) FLAT_TREE_BUILT=$(FLAT_TREE_BUILT) \
	  FLAT_LABEL='$(2) $(3), top at $(FLAT_TOP_STAGE) ($(FLAT_STAGE_NOTE))' FLAT_OUT=$(4) \
	  SKEW_SPREAD_PS=$(SKEW_SPREAD_PS) SKEW_TILE_STEP_PS=$(SKEW_TILE_STEP_PS) $(5) \
	  $(FLAT_STA) -no_splash -threads 1 -exit $(1) > $(4)/sta.log 2>&1; echo $$? > $(4)/status
endef

flat_ready:
	@test -n "$(FLAT_TOP_STAGE)" || { echo "no layout of lamphun_gemm under $(FLAT_TOP_RESULTS)"; exit 1; }

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= SS FF
FLAT_SDC_func  ?= $(PROJECT_ROOT)/constraints/lamphun_gemm.func.sdc
FLAT_SDC_shift ?= $(PROJECT_ROOT)/constraints/lamphun_gemm.shift.sdc
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

$(FLAT_BUILD)/timing/%/status: flat_ready $(FLAT_SEQ) $(FLAT_TOP_NETLIST) FORCE
	$(call flat_session,$(PROJECT_ROOT)/scripts/flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D))

# Each session must leave a status of 0 and a summary with both slacks.
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/timing/$(session)/status)
	@failed=0; \
	printf '%-10s %8s %8s %9s %9s %9s %9s %9s %9s  %s\n' session setup hold "hop s" "hop h" \
	  "top>t s" "top>t h" "t>top s" "t>top h" verdict; \
	for session in $(FLAT_SESSIONS); do \
	  dir=$(FLAT_BUILD)/timing/$$session; \
	  line=$$(awk ' \
	    function low(key, value) { if (!(key in worst) || value + 0 < worst[key]) worst[key] = value + 0 } \
	    $$1 == "setup" || $$1 == "hold" { value[$$1] = $$2 } \
	    $$1 ~ /^hop_/ && $$2 != "none" { split($$1, part, "_"); low("hop_" part[3], $$2) } \
	    $$1 ~ /^(top>tile|tile>top)_/ && $$2 != "none" { value[$$1] = $$2 } \
	    $$1 == "verdict" { verdict = $$2 } \
	    END { \
	      if (!("setup" in value) || !("hold" in value) || verdict == "") exit 1; \
	      printf "%8.1f %8.1f %9s %9s %9s %9s %9s %9s  %s", value["setup"], value["hold"], \
	        ("hop_setup" in worst) ? sprintf("%.1f", worst["hop_setup"]) : "-", \
	        ("hop_hold" in worst) ? sprintf("%.1f", worst["hop_hold"]) : "-", \
	        ("top>tile_setup" in value) ? value["top>tile_setup"] : "-", \
	        ("top>tile_hold" in value) ? value["top>tile_hold"] : "-", \
	        ("tile>top_setup" in value) ? value["tile>top_setup"] : "-", \
	        ("tile>top_hold" in value) ? value["tile>top_hold"] : "-", verdict }' \
	    $$dir/summary.txt 2>/dev/null); \
	  if [ $$? -ne 0 ] || [ -z "$$line" ]; then \
	    printf '%-10s no result, see %s\n' $$session $$dir/sta.log; \
	    grep -m3 -i '^error' $$dir/sta.log | sed 's/^/           /'; \
	    failed=1; continue; \
	  fi; \
	  printf '%-10s %s\n' $$session "$$line"; \
	  if [ "$$(cat $$dir/status)" != 0 ] || ! echo "$$line" | grep -q 'PASS$$'; then failed=1; fi; \
	done; \
	echo "grade $(CHECK_GRADE), top at $(FLAT_TOP_STAGE) ($(FLAT_STAGE_NOTE)); reports in $(FLAT_BUILD)/timing"; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# ------------------------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------------------------
# Specification: 100 ps across the top and the tiles, and 15 ps between
# neighbouring tiles' clock pins for the hop.
SKEW_SPREAD_PS    ?= 100
SKEW_TILE_STEP_PS ?= 15

$(FLAT_BUILD)/skew/%/status: flat_ready $(FLAT_SEQ) $(FLAT_TOP_NETLIST) FORCE
	$(call flat_session,$(PROJECT_ROOT)/scripts/skew_check.tcl,func,$*,$(@D))

skew-check: $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/skew/$(corner)/status)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  dir=$(FLAT_BUILD)/skew/$$corner; \
	  line=$$(awk '{ value[$$1] = $$2 } \
	    END { if (!("spread" in value) || !("tile_step" in value) || !("verdict" in value)) exit 1; \
	      printf "spread %s ps, largest tile step %s ps, %s", value["spread"], value["tile_step"], value["verdict"] }' \
	    $$dir/summary.txt 2>/dev/null); \
	  if [ $$? -ne 0 ] || [ -z "$$line" ]; then \
	    echo "$$corner: no result, see $$dir/sta.log"; \
	    grep -m3 -i '^error' $$dir/sta.log | sed 's/^/    /'; \
	    failed=1; continue; \
	  fi; \
	  echo "$$corner: $$line"; \
	  grep '^FAIL' $$dir/skew.rpt | sed 's/^/    /'; \
	  if [ "$$(cat $$dir/status)" != 0 ] || ! echo "$$line" | grep -q 'PASS$$'; then failed=1; fi; \
	done; \
	echo "grade $(CHECK_GRADE), top at $(FLAT_TOP_STAGE) ($(FLAT_STAGE_NOTE)); reports in $(FLAT_BUILD)/skew"; \
	if [ $$failed -ne 0 ]; then echo "skew-check: FAIL"; exit 1; fi; \
	echo "skew-check: PASS"

# ------------------------------------------------------------------------------
# Tiles clocked with the top
# ------------------------------------------------------------------------------
# Specification, section 9.4: each tile's registers are clocked with the
# top's. At SS and at FF the mean late arrival over each tile's registers,
# and the flat reference of the port budgets, stay within ALIGN_LIMIT_PS of
# the top's own. The FF-to-SS ratios of each tile's path (the top's tree, its
# stages and the tile's own tree) are printed after both corners.
ALIGN_LIMIT_PS   ?= 5
ALIGN_BINDING_SS := 1
ALIGN_BINDING_FF := 1

$(FLAT_BUILD)/alignment/%/status: flat_ready $(FLAT_SEQ) $(FLAT_TOP_NETLIST) FORCE
	$(call flat_session,$(PROJECT_ROOT)/scripts/clock_alignment.tcl,func,$*,$(@D),ALIGN_LIMIT_PS=$(ALIGN_LIMIT_PS) ALIGN_BINDING=$(ALIGN_BINDING_$*))

clock-alignment: $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/alignment/$(corner)/status)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  dir=$(FLAT_BUILD)/alignment/$$corner; \
	  line=$$(awk '{ value[$$1] = $$2 } \
	    END { if (!("tile_less_top" in value) || !("flat_less_top" in value) || !("verdict" in value)) exit 1; \
	      printf "tiles less top %s ps (largest %s), flat reference less top-only %s ps, lead as built %s ps, %s", \
	        value["tile_less_top"], value["tile_less_top_largest"], value["flat_less_top"], value["lead_built"], value["verdict"] }' \
	    $$dir/summary.txt 2>/dev/null); \
	  if [ $$? -ne 0 ] || [ -z "$$line" ]; then \
	    echo "$$corner: no result, see $$dir/sta.log"; \
	    grep -m3 -i '^error' $$dir/sta.log | sed 's/^/    /'; \
	    failed=1; continue; \
	  fi; \
	  echo "$$corner: $$line"; \
	  grep '^over' $$dir/alignment.rpt | sed 's/^/    /'; \
	  if [ "$$(cat $$dir/status)" != 0 ] || echo "$$line" | grep -q 'FAIL$$'; then failed=1; fi; \
	done; \
	if [ -f $(FLAT_BUILD)/alignment/SS/summary.txt ] && [ -f $(FLAT_BUILD)/alignment/FF/summary.txt ]; then \
	  awk 'FNR == 1 { corner++ } { value[corner, $$1] = $$2 } \
	    $$1 ~ /_tree_late$$/ && corner == 1 { tile = $$1; sub(/_tree_late$$/, "", tile); tiles[++count] = tile } \
	    END { printf "%-18s %-24s %-24s %-24s\n", "late arrival, ps", "top tree SS FF ratio", "stages SS FF ratio", "tile SS FF ratio"; \
	      for (i = 1; i <= count; i++) { t = tiles[i]; line = sprintf("%-18s", t); \
	        split("tree_late stage_late insertion_late", keys, " "); \
	        for (k = 1; k <= 3; k++) { ss = value[1, t "_" keys[k]]; ff = value[2, t "_" keys[k]]; \
	          line = line sprintf(" %7.1f %7.1f %6.3f  ", ss, ff, (ss > 0 ? ff / ss : 0)) } \
	        print line; print "  stage cells " value[1, t "_stage_cells"] } }' \
	    $(FLAT_BUILD)/alignment/SS/summary.txt $(FLAT_BUILD)/alignment/FF/summary.txt \
	    | tee $(FLAT_BUILD)/alignment/ratios.txt; \
	fi; \
	echo "top at $(FLAT_TOP_STAGE) ($(FLAT_STAGE_NOTE)); reports in $(FLAT_BUILD)/alignment"; \
	if [ $$failed -ne 0 ]; then echo "clock-alignment: FAIL"; exit 1; fi; \
	echo "clock-alignment: PASS"

# ------------------------------------------------------------------------------
# IR-drop sum
# ------------------------------------------------------------------------------
# Each level's share is its own limit under [limits]; the sum per rail is
# the specification's 3%. Each grade's sign-off runs its workload at its own
# clock, so the sum takes the reports of the configurations of CHECK_GRADE.
IR_TILE_CONFIG ?= lamphun_tile$(call grade_suffix,$(CHECK_GRADE))
IR_TOP_CONFIG  ?= lamphun_gemm$(call grade_suffix,$(CHECK_GRADE))
IR_TILE_REPORT ?= $(PROJECT_ROOT)/build/signoff/$(IR_TILE_CONFIG)/report.json
IR_TOP_REPORT  ?= $(PROJECT_ROOT)/build/signoff/$(IR_TOP_CONFIG)/report.json
IR_TOTAL_PCT   ?= 3.0

ir-sum:
	@echo "ir-sum: grade $(CHECK_GRADE), $(IR_TILE_CONFIG) and $(IR_TOP_CONFIG)"
	$(PYTHON) $(PROJECT_ROOT)/scripts/ir_sum.py \
	  --tile-report $(IR_TILE_REPORT) --tile-limits $(PROJECT_ROOT)/signoff/$(IR_TILE_CONFIG).limits.toml \
	  --top-report $(IR_TOP_REPORT) --top-limits $(PROJECT_ROOT)/signoff/$(IR_TOP_CONFIG).limits.toml \
	  --total-pct $(IR_TOTAL_PCT)

.PHONY: flat_ready
FORCE:

# ------------------------------------------------------------------------------
# Hold buffers by endpoint class and by the check that asks for them
# ------------------------------------------------------------------------------
# Each session loads one mode and one corner on a level's sign-off
# extraction. make -j 4 hold-census runs four side by side.
CENSUS_BUILD    ?= $(PROJECT_ROOT)/build/census
CENSUS_SESSIONS := func_FF func_SS shift_FF shift_SS
census_level     = $(firstword $(subst /, ,$(1)))
census_mode      = $(firstword $(subst _, ,$(lastword $(subst /, ,$(1)))))
census_corner    = $(lastword $(subst _, ,$(1)))
census_view      = $(PROJECT_ROOT)/build/lamphun_tile/views/lamphun_tile_$(if $(filter FF,$(1)),fast,slow).lib

$(CENSUS_BUILD)/%.done: $(FLAT_SEQ) $(PROJECT_ROOT)/scripts/hold_census.tcl
	mkdir -p $(@D)
	CENSUS_ODB=$(PROJECT_ROOT)/build/signoff/lamphun_$(call census_level,$*)/layout/final.odb \
	CENSUS_SPEF=$(PROJECT_ROOT)/build/signoff/lamphun_$(call census_level,$*)/parasitics/$(call census_corner,$*).spef \
	CENSUS_SDC=$(PROJECT_ROOT)/constraints/lamphun_$(call census_level,$*).$(call census_mode,$*).sdc \
	CENSUS_LIBS='$(call flat_libs,$(call census_corner,$*)) $(if $(filter gemm,$(call census_level,$*)),$(call census_view,$(call census_corner,$*)))' \
	CENSUS_MODE=$(call census_mode,$*) CENSUS_CORNER=$(call census_corner,$*) CENSUS_OUT=$(@D) \
	openroad -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/hold_census.tcl > $(@:.done=.log) 2>&1

hold-census: $(foreach level,tile gemm,$(foreach session,$(CENSUS_SESSIONS),$(CENSUS_BUILD)/$(level)/$(session).done))
	$(PYTHON) $(PROJECT_ROOT)/scripts/hold_census.py --dir $(CENSUS_BUILD)/tile --level tile \
		$(if $(CENSUS_TILE_BUFFERS),--expect-buffers $(CENSUS_TILE_BUFFERS)) --out $(CENSUS_BUILD)/tile/census.txt
	$(PYTHON) $(PROJECT_ROOT)/scripts/hold_census.py --dir $(CENSUS_BUILD)/gemm --level top \
		$(if $(CENSUS_GEMM_BUFFERS),--expect-buffers $(CENSUS_GEMM_BUFFERS)) --out $(CENSUS_BUILD)/gemm/census.txt

# ------------------------------------------------------------------------------
# Spare-cell groups at both levels
# ------------------------------------------------------------------------------
# The pictures read a layout that is already built: its DEF is no
# prerequisite, so a picture never starts a layout run.
SPARE_TILE_DEF  ?= $(PROJECT_ROOT)/build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.def
SPARE_TILE_LEFS ?= $(TILE_FLOORPLAN_LEFS)
SPARE_TILE_PNG  ?= $(PROJECT_ROOT)/build/lamphun_tile/reports/asap7/lamphun_tile/base/lamphun_tile_spares.png
SPARE_GEMM_DEF  ?= $(GEMM_RESULTS)/6_final.def
SPARE_GEMM_LEFS ?= $(GEMM_LEFS)
SPARE_GEMM_PNG  ?= $(GEMM_REPORTS)/lamphun_gemm_spares.png

.PHONY: tile-spare-picture gemm-spare-picture

# $(call spare_picture,TARGET,DEF,LEFS,PNG,WIDTH)
define spare_picture
	@test -f $(2) || { echo "$(1): no layout at $(2)"; exit 1; }
	mkdir -p $(dir $(4))
	klayout -zz -r $(PROJECT_ROOT)/scripts/spare_picture.py -rd def=$(2) -rd lefs='$(3)' \
		-rd plan=$(PROJECT_ROOT)/flow/spare_plan.tcl -rd png=$(4) -rd width=$(5)
endef

tile-spare-picture:
	$(call spare_picture,$@,$(SPARE_TILE_DEF),$(SPARE_TILE_LEFS),$(SPARE_TILE_PNG),1200)

gemm-spare-picture:
	$(call spare_picture,$@,$(SPARE_GEMM_DEF),$(SPARE_GEMM_LEFS),$(SPARE_GEMM_PNG),2400)

# ------------------------------------------------------------------------------
# Spare rules of the floorplan check, each seen to fail on a faulty layout
# ------------------------------------------------------------------------------
# SPARE_FAULT_LEVEL is tile or gemm, SPARE_FAULT_DEF a layout of that level
# with its spare groups, from global placement on. The faulty DEFs and the
# check's logs go to SPARE_FAULT_BUILD.
SPARE_FAULT_LEVEL    ?= tile
SPARE_FAULT_DEF      ?= $(PROJECT_ROOT)/build/lamphun_$(SPARE_FAULT_LEVEL)/results/asap7/lamphun_$(SPARE_FAULT_LEVEL)/base/3_3_place_gp.def
SPARE_FAULT_BUILD    ?= $(PROJECT_ROOT)/build/spare_faults/$(SPARE_FAULT_LEVEL)
SPARE_FAULT_TILE_LEF ?= $(PROJECT_ROOT)/build/lamphun_tile/views/lamphun_tile.lef
SPARE_FAULT_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(if $(filter gemm,$(SPARE_FAULT_LEVEL)),$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef \
	fakeram_256x128.lef fakeram7_64x256.lef fakeram7_64x21.lef) $(SPARE_FAULT_TILE_LEF))

.PHONY: spare-faults

# The DEF is no prerequisite, so that the target never starts a layout run.
spare-faults:
	@test -n "$(filter tile gemm,$(SPARE_FAULT_LEVEL))" || { echo "SPARE_FAULT_LEVEL is tile or gemm"; exit 1; }
	@test -f $(SPARE_FAULT_DEF) || { echo "no layout $(SPARE_FAULT_DEF)"; exit 1; }
	mkdir -p $(SPARE_FAULT_BUILD)
	SPARE_FAULT_DEF=$(SPARE_FAULT_DEF) SPARE_FAULT_OUT=$(SPARE_FAULT_BUILD) \
	CHECK_LEFS='$(SPARE_FAULT_LEFS)' CHECK_CONFIG=$(PROJECT_ROOT)/flow/lamphun_$(SPARE_FAULT_LEVEL)/config.mk \
	openroad -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/spare_faults.tcl

# ------------------------------------------------------------------------------
# Chain rules of the floorplan check, each seen to fail on a faulty layout
# ------------------------------------------------------------------------------
# SCAN_FAULT_LEVEL is tile or gemm, SCAN_FAULT_DEF a layout of that level from
# global placement on. The faults take the test_mode gate of one chain that
# the level stitches itself out of the chain's path: the port driven around
# it, its test_mode input on scan_en, and its chain input cut.
SCAN_FAULT_LEVEL ?= tile
SCAN_FAULT_DEF   ?= $(PROJECT_ROOT)/build/lamphun_$(SCAN_FAULT_LEVEL)/results/asap7/lamphun_$(SCAN_FAULT_LEVEL)/base/3_3_place_gp.def
SCAN_FAULT_BUILD ?= $(PROJECT_ROOT)/build/scan_gate_faults/$(SCAN_FAULT_LEVEL)
SCAN_FAULT_RULE   = $(if $(filter gemm,$(SCAN_FAULT_LEVEL)),top_chains,scan_chains)
SCAN_FAULT_CHAIN  = $(if $(filter gemm,$(SCAN_FAULT_LEVEL)),32,0)
SCAN_FAULT_LEFS   = $(if $(filter gemm,$(SCAN_FAULT_LEVEL)),$(GEMM_LEFS),$(TILE_FLOORPLAN_LEFS))

.PHONY: scan-gate-faults

# The DEF is no prerequisite, so that the target never starts a layout run.
scan-gate-faults:
	@test -n "$(filter tile gemm,$(SCAN_FAULT_LEVEL))" || { echo "SCAN_FAULT_LEVEL is tile or gemm"; exit 1; }
	@test -f $(SCAN_FAULT_DEF) || { echo "no layout $(SCAN_FAULT_DEF)"; exit 1; }
	mkdir -p $(SCAN_FAULT_BUILD)
	SCAN_FAULT_DEF=$(SCAN_FAULT_DEF) SCAN_FAULT_OUT=$(SCAN_FAULT_BUILD) \
	SCAN_FAULT_RULE=$(SCAN_FAULT_RULE) SCAN_FAULT_CHAIN=$(SCAN_FAULT_CHAIN) \
	CHECK_LEFS='$(SCAN_FAULT_LEFS)' CHECK_CONFIG=$(PROJECT_ROOT)/flow/lamphun_$(SCAN_FAULT_LEVEL)/config.mk \
	openroad -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/scan_gate_faults.tcl

# ------------------------------------------------------------------------------
# Worst setup path of each path group at SS, at each speed grade
# ------------------------------------------------------------------------------
# GROUPS_STAGE names the database (3_place, 5_1_grt, 6_final) and
# GROUPS_GRADES the speed grades; scripts/path_groups.tcl writes one table
# per level, stage and grade into the level's reports. It stops on a group
# that finds no pin or path.
GROUPS_STAGE  ?= 3_place
GROUPS_GRADES ?= 1200 1067
GROUPS_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GROUPS_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(GROUPS_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(GROUPS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(GROUPS_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

define path_groups
	mkdir -p $(3)
	for grade in $(GROUPS_GRADES); do \
	  env -u FLOW_TEST_PORTS_FREE LAMPHUN_GRADE=$$grade GROUPS_ODB=$(2)/$(GROUPS_STAGE).odb GROUPS_LEVEL=$(1) \
	    GROUPS_SDC=$(PROJECT_ROOT)/constraints/$(1).func.sdc GROUPS_LIBS='$(4)' \
	    GROUPS_SPEF=$(if $(filter 6_final,$(GROUPS_STAGE)),$(2)/6_final.spef) \
	    GROUPS_REPORT=$(3)/$(GROUPS_STAGE)_groups_$$grade.rpt \
	    $(LAYOUT_SCRIPT) $(PROJECT_ROOT)/scripts/path_groups.tcl > $(3)/$(GROUPS_STAGE)_groups_$$grade.log 2>&1 \
	    || { tail -5 $(3)/$(GROUPS_STAGE)_groups_$$grade.log; exit 1; }; \
	  cat $(3)/$(GROUPS_STAGE)_groups_$$grade.rpt; \
	done
endef

.PHONY: tile-path-groups gemm-path-groups

tile-path-groups:
	$(call path_groups,lamphun_tile,$(TILE_RESULTS),$(TILE_REPORTS),$(GROUPS_CELL_LIBS))

gemm-path-groups:
	$(call path_groups,lamphun_gemm,$(GEMM_RESULTS),$(GEMM_REPORTS),$(GROUPS_CELL_LIBS) $(SRAM_LIBS) $(TILE_SLOW_LIB))

# ------------------------------------------------------------------------------
# Leakage that the SLVT cells add, at TT
# ------------------------------------------------------------------------------
VT_BUILD     ?= $(PROJECT_ROOT)/build/vt_leakage
VT_CELL_LIBS  = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(GROUPS_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
	$(GROUPS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(GROUPS_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

.PHONY: vt-leakage

vt-leakage:
	mkdir -p $(VT_BUILD)/tile $(VT_BUILD)/gemm
	VT_ODB=$(TILE_RESULTS)/6_final.odb VT_LIBS='$(VT_CELL_LIBS)' VT_OUT=$(VT_BUILD)/tile \
	  $(LAYOUT_SCRIPT) $(PROJECT_ROOT)/scripts/vt_leakage.tcl > $(VT_BUILD)/tile/vt_leakage.log 2>&1 \
	  || { tail -5 $(VT_BUILD)/tile/vt_leakage.log; exit 1; }
	VT_ODB=$(GEMM_RESULTS)/6_final.odb VT_LIBS='$(VT_CELL_LIBS) $(SRAM_LIBS) $(TILE_VIEWS)/lamphun_tile_typ.lib' VT_OUT=$(VT_BUILD)/gemm \
	  $(LAYOUT_SCRIPT) $(PROJECT_ROOT)/scripts/vt_leakage.tcl > $(VT_BUILD)/gemm/vt_leakage.log 2>&1 \
	  || { tail -5 $(VT_BUILD)/gemm/vt_leakage.log; exit 1; }
	@grep -h '^vt_leakage:' $(VT_BUILD)/tile/vt_leakage.log $(VT_BUILD)/gemm/vt_leakage.log
