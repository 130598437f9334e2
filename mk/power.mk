# SRAM macro clock duty and clock pin power from the workload run
.PHONY: macro-duty

MACRO_DUTY_DIR ?= build/duty

macro-duty: | $(REPORTS)
	set -o pipefail; scripts/macro_duty.sh $(MACRO_DUTY_DIR) | tee $(REPORTS)/macro_duty.txt
