# ==============================================================================
# Makefile    Build targets of the msd project
# ==============================================================================
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "Implementation flow:"
	@echo "  synth floorplan pdn gpl place   stages, each rebuilt when its inputs' content changes"
	@echo "  ci-flow                         synthesis to global placement with the flow checks"
	@echo "  outline                         derive flow/outline.tcl from the netlist (freezes the outline)"
	@echo "  signoff-early                   signoff --early on the placed database"
	@echo "  GRADE=$(GRADE) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) FLOW_BUILD=$(FLOW_BUILD)"

# ==============================================================================
# Implementation flow
# ==============================================================================
THREADS     ?= 8
DESIGN_JSON ?= design.json
# Speed grade: the core clock period in ps. 889 is release 1.1's grade and the
# default; 833 (1.2 GHz) is release 1.2's. A grade builds in a folder of its
# own from its own constraints and sign-off configuration; both grades share
# every script, the RTL, the outline and the pins.
GRADE       ?= 889
ifeq ($(filter $(GRADE),889 833),)
$(error GRADE=$(GRADE): the speed grades are 889 and 833)
endif
GRADE_TAG   := $(if $(filter 889,$(GRADE)),,_$(GRADE))
FLOW_BUILD  ?= build/flow$(GRADE_TAG)
OUTLINE     ?= flow/outline.tcl
SETTINGS    ?= flow/settings.tcl
YOSYS       ?= yosys
OPENROAD    ?= openroad

RTL_FILES = $(shell python3 flow/scripts/design_files.py $(DESIGN_JSON))
SDC_FILES = constraints/msd.sdc constraints/msd_func.sdc constraints/msd_shift.sdc \
            $(if $(GRADE_TAG),constraints/msd$(GRADE_TAG).sdc constraints/msd$(GRADE_TAG)_func.sdc constraints/msd$(GRADE_TAG)_shift.sdc)

export FLOW_DIR   := flow
export BUILD_DIR  := $(FLOW_BUILD)
export FLOW_SDC   := constraints/msd$(GRADE_TAG).sdc
export THREADS OUTLINE SETTINGS GRADE
export TMPDIR     := /tmp

STAMPS   = $(FLOW_BUILD)/stamps
LOGS     = $(FLOW_BUILD)/logs
STAMP    = flow/scripts/content_stamp.sh
SCRIPTS  = flow/scripts
COMMON   = $(SETTINGS) $(SCRIPTS)/flow_util.tcl $(SDC_FILES)
RUN_OR   = $(OPENROAD) -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.PHONY: synth floorplan pdn gpl place ci-flow FORCE
synth:     $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn:       $(FLOW_BUILD)/3_pdn.odb
gpl:       $(FLOW_BUILD)/4_1_gpl.odb
place:     $(FLOW_BUILD)/4_place.odb

$(STAMPS)/1_synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(DESIGN_JSON) $(SETTINGS) $(SCRIPTS)/1_synth.tcl $(SCRIPTS)/abc_delay.script \
	    -- "$$($(YOSYS) -V)" $(GRADE)
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -c $(SCRIPTS)/1_synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	@tail -n 3 $(FLOW_BUILD)/reports/1_synth_summary.txt

$(STAMPS)/2_floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< $(OUTLINE) $(COMMON) $(SCRIPTS)/2_floorplan.tcl $(SCRIPTS)/scan_swap.tcl
$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(RUN_OR) $(SCRIPTS)/2_floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log > /dev/null

$(STAMPS)/3_pdn: $(FLOW_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SCRIPTS)/3_pdn.tcl
$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/3_pdn
	$(RUN_OR) $(SCRIPTS)/3_pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log > /dev/null

$(STAMPS)/4_1_gpl: $(FLOW_BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SCRIPTS)/4_1_gpl.tcl $(SCRIPTS)/scan_stitch.tcl
$(FLOW_BUILD)/4_1_gpl.odb: $(STAMPS)/4_1_gpl
	$(RUN_OR) $(SCRIPTS)/4_1_gpl.tcl 2>&1 | tee $(LOGS)/4_1_gpl.log > /dev/null

$(STAMPS)/4_place: $(FLOW_BUILD)/4_1_gpl.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SCRIPTS)/4_2_place.tcl scripts/loop_report.tcl
$(FLOW_BUILD)/4_place.odb: $(STAMPS)/4_place
	$(RUN_OR) $(SCRIPTS)/4_2_place.tcl 2>&1 | tee $(LOGS)/4_place.log > /dev/null

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Run once on the first netlist of a new RTL; the result is committed.
# OUTLINE_CORE_AREA=<um2> re-solves the frozen outline at its frozen area.
.PHONY: outline
outline: $(FLOW_BUILD)/1_synth.v
	OUTLINE_OUT=$(OUTLINE) OUTLINE_CORE_AREA=$(OUTLINE_CORE_AREA) $(RUN_OR) $(SCRIPTS)/derive_outline.tcl 2>&1 | tee $(LOGS)/outline.log | tail -n 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
$(STAMPS)/ci_checks: $(FLOW_BUILD)/4_1_gpl.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(OUTLINE) $(SCRIPTS)/ci_checks.tcl scripts/check_floorplan.tcl
# The three modes and the floorplan check run side by side, two threads each.
CHECK_RUN = CHECK_DB=$(FLOW_BUILD)/4_1_gpl.odb THREADS=2 $(RUN_OR)
$(FLOW_BUILD)/reports/ci_checks.txt: $(STAMPS)/ci_checks
	@rm -f $@
	@status=0; \
	for mode in flow func shift; do \
	    CHECK_MODE=$$mode $(CHECK_RUN) $(SCRIPTS)/ci_checks.tcl > $(LOGS)/ci_checks_$$mode.log 2>&1 & \
	done; \
	CHECK_STAGE=gpl $(CHECK_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -hE "^(PASS|FAIL|SKIP)|^Error" $(LOGS)/ci_checks_*.log $(LOGS)/check_floorplan.log; \
	exit $$status
	@cat $(FLOW_BUILD)/reports/ci_checks_*.txt $(FLOW_BUILD)/reports/check_floorplan.txt > $@

ci-flow: $(FLOW_BUILD)/reports/ci_checks.txt
	bash tests/floorplan_bad_input.sh

# Clock tree, routing and finish stages
-include flow/back_end.mk

.PHONY: signoff-early
signoff-early: $(FLOW_BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff_early$(GRADE_TAG)

# Model, bench, sign-off and CI targets
include mk/project.mk
