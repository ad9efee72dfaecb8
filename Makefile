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

.PHONY: all test ci bench model-test xcheck unit signoff-function signoff-early signoff \
        floorplan-check clean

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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# ------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------

include flow/flow.mk

signoff-early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

floorplan-check: $(PLACED_ODB)
	$(FLOORPLAN_CHECK)

# ------------------------------------------------------------------
# Test command of the README and CI
# ------------------------------------------------------------------

test: model-test xcheck signoff-function place signoff-early floorplan-check

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/tb
