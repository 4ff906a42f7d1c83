# ==============================================================================
# views.mk    Hand-off views of msd for the chip top
# ==============================================================================
# Included by flow/back_end.mk, whose variables it uses.

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# One openroad session a corner, so that each model has its own corner's delays.
VIEW_FILES = $(VIEWS_DIR)/msd.lef $(VIEWS_DIR)/msd_slow.lib $(VIEWS_DIR)/msd_fast.lib $(VIEWS_DIR)/msd.v \
             $(VIEWS_DIR)/msd_slow.spef $(VIEWS_DIR)/msd_fast.spef $(VIEWS_DIR)/msd.sdc
views: $(VIEW_FILES)

$(STAMPS)/views: $(FLOW_BUILD)/$(FINAL_STAGE).odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/$(FINAL_STAGE)_slow.spef $(FLOW_BUILD)/$(FINAL_STAGE)_fast.spef \
	    $(COMMON) $(SCRIPTS)/views.tcl -- $(FINAL_STAGE)
$(VIEWS_DIR)/msd_%.lib: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	FINAL_STAGE=$(FINAL_STAGE) VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) \
	    $(RUN_OR) $(SCRIPTS)/views.tcl 2>&1 | tee $(LOGS)/views_$*.log > /dev/null
# The slow session writes the abstract LEF as well.
$(VIEWS_DIR)/msd.lef: $(VIEWS_DIR)/msd_slow.lib
	@test -f $@
$(VIEWS_DIR)/msd.v: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/$(FINAL_STAGE).v $@
$(VIEWS_DIR)/msd_%.spef: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/$(FINAL_STAGE)_$*.spef $@
$(VIEWS_DIR)/msd.sdc: $(FLOW_SDC) $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_SDC) $@

