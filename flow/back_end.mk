# ==============================================================================
# back_end.mk    Clock tree, routing, finish, GDS, views and ECO targets
# ==============================================================================
# Included by the Makefile, whose variables (FLOW_BUILD, STAMPS, LOGS, STAMP,
# SCRIPTS, COMMON, RUN_OR, THREADS) it uses.

.PHONY: cts groute route finish gds picture views eco eco-place eco-check signoff

# Stage whose database goes to GDS, views and sign-off: the ECO's, extracted
# again by the finish script
FINAL_STAGE ?= 9_eco_final
# Detailed route threads, pinned so that a route repeats exactly. The route
# peaks near 42 GB of the machine's 48 at 12 threads as at 14, and so does the
# ECO's route: run nothing large beside either.
ROUTE_THREADS ?= 12
# Extra arguments of the sign-off run, such as --record
SIGNOFF_ARGS ?=
VIEWS_DIR   ?= $(FLOW_BUILD)/views
KLAYOUT     ?= klayout
SIGNOFF     ?= signoff
# Make targets of the project's own checks, run after the sign-off run
SIGNOFF_PROJECT_CHECKS ?= own-checks loops margins liberty-check trial-top pin-compare leakage
# Sign-off's parasitics for the ECO (its parasitics/CORNER.spef); default: the finish stage's
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
# Hold margin of the ECO beyond sign-off's bar of 0, on every endpoint; the
# SRAM inputs get the specification's 10 ps on top of it (eco.tcl)
ECO_HOLD_MARGIN_PS ?= 2

BACK_COMMON  = $(COMMON) $(SCRIPTS)/5_clock_util.tcl
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

cts:     $(FLOW_BUILD)/5_cts.odb
groute:  $(FLOW_BUILD)/6_groute.odb
route:   $(FLOW_BUILD)/7_droute.odb
finish:  $(FLOW_BUILD)/8_finish.odb
gds:     $(FLOW_BUILD)/$(FINAL_STAGE).gds
picture: $(FLOW_BUILD)/$(FINAL_STAGE).png
eco:     $(FLOW_BUILD)/9_eco_final.odb
eco-place: $(FLOW_BUILD)/9_eco_placed.odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(STAMPS)/5_cts: $(FLOW_BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $< $(BACK_COMMON) $(SCRIPTS)/5_cts.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/scan_reorder.tcl
$(FLOW_BUILD)/5_cts.odb: $(STAMPS)/5_cts
	@mkdir -p $(LOGS)
	$(RUN_OR) $(SCRIPTS)/5_cts.tcl 2>&1 | tee $(LOGS)/5_cts.log > /dev/null
	@cat $(FLOW_BUILD)/reports/5_cts_timing.txt

$(STAMPS)/6_groute: $(FLOW_BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(BACK_COMMON) $(SCRIPTS)/6_groute.tcl
$(FLOW_BUILD)/6_groute.odb: $(STAMPS)/6_groute
	$(RUN_OR) $(SCRIPTS)/6_groute.tcl 2>&1 | tee $(LOGS)/6_groute.log > /dev/null
	@cat $(FLOW_BUILD)/reports/6_groute_timing.txt

$(STAMPS)/7_droute: $(FLOW_BUILD)/6_groute.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SCRIPTS)/7_droute.tcl -- $(ROUTE_THREADS)
# The peak memory of the route goes to its summary.
$(FLOW_BUILD)/7_droute.odb: $(STAMPS)/7_droute
	THREADS=$(ROUTE_THREADS) /usr/bin/time -v -o $(LOGS)/7_droute_time.txt \
	    $(RUN_OR) $(SCRIPTS)/7_droute.tcl 2>&1 | tee $(LOGS)/7_droute.log > /dev/null
	@grep -E "Maximum resident|Elapsed" $(LOGS)/7_droute_time.txt | tee -a $(FLOW_BUILD)/reports/7_droute_summary.txt
	@cat $(FLOW_BUILD)/reports/7_droute_summary.txt

# The finish stage also writes its DEF, netlist and one SPEF a corner.
$(STAMPS)/8_finish: $(FLOW_BUILD)/7_droute.odb FORCE
	@$(STAMP) $@ $< $(BACK_COMMON) $(SCRIPTS)/8_finish.tcl
$(FLOW_BUILD)/8_finish.odb: $(STAMPS)/8_finish
	$(RUN_OR) $(SCRIPTS)/8_finish.tcl 2>&1 | tee $(LOGS)/8_finish.log > /dev/null
	@cat $(FLOW_BUILD)/reports/8_finish_timing.txt

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# The ECO repairs and places on the routed database in one session, and
# routes only the nets that it changed in a second, with the rest of the
# wiring held (eco_route.tcl says why). A check in a session of its own then
# finds the markers that the route left against held wires, and their nets
# are routed again, at most ECO_CHECK_ROUNDS times.
ECO_CHECK_ROUNDS ?= 3
# A file of extra nets to route, named on the command line. Release 1.1's
# layout was routed with a hand list and builds from its own commit; this
# release has none.
ECO_EXTRA_NETS ?=

$(STAMPS)/9_eco_placed: $(FLOW_BUILD)/8_finish.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SCRIPTS)/eco.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/scan_reorder.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
	    -- "$(ECO_SPEF_SLOW)" "$(ECO_SPEF_FAST)" "$(ECO_HOLD_MARGIN_PS)"
$(FLOW_BUILD)/9_eco_placed.odb: $(STAMPS)/9_eco_placed
	@mkdir -p $(LOGS)
	ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	    /usr/bin/time -v -o $(LOGS)/9_eco_placed_time.txt \
	    $(RUN_OR) $(SCRIPTS)/eco.tcl 2>&1 | tee $(LOGS)/9_eco_placed.log > /dev/null
	@grep -E "Maximum resident|Elapsed" $(LOGS)/9_eco_placed_time.txt | tee -a $(FLOW_BUILD)/reports/9_eco_placed_summary.txt
	@cat $(FLOW_BUILD)/reports/9_eco_placed_summary.txt

