# ==============================================================================
# views.mk : hand-off views of the tile and the top
# ==============================================================================

VIEWS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT   ?= $(abspath $(dir $(VIEWS_MAKEFILE))/..)
FLOW_HOME      ?= /opt/orfs/flow
VIEWS_DIR      ?= $(PROJECT_ROOT)/build/views
VIEWS_THREADS  ?= 2
VIEWS_JOBS     ?= 6

.PHONY: views

# Suffix of a speed grade's files and read-backs: none at 1.067 GHz
views_speed = $(if $(filter 1067,$(1)),,_$(1))

ifndef VIEWS_COLLECT

# The views are collected by a make of their own that reads none of the
# layout rules. A built layout is then only an input there, and a changed
# source never starts a layout run from this target.
views:
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) -f $(VIEWS_MAKEFILE) VIEWS_COLLECT=1 TOOL_THREADS=$(VIEWS_THREADS) views

# The top's abstract alone, for the pin comparison ahead of the hand-off set
.PHONY: views-top-lef
views-top-lef:
	@$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) VIEWS_COLLECT=1 TOOL_THREADS=$(VIEWS_THREADS) $(VIEWS_DIR)/lamphun_gemm.lef

else

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/checks.mk

.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Built layouts, their sign-off runs and the tile's views
# ------------------------------------------------------------------------------
# The netlists and the parasitics of the hand-off set are those that each
# level's sign-off run exported and extracted. The kit has one RC corner, so
# its extraction is the same file at SS, TT and FF, and one SPEF a level is
# delivered; the copy fails if the three differ. The GDS
# and the tile's abstract and Liberty views are those of the flow, which
# the top's sign-off read.
VIEWS_TILE_RESULTS ?= $(PROJECT_ROOT)/build/lamphun_tile/results/asap7/lamphun_tile/base
VIEWS_TILE_VIEWS   ?= $(PROJECT_ROOT)/build/lamphun_tile/views
VIEWS_TILE_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/lamphun_tile
VIEWS_SDC_lamphun_tile ?= $(PROJECT_ROOT)/constraints

VIEWS_TOP_RESULTS  ?= $(or $(GEMM_BUILD),$(PROJECT_ROOT)/build/lamphun_gemm)/results/asap7/lamphun_gemm/base
VIEWS_TOP_SIGNOFF  ?= $(PROJECT_ROOT)/build/signoff/lamphun_gemm
VIEWS_SDC_lamphun_gemm ?= $(PROJECT_ROOT)/constraints
VIEWS_CORNERS      := slow typ fast
VIEWS_SPEEDS       := 1067 1200
VIEWS_GRADES       := SS TT FF
VIEWS_MODES        := func shift
VIEWS_LEVELS       := lamphun_tile lamphun_gemm

views_grade  = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))
views_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typ,fast))

VIEWS_TILE_INPUTS := $(VIEWS_TILE_VIEWS)/lamphun_tile.lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_VIEWS)/lamphun_tile_$(corner).lib)

# Missing inputs
# These rules only report: the layouts and sign-off runs are made by their
# own targets.
views_missing = @echo "views: $@ is missing; run $(1) first" >&2; exit 1

$(VIEWS_TILE_RESULTS)/6_final.gds:
	$(call views_missing,make tile-gds)
$(VIEWS_TILE_INPUTS):
	$(call views_missing,make tile-views)
$(VIEWS_TILE_RESULTS)/spares.csv:
	$(call views_missing,make tile-gds)
$(VIEWS_TOP_RESULTS)/spares.csv:
	$(call views_missing,make gemm-gds)
$(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP_RESULTS)/6_final.odb:
	$(call views_missing,make gemm-gds)
$(VIEWS_TILE_SIGNOFF)/%:
	$(call views_missing,signoff run signoff/lamphun_tile.toml (make signoff))
$(VIEWS_TOP_SIGNOFF)/%:
	$(call views_missing,signoff run signoff/lamphun_gemm.toml (make signoff))

