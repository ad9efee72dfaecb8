# ------------------------------------------------------------------
# Makefile - build, test and sign-off targets of albion_ota
# ------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/albion_ota.toml
NUM_CORES  ?= 8

export TMPDIR ?= /tmp

.PHONY: all test bench cases model-test xcheck unit signoff-function signoff-early signoff \
        floorplan-check own-checks scan-flush slvt-share utilization handoff picture picture-eco clean record-eco release \
        record test-function test-flow clock-balance path-classes reports signoff-eco signoff-eco-run \
        banned-cells eco-slvt-share eco-scan-flush eco-xcheck eco-clock-balance eco-path-skew eco-own-checks

all: place

# ------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------

bench:
	bash tests/run_bench.sh

model-test:
	$(PYTHON) -m unittest discover -s tests/model -t . -v

cases:
	$(PYTHON) tests/gen_cases.py

xcheck:
	bash tests/xcheck/run.sh

unit:
	bash tests/unit/run_all.sh

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/function

# ------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------

include flow/flow.mk
include flow/post.mk
include flow/handoff.mk
include checks/reports.mk
include tests/xcheck/xcheck.mk
include tests/formal/formal.mk
include eco/eco.mk

signoff-early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Judged on the stitched database, so that the chain count is held too
floorplan-check: $(FLOW_BUILD)/3_scan.odb
	cd $(PROJECT_ROOT) && openroad -python -no_splash -exit checks/floorplan_check.py \
	    --floorplan $(FLOORPLAN_ODB) --placed $(FLOW_BUILD)/3_scan.odb

# ------------------------------------------------------------------
# Own checks of what the sign-off command does not measure
# ------------------------------------------------------------------

scan-flush: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) checks/scan_flush.py --netlist $(FLOW_BUILD)/6_final.v --chains $(FLOW_BUILD)/scan_chains.json

slvt-share: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) checks/slvt_share.py $(FLOW_BUILD)/6_final.odb

utilization: $(FLOW_BUILD)/2_1_floorplan.odb
	$(PYTHON) checks/utilization.py $(FLOW_BUILD)/2_1_floorplan.odb

# The routed pictures in doc/img are generated from the final and the ECO'd databases
picture: $(FLOW_BUILD)/6_final.odb
	openroad -python -no_splash -exit flow/picture.py $(FLOW_BUILD)/6_final.odb doc/img/albion_ota_routed.png

picture-eco: $(ECO_BUILD)/eco_signoff.odb
	openroad -python -no_splash -exit flow/picture.py $(ECO_BUILD)/eco_signoff.odb doc/img/albion_ota_eco.png

# The clock balance and the skew of the worst paths are read from the sign-off command's parasitics, so they run
# after the command.
own-checks: xcheck scan-flush slvt-share utilization floorplan-check clock-balance path-skew

# ------------------------------------------------------------------
# Own checks of the kit-update ECO
# ------------------------------------------------------------------

ECO_CONFIG := signoff/albion_ota_eco.toml
ECO_REPORT_ARGS = REPORT_ODB=$(ECO_BUILD)/eco_signoff.odb REPORT_DIR=$(ECO_BUILD)/reports \
                  SIGNOFF_PARASITICS=$(BUILD)/signoff/albion_ota_eco/parasitics

banned-cells: $(ECO_BUILD)/eco_signoff.odb
	$(PYTHON) checks/banned_cells.py $(ECO_BUILD)/eco_signoff.odb

eco-slvt-share: $(ECO_BUILD)/eco_signoff.odb
	$(PYTHON) checks/slvt_share.py $(ECO_BUILD)/eco_signoff.odb

eco-scan-flush: $(ECO_BUILD)/eco_signoff.odb
	$(PYTHON) checks/scan_flush.py --netlist $(ECO_BUILD)/eco_signoff.v --chains $(FLOW_BUILD)/scan_chains.json \
	    --work $(ECO_BUILD)/scan_flush

# The ECO changes cells of the netlist only, so the four-state check runs on its netlist.
eco-xcheck: $(ECO_BUILD)/eco_signoff.odb
	$(MAKE) xcheck-netlist NETLIST=$(abspath $(ECO_BUILD)/eco_signoff.v) BUILD=$(BUILD)/eco

