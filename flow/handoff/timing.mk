# sessions, modes and corners
HANDOFF_TIMING_THREADS ?= 4
HANDOFF_TIMING_PNR = $(PNR_EXE) -threads $(HANDOFF_TIMING_THREADS) -exit
HANDOFF_TIMING_STA = $(STA_CMD) -threads $(HANDOFF_TIMING_THREADS)
HANDOFF_TIMING_MODES := func shift mbist
HANDOFF_TIMING_CORNERS := slow typ fast
HANDOFF_TIMING_ENGINE_RESULTS := $(ENGINE_RESULTS)
HANDOFF_TIMING_GROUP_RESULTS := $(BUILD)/acq_group/results/ihp-sg13g2/acq_group/base
HANDOFF_TIMING_NETLISTS := $(HANDOFF_NETLISTS)/acq_engine_6_final.v $(HANDOFF_NETLISTS)/acq_group_6_final.v
HANDOFF_TIMING_PARTITION_LEF ?= $(PARTITION_LEF)

# the product's constraints, its core period in func and mbist, and the Liberty library's name before the corner
HANDOFF_TIMING_CONSTRAINTS ?= constraints/acq_engine.sdc
HANDOFF_TIMING_PERIOD ?= 6.666
HANDOFF_TIMING_LIBRARY ?= acq_engine

HANDOFF_TIMING_SDC := $(foreach mode,$(HANDOFF_TIMING_MODES),$(HANDOFF)/sdc/acq_engine_$(mode).sdc)
HANDOFF_TIMING_LIBERTY := $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/lib/acq_engine_$(corner).lib)
HANDOFF_TIMING_SPEF := $(foreach level,acq_engine acq_group,$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef))

.PHONY: handoff-timing handoff-check-timing
handoff-timing: $(HANDOFF_TIMING_SDC) $(HANDOFF_TIMING_LIBERTY) $(HANDOFF_TIMING_SPEF)

# parasitics
# Each level is extracted once at nominal by the open extractor that sign-off runs, with the flow's rules and
# the kit's via resistances, and the slow and fast corners take that capacitance times 1.12 and 0.88, as
# sign-off's own corners do. The router's extraction (6_final.spef) gave 12% more wire capacitance than
# sign-off's at the same corner, and 0.14 ns less setup slack at slow.
HANDOFF_TIMING_EXTRACT_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_TIMING_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

$(HANDOFF)/spef/acq_engine_typ.spef: $(HANDOFF_ENGINE_DEF) flow/scripts/handoff_extract.tcl
	mkdir -p $(dir $@)
	LEFS="$(HANDOFF_TIMING_LEFS) $(HANDOFF_TIMING_PARTITION_LEF)" DEF=$< RULES=$(HANDOFF_TIMING_EXTRACT_RULES) SPEF=$@ \
	  $(EXTRACT_CMD) flow/scripts/handoff_extract.tcl > $(HANDOFF)/spef/acq_engine_extract.log 2>&1 \
	  || (tail -20 $(HANDOFF)/spef/acq_engine_extract.log; exit 1)

$(HANDOFF)/spef/acq_group_typ.spef: $(HANDOFF_GROUP_DEF) flow/scripts/handoff_extract.tcl
	mkdir -p $(dir $@)
	LEFS="$(HANDOFF_TIMING_LEFS) $(SRAM_LEF)" DEF=$< RULES=$(HANDOFF_TIMING_EXTRACT_RULES) SPEF=$@ \
	  $(EXTRACT_CMD) flow/scripts/handoff_extract.tcl > $(HANDOFF)/spef/acq_group_extract.log 2>&1 \
	  || (tail -20 $(HANDOFF)/spef/acq_group_extract.log; exit 1)

$(HANDOFF)/spef/%_slow.spef: $(HANDOFF)/spef/%_typ.spef flow/scripts/handoff_spef_corner.py
	python3 flow/scripts/handoff_spef_corner.py $< $@ --capacitance 1.12 --corner slow