# ------------------------------------------------------------------------------
# Libraries of the timing sessions
# ------------------------------------------------------------------------------
# The cell libraries are those of flat timing (checks.mk), one corner a
# session; the SRAM views are typical only and serve every corner.
VIEWS_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_SRAM_LIBS  := $(addprefix $(VIEWS_NLDM)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x256.lib fakeram7_64x21.lib)
VIEWS_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef
VIEWS_TECH_LEF   := $(VIEWS_LEF_DIR)/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS  := $(foreach vt,L R SL,$(VIEWS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(VIEWS_LEF_DIR)/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef fakeram7_64x21.lef)
VIEWS_STA        ?= $(FLAT_STA)
VIEWS_CHECKS     := $(VIEWS_DIR)/checks
VIEWS_LOGS       := $(VIEWS_DIR)/logs
views_libs       = $(call flat_libs,$(1))
views_seq        = $(foreach vt,LVT RVT SLVT,$(FLAT_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------
VIEWS_FILES := \
	$(foreach level,$(VIEWS_LEVELS), \
	  $(level).gds $(level).lef $(level).v \
	  $(foreach corner,$(VIEWS_CORNERS),$(level)_$(corner).lib) \
	  $(level).spef $(level)_spares.csv \
	  $(foreach speed,$(VIEWS_SPEEDS),$(foreach mode,$(VIEWS_MODES),$(foreach grade,$(VIEWS_GRADES),$(level)$(call views_speed,$(speed)).$(mode).$(grade).sdc))))

# Each speed grade has its own stand-alone SDC (LEVEL.MODE.GRADE.sdc at
# 1.067 GHz, LEVEL_1200.MODE.GRADE.sdc at 1.2 GHz) beside the one set of
# layouts, netlists, parasitics and Liberty views. The read-backs that take
# an SDC run once for each speed grade, those at 1.2 GHz named with _1200.
# Read-back of each view by a tool that uses it
#   sdc_LEVEL.MODE.GRADE   the stand-alone SDC against the project's, same slacks
#                          (reads the level's netlist, SPEF and SDC)
#   timing_GRADE           the top on the tile's abstract and Liberty view in the
#                          layout tool (reads the tile's LEF and Liberty, the top's
#                          netlist, SPEF and SDC)
#   boundary_MODE_GRADE    the same in the timer, for the comparison with flat timing
#   model_GRADE            the top's abstract and Liberty view in a chip shell
#   gds_LEVEL              the GDS in the layout viewer
#   spares_LEVEL           the spare list against the level's netlist
VIEWS_READBACK := \
	$(foreach speed,$(VIEWS_SPEEDS), \
	  $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach grade,$(VIEWS_GRADES),sdc_$(level)$(call views_speed,$(speed)).$(mode).$(grade)))) \
	  $(foreach grade,$(VIEWS_GRADES),timing$(call views_speed,$(speed))_$(grade) model$(call views_speed,$(speed))_$(grade)) \
	  $(foreach mode,$(VIEWS_MODES),$(foreach grade,SS FF,boundary$(call views_speed,$(speed))_$(mode)_$(grade)))) \
	$(foreach level,$(VIEWS_LEVELS),gds_$(level) spares_$(level))
VIEWS_STAMPS := $(foreach check,$(VIEWS_READBACK),$(VIEWS_CHECKS)/$(check)/status)

define views_copy
	@mkdir -p $(@D)
	cp $< $@
endef

define views_one_spef
	@mkdir -p $(@D)
	@for spef in $(wordlist 2,3,$^); do cmp -s $< $$spef || { echo "views: $$spef differs from $<"; exit 1; }; done
	cp $< $@
endef

# A read-back session writes its exit status; the verdict reads them all.
views_status = $(VIEWS_CHECKS)/$(1)/status

views: $(VIEWS_DIR)/SHA256SUMS
	@cd $(VIEWS_DIR) && ls -l $(VIEWS_FILES) | awk '{printf "  %12d  %s\n", $$5, $$9}'
	@echo "views: $(words $(VIEWS_FILES)) files, checksums in $(VIEWS_DIR)/SHA256SUMS"

