# ==============================================================================
# config.mk  Synthesis settings for the stock flow
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
MACRO_VIEWS  ?= $(BUILD_DIR)/macros

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM       = sky130hd
export DESIGN_NAME    = capoeira_cr
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/capoeira_cr.func.sdc

# Yosys reads the SystemVerilog through its slang frontend
export SYNTH_HDL_FRONTEND = slang

export NUM_CORES = 4

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------
# Run-time copies made by the top-level Makefile: the LEFs gain antenna gate
# areas and the Liberty files lose the 0.04 ns slew limit on address and mask
# pins, which no driver meets and which stops repair_design.
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 \
             sky130_sram_1kbyte_1rw1r_8x1024_8 \
             sky130_sram_1kbyte_1rw1r_32x256_8

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(MACRO_VIEWS)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(MACRO_VIEWS)/$(name).lib)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis maps against the slow corner, which sets the clock
override export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = 12658

# The twiddle table (256 words of 31 bits) is read as a memory and becomes
# constant logic, so the memory size guard sits above it.
export SYNTH_MEMORY_MAX_BITS = 8192

# Flat mapping. Kept apart, every unit and its prefix adders was mapped
# without its surroundings, for 38% more cells and 1.5 ns more delay.
export SYNTH_HIERARCHICAL = 0

# The area-oriented ABC script, which run r01 chose on measured figures, with
# no Yosys-level ABC pass and no full-adder cell map. The stock adder map turns
# the sums into slow ripple chains.
export ABC_AREA       = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
