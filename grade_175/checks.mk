# The checks write to folders of their own and never beside the layouts, which a later layout run replaces.
G175_CHECKS := $(BUILD)/checks_175
G175_SIGNOFF_DIR ?= $(BUILD)/signoff
G175_GROUP_SIGNOFF ?= $(G175_SIGNOFF_DIR)/acq_group_175
# the top's run is the one that the hand-off slack check reads
G175_ENGINE_SIGNOFF ?= $(G175_SIGNOFF_OUT)
G175_PARTITION_LEF = $(G175_GROUP_RESULTS)/acq_group.lef
G175_PARTITION_SLOW_LIB = $(G175_GROUP_RESULTS)/acq_group_slow.lib
G175_PARTITION_FAST_LIB = $(G175_GROUP_RESULTS)/acq_group_fast.lib
# final netlists, by the rules of the speed grade's scan check
G175_GROUP_NETLIST_FINAL := $(VERIF)/netlist/acq_group_175_6_final.v
G175_ENGINE_NETLIST_FINAL := $(VERIF)/netlist/acq_engine_175_6_final.v

# steps of CI, and of a release run after both levels' layouts
G175_CI_STEPS ?= function-group-175 function-engine-175 group-check-175 check-flow-group-175 early-group-175 \
  equiv-group-175 engine-check-175 check-flow-engine-175 early-engine-175 equiv-engine-175 check-xprop-175 \
  check-scan-group-175 check-scan-engine-175 check-bist-175 check-bench-175 check-gate-enable-group-175 \
  check-gate-enable-engine-175 check-bist-read-group-175 check-bist-read-engine-175
G175_SIGNOFF_STEPS ?= equiv-group-175 equiv-engine-175 signoff-run-group-175 signoff-run-engine-175 check-bist-starts-175 \
  check-xprop-175 check-scan-group-175 check-scan-engine-175 check-bist-175 check-targets-group-175 check-targets-engine-175 \
  check-flat-timing-175 check-gate-enable-group-175 check-gate-enable-engine-175 check-bist-read-group-175 \
  check-bist-read-engine-175 check-drop-175 \
  check-antenna-group-175 check-antenna-engine-175 handoff-175 handoff-check-175

.PHONY: function-group-175 function-engine-175 early-group-175 early-engine-175 group-check-175 engine-check-175 \
  check-flow-group-175 check-flow-engine-175 equiv-group-175 equiv-engine-175 check-scan-group-175 \
  check-scan-engine-175 check-bist-175 check-xprop-175 signoff-run-group-175 signoff-run-engine-175 \
  check-flat-timing-175 check-targets-group-175 check-targets-engine-175 check-antenna-group-175 \
  check-antenna-engine-175

# function, on the speed grade's copy; sign-off runs the bench at the first clock's period, 5.714 ns
function-group-175: g175-source
	signoff run signoff/acq_group_175.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(G175_SIGNOFF_DIR)/function_group_175

function-engine-175: g175-source
	signoff run signoff/acq_engine_175.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(G175_SIGNOFF_DIR)/function_engine_175

# the speed grade's bench: release 1.1's top and runs kept, the new run placed in the pattern copy, mutant 24
# caught, and the new run passing on release 1.1's RTL too
.PHONY: check-bench-175
check-bench-175: g175-source
	SCRATCH=$(BUILD)/bench_175 tests/bench_175/check_bench_175.sh

