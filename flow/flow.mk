# ============================================================================
# flow.mk : level stages from synthesis to GDS and timing views
# ============================================================================
# A stage restarts from the database of the stage before it. It is redone
# only when the content of one of its inputs changes: each input has an MD5
# stamp under build/hash that is rewritten only when its sum differs, and the
# stage's output depends on those stamps.

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
THREADS   := 4

export FLOW_HOME

# Yosys maps every flip-flop to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the list is given on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_DIR     ?= rtl
RTL_FILES   := $(sort $(wildcard $(RTL_DIR)/*.v))
RTL_HEADERS := $(sort $(wildcard $(RTL_DIR)/*.vh))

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
	@echo $(RTL_FILES) $(RTL_HEADERS) | cmp -s - $@ 2>/dev/null || echo $(RTL_FILES) $(RTL_HEADERS) > $@

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(1) short name (lane), $(2) design (srs_lane)
define level_rules

SCRIPTS_$(1) := scripts/flow_common.tcl flow/$(2)/settings.tcl flow/sdc/$(2).sdc

# The netlist does not depend on the constraints: ABC takes its clock period
# from config.mk.
build/$(2)/results/1_synth.v: $$(call hash,$$(RTL_FILES) $$(RTL_HEADERS) flow/$(2)/config.mk) build/hash/rtl.list
	rm -rf build/$(2)/orfs
	mkdir -p build/$(2)/results build/$(2)/logs
	$$(MAKE) -C $$(FLOW_HOME) DESIGN_CONFIG=$$(CURDIR)/flow/$(2)/config.mk \
	    WORK_HOME=$$(CURDIR)/build/$(2)/orfs SRS_ROOT=$$(CURDIR) \
	    VERILOG_FILES="$$(abspath $$(RTL_FILES))" VERILOG_INCLUDE_DIRS="$$(abspath $$(RTL_DIR))" \
	    DONT_USE_CELLS="$$(ORFS_DONT_USE)" NUM_CORES=$$(THREADS) \
	    $$(CURDIR)/build/$(2)/orfs/results/asap7/$(2)/base/1_2_yosys.v \
	    > build/$(2)/logs/1_synth.log 2>&1 || (tail -20 build/$(2)/logs/1_synth.log; exit 1)
	cp build/$(2)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@
	cp build/$(2)/orfs/reports/asap7/$(2)/base/synth_stat.txt build/$(2)/results/1_synth_stat.txt

build/$(2)/results/2_floorplan.odb: $$(call hash,build/$(2)/results/1_synth.v $$(SCRIPTS_$(1)) \
        scripts/flow_floorplan.tcl scripts/flow_scan_swap.tcl scripts/flow_pins.tcl \
        flow/$(2)/macros.tcl flow/$(2)/pins.tcl $$(wildcard flow/$(2)/outline.tcl) $$(VIEWS_$(1)))
	$$(call openroad,$(2),floorplan,2_floorplan)

build/$(2)/results/3_pdn.odb: $$(call hash,build/$(2)/results/2_floorplan.odb $$(SCRIPTS_$(1)) scripts/flow_pdn.tcl)
	$$(call openroad,$(2),pdn,3_pdn)

build/$(2)/results/4_global_place.odb: $$(call hash,build/$(2)/results/3_pdn.odb $$(SCRIPTS_$(1)) \
        scripts/flow_global_place.tcl scripts/flow_scan_stitch.tcl scripts/flow_scan_common.tcl \
        $$(wildcard flow/$(2)/slices.tcl))
	$$(call openroad,$(2),global_place,4_global_place)

build/$(2)/results/5_place.odb: $$(call hash,build/$(2)/results/4_global_place.odb $$(SCRIPTS_$(1)) scripts/flow_place.tcl)
	$$(call openroad,$(2),place,5_place)

# The checks stay in checks.txt whatever the outcome; the stamp marks a pass.
build/$(2)/reports/%/passed: $$(call hash,build/$(2)/results/%.odb $$(SCRIPTS_$(1)) scripts/flow_report.tcl)
	$$(call openroad,$(2),report,report_$$*,FLOW_REPORT=$$*)
	touch $$@

# The GUI draws cells only at full size, so the pictures are saved three
# times larger and then scaled down to a few hundred kilobytes.
build/$(2)/reports/%/layout.png: $$(call hash,build/$(2)/results/%.odb $$(SCRIPTS_$(1)) scripts/flow_images.tcl)
	@mkdir -p build/$(2)/logs
	FLOW_LEVEL=$(2) FLOW_BUILD=build/$(2) FLOW_REPORT=$$* QT_QPA_PLATFORM=offscreen \
	    $$(OPENROAD) -threads $$(THREADS) -no_splash -gui -exit \
	    -log build/$(2)/logs/images_$$*.log scripts/flow_images.tcl > /dev/null 2>&1
	for image in layout congestion; do \
	    convert build/$(2)/reports/$$*/$$$$image.png -resize 33% -colors 64 build/$(2)/reports/$$*/$$$$image.png; \
	done

build/$(2)/reports/check_floorplan.passed: $$(call hash,build/$(2)/results/5_place.odb $$(SCRIPTS_$(1)) \
        scripts/flow_check_floorplan.tcl scripts/flow_scan_common.tcl scripts/flow_pins.tcl flow/$(2)/pins.tcl \
        $$(wildcard flow/$(2)/check_outline.tcl))
	$$(call openroad,$(2),check_floorplan,check_floorplan)
	touch $$@

build/$(2)/views/$(2).lib: $$(call hash,build/$(2)/results/5_place.odb $$(SCRIPTS_$(1)) scripts/flow_abstract.tcl)
	$$(call openroad,$(2),abstract,6_abstract)

build/$(2)/views/$(2).lef: build/$(2)/views/$(2).lib

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-place-$(1) place-$(1) report-$(1) check-floorplan-$(1)
.PHONY: abstract-$(1) images-$(1) clean-$(1)
synth-$(1):           build/$(2)/results/1_synth.v
floorplan-$(1):       build/$(2)/results/2_floorplan.odb
pdn-$(1):             build/$(2)/results/3_pdn.odb
global-place-$(1):    build/$(2)/results/4_global_place.odb
place-$(1):           build/$(2)/results/5_place.odb
report-$(1):          build/$(2)/reports/5_place/passed
check-floorplan-$(1): build/$(2)/reports/check_floorplan.passed
abstract-$(1):        build/$(2)/views/$(2).lib
images-$(1):          build/$(2)/reports/5_place/layout.png

clean-$(1):
	rm -rf build/$(2) build/hash/build/$(2)

endef

# $(1) design, $(2) script name, $(3) log name, $(4) more variables
define openroad
	@mkdir -p build/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) $(4) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	    -log build/$(1)/logs/$(3).log scripts/flow_$(2).tcl > /dev/null 2>&1 \
	    || (grep -E "ERROR|Error" build/$(1)/logs/$(3).log | tail -20; \
	        cat build/$(1)/reports/$(subst report_,,$(3))/checks.txt 2>/dev/null; exit 1)
endef

# The top places the partitions from the routed views of their own runs,
VIEWS_recon := $(foreach level,srs_lane srs_solver,build/$(level)/views/$(level)_routed.lef \
    build/$(level)/views/$(level)_SS.lib build/$(level)/views/$(level)_FF.lib \
    build/$(level)/views/$(level)_SS.txt build/$(level)/views/$(level)_FF.txt)

# and merges their layouts into its own.
GDS_recon := build/srs_lane/final.gds build/srs_solver/final.gds

$(eval $(call level_rules,lane,srs_lane))
$(eval $(call level_rules,solver,srs_solver))
$(eval $(call level_rules,recon,srs_recon))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The lane from RTL through global placement, held to its constraints, its
# macros and its supply connections.
.PHONY: ci-flow
ci-flow: build/srs_lane/reports/4_global_place/passed
	@cat build/srs_lane/reports/4_global_place/checks.txt

# ----------------------------------------------------------------------------
# Complex MAC count trial
# ----------------------------------------------------------------------------
# The lane is synthesised at each allowed CMAC_COUNT from the same RTL, with
# only the SRS_CMAC_COUNT define set.
CMAC_TRIAL := build/flow/cmac

.PHONY: synth-lane-cmac
synth-lane-cmac: $(foreach count,1 2 3,$(CMAC_TRIAL)/$(count)/synth_stat.txt)
	@for count in 1 2 3; do \
	    printf "CMAC_COUNT %s  " $$count; \
	    grep -E "^ +[0-9]+ +[-0-9.E+]+ +cells$$" $(CMAC_TRIAL)/$$count/synth_stat.txt; \
	done

$(CMAC_TRIAL)/%/synth_stat.txt: $(call hash,$(RTL_FILES) $(RTL_HEADERS) flow/srs_lane/config.mk) build/hash/rtl.list
	rm -rf $(CMAC_TRIAL)/$*
	mkdir -p $(CMAC_TRIAL)/$*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/srs_lane/config.mk \
	    WORK_HOME=$(CURDIR)/$(CMAC_TRIAL)/$*/orfs SRS_ROOT=$(CURDIR) \
	    VERILOG_FILES="$(abspath $(RTL_FILES))" VERILOG_INCLUDE_DIRS="$(abspath $(RTL_DIR))" \
	    VERILOG_DEFINES="-DSRS_CMAC_COUNT=$*" \
	    DONT_USE_CELLS="$(ORFS_DONT_USE)" NUM_CORES=$(THREADS) synth > $(CMAC_TRIAL)/$*/synth.log 2>&1
	cp $(CMAC_TRIAL)/$*/orfs/reports/asap7/srs_lane/base/synth_stat.txt $@

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off views of a partition
# ----------------------------------------------------------------------------
# Detailed routing is the one stage that scales, so it alone runs on
# ROUTE_THREADS. Every other stage keeps THREADS. The top's route took two
# hours for six iterations on 8 threads (recon_route_3), and nothing else
# runs beside it at the end of a build, so it takes 12. The router's result
# depends on its thread count, so each level's count is fixed here.
ROUTE_THREADS := 8
ROUTE_THREADS_srs_lane   := $(ROUTE_THREADS)
ROUTE_THREADS_srs_solver := $(ROUTE_THREADS)
ROUTE_THREADS_srs_recon  := 12

# The routed database that fill and the final views start from. The lane's
# change order that reroutes did not finish: its incremental global route
# took the wires off 214 untouched nets in overflowing gcells (lane_eco_1),
# and each of the detailed router's first iterations visits the whole block,
# about half an hour each (lane_eco_1, lane_eco_3). The lane and the top
# therefore finish from a change order of threshold-voltage swaps alone,
# which leaves their wires as routed (8_vt). On the top's routed wires such
# a change order took setup from -83.3 to +1.2 ps (recon_route_6).
FINISH_FROM_srs_lane   := 8_vt
FINISH_FROM_srs_solver := 8_eco
FINISH_FROM_srs_recon  := 8_vt

# $(1) short name (lane), $(2) design (srs_lane)
define route_rules

ROUTE_SCRIPTS_$(1) := $$(SCRIPTS_$(1)) scripts/flow_corners.tcl

build/$(2)/results/6_cts.odb: $$(call hash,build/$(2)/results/5_place.odb $$(ROUTE_SCRIPTS_$(1)) scripts/flow_cts.tcl \
        scripts/flow_clocks.tcl scripts/flow_route_parasitics.tcl scripts/flow_hold.tcl $$(wildcard flow/$(2)/route_settings.tcl) \
        $$(wildcard flow/$(2)/clock_tree.tcl flow/$(2)/tree_finish.tcl flow/$(2)/clock_slew.tcl))
	$$(call openroad,$(2),cts,6_cts)

build/$(2)/results/7_global_route.odb: $$(call hash,build/$(2)/results/6_cts.odb $$(ROUTE_SCRIPTS_$(1)) \
        scripts/flow_global_route.tcl scripts/flow_route_parasitics.tcl scripts/flow_port_clocks.tcl scripts/flow_clocks.tcl \
        scripts/flow_hold.tcl \
        $$(wildcard flow/$(2)/route_settings.tcl flow/$(2)/route_finish.tcl flow/$(2)/clock_slew.tcl))
	$$(call openroad,$(2),global_route,7_global_route)

build/$(2)/results/8_route.odb: $$(call hash,build/$(2)/results/7_global_route.odb $$(ROUTE_SCRIPTS_$(1)) \
        scripts/flow_detail_route.tcl)
	$$(call openroad,$(2),detail_route,8_route,ROUTE_THREADS=$$(ROUTE_THREADS_$(2)))

# Change order on the routed wires: scan_mode buffering, port registers onto
# the mean clock arrival, and hold on the extracted wires
build/$(2)/results/8_eco.odb: $$(call hash,build/$(2)/results/8_route.odb $$(ROUTE_SCRIPTS_$(1)) \
        scripts/flow_eco.tcl scripts/flow_extract.tcl scripts/flow_port_clocks.tcl scripts/flow_clocks.tcl)
	$$(call openroad,$(2),eco,8_eco,ROUTE_THREADS=$$(ROUTE_THREADS_$(2)))

# Change order by threshold-voltage swaps alone; no wire changes
build/$(2)/results/8_vt.odb: $$(call hash,build/$(2)/results/8_route.odb $$(ROUTE_SCRIPTS_$(1)) \
        scripts/flow_vt_eco.tcl scripts/flow_extract.tcl)
	$$(call openroad,$(2),vt_eco,8_vt)

build/$(2)/final.odb: $$(call hash,build/$(2)/results/$$(FINISH_FROM_$(2)).odb $$(ROUTE_SCRIPTS_$(1)) \
        scripts/flow_finish.tcl)
	$$(call openroad,$(2),finish,9_finish,FLOW_FINISH_FROM=$$(FINISH_FROM_$(2)))

build/$(2)/final.def build/$(2)/final.v build/$(2)/final.spef: build/$(2)/final.odb

# KLayout streams the DEF with the kit's cell layouts merged in.
build/$(2)/final.gds: $$(call hash,build/$(2)/final.def scripts/flow_gds.py $$(GDS_$(1)))
	@mkdir -p build/$(2)/logs
	FLOW_LEVEL=$(2) FLOW_BUILD=build/$(2) python3 scripts/flow_gds.py

# One corner a session, so that each view keeps its own clock-to-output
build/$(2)/views/$(2)_SS.lib: $$(call hash,build/$(2)/final.odb build/$(2)/final.spef $$(ROUTE_SCRIPTS_$(1)) \
        scripts/flow_views.tcl scripts/flow_partition_views.tcl)
	$$(call openroad,$(2),views,views_SS,FLOW_CORNER=slow)

build/$(2)/views/$(2)_FF.lib: $$(call hash,build/$(2)/final.odb build/$(2)/final.spef $$(ROUTE_SCRIPTS_$(1)) \
        scripts/flow_views.tcl scripts/flow_partition_views.tcl)
	$$(call openroad,$(2),views,views_FF,FLOW_CORNER=fast)

# The top's power and IR are judged at TT, which reads this view
build/$(2)/views/$(2)_TT.lib: $$(call hash,build/$(2)/final.odb build/$(2)/final.spef $$(ROUTE_SCRIPTS_$(1)) \
        scripts/flow_views.tcl scripts/flow_partition_views.tcl)
	$$(call openroad,$(2),views,views_TT,FLOW_CORNER=typical)

build/$(2)/views/$(2)_routed.lef build/$(2)/views/$(2)_SS.txt: build/$(2)/views/$(2)_SS.lib
build/$(2)/views/$(2)_FF.txt: build/$(2)/views/$(2)_FF.lib
build/$(2)/views/$(2)_TT.txt: build/$(2)/views/$(2)_TT.lib

.PHONY: cts-$(1) global-route-$(1) route-$(1) eco-$(1) vt-eco-$(1) final-$(1) gds-$(1) views-$(1)
cts-$(1):          build/$(2)/results/6_cts.odb
global-route-$(1): build/$(2)/results/7_global_route.odb
route-$(1):        build/$(2)/results/8_route.odb
eco-$(1):          build/$(2)/results/8_eco.odb
vt-eco-$(1):       build/$(2)/results/8_vt.odb
final-$(1):        build/$(2)/final.odb
gds-$(1):          build/$(2)/final.gds
views-$(1):        build/$(2)/views/$(2)_SS.lib build/$(2)/views/$(2)_FF.lib build/$(2)/views/$(2)_TT.lib \
                   build/$(2)/views/$(2)_routed.lef

endef

$(eval $(call route_rules,lane,srs_lane))
$(eval $(call route_rules,solver,srs_solver))
$(eval $(call route_rules,recon,srs_recon))
