# hand-off views of the routed block, one folder
.PHONY: handoff

HANDOFF_DIR := $(BUILD_DIR)/handoff
MODE_SDC := constraints/$(BLOCK)_func.sdc constraints/$(BLOCK)_shift.sdc
handoff_view = STAGE_IN=$(abspath $(BUILD_DIR)/6_final.odb) STAGE_OUT=$(abspath $(LOGS)/$(2)) HANDOFF_VIEW=$(1) \
	HANDOFF_OUT=$(abspath $(HANDOFF_DIR)/$(2)) HANDOFF_SDC=constraints/$(BLOCK)_func.sdc \
	HANDOFF_SPEF=$(abspath $(BUILD_DIR)/6_final.spef) openroad -no_init -exit flow/lib/handoff.tcl
HANDOFF_VIEWS := $(BLOCK).lef $(foreach tag,SS TT FF,$(BLOCK)_$(tag).lib) $(BLOCK).gds $(BLOCK).v $(BLOCK).spef \
	$(notdir $(MODE_SDC))

handoff: $(HANDOFF_DIR)/views.done

# Every view is removed first and looked for at the end, because a stage run that can't open its log
# passes without writing anything.
$(eval $(call stamp,handoff,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.gds flow/lib/handoff.tcl \
	$(MODE_SDC) $(OPENROAD_LIB),block floorplan,$(OPENROAD_VERSION)))
$(HANDOFF_DIR)/views.done: $(STAMPS)/handoff.sha | $(BUILD_DIR)/6_final.gds $(LOGS) $(REPORTS)
	@rm -f $@ $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff,{ $(call handoff_view,lef,$(BLOCK).lef) && \
		$(call handoff_view,slow,$(BLOCK)_SS.lib) && \
		$(call handoff_view,typical,$(BLOCK)_TT.lib) && \
		$(call handoff_view,fast,$(BLOCK)_FF.lib); })
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(BLOCK).gds
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/$(BLOCK).v
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/$(BLOCK).spef
	cp $(MODE_SDC) $(HANDOFF_DIR)/
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "handoff: no $$view"; exit 1; }; done
	@touch $@
	@ls $(HANDOFF_DIR)

# Checks of the views that make handoff wrote, each with a case that must fail. They build nothing, so
# they fail when a view or the final database is missing.
.PHONY: handoff-check check-view-lef check-view-lef-fails check-view-liberty check-view-liberty-fails \
	check-view-liberty-driver-fails compare-liberty-fails check-view-sdc check-view-sdc-fails
VIEW_DIR := $(CHECKS_DIR)/views
VIEW_CHECKS := check-view-lef check-view-lef-fails check-view-liberty check-view-liberty-fails \
	check-view-liberty-driver-fails compare-liberty-fails check-view-sdc check-view-sdc-fails

