# ==============================================================================
# project.mk    Model, bench, sign-off and CI targets
# ==============================================================================
# Included by the Makefile, whose flow variables (FLOW_BUILD, THREADS) it uses.

.PHONY: model-test cases bench function mutants six-lanes coverage early ci own-checks loops margins leakage grade-plan \
        bank-activity power-table power-estimate diff-sim

SIGNOFF_CONFIG ?= signoff/msd$(GRADE_TAG).toml
CI_BUILD       ?= build/ci
LANES_BUILT    := $(shell sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/msd.sv | head -n 1)

# ------------------------------------------------------------------------------
# Reference model and bench cases
# ------------------------------------------------------------------------------
model-test:
	python3 -m pytest model/tests -q

cases:
	python3 model/make_cases.py --lanes $(LANES_BUILT) --out tests/cases

# ------------------------------------------------------------------------------
# Function checks of the sign-off command
# ------------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff_function

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

# Entry queue and flush runs of the top-level bench with the design at six lanes
six-lanes:
	bash tests/six_lane_bench.sh

# Constraints and taps on the globally placed database
early: $(FLOW_BUILD)/4_1_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff_early$(GRADE_TAG)

# ------------------------------------------------------------------------------
# Loop report and the project's own checks
# ------------------------------------------------------------------------------
# One openroad session a corner, slow first; the fast one writes the table.
loops: $(FLOW_BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(LOGS)
	@rm -f $(FLOW_BUILD)/reports/$(FINAL_STAGE)_loops*
	for corner in slow fast; do \
	    LOOP_CORNER=$$corner FINAL_STAGE=$(FINAL_STAGE) $(RUN_OR) $(SCRIPTS)/loops.tcl \
	        > $(LOGS)/$(FINAL_STAGE)_loops_$$corner.log 2>&1 || { tail -n 5 $(LOGS)/$(FINAL_STAGE)_loops_$$corner.log; exit 1; }; \
	done
	cat $(FLOW_BUILD)/reports/$(FINAL_STAGE)_loops.txt

# Margins of the specification's timing section on the final database: each
# corner and mode in a session of its own, three at a time.
MARGIN_CORNERS ?= slow fast typ
MARGIN_MODES   ?= func shift
margins: $(FLOW_BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(LOGS)
	@rm -f $(FLOW_BUILD)/reports/$(FINAL_STAGE)_margins*
	@status=0; for corner in $(MARGIN_CORNERS); do \
	    for mode in $(MARGIN_MODES); do \
	        MARGIN_CORNER=$$corner MARGIN_MODE=$$mode FINAL_STAGE=$(FINAL_STAGE) THREADS=2 \
	            $(RUN_OR) scripts/margin_check.tcl > $(LOGS)/$(FINAL_STAGE)_margins_$${corner}_$$mode.log 2>&1 & \
	    done; \
	    for job in $$(jobs -p); do wait $$job || status=1; done; \
	done; \
	for corner in $(MARGIN_CORNERS); do for mode in $(MARGIN_MODES); do \
	    report=$(FLOW_BUILD)/reports/$(FINAL_STAGE)_margins_$${corner}_$$mode.txt; \
	    if [ -f $$report ]; then cat $$report; echo; else echo "FAIL no report $$report"; status=1; fi; \
	done; done; \
	[ $$status -eq 0 ]
	FINAL_STAGE=$(FINAL_STAGE) bash tests/margin_check_bad_input.sh $(FLOW_BUILD)

# Leakage by group at SS and TT, one session a corner; the power at TT on the
# workload comes from the sign-off report.
leakage: $(FLOW_BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(LOGS)
	@status=0; for corner in slow typ; do \
	    LEAKAGE_CORNER=$$corner FINAL_STAGE=$(FINAL_STAGE) THREADS=1 $(RUN_OR) scripts/leakage.tcl \
	        > $(LOGS)/$(FINAL_STAGE)_leakage_$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 5 $(LOGS)/$(FINAL_STAGE)_leakage_*.log; exit 1; }
	cat $(FLOW_BUILD)/reports/$(FINAL_STAGE)_leakage_slow.txt $(FLOW_BUILD)/reports/$(FINAL_STAGE)_leakage_typ.txt

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Release 1.1's RTL beside the current RTL, every output compared; four runs
# differ where release 1.1 has the faults mended since (Verification report
# section 6), so the target fails
diff-sim:
	bash tb/diff/diff_run.sh; status=$$?; bash tests/diff_sim_bad_rtl.sh && exit $$status

# Load share of each register bank of release 1.1 on the workload
bank-activity:
	sh tb/power/bank_activity.sh --validate
	sh tb/power/bank_activity_bad_input.sh

# Workload power of a stage's database before sign-off (an estimate): the
# workload simulated on its netlist, the parasitics of POWER_PARASITICS
# (placement, groute, or spef with --spef)
POWER_STAGE      ?= 6_groute
POWER_PARASITICS ?= groute
power-estimate: $(FLOW_BUILD)/$(POWER_STAGE).odb
	python3 scripts/power_estimate.py --odb $< --parasitics $(POWER_PARASITICS) \
	    --work build/power_estimate/$(POWER_STAGE)$(GRADE_TAG)

# The sign-off's power of each instance, by unit and group
POWER_SIGNOFF ?= build/signoff/msd$(GRADE_TAG)
power-table:
	@mkdir -p build/power
	python3 scripts/power_table.py $(POWER_SIGNOFF) --out build/power/power_table$(GRADE_TAG).rst
	bash tests/power_table_bad_input.sh $(POWER_SIGNOFF)

# Release 1.1's final layout timed at another grade's period (PLAN_GRADE),
# with the Vt change that would close it: the closure plan of a grade.
PLAN_GRADE ?= 833
# It reads release 1.1's build as it stands and rebuilds none of it.
grade-plan:
	@test -f build/flow/$(FINAL_STAGE).odb || { echo "grade-plan: no build/flow/$(FINAL_STAGE).odb"; exit 1; }
	@mkdir -p build/flow/logs
	GRADE=$(PLAN_GRADE) BUILD_DIR=build/flow FLOW_SDC=constraints/msd_$(PLAN_GRADE).sdc FINAL_STAGE=$(FINAL_STAGE) THREADS=2 \
	    $(RUN_OR) scripts/grade_plan.tcl > build/flow/logs/$(FINAL_STAGE)_plan_$(PLAN_GRADE).log 2>&1 \
	    || { tail -n 5 build/flow/logs/$(FINAL_STAGE)_plan_$(PLAN_GRADE).log; exit 1; }
	cat build/flow/reports/$(FINAL_STAGE)_plan_$(PLAN_GRADE).txt

# The X check simulates the synthesized netlist. Icarus 12 does not read the
# RTL (a struct assignment pattern, an enum from a conditional, variable
# indices into arrays of packed vectors), and without --skip-rtl the check
# fails on that.
# Each grade checks the files that its configuration names, reads its
# sign-off report and works in a separate folder.
SIGNOFF_REPORT_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
OWNCHECK_DIR       ?= build/owncheck$(GRADE_TAG)
OWN_INPUTS          = --signoff-config $(SIGNOFF_CONFIG) --flow-build $(FLOW_BUILD)
OWN_TEST_ENV        = SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) FLOW_BUILD=$(FLOW_BUILD) \
                      SIGNOFF_REPORT_DIR=$(SIGNOFF_REPORT_DIR) OWNCHECK_DIR=$(OWNCHECK_DIR)
own-checks:
	python3 scripts/scan_shift.py $(OWN_INPUTS) --work $(OWNCHECK_DIR)/scan_shift
	python3 scripts/xcheck.py --skip-rtl $(OWN_INPUTS) --work $(OWNCHECK_DIR)/xcheck
	python3 scripts/project_checks.py $(OWN_INPUTS) --signoff-report $(SIGNOFF_REPORT_DIR) --work $(OWNCHECK_DIR)/project_checks
	$(OWN_TEST_ENV) bash tests/scan_shift_bad_chain.sh
	$(OWN_TEST_ENV) bash tests/xcheck_bad_reset.sh
	$(OWN_TEST_ENV) bash tests/project_checks_bad_input.sh

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The 833 ps grade's constraints, in its three modes, on release 1.1's globally
# placed database, which holds the same netlist, and its early sign-off there.
# CI does not place the grade.
CI_GRADE_BUILD ?= build/ci_833
.PHONY: ci-grade
ci-grade: build/flow/4_1_gpl.odb
	@mkdir -p $(CI_GRADE_BUILD)/reports $(CI_GRADE_BUILD)/logs
	@status=0; for mode in flow func shift; do \
	    GRADE=833 FLOW_SDC=constraints/msd_833.sdc BUILD_DIR=$(CI_GRADE_BUILD) CHECK_MODE=$$mode \
	        CHECK_DB=build/flow/4_1_gpl.odb THREADS=2 $(RUN_OR) $(SCRIPTS)/ci_checks.tcl \
	        > $(CI_GRADE_BUILD)/logs/ci_checks_$$mode.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -hE "^(PASS|FAIL|SKIP)|^Error" $(CI_GRADE_BUILD)/logs/ci_checks_*.log; \
	exit $$status
	signoff run signoff/msd_833.toml --early build/flow/4_1_gpl.odb --out build/signoff_early_833

# The sign-off function checks run beside the flow; each step's verdict is
# collected so that the summary names every failure.
ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/*.status
	@( $(MAKE) --no-print-directory model-test > $(CI_BUILD)/model-test.log 2>&1; echo $$? > $(CI_BUILD)/model-test.status ) & \
	( $(MAKE) --no-print-directory function > $(CI_BUILD)/function.log 2>&1; echo $$? > $(CI_BUILD)/function.status ) & \
	( $(MAKE) --no-print-directory mutants > $(CI_BUILD)/mutants.log 2>&1; echo $$? > $(CI_BUILD)/mutants.status ) & \
	( $(MAKE) --no-print-directory six-lanes > $(CI_BUILD)/six-lanes.log 2>&1; echo $$? > $(CI_BUILD)/six-lanes.status ) & \
	( $(MAKE) --no-print-directory ci-flow THREADS=$(THREADS) > $(CI_BUILD)/ci-flow.log 2>&1; echo $$? > $(CI_BUILD)/ci-flow.status; \
	  $(MAKE) --no-print-directory early > $(CI_BUILD)/early.log 2>&1; echo $$? > $(CI_BUILD)/early.status; \
	  $(MAKE) --no-print-directory ci-grade > $(CI_BUILD)/ci-grade.log 2>&1; echo $$? > $(CI_BUILD)/ci-grade.status ) & \
	wait
	@passed=0; failed=0; \
	for step in model-test function mutants six-lanes ci-flow early ci-grade; do \
	    status=$$(cat $(CI_BUILD)/$$step.status 2>/dev/null || echo 1); \
	    echo "==== $$step (exit $$status)"; \
	    tail -n 25 $(CI_BUILD)/$$step.log; \
	    if [ "$$status" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
