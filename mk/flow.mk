# implementation flow, one database a stage
.PHONY: synth floorplan pdn gplace place cts groute route final gds picture ci-place ci-layout check-floorplan check-floorplan-fails \
	flow-clean FORCE

REQ_QUEUE_DEPTH ?= 32
THREADS ?= 8
BUILD_DIR ?= build/$(BLOCK)
RTL_FILES ?= $(shell jq -r '.files[]' design.json)

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
PLACED_ODB := $(BUILD_DIR)/3_1_gplace.odb

SETUP := flow/$(BLOCK)/setup.tcl
FLOW_SDC := flow/$(BLOCK)/$(BLOCK).sdc
SDC_FILES := $(FLOW_SDC) constraints/$(BLOCK)_func.sdc
OPENROAD_LIB := flow/lib/common.tcl flow/lib/kit.tcl flow/lib/settings.tcl

export FLOW_DIR := $(CURDIR)/flow
export BLOCK_DIR := $(CURDIR)/flow/$(BLOCK)
export BLOCK_SETUP := $(CURDIR)/$(SETUP)
export FLOW_SDC
export REPORTS
export THREADS
export REQ_QUEUE_DEPTH

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
gplace: $(BUILD_DIR)/3_1_gplace.odb
place: $(BUILD_DIR)/3_2_place.odb
cts: $(BUILD_DIR)/4_cts.odb
groute: $(BUILD_DIR)/5_1_groute.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

FORCE:

$(STAMPS) $(LOGS) $(REPORTS):
	@mkdir -p $@

