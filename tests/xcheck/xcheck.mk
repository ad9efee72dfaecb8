# ------------------------------------------------------------------
# xcheck.mk - four-state check of a gate-level netlist
# ------------------------------------------------------------------

XCHECK_TIMEOUT ?= 600

.PHONY: xcheck-netlist

# NETLIST has no default, so that a run without one fails
xcheck-netlist:
	BUILD=$(BUILD) XCHECK_TIMEOUT=$(XCHECK_TIMEOUT) bash tests/xcheck/run.sh --netlist "$(NETLIST)"
