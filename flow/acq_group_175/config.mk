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

# reset tree
# rst_core_n fans out to every register here. Repair strings long chains of small buffers on such a net (3.1 ns
# in the 150 MHz layout), so a tree of strong buffers is built after global placement, before repair, and
# kept, with the stronger buffer above the leaves, where the wires are long. Its insertion must stay within the target: 5.714 - 1.7 - 0.2 ns less the flops' recovery time (0.33 ns)
# leaves 3.48 ns, and the target keeps half of that for the clock tree's skew and the wires.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/reset_tree.tcl
export RESET_TREE_PORT = rst_core_n
export RESET_TREE_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
export RESET_TREE_FANOUT = 8
export RESET_TREE_TARGET = 1.75
# The clock gates' test enables take the reset as data (held open while it is asserted), through one gate that
# synthesis shares. Their setup is checked at each gate's clock pin, earlier than its flip-flops' by the depth
# of its subtree, so the branch starts at the port's buffer with a buffer of its own, not at the tree's leaves.
export RESET_GATE_BUFFER = sg13g2_buf_8
# Spare groups: the grid of the 150 MHz partition, and a group in each gap between two SRAMs that the grid
# leaves without one, since placement puts cells deep into those gaps (the middle gap's cells stood 158.5 um
# from the nearest group in run release_2_0_2, against the 150 um reach).
export SPARE_GAP_GROUPS = 1
