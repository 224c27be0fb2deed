# ==============================================================================
# pins.mk : outline and pins of both abstracts against release 1.4
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON       ?= python3

PINS_SCRIPT     := $(PROJECT_ROOT)/scripts/lef_pins.py
PINS_TILE_TABLE ?= $(PROJECT_ROOT)/flow/reference/lamphun_tile_1.4.pins
PINS_GEMM_TABLE ?= $(PROJECT_ROOT)/flow/reference/lamphun_gemm_1.4.pins
PINS_TILE_LEF   ?= $(PROJECT_ROOT)/build/lamphun_tile/views/lamphun_tile.lef
PINS_GEMM_LEF   ?= $(or $(VIEWS_DIR),$(PROJECT_ROOT)/build/views)/lamphun_gemm.lef

.PHONY: pins-check pins-fault

# ------------------------------------------------------------------------------
# Both abstracts against the release 1.4 tables
# ------------------------------------------------------------------------------
# The LEFs are no prerequisites, so that the target never starts a layout
# run. A missing LEF or table fails the comparison.
pins-check:
	@failed=0; \
	for pair in "$(PINS_TILE_TABLE) $(PINS_TILE_LEF)" "$(PINS_GEMM_TABLE) $(PINS_GEMM_LEF)"; do \
	  set -- $$pair; \
	  echo "pins: $$2 against $$1"; \
	  $(PYTHON) $(PINS_SCRIPT) compare $$1 $$2 || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "pins-check: FAIL"; exit 1; fi; \
	echo "pins-check: PASS"

# ------------------------------------------------------------------------------
# Faults the comparison must catch
# ------------------------------------------------------------------------------
# The copies are judged against a table of the untouched LEF, so that the
# fault is the only difference and any tile abstract can serve. M4 runs
# horizontally at a pitch of 0.048 um (asap7_tech_1x_201209.lef), so the
# first M4 pin rectangle moves up by that much.
PINS_FAULT_LEF   ?= $(PINS_TILE_LEF)
PINS_FAULT_WORK  ?= $(PROJECT_ROOT)/build/pins_fault
PINS_FAULT_LAYER := M4
PINS_FAULT_STEP  := 0.048

pins-fault:
	@test -f $(PINS_FAULT_LEF) || { echo "pins-fault: no tile abstract $(PINS_FAULT_LEF)"; exit 1; }
	rm -rf $(PINS_FAULT_WORK)
	mkdir -p $(PINS_FAULT_WORK)
	cp $(PINS_FAULT_LEF) $(PINS_FAULT_WORK)/untouched.lef
	$(PYTHON) $(PINS_SCRIPT) write $(PINS_FAULT_WORK)/untouched.lef $(PINS_FAULT_WORK)/untouched.pins

# One pin a track off
	awk -v layer=$(PINS_FAULT_LAYER) -v step=$(PINS_FAULT_STEP) -v note=$(PINS_FAULT_WORK)/moved.pin ' \
	  $$1 == "PIN" { pin = $$2 } \
	  $$1 == "OBS" { pin = "" } \
	  $$1 == "LAYER" { current = $$2 } \
	  !moved && pin != "" && current == layer && $$1 == "RECT" { $$3 += step; $$5 += step; moved = pin } \
	  { print } \
	  END { if (!moved) exit 1; print moved > note }' \
	  $(PINS_FAULT_WORK)/untouched.lef > $(PINS_FAULT_WORK)/moved.lef

# The first two pins swapped
	awk -v note=$(PINS_FAULT_WORK)/swapped.pin ' \
	  { line[NR] = $$0 } \
	  $$1 == "PIN" && count < 2 { count++; start[count] = NR; name[count] = $$2 } \
	  $$1 == "END" && count > 0 && $$2 == name[count] && !stop[count] { stop[count] = NR } \
	  END { \
	    if (!stop[2]) exit 1; \
	    for (i = 1; i < start[1]; i++) print line[i]; \
	    for (i = start[2]; i <= stop[2]; i++) print line[i]; \
	    for (i = stop[1] + 1; i < start[2]; i++) print line[i]; \
	    for (i = start[1]; i <= stop[1]; i++) print line[i]; \
	    for (i = stop[2] + 1; i <= NR; i++) print line[i]; \
	    print name[1] " and " name[2] > note }' \
	  $(PINS_FAULT_WORK)/untouched.lef > $(PINS_FAULT_WORK)/swapped.lef

# Control, then the two faults
	@cd $(PINS_FAULT_WORK) && missed=0; \
	$(PYTHON) $(PINS_SCRIPT) compare untouched.pins untouched.lef > untouched.log; \
	if [ $$? -ne 0 ]; then echo "pins-fault: the untouched copy fails its own table"; tail -3 untouched.log; exit 1; fi; \
	pin=$$(cat moved.pin); \
	$(PYTHON) $(PINS_SCRIPT) compare untouched.pins moved.lef > moved.log; \
	if [ $$? -eq 1 ] && grep -qF "lef_pins: pin $$pin moved" moved.log; then \
	  echo "caught: $$pin one $(PINS_FAULT_LAYER) track off"; \
	else echo "MISSED: $$pin one $(PINS_FAULT_LAYER) track off"; missed=1; fi; \
	grep '^lef_pins' moved.log | sed 's/^/  /'; \
	pins=$$(cat swapped.pin); \
	$(PYTHON) $(PINS_SCRIPT) compare untouched.pins swapped.lef > swapped.log; \
	if [ $$? -eq 1 ] && grep -qF "lef_pins: other order" swapped.log; then \
	  echo "caught: $$pins swapped in order"; \
	else echo "MISSED: $$pins swapped in order"; missed=1; fi; \
	grep '^lef_pins' swapped.log | sed 's/^/  /'; \
	exit $$missed
