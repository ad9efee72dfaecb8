# ------------------------------------------------------------------
# eco.mk - kit update ECO on the signed-off database
# ------------------------------------------------------------------
# Targets: kit-eco (the ECO database, netlist, DEF and SPEF in $(ECO_BUILD)) and kit-eco-gds (its GDS). The stage
# starts from the flow's final database and its own extraction; eco/eco.tcl describes the sessions, and
# eco/electrical.tcl the last one, whose database (eco_signoff) is the one signed off and handed over.

BUILD          ?= build
FLOW_BUILD     ?= $(BUILD)/flow
FLOW_HOME      ?= /opt/orfs/flow
ECO_BUILD      ?= $(BUILD)/eco
ECO_START      ?= $(FLOW_BUILD)/6_final.odb
ECO_START_SPEF ?= $(FLOW_BUILD)/6_final.spef
ECO_SDC        ?= constraints/albion_ota_func.sdc
ECO_KIT        := $(ECO_BUILD)/kit
ECO_LOGS       := $(ECO_BUILD)/logs
ECO_REPORTS    := $(ECO_BUILD)/reports
ECO_PLATFORM   := $(FLOW_HOME)/platforms/asap7
ECO_LIB_DIR    := $(ECO_PLATFORM)/lib/NLDM
ECO_VTS        := LVT RVT SLVT
ECO_OPENROAD   ?= openroad
ECO_KLAYOUT    ?= klayout
ECO_PYTHON     ?= python3

# The machine is shared, so the stage runs on eight threads, as the flow's stages after placement do.
ECO_THREADS    ?= 8

.PHONY: kit-eco kit-eco-gds eco-force

kit-eco:     $(ECO_BUILD)/eco_signoff.odb
kit-eco-gds: $(ECO_BUILD)/eco_signoff.gds
eco-force:

# ------------------------------------------------------------------
# Libraries and environment
# ------------------------------------------------------------------

