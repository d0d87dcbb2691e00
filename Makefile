# ============================================================================
# Makefile : build, flow and sign-off targets of srs_recon
# ============================================================================

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "flow: synth-LEVEL floorplan-LEVEL pdn-LEVEL place-LEVEL report-LEVEL check-floorplan-LEVEL ci-flow"
	@echo "      LEVEL is lane, solver or recon"

include flow/flow.mk
