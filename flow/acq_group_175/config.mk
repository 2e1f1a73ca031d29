# the 175 MHz speed grade's partition: the 150 MHz partition's floorplan, grid, outline and pins, with its own
# netlist, constraints and clock targets
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/acq_group/config.mk

export DESIGN_NICKNAME = acq_group_175
export WORK_HOME = $(PROJECT_ROOT)/build/acq_group_175
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/acq_group_175/synth/acq_group_175.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/acq_group_175.sdc

# SRAM clocks ahead of their read flops, from the read path at 5.714 ns
# A_DOUT settles 5.13 to 5.39 ns after A_CLK at the slow corner, and the read flops need their setup and the
# 0.2 ns uncertainty after it, so the SRAM's clock must lead the flops' by about 0.6 ns.
export SRAM_CLOCK_LEAD = 0.6