eco-clock-balance:
	$(MAKE) clock-balance $(ECO_REPORT_ARGS)

eco-path-skew:
	$(MAKE) path-skew $(ECO_REPORT_ARGS)

eco-own-checks: banned-cells eco-slvt-share eco-scan-flush eco-xcheck eco-clock-balance eco-path-skew

# ------------------------------------------------------------------
# Whole sign-off from a clean checkout to GDS
# ------------------------------------------------------------------

# The own checks' verdict lines go to runs/own_checks.txt. The command compares its figures with the committed
# runs/signoff.csv, and the target fails if its verdict is SIGNOFF FAIL or any own check fails or can't run.
signoff: gds
	@mkdir -p runs
	set -o pipefail; $(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) 2>&1 | tee $(BUILD)/signoff.log; echo $$? > $(BUILD)/signoff.rc
	set -o pipefail; $(MAKE) -k own-checks 2>&1 | tee $(BUILD)/own_checks.log; echo $$? > $(BUILD)/own_checks.rc
	grep -E '(PASS|FAIL)' $(BUILD)/own_checks.log > runs/own_checks.txt || true
	$(MAKE) reports
	$(MAKE) signoff-eco-run
	for name in signoff own_checks signoff_eco eco_own_checks; do test "$$(cat $(BUILD)/$$name.rc)" = 0 || exit 1; done

# The kit-update ECO, its whole sign-off run and its own checks alone, on the frozen block as built
signoff-eco: signoff-eco-run
	for name in signoff_eco eco_own_checks; do test "$$(cat $(BUILD)/$$name.rc)" = 0 || exit 1; done

signoff-eco-run: kit-eco-gds
	@mkdir -p runs
	set -o pipefail; $(SIGNOFF) run $(ECO_CONFIG) -j $(NUM_CORES) 2>&1 | tee $(BUILD)/signoff_eco.log; echo $$? > $(BUILD)/signoff_eco.rc
	set -o pipefail; $(MAKE) -k eco-own-checks 2>&1 | tee $(BUILD)/eco_own_checks.log; echo $$? > $(BUILD)/eco_own_checks.rc
	grep -E '(PASS|FAIL)' $(BUILD)/eco_own_checks.log > runs/eco_own_checks.txt || true
	$(MAKE) reports $(ECO_REPORT_ARGS)

# The run record's reports: worst setup slack by path class at SS, worst hold slack by class at FF, and the
# latency table by sink group at FF (the SS table is the clock-balance own check's).
reports:
	$(MAKE) path-classes
	$(MAKE) path-classes PATH_CHECK=hold
	$(MAKE) clock-balance BALANCE_CORNER=FF

# After a change that moves the figures, a whole run with --record renews runs/signoff.csv, which is then committed.
record: gds
	set -o pipefail; $(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --record 2>&1 | tee $(BUILD)/signoff_record.log

record-eco: kit-eco-gds
	set -o pipefail; $(SIGNOFF) run $(ECO_CONFIG) -j $(NUM_CORES) --record 2>&1 | tee $(BUILD)/signoff_eco_record.log

# The release bars of the ECO'd block, which is the one handed over
# The release run writes to a folder of its own, so that the hand-off keeps reading the sign-off run's reports.
release: kit-eco-gds
	set -o pipefail; $(SIGNOFF) run $(ECO_CONFIG) -j $(NUM_CORES) --release --out $(BUILD)/signoff/release \
	    2>&1 | tee $(BUILD)/signoff_release.log

# ------------------------------------------------------------------
# Test command of the README and CI
# ------------------------------------------------------------------

# The function checks and the flow through placement share nothing, so they run side by side on six cores and
# eight.
test:
	$(MAKE) -j 2 test-function test-flow

test-function:
	$(MAKE) model-test xcheck formal-mutants path-skew-selftest
	$(MAKE) signoff-function NUM_CORES=6

test-flow:
	$(MAKE) place signoff-early floorplan-check

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/tb
