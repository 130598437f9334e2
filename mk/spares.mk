# spare cells on the routed design, by region and kind, with a case that must fail
.PHONY: check-spares check-spares-fails

SPARE_CASE = $(CHECKS_DIR)/spares_removed
check_spares = CHECK_DB=$(abspath $(1)) FLOW_DIR=$(CURDIR)/flow BLOCK_SETUP=$(CURDIR)/$(SETUP) \
	openroad -no_init -exit scripts/check_spares.tcl

# FINAL_ODB is set in a file that is read after this one, so the recipes stop on a missing database instead.
check-spares:
	@if [ ! -f $(FINAL_ODB) ]; then echo "check-spares: no routed database $(FINAL_ODB)"; exit 1; fi
	$(call check_spares,$(FINAL_ODB))

# the check must fail on the same layout with every spare cell removed
check-spares-fails:
	@if [ ! -f $(FINAL_ODB) ]; then echo "check-spares-fails: no routed database $(FINAL_ODB)"; exit 1; fi
	@mkdir -p $(SPARE_CASE)
	CASE_IN=$(abspath $(FINAL_ODB)) CASE_OUT=$(abspath $(SPARE_CASE)/no_spares.odb) \
		openroad -no_init -exit tests/cases/spares_removed.tcl > $(SPARE_CASE)/case.log 2>&1
	@grep '^removed' $(SPARE_CASE)/case.log
	@if $(call check_spares,$(SPARE_CASE)/no_spares.odb) > $(SPARE_CASE)/check.log 2>&1; then \
		echo "check_spares passed a layout without spare cells"; exit 1; fi
	@grep '^spares:' $(SPARE_CASE)/check.log
	@grep -q '^spares: the layout has no spare cells' $(SPARE_CASE)/check.log
	@echo "check_spares failed on the bad case, as it must"
