export DESIGN_NAME = acq_engine
export DESIGN_NICKNAME = acq_engine
export PLATFORM = ihp-sg13g2

ENGINE_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# inputs, given by the make fragment
export SYNTH_NETLIST_FILES = $(ENGINE_NETLIST)
export SDC_FILE = $(ENGINE_SDC)
export SIGNOFF_MODE = flow

# the partitions are hard macros, with a view at each corner
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(PARTITION_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(PARTITION_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(PARTITION_TYP_LIB)
export CORNERS = slow fast

# outline
# The die is four partitions and three channels high plus an edge at each end, and 1.3 times as wide as high.
# The partition's size is read from its LEF, so the die follows the partition's measured outline at RTL freeze.
# West of the partitions lies the margin for the sample pins, east of them a gap, then the top column to the core's end.
export PARTITION_CHANNEL = 18.90
export DIE_EDGE = 15.12
export WEST_MARGIN = 40.32
export COLUMN_GAP = 20.16
export EAST_EDGE = 4.80
DIE_ASPECT = 1.3
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_LEF))
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", 2 * $(DIE_EDGE) + 4 * $(word 2,$(PARTITION_SIZE)) + 3 * $(PARTITION_CHANNEL) }')
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", int($(DIE_ASPECT) * $(DIE_HEIGHT) / 0.48) * 0.48 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
# the core spans the die so that the supply straps reach the edges; rows are made in the top column alone
export CORE_AREA = $(DIE_AREA)

# floorplan
export MAKE_TRACKS = $(ENGINE_SCRIPTS)/engine_tracks.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_SCRIPTS)/engine_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_SCRIPTS)/engine_macros.tcl
export POST_MACRO_PLACE_TCL = $(ENGINE_SCRIPTS)/engine_pins.tcl
export PDN_TCL = $(ENGINE_SCRIPTS)/engine_pdn.tcl
export POST_PDN_TCL = $(ENGINE_SCRIPTS)/engine_taps.tcl
# TopMetal1 lanes that the partition keeps free for the trunks, in its own coordinates, from the outline file
# that the partition's flow includes too
include $(PROJECT_ROOT)/flow/outline.mk

# routing layers
# TopMetal2 carries the supply alone
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# scan
# Every flop of the top but the TAP's is swapped for its scan twin at the floorplan, and the chains are stitched
# by place after a first placement, from port 24 on; ports 0 to 23 pass the partitions' own chains.
export SCAN_UNSCANNED = u_control.u_tap.*
export SCAN_CLOCKS = clk_core clk_pkt
export SCAN_CHAINS = 12
export SCAN_FIRST_PORT = 24
export SCAN_MAX_LENGTH = 800
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# placement
# Every port that switches gets a buffer; the floorplan places the sample ports' own, in the west margin.
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_SCRIPTS)/engine_scan_stitch.tcl
# each port's own buffer stands at its pin, so that no port net runs across the block
export PRE_DETAIL_PLACE_TCL = $(ENGINE_SCRIPTS)/engine_port_buffers.tcl
export PORT_BUFFERS_KEEP = test_scan_en
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The top's cells fill 59% of the column's rows once the flops are scan flops; at 0.75 global routing
# overflowed by a track beside the column's trunks.
export PLACE_DENSITY ?= 0.70

# spare groups, placed after placement so that the tree clocks their flops, and the tree's roots
export PRE_CTS_TCL = $(ENGINE_SCRIPTS)/engine_pre_cts.tcl
export SPARE_SHARE = 0.015
export SPARE_REACH = 150

# clock tree
# Liberty limits fanout to 8 on clock nets too, so no leaf cluster may be larger. The tree builder takes the
# partitions' clock latency from the clock tree paths of their views and balances the top's flops against it.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets $(CTS_SKEW_ARGS)
# The CORDIC's and the rate fit's clock gates hang on leaves of the main tree, so their subtrees are moved up
# it before repair; left where the builder puts them, they clocked 1,878 registers 1.0 ns after the rest at the
# slow corner, and the mean arrival that the port budgets count from fell between the two groups.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_SCRIPTS)/engine_cts_balance.tcl

# repair at both corners, with a hold margin against the extracted wires
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_SCRIPTS)/engine_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_SCRIPTS)/engine_antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(ENGINE_SCRIPTS)/engine_decap.tcl
export DECAP_SHARE = 0.6

# finishing, with fill cells only where the decap left room, then metal fill to the density rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
# Metal fill follows flow/acq_engine/fill.json, given to the flow on make's command line, since the platform
# sets FILL_CONFIG after this file. Metal1 to Metal5 take shapes of 1 to 5 um in both directions, 0.45 um from
# other metal: the kit's single 2 x 5 um shape left Metal2 and Metal3 under 25% in the column's 800 um
# windows. TopMetal1 and TopMetal2 keep the kit's shapes.

# The rate fit's and the CORDIC's clock gates are held open while the core reset is asserted, through one gate
# that synthesis shares. Their setup is checked at each gate's clock pin, ahead of the tree that the gate
# drives, so the floorplan gives that gate a branch of its own from the synchronizer, beside the partitions'
# and the flip-flops' branches.
export RESET_GATE_BUFFER = sg13g2_buf_8
