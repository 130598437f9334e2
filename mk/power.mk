# SRAM macro clock duty and clock pin power from the workload run
.PHONY: macro-duty

MACRO_DUTY_DIR ?= build/duty

macro-duty: | $(REPORTS)
	set -o pipefail; scripts/macro_duty.sh $(MACRO_DUTY_DIR) | tee $(REPORTS)/macro_duty.txt

# Macro clock arrivals and the paths that bound them, per bank: on the clock stage's database with the
# placement estimate, and on the final database with the sign-off parasitics. One corner a session.
.PHONY: macro-clock macro-clock-cts
# $(call macro_clock,DATABASE,CORNER,PARASITICS,REPORTS)
macro_clock = MACRO_DB=$(abspath $(1)) CORNER=$(2) SPEF=$(3) FLOW_DIR=$(CURDIR)/flow BLOCK_SETUP=$(CURDIR)/$(SETUP) \
	REPORTS=$(abspath $(4)) openroad -no_init -exit scripts/macro_clock.tcl
MACRO_CLOCK_CTS := $(REPORTS)/macro_clock_cts
MACRO_CLOCK_FINAL := $(REPORTS)/macro_clock_final

macro-clock-cts: $(BUILD_DIR)/4_cts.odb
	@mkdir -p $(MACRO_CLOCK_CTS)
	set -o pipefail; $(call macro_clock,$<,slow,,$(MACRO_CLOCK_CTS)) | grep '^macro_clock'
	set -o pipefail; $(call macro_clock,$<,fast,,$(MACRO_CLOCK_CTS)) | grep '^macro_clock'

macro-clock:
	@mkdir -p $(MACRO_CLOCK_FINAL)
	@for file in $(FINAL_ODB) $(SIGNOFF_OUT)/$(BLOCK)/parasitics/SS.spef $(SIGNOFF_OUT)/$(BLOCK)/parasitics/FF.spef; do \
		if [ ! -f $$file ]; then echo "macro-clock: no $$file"; exit 1; fi; done
	set -o pipefail; $(call macro_clock,$(FINAL_ODB),slow,$(abspath $(SIGNOFF_OUT)/$(BLOCK)/parasitics/SS.spef),$(MACRO_CLOCK_FINAL)) | grep '^macro_clock'
	set -o pipefail; $(call macro_clock,$(FINAL_ODB),fast,$(abspath $(SIGNOFF_OUT)/$(BLOCK)/parasitics/FF.spef),$(MACRO_CLOCK_FINAL)) | grep '^macro_clock'

# power at the workload by group, from the sign-off run's power folder and the macro clock pins' activity
.PHONY: power-groups
power-groups: | $(REPORTS)
	set -o pipefail; python3 scripts/power_groups.py $(SIGNOFF_OUT)/$(BLOCK) | tee $(REPORTS)/power_groups.txt