$(HANDOFF)/spef/%_fast.spef: $(HANDOFF)/spef/%_typ.spef flow/scripts/handoff_spef_corner.py
	python3 flow/scripts/handoff_spef_corner.py $< $@ --capacitance 0.88 --corner fast

# libraries at each corner: the top's cells with the partition's views, and with the partition's own cells
HANDOFF_TIMING_TOP_LIBS_slow = $(STDCELL_SLOW_LIB) $(HANDOFF_TIMING_GROUP_RESULTS)/acq_group_slow.lib
HANDOFF_TIMING_TOP_LIBS_typ = $(STDCELL_TYP_LIB) $(HANDOFF_TIMING_GROUP_RESULTS)/acq_group_typ.lib
HANDOFF_TIMING_TOP_LIBS_fast = $(STDCELL_FAST_LIB) $(HANDOFF_TIMING_GROUP_RESULTS)/acq_group_fast.lib
HANDOFF_TIMING_FLAT_LIBS_slow = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
HANDOFF_TIMING_FLAT_LIBS_typ = $(STDCELL_TYP_LIB) $(SRAM_TYP_LIB)
HANDOFF_TIMING_FLAT_LIBS_fast = $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)

# constraints, one file per mode, written from a session of the routed top with every value resolved
$(HANDOFF)/sdc/acq_engine_%.sdc: $(HANDOFF_TIMING_ENGINE_RESULTS)/6_final.odb $(HANDOFF_TIMING_CONSTRAINTS) flow/scripts/handoff_sdc.tcl \
  $(HANDOFF)/spef/acq_engine_slow.spef $(HANDOFF)/spef/acq_engine_typ.spef $(HANDOFF)/spef/acq_engine_fast.spef \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_TIMING_GROUP_RESULTS)/acq_group_$(corner).lib)
	mkdir -p $(dir $@)
	LIBS_SLOW="$(HANDOFF_TIMING_TOP_LIBS_slow)" LIBS_TYP="$(HANDOFF_TIMING_TOP_LIBS_typ)" LIBS_FAST="$(HANDOFF_TIMING_TOP_LIBS_fast)" \
	  SPEF_SLOW=$(HANDOFF)/spef/acq_engine_slow.spef SPEF_TYP=$(HANDOFF)/spef/acq_engine_typ.spef \
	  SPEF_FAST=$(HANDOFF)/spef/acq_engine_fast.spef ODB=$< MODE=$* SDC=$(HANDOFF_TIMING_CONSTRAINTS) OUTPUT=$@ \
	  $(HANDOFF_TIMING_PNR) flow/scripts/handoff_sdc.tcl > $(HANDOFF)/sdc/acq_engine_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF)/sdc/acq_engine_$*.log; exit 1)

# Liberty, one session a corner, from the flat layout: the final netlists of the top and the partitions, each
# with its own parasitics
$(HANDOFF)/lib/acq_engine_%.lib: $(HANDOFF_TIMING_NETLISTS) $(HANDOFF)/spef/acq_engine_%.spef $(HANDOFF)/spef/acq_group_%.spef \
  $(HANDOFF_TIMING_CONSTRAINTS) flow/scripts/handoff_liberty.tcl
	mkdir -p $(dir $@)
	LIBS="$(HANDOFF_TIMING_FLAT_LIBS_$*)" TOP_NETLIST=$(word 1,$(HANDOFF_TIMING_NETLISTS)) PARTITION_NETLIST=$(word 2,$(HANDOFF_TIMING_NETLISTS)) \
	  TOP_SPEF=$(HANDOFF)/spef/acq_engine_$*.spef PARTITION_SPEF=$(HANDOFF)/spef/acq_group_$*.spef \
	  PARTITIONS="u_group0 u_group1 u_group2 u_group3" SDC=$(HANDOFF_TIMING_CONSTRAINTS) CORNER=$* LIBERTY=$@ \
	  LIBRARY=$(HANDOFF_TIMING_LIBRARY) \
	  $(HANDOFF_TIMING_PNR) flow/scripts/handoff_liberty.tcl > $(HANDOFF)/lib/acq_engine_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF)/lib/acq_engine_$*.log; exit 1)

