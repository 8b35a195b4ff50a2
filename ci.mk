# ============================================================================
# ci.mk  Checks that every landing runs
# ============================================================================

CI_DIR     := build/ci
CI_THREADS ?= 8
SIGNOFF    := signoff run signoff/pipestone.toml

.PHONY: ci ci-function ci-tests ci-early-synth ci-place

ci: ci-tests ci-function ci-early-synth ci-place

# Model, check scripts and unit benches
# The metal-only ECO stage is outside the build, so its tests (tests/eco_metal) run only in make test.
ci-tests:
	signoff lock
	python3 -m pytest -q -p no:cacheprovider tests --ignore=tests/eco_metal
	bash tests/unit/run.sh

# Chip bench, coverage and mutants on the RTL
ci-function:
	$(SIGNOFF) -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# Constraints of every mode on the synthesized netlist
ci-early-synth:
	$(MAKE) synth THREADS=$(CI_THREADS)
	$(SIGNOFF) -j $(CI_THREADS) --early build/flow/synth/pipestone.v --out $(CI_DIR)/early-synth

# Floorplan and placement held to the plan, and the placed database's constraints
ci-place:
	$(MAKE) place THREADS=$(CI_THREADS)
	$(MAKE) check THREADS=$(CI_THREADS)
	$(SIGNOFF) -j $(CI_THREADS) --early build/flow/place/pipestone.odb --out $(CI_DIR)/early-place
