# lookup rate at a smaller request queue, and the four-state simulation on the final netlist
.PHONY: rate-depth16 rate-depth16-fails four-state-netlist four-state-netlist-fails

RATE_DIR ?= $(CHECKS_DIR)/rate_depth
RATE_LOG = $(RATE_DIR)/16/workload.log

rate-depth16:
	scripts/rate_depth.sh 16 $(RATE_DIR)/16

# Even a single-entry queue keeps the workload above the 16-entry bound (0.756 from rate_depth.sh 1), so the
# bad cases are the 16-entry log without its figure and with a figure just under the bound.
rate-depth16-fails: rate-depth16
	sed '/^FIGURE lookups_per_cycle /d' $(RATE_LOG) > $(RATE_DIR)/no_figure.log
	@if grep -q '^FIGURE lookups_per_cycle ' $(RATE_DIR)/no_figure.log; then \
		echo "rate-depth16-fails: the figure was not removed"; exit 1; fi
	@if scripts/rate_depth.sh 16 $(RATE_DIR)/no_figure $(RATE_DIR)/no_figure.log > $(RATE_DIR)/no_figure.out; then \
		cat $(RATE_DIR)/no_figure.out; echo "rate_depth passed a log without its figure"; exit 1; fi
	@grep '^rate_depth: FAIL, could not run' $(RATE_DIR)/no_figure.out
	sed 's/^FIGURE lookups_per_cycle .*/FIGURE lookups_per_cycle 0.749/' $(RATE_LOG) > $(RATE_DIR)/low_figure.log
	@grep -q '^FIGURE lookups_per_cycle 0.749$$' $(RATE_DIR)/low_figure.log || \
		{ echo "rate-depth16-fails: the figure was not replaced"; exit 1; }
	@if scripts/rate_depth.sh 16 $(RATE_DIR)/low_figure $(RATE_DIR)/low_figure.log > $(RATE_DIR)/low_figure.out; then \
		cat $(RATE_DIR)/low_figure.out; echo "rate_depth passed a figure under the bound"; exit 1; fi
	@grep '^rate_depth: FAIL, depth 16, lookups_per_cycle 0.749 is below 0.75$$' $(RATE_DIR)/low_figure.out
	@echo "rate_depth failed on both bad cases, as it must"

FOUR_STATE_NETLIST ?= $(BUILD_DIR)/6_final.v
FOUR_STATE_NETLIST_DIR ?= $(CHECKS_DIR)/four_state_netlist
FOUR_STATE_NETLIST_FAULT = $(FOUR_STATE_NETLIST_DIR)/fault

four-state-netlist:
	scripts/four_state_netlist.sh $(FOUR_STATE_NETLIST) $(FOUR_STATE_NETLIST_DIR)/good

# the response FIFO's head valid flop without its reset leaves rsp_valid unknown after reset
four-state-netlist-fails:
	@rm -rf $(FOUR_STATE_NETLIST_FAULT)
	@mkdir -p $(FOUR_STATE_NETLIST_FAULT)
	tclsh tests/cases/netlist_reset_fault.tcl $(FOUR_STATE_NETLIST) u_out.u_rsp_fifo.head_valid_q \
		$(FOUR_STATE_NETLIST_FAULT)/netlist.v > $(FOUR_STATE_NETLIST_FAULT)/fault.log
	@grep '^tied ' $(FOUR_STATE_NETLIST_FAULT)/fault.log
	@if cmp -s $(FOUR_STATE_NETLIST) $(FOUR_STATE_NETLIST_FAULT)/netlist.v; then \
		echo "four-state-netlist-fails: the fault was not applied"; exit 1; fi
	@if scripts/four_state_netlist.sh $(FOUR_STATE_NETLIST_FAULT)/netlist.v $(FOUR_STATE_NETLIST_FAULT) \
		> $(FOUR_STATE_NETLIST_FAULT)/check.log; then \
		cat $(FOUR_STATE_NETLIST_FAULT)/check.log; echo "four_state passed a netlist whose response FIFO head has no reset"; exit 1; fi
	@grep '^four_state: FAIL, [0-9]* unknown samples' $(FOUR_STATE_NETLIST_FAULT)/check.log
	@grep -q 'unknown control output .*rsp_valid=x' $(FOUR_STATE_NETLIST_FAULT)/sim.log || \
		{ echo "four_state failed on the netlist fault for another reason"; exit 1; }
	@echo "four_state failed on the bad case, as it must"
