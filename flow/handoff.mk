# ------------------------------------------------------------------
# handoff.mk - views handed to chip integration
# ------------------------------------------------------------------

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_LOGS     ?= $(FLOW_BUILD)/logs
HANDOFF_LIB_DIR  ?= $(FLOW_BUILD)/handoff_liberty
HANDOFF_THREADS  ?= 2
HANDOFF_PYTHON   ?= python3

# ==================================================================
# Sources
# ==================================================================
# The views are handed over from the kit-update ECO's database and its sign-off run. The frozen block's views
# come from HANDOFF_ODB=build/flow/6_final.odb, HANDOFF_V, HANDOFF_GDS and HANDOFF_REPORTS=build/signoff/albion_ota.
ECO_BUILD        ?= $(BUILD)/eco
HANDOFF_ODB      ?= $(ECO_BUILD)/eco_signoff.odb
HANDOFF_V        ?= $(ECO_BUILD)/eco_signoff.v
HANDOFF_GDS      ?= $(ECO_BUILD)/eco_signoff.gds
HANDOFF_REPORTS  ?= $(BUILD)/signoff/albion_ota_eco
HANDOFF_SPEF_DIR ?= $(HANDOFF_REPORTS)/parasitics

HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_RAILS    := VDD VSS
HANDOFF_VTS      := LVT RVT SLVT
HANDOFF_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_FIGURES  := setup_slack_func_SS_ns hold_slack_func_FF_ns setup_slack_shift_SS_ns hold_slack_shift_FF_ns \
                    power_mw macro_power_mw ir_drop_mv ir_drop_pct

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
                     albion_ota.lef albion_ota.gds albion_ota.v \
                     $(foreach corner,$(HANDOFF_CORNERS),albion_ota_$(corner).lib albion_ota_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),albion_ota_$(mode).sdc \
                         albion_ota_$(mode)_setup_SS.rpt albion_ota_$(mode)_hold_FF.rpt) \
                     $(foreach rail,$(HANDOFF_RAILS),albion_ota_ir_$(rail).rpt))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README.txt

# ==================================================================
# Source digests
# ==================================================================
# The views depend on digests of their sources instead of the sources themselves, so that the hand-off never
# remakes a database, and a view is redone when a source changes or the variable names another file.
define handoff_digest
	@test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	$(call flow_digest,$(abspath $(1)))
endef

HANDOFF_DIGESTS := $(addprefix $(HANDOFF_DIR)/digest/, \
                       $(foreach corner,$(HANDOFF_CORNERS),spef_$(corner).sha) \
                       $(foreach mode,$(HANDOFF_MODES),setup_$(mode).sha hold_$(mode).sha) \
                       $(foreach rail,$(HANDOFF_RAILS),ir_$(rail).sha))

.SECONDARY: $(HANDOFF_DIGESTS)

$(HANDOFF_DIR)/digest/odb.sha: FORCE
	$(call handoff_digest,$(HANDOFF_ODB))

$(HANDOFF_DIR)/digest/netlist.sha: FORCE
	$(call handoff_digest,$(HANDOFF_V))

$(HANDOFF_DIR)/digest/layout.sha: FORCE
	$(call handoff_digest,$(HANDOFF_GDS))

$(HANDOFF_DIR)/digest/report.sha: FORCE
	$(call handoff_digest,$(HANDOFF_REPORTS)/report.json)

$(HANDOFF_DIR)/digest/spef_%.sha: FORCE
	$(call handoff_digest,$(HANDOFF_SPEF_DIR)/$*.spef)

$(HANDOFF_DIR)/digest/setup_%.sha: FORCE
	$(call handoff_digest,$(HANDOFF_REPORTS)/timing/$*/SS/setup.rpt)

$(HANDOFF_DIR)/digest/hold_%.sha: FORCE
	$(call handoff_digest,$(HANDOFF_REPORTS)/timing/$*/FF/hold.rpt)

$(HANDOFF_DIR)/digest/ir_%.sha: FORCE
	$(call handoff_digest,$(HANDOFF_REPORTS)/ir/$*.log)

# ==================================================================
# Abstract
# ==================================================================
# Written in one session and read back in a fresh one. Any warning of the read-back fails the view.
HANDOFF_ABSTRACT = cd $(PROJECT_ROOT) && openroad -python -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
                   flow/abstract.py

