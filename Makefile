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
	@echo "          cts-LEVEL global-route-LEVEL route-LEVEL eco-LEVEL final-LEVEL gds-LEVEL views-LEVEL"
	@echo "          check-floorplan-global-lane (the floorplan check on the lane's global placement)"
	@echo "          check-floorplan-broken (the floorplan check on a faulty lane database)"
	@echo "          eco-order-LEVEL (the second stepping's change order on the final database)"
	@echo "          LEVEL is lane, solver or recon"
	@echo "vectors:  vectors (rewrites tests/cases from the reference model)"
	@echo "checks:   model-selftest vectors-check signoff-function signoff-early"
	@echo "          scan-flush scan-flush-LEVEL scan-flush-global-lane xcheck xcheck-broken"
	@echo "          bench-cmac3 (the top bench's reset_fabric run at three complex MACs per lane)"
	@echo "          formal-mutants formal-mutants-broken (proofs of the top's mutant survivors)"
	@echo "          flat-timing flat-timing-routed flat-timing-placed flat-timing-broken check-targets check-targets-placed check-targets-broken"
	@echo "          signoff (every level to GDS, the sign-off command, flat timing, targets, scan flush of the routed netlists)"
	@echo "          signoff-LEVEL (one level to GDS and through the sign-off command)"
	@echo "          signoff-eco-LEVEL (one level's change order and its sign-off)"
	@echo "          views-eco-LEVEL (timing views of a change order)"
	@echo "          handoff handoff-a handoff-b (hand-off views of both revisions, build/handoff)"
	@echo "          check-targets-eco (targets of the change orders)"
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

# The committed vectors must be what the generators write today. They are
# written into a copy, so that benches running beside the check never read
# a half-written file.
VECTORS_CHECK := build/vectors_check

vectors-check:
	rm -rf $(VECTORS_CHECK)
	mkdir -p $(VECTORS_CHECK)/scripts
	cp -r model tests $(VECTORS_CHECK)/
	cp scripts/gen_lane_vectors.py scripts/gen_solver_vectors.py $(VECTORS_CHECK)/scripts/
	python3 $(VECTORS_CHECK)/model/gen_vectors.py > $(VECTORS_CHECK)/gen_vectors.log
	python3 $(VECTORS_CHECK)/scripts/gen_lane_vectors.py > $(VECTORS_CHECK)/gen_lane_vectors.log
	python3 $(VECTORS_CHECK)/scripts/gen_solver_vectors.py > $(VECTORS_CHECK)/gen_solver_vectors.log
	diff -r -q tests/cases $(VECTORS_CHECK)/tests/cases

# ----------------------------------------------------------------------------
# Sign-off: function checks of every level
# ----------------------------------------------------------------------------
# Coverage is judged from the RTL freeze on. CI gives each level its own
# core count, because the mutant runs of the top and the lane take longest,
# and a lower priority (SIGNOFF_NICE), so that they never hold up the lane's
# flow beside them.
SIGNOFF_JOBS_srs_lane   ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_srs_solver ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_srs_recon  ?= $(SIGNOFF_JOBS)
SIGNOFF_NICE            ?= 0

.PHONY: signoff-function $(addprefix signoff-function-,$(LEVELS))
signoff-function: $(addprefix signoff-function-,$(LEVELS))

$(addprefix signoff-function-,$(LEVELS)): signoff-function-%:
	nice -n $(SIGNOFF_NICE) signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_$* -j $(SIGNOFF_JOBS_$*)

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
# Floorplan check on the lane's global placement
# ----------------------------------------------------------------------------
# CI takes the lane through global placement only. The check then judges the
# keep-outs by the rows and the utilisation before repair (FLOW_CHECK_STAGE).
CI_FLOORPLAN := build/flow/ci_floorplan_lane

.PHONY: check-floorplan-global-lane
check-floorplan-global-lane: build/srs_lane/results/4_global_place.odb
	rm -rf $(CI_FLOORPLAN)
	mkdir -p $(CI_FLOORPLAN)
	FLOW_LEVEL=srs_lane FLOW_BUILD=$(CI_FLOORPLAN) FLOW_CHECK_DB=$< FLOW_CHECK_STAGE=global \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(CI_FLOORPLAN)/check.log \
	    scripts/flow_check_floorplan.tcl > /dev/null 2>&1 \
	    || (grep -E "ERROR|Error" $(CI_FLOORPLAN)/check.log | tail -20; \
	        cat $(CI_FLOORPLAN)/reports/check_floorplan.txt; exit 1)
	cat $(CI_FLOORPLAN)/reports/check_floorplan.txt

