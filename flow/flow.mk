# ============================================================================
# flow.mk : synthesis, floorplan, power grid and placement targets
# ============================================================================
# A stage restarts from the database of the stage before it. It is redone
# only when the content of one of its inputs changes: each input has an MD5
# stamp under build/hash that is rewritten only when its sum differs, and the
# stage's output depends on those stamps.

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
YOSYS     ?= yosys
THREADS   := 4

export FLOW_HOME

# Yosys maps every flip-flop to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the list is given on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_FILES := $(sort $(wildcard rtl/*.v))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
hash = $(foreach file,$(1),build/hash/$(file).md5)

build/hash/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ 2>/dev/null || md5sum $* > $@

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

# The list of RTL files is an input too, so a new or removed file counts.
build/hash/rtl.list: FORCE
	@mkdir -p $(dir $@)
	@echo $(RTL_FILES) | cmp -s - $@ 2>/dev/null || echo $(RTL_FILES) > $@

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(1) short name (lane), $(2) design (srs_lane)
define level_rules

SCRIPTS_$(1) := scripts/flow_common.tcl flow/$(2)/settings.tcl flow/sdc/$(2).sdc

build/$(2)/results/1_synth.v: $$(call hash,$$(RTL_FILES) flow/$(2)/config.mk flow/sdc/$(2).sdc) build/hash/rtl.list
	rm -rf build/$(2)/orfs
	mkdir -p build/$(2)/results build/$(2)/logs
	$$(MAKE) -C $$(FLOW_HOME) DESIGN_CONFIG=$$(CURDIR)/flow/$(2)/config.mk \
	    WORK_HOME=$$(CURDIR)/build/$(2)/orfs SRS_ROOT=$$(CURDIR) \
	    DONT_USE_CELLS="$$(ORFS_DONT_USE)" NUM_CORES=$$(THREADS) synth \
	    > build/$(2)/logs/1_synth.log 2>&1 || (tail -20 build/$(2)/logs/1_synth.log; exit 1)
	cp build/$(2)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@
	cp build/$(2)/orfs/reports/asap7/$(2)/base/synth_stat.txt build/$(2)/results/1_synth_stat.txt

build/$(2)/results/2_floorplan.odb: $$(call hash,build/$(2)/results/1_synth.v $$(SCRIPTS_$(1)) \
        scripts/flow_floorplan.tcl scripts/flow_scan_swap.tcl flow/$(2)/macros.tcl flow/$(2)/pins.tcl)
	$$(call openroad,$(2),floorplan,2_floorplan)

build/$(2)/results/3_pdn.odb: $$(call hash,build/$(2)/results/2_floorplan.odb $$(SCRIPTS_$(1)) scripts/flow_pdn.tcl)
	$$(call openroad,$(2),pdn,3_pdn)

build/$(2)/results/4_place.odb: $$(call hash,build/$(2)/results/3_pdn.odb $$(SCRIPTS_$(1)) \
        scripts/flow_place.tcl scripts/flow_scan_stitch.tcl)
	$$(call openroad,$(2),place,4_place)

build/$(2)/reports/place_checks.txt: $$(call hash,build/$(2)/results/4_place.odb $$(SCRIPTS_$(1)) scripts/flow_report.tcl)
	$$(call openroad,$(2),report,5_report)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) report-$(1) check-floorplan-$(1) clean-$(1)
synth-$(1):     build/$(2)/results/1_synth.v
floorplan-$(1): build/$(2)/results/2_floorplan.odb
pdn-$(1):       build/$(2)/results/3_pdn.odb
place-$(1):     build/$(2)/results/4_place.odb
report-$(1):    build/$(2)/reports/place_checks.txt

check-floorplan-$(1): build/$(2)/results/4_place.odb
	$$(call openroad,$(2),check_floorplan,6_check_floorplan)

clean-$(1):
	rm -rf build/$(2) build/hash/build/$(2)

endef

# $(1) design, $(2) script name, $(3) log name
define openroad
	@mkdir -p build/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	    -log build/$(1)/logs/$(3).log scripts/flow_$(2).tcl > /dev/null 2>&1 \
	    || (grep -E "ERROR|Error" build/$(1)/logs/$(3).log | tail -20; exit 1)
endef

$(eval $(call level_rules,lane,srs_lane))
$(eval $(call level_rules,solver,srs_solver))
$(eval $(call level_rules,recon,srs_recon))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The lane from RTL through placement, held to its constraints, macros and
# supply connections, and to the floorplan and scan targets.
.PHONY: ci-flow
ci-flow: report-lane check-floorplan-lane

# ----------------------------------------------------------------------------
# Complex MAC count trial
# ----------------------------------------------------------------------------
# The lane is synthesised at each allowed CMAC_COUNT from a copy of the RTL in
# which only the localparam line differs.
CMAC_TRIAL := build/flow/cmac

.PHONY: synth-lane-cmac
synth-lane-cmac: $(foreach count,1 2 3,$(CMAC_TRIAL)/$(count)/synth_stat.txt)
	@for count in 1 2 3; do \
	    printf "CMAC_COUNT %s  " $$count; \
	    grep -E "^ +[0-9]+ +[-0-9.E+]+ +cells$$" $(CMAC_TRIAL)/$$count/synth_stat.txt; \
	done

$(CMAC_TRIAL)/%/synth_stat.txt: $(RTL_FILES) flow/srs_lane/config.mk flow/sdc/srs_lane.sdc
	rm -rf $(CMAC_TRIAL)/$*
	mkdir -p $(CMAC_TRIAL)/$*/rtl
	cp $(RTL_FILES) $(CMAC_TRIAL)/$*/rtl/
	sed -i 's/^\( *localparam CMAC_COUNT *= *\)[0-9]\+;/\1$*;/' $(CMAC_TRIAL)/$*/rtl/srs_lane.v
	grep -q "localparam CMAC_COUNT = $*;" $(CMAC_TRIAL)/$*/rtl/srs_lane.v
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/srs_lane/config.mk \
	    WORK_HOME=$(CURDIR)/$(CMAC_TRIAL)/$*/orfs SRS_ROOT=$(CURDIR) \
	    VERILOG_FILES="$(addprefix $(CURDIR)/$(CMAC_TRIAL)/$*/,$(RTL_FILES))" \
	    DONT_USE_CELLS="$(ORFS_DONT_USE)" NUM_CORES=$(THREADS) synth > $(CMAC_TRIAL)/$*/synth.log 2>&1
	cp $(CMAC_TRIAL)/$*/orfs/reports/asap7/srs_lane/base/synth_stat.txt $@
