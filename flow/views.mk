# ==============================================================================
# views.mk    Hand-off views of msd for the chip top
# ==============================================================================
# Included by flow/back_end.mk, whose variables it uses. On a database that
# make must not rebuild, name it old:
#   make views FLOW_BUILD=DIR FINAL_STAGE=8_finish -o DIR/8_finish.odb -o DIR/8_finish.gds

.PHONY: views views-check views-commit liberty-check trial-top pin-compare

VIEWS_COMMITTED ?= views
# File names carry the grade (msd_833.lef); the Liberty library and cell and
# the LEF macro are msd in every grade, so a top takes either grade as is.
VIEW_NAME ?= msd$(GRADE_TAG)
VIEW       = $(VIEWS_DIR)/$(VIEW_NAME)
VIEW_RUN   = FINAL_STAGE=$(FINAL_STAGE) VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$(VIEW_NAME) $(RUN_OR) $(SCRIPTS)/views.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_physical.v \
             $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW)_slow_early.lib $(VIEW)_fast_early.lib \
             $(VIEW)_slow.spef $(VIEW)_fast.spef $(VIEW)_func.sdc $(VIEW)_shift.sdc
views: $(VIEW_FILES)
	python3 scripts/views_check.py --views $(VIEWS_DIR) --name $(VIEW_NAME) --odb-def $(FLOW_BUILD)/$(FINAL_STAGE).def
	VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$(VIEW_NAME) FINAL_STAGE=$(FINAL_STAGE) bash tests/views_check_bad_lef.sh $(FLOW_BUILD)

$(STAMPS)/views: $(FLOW_BUILD)/$(FINAL_STAGE).odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/$(FINAL_STAGE)_slow.spef $(FLOW_BUILD)/$(FINAL_STAGE)_fast.spef \
	    $(COMMON) $(SCRIPTS)/views.tcl scripts/liberty_arcs.py -- $(FINAL_STAGE)

# One openroad session a corner, so that each model has its own corner's
# delays; the slow session writes the abstract and the netlists as well.
# Each session writes the corner's latest model and its earliest (_early).
$(VIEW)_slow_early.lib $(VIEW)_fast_early.lib: $(VIEW)_%_early.lib: $(VIEW)_%.lib
	@test -s $@
$(VIEW)_%.lib: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_CORNER=$* $(VIEW_RUN) 2>&1 | tee $(LOGS)/views_$*.log > /dev/null
	@test -s $@
$(VIEW).lef $(VIEW).v $(VIEW)_physical.v: $(VIEW)_slow.lib
	@test -s $@

$(VIEW)_func.sdc $(VIEW)_shift.sdc: $(VIEW)_%.sdc: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_MODE=$* $(VIEW_RUN) 2>&1 | tee $(LOGS)/views_sdc_$*.log > /dev/null
	@test -s $@

$(VIEW)_%.spef: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/$(FINAL_STAGE)_$*.spef $@

# The GDS is large: a hard link where the file system allows one.
$(VIEW).gds: $(FLOW_BUILD)/$(FINAL_STAGE).gds
	@mkdir -p $(VIEWS_DIR)
	ln -f $< $@ 2>/dev/null || cp $< $@

views-check:
	python3 scripts/views_check.py --views $(VIEWS_DIR) --name $(VIEW_NAME) --odb-def $(FLOW_BUILD)/$(FINAL_STAGE).def
	VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$(VIEW_NAME) FINAL_STAGE=$(FINAL_STAGE) bash tests/views_check_bad_lef.sh $(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------
# The built files carry their header already, so a plain copy keeps them equal.
views-commit: $(VIEW).lef $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW)_slow_early.lib $(VIEW)_fast_early.lib
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# ------------------------------------------------------------------------------
# Liberty check
# ------------------------------------------------------------------------------
# Each corner's pair of models, read alone as the top reads it (sta), against
# the block's own timing of the same ports with the SDC's derates. One corner
# at a time, to keep to two timing sessions. LIBERTY_TOLERANCE_PS and _PCT
# bound the largest difference.
STA ?= sta
LIBERTY_TOLERANCE_PS  ?= 5
LIBERTY_TOLERANCE_PCT ?= 2
LIBERTY_CHECK_DIR     ?= $(FLOW_BUILD)/liberty_check
LIBERTY_MODELS = $(foreach corner,slow fast,$(VIEW)_$(corner).lib $(VIEW)_$(corner)_early.lib)
liberty-check: $(LIBERTY_MODELS)
	@mkdir -p $(LIBERTY_CHECK_DIR) $(LOGS)
	@rm -f $(LIBERTY_CHECK_DIR)/*.txt
	@status=0; for corner in slow fast; do \
	    CHECK_SIDE=block CHECK_CORNER=$$corner CHECK_DIR=$(LIBERTY_CHECK_DIR) FINAL_STAGE=$(FINAL_STAGE) THREADS=2 \
	        $(RUN_OR) scripts/liberty_check.tcl > $(LOGS)/liberty_check_block_$$corner.log 2>&1 & \
	    block=$$!; \
	    CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_DIR=$(LIBERTY_CHECK_DIR) \
	        CHECK_LIB=$(VIEW)_$$corner.lib CHECK_LIB_EARLY=$(VIEW)_$${corner}_early.lib \
	        $(STA) -no_init -no_splash -exit scripts/liberty_check.tcl > $(LOGS)/liberty_check_model_$$corner.log 2>&1 \
	        || status=1; \
	    wait $$block || status=1; \
	done; \
	[ $$status -eq 0 ] || { tail -n 5 $(LOGS)/liberty_check_*.log; exit 1; }
	VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$(VIEW_NAME) LIBERTY_CHECK_DIR=$(LIBERTY_CHECK_DIR) bash tests/liberty_check_bad_lib.sh $(FLOW_BUILD)
	python3 scripts/liberty_compare.py --dir $(LIBERTY_CHECK_DIR) \
	    --tolerance-ps $(LIBERTY_TOLERANCE_PS) --tolerance-pct $(LIBERTY_TOLERANCE_PCT) \
	    --out $(FLOW_BUILD)/reports/liberty_check.txt --rst $(FLOW_BUILD)/reports/liberty_check.rst

# ------------------------------------------------------------------------------
# Trial top
# ------------------------------------------------------------------------------
# A top of one msd read from the built abstract: a port a signal pin, each
# routed to its pin, and M9 straps over the supply pins. Two threads, about
# two minutes.
trial-top: $(VIEW).lef
	@mkdir -p $(LOGS)
	@rm -f $(FLOW_BUILD)/reports/trial_top.txt
	TRIAL_LEF=$< THREADS=2 $(RUN_OR) $(SCRIPTS)/trial_top.tcl 2>&1 | tee $(LOGS)/trial_top.log > /dev/null
	@cat $(FLOW_BUILD)/reports/trial_top.txt
	@grep -q "^trial_top: PASS" $(FLOW_BUILD)/reports/trial_top.txt
	TRIAL_LEF=$< bash tests/trial_top_bad_lef.sh $(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Pin compatibility
# ------------------------------------------------------------------------------
# Every grade keeps release 1.1's size, pins and supply pins, so a top takes
# any grade in the same place. Release 1.1's abstract stays in views/ as the
# reference, since views/msd.lef follows the current build.
PIN_REFERENCE ?= $(VIEWS_COMMITTED)/msd_release_1_1.lef
pin-compare: $(VIEW).lef
	python3 scripts/lef_compare.py $(PIN_REFERENCE) $<
	bash tests/lef_compare_moved_pin.sh $(PIN_REFERENCE)
