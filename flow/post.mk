# ------------------------------------------------------------------
# post.mk - scan stitching, clock tree, routing and stream-out
# ------------------------------------------------------------------

# Every stage after placement runs on the flow's thread count, as the stages before it do.
override NUM_CORES := $(FLOW_THREADS)

FLOW_BUILD   ?= $(BUILD)/flow
PLACED_ODB   ?= $(FLOW_BUILD)/3_2_detail_place.odb
POST_REPORTS := $(FLOW_BUILD)/reports
POST_LOGS    := $(FLOW_BUILD)/logs
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
POST_SDC     ?= constraints/albion_ota_func.sdc
ASAP7_USE_VT ?= LVT RVT SLVT
DESIGN_NAME  ?= albion_ota
OPENROAD_EXE ?= openroad
KLAYOUT_EXE  ?= klayout
PYTHON_EXE   ?= python3

.PHONY: stitch cts route eco final gds

# ------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------

corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(LIB_DIR)/fakeram_256x128.lib

vt_tag = $(patsubst %VT,%,$(1))

POST_ENV = RESULTS_DIR=$(FLOW_BUILD) \
           PLACED_ODB=$(PLACED_ODB) \
           REPORTS_DIR=$(POST_REPORTS) \
           PLATFORM_DIR=$(PLATFORM_DIR) \
           SDC_FILE=$(POST_SDC) \
           SLOW_LIB_FILES="$(strip $(call corner_libs,SS))" \
           FAST_LIB_FILES="$(strip $(call corner_libs,FF))" \
           TYPICAL_LIB_FILES="$(strip $(call corner_libs,TT))" \
           DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

OPENROAD = $(POST_ENV) $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

$(POST_REPORTS) $(POST_LOGS):
	mkdir -p $@

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

stitch: $(FLOW_BUILD)/3_scan.odb
cts:    $(FLOW_BUILD)/4_cts.odb
route:  $(FLOW_BUILD)/5_route.odb
eco:    $(FLOW_BUILD)/5_eco.odb
final:  $(FLOW_BUILD)/6_final.odb
gds:    $(FLOW_BUILD)/6_final.gds

# As in flow.mk, a stage depends on a digest of its scripts and constraints, so that it is redone when their
# content changes and not when only their dates do.
$(FLOW_BUILD)/digest/stitch.sha: FORCE
	$(call flow_digest,flow/scan_stitch.tcl)

$(FLOW_BUILD)/digest/cts.sha: FORCE
	$(call flow_digest,flow/cts.tcl $(POST_SDC))

$(FLOW_BUILD)/digest/route.sha: FORCE
	$(call flow_digest,flow/route.tcl $(POST_SDC))

$(FLOW_BUILD)/digest/eco.sha: FORCE
	$(call flow_digest,flow/eco.tcl $(POST_SDC))

$(FLOW_BUILD)/digest/final.sha: FORCE
	$(call flow_digest,flow/finish.tcl $(POST_SDC))

$(FLOW_BUILD)/3_scan.odb: $(PLACED_ODB) $(FLOW_BUILD)/digest/stitch.sha | $(POST_LOGS)
	@echo "openroad flow/scan_stitch.tcl > $(POST_LOGS)/3_scan.log"
	@$(OPENROAD) -log $(POST_LOGS)/3_scan.log flow/scan_stitch.tcl > /dev/null \
	    || { tail -20 $(POST_LOGS)/3_scan.log; exit 1; }

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/digest/cts.sha | $(POST_LOGS) $(POST_REPORTS)
	@echo "openroad flow/cts.tcl > $(POST_LOGS)/4_cts.log"
	@$(OPENROAD) -log $(POST_LOGS)/4_cts.log flow/cts.tcl > /dev/null \
	    || { tail -20 $(POST_LOGS)/4_cts.log; exit 1; }

$(FLOW_BUILD)/5_grt.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/digest/route.sha | $(POST_LOGS) $(POST_REPORTS)
	@echo "openroad flow/route.tcl (global) > $(POST_LOGS)/5_grt.log"
	@ROUTE_STEP=global $(OPENROAD) -log $(POST_LOGS)/5_grt.log flow/route.tcl > /dev/null \
	    || { tail -20 $(POST_LOGS)/5_grt.log; exit 1; }

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_grt.odb $(FLOW_BUILD)/digest/route.sha | $(POST_LOGS) $(POST_REPORTS)
	@echo "openroad flow/route.tcl (detailed) > $(POST_LOGS)/5_route.log"
	@ROUTE_STEP=detailed $(OPENROAD) -log $(POST_LOGS)/5_route.log flow/route.tcl > /dev/null \
	    || { tail -20 $(POST_LOGS)/5_route.log; exit 1; }

# The last hold misses are repaired on the routed database; with none, it passes through unchanged.
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/digest/eco.sha | $(POST_LOGS) $(POST_REPORTS)
	@echo "openroad flow/eco.tcl (plan) > $(POST_LOGS)/5_eco.log"
	@ECO_STEP=plan $(OPENROAD) -log $(POST_LOGS)/5_eco.log flow/eco.tcl > /dev/null \
	    || { tail -20 $(POST_LOGS)/5_eco.log; exit 1; }
	@echo "openroad flow/eco.tcl (hold) > $(POST_LOGS)/5_eco_hold.log"
	@ECO_STEP=hold $(OPENROAD) -log $(POST_LOGS)/5_eco_hold.log flow/eco.tcl > /dev/null \
	    || { tail -20 $(POST_LOGS)/5_eco_hold.log; exit 1; }
	@echo "openroad flow/eco.tcl (apply) > $(POST_LOGS)/5_eco_apply.log"
	@ECO_STEP=apply $(OPENROAD) -log $(POST_LOGS)/5_eco_apply.log flow/eco.tcl > /dev/null \
	    || { tail -20 $(POST_LOGS)/5_eco_apply.log; exit 1; }

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/digest/final.sha | $(POST_LOGS) $(POST_REPORTS)
	@echo "openroad flow/finish.tcl > $(POST_LOGS)/6_final.log"
	@$(OPENROAD) -log $(POST_LOGS)/6_final.log flow/finish.tcl > /dev/null \
	    || { tail -20 $(POST_LOGS)/6_final.log; exit 1; }

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb

# ------------------------------------------------------------------
# Stream-out
# ------------------------------------------------------------------

# LEF paths in the layer file count from the DEF's folder, or the GDS loses its vias.
# The technology file names the LEFs relative to the build folder, so it is written again, and the GDS after it,
# when the build folder moves. A build folder copied to another depth streamed a GDS without its vias (run 12).
$(FLOW_BUILD)/digest/lyt.sha: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(FLOW_BUILD))" | cmp -s - $@ || echo "$(abspath $(FLOW_BUILD))" > $@

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_BUILD)/digest/lyt.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< \
	    --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	                $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
	                $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    --reference-dir $(FLOW_BUILD)

# The macros have no layout, so they stay empty cells.
# The DEF is written with the database, and a rule without a recipe does not make its target newer, so the GDS
# depends on the database itself; run 07 otherwise kept the GDS of run 06.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt | $(POST_LOGS)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT_EXE) -zz \
	    -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(FLOW_BUILD)/6_final.def \
	    -rd in_files="$(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)" \
	    -rd seal_file= \
	    -rd out_file=$@ \
	    -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(POST_LOGS)/6_gds.log 2>&1 \
	    || { tail -20 $(POST_LOGS)/6_gds.log; exit 1; }
