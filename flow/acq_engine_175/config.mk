# the 175 MHz speed grade's top: the 150 MHz top's floorplan, grid, outline and pins on the speed grade's
# partition views, with its own netlist and constraints from the make fragment
include $(PROJECT_ROOT)/flow/acq_engine/config.mk

export DESIGN_NICKNAME = acq_engine_175

# clock tree: the clock gates' subtrees are balanced to the main tree before repair
export POST_CTS_TCL = $(ENGINE_SCRIPTS)/engine_cts_175.tcl
# Hold on the sample pins, whose nets repair leaves alone: the flow's estimate read 16 ps more hold than
# sign-off's extraction on them, so the margin keeps 0.05 ns with room for that. The cell is a small buffer:
# a delay gate took 2.5 ns at the slow corner, more than the 1.67 ns of setup slack on these pins.
export SAMPLE_HOLD_MARGIN = 0.07
export SAMPLE_HOLD_CELL = sg13g2_buf_1
export SAMPLE_HOLD_ROUNDS = 3
