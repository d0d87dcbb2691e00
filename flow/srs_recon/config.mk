# ============================================================================
# config.mk : ORFS synthesis settings of the top level
# ============================================================================

export DESIGN_NAME     = srs_recon
export DESIGN_NICKNAME = srs_recon
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
ifeq ($(SRS_ROOT),)
  SRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export SRS_ROOT

export VERILOG_FILES        ?= $(sort $(wildcard $(SRS_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS ?= $(SRS_ROOT)/rtl
export SDC_FILE             = $(SRS_ROOT)/flow/sdc/srs_recon.sdc

# The filter table; the lanes and the solver are hardened partitions, kept as
# black boxes here and read from their own views in the later stages
# The partitions' memories are listed only so that their RTL, read with the
# rest, elaborates.
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                           $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SYNTH_BLACKBOXES  = srs_lane srs_solver

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HIERARCHICAL     = 0
export NUM_CORES              = 4

# The stock adder map (FAx1, HAxp5) and yosys's own ABC pass give slow
# multipliers at this clock, so adders are left to ABC's delay script.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
