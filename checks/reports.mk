# ------------------------------------------------------------------
# reports.mk - clock latency and path class reports
# ------------------------------------------------------------------

SIGNOFF_PARASITICS ?= $(BUILD)/signoff/albion_ota/parasitics
REPORT_ODB         ?= $(FLOW_BUILD)/6_final.odb
REPORT_DIR         ?= $(FLOW_BUILD)/reports
BALANCE_CORNER     ?= SS
BALANCE_BOUND_PS   ?= 30
PATH_CHECK         ?= setup

# Setup is reported at SS and hold at FF. The crossings have no hold check, because the constraints remove it.
path_corner   = $(if $(filter hold,$(PATH_CHECK)),FF,SS)
EXPECT_EMPTY ?= $(if $(filter hold,$(PATH_CHECK)),crossing)

# One corner per session, because the timer mixes the delays of corners loaded together. The machine is shared
# with the flow, so each report runs on two threads.
REPORT_OPENROAD = cd $(PROJECT_ROOT) && openroad -python -no_splash -exit -threads 2

.PHONY: clock-balance path-classes path-skew path-skew-selftest

# The databases are read as they stand and never rebuilt from here.
clock-balance:
	mkdir -p $(REPORT_DIR)
	$(REPORT_OPENROAD) checks/clock_balance.py \
	    --odb $(REPORT_ODB) \
	    --spef $(SIGNOFF_PARASITICS)/$(BALANCE_CORNER).spef \
	    --liberty $(call corner_libs,$(BALANCE_CORNER)) \
	    --corner $(BALANCE_CORNER) \
	    --bound $(BALANCE_BOUND_PS) \
	    --report $(REPORT_DIR)/clock_balance_$(BALANCE_CORNER).rst

path-classes:
	mkdir -p $(REPORT_DIR)
	$(REPORT_OPENROAD) checks/path_classes.py \
	    --odb $(REPORT_ODB) \
	    --spef $(SIGNOFF_PARASITICS)/$(path_corner).spef \
	    --liberty $(call corner_libs,$(path_corner)) \
	    --corner $(path_corner) \
	    $(if $(filter hold,$(PATH_CHECK)),--hold) \
	    $(foreach name,$(EXPECT_EMPTY),--expect-empty $(name)) \
	    --report $(REPORT_DIR)/path_classes_$(PATH_CHECK)_$(path_corner).rst

# Paths with 150 ps of setup slack or more at SS (13 % of the period) are reported but not judged, because a
# skew over the bound costs them nothing that matters. In run 11 they paid up to 85 ps.
path-skew:
	mkdir -p $(REPORT_DIR)
	$(REPORT_OPENROAD) checks/path_skew.py \
	    --odb $(REPORT_ODB) \
	    --spef $(SIGNOFF_PARASITICS)/SS.spef \
	    --liberty $(call corner_libs,SS) \
	    --bound $(BALANCE_BOUND_PS) \
	    --window 150 \
	    --report $(REPORT_DIR)/path_skew_SS.rst

# The check must fail on a path that pays more than the bound.
path-skew-selftest:
	mkdir -p $(BUILD)/selftest
	if $(REPORT_OPENROAD) checks/path_skew.py --rows tests/cases/path_skew_over.tsv \
	    --report $(BUILD)/selftest/path_skew_over.rst; then exit 1; fi
	grep -q '^path skew: FAIL 1 of 3 register paths under 150 ps of slack pay more than 30 ps' \
	    $(BUILD)/selftest/path_skew_over.rst