# A stage reruns when the content of its inputs changes, never for their dates: each stamp holds the hashes
# of a stage's inputs and is rewritten only when they differ.
# $(call stamp,STAGE,INPUT FILES,SETTINGS,TOOL)
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE | $(STAMPS)
	@{ sha256sum $(2); tclsh flow/lib/settings.tcl $(SETUP) $(3); $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# $(call run_stage,STAGE,TOOL COMMAND); the log keeps the whole output and a failure shows its end
define run_stage
	@echo "$(1): running"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -n 40 $(LOGS)/$(1).log; echo "$(1): FAILED, see $(LOGS)/$(1).log"; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -E '^(floorplan|macro|scan|supply|constraints|$(1)|[a-z_]+: wns)' $(LOGS)/$(1).log || true; \
	sed -i '/^$(1) /d' $(REPORTS)/runtime.txt 2>/dev/null || true; \
	echo "$(1) $$seconds s" >> $(REPORTS)/runtime.txt; \
	echo "$(1): done in $$seconds s"
endef

openroad = STAGE_IN=$(abspath $(BUILD_DIR)/$(1)) STAGE_OUT=$(abspath $@) openroad -no_init -exit
YOSYS_VERSION = yosys -V
OPENROAD_VERSION = openroad -version

$(eval $(call stamp,synth,$(RTL_FILES) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/settings.tcl,block synth,echo depth $(REQ_QUEUE_DEPTH); $(YOSYS_VERSION)))
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha | $(LOGS) $(REPORTS)
	$(call run_stage,synth,STAGE_OUT=$(abspath $@) WORK=$(abspath $(BUILD_DIR)) RTL_FILES="$(RTL_FILES)" \
		yosys -c flow/lib/synth.tcl)
	@cat $(REPORTS)/1_synth.rpt

$(eval $(call stamp,floorplan,$(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl flow/$(BLOCK)/floorplan.tcl \
	$(OPENROAD_LIB) $(SDC_FILES),block threads synth scan floorplan,$(OPENROAD_VERSION)))
$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha | $(BUILD_DIR)/1_synth.v
	$(call run_stage,floorplan,$(call openroad,1_synth.v) flow/lib/floorplan.tcl)

$(eval $(call stamp,pdn,$(BUILD_DIR)/2_1_floorplan.odb flow/lib/pdn.tcl $(OPENROAD_LIB),block threads pdn,$(OPENROAD_VERSION)))
$(BUILD_DIR)/2_2_pdn.odb: $(STAMPS)/pdn.sha | $(BUILD_DIR)/2_1_floorplan.odb
	$(call run_stage,pdn,$(call openroad,2_1_floorplan.odb) flow/lib/pdn.tcl)

$(eval $(call stamp,gplace,$(BUILD_DIR)/2_2_pdn.odb flow/lib/global_place.tcl flow/lib/scan_stitch.tcl $(OPENROAD_LIB) $(SDC_FILES),block threads synth scan place,$(OPENROAD_VERSION)))
$(BUILD_DIR)/3_1_gplace.odb: $(STAMPS)/gplace.sha | $(BUILD_DIR)/2_2_pdn.odb
	$(call run_stage,gplace,$(call openroad,2_2_pdn.odb) flow/lib/global_place.tcl)

$(eval $(call stamp,place,$(BUILD_DIR)/3_1_gplace.odb flow/lib/place.tcl flow/lib/port_buffers.tcl flow/$(BLOCK)/spares.tcl flow/lib/report_paths.tcl $(OPENROAD_LIB) $(SDC_FILES),block threads synth place spare report port_buffer,$(OPENROAD_VERSION)))
$(BUILD_DIR)/3_2_place.odb: $(STAMPS)/place.sha | $(BUILD_DIR)/3_1_gplace.odb
	$(call run_stage,place,$(call openroad,3_1_gplace.odb) flow/lib/place.tcl)

$(eval $(call stamp,cts,$(BUILD_DIR)/3_2_place.odb flow/lib/cts.tcl flow/lib/hold_fix.tcl flow/lib/scan_reorder.tcl flow/$(BLOCK)/clock.tcl $(OPENROAD_LIB) $(SDC_FILES),block threads synth scan place cts,$(OPENROAD_VERSION)))
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha | $(BUILD_DIR)/3_2_place.odb
	$(call run_stage,cts,$(call openroad,3_2_place.odb) flow/lib/cts.tcl)

$(eval $(call stamp,groute,$(BUILD_DIR)/4_cts.odb flow/lib/global_route.tcl flow/lib/hold_fix.tcl $(OPENROAD_LIB) $(SDC_FILES),block threads synth place cts route,$(OPENROAD_VERSION)))
$(BUILD_DIR)/5_1_groute.odb: $(STAMPS)/groute.sha | $(BUILD_DIR)/4_cts.odb
	$(call run_stage,groute,$(call openroad,4_cts.odb) flow/lib/global_route.tcl)

# Detailed routing runs alone at the end of the flow, so it takes more threads than the other stages. At
# 14 threads it needs about 33 GB. The final stage routes again after its repairs.
ROUTE_THREADS ?= 14
$(eval $(call stamp,route,$(BUILD_DIR)/5_1_groute.odb flow/lib/route.tcl $(OPENROAD_LIB) $(SDC_FILES),block route detail,$(OPENROAD_VERSION); echo threads $(ROUTE_THREADS)))
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha | $(BUILD_DIR)/5_1_groute.odb
	$(call run_stage,route,THREADS=$(ROUTE_THREADS) $(call openroad,5_1_groute.odb) flow/lib/route.tcl)

$(eval $(call stamp,final,$(BUILD_DIR)/5_route.odb flow/lib/extract.tcl flow/lib/finish.tcl flow/lib/port_buffers.tcl flow/$(BLOCK)/eco.tcl flow/lib/eco_repair.tcl \
	flow/lib/hold_fix.tcl $(OPENROAD_LIB) $(SDC_FILES),block synth place cts route detail eco finish port_buffer,$(OPENROAD_VERSION); echo threads $(ROUTE_THREADS)))
$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha | $(BUILD_DIR)/5_route.odb
	$(call run_stage,extract,THREADS=$(ROUTE_THREADS) SPEF_OUT=$(abspath $(BUILD_DIR)/5_route.spef) \
		$(call openroad,5_route.odb) flow/lib/extract.tcl)
	$(call run_stage,final,THREADS=$(ROUTE_THREADS) ROUTED_SPEF=$(abspath $(BUILD_DIR)/5_route.spef) \
		$(call openroad,5_route.odb) flow/lib/finish.tcl)

# GDS from the final DEF and the kit's cell layouts; the macros have no layout and stay empty
KIT_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt | $(STAMPS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(BUILD_DIR)

$(eval $(call stamp,gds,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt,block,klayout -v))
$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha | $(BUILD_DIR)/6_final.odb
	$(call run_stage,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) \
		-rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
		-rd out_file=$(abspath $@) -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

# CI: the flow through global placement with its checks, then the floorplan script and its failing case
ci-place: $(PLACED_ODB)
	@cat $(REPORTS)/runtime.txt

ci-layout: test-early check-floorplan check-floorplan-fails check-pins check-pins-fails

check-floorplan: $(PLACED_ODB)
	CHECK_DB=$(abspath $(PLACED_ODB)) openroad -no_init -exit scripts/check_floorplan.tcl

# the check must fail on a database with a macro moved into the keep-out
check-floorplan-fails: $(PLACED_ODB)
	@mkdir -p $(BUILD_DIR)/tests
	CASE_IN=$(abspath $(PLACED_ODB)) CASE_OUT=$(abspath $(BUILD_DIR)/tests/keepout.odb) \
		openroad -no_init -exit tests/cases/floorplan_keepout.tcl > $(BUILD_DIR)/tests/keepout_case.log 2>&1
	@if CHECK_DB=$(abspath $(BUILD_DIR)/tests/keepout.odb) openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(BUILD_DIR)/tests/keepout_check.log 2>&1; then \
		echo "check_floorplan passed a macro in the keep-out"; exit 1; fi
	@grep -E '^(FAIL|PASS)' $(BUILD_DIR)/tests/keepout_check.log
	@grep -q '^FAIL: keepout' $(BUILD_DIR)/tests/keepout_check.log
	@echo "check_floorplan failed on the bad case, as it must"

flow-clean:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.v

# the layout picture in the README, from the GDS, with the spare groups from the DEF
picture: $(BUILD_DIR)/6_final.gds
	PICTURE_GDS=$(abspath $(BUILD_DIR)/6_final.gds) PICTURE_DEF=$(abspath $(BUILD_DIR)/6_final.def) \
		PICTURE_PNG=$(abspath doc/images/llc_tag_routed.png) \
		klayout -zz -r scripts/layout_picture.py
