# ==============================================================================
# views.mk    Hand-off views of msd for the chip top
# ==============================================================================
# Included by flow/back_end.mk, whose variables it uses. On a database that
# make must not rebuild, name it old:
#   make views FLOW_BUILD=DIR FINAL_STAGE=8_finish -o DIR/8_finish.odb -o DIR/8_finish.gds

.PHONY: views views-check views-commit liberty-check trial-top

VIEWS_COMMITTED ?= views
VIEW_RUN = FINAL_STAGE=$(FINAL_STAGE) VIEWS_DIR=$(VIEWS_DIR) $(RUN_OR) $(SCRIPTS)/views.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
VIEW_FILES = $(VIEWS_DIR)/msd.gds $(VIEWS_DIR)/msd.lef \
             $(VIEWS_DIR)/msd.v $(VIEWS_DIR)/msd_physical.v \
             $(VIEWS_DIR)/msd_slow.lib $(VIEWS_DIR)/msd_fast.lib \
             $(VIEWS_DIR)/msd_slow_early.lib $(VIEWS_DIR)/msd_fast_early.lib \
             $(VIEWS_DIR)/msd_slow.spef $(VIEWS_DIR)/msd_fast.spef \
             $(VIEWS_DIR)/msd_func.sdc $(VIEWS_DIR)/msd_shift.sdc
views: $(VIEW_FILES)
	python3 scripts/views_check.py --views $(VIEWS_DIR) --odb-def $(FLOW_BUILD)/$(FINAL_STAGE).def
	VIEWS_DIR=$(VIEWS_DIR) FINAL_STAGE=$(FINAL_STAGE) bash tests/views_check_bad_lef.sh $(FLOW_BUILD)

$(STAMPS)/views: $(FLOW_BUILD)/$(FINAL_STAGE).odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/$(FINAL_STAGE)_slow.spef $(FLOW_BUILD)/$(FINAL_STAGE)_fast.spef \
	    $(COMMON) $(SCRIPTS)/views.tcl scripts/liberty_arcs.py -- $(FINAL_STAGE)

# One openroad session a corner, so that each model has its own corner's
# delays; the slow session writes the abstract and the netlists as well.
# Each session writes the corner's latest model and its earliest (_early).
$(VIEWS_DIR)/msd_slow_early.lib $(VIEWS_DIR)/msd_fast_early.lib: $(VIEWS_DIR)/msd_%_early.lib: $(VIEWS_DIR)/msd_%.lib
	@test -s $@
$(VIEWS_DIR)/msd_%.lib: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_CORNER=$* $(VIEW_RUN) 2>&1 | tee $(LOGS)/views_$*.log > /dev/null
	@test -s $@
$(VIEWS_DIR)/msd.lef $(VIEWS_DIR)/msd.v $(VIEWS_DIR)/msd_physical.v: $(VIEWS_DIR)/msd_slow.lib
	@test -s $@

$(VIEWS_DIR)/msd_func.sdc $(VIEWS_DIR)/msd_shift.sdc: $(VIEWS_DIR)/msd_%.sdc: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_MODE=$* $(VIEW_RUN) 2>&1 | tee $(LOGS)/views_sdc_$*.log > /dev/null
	@test -s $@

$(VIEWS_DIR)/msd_%.spef: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/$(FINAL_STAGE)_$*.spef $@

# The GDS is large: a hard link where the file system allows one.
$(VIEWS_DIR)/msd.gds: $(FLOW_BUILD)/$(FINAL_STAGE).gds
	@mkdir -p $(VIEWS_DIR)
	ln -f $< $@ 2>/dev/null || cp $< $@

views-check:
	python3 scripts/views_check.py --views $(VIEWS_DIR) --odb-def $(FLOW_BUILD)/$(FINAL_STAGE).def
	VIEWS_DIR=$(VIEWS_DIR) FINAL_STAGE=$(FINAL_STAGE) bash tests/views_check_bad_lef.sh $(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------
# The built files carry their header already, so a plain copy keeps them equal.
views-commit: $(VIEWS_DIR)/msd.lef $(VIEWS_DIR)/msd_slow.lib $(VIEWS_DIR)/msd_fast.lib \
              $(VIEWS_DIR)/msd_slow_early.lib $(VIEWS_DIR)/msd_fast_early.lib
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
LIBERTY_MODELS = $(foreach corner,slow fast,$(VIEWS_DIR)/msd_$(corner).lib $(VIEWS_DIR)/msd_$(corner)_early.lib)
liberty-check: $(LIBERTY_MODELS)
	@mkdir -p $(LIBERTY_CHECK_DIR) $(LOGS)
	@rm -f $(LIBERTY_CHECK_DIR)/*.txt
	@status=0; for corner in slow fast; do \
	    CHECK_SIDE=block CHECK_CORNER=$$corner CHECK_DIR=$(LIBERTY_CHECK_DIR) FINAL_STAGE=$(FINAL_STAGE) THREADS=2 \
	        $(RUN_OR) scripts/liberty_check.tcl > $(LOGS)/liberty_check_block_$$corner.log 2>&1 & \
	    block=$$!; \
	    CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_DIR=$(LIBERTY_CHECK_DIR) \
	        CHECK_LIB=$(VIEWS_DIR)/msd_$$corner.lib CHECK_LIB_EARLY=$(VIEWS_DIR)/msd_$${corner}_early.lib \
	        $(STA) -no_init -no_splash -exit scripts/liberty_check.tcl > $(LOGS)/liberty_check_model_$$corner.log 2>&1 \
	        || status=1; \
	    wait $$block || status=1; \
	done; \
	[ $$status -eq 0 ] || { tail -n 5 $(LOGS)/liberty_check_*.log; exit 1; }
	VIEWS_DIR=$(VIEWS_DIR) LIBERTY_CHECK_DIR=$(LIBERTY_CHECK_DIR) bash tests/liberty_check_bad_lib.sh $(FLOW_BUILD)
	python3 scripts/liberty_compare.py --dir $(LIBERTY_CHECK_DIR) \
	    --tolerance-ps $(LIBERTY_TOLERANCE_PS) --tolerance-pct $(LIBERTY_TOLERANCE_PCT) \
	    --out $(FLOW_BUILD)/reports/liberty_check.txt --rst $(FLOW_BUILD)/reports/liberty_check.rst

# ------------------------------------------------------------------------------
# Trial top
# ------------------------------------------------------------------------------
# A top of one msd read from the built abstract: a port a signal pin, each
# routed to its pin, and M9 straps over the supply pins. Two threads, about
# two minutes.
trial-top: $(VIEWS_DIR)/msd.lef
	@mkdir -p $(LOGS)
	@rm -f $(FLOW_BUILD)/reports/trial_top.txt
	TRIAL_LEF=$< THREADS=2 $(RUN_OR) $(SCRIPTS)/trial_top.tcl 2>&1 | tee $(LOGS)/trial_top.log > /dev/null
	@cat $(FLOW_BUILD)/reports/trial_top.txt
	@grep -q "^trial_top: PASS" $(FLOW_BUILD)/reports/trial_top.txt
	TRIAL_LEF=$< bash tests/trial_top_bad_lef.sh $(FLOW_BUILD)