# checks of the views
# slack: the final netlist with the hand-off constraints and parasitics, each mode and corner, within 2% of
# sign-off's slack in the report that HANDOFF_TIMING_REFERENCE names, and each port's slack within the same share of its
# slack with the project's own constraints in the same timer, the open timer that sign-off runs. Each mode's worst
# slack is also held to its figure with the project's constraints in that timer, within 1 ps plus the arrival
# difference at that corner between the two constraints' reference registers: a hand-off file keeps one register
# a clock for all three corners, the project's constraints take each corner's own. ports: the Liberty view's checks and
# clock-to-output delays at each port within HANDOFF_TIMING_PORT_TOLERANCE of flat timing, each arc against the paths
# of its own clock edge, since test_mode has checks at both edges of clk_tap. The reset inputs are bounded
# by set_max_delay -ignore_clock_latency, and the clk_core paths to pkt_rx_ready and pkt_tx_valid by a
# set_max_delay, not by register checks, so those arcs are not compared. The port tolerance allows for the view's
# tables, which are interpolated between their index points: ports on long nets (scan inputs, 0.1 ns slew and
# more) differed by up to 18 ps at fast, the others by under 6 ps. The func and mbist files must also give clk_core
# the product's period, HANDOFF_TIMING_PERIOD.
HANDOFF_TIMING_REFERENCE ?= $(BUILD)/signoff/acq_engine/report.json
# where set, the final DEF that the sign-off run must have read
HANDOFF_TIMING_REFERENCE_LAYOUT ?=
HANDOFF_TIMING_PORT_TOLERANCE ?= 0.025
HANDOFF_TIMING_PORT_SKIP ?= rst_* pkt_rx_ready:clk_core pkt_tx_valid:clk_core
HANDOFF_TIMING_WORK ?= $(BUILD)/handoff_check/timing
HANDOFF_TIMING_CHECK = HANDOFF=$(HANDOFF) WORK=$(HANDOFF_TIMING_WORK) PNR="$(HANDOFF_TIMING_PNR)" \
  TIMER="$(HANDOFF_TIMING_STA)" CONSTRAINTS=$(HANDOFF_TIMING_CONSTRAINTS) PERIOD=$(HANDOFF_TIMING_PERIOD) \
  TOP_NETLIST=$(word 1,$(HANDOFF_TIMING_NETLISTS)) PARTITION_NETLIST=$(word 2,$(HANDOFF_TIMING_NETLISTS)) \
  LIBS_SLOW="$(HANDOFF_TIMING_FLAT_LIBS_slow)" LIBS_TYP="$(HANDOFF_TIMING_FLAT_LIBS_typ)" LIBS_FAST="$(HANDOFF_TIMING_FLAT_LIBS_fast)" \
  VIEWS_SLOW=$(HANDOFF_TIMING_GROUP_RESULTS)/acq_group_slow.lib VIEWS_TYP=$(HANDOFF_TIMING_GROUP_RESULTS)/acq_group_typ.lib \
  VIEWS_FAST=$(HANDOFF_TIMING_GROUP_RESULTS)/acq_group_fast.lib

# both checks run, and either fails the target
handoff-check-timing: handoff-timing
	status=0; \
	$(HANDOFF_TIMING_CHECK) REFERENCE=$(HANDOFF_TIMING_REFERENCE) LAYOUT=$(HANDOFF_TIMING_REFERENCE_LAYOUT) \
	  scripts/check_handoff_timing.sh slack || status=1; \
	$(HANDOFF_TIMING_CHECK) SKIP="$(HANDOFF_TIMING_PORT_SKIP)" TOLERANCE=$(HANDOFF_TIMING_PORT_TOLERANCE) \
	  scripts/check_handoff_timing.sh ports || status=1; \
	exit $$status
