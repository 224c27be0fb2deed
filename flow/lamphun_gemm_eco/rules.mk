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

ECO_COPIED_FILES := $(foreach folder,$(ECO_COPIED),$(shell find $(PROJECT_ROOT)/$(folder) -type f 2>/dev/null | sort))

.PHONY: eco-sources eco-sim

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