# ----------------------------------------------------------------------------
# Floorplan check on a faulty database
# ----------------------------------------------------------------------------
# The check must fail on the lane's global placement with one SRAM turned by
# 90 degrees, one port moved to the south edge, a row in a keep-out and
# buffers worth 12% of the core, and name every fault.
BROKEN_LANE := build/flow/broken_lane

.PHONY: check-floorplan-broken
check-floorplan-broken: build/srs_lane/results/4_global_place.odb
	rm -rf $(BROKEN_LANE)
	mkdir -p $(BROKEN_LANE)
	FLOW_LEVEL=srs_lane FLOW_BUILD=$(BROKEN_LANE) FLOW_BREAK_IN=$< FLOW_BREAK_OUT=$(BROKEN_LANE)/4_global_place.odb \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(BROKEN_LANE)/break.log \
	    scripts/flow_break_floorplan.tcl > /dev/null 2>&1
	if FLOW_LEVEL=srs_lane FLOW_BUILD=$(BROKEN_LANE) FLOW_CHECK_DB=$(BROKEN_LANE)/4_global_place.odb \
	    FLOW_CHECK_STAGE=global $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(BROKEN_LANE)/check.log \
	    scripts/flow_check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "check-floorplan-broken: the check passed a faulty database"; exit 1; \
	fi
	grep -E "^macro_orientation +FAIL .*rotated" $(BROKEN_LANE)/reports/check_floorplan.txt
	grep -E "^pin_sides +FAIL" $(BROKEN_LANE)/reports/check_floorplan.txt
	grep -E "^macro_keepout +FAIL [1-9][0-9]* rows" $(BROKEN_LANE)/reports/check_floorplan.txt
	grep -E "^utilisation +FAIL .* before repair" $(BROKEN_LANE)/reports/check_floorplan.txt

# ----------------------------------------------------------------------------
# Scan chain flush and four-state reset check
# ----------------------------------------------------------------------------
# The flush shifts a pattern through every chain of a level's placed netlist.
# Each build uses three jobs, so the levels run one after another.
.PHONY: scan-flush scan-flush-lane scan-flush-solver scan-flush-recon xcheck xcheck-broken
scan-flush:
	$(MAKE) scan-flush-lane
	$(MAKE) scan-flush-solver
	$(MAKE) scan-flush-recon

scan-flush-lane: build/srs_lane/results/5_place.odb
	python3 scripts/scan_flush.py srs_lane

scan-flush-solver: build/srs_solver/results/5_place.odb
	python3 scripts/scan_flush.py srs_solver

scan-flush-recon: build/srs_recon/results/5_place.odb build/srs_lane/results/5_place.odb \
        build/srs_solver/results/5_place.odb
	python3 scripts/scan_flush.py srs_recon

# The chains are stitched in global placement, and detailed placement only
# adds and resizes buffers, so CI flushes the lane's global placement.
.PHONY: scan-flush-global-lane
scan-flush-global-lane: build/srs_lane/results/4_global_place.odb
	python3 scripts/scan_flush.py srs_lane --stage 4_global_place --work build/scan/ci_srs_lane --jobs 6

# The same flush on the routed netlists that the final databases are made
# from, which differ from them only by fill cells
.PHONY: scan-flush-final
# The hand-off netlists of every level, the top's with its partitions'
scan-flush-final: $(foreach level,$(LEVELS),build/$(level)/final.v)
	$(foreach level,$(LEVELS),python3 scripts/scan_flush.py $(level) \
	    $(foreach part,$(LEVELS),--netlist $(part)=build/$(part)/final.v) \
	    --work build/scan/final_$(level) &&) true

xcheck:
	tb/xcheck/run_xcheck.sh

# ----------------------------------------------------------------------------
# Top bench at three complex MACs per lane
# ----------------------------------------------------------------------------
# The bench takes its expected CONFIG value from the same define as the RTL.
# Verilator prints its own report lines, starting with "- ", after the
# bench's last line.
BENCH_CMAC3       := build/bench_cmac3
BENCH_CMAC3_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                     -j 4 +define+SRS_CMAC_COUNT=3 -Irtl

