# the 175 MHz speed grade's top: the 150 MHz top's floorplan, grid, outline and pins on the speed grade's
# partition views, with its own netlist and constraints from the make fragment
include $(PROJECT_ROOT)/flow/acq_engine/config.mk

export DESIGN_NICKNAME = acq_engine_175
