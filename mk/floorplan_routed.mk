# the floorplan check on the routed design must fail on a signal wire inside the corner keep-out
.PHONY: check-floorplan-routed-fails

WIRE_CASE = $(CHECKS_DIR)/floorplan_keepout_wire

# FINAL_ODB is set in a file that is read after this one, so it cannot be a prerequisite here.
# The recipe stops on a missing database instead.
check-floorplan-routed-fails:
	@if [ ! -f $(FINAL_ODB) ]; then echo "check-floorplan-routed-fails: no routed database $(FINAL_ODB)"; exit 1; fi
	@mkdir -p $(WIRE_CASE)
	CASE_IN=$(abspath $(FINAL_ODB)) CASE_OUT=$(abspath $(WIRE_CASE)/keepout_wire.odb) \
		openroad -no_init -exit tests/cases/floorplan_keepout_wire.tcl > $(WIRE_CASE)/case.log 2>&1
	@grep '^added' $(WIRE_CASE)/case.log
	@if CHECK_DB=$(abspath $(WIRE_CASE)/keepout_wire.odb) openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(WIRE_CASE)/check.log 2>&1; then \
		echo "check_floorplan passed a signal wire in the keep-out"; exit 1; fi
	@grep -E '^(FAIL|PASS)' $(WIRE_CASE)/check.log
	@net=$$(sed -n 's/^added an M5 wire on \(.*\) inside the keep-out$$/\1/p' $(WIRE_CASE)/case.log); \
		grep -F -x "  keepout: $$net wire on M5" $(WIRE_CASE)/check.log
	@grep -q '^FAIL: keepout' $(WIRE_CASE)/check.log
	@echo "check_floorplan failed on the bad case, as it must"
