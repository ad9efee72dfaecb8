# ------------------------------------------------------------------
# handoff.mk - views handed to chip integration
# ------------------------------------------------------------------

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_ENV      = cd $(PROJECT_ROOT) && env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) \
                   PROJECT_ROOT=$(PROJECT_ROOT) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/albion_ota_$(corner).lib) $(HANDOFF_DIR)/albion_ota.lef \
         $(HANDOFF_DIR)/albion_ota.gds $(HANDOFF_DIR)/albion_ota.v $(HANDOFF_DIR)/albion_ota.spef \
         $(HANDOFF_DIR)/albion_ota_func.sdc $(HANDOFF_DIR)/albion_ota_shift.sdc

$(HANDOFF_DIR)/albion_ota_%.lib: $(FLOW_BUILD)/6_final.odb flow/handoff.tcl constraints/albion_ota_func.sdc
	@mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/logs
	$(HANDOFF_ENV) HANDOFF_CORNER=$* openroad -no_init -no_splash -exit -threads 1 \
	    -log $(FLOW_BUILD)/logs/7_handoff_$*.log flow/handoff.tcl > /dev/null

$(HANDOFF_DIR)/albion_ota.lef: $(HANDOFF_DIR)/albion_ota_TT.lib

$(HANDOFF_DIR)/albion_ota.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/albion_ota.v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/6_final.v $@

$(HANDOFF_DIR)/albion_ota.spef: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/6_final.spef $@

$(HANDOFF_DIR)/albion_ota_%.sdc: constraints/albion_ota_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