$(HANDOFF_DIR)/albion_ota.lef: $(HANDOFF_DIR)/digest/odb.sha flow/abstract.py
	@mkdir -p $(HANDOFF_LOGS)
	@echo "openroad flow/abstract.py write > $(HANDOFF_LOGS)/7_handoff_lef.log"
	@$(HANDOFF_ABSTRACT) write --odb $(abspath $(HANDOFF_ODB)) --lef $(abspath $@).tmp \
	    > $(HANDOFF_LOGS)/7_handoff_lef.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/7_handoff_lef.log; exit 1; }
	@echo "openroad flow/abstract.py check > $(HANDOFF_LOGS)/7_handoff_lef_check.log"
	@$(HANDOFF_ABSTRACT) check --odb $(abspath $(HANDOFF_ODB)) --lef $(abspath $@).tmp \
	    --tech-lef $(HANDOFF_TECH_LEF) \
	    > $(HANDOFF_LOGS)/7_handoff_lef_check.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/7_handoff_lef_check.log; exit 1; }
	@! grep -E '^\[(WARNING|ERROR)' $(HANDOFF_LOGS)/7_handoff_lef_check.log
	@grep '^abstract:' $(HANDOFF_LOGS)/7_handoff_lef_check.log
	mv $@.tmp $@

# ==================================================================
# Timing models and constraints
# ==================================================================
# The kit's clock gates (ICGx*) carry a condition on their enabled clock arc that stops the rising clock at every
# gate while scan_en is held at 1, so in the shift mode a third of the registers would lose clk_main. As in
# sign-off, the condition is removed from a copy of each SEQ library.
handoff_seq = $(foreach vt,$(HANDOFF_VTS),$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_seq,$(corner)))

$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(HANDOFF_KIT_LIBS)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^<')" -gt 0 || { echo "handoff: no clock gate condition in $<"; exit 1; }
	mv $@.tmp $@

# One session of flow/handoff.tcl: $(1) is the view, $(2) the corner, $(3) the mode and $(4) the log's name. The
# tool's own log leaves out a script's error, so the console goes to the log. A warning fails the session,
# because a parasitic net or instance that is not found means that the SPEF belongs to another database.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "openroad flow/handoff.tcl ($(1) $(2) $(3)) > $(HANDOFF_LOGS)/$(4).log"
	@cd $(PROJECT_ROOT) && env FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
	    HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_LIB_DIR=$(abspath $(HANDOFF_LIB_DIR)) \
	    HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_DIR))/$(2).spef \
	    HANDOFF_OUT=$(abspath $@).tmp \
	    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl \
	    > $(HANDOFF_LOGS)/$(4).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(4).log; exit 1; }
	@! grep -E '^\[(WARNING|ERROR)' $(HANDOFF_LOGS)/$(4).log
	@test -s $@.tmp || { echo "handoff: flow/handoff.tcl wrote no $(@F)"; exit 1; }
endef

# Each corner reads its own parasitics, and the inputs carry no driving cell.
$(HANDOFF_DIR)/albion_ota_%.lib: $(HANDOFF_DIR)/digest/odb.sha $(HANDOFF_DIR)/digest/spef_%.sha \
                                 $(call handoff_seq,%) \
                                 flow/handoff.tcl constraints/albion_ota_func.sdc
	$(call handoff_session,liberty,$*,func,7_handoff_$*)
	{ echo "/* Generated by flow/handoff.tcl from $(abspath $(HANDOFF_ODB)) with $*.spef */"; cat $@.tmp; } > $@
	rm $@.tmp

# The constraints are written out at TT, so the reference register of the port budgets is the one nearest the
# mean clock arrival at TT.
$(HANDOFF_DIR)/albion_ota_%.sdc: $(HANDOFF_DIR)/digest/odb.sha $(HANDOFF_DIR)/digest/spef_TT.sha \
                                 $(call handoff_seq,TT) \
                                 flow/handoff.tcl constraints/albion_ota_%.sdc /opt/signoff/sdc.tcl
	$(call handoff_session,sdc,TT,$*,7_handoff_$*_sdc)
	@! grep -nE '^[[:space:]]*(source|at_mean_arrival|mean_clock_arrival)' $@.tmp
	{ echo "# Generated by flow/handoff.tcl from constraints/albion_ota_$*.sdc on $(abspath $(HANDOFF_ODB))"; \
	  cat $@.tmp; } > $@
	rm $@.tmp

# ==================================================================
# Copies of the layout, netlist and parasitics
# ==================================================================
$(HANDOFF_DIR)/albion_ota.gds: $(HANDOFF_DIR)/digest/layout.sha
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/albion_ota.v: $(HANDOFF_DIR)/digest/netlist.sha
	cp $(HANDOFF_V) $@

$(HANDOFF_DIR)/albion_ota_%.spef: $(HANDOFF_DIR)/digest/spef_%.sha
	cp $(HANDOFF_SPEF_DIR)/$*.spef $@

