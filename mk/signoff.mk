# sign-off and the checks that CI runs
.PHONY: test test-function test-early ci-vt lock

SIGNOFF_OUT := build/signoff

lock:
	signoff lock

test-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

test-early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# the threshold-voltage share on the database that CI places
ci-vt: ci-place
	$(MAKE) --no-print-directory vt-share vt-share-fails VT_DB=$(PLACED_ODB)

test: test-function ci-layout ci-vt four-state four-state-fails

# The whole sign-off: the flow to GDS from whatever the build folder lacks, every check of the sign-off
# command, then the project's own scripts on the routed design. Every step runs, and any failure fails.
# The record check compares the run's figures with runs/signoff.csv, and make record renews that file
# after a change that moves them.
FINAL_ODB := $(BUILD_DIR)/6_final.odb
OWN_CHECKS := check-floorplan-routed check-floorplan-routed-fails vt-share-routed check-spares check-spares-fails four-state four-state-netlist \
	four-state-netlist-fails scan-shift farthest-bank farthest-bank-fails rate-depth16 rate-depth16-fails handoff \
	handoff-check macro-duty macro-clock permission-paths power-groups

.PHONY: signoff signoff-own record check-floorplan-routed vt-share-routed farthest-bank farthest-bank-fails permission-paths
SIGNOFF_CORES ?= 14
signoff: gds
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(BLOCK) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

record: gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/$(BLOCK)

signoff-own:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
		else echo "own check $$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

check-floorplan-routed: $(FINAL_ODB)
	CHECK_DB=$(abspath $(FINAL_ODB)) openroad -no_init -exit scripts/check_floorplan.tcl

vt-share-routed: $(FINAL_ODB)
	VT_DB=$(abspath $(FINAL_ODB)) openroad -no_init -exit scripts/vt_share.tcl

# Slack of the bank stages at SS, on the parasitics that the sign-off run extracted. The rules read the
# database as it stands and leave its build to the flow, which make signoff runs first.
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/$(BLOCK)/parasitics/SS.spef
# $(call farthest_bank,PARASITICS,REPORTS)
farthest_bank = FINAL_DB=$(abspath $(FINAL_ODB)) SPEF=$(abspath $(1)) \
	FLOW_DIR=$(CURDIR)/flow BLOCK_SETUP=$(CURDIR)/$(SETUP) REPORTS=$(abspath $(2)) \
	openroad -no_init -exit scripts/farthest_bank.tcl
farthest-bank: | $(REPORTS)
	$(call farthest_bank,$(SIGNOFF_SPEF),$(REPORTS))

# The check must fail once every capacitance is ten times too large. The case keeps its reports in its own
# folder, so that the build's reports and the log keep the passing figures.
FAR_CASE := $(CHECKS_DIR)/farthest_bank_x10
farthest-bank-fails:
	@mkdir -p $(FAR_CASE)
	python3 tests/cases/spef_scale.py $(SIGNOFF_SPEF) $(FAR_CASE)/slow_x10.spef 10
	@if $(call farthest_bank,$(FAR_CASE)/slow_x10.spef,$(FAR_CASE)) > $(FAR_CASE)/check.log 2>&1; then \
		echo "farthest_bank passed a layout with ten times the wire capacitance"; exit 1; fi
	@grep -E '^farthest_bank: (stage|FAIL)' $(FAR_CASE)/check.log | sed 's/^/ten times the capacitance: /'
	@grep -q '^farthest_bank: stage . of bank [0-9]* has slack' $(FAR_CASE)/check.log
	@grep -qx 'farthest_bank: FAIL' $(FAR_CASE)/check.log
	@echo "farthest_bank failed on the bad case, as it must"

# Slack of the bypass permission from the predictor's bypass_ok_q to each bank's macro pins, setup at SS and
# hold at FF, on the parasitics that the sign-off run extracted. It is a report and fails only when it cannot
# run, since sign-off judges every path.
# $(call permission_paths,PARASITICS,CORNER)
permission_paths = PATHS_DB=$(abspath $(FINAL_ODB)) SPEF=$(abspath $(1)) CORNER=$(2) FLOW_DIR=$(CURDIR)/flow \
	BLOCK_SETUP=$(CURDIR)/$(SETUP) REPORTS=$(abspath $(REPORTS)) openroad -no_init -exit scripts/permission_paths.tcl
permission-paths: | $(REPORTS)
	@set -o pipefail; $(call permission_paths,$(SIGNOFF_OUT)/$(BLOCK)/parasitics/SS.spef,slow) \
		| grep '^permission_paths' | tee $(REPORTS)/permission_paths_SS.txt
	@set -o pipefail; $(call permission_paths,$(SIGNOFF_OUT)/$(BLOCK)/parasitics/FF.spef,fast) \
		| grep '^permission_paths' | tee $(REPORTS)/permission_paths_FF.txt