$(STAMPS)/9_eco: $(FLOW_BUILD)/9_eco_placed.odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/9_eco_placed_nets.txt $(ECO_EXTRA_NETS) $(COMMON) $(SCRIPTS)/eco_util.tcl $(SCRIPTS)/eco_route.tcl \
	    -- $(ROUTE_THREADS) "$(ECO_EXTRA_NETS)"
$(FLOW_BUILD)/9_eco.odb: $(STAMPS)/9_eco
	THREADS=$(ROUTE_THREADS) ECO_EXTRA_NETS="$(ECO_EXTRA_NETS)" /usr/bin/time -v -o $(LOGS)/9_eco_time.txt \
	    $(RUN_OR) $(SCRIPTS)/eco_route.tcl 2>&1 | tee $(LOGS)/9_eco.log > /dev/null
	@grep -E "Maximum resident|Elapsed" $(LOGS)/9_eco_time.txt | tee -a $(FLOW_BUILD)/reports/9_eco_route.txt
	@cat $(FLOW_BUILD)/reports/9_eco_route.txt

# The check runs on THREADS, a route again on ROUTE_THREADS.
$(STAMPS)/9_eco_checked: $(FLOW_BUILD)/9_eco.odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/9_eco_routed_nets.txt $(COMMON) $(SCRIPTS)/eco_util.tcl $(SCRIPTS)/eco_check.tcl \
	    $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_converge.sh -- $(ROUTE_THREADS) $(ECO_CHECK_ROUNDS)
$(FLOW_BUILD)/9_eco_checked.odb: $(STAMPS)/9_eco_checked
	ECO_CHECK_ROUNDS=$(ECO_CHECK_ROUNDS) ROUTE_THREADS=$(ROUTE_THREADS) OPENROAD="$(RUN_OR)" \
	    bash $(SCRIPTS)/eco_converge.sh 2>&1 | tee $(LOGS)/9_eco_checked.log > /dev/null \
	    || { tail -n 3 $(LOGS)/9_eco_checked.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/9_eco_checked.txt

# The stage, then the check on a planted fault
eco-check: $(FLOW_BUILD)/9_eco_checked.odb
	bash tests/eco_check_bad_route.sh $(FLOW_BUILD)

$(STAMPS)/9_eco_final: $(FLOW_BUILD)/9_eco_checked.odb FORCE
	@$(STAMP) $@ $< $(BACK_COMMON) $(SCRIPTS)/8_finish.tcl
$(FLOW_BUILD)/9_eco_final.odb: $(STAMPS)/9_eco_final
	FINISH_INPUT=9_eco_checked FINISH_OUTPUT=9_eco_final \
	    $(RUN_OR) $(SCRIPTS)/8_finish.tcl 2>&1 | tee $(LOGS)/9_eco_final.log > /dev/null
	@cat $(FLOW_BUILD)/reports/9_eco_final_timing.txt

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------
# LEF and cell GDS lists come from the settings, so that they follow its flavours.
GDS_LEFS  = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source $(SETTINGS); puts "$$tech_lef $$cell_lefs $$macro_lefs"')
GDS_CELLS = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source $(SETTINGS); foreach f $$vt_flavours { puts $$platform_dir/gds/asap7sc7p5t_28_$${f}_220121a.gds }')

# Pattern stamps would count as intermediate files and be deleted.
.PRECIOUS: $(STAMPS)/gds_%

$(STAMPS)/gds_%: $(FLOW_BUILD)/%.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/$*.def $(SETTINGS) $(SCRIPTS)/gds.py
# The SRAM macros have no layout: they stay empty cells (black boxes).
$(FLOW_BUILD)/%.gds: $(STAMPS)/gds_%
	@mkdir -p $(LOGS)
	$(KLAYOUT) -zz -r $(SCRIPTS)/gds.py \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(FLOW_BUILD)/$*.def \
	    -rd lef_files="$(GDS_LEFS)" \
	    -rd gds_files="$(GDS_CELLS)" \
	    -rd design=msd -rd black_boxes='fake(ram|regfile).*' \
	    -rd out_file=$(@:.gds=.part.gds) 2>&1 | tee $(LOGS)/$*_gds.log
	mv $(@:.gds=.part.gds) $@

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.gds $(SCRIPTS)/gds_picture.py
	@mkdir -p $(LOGS)
	$(KLAYOUT) -zz -r $(SCRIPTS)/gds_picture.py \
	    -rd gds_file=$< -rd layer_props=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd out_file=$@ -rd width=900 2>&1 | tee $(LOGS)/$*_picture.log

# Hand-off views
include flow/views.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# From a clean checkout: the whole flow to GDS, then sign-off into
# build/signoff/msd (build/signoff/msd_833 for GRADE=833) and the project's
# own checks. Every part runs; the target fails if any of them failed. The
# sign-off line holds no $(MAKE), so that make -n only prints it.
SIGNOFF_FAILED = $(FLOW_BUILD)/signoff_failed

# The views come first: sign-off compares the committed ones with them.
signoff: $(FLOW_BUILD)/$(FINAL_STAGE).gds $(FLOW_BUILD)/$(FINAL_STAGE).png views
	@rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D final=$(FINAL_STAGE) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	$(if $(SIGNOFF_PROJECT_CHECKS),$(MAKE) --no-print-directory -k $(SIGNOFF_PROJECT_CHECKS) || touch $(SIGNOFF_FAILED))
	@test ! -f $(SIGNOFF_FAILED)