# The checksums are written only once every view has been read back.
$(VIEWS_DIR)/SHA256SUMS: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_STAMPS)
	@failed=0; \
	for check in $(VIEWS_READBACK); do \
	  status=$$(cat $(VIEWS_CHECKS)/$$check/status 2>/dev/null); \
	  line=$$(grep -h '^\(resolve-compare\|views\|model\|gds-view\|spare-list\)' $(VIEWS_CHECKS)/$$check/out.log 2>/dev/null | tail -n 1); \
	  if [ "$$status" = 0 ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %-28s %s\n' $$verdict $$check "$$line"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "views: a view failed its read-back, see $(VIEWS_CHECKS)"; rm -f $@; exit 1; fi
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > $(@F)

# ------------------------------------------------------------------------------
# Copies: GDS, abstracts, Liberty of the tile, netlists and parasitics
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/lamphun_tile.gds: $(VIEWS_TILE_RESULTS)/6_final.gds
	$(views_copy)
$(VIEWS_DIR)/lamphun_tile.lef: $(VIEWS_TILE_VIEWS)/lamphun_tile.lef
	$(views_copy)
$(VIEWS_DIR)/lamphun_tile_%.lib: $(VIEWS_TILE_VIEWS)/lamphun_tile_%.lib
	$(views_copy)
$(VIEWS_DIR)/lamphun_tile.v: $(VIEWS_TILE_SIGNOFF)/layout/final.v
	$(views_copy)
$(VIEWS_DIR)/lamphun_tile.spef: $(foreach grade,$(VIEWS_GRADES),$(VIEWS_TILE_SIGNOFF)/parasitics/$(grade).spef)
	$(views_one_spef)
$(VIEWS_DIR)/lamphun_tile_spares.csv: $(VIEWS_TILE_RESULTS)/spares.csv
	$(views_copy)
$(VIEWS_DIR)/lamphun_gemm_spares.csv: $(VIEWS_TOP_RESULTS)/spares.csv
	$(views_copy)
$(VIEWS_DIR)/lamphun_gemm.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	$(views_copy)
$(VIEWS_DIR)/lamphun_gemm.v: $(VIEWS_TOP_SIGNOFF)/layout/final.v
	$(views_copy)
$(VIEWS_DIR)/lamphun_gemm.spef: $(foreach grade,$(VIEWS_GRADES),$(VIEWS_TOP_SIGNOFF)/parasitics/$(grade).spef)
	$(views_one_spef)

# ------------------------------------------------------------------------------
# Top: LEF abstract, with the keep-out opened and checked
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/lamphun_gemm.lef: $(VIEWS_TOP_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/lamphun_gemm/write_top_lef.tcl \
		$(PROJECT_ROOT)/scripts/check_lef_keepout.py $(VIEWS_TILE_VIEWS)/lamphun_tile.lef
	@mkdir -p $(VIEWS_LOGS)
	VIEW_ODB=$< VIEW_LEF=$@.new \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_gemm/write_top_lef.tcl > $(VIEWS_LOGS)/lamphun_gemm_lef.log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/lamphun_gemm_lef.log; exit 1; }
	@grep '^keep-out' $(VIEWS_LOGS)/lamphun_gemm_lef.log
	python3 $(PROJECT_ROOT)/scripts/check_lef_keepout.py $@.new lamphun_gemm \
		$$(tclsh $(PROJECT_ROOT)/flow/lamphun_gemm/keepout_area.tcl $(VIEWS_TILE_VIEWS)/lamphun_tile.lef)
	mv $@.new $@

# ------------------------------------------------------------------------------
# Top: Liberty, one session a corner, on that corner's sign-off parasitics
# ------------------------------------------------------------------------------
define views_top_lib
$(VIEWS_DIR)/lamphun_gemm_$(1).lib: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_DIR)/lamphun_gemm.spef \
		$(VIEWS_DIR)/lamphun_tile_$(1).lib $(VIEWS_SDC_lamphun_gemm)/lamphun_gemm.func.sdc \
		$(PROJECT_ROOT)/flow/lamphun_gemm/write_top_view.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEW_CORNER=$(1) VIEW_LIB_DIR=$(VIEWS_NLDM) \
	VIEW_BLOCK_LIBS='$(VIEWS_SRAM_LIBS) $(VIEWS_DIR)/lamphun_tile_$(1).lib' \
	VIEW_ODB=$$< VIEW_SPEF=$(VIEWS_DIR)/lamphun_gemm.spef VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	VIEW_SDC=$(VIEWS_SDC_lamphun_gemm)/lamphun_gemm.func.sdc VIEW_WORK_DIR=$(VIEWS_LOGS) VIEW_LIB=$$@ \
	$(LAYOUT_SCRIPT) $(PROJECT_ROOT)/flow/lamphun_gemm/write_top_view.tcl > $(VIEWS_LOGS)/lamphun_gemm_$(1).log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/lamphun_gemm_$(1).log; exit 1; }
	@grep -q '^parasitics: extracted' $(VIEWS_LOGS)/lamphun_gemm_$(1).log \
		|| { echo "$$(@F): written without the extracted parasitics"; rm -f $$@; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_lib,$(corner),$(call views_grade,$(corner)))))

