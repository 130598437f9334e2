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

test: test-function test-eco ci-layout ci-vt four-state four-state-fails

# The whole sign-off: release 1.1 from whatever the build folder lacks to GDS, its ECO to release 1.2, every
# check of the sign-off command on both, then the project's own scripts. Every step runs, and any failure
# fails. The record check compares each run's figures with runs/signoff.csv; make record renews that file
# after a change that moves them.
FINAL_ODB := $(BUILD_DIR)/6_final.odb
OWN_CHECKS := check-floorplan-routed check-floorplan-routed-fails vt-share-routed check-spares check-spares-fails four-state four-state-netlist \
	four-state-netlist-fails scan-shift farthest-bank farthest-bank-fails rate-depth16 rate-depth16-fails handoff \
	handoff-check base-digest-fails check-spares-eco check-spares-eco-fails four-state-netlist-eco farthest-bank-eco eco-paths

.PHONY: signoff signoff-run signoff-own record check-floorplan-routed vt-share-routed farthest-bank farthest-bank-fails
SIGNOFF_CORES ?= 14
SIGNOFF_ECO_OUT := $(SIGNOFF_OUT)/$(BLOCK)_eco
signoff: gds eco-gds eco-synth
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# $(call signoff_both,EXTRA FLAGS)
signoff_both = status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(1) --out $(SIGNOFF_OUT)/$(BLOCK) || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(1) --out $(SIGNOFF_ECO_OUT) || status=1; \
	exit $$status

signoff-run:
	@$(call signoff_both,)

record: gds eco-gds eco-synth
	@$(call signoff_both,--record)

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

# the own checks that read the ECO's layout and its sign-off parasitics
farthest-bank-eco: | $(ECO_DIR)/reports
	$(MAKE) --no-print-directory farthest-bank FINAL_ODB=$(ECO_ODB) SIGNOFF_SPEF=$(SIGNOFF_ECO_OUT)/parasitics/SS.spef \
		REPORTS=$(ECO_DIR)/reports

four-state-netlist-eco:
	$(MAKE) --no-print-directory four-state-netlist FOUR_STATE_NETLIST=$(ECO_DIR)/6_final.v \
		FOUR_STATE_NETLIST_DIR=$(CHECKS_DIR)/four_state_netlist_eco

# Slack of the paths that release 1.2 changes, before and after, at SS and at FF. It is a report: sign-off
# judges every path, and this fails only when it cannot run.
# $(call eco_paths,DATABASE,PARASITICS,CORNER,REPORTS)
eco_paths = PATHS_DB=$(abspath $(1)) SPEF=$(abspath $(2)) CORNER=$(3) FLOW_DIR=$(CURDIR)/flow \
	BLOCK_SETUP=$(CURDIR)/$(SETUP) REPORTS=$(abspath $(4)) openroad -no_init -exit scripts/eco_paths.tcl
eco-paths: | $(ECO_DIR)/reports
	@set -o pipefail; \
	$(call eco_paths,$(FINAL_ODB),$(SIGNOFF_OUT)/$(BLOCK)/parasitics/SS.spef,slow,$(ECO_DIR)/reports) | grep '^eco_paths' \
		| tee $(ECO_DIR)/reports/eco_paths_release_SS.txt; \
	$(call eco_paths,$(ECO_ODB),$(SIGNOFF_ECO_OUT)/parasitics/SS.spef,slow,$(ECO_DIR)/reports) | grep '^eco_paths' \
		| tee $(ECO_DIR)/reports/eco_paths_eco_SS.txt; \
	$(call eco_paths,$(FINAL_ODB),$(SIGNOFF_OUT)/$(BLOCK)/parasitics/FF.spef,fast,$(ECO_DIR)/reports) | grep '^eco_paths' \
		| tee $(ECO_DIR)/reports/eco_paths_release_FF.txt; \
	$(call eco_paths,$(ECO_ODB),$(SIGNOFF_ECO_OUT)/parasitics/FF.spef,fast,$(ECO_DIR)/reports) | grep '^eco_paths' \
		| tee $(ECO_DIR)/reports/eco_paths_eco_FF.txt