handoff-check:
	@status=0; \
	for check in $(VIEW_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; status=1; fi; \
		echo "view check $$check: $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# LEF abstract: outline, pin edges and layers, supply pins, keep-out
check_lef = CHECK_LEF=$(abspath $(1)) openroad -no_init -exit scripts/check_view_lef.tcl

check-view-lef:
	$(call check_lef,$(HANDOFF_DIR)/$(BLOCK).lef)

# each edit must fail its own item of the check, and no other
LEF_FAULT_size := size
LEF_FAULT_layer := pins
LEF_FAULT_keepout := keepout
LEF_FAULTS := $(addprefix check-view-lef-fault-,size layer keepout)
check-view-lef-fails: $(LEF_FAULTS)
	@echo "check_view_lef failed on every bad case, as it must"

$(LEF_FAULTS): check-view-lef-fault-%:
	@mkdir -p $(VIEW_DIR)/lef_$*
	python3 tests/cases/view_lef_edit.py $* $(HANDOFF_DIR)/$(BLOCK).lef $(VIEW_DIR)/lef_$*/$(BLOCK).lef
	@if $(call check_lef,$(VIEW_DIR)/lef_$*/$(BLOCK).lef) > $(VIEW_DIR)/lef_$*/check.log 2>&1; then \
		echo "check_view_lef passed a LEF with the $* fault"; exit 1; fi
	@grep -E '^(  [a-z]+: |lef: FAIL)' $(VIEW_DIR)/lef_$*/check.log | head -5
	@test "$$(grep -E '^lef: FAIL [a-z]+,' $(VIEW_DIR)/lef_$*/check.log | cut -d' ' -f3)" = "$(LEF_FAULT_$*)," || \
		{ echo "check_view_lef failed on the $* fault for another reason"; exit 1; }

# Liberty models: the block's port timing at each corner on the final database, then each model in the timer
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typical
VIEW_CORNER_FF := fast
LIBERTY_CHECKS := $(addprefix check-view-liberty-,SS TT FF)
check_liberty = CHECK_LIB=$(abspath $(1)) CHECK_TABLE=$(abspath $(2)) CHECK_LEF=$(abspath $(HANDOFF_DIR)/$(BLOCK).lef) \
	CHECK_WORK=$(abspath $(3)) openroad -no_init -exit scripts/check_view_liberty.tcl

$(VIEW_DIR)/port_timing_%.tsv: $(HANDOFF_DIR)/$(BLOCK).spef $(HANDOFF_DIR)/$(BLOCK)_func.sdc scripts/check_view_port_timing.tcl
	@mkdir -p $(VIEW_DIR)
	CHECK_CORNER=$(VIEW_CORNER_$*) CHECK_TABLE=$(abspath $@) CHECK_DB=$(abspath $(BUILD_DIR)/6_final.odb) \
		CHECK_SDC=$(abspath $(HANDOFF_DIR)/$(BLOCK)_func.sdc) CHECK_SPEF=$(abspath $(HANDOFF_DIR)/$(BLOCK).spef) \
		openroad -no_init -exit scripts/check_view_port_timing.tcl > $(VIEW_DIR)/port_timing_$*.log 2>&1 || \
		{ tail -n 20 $(VIEW_DIR)/port_timing_$*.log; exit 1; }
	@grep '^port_timing:' $(VIEW_DIR)/port_timing_$*.log

check-view-liberty: $(LIBERTY_CHECKS)

$(LIBERTY_CHECKS): check-view-liberty-%: $(VIEW_DIR)/port_timing_%.tsv
	$(call check_liberty,$(HANDOFF_DIR)/$(BLOCK)_$*.lib,$<,$(VIEW_DIR)/liberty_$*)

# the SS model with the setup arc of req_valid 30 ps later must fail on that figure alone
LIBERTY_CASE := $(VIEW_DIR)/liberty_shift
check-view-liberty-fails: $(VIEW_DIR)/port_timing_SS.tsv
	@mkdir -p $(LIBERTY_CASE)
	python3 tests/cases/view_liberty_shift.py $(HANDOFF_DIR)/$(BLOCK)_SS.lib $(LIBERTY_CASE)/$(BLOCK)_SS.lib req_valid setup_rising 30
	@if $(call check_liberty,$(LIBERTY_CASE)/$(BLOCK)_SS.lib,$<,$(LIBERTY_CASE)) > $(LIBERTY_CASE)/check.log 2>&1; then \
		echo "check_view_liberty passed a model with a setup arc 30 ps late"; exit 1; fi
	@grep '^liberty: FAIL' $(LIBERTY_CASE)/check.log
	@test "$$(grep -c '^liberty: FAIL [a-z]' $(LIBERTY_CASE)/check.log)" -eq 1 && \
		grep -q '^liberty: FAIL req_valid setup rise clk_core ' $(LIBERTY_CASE)/check.log || \
		{ echo "check_view_liberty failed on the shifted arc for another reason"; exit 1; }
	@echo "check_view_liberty failed on the bad case, as it must"

# The SS model written with the SDC's driving cell on the clock pins, as the 1.0 views were, must fail on the
# figures of both clocks and on nothing else.
LIBERTY_DRIVER_CASE := $(VIEW_DIR)/liberty_clock_driver
check-view-liberty-driver-fails: $(VIEW_DIR)/port_timing_SS.tsv
	@mkdir -p $(LIBERTY_DRIVER_CASE)
	@rm -f $(LIBERTY_DRIVER_CASE)/$(BLOCK)_SS.lib
	STAGE_IN=$(abspath $(BUILD_DIR)/6_final.odb) STAGE_OUT=$(abspath $(LIBERTY_DRIVER_CASE)/model) HANDOFF_VIEW=slow \
		HANDOFF_OUT=$(abspath $(LIBERTY_DRIVER_CASE)/$(BLOCK)_SS.lib) HANDOFF_SDC=constraints/$(BLOCK)_func.sdc \
		HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(BLOCK).spef) openroad -no_init -exit tests/cases/view_liberty_clock_driver.tcl \
		> $(LIBERTY_DRIVER_CASE)/model.log 2>&1 || { tail -n 20 $(LIBERTY_DRIVER_CASE)/model.log; exit 1; }
	@test -s $(LIBERTY_DRIVER_CASE)/$(BLOCK)_SS.lib || { echo "the case wrote no model"; exit 1; }
	@if $(call check_liberty,$(LIBERTY_DRIVER_CASE)/$(BLOCK)_SS.lib,$<,$(LIBERTY_DRIVER_CASE)) > $(LIBERTY_DRIVER_CASE)/check.log 2>&1; then \
		echo "check_view_liberty passed a model with the driving cell on the clock pins"; exit 1; fi
	@grep '^liberty: FAIL' $(LIBERTY_DRIVER_CASE)/check.log
	@grep -q '^liberty: FAIL [a-z_]*\(\[[0-9]*\]\)\? [a-z_]* [a-z]* clk_core ' $(LIBERTY_DRIVER_CASE)/check.log && \
		grep -q '^liberty: FAIL [a-z_]*\(\[[0-9]*\]\)\? [a-z_]* [a-z]* clk_cfg ' $(LIBERTY_DRIVER_CASE)/check.log && \
		! grep -q '^liberty: FAIL.*\(has no arc\|does not read\|warnings\|no port timing\|no cell\)' $(LIBERTY_DRIVER_CASE)/check.log || \
		{ echo "check_view_liberty failed on the model with clock drivers for another reason"; exit 1; }
	@echo "check_view_liberty failed on the model with the driving cell on the clock pins, as it must"