# ------------------------------------------------------------------------------
# Stand-alone SDC: each budget resolved on the level's layout, a mode and a
# corner a file, then read back against the project's SDC
# ------------------------------------------------------------------------------
# $(call views_sdc,LEVEL,MODE,GRADE,BLOCK_LIBS,SPEED,NAME), NAME being LEVEL with
# the speed grade's suffix
define views_sdc
$(VIEWS_DIR)/$(6).$(2).$(3).sdc: $(VIEWS_SDC_$(1))/$(1).$(2).sdc $(VIEWS_DIR)/$(1).v $(VIEWS_DIR)/$(1).spef \
		$(4) $(call views_seq,$(3)) $(PROJECT_ROOT)/scripts/resolve_sdc.tcl
	@mkdir -p $(VIEWS_CHECKS)/sdc_$(6).$(2).$(3)
	env -u FLOW_TEST_PORTS_FREE LAMPHUN_GRADE=$(5) RESOLVE_STEP=write RESOLVE_LIBS='$(call views_libs,$(3))' RESOLVE_BLOCK_LIBS='$(4)' \
	  RESOLVE_NETLIST=$(VIEWS_DIR)/$(1).v RESOLVE_TOP=$(1) RESOLVE_SPEF=$(VIEWS_DIR)/$(1).spef \
	  RESOLVE_SDC=$$< RESOLVE_OUT=$$@.new RESOLVE_SLACKS=$(VIEWS_CHECKS)/sdc_$(6).$(2).$(3)/source.slacks \
	  RESOLVE_CORNER=$(3) RESOLVE_LAYOUT='$(1) as delivered ($(1).v, $(1).spef)' \
	  $(VIEWS_STA) -no_splash -exit $(PROJECT_ROOT)/scripts/resolve_sdc.tcl \
	  > $(VIEWS_CHECKS)/sdc_$(6).$(2).$(3)/write.log 2>&1 \
	  || { tail -5 $(VIEWS_CHECKS)/sdc_$(6).$(2).$(3)/write.log; exit 1; }
	mv $$@.new $$@

$(VIEWS_CHECKS)/sdc_$(6).$(2).$(3)/status: $(VIEWS_DIR)/$(6).$(2).$(3).sdc
	@echo "read-back: $(6).$(2).$(3).sdc against $(VIEWS_SDC_$(1))/$(1).$(2).sdc at grade $(5)"
	@env -u FLOW_TEST_PORTS_FREE LAMPHUN_GRADE=$(5) RESOLVE_STEP=compare RESOLVE_LIBS='$(call views_libs,$(3))' RESOLVE_BLOCK_LIBS='$(4)' \
	  RESOLVE_NETLIST=$(VIEWS_DIR)/$(1).v RESOLVE_TOP=$(1) RESOLVE_SPEF=$(VIEWS_DIR)/$(1).spef \
	  RESOLVE_SDC=$$< RESOLVE_SLACKS=$$(@D)/standalone.slacks RESOLVE_REFERENCE=$$(@D)/source.slacks \
	  $(VIEWS_STA) -no_splash -exit $(PROJECT_ROOT)/scripts/resolve_sdc.tcl > $$(@D)/out.log 2>&1; echo $$$$? > $$@