# The Liberty of each corner, as flow/post.mk lists it
eco_corner_libs = $(foreach vt,$(ECO_VTS), \
                      $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                  $(ECO_LIB_DIR)/fakeram_256x128.lib

ECO_ENV = ECO_DIR=$(ECO_BUILD) \
          ECO_KIT=$(ECO_KIT) \
          ECO_START=$(ECO_START) \
          ECO_START_SPEF=$(ECO_START_SPEF) \
          PLATFORM_DIR=$(ECO_PLATFORM) \
          SDC_FILE=$(ECO_SDC) \
          SLOW_LIB_FILES="$(strip $(call eco_corner_libs,SS))" \
          FAST_LIB_FILES="$(strip $(call eco_corner_libs,FF))" \
          DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# One session of eco/eco.tcl: $(1) is the step and $(2) the log's name. The tool's own log leaves out a script's
# error, so the console goes to a file beside it. A failed session leaves no target behind.
define eco_session
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "openroad eco/eco.tcl ($(1)) > $(ECO_LOGS)/$(2).log"
	@ECO_STEP=$(1) $(ECO_ENV) $(ECO_OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS) \
	    -log $(ECO_LOGS)/$(2).log eco/eco.tcl > $(ECO_LOGS)/$(2).console 2>&1 \
	    || { grep -v -e STA-1212 -e STA-1111 $(ECO_LOGS)/$(2).console | tail -20; rm -f $@; exit 1; }
endef

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# As in flow/flow.mk, a stage depends on a digest of its inputs, which is rewritten only when their content
# changes.
define eco_digest
	@mkdir -p $(@D)
	@sha256sum $(1) | cmp -s - $@ || sha256sum $(1) > $@
endef

$(ECO_BUILD)/digest/kit.sha: eco-force
	$(call eco_digest,eco/derive_kit.py $(ECO_PLATFORM)/setRC.tcl $(ECO_PLATFORM)/rcx_patterns.rules)

$(ECO_BUILD)/digest/eco.sha: eco-force
	$(call eco_digest,eco/eco.tcl $(ECO_SDC))

$(ECO_BUILD)/digest/electrical.sha: eco-force
	$(call eco_digest,eco/electrical.tcl $(ECO_SDC))

# ------------------------------------------------------------------
# Layer RC and extraction rules of the kit update
# ------------------------------------------------------------------

$(ECO_KIT)/setRC.tcl: $(ECO_BUILD)/digest/kit.sha
	@mkdir -p $(ECO_LOGS)
	FLOW_HOME=$(FLOW_HOME) $(ECO_PYTHON) eco/derive_kit.py $(ECO_KIT) > $(ECO_LOGS)/kit.log \
	    || { cat $(ECO_LOGS)/kit.log; exit 1; }

$(ECO_KIT)/rcx_patterns.rules $(ECO_KIT)/kit_update.txt: $(ECO_KIT)/setRC.tcl

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

$(ECO_BUILD)/eco_start.spef: $(ECO_START) $(ECO_START_SPEF) $(ECO_KIT)/setRC.tcl $(ECO_BUILD)/digest/eco.sha
	$(call eco_session,start,1_start)

$(ECO_BUILD)/eco_replaced.odb: $(ECO_BUILD)/eco_start.spef
	$(call eco_session,replace,2_replace)

$(ECO_BUILD)/eco_placed.odb: $(ECO_BUILD)/eco_replaced.odb
	$(call eco_session,repair,3_repair)

# Every signal and clock net is routed again along its guide (eco/eco.tcl says why).
$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/eco_placed.odb
	$(call eco_session,route,4_route)

$(ECO_BUILD)/eco_final.spef: $(ECO_BUILD)/eco_route.odb
	$(call eco_session,extract,5_extract)

$(ECO_BUILD)/eco_final.odb: $(ECO_BUILD)/eco_final.spef
	$(call eco_session,finish,6_finish)

$(ECO_BUILD)/eco_final.def $(ECO_BUILD)/eco_final.v: $(ECO_BUILD)/eco_final.odb

# Slew repair by Vt on the routed database (eco/electrical.tcl), which changes no wire
$(ECO_BUILD)/eco_signoff.odb: $(ECO_BUILD)/eco_final.odb $(ECO_BUILD)/digest/electrical.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "openroad eco/electrical.tcl > $(ECO_LOGS)/7_electrical.log"
	@$(ECO_ENV) $(ECO_OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS) \
	    -log $(ECO_LOGS)/7_electrical.log eco/electrical.tcl > $(ECO_LOGS)/7_electrical.console 2>&1 \
	    || { grep -v -e STA-1212 -e STA-1111 $(ECO_LOGS)/7_electrical.console | tail -20; rm -f $@; exit 1; }

$(ECO_BUILD)/eco_signoff.def $(ECO_BUILD)/eco_signoff.v: $(ECO_BUILD)/eco_signoff.odb

# ------------------------------------------------------------------
# Stream-out
# ------------------------------------------------------------------

# As in flow/post.mk. The layer file's LEF paths count from the DEF's folder, so the ECO gets a layer file of its
# own, written for its folder.
# Written again when the build folder moves, since it names the LEFs relative to it (flow/post.mk)
$(ECO_BUILD)/digest/lyt.sha: eco-force
	@mkdir -p $(@D)
	@echo "$(abspath $(ECO_BUILD))" | cmp -s - $@ || echo "$(abspath $(ECO_BUILD))" > $@

$(ECO_BUILD)/klayout.lyt: $(ECO_PLATFORM)/KLayout/asap7.lyt $(ECO_BUILD)/digest/lyt.sha
	@mkdir -p $(@D)
	$(ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< \
	    --output $@ \
	    --lef-files $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	                $(foreach vt,$(ECO_VTS),$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
	                $(ECO_PLATFORM)/lef/fakeram_256x128.lef \
	    --reference-dir $(ECO_BUILD)

# The macros have no layout, so they stay empty cells.
$(ECO_BUILD)/eco_signoff.gds: $(ECO_BUILD)/eco_signoff.odb $(ECO_BUILD)/klayout.lyt
	@mkdir -p $(ECO_LOGS)
	GDS_ALLOW_EMPTY='fakeram.*' $(ECO_KLAYOUT) -zz \
	    -rd design_name=albion_ota \
	    -rd in_def=$(ECO_BUILD)/eco_signoff.def \
	    -rd in_files="$(foreach vt,$(ECO_VTS),$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)" \
	    -rd seal_file= \
	    -rd out_file=$@ \
	    -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/8_gds.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/8_gds.log; rm -f $@; exit 1; }