# the comparison of two models must fail when one lacks an arc of the other
COMPARE_CASE := $(VIEW_DIR)/compare_liberty_arc
compare-liberty-fails:
	@mkdir -p $(COMPARE_CASE)
	python3 tests/cases/liberty_drop_arc.py $(HANDOFF_DIR)/$(BLOCK)_SS.lib $(COMPARE_CASE)/$(BLOCK)_SS.lib req_valid hold_rising
	@if python3 scripts/compare_liberty.py $(HANDOFF_DIR)/$(BLOCK)_SS.lib $(COMPARE_CASE)/$(BLOCK)_SS.lib > $(COMPARE_CASE)/compare.log 2>&1; then \
		echo "compare_liberty passed a model without one of the other's arcs"; exit 1; fi
	@grep '^compare_liberty:' $(COMPARE_CASE)/compare.log
	@grep -q '^compare_liberty: arc req_valid clk_core hold_rising - only in ' $(COMPARE_CASE)/compare.log && \
		test "$$(grep -c '^compare_liberty: ' $(COMPARE_CASE)/compare.log)" -eq 2 || \
		{ echo "compare_liberty failed on the bad case for another reason"; exit 1; }
	@echo "compare_liberty failed on the bad case, as it must"

# SDC of each mode against the final netlist
SDC_CHECKS := $(addprefix check-view-sdc-,func shift)
check_sdc = CHECK_NETLIST=$(abspath $(HANDOFF_DIR)/$(BLOCK).v) CHECK_SDC=$(abspath $(1)) CHECK_WORK=$(abspath $(2)) \
	sta -no_init -exit scripts/check_view_sdc.tcl

check-view-sdc: $(SDC_CHECKS)

$(SDC_CHECKS): check-view-sdc-%:
	$(call check_sdc,$(HANDOFF_DIR)/$(BLOCK)_$*.sdc,$(VIEW_DIR)/sdc_$*)

SDC_CASE := $(VIEW_DIR)/sdc_unknown_port
check-view-sdc-fails:
	@mkdir -p $(SDC_CASE)
	python3 tests/cases/view_sdc_unknown_port.py $(HANDOFF_DIR)/$(BLOCK)_func.sdc $(SDC_CASE)/$(BLOCK)_func.sdc
	@if $(call check_sdc,$(SDC_CASE)/$(BLOCK)_func.sdc,$(SDC_CASE)) > $(SDC_CASE)/check.log 2>&1; then \
		echo "check_view_sdc passed an SDC that names no such port"; exit 1; fi
	@grep -E '^(Warning|sdc: FAIL)' $(SDC_CASE)/check.log
	@grep -q 'rsp_credit' $(SDC_CASE)/check.log || { echo "check_view_sdc failed on the bad case for another reason"; exit 1; }
	@echo "check_view_sdc failed on the bad case, as it must"
