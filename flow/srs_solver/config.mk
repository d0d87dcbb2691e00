# ============================================================================
# config.mk : ORFS synthesis settings of the solver partition
# ============================================================================

export DESIGN_NAME     = srs_solver
export DESIGN_NICKNAME = srs_solver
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
export SDC_FILE             = $(SRS_ROOT)/flow/sdc/srs_solver.sdc

# One 256x32 profile memory and one 256x128 factor memory
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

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
