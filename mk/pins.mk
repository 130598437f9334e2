# pin edges and order against the table in Interface of llc_tag, section Pin order
.PHONY: check-pins check-pins-fails

check-pins: $(PLACED_ODB)
	CHECK_DB=$(abspath $(PLACED_ODB)) openroad -no_init -exit scripts/check_pins.tcl

# the check must fail on a database with two adjacent req_data pins swapped
check-pins-fails: $(PLACED_ODB)
	@mkdir -p $(BUILD_DIR)/tests
	CASE_IN=$(abspath $(PLACED_ODB)) CASE_OUT=$(abspath $(BUILD_DIR)/tests/pins_swapped.odb) \
		openroad -no_init -exit tests/cases/pins_swapped.tcl > $(BUILD_DIR)/tests/pins_case.log 2>&1
	@grep '^swapped' $(BUILD_DIR)/tests/pins_case.log
	@if CHECK_DB=$(abspath $(BUILD_DIR)/tests/pins_swapped.odb) openroad -no_init -exit scripts/check_pins.tcl \
		> $(BUILD_DIR)/tests/pins_check.log 2>&1; then \
		echo "check_pins passed two swapped req_data pins"; exit 1; fi
	@grep -E '^(FAIL|PASS)' $(BUILD_DIR)/tests/pins_check.log
	@grep -q '^FAIL: pins south, req_data\[41\] is placed where the table has req_data\[40\]$$' $(BUILD_DIR)/tests/pins_check.log
	@echo "check_pins failed on the bad case, as it must"
