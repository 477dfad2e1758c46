# tiq_dispatch flow settings

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export PLATFORM = asap7
export DESIGN_NAME = tiq_dispatch
export DESIGN_NICKNAME = tiq_dispatch

# Sources and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tiq_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/dispatch/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tiq_dispatch.func.sdc

# Libraries: the cells fastest first
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis at the slow corner
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLKGATE_CELL = ICGx1_ASAP7_75t_L
export CLKGATE_MIN_FLOPS = 4

# Map to LVT only. Repair in placement may swap paths to SLVT, whose share of
# cells the specification caps at 28%.
export SYNTH_DONT_USE = *_ASAP7_75t_R *_ASAP7_75t_SL

# Timing at both corners in every later stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan, placement and repair, kept apart so that they rerun without synthesis
include $(PROJECT_ROOT)/flow/tiq_dispatch/layout.mk
