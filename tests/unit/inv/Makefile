# ------------------------------------------------------------------
# Makefile - inversion engine unit test
# ------------------------------------------------------------------

ROOT   := $(abspath ../../..)
PYTHON ?= python3
BUILD  ?= $(ROOT)/build/inv
LANES  ?= 1 2

.PHONY: test clean

test:
	$(PYTHON) run_inv.py --build $(BUILD) --lanes $(LANES)

clean:
	rm -rf $(BUILD)/lanes1 $(BUILD)/lanes2 $(BUILD)/vectors.txt $(BUILD)/results_lanes*.txt