# ==================================================================
# Sign-off reports
# ==================================================================
$(HANDOFF_DIR)/albion_ota_%_setup_SS.rpt: $(HANDOFF_DIR)/digest/setup_%.sha
	@grep -q 'slack' $(HANDOFF_REPORTS)/timing/$*/SS/setup.rpt \
	    || { echo "handoff: no path in $(HANDOFF_REPORTS)/timing/$*/SS/setup.rpt"; exit 1; }
	cp $(HANDOFF_REPORTS)/timing/$*/SS/setup.rpt $@

$(HANDOFF_DIR)/albion_ota_%_hold_FF.rpt: $(HANDOFF_DIR)/digest/hold_%.sha
	@grep -q 'slack' $(HANDOFF_REPORTS)/timing/$*/FF/hold.rpt \
	    || { echo "handoff: no path in $(HANDOFF_REPORTS)/timing/$*/FF/hold.rpt"; exit 1; }
	cp $(HANDOFF_REPORTS)/timing/$*/FF/hold.rpt $@

# The drop summary of each rail is cut from the log of its analysis.
$(HANDOFF_DIR)/albion_ota_ir_%.rpt: $(HANDOFF_DIR)/digest/ir_%.sha
	{ echo "Generated by flow/handoff.mk from $(abspath $(HANDOFF_REPORTS))/ir/$*.log"; echo; \
	  awk '/^#+ IR report #+$$/ {found = 1} found {print} found && /^#+$$/ {exit}' \
	      $(HANDOFF_REPORTS)/ir/$*.log; } > $@.tmp
	@grep -qE '^Net +: $*$$' $@.tmp && grep -q '^Worstcase IR drop' $@.tmp \
	    || { echo "handoff: no drop summary of $* in $(HANDOFF_REPORTS)/ir/$*.log"; rm $@.tmp; exit 1; }
	mv $@.tmp $@

# ==================================================================
# README
# ==================================================================
define HANDOFF_README
albion_ota hand-off views
=========================

Generated by flow/handoff.mk from the sources below. Every view is rewritten
when its source changes.

Database      $(abspath $(HANDOFF_ODB))
Netlist       $(abspath $(HANDOFF_V))
Layout        $(abspath $(HANDOFF_GDS))
Parasitics    $(abspath $(HANDOFF_SPEF_DIR))
Sign-off      $(abspath $(HANDOFF_REPORTS))

Views
-----

albion_ota.lef                  Abstract: L outline, signal pins on M4 to M6,
                                VDD and VSS on their M8 and M9 straps,
                                obstruction on M1 to M8 over the L only,
                                M9 open between the straps
albion_ota.gds                  Layout, with the 13 fakeram_256x128 macros as
                                empty cells
albion_ota.v                    Final netlist with scan
albion_ota_SS.lib               Timing model at SS, inputs without a driving
albion_ota_TT.lib               cell, each from the parasitics of its own
albion_ota_FF.lib               corner (estimate: macro timing)
albion_ota_SS.spef              Parasitics of the sign-off at SS, TT and FF
albion_ota_TT.spef
albion_ota_FF.spef
albion_ota_func.sdc             Constraints of the functional and the scan
albion_ota_shift.sdc            shift mode, self-contained, in ps and fF, with
                                the port budgets referred to the clock pin of
                                the register nearest the mean arrival at TT
albion_ota_func_setup_SS.rpt    Sign-off setup paths at SS and hold paths at
albion_ota_func_hold_FF.rpt     FF of each mode, in ns (estimate: paths that
albion_ota_shift_setup_SS.rpt   start or end at a macro)
albion_ota_shift_hold_FF.rpt
albion_ota_ir_VDD.rpt           Static drop of each rail (estimate)
albion_ota_ir_VSS.rpt

Estimates
---------

fakeram_256x128 has a typical timing view only and an abstract without
layout. The figures that rest on them are estimates:

- macro timing in the three timing models and in the timing reports, taken
  from the typical Liberty at every corner and derated by 10 %,
- power, in which each macro is taken at 3 mW on top of its Liberty power,
- the static drop in the IR reports, which follows from that power.

The sign-off figures below include these, so each is marked as an estimate.

Sign-off figures
----------------

endef
export HANDOFF_README

# A figure that report.json lacks stops the rule.
HANDOFF_FIGURE = $(HANDOFF_PYTHON) -c 'import json, sys; \
                 print("%.4f" % json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' $(HANDOFF_REPORTS)/report.json

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/digest/report.sha flow/handoff.mk
	printf '%s\n' "$$HANDOFF_README" > $@.tmp
	set -e; for figure in $(HANDOFF_FIGURES); do \
	    value=$$($(HANDOFF_FIGURE) $$figure); \
	    printf '%-28s  %10s  estimate\n' $$figure $$value >> $@.tmp; \
	done
	mv $@.tmp $@