.PHONY: bench-cmac3
bench-cmac3:
	rm -rf $(BENCH_CMAC3)
	mkdir -p $(BENCH_CMAC3)
	verilator $(BENCH_CMAC3_FLAGS) --top-module srs_recon_tb --Mdir $(BENCH_CMAC3)/obj -o bench \
	    rtl/srs_*.v rtl/models/*.v tb/scan/ICGx1_ASAP7_75t_R.v tb/srs_recon_tb.v > $(BENCH_CMAC3)/build.log 2>&1 \
	    || (tail -20 $(BENCH_CMAC3)/build.log; exit 1)
	timeout 600 $(BENCH_CMAC3)/obj/bench +test=reset_fabric +period_ns=1.111 > $(BENCH_CMAC3)/run.log 2>&1; \
	    grep -E "BENCH|FIGURE" $(BENCH_CMAC3)/run.log | tail -3; \
	    test "$$(grep -v '^- ' $(BENCH_CMAC3)/run.log | tail -1)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(BENCH_CMAC3)/run.log

# The four-state check must fail when one control flip-flop loses its reset.
XCHECK_BROKEN := build/xcheck/broken

xcheck-broken:
	mkdir -p $(XCHECK_BROKEN)
	sed '/if (logic_reset) begin/,/end else begin/{/response_active <= 1.b0;/d}' \
	    rtl/srs_readout.v > $(XCHECK_BROKEN)/srs_readout.v
	! cmp -s rtl/srs_readout.v $(XCHECK_BROKEN)/srs_readout.v
	if tb/xcheck/run_xcheck.sh $(XCHECK_BROKEN)/srs_readout.v > $(XCHECK_BROKEN)/run.txt; then \
	    echo "xcheck-broken: the check passed an RTL with a lost reset"; exit 1; \
	fi
	grep -E "^XCHECK FAIL: csi_req_ready is X or Z" $(XCHECK_BROKEN)/run.txt | head -1

# ----------------------------------------------------------------------------
# Formal proofs of the top's mutant survivors
# ----------------------------------------------------------------------------
# Each proof compares the RTL with one sign-off mutant, made by a patch in
# formal/mutants, under the documented input rules. An undecided proof or a
# time-out fails like a counterexample. The broken tasks drop one rule each
# and must fail with a trace.
FORMAL_BUILD   := build/formal
MUTANT_SOURCES := $(FORMAL_BUILD)/mutants/srs_lag_adder_mutant.v \
                  $(FORMAL_BUILD)/mutants/srs_lane_pass_user_mutant.v \
                  $(FORMAL_BUILD)/mutants/srs_lane_pass_lags_mutant.v \
                  $(FORMAL_BUILD)/mutants/srs_readout_mutant.v
MUTANT_PROOFS  := srs_lag_adder_streaming srs_lane_command srs_lane_pass_user srs_lane_pass_lags \
                  srs_readout_launch

$(FORMAL_BUILD)/mutants/srs_lag_adder_mutant.v: rtl/srs_lag_adder.v formal/mutants/srs_lag_adder_streaming.patch
	mkdir -p $(@D)
	patch -s -o - $^ > $@.new
	mv $@.new $@

$(FORMAL_BUILD)/mutants/srs_lane_pass_user_mutant.v: rtl/srs_lane_pass.v formal/mutants/srs_lane_pass_user.patch
	mkdir -p $(@D)
	patch -s -o - $^ > $@.new
	mv $@.new $@

$(FORMAL_BUILD)/mutants/srs_lane_pass_lags_mutant.v: rtl/srs_lane_pass.v formal/mutants/srs_lane_pass_lags_seen.patch
	mkdir -p $(@D)
	patch -s -o - $^ > $@.new
	mv $@.new $@

$(FORMAL_BUILD)/mutants/srs_readout_mutant.v: rtl/srs_readout.v formal/mutants/srs_readout_launch.patch
	mkdir -p $(@D)
	patch -s -o - $^ > $@.new
	mv $@.new $@

.PHONY: formal-mutants formal-mutants-broken
formal-mutants: $(addprefix formal-proof-,$(MUTANT_PROOFS))
formal-mutants-broken: $(addprefix formal-broken-,$(MUTANT_PROOFS))

formal-proof-%: $(MUTANT_SOURCES)
	cd formal && sby -f $*.sby -d ../$(FORMAL_BUILD)/$*_proof proof > /dev/null
	grep -q "^PASS" $(FORMAL_BUILD)/$*_proof/status

formal-broken-%: $(MUTANT_SOURCES)
	cd formal && sby -f $*.sby -d ../$(FORMAL_BUILD)/$*_broken broken > /dev/null
	grep -q "^FAIL" $(FORMAL_BUILD)/$*_broken/status
	ls $(FORMAL_BUILD)/$*_broken/engine_0/trace.vcd

# ----------------------------------------------------------------------------
# Flat timing across the levels
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, on the final netlists and their
# parasitics, or on the placed netlists with the placer's wire estimates.
FLAT_RUNS   := func_SS func_FF shift_SS shift_FF
FLAT_PLACED := build/flat_timing/placed
STA         ?= sta

.PHONY: flat-timing flat-timing-placed flat-timing-broken flat-timing-routed
flat-timing: $(foreach run,$(FLAT_RUNS),build/flat_timing/final/$(run)/passed)

build/flat_timing/final/%/passed: $(foreach level,$(LEVELS),build/$(level)/final.v build/$(level)/final.spef) \
        scripts/flat_timing.tcl flow/sdc/srs_recon.sdc
	@mkdir -p $(dir $@)
	FLAT_STAGE=final FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(dir $@)run.log 2>&1 \
	    || (grep -v "^Warning" $(dir $@)run.log | tail -30; exit 1)
	cat $(dir $@)summary.txt
	touch $@

$(FLAT_PLACED)/%.v: build/%/results/5_place.odb scripts/flat_netlist.tcl
	@mkdir -p $(FLAT_PLACED)/logs
	FLOW_LEVEL=$* FLOW_BUILD=build/$* FLAT_DB=$< FLAT_NETLIST=$@ FLAT_SPEF=$(FLAT_PLACED)/$*.spef \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(FLAT_PLACED)/logs/netlist_$*.log \
	    scripts/flat_netlist.tcl > /dev/null 2>&1

# Every mode and corner runs, and the target fails after them if one failed.
flat-timing-placed: $(foreach level,$(LEVELS),$(FLAT_PLACED)/$(level).v)
	status=0; \
	for run in $(FLAT_RUNS); do \
	    FLAT_STAGE=placed FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} \
	        $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_PLACED)/$$run.log 2>&1 || status=1; \
	    cat $(FLAT_PLACED)/$$run/summary.txt || status=1; \
	done; \
	exit $$status

# The partitions' final netlists with the top at its global route, on the
# route's parasitics, until the top is routed
FLAT_ROUTED := build/flat_timing/routed

.PHONY: flat-timing-routed
flat-timing-routed: build/srs_recon/results/7_global_route.odb \
        $(foreach level,srs_lane srs_solver,build/$(level)/final.v build/$(level)/final.spef)
	@mkdir -p $(FLAT_ROUTED)/logs
	FLOW_LEVEL=srs_recon FLOW_BUILD=build/srs_recon FLAT_DB=$< FLAT_NETLIST=$(FLAT_ROUTED)/srs_recon.v \
	    FLAT_SPEF=$(FLAT_ROUTED)/srs_recon.spef FLAT_GLOBAL_ROUTE=1 \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(FLAT_ROUTED)/logs/netlist_srs_recon.log \
	    scripts/flat_netlist.tcl > /dev/null 2>&1
	for level in srs_lane srs_solver; do \
	    ln -sfn $(CURDIR)/build/$$level/final.v $(FLAT_ROUTED)/$$level.v; \
	    ln -sfn $(CURDIR)/build/$$level/final.spef $(FLAT_ROUTED)/$$level.spef; \
	done
	status=0; \
	for run in $(FLAT_RUNS); do \
	    FLAT_STAGE=routed FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} \
	        $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_ROUTED)/$$run.log 2>&1 || status=1; \
	    cat $(FLAT_ROUTED)/$$run/summary.txt || status=1; \
	done; \
	exit $$status

# The flat timing must refuse to run without parasitics or clocks.
FLAT_BROKEN := build/flat_timing/broken

flat-timing-broken: $(foreach level,$(LEVELS),$(FLAT_PLACED)/$(level).v)
	rm -rf $(FLAT_BROKEN)
	mkdir -p $(FLAT_BROKEN)
	printf 'set setup_uncertainty 35.0\nset hold_uncertainty 5.0\nset core_period 1111.0\n' > $(FLAT_BROKEN)/no_clock.sdc
	FLAT_STAGE=placed FLAT_SPEFS=$(FLAT_BROKEN)/%LEVEL%.spef FLAT_OUT=$(FLAT_BROKEN)/missing_spef \
	    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BROKEN)/missing_spef.log 2>&1; \
	    test $$? -eq 2
	grep -E "^FLAT ERROR: missing .*srs_lane.spef" $(FLAT_BROKEN)/missing_spef.log
	FLAT_STAGE=placed FLAT_SDC=$(FLAT_BROKEN)/no_clock.sdc FLAT_OUT=$(FLAT_BROKEN)/no_clock \
	    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BROKEN)/no_clock.log 2>&1; \
	    test $$? -eq 2
	grep -E "^FLAT ERROR: no setup paths were found" $(FLAT_BROKEN)/no_clock.log

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------
.PHONY: check-targets check-targets-placed check-targets-broken check-targets-eco
check-targets: $(foreach level,$(LEVELS),build/$(level)/final.odb build/$(level)/final.spef)
	python3 scripts/check_targets.py --stage final --threads $(THREADS)

check-targets-eco: $(foreach level,$(LEVELS),build/$(level)_eco/final.odb build/$(level)_eco/final.spef)
	python3 scripts/check_targets.py --stage final --change-order --threads $(THREADS)

check-targets-placed: $(foreach level,$(LEVELS),build/$(level)/results/5_place.odb)
	python3 scripts/check_targets.py --stage placed --threads $(THREADS)

# The check must fail on the lane's global placement with hold buffers worth 11% of
# its area, 35% SLVT cells and one wide net on a BUFx2, on constraints that
# limit clock slew to 60 ps, and on IR reports whose lane and top drops add
# up to 3.3%. The same database, taken as a change order of the placement,
# must fail the change order's targets.
BROKEN_TARGETS := build/check_targets/broken

check-targets-broken: build/srs_lane/results/4_global_place.odb
	rm -rf $(BROKEN_TARGETS)
	mkdir -p $(BROKEN_TARGETS)
	FLOW_LEVEL=srs_lane FLOW_BUILD=$(BROKEN_TARGETS) FLOW_BREAK_IN=$< FLOW_BREAK_OUT=$(BROKEN_TARGETS)/4_global_place.odb \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(BROKEN_TARGETS)/break.log \
	    scripts/check_targets_break.tcl > /dev/null 2>&1
	if python3 scripts/check_targets.py --stage placed --levels srs_lane --threads $(THREADS) --sessions 5 \
	    --db srs_lane=$(BROKEN_TARGETS)/4_global_place.odb --sdc srs_lane=$(BROKEN_TARGETS)/srs_lane.sdc \
	    $(foreach level,$(LEVELS),--signoff $(level)=$(BROKEN_TARGETS)/signoff/$(level)/report.json) \
	    --out $(BROKEN_TARGETS)/run > $(BROKEN_TARGETS)/run.txt; then \
	    echo "check-targets-broken: the check passed faulty inputs"; exit 1; \
	fi
	grep -E "^hold_buffers/srs_lane +FAIL" $(BROKEN_TARGETS)/run.txt
	grep -E "^slvt_share/srs_lane +FAIL" $(BROKEN_TARGETS)/run.txt
	grep -E "^ir_sum/srs_lane\+top/VDD +FAIL" $(BROKEN_TARGETS)/run.txt
	grep -E "^clock_slew/srs_lane/func/SS +FAIL" $(BROKEN_TARGETS)/run.txt
	if python3 scripts/check_targets.py --stage placed --change-order --levels srs_lane --threads $(THREADS) --sessions 5 \
	    --db srs_lane=$(BROKEN_TARGETS)/4_global_place.odb --base srs_lane=$< \
	    $(foreach level,$(LEVELS),--signoff $(level)=$(BROKEN_TARGETS)/signoff/$(level)/report.json) \
	    --out $(BROKEN_TARGETS)/eco > $(BROKEN_TARGETS)/eco.txt; then \
	    echo "check-targets-broken: the change order's check passed a faulty database"; exit 1; \
	fi
	grep -E "^change_share/srs_lane +FAIL" $(BROKEN_TARGETS)/eco.txt
	grep -E "^hold_buffers/srs_lane +FAIL .*under 10%" $(BROKEN_TARGETS)/eco.txt
	grep -E "^slvt_share/srs_lane +FAIL" $(BROKEN_TARGETS)/eco.txt
	grep -E "^nets_over_110/srs_lane +FAIL" $(BROKEN_TARGETS)/eco.txt

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level from the committed files to GDS, the sign-off command on each in
# both modes (build/signoff/LEVEL, where the target check reads it), then the
# flat timing, the target check and the scan flush of the final netlists,
# and after them each level's change order, its sign-off and its targets.
#
# A sign-off run leaves build/signoff/LEVEL.passed only on SIGNOFF PASS, and
# is redone only when its layout, its netlists or a committed file that the
# command reads changes, so that an interrupted make signoff resumes where
# it stopped. The partitions' runs take four cores each while the top builds.
SIGNOFF_FULL_JOBS    ?= 8
SIGNOFF_PART_JOBS    ?= 4
SIGNOFF_RECORD       ?= --record
SIGNOFF_SOURCES      := $(sort $(shell git ls-files rtl tb tests signoff designs flow/sdc design.json 2>/dev/null))
SIGNOFF_JOBS_OF_srs_lane       := $(SIGNOFF_PART_JOBS)
SIGNOFF_JOBS_OF_srs_solver     := $(SIGNOFF_PART_JOBS)
SIGNOFF_JOBS_OF_srs_recon      := $(SIGNOFF_FULL_JOBS)
SIGNOFF_JOBS_OF_srs_lane_eco   := $(SIGNOFF_PART_JOBS)
SIGNOFF_JOBS_OF_srs_solver_eco := $(SIGNOFF_PART_JOBS)
SIGNOFF_JOBS_OF_srs_recon_eco  := $(SIGNOFF_FULL_JOBS)
SIGNOFF_LAYOUT_srs_recon       := $(foreach level,srs_lane srs_solver,build/$(level)/final.gds build/$(level)/final.v)
SIGNOFF_LAYOUT_srs_recon_eco   := $(foreach level,srs_lane srs_solver,build/$(level)_eco/final.gds build/$(level)_eco/final.v)

# $(1) configuration (srs_lane, srs_lane_eco), $(2) build folder
define signoff_rules
build/signoff/$(1).passed: $$(call hash,$(2)/final.gds $(2)/final.odb $(2)/final.v $(2)/final.spef \
        $$(SIGNOFF_LAYOUT_$(1)) $$(SIGNOFF_SOURCES))
	@mkdir -p build/signoff
	rm -f $$@
	signoff run signoff/$(1).toml --out build/signoff/$(1) -j $$(SIGNOFF_JOBS_OF_$(1)) $$(SIGNOFF_RECORD) \
	    > build/signoff/$(1).log 2>&1; tail -3 build/signoff/$(1).log
	grep -q "^SIGNOFF PASS" build/signoff/$(1).log
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level),build/$(level))))
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level)_eco,build/$(level)_eco)))

.PHONY: signoff signoff-lane signoff-solver signoff-recon
signoff-lane:   build/signoff/srs_lane.passed
signoff-solver: build/signoff/srs_solver.passed
signoff-recon:  build/signoff/srs_recon.passed

# ----------------------------------------------------------------------------
# Second-stepping change order
# ----------------------------------------------------------------------------
# The change order starts from a level's signed-off final database and writes
# build/LEVEL_eco. The lane's detailed route holds up to 24 GB, so the lane's
# stage runs under the machine's lane route lock, and its route waits until
# 26 GB are available.
CHANGE_ORDER_THREADS := 4
ROUTE_LOCK_srs_lane  := flock /var/cache/lane_drt.lock
MEMORY_srs_lane      := 26

# The top's change order places the partitions' change orders.
ECO_PARTS_srs_recon  := $(foreach level,srs_lane srs_solver,build/$(level)_eco/views/$(level)_routed.lef \
    $(foreach corner,SS FF TT,build/$(level)_eco/views/$(level)_$(corner).lib))
ECO_GDS_srs_recon    := $(foreach level,srs_lane srs_solver,build/$(level)_eco/final.gds)
ECO_SUFFIX_srs_recon := FLOW_PARTITION_SUFFIX=_eco

# $(1) short name (lane), $(2) design (srs_lane)
define change_order_rules

build/$(2)_eco/final.odb: $$(call hash,build/$(2)/final.odb build/$(2)/final.spef scripts/flow_common.tcl \
        scripts/flow_corners.tcl flow/$(2)/settings.tcl flow/sdc/$(2).sdc flow/sdc/change_order.sdc \
        scripts/flow_change_order.tcl scripts/flow_partition_views.tcl $$(ECO_PARTS_$(2)))
	@mkdir -p build/$(2)_eco/logs
	$$(ECO_SUFFIX_$(2)) FLOW_LEVEL=$(2) FLOW_BUILD=build/$(2)_eco FLOW_BASE_DB=build/$(2)/final.odb FLOW_BASE_SPEF=build/$(2)/final.spef \
	    ROUTE_THREADS=$$(CHANGE_ORDER_THREADS) $$(if $$(MEMORY_$(2)),FLOW_ROUTE_MEMORY_GB=$$(MEMORY_$(2))) \
	    $$(ROUTE_LOCK_$(2)) $$(OPENROAD) -threads $$(THREADS) -no_splash -exit \
	    -log build/$(2)_eco/logs/change_order.log scripts/flow_change_order.tcl > /dev/null 2>&1 \
    || (grep -E "ERROR|Error" build/$(2)_eco/logs/change_order.log | tail -20; exit 1)

build/$(2)_eco/final.def build/$(2)_eco/final.v build/$(2)_eco/final.spef: build/$(2)_eco/final.odb

build/$(2)_eco/final.gds: $$(call hash,build/$(2)_eco/final.def scripts/flow_gds.py $$(ECO_GDS_$(2)))
	@mkdir -p build/$(2)_eco/logs
	$$(ECO_SUFFIX_$(2)) FLOW_LEVEL=$(2) FLOW_BUILD=build/$(2)_eco python3 scripts/flow_gds.py

# Timing views of the change order, one corner a session as for the base
build/$(2)_eco/views/$(2)_SS.lib: $$(call hash,build/$(2)_eco/final.odb build/$(2)_eco/final.spef \
        $$(ROUTE_SCRIPTS_$(1)) scripts/flow_views.tcl scripts/flow_partition_views.tcl $$(ECO_PARTS_$(2)))
	$$(ECO_SUFFIX_$(2)) FLOW_LEVEL=$(2) FLOW_BUILD=build/$(2)_eco FLOW_CORNER=slow $$(OPENROAD) -threads $$(THREADS) -no_splash -exit \
	    -log build/$(2)_eco/logs/views_SS.log scripts/flow_views.tcl > /dev/null 2>&1

build/$(2)_eco/views/$(2)_FF.lib: $$(call hash,build/$(2)_eco/final.odb build/$(2)_eco/final.spef \
        $$(ROUTE_SCRIPTS_$(1)) scripts/flow_views.tcl scripts/flow_partition_views.tcl $$(ECO_PARTS_$(2)))
	$$(ECO_SUFFIX_$(2)) FLOW_LEVEL=$(2) FLOW_BUILD=build/$(2)_eco FLOW_CORNER=fast $$(OPENROAD) -threads $$(THREADS) -no_splash -exit \
	    -log build/$(2)_eco/logs/views_FF.log scripts/flow_views.tcl > /dev/null 2>&1

build/$(2)_eco/views/$(2)_TT.lib: $$(call hash,build/$(2)_eco/final.odb build/$(2)_eco/final.spef \
        $$(ROUTE_SCRIPTS_$(1)) scripts/flow_views.tcl scripts/flow_partition_views.tcl $$(ECO_PARTS_$(2)))
	$$(ECO_SUFFIX_$(2)) FLOW_LEVEL=$(2) FLOW_BUILD=build/$(2)_eco FLOW_CORNER=typical $$(OPENROAD) -threads $$(THREADS) -no_splash -exit \
	    -log build/$(2)_eco/logs/views_TT.log scripts/flow_views.tcl > /dev/null 2>&1

build/$(2)_eco/views/$(2)_routed.lef build/$(2)_eco/views/$(2)_SS.txt: build/$(2)_eco/views/$(2)_SS.lib

.PHONY: eco-order-$(1) signoff-eco-$(1) views-eco-$(1)
eco-order-$(1): build/$(2)_eco/final.gds
signoff-eco-$(1): build/signoff/$(2)_eco.passed
views-eco-$(1): build/$(2)_eco/views/$(2)_SS.lib build/$(2)_eco/views/$(2)_FF.lib build/$(2)_eco/views/$(2)_TT.lib

endef

$(eval $(call change_order_rules,lane,srs_lane))
$(eval $(call change_order_rules,solver,srs_solver))
$(eval $(call change_order_rules,recon,srs_recon))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# For each level and revision: GDS, abstract LEF, Liberty at SS, TT and FF,
# netlist, SPEF, and the constraints of each mode written out flat from the
# final database. Revision A is the base, revision B the change order.
HANDOFF       := build/handoff
HANDOFF_MODES := func shift

# $(1) revision (rev_a, rev_b), $(2) design, $(3) build folder, $(4) the
# revision's settings for the constraints: the second stepping's
# constraints and, at the top, its partitions' change-order views
define handoff_rules
$(HANDOFF)/$(1)/$(2)/done: $(3)/final.gds $(3)/final.v $(3)/final.spef \
        $(foreach corner,SS TT FF,$(3)/views/$(2)_$(corner).lib) $(3)/views/$(2)_routed.lef \
        scripts/flow_handoff_sdc.tcl scripts/flow_corners.tcl scripts/flow_partition_views.tcl \
        flow/sdc/$(2).sdc flow/sdc/change_order.sdc
	rm -rf $(HANDOFF)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2)/logs
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(3)/final.spef $(HANDOFF)/$(1)/$(2)/$(2).spef
	cp $(3)/views/$(2)_routed.lef $(HANDOFF)/$(1)/$(2)/$(2).lef
	for corner in SS TT FF; do cp $(3)/views/$(2)_$$$$corner.lib $(HANDOFF)/$(1)/$(2)/; done
	for mode in $(HANDOFF_MODES); do \
	    $(4) FLOW_LEVEL=$(2) FLOW_BUILD=$(3) FLOW_MODE=$$$$mode FLOW_HANDOFF=$(HANDOFF)/$(1)/$(2) \
	        $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(HANDOFF)/$(1)/$(2)/logs/sdc_$$$$mode.log \
	        scripts/flow_handoff_sdc.tcl > /dev/null 2>&1 || exit 1; \
	    test -s $(HANDOFF)/$(1)/$(2)/$(2)_$$$$mode.sdc || exit 1; \
	done
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,rev_a,$(level),build/$(level),)))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,rev_b,$(level),build/$(level)_eco,\
    FLOW_EXTRA_SDC=flow/sdc/change_order.sdc $(ECO_SUFFIX_$(level)))))

.PHONY: handoff handoff-a handoff-b
handoff-a: $(foreach level,$(LEVELS),$(HANDOFF)/rev_a/$(level)/done)
handoff-b: $(foreach level,$(LEVELS),$(HANDOFF)/rev_b/$(level)/done)
handoff: handoff-a handoff-b

# The lane and the solver are built side by side, and each is signed off
# while the top builds on their views. The top's checks follow, then the
# partitions' change orders side by side and the top's. Every phase runs;
# the target fails at the end if one of them failed.
signoff:
	status=0; \
	$(MAKE) -k -j 4 signoff-lane signoff-solver gds-recon || status=1; \
	$(MAKE) signoff-recon || status=1; \
	for step in flat-timing check-targets scan-flush-final; do \
	    $(MAKE) $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	$(MAKE) -k -j 2 signoff-eco-lane signoff-eco-solver || status=1; \
	$(MAKE) signoff-eco-recon || status=1; \
	$(MAKE) check-targets-eco || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every check is one job of a single parallel make on the 15 cores that CI
# runs on. The lane's synthesis, floorplan, grid and global placement, which
# runs on one core for most of its time, and the lane's checks after it form
# the longest chain. The function checks of the three levels fill the other
# cores at a lower priority. Their cores add up to more than 15 on purpose,
# so that no core idles once the shorter jobs have ended.
CI_JOBS := 12

.PHONY: ci ci-jobs
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-jobs SIGNOFF_NICE=10 \
	    SIGNOFF_JOBS_srs_recon=7 SIGNOFF_JOBS_srs_lane=6 SIGNOFF_JOBS_srs_solver=4

ci-jobs: model-selftest vectors-check xcheck xcheck-broken bench-cmac3 signoff-function signoff-early \
    ci-flow check-floorplan-global-lane check-floorplan-broken scan-flush-global-lane check-targets-broken
