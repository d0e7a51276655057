# Correlator partition acq_corr

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common/asap7.mk

export DESIGN_NAME = acq_corr
export DESIGN_NICKNAME = acq_corr

# sources
CORR_SOURCES ?= $(addprefix $(PROJECT_DIR)/rtl/, acq_pkg.sv acq_corr.sv acq_sram_256x64.sv acq_clock_gate.sv) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/corr_*.sv))
export VERILOG_FILES = $(CORR_SOURCES)
export SDC_FILE = $(PROJECT_DIR)/constraints/acq_corr.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# The twiddle tables (256 x 29 bits) are constants and map to logic, not to flops.
export SYNTH_MEMORY_MAX_BITS = 8192

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan: the outline at RTL freeze, a 190.08 x 125.28 um core with one row of sites
# clear of the die edge on each side
export DIE_AREA = 0 0 192.24 127.44
export CORE_AREA = 1.08 1.08 191.16 126.36
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/acq_corr/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/acq_corr/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/acq_corr/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1

# placement and routing
# scan chains by clock root
export SCAN_DOMAINS = clk:0,1,2,3
export PLACE_DENSITY = 0.50
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
