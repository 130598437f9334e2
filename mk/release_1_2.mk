# release 1.2: the patched sources, their synthesis and the functional checks on them
.PHONY: eco-sources eco-synth test-eco

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/$(BLOCK)_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# The patches apply to fresh copies of the release 1.1 sources every time; a patch that no longer
# applies exactly stops the build.
eco-sources:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "eco-sources: $(ECO_PATCHES) applied in $(ECO_SRC)"

$(ECO_DIR)/stamps $(ECO_DIR)/logs $(ECO_DIR)/reports:
	@mkdir -p $@

# the synthesis that equiv proves the ECO against, rerun when the patched sources change
$(ECO_DIR)/stamps/synth.sha: eco-sources FORCE | $(ECO_DIR)/stamps
	@{ sha256sum $(ECO_RTL_FILES) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/settings.tcl; \
		tclsh flow/lib/settings.tcl $(SETUP) block synth; echo depth $(REQ_QUEUE_DEPTH); yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synth: inputs changed"; fi

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth.sha | $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco synth: running"
	@if ! STAGE_OUT=$(abspath $@) WORK=$(abspath $(ECO_DIR)) RTL_FILES="$(ECO_RTL_FILES)" REPORTS=$(abspath $(ECO_DIR)/reports) \
		yosys -c flow/lib/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1; then \
		tail -n 40 $(ECO_DIR)/logs/synth.log; echo "eco synth: FAILED"; exit 1; fi
	@cat $(ECO_DIR)/reports/1_synth.rpt

eco-synth: $(ECO_DIR)/1_synth.v

# CI: the ECO configuration's lock, design and bench on the patched copy
test-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function

# The ECO on the final database of release 1.1: its base layers are checked against the committed digest,
# spares are rewired as eco/release_1_2.tcl lists, and only the changed nets are routed again.
ECO_START := $(BUILD_DIR)/6_final.odb
ECO_ODB := $(ECO_DIR)/6_final.odb
ECO_LIST := eco/release_1_2.tcl
BASE_DIGEST := eco/release_1_1.digest

# Five steps: the edits on a copy of the start, every unchanged net held as special wires, the route of the
# changed nets alone, the held nets' wires put back as they were, and the views with the parasitics.
$(eval $(call stamp,eco_route,$(ECO_START) flow/lib/spare_eco.tcl flow/lib/base_digest.tcl flow/lib/hold_wires.py \
	flow/lib/spare_route.tcl flow/lib/restore_wires.py flow/lib/wire_shapes.py flow/lib/spare_finish.tcl $(ECO_LIST) $(BASE_DIGEST) $(OPENROAD_LIB),block route detail spare,$(OPENROAD_VERSION); \
	echo threads $(ROUTE_THREADS)))
ECO_NETS = CHANGED_NETS=$(abspath $(ECO_DIR)/changed_nets.txt) HELD_NETS=$(abspath $(ECO_DIR)/held_nets.txt)
$(ECO_ODB): $(STAMPS)/eco_route.sha | $(ECO_START) $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call run_stage,eco_edit,REPORTS=$(abspath $(ECO_DIR)/reports) $(ECO_NETS) \
		BASE_DIGEST=$(abspath $(BASE_DIGEST)) ECO_LIST=$(abspath $(ECO_LIST)) \
		STAGE_IN=$(abspath $(ECO_START)) STAGE_OUT=$(abspath $(ECO_DIR)/6_1_edited.odb) openroad -no_init -exit flow/lib/spare_eco.tcl)
	$(call run_stage,eco_hold,$(ECO_NETS) HOLD_IN=$(abspath $(ECO_DIR)/6_1_edited.odb) HOLD_OUT=$(abspath $(ECO_DIR)/6_2_held.odb) \
		openroad -python -no_init flow/lib/hold_wires.py)
	$(call run_stage,eco_route,THREADS=$(ROUTE_THREADS) REPORTS=$(abspath $(ECO_DIR)/reports) $(ECO_NETS) \
		STAGE_IN=$(abspath $(ECO_DIR)/6_2_held.odb) STAGE_OUT=$(abspath $(ECO_DIR)/6_3_routed.odb) \
		openroad -no_init -exit flow/lib/spare_route.tcl)
	$(call run_stage,eco_restore,HELD_NETS=$(abspath $(ECO_DIR)/held_nets.txt) SOURCE_DB=$(abspath $(ECO_DIR)/6_1_edited.odb) \
		ROUTED_DB=$(abspath $(ECO_DIR)/6_3_routed.odb) RESTORED_DB=$(abspath $(ECO_DIR)/6_4_restored.odb) \
		openroad -python -no_init flow/lib/restore_wires.py)
	$(call run_stage,eco_finish,THREADS=$(ROUTE_THREADS) REPORTS=$(abspath $(ECO_DIR)/reports) \
		STAGE_IN=$(abspath $(ECO_DIR)/6_4_restored.odb) STAGE_OUT=$(abspath $@) openroad -no_init -exit flow/lib/spare_finish.tcl)