endef
$(foreach speed,$(VIEWS_SPEEDS),$(foreach mode,$(VIEWS_MODES),$(foreach grade,$(VIEWS_GRADES), \
  $(eval $(call views_sdc,lamphun_tile,$(mode),$(grade),,$(speed),lamphun_tile$(call views_speed,$(speed)))) \
  $(eval $(call views_sdc,lamphun_gemm,$(mode),$(grade),$(VIEWS_SRAM_LIBS) $(VIEWS_DIR)/lamphun_tile_$(call views_corner,$(grade)).lib,$(speed),lamphun_gemm$(call views_speed,$(speed)))))))

# ------------------------------------------------------------------------------
# The top on its tile's views
# ------------------------------------------------------------------------------
# $(call views_timing,CHECK,TOOL,MODE,GRADE,TOP), TOP naming the top's SDC of a
# speed grade
define views_timing
$(VIEWS_CHECKS)/$(1)/status: $(VIEWS_DIR)/lamphun_tile.lef $(VIEWS_DIR)/lamphun_tile_$(call views_corner,$(4)).lib \
		$(VIEWS_DIR)/lamphun_gemm.v $(VIEWS_DIR)/lamphun_gemm.spef $(VIEWS_DIR)/$(5).$(3).$(4).sdc \
		$(call views_seq,$(4)) $(PROJECT_ROOT)/scripts/views_timing.tcl
	@mkdir -p $$(@D)
	@echo "read-back: $(1), the top on the tile's views, $(3) $(4)"
	@env -u FLOW_TEST_PORTS_FREE VT_TECH_LEF=$(VIEWS_TECH_LEF) VT_LEFS='$(VIEWS_CELL_LEFS)' \
	  VT_TILE_LEF=$(VIEWS_DIR)/lamphun_tile.lef VT_LIBS='$(call views_libs,$(4))' \
	  VT_TILE_LIB=$(VIEWS_DIR)/lamphun_tile_$(call views_corner,$(4)).lib \
	  VT_NETLIST=$(VIEWS_DIR)/lamphun_gemm.v VT_SPEF=$(VIEWS_DIR)/lamphun_gemm.spef \
	  VT_SDC=$(VIEWS_DIR)/$(5).$(3).$(4).sdc VT_OUT=$$(@D) VT_LABEL='$(5) $(3) $(4)' VT_TILE_COUNT=8 \
	  $(2) $(PROJECT_ROOT)/scripts/views_timing.tcl > $$(@D)/out.log 2>&1; echo $$$$? > $$@
endef
$(foreach speed,$(VIEWS_SPEEDS), \
  $(foreach grade,$(VIEWS_GRADES),$(eval $(call views_timing,timing$(call views_speed,$(speed))_$(grade),$(LAYOUT_SCRIPT),func,$(grade),lamphun_gemm$(call views_speed,$(speed))))) \
  $(foreach mode,$(VIEWS_MODES),$(foreach grade,SS FF, \
    $(eval $(call views_timing,boundary$(call views_speed,$(speed))_$(mode)_$(grade),$(VIEWS_STA) -no_splash -exit,$(mode),$(grade),lamphun_gemm$(call views_speed,$(speed)))))))

