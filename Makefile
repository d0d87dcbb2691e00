# ============================================================================
# Makefile : build, flow and sign-off targets of srs_recon
# ============================================================================

.DEFAULT_GOAL := help

SIGNOFF_JOBS ?= 4
LEVELS       := srs_lane srs_solver srs_recon

.PHONY: help
help:
	@echo "flow:     synth-LEVEL floorplan-LEVEL pdn-LEVEL global-place-LEVEL place-LEVEL"
	@echo "          report-LEVEL check-floorplan-LEVEL images-LEVEL abstract-LEVEL ci-flow synth-lane-cmac"
	@echo "          LEVEL is lane, solver or recon"
	@echo "vectors:  vectors (rewrites tests/cases from the reference model)"
	@echo "checks:   model-selftest vectors-check signoff-function signoff-early"
	@echo "ci:       everything that continuous integration runs"

include flow/flow.mk

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------
.PHONY: model-selftest vectors vectors-check
model-selftest:
	python3 model/srs_model.py --selftest

vectors:
	python3 model/gen_vectors.py
	python3 scripts/gen_lane_vectors.py
	python3 scripts/gen_solver_vectors.py

# The committed vectors must be what the generators write today.
vectors-check: vectors
	git diff --stat --exit-code -- tests/cases

# ----------------------------------------------------------------------------
# Sign-off: function checks of every level
# ----------------------------------------------------------------------------
.PHONY: signoff-function $(addprefix signoff-function-,$(LEVELS))
signoff-function: $(addprefix signoff-function-,$(LEVELS))

$(addprefix signoff-function-,$(LEVELS)): signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants \
	    --out build/signoff/ci_$* -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Sign-off: constraints and taps before routing, every level
# ----------------------------------------------------------------------------
.PHONY: signoff-early signoff-early-lane signoff-early-solver signoff-early-recon
signoff-early: signoff-early-lane signoff-early-solver signoff-early-recon

signoff-early-lane: build/srs_lane/results/4_global_place.odb
	signoff run signoff/srs_lane.toml --early $< --out build/signoff/ci_srs_lane.early

signoff-early-solver: build/srs_solver/results/1_synth.v
	signoff run signoff/srs_solver.toml --early $< --out build/signoff/ci_srs_solver.early

signoff-early-recon: build/srs_recon/results/1_synth.v
	signoff run signoff/srs_recon.toml --early $< --out build/signoff/ci_srs_recon.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci: model-selftest vectors-check
	$(MAKE) -j 4 --output-sync=target signoff-function ci-flow synth-solver synth-recon
	$(MAKE) check-floorplan-lane
	$(MAKE) signoff-early