$(ECO_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt | $(ECO_DIR)/stamps
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(ECO_DIR)

$(eval $(call stamp,eco_gds,$(ECO_ODB) $(ECO_DIR)/klayout.lyt,block,klayout -v))
$(ECO_DIR)/6_final.gds: $(STAMPS)/eco_gds.sha | $(ECO_ODB)
	$(call run_stage,eco_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) \
		-rd in_def=$(ECO_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
		-rd out_file=$(abspath $@) -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

.PHONY: eco eco-gds base-digest base-digest-fails
eco: $(ECO_ODB)
eco-gds: $(ECO_DIR)/6_final.gds

# The digest is generated from the signing database of release 1.1 and committed; this rule rewrites it.
base-digest: $(ECO_START)
	CHECK_DB=$(abspath $(ECO_START)) LISTING=$(abspath $(CHECKS_DIR))/base_layers.txt WRITE_DIGEST=$(abspath $(BASE_DIGEST)) \
		FLOW_DIR=$(CURDIR)/flow openroad -no_init -exit scripts/base_digest.tcl

# the check that starts the ECO must fail on the release database with one cell moved by one site
DIGEST_CASE = $(CHECKS_DIR)/base_digest_moved
base-digest-fails: $(ECO_START)
	@mkdir -p $(DIGEST_CASE)
	CASE_IN=$(abspath $(ECO_START)) CASE_OUT=$(abspath $(DIGEST_CASE)/moved.odb) \
		openroad -no_init -exit tests/cases/base_cell_moved.tcl > $(DIGEST_CASE)/case.log 2>&1
	@grep '^moved' $(DIGEST_CASE)/case.log
	@if CHECK_DB=$(abspath $(DIGEST_CASE)/moved.odb) LISTING=$(abspath $(DIGEST_CASE))/base_layers.txt \
		DIGEST=$(abspath $(BASE_DIGEST)) FLOW_DIR=$(CURDIR)/flow openroad -no_init -exit scripts/base_digest.tcl \
		> $(DIGEST_CASE)/check.log 2>&1; then echo "the digest check passed a moved cell"; exit 1; fi
	@grep '^base layers' $(DIGEST_CASE)/check.log
	@grep -q '^base layers: FAIL' $(DIGEST_CASE)/check.log
	@echo "the digest check failed on the bad case, as it must"

# The hand-off views of release 1.2, and which of them differ from release 1.1's. GDS, netlist and SPEF
# differ by construction; the abstract, the timing models and the constraints are compared.
.PHONY: handoff-eco views-compare
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
eco_view = STAGE_IN=$(abspath $(ECO_ODB)) STAGE_OUT=$(abspath $(ECO_DIR)/logs/$(2)) HANDOFF_VIEW=$(1) \
	HANDOFF_OUT=$(abspath $(ECO_HANDOFF_DIR)/$(2)) HANDOFF_SDC=constraints/$(BLOCK)_func.sdc \
	HANDOFF_SPEF=$(abspath $(ECO_DIR)/6_final.spef) openroad -no_init -exit flow/lib/handoff.tcl

handoff-eco: $(ECO_DIR)/6_final.gds | $(ECO_DIR)/logs
	@rm -rf $(ECO_HANDOFF_DIR)
	@mkdir -p $(ECO_HANDOFF_DIR)
	$(call eco_view,lef,$(BLOCK).lef) > $(ECO_DIR)/logs/handoff_lef.log 2>&1
	$(call eco_view,slow,$(BLOCK)_SS.lib) > $(ECO_DIR)/logs/handoff_SS.log 2>&1
	$(call eco_view,typical,$(BLOCK)_TT.lib) > $(ECO_DIR)/logs/handoff_TT.log 2>&1
	$(call eco_view,fast,$(BLOCK)_FF.lib) > $(ECO_DIR)/logs/handoff_FF.log 2>&1
	cp $(ECO_DIR)/6_final.gds $(ECO_HANDOFF_DIR)/$(BLOCK).gds
	cp $(ECO_DIR)/6_final.v $(ECO_HANDOFF_DIR)/$(BLOCK).v
	cp $(ECO_DIR)/6_final.spef $(ECO_HANDOFF_DIR)/$(BLOCK).spef
	cp $(MODE_SDC) $(ECO_HANDOFF_DIR)/
	@for view in $(HANDOFF_VIEWS); do test -s $(ECO_HANDOFF_DIR)/$$view || { echo "handoff-eco: no $$view"; exit 1; }; done

views-compare: handoff handoff-eco
	@for view in $(HANDOFF_VIEWS); do \
		if cmp -s $(HANDOFF_DIR)/$$view $(ECO_HANDOFF_DIR)/$$view; then echo "views: $$view equal"; \
		else echo "views: $$view differs"; fi; \
	done
	@for corner in SS TT FF; do \
		python3 scripts/compare_liberty.py $(HANDOFF_DIR)/$(BLOCK)_$$corner.lib $(ECO_HANDOFF_DIR)/$(BLOCK)_$$corner.lib \
			> $(ECO_DIR)/reports/views_liberty_$$corner.txt || exit 1; \
		echo "views: $$corner Liberty, $$(tail -n 1 $(ECO_DIR)/reports/views_liberty_$$corner.txt), table in $(ECO_DIR)/reports"; \
	done

# the picture of release 1.2, with the spares that the change uses in red
.PHONY: picture-eco
picture-eco: $(ECO_DIR)/6_final.gds
	PICTURE_GDS=$(abspath $(ECO_DIR)/6_final.gds) PICTURE_DEF=$(abspath $(ECO_DIR)/6_final.def) \
		PICTURE_ECO_LIST=$(abspath $(ECO_LIST)) PICTURE_PNG=$(abspath doc/images/llc_tag_eco_routed.png) \
		klayout -zz -r scripts/layout_picture.py
