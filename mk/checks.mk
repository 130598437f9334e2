# the project's own short checks, each with a case that must fail
.PHONY: four-state four-state-fails vt-share vt-share-fails

CHECKS_DIR ?= build/checks

# RTL by default, a netlist and its cell models later
ASAP7_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_FILES ?= $(RTL_FILES)
FOUR_STATE_MODELS ?= tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $(ASAP7_SEQ_MODEL)
FOUR_STATE_FAULT := $(CHECKS_DIR)/four_state_fault

four-state:
	scripts/four_state.sh $(CHECKS_DIR)/four_state $(FOUR_STATE_FILES) $(FOUR_STATE_MODELS)

# the FIFO head without its reset leaves rsp_valid and dac_valid unknown after reset
four-state-fails:
	@rm -rf $(FOUR_STATE_FAULT)
	@mkdir -p $(FOUR_STATE_FAULT)
	sed '/^      head_valid_q <= 1.b0;$$/d' rtl/llc_fifo.v > $(FOUR_STATE_FAULT)/llc_fifo.v
	@if cmp -s rtl/llc_fifo.v $(FOUR_STATE_FAULT)/llc_fifo.v; then echo "four-state-fails: the fault was not applied"; exit 1; fi
	@if scripts/four_state.sh $(FOUR_STATE_FAULT) $(subst rtl/llc_fifo.v,$(FOUR_STATE_FAULT)/llc_fifo.v,$(RTL_FILES)) \
		$(FOUR_STATE_MODELS); then echo "four_state passed a FIFO without its reset"; exit 1; fi
	@grep -q 'unknown control output .*rsp_valid=x' $(FOUR_STATE_FAULT)/sim.log
	@echo "four_state failed on the bad case, as it must"

VT_DB ?= $(BUILD_DIR)/3_2_place.odb
VT_CASE := $(CHECKS_DIR)/vt_share_slvt

vt-share:
	VT_DB=$(abspath $(VT_DB)) openroad -no_init -exit scripts/vt_share.tcl

# the check must fail once every RVT cell is swapped to its SLVT twin
vt-share-fails:
	@mkdir -p $(VT_CASE)
	CASE_IN=$(abspath $(VT_DB)) CASE_OUT=$(abspath $(VT_CASE)/slvt.odb) \
		openroad -no_init -exit tests/cases/vt_share_slvt.tcl > $(VT_CASE)/case.log 2>&1
	@grep '^swapped' $(VT_CASE)/case.log
	@if VT_DB=$(abspath $(VT_CASE)/slvt.odb) openroad -no_init -exit scripts/vt_share.tcl > $(VT_CASE)/check.log 2>&1; then \
		echo "vt_share passed a design with every RVT cell swapped to SLVT"; exit 1; fi
	@grep '^vt_share:' $(VT_CASE)/check.log
	@grep -q '^vt_share: FAIL, SLVT' $(VT_CASE)/check.log
	@echo "vt_share failed on the bad case, as it must"
