# scan shift through every chain, on the final netlist unless told otherwise
.PHONY: scan-shift scan-shift-fails

SCAN_NETLIST ?= build/$(BLOCK)/6_final.v
SCAN_CHAINS ?= build/$(BLOCK)/reports/scan_chains.txt
SCAN_DIR ?= build/checks/scan_shift

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/good

# Chain 3 first loses its tenth flop, which must show at scan_out. Then its tenth and eleventh flops change
# places, which keeps the length and must show in the flops against the chain file.
SCAN_FAULT_skip := FAIL chain 3 length [0-9]+ first mismatch at cycle
SCAN_FAULT_swap := FAIL chain 3 length [0-9]+ scan_out matches, flop 10 of the chain file wrong

scan-shift-fails: scan-shift-fault-skip scan-shift-fault-swap
	@echo "scan_shift failed on both bad cases, as it must"

scan-shift-fault-%:
	@rm -rf $(SCAN_DIR)/$*
	@mkdir -p $(SCAN_DIR)/$*
	tclsh tests/cases/scan_chain_fault.tcl $* $(SCAN_NETLIST) $(SCAN_CHAINS) 3 10 $(SCAN_DIR)/$*/netlist.v
	@if scripts/scan_shift.sh $(SCAN_DIR)/$*/netlist.v $(SCAN_CHAINS) $(SCAN_DIR)/$* > $(SCAN_DIR)/$*/check.log; then \
		cat $(SCAN_DIR)/$*/check.log; echo "scan_shift passed a chain with the $* fault"; exit 1; fi
	@grep '^scan_shift: FAIL' $(SCAN_DIR)/$*/check.log
	@grep -Eq '^scan_shift: $(SCAN_FAULT_$*)' $(SCAN_DIR)/$*/check.log || \
		{ echo "scan_shift failed on the $* fault for another reason"; exit 1; }
	@test $$(grep -c '^scan_shift: FAIL chain' $(SCAN_DIR)/$*/check.log) -eq 1 || \
		{ echo "scan_shift failed chains other than chain 3 on the $* fault"; exit 1; }
