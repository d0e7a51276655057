# Acquisition engine top acq_top

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common/asap7.mk

export DESIGN_NAME = acq_top
export DESIGN_NICKNAME = acq_top

# sources: the partitions and the PLL come in as macros
TOP_SOURCES ?= $(filter-out $(PROJECT_DIR)/rtl/acq_corr.sv $(PROJECT_DIR)/rtl/corr_%.sv $(PROJECT_DIR)/rtl/acq_pll.sv, \
  $(PROJECT_DIR)/rtl/acq_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(PROJECT_DIR)/constraints/acq_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# hardened partition, abstract of its placed database until it is routed
CORR_VIEWS ?= $(PROJECT_DIR)/build/acq_corr/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PROJECT_DIR)/views/acq_pll.lef $(CORR_VIEWS)/acq_corr.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PROJECT_DIR)/views/acq_pll_ss.lib $(CORR_VIEWS)/acq_corr_slow.lib
# The partitions' layout goes into the top's GDS. The PLL and the SRAMs have no layout here.
CORR_GDS ?= $(PROJECT_DIR)/build/acq_corr/results/asap7/acq_corr/base/6_final.gds
export ADDITIONAL_GDS = $(CORR_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|acq_pll

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PROJECT_DIR)/views/acq_pll_ss.lib $(CORR_VIEWS)/acq_corr_slow.lib
# the partition's tree path, which the top's clock plan balances against
export ACQ_PARTITION_VIEW = $(CORR_VIEWS)/acq_corr_slow.lib
export ACQ_PARTITION_LATENCY = $(CORR_VIEWS)/acq_corr_slow.latency

export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PROJECT_DIR)/views/acq_pll_ff.lib $(CORR_VIEWS)/acq_corr_fast.lib

# floorplan: the outline at RTL freeze, 1.25 to 1 around the four partitions
export DIE_AREA = 0 0 453.30 362.64
export CORE_AREA = 1.08 1.08 452.22 361.56
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/acq_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/acq_top/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/acq_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/acq_top/pdn_pll.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# placement and routing
# scan chains by clock root; chains 0 to 15 of the top run through the partitions
export SCAN_DOMAINS = u_clocking/u_pll/clk_out:16,17,18 ref_clk:19 reg_clk:20 fe_clk:21
export PLACE_DENSITY = 0.60
# Margins for the top's repairs: the extracted routed top read 20 ps worse setup and 22 ps
# worse hold at the fast corner than the flow's last estimate, and ten pins 42 ps over the slew
# limit that the flow had met (runs/top_route_2.rst).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/acq_top/global_place.tcl
# The core reset crosses the die in one cycle, through six buffer levels that the design
# repair leaves at minimum size, so setup is repaired once before legalization.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/acq_top/repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/acq_top/detail_place.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/acq_top/global_route.tcl

# The platform gives M8 and M9 no resistance, which stops the final IR analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/acq_top/final_report.tcl
