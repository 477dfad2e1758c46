# tiq_cluster flow settings

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export PLATFORM = asap7
export DESIGN_NAME = tiq_cluster
export DESIGN_NICKNAME = tiq_cluster

# Sources and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tiq_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/cluster/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tiq_cluster.func.sdc

# Libraries: the payload macro by its kit views, the cells fastest first
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fakeregfile_32x46

# Synthesis and corners
include $(PROJECT_ROOT)/flow/lib/synth.mk

# Libraries of both corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan, placement and repair, kept apart so that they rerun without synthesis
include $(PROJECT_ROOT)/flow/tiq_cluster/layout.mk
