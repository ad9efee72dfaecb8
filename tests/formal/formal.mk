# ------------------------------------------------------------------
# formal.mk - miter proofs of the surviving mutants
# ------------------------------------------------------------------

.PHONY: formal-mutants

# The cases run one after another, so that at most one solver runs
formal-mutants:
	BUILD=$(BUILD) bash tests/formal/run.sh