# ------------------------------------------------------------------------------
# The top's abstract and Liberty view in a chip shell
# ------------------------------------------------------------------------------
define views_model
$(VIEWS_CHECKS)/model$(3)_$(2)/status: $(VIEWS_DIR)/lamphun_gemm.lef $(VIEWS_DIR)/lamphun_gemm_$(1).lib \
		$(VIEWS_DIR)/lamphun_gemm.v $(VIEWS_DIR)/lamphun_gemm$(3).func.$(2).sdc $(call views_seq,$(2)) \
		$(PROJECT_ROOT)/scripts/views_top_model.tcl
	@mkdir -p $$(@D)
	@echo "read-back: the top's abstract and lamphun_gemm_$(1).lib in a chip shell"
	@env -u FLOW_TEST_PORTS_FREE TM_TECH_LEF=$(VIEWS_TECH_LEF) TM_TOP_LEF=$(VIEWS_DIR)/lamphun_gemm.lef \
	  TM_LIBS='$(call views_libs,$(2))' TM_TOP_LIB=$(VIEWS_DIR)/lamphun_gemm_$(1).lib \
	  TM_NETLIST=$(VIEWS_DIR)/lamphun_gemm.v TM_SDC=$(VIEWS_DIR)/lamphun_gemm$(3).func.$(2).sdc \
	  TM_OUT=$$(@D) TM_LABEL='lamphun_gemm$(3) func $(2)' \
	  $(LAYOUT_SCRIPT) $(PROJECT_ROOT)/scripts/views_top_model.tcl > $$(@D)/out.log 2>&1; echo $$$$? > $$@
endef
$(foreach speed,$(VIEWS_SPEEDS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner),$(call views_grade,$(corner)),$(call views_speed,$(speed))))))

# ------------------------------------------------------------------------------
# GDS in the layout viewer
# ------------------------------------------------------------------------------
VIEWS_VIEWER ?= klayout

$(VIEWS_CHECKS)/gds_lamphun_tile/status: $(VIEWS_DIR)/lamphun_tile.gds $(VIEWS_DIR)/lamphun_tile.lef \
		$(PROJECT_ROOT)/scripts/check_gds_view.py
	@mkdir -p $(@D)
	@echo "read-back: lamphun_tile.gds in the layout viewer"
	@$(VIEWS_VIEWER) -b -r $(PROJECT_ROOT)/scripts/check_gds_view.py -rd gds=$< -rd top=lamphun_tile \
	  -rd lef=$(VIEWS_DIR)/lamphun_tile.lef > $(@D)/out.log 2>&1; echo $$? > $@

$(VIEWS_CHECKS)/gds_lamphun_gemm/status: $(VIEWS_DIR)/lamphun_gemm.gds $(VIEWS_DIR)/lamphun_gemm.lef \
		$(PROJECT_ROOT)/scripts/check_gds_view.py
	@mkdir -p $(@D)
	@echo "read-back: lamphun_gemm.gds in the layout viewer"
	@$(VIEWS_VIEWER) -b -r $(PROJECT_ROOT)/scripts/check_gds_view.py -rd gds=$< -rd top=lamphun_gemm \
	  -rd lef=$(VIEWS_DIR)/lamphun_gemm.lef -rd child=lamphun_tile -rd count=8 > $(@D)/out.log 2>&1; echo $$? > $@

# ------------------------------------------------------------------------------
# Spare lists against the netlists
# ------------------------------------------------------------------------------
$(VIEWS_CHECKS)/spares_%/status: $(VIEWS_DIR)/%_spares.csv $(VIEWS_DIR)/%.v $(PROJECT_ROOT)/scripts/check_spare_list.py
	@mkdir -p $(@D)
	@echo "read-back: $*_spares.csv against $*.v"
	@$(PYTHON) $(PROJECT_ROOT)/scripts/check_spare_list.py --list $< --netlist $(VIEWS_DIR)/$*.v --top $* \
	  > $(@D)/out.log 2>&1; echo $$? > $@

endif

ifndef VIEWS_COLLECT
# ------------------------------------------------------------------------------
# The tile's views against flat timing at the tiles' ports
# ------------------------------------------------------------------------------
# Needs make flat-timing and make views on the same layouts, at the speed
# grade CHECK_GRADE. The limits are the specification's clock uncertainty for
# setup and hold.
VIEWS_FLAT_TIMING ?= $(or $(FLAT_BUILD),$(PROJECT_ROOT)/build/flat/$(CHECK_GRADE))/timing

.PHONY: views-boundary
views-boundary:
	python3 $(PROJECT_ROOT)/scripts/views_boundary.py $(VIEWS_FLAT_TIMING) \
		$(VIEWS_DIR)/checks 28 8 boundary$(call views_speed,$(CHECK_GRADE))
endif
