# ==============================================================================
# Makefile : build, test and sign-off targets of Lamphun-GEMM
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON       ?= python3

# Speed grade whose constraints synthesis and the layout flow read
# (specification, section 15). One layout serves both grades; the checks
# that judge it at each grade name theirs in their own commands.
LAYOUT_GRADE := 1200
export LAMPHUN_GRADE := $(LAYOUT_GRADE)

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/lamphun_tile/rules.mk
include $(PROJECT_ROOT)/flow/lamphun_tile/check.mk
include $(PROJECT_ROOT)/flow/lamphun_tile/ci.mk
include $(PROJECT_ROOT)/flow/lamphun_gemm/rules.mk
include $(PROJECT_ROOT)/flow/views.mk
include $(PROJECT_ROOT)/flow/checks.mk
include $(PROJECT_ROOT)/flow/pins.mk
include $(PROJECT_ROOT)/flow/shift.mk

.PHONY: help ci signoff model cases-check sim function early-all gemm-check-final mutant-bench \
	reset-proofs reset-proof-fault reset-proofs-induction reset-proofs-induction-fault

help:
	@echo "make ci               the checks that run on every landing"
	@echo "make model            the reference model's own checks"
	@echo "make cases-check      regenerate the test cases and compare"
	@echo "make sim TEST=NAME    one testbench run in the simulator"
	@echo "make mutant-bench     the listed mutants in a copy of the RTL, each against the bench"
	@echo "make reset-proofs     bounded proofs of the tile's reset mutants under the top's drive"
	@echo "make reset-proofs-induction  the array clock mutants step by step, unbounded"
	@echo "make function         sign-off lock, design, bench and mutants at both levels"
	@echo "make tile-place       the tile through detailed placement"
	@echo "make gemm-place       the top through detailed placement"
	@echo "make early-all        sign-off --early at both levels"
	@echo "make signoff          every level to GDS, its whole sign-off and the project's own checks"
	@echo "make views            the hand-off views, each read back, with checksums (after make signoff)"
	@echo "make views-boundary   the top on the tile's views against flat timing"
	@echo "make shift-power      scan shift power of both levels beside sign-off's functional power"
	@echo "make shift-ir         static IR drop in scan shift on sign-off's scale, both levels"
	@echo "make shift-faults     each shift check seen to fail on a bad input"

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------
model:
	$(PYTHON) model/test_model.py

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) tests/cases/generate.py --out build/cases
	diff -r -x README.rst -x generate.py build/cases tests/cases

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
TEST ?= workload
SEED ?= 1

sim:
	$(SIMULATE) $(TEST) $(SEED)

# Each listed mutant must fail some run, and the unchanged RTL must pass all.
# Runs start from all ones and from random states, in Verilator as sign-off
# runs them.
MUTANTS      ?= tile-8 tile-90 tile-103 tile-93 gemm-10 gemm-29 gemm-99 gemm-108 tile-19
MUTANT_RUNS  ?= workload,kvals,traffic,stall,clearbits,specials,malformed,core_reset,cfg_reset,resets,registers,interrupt
MUTANT_JOBS  ?= 4

mutant-bench:
	$(PYTHON) scripts/mutant_bench.py --mutant none --out build/mutants/none --runs $(MUTANT_RUNS) --jobs $(MUTANT_JOBS)
	status=0; for mutant in $(MUTANTS); do \
		$(PYTHON) scripts/mutant_bench.py --mutant $$mutant --out build/mutants/$$mutant \
			--runs $(MUTANT_RUNS) --jobs $(MUTANT_JOBS) > build/mutants/$$mutant.log 2>&1 || status=1; \
		tail -n 1 build/mutants/$$mutant.log; \
	done; exit $$status

# A proof that does not finish within RESET_PROOF_LIMIT seconds fails. The
# fault drops the rule that START comes first after a reset, and must fail.
RESET_PROOF_MUTANTS ?= tile-8 tile-90 tile-103 tile-93 gemm-10 gemm-29 gemm-99 gemm-108
RESET_PROOF_DEPTH   ?= 48
RESET_PROOF_LIMIT   ?= 2700

reset-proofs:
	status=0; for mutant in $(RESET_PROOF_MUTANTS); do \
		$(PYTHON) scripts/reset_proof.py --mutant $$mutant --out build/formal/$$mutant \
			--depth $(RESET_PROOF_DEPTH) --limit $(RESET_PROOF_LIMIT) || status=1; \
	done; exit $$status

reset-proof-fault:
	mkdir -p build/formal
	$(PYTHON) scripts/reset_proof.py --mutant tile-8 --out build/formal/tile-8_without_start \
		--depth $(RESET_PROOF_DEPTH) --limit $(RESET_PROOF_LIMIT) --without-start-rule \
		| tee build/formal/tile-8_without_start.log
	grep -q ': FAIL ' build/formal/tile-8_without_start.log

# The array clock mutants by the steps of their argument, each step proved by
# k-induction with the ones before it assumed, and a tile east of a mutant
# fed the codes it may send. A step that does not finish within
# RESET_STEP_LIMIT seconds fails.
RESET_STEP_PROOFS ?= tile-93 gemm-99 gemm-10 downstream
RESET_STEP_LIMIT  ?= 2400

reset-proofs-induction:
	status=0; for proof in $(RESET_STEP_PROOFS); do \
		$(PYTHON) scripts/reset_steps.py --proof $$proof --out build/formal_steps/$$proof \
			--limit $(RESET_STEP_LIMIT) || status=1; \
	done; exit $$status

# Mutant 19, which the bench kills, must fail its codes, and mutant 93 must
# fail the bounded proofs' rule for its east code, with steps 1 to 4 assumed.
reset-proofs-induction-fault:
	mkdir -p build/formal_steps
	$(PYTHON) scripts/reset_steps.py --proof tile-19 --out build/formal_steps/tile-19 \
		--limit $(RESET_STEP_LIMIT) | tee build/formal_steps/tile-19.log
	grep -q 'step 2 codes: FAIL' build/formal_steps/tile-19.log
	$(PYTHON) scripts/reset_steps.py --proof tile-93 --out build/formal_steps/tile-93_east_equal --steps 5-5 \
		--mode bmc --depth 40 --define=-DEAST_EQUAL --limit $(RESET_STEP_LIMIT) \
		| tee build/formal_steps/tile-93_east_equal.log
	grep -q 'step 5 outputs: FAIL outputs_east_code' build/formal_steps/tile-93_east_equal.log

# ------------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ------------------------------------------------------------------------------
function:
	signoff run signoff/lamphun_gemm.toml --only lock,design,bench,mutants --out build/signoff/function_gemm
	signoff run signoff/lamphun_tile.toml --only lock,design --out build/signoff/function_tile

early-all: tile-early gemm-early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci:
	bash scripts/ci_steps.sh

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------
signoff:
	bash scripts/signoff_steps.sh

# The top's floorplan rules on its routed layout
gemm-check-final: $(GEMM_RESULTS)/6_final.def
	CHECK_DEF=$< CHECK_LEFS='$(GEMM_LEFS)' CHECK_CONFIG=$(GEMM_CONFIG) \
	openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