# placed layouts: constraints and taps, and the floorplan and scan targets
$(G175_CHECKS)/acq_group_175/placed.def: $(G175_GROUP_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	RESULTS_DIR=$(G175_GROUP_RESULTS) STAGE=3_place DEF=$@ $(PNR_CMD) flow/scripts/write_def.tcl

early-group-175: $(G175_CHECKS)/acq_group_175/placed.def
	signoff run signoff/acq_group_175.toml -j $(SIGNOFF_JOBS) --early $< --out $(G175_SIGNOFF_DIR)/early_group_175

early-engine-175:
	signoff run signoff/acq_engine_175.toml -j $(SIGNOFF_JOBS) --early $(G175_ENGINE_RESULTS)/3_place.def \
	  --out $(G175_SIGNOFF_DIR)/early_engine_175

group-check-175: $(G175_CHECKS)/acq_group_175/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/acq_group_175/config.mk \
	  --lef $(TECH_LEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_LEF)

engine-check-175:
	python3 scripts/check_engine_floorplan.py --def $(G175_ENGINE_RESULTS)/3_place.def --config flow/acq_engine_175/config.mk \
	  --lef $(TECH_LEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(G175_PARTITION_LEF)

# routed databases: router violations, slack at each corner alone, constraints, macros, supply, wires
G175_GROUP_LIBS_FAST = $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)
G175_ENGINE_LIBS_SLOW = $(STDCELL_SLOW_LIB) $(G175_PARTITION_SLOW_LIB)
G175_ENGINE_LIBS_FAST = $(STDCELL_FAST_LIB) $(G175_PARTITION_FAST_LIB)

check-flow-group-175:
	mkdir -p $(G175_CHECKS)/acq_group_175
	LIBS="$(G175_GROUP_LIBS_SLOW)" ODB=$(G175_GROUP_RESULTS)/5_route.odb SDC=constraints/acq_group_175.sdc MODE=flow \
	  $(PNR_CMD) scripts/route_check.tcl > $(G175_CHECKS)/acq_group_175/route_check.log 2>&1 \
	  || (tail -20 $(G175_CHECKS)/acq_group_175/route_check.log; exit 1)
	$(call corner_slack,$(G175_GROUP_RESULTS),constraints/acq_group_175.sdc,slow,$(G175_GROUP_LIBS_SLOW),$(G175_CHECKS)/acq_group_175)
	$(call corner_slack,$(G175_GROUP_RESULTS),constraints/acq_group_175.sdc,fast,$(G175_GROUP_LIBS_FAST),$(G175_CHECKS)/acq_group_175)
	python3 scripts/check_flow.py --level group-175 --logs $(BUILD)/acq_group_175/logs/ihp-sg13g2/acq_group_175/base \
	  --reports $(BUILD)/acq_group_175/reports/ihp-sg13g2/acq_group_175/base \
	  --route-check $(G175_CHECKS)/acq_group_175/route_check.log \
	  --corner $(G175_CHECKS)/acq_group_175/corner_slow.log --corner $(G175_CHECKS)/acq_group_175/corner_fast.log

check-flow-engine-175:
	mkdir -p $(G175_CHECKS)/acq_engine_175
	LIBS="$(G175_ENGINE_LIBS_SLOW)" ODB=$(G175_ENGINE_RESULTS)/5_route.odb SDC=$(G175_ENGINE_SDC) MODE=flow \
	  $(PNR_CMD) scripts/route_check.tcl > $(G175_CHECKS)/acq_engine_175/route_check.log 2>&1 \
	  || (tail -20 $(G175_CHECKS)/acq_engine_175/route_check.log; exit 1)
	$(call corner_slack,$(G175_ENGINE_RESULTS),$(G175_ENGINE_SDC),slow,$(G175_ENGINE_LIBS_SLOW),$(G175_CHECKS)/acq_engine_175)
	$(call corner_slack,$(G175_ENGINE_RESULTS),$(G175_ENGINE_SDC),fast,$(G175_ENGINE_LIBS_FAST),$(G175_CHECKS)/acq_engine_175)
	python3 scripts/check_flow.py --level engine-175 --logs $(G175_ENGINE_BUILD)/logs/ihp-sg13g2/acq_engine_175/base \
	  --reports $(G175_ENGINE_BUILD)/reports/ihp-sg13g2/acq_engine_175/base \
	  --route-check $(G175_CHECKS)/acq_engine_175/route_check.log \
	  --corner $(G175_CHECKS)/acq_engine_175/corner_slow.log --corner $(G175_CHECKS)/acq_engine_175/corner_fast.log

# equivalence of each final netlist to the speed grade's RTL, with scan held off and the partitions boxed at the top
equiv-group-175: $(G175_GROUP_NETLIST_FINAL) | $(G175_DESIGN)
	TOP=acq_group WORK=$(BUILD)/equiv/acq_group_175 NETLIST=$< STAGES=$(BUILD)/acq_group_175/synth/run/stages \
	  SOURCES="$(G175_GROUP_RTL)" RTL_DIR=$(G175_SOURCE)/rtl LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" CLOCKS=clk_core \
	  SCAN_EN=test_scan_en SCAN_OUT=test_scan_out BUDGET=$(EQUIV_BUDGET) THREADS=$(EQUIV_THREADS) $(EQUIV_CMD)

equiv-engine-175: $(G175_ENGINE_NETLIST_FINAL) | $(G175_DESIGN)
	TOP=acq_engine WORK=$(BUILD)/equiv/acq_engine_175 NETLIST=$< STAGES=$(G175_ENGINE_BUILD)/synth/run/stages \
	  SOURCES="$(G175_ENGINE_RTL)" RTL_DIR=$(G175_SOURCE)/rtl LIBS="$(STDCELL_SLOW_LIB)" BLACKBOXES=acq_group \
	  CLOCKS="clk_core clk_pkt clk_tap" SCAN_EN=test_scan_en SCAN_OUT=test_scan_out BUDGET=$(EQUIV_BUDGET) \
	  THREADS=$(EQUIV_THREADS) $(EQUIV_CMD)

# scan shift and capture on the final netlists, by the speed grade's scan rules; the top holds its three ports low
check-scan-group-175:
	$(MAKE) --no-print-directory check-scan-g175-group SCAN_STAGE=6_final

check-scan-engine-175:
	$(MAKE) --no-print-directory check-scan-g175-engine SCAN_STAGE=6_final

# memory BIST on both final netlists, with the speed grade's bench at its period
check-bist-175: $(G175_ENGINE_NETLIST_FINAL) $(G175_GROUP_NETLIST_FINAL) | $(G175_DESIGN)
	PDK_ROOT=$(PDK_ROOT) NAME=final_175 DESIGN=$(G175_DESIGN) NETLISTS="$(word 1,$^) $(word 2,$^)" \
	  LIBERTY=$(STDCELL_SLOW_LIB) scripts/check_bist_netlist.sh

# outputs known after reset, on the speed grade's RTL
# The reset bench's core clock is fixed at 6.666 ns, so this runs at the 150 MHz part's clock ratio.
check-xprop-175: | $(G175_DESIGN)
	PDK_ROOT=$(PDK_ROOT) SIM="$(SIM_CMD)" DESIGN=$(G175_DESIGN) OUT=$(VERIF)/xprop_175 scripts/check_xprop.sh

# sign-off of both levels
signoff-run-group-175:
	signoff run signoff/acq_group_175.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(G175_GROUP_SIGNOFF)

signoff-run-engine-175:
	signoff run signoff/acq_engine_175.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(G175_ENGINE_SIGNOFF)

# flat timing of the top with its four partitions at 5.714 ns, held also to both levels' sign-off figures
check-flat-timing-175: $(G175_GROUP_NETLIST_FINAL) $(G175_ENGINE_NETLIST_FINAL)
	FLAT_CMD="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/flat_175 GROUP_SIGNOFF=$(G175_GROUP_SIGNOFF) ENGINE_SIGNOFF=$(G175_ENGINE_SIGNOFF) \
	  GROUP_FLOW_NETLIST=$(word 1,$^) ENGINE_FLOW_NETLIST=$(word 2,$^) \
	  GROUP_FLOW_SPEF=$(G175_GROUP_RESULTS)/6_final.spef ENGINE_FLOW_SPEF=$(G175_ENGINE_RESULTS)/6_final.spef \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
	  SDC=$(G175_ENGINE_SDC) COMPARE_PERIOD=$(G175_PERIOD) scripts/flat_timing.sh

# test=bist on sign-off's gate-level build of the final top, from random starts 1 to 24: each start draws its
# own start state, in which the synchronized core reset may begin low and rise with no falling edge
.PHONY: check-bist-starts-175
check-bist-starts-175:
	GATESIM=$(G175_ENGINE_SIGNOFF)/gatesim/final STARTS=24 OUT=$(VERIF)/bist_starts_175 tests/gatesim/bist_starts.sh

# The core reset into the clock gates' test enables, each gate's setup and hold at its own clock pin in func and
# mbist at both corners, with the recovery slack beside it: the partition alone against its own budget, and
# the top flat with its four partitions. Netlists and parasitics from the last sign-off run of each level.
.PHONY: check-gate-enable-group-175 check-gate-enable-engine-175
check-gate-enable-group-175: $(G175_GROUP_NETLIST_FINAL)
	PNR="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/gate_enable_group_175 LEVEL=partition SDC=constraints/acq_group_175.sdc \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
	  GATE_COUNT=9 RESET_SOURCES=rst_core_n PARTITION_SIGNOFF=$(G175_GROUP_SIGNOFF) \
	  PARTITION_FLOW_NETLIST=$< PARTITION_FLOW_SPEF=$(G175_GROUP_RESULTS)/6_final.spef scripts/gate_enable_timing.sh

check-gate-enable-engine-175: $(G175_GROUP_NETLIST_FINAL) $(G175_ENGINE_NETLIST_FINAL)
	PNR="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/gate_enable_engine_175 LEVEL=top SDC=$(G175_ENGINE_SDC) \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
	  GATE_COUNT=38 RESET_SOURCES='u_reset_sync_core.stage2*' PARTITION_SIGNOFF=$(G175_GROUP_SIGNOFF) \
	  PARTITION_FLOW_NETLIST=$(word 1,$^) PARTITION_FLOW_SPEF=$(G175_GROUP_RESULTS)/6_final.spef \
	  TOP_SIGNOFF=$(G175_ENGINE_SIGNOFF) TOP_FLOW_NETLIST=$(word 2,$^) TOP_FLOW_SPEF=$(G175_ENGINE_RESULTS)/6_final.spef \
	  scripts/gate_enable_timing.sh

# SRAM reads launched from A_BIST_CLK beside those from A_CLK, at both levels
.PHONY: check-bist-read-group-175 check-bist-read-engine-175
check-bist-read-group-175: $(G175_GROUP_NETLIST_FINAL)
	PNR="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/bist_read_group_175 LEVEL=partition SDC=constraints/acq_group_175.sdc \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" SRAM_COUNT=4 \
	  PARTITION_SIGNOFF=$(G175_GROUP_SIGNOFF) PARTITION_FLOW_NETLIST=$< \
	  PARTITION_FLOW_SPEF=$(G175_GROUP_RESULTS)/6_final.spef scripts/bist_read_timing.sh

check-bist-read-engine-175: $(G175_GROUP_NETLIST_FINAL) $(G175_ENGINE_NETLIST_FINAL)
	PNR="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/bist_read_engine_175 LEVEL=top SDC=$(G175_ENGINE_SDC) \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" SRAM_COUNT=16 \
	  PARTITION_SIGNOFF=$(G175_GROUP_SIGNOFF) PARTITION_FLOW_NETLIST=$(word 1,$^) \
	  PARTITION_FLOW_SPEF=$(G175_GROUP_RESULTS)/6_final.spef TOP_SIGNOFF=$(G175_ENGINE_SIGNOFF) \
	  TOP_FLOW_NETLIST=$(word 2,$^) TOP_FLOW_SPEF=$(G175_ENGINE_RESULTS)/6_final.spef scripts/bist_read_timing.sh

# targets that sign-off does not measure, on the final DEF and GDS; the speed grade uses no spare cell
check-targets-group-175:
	$(PYTHON_EXE) scripts/check_targets.py --level group --def $(G175_GROUP_FINAL)/acq_group.def \
	  --gds $(G175_GROUP_FINAL)/acq_group.gds $(TARGETS_LEFS) --lef $(SRAM_LEF) --density-rules $(DENSITY_RULES) \
	  --threads $(TARGETS_THREADS) \
	  --current VDD=$(G175_GROUP_SIGNOFF)/ir/VDD.current.csv --current VSS=$(G175_GROUP_SIGNOFF)/ir/VSS.current.csv \
	  --skip-fill "TopMetal1=filled at the top" --skip-fill "TopMetal2=filled at the top"

check-targets-engine-175:
	$(PYTHON_EXE) scripts/check_targets.py --level engine --def $(G175_ENGINE_FINAL)/acq_engine.def \
	  --gds $(G175_ENGINE_FINAL)/acq_engine.gds $(TARGETS_LEFS) --lef $(G175_PARTITION_LEF) --density-rules $(DENSITY_RULES) \
	  --threads $(TARGETS_THREADS) \
	  --current VDD=$(G175_ENGINE_SIGNOFF)/ir/VDD.current.csv --current VSS=$(G175_ENGINE_SIGNOFF)/ir/VSS.current.csv \
	  --current VDD=$(G175_ENGINE_BUILD)/grid/current_VDD.csv --current VSS=$(G175_ENGINE_BUILD)/grid/current_VSS.csv \
	  --sources $(G175_ENGINE_BUILD)/power_sources.toml

# the stricter antenna deck on each level's final GDS
check-antenna-group-175:
	PDK_ROOT=$(PDK_ROOT) scripts/check_antenna_strict.sh $(G175_GROUP_FINAL)/acq_group.gds acq_group \
	  $(BUILD)/antenna/acq_group_175 $(ANTENNA_THREADS)

check-antenna-engine-175:
	PDK_ROOT=$(PDK_ROOT) scripts/check_antenna_strict.sh $(G175_ENGINE_FINAL)/acq_engine.gds acq_engine \
	  $(BUILD)/antenna/acq_engine_175 $(ANTENNA_THREADS)

# the block's static drop at 1.25 times the draw: the top's and the partition's drops of their sign-off runs
# added and scaled, against the specification's 2%
.PHONY: check-drop-175
check-drop-175:
	python3 scripts/check_drop.py --top $(G175_ENGINE_SIGNOFF)/report.json --partition $(G175_GROUP_SIGNOFF)/report.json \
	  --scale 1.25 --limit-pct 2.0
