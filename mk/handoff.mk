# hand-off views of the routed block, one folder
.PHONY: handoff

HANDOFF_DIR := $(BUILD_DIR)/handoff
MODE_SDC := constraints/$(BLOCK)_func.sdc constraints/$(BLOCK)_shift.sdc
handoff_view = STAGE_IN=$(abspath $(BUILD_DIR)/6_final.odb) STAGE_OUT=$(abspath $(HANDOFF_DIR)/$(2)) HANDOFF_VIEW=$(1) \
	HANDOFF_OUT=$(abspath $(HANDOFF_DIR)/$(2)) HANDOFF_SDC=constraints/$(BLOCK)_func.sdc \
	HANDOFF_SPEF=$(abspath $(BUILD_DIR)/6_final.spef) openroad -no_init -exit flow/lib/handoff.tcl

handoff: $(HANDOFF_DIR)/views.done

$(eval $(call stamp,handoff,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds flow/lib/handoff.tcl $(MODE_SDC) \
	$(OPENROAD_LIB),block,$(OPENROAD_VERSION)))
$(HANDOFF_DIR)/views.done: $(STAMPS)/handoff.sha | $(BUILD_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff,{ $(call handoff_view,lef,$(BLOCK).lef) && \
		$(call handoff_view,slow,$(BLOCK)_SS.lib) && \
		$(call handoff_view,typical,$(BLOCK)_TT.lib) && \
		$(call handoff_view,fast,$(BLOCK)_FF.lib); })
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(BLOCK).gds
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/$(BLOCK).v
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/$(BLOCK).spef
	cp $(MODE_SDC) $(HANDOFF_DIR)/
	@touch $@
	@ls $(HANDOFF_DIR)
