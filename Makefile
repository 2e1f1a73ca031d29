PROJECT_ROOT := $(CURDIR)
include tools/tools.mk
.DEFAULT_GOAL := all

BUILD := $(PROJECT_ROOT)/build
RTL_DIR := $(PROJECT_ROOT)/rtl
LEVELS := acq_group acq_group_175

GROUP_RTL ?= $(RTL_DIR)/acq_pkg.sv $(RTL_DIR)/group_pkg.sv $(RTL_DIR)/acq_group.sv
RTL_FILES = $(wildcard $(RTL_DIR)/*.sv)

# the top's synthesis and layout targets (engine-synth, engine-floorplan, engine-place), and the patched copy of
# the sources that the top and the speed grade are built from (eco-source), ahead of the rules that name their files
-include flow/acq_engine/engine.mk
-include eco/eco.mk

.PHONY: all synth group-synth group-floorplan group-place group-route group-final group-image group-routed-image group-views group-check \
  clean-group clean-engine

all: group-place

synth: group-synth engine-synth

# synthesis, one netlist per level
# Synthesis runs in synth/run; the netlist above it is replaced only when it differs, and synthesis is
# deterministic, so a change to RTL that the level doesn't use leaves its layout as it is.
$(BUILD)/acq_group/synth/acq_group.v: $(RTL_FILES) $(GROUP_RTL) constraints/acq_group.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(dir $@)run
	RTL_DIR=$(RTL_DIR) RESETS=rst_core_n $(SYNTH_CMD) acq_group $(dir $@)run constraints/acq_group.sdc $(GROUP_RTL) \
	  > $(dir $@)run/synth.log 2>&1 || (tail -20 $(dir $@)run/synth.log; exit 1)
	grep -E "FLOW-040|Chip area" $(dir $@)run/synth.log
	cmp -s $(dir $@)run/acq_group.v $@ || cp $(dir $@)run/acq_group.v $@
	touch $@

group-synth: $(BUILD)/acq_group/synth/acq_group.v

# continuous integration: every step runs, and the last line counts them
# Steps run one at a time, so the sign-off jobs and the flow's threads stay within a share of the machine.
CI_STEPS ?= function-group function-engine group-final group-check check-flow-group early-group \
  equiv-group engine-final engine-check check-flow-engine early-engine frozen-engine equiv-engine \
  check-xprop check-scan-group-final check-scan-engine-final check-bist-final check-bist-read-group check-bist-read-engine \
  check-gate-enable-group check-gate-enable-engine
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-steps function-group function-engine early-group early-engine engine-check check-flow-group check-flow-engine \
  equiv-group equiv-engine
ci:
	scripts/ci.sh $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

function-group:
	signoff run signoff/acq_group.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_group

# the top's RTL and bench are the patched copy's
function-engine: eco-source
	signoff run signoff/acq_engine.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_engine

early-group: $(BUILD)/acq_group/placed.def
	signoff run signoff/acq_group.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early_group

early-engine: eco-source
	signoff run signoff/acq_engine.toml -j $(SIGNOFF_JOBS) --early $(ENGINE_RESULTS)/3_place.def --out $(BUILD)/signoff/early_engine

# sign-off's comparison of the top's ports, pins and outline with release 1.1's, alone
.PHONY: frozen-engine
frozen-engine: release-1-1-reference
	signoff run signoff/acq_engine.toml -j $(SIGNOFF_JOBS) --only frozen --out $(BUILD)/signoff/frozen_engine

# the top's placed DEF against its floorplan and scan targets
engine-check:
	python3 scripts/check_engine_floorplan.py --def $(ENGINE_RESULTS)/3_place.def --config flow/acq_engine/config.mk \
	  --lef $(TECH_LEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PARTITION_LEF)

# the routed database of each level: router violations, slack at each corner alone, constraints, macros, supply, wires
# corner_slack: results folder, SDC, corner, Liberty files, log folder
corner_slack = LIBS="$(4)" ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef SDC=$(2) MODE=flow CORNER=$(3) \
	  $(PNR_CMD) scripts/corner_slack.tcl > $(5)/corner_$(3).log 2>&1 || (tail -20 $(5)/corner_$(3).log; exit 1)
check-flow-group:
	LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" ODB=$(acq_group_RESULTS)/5_route.odb SDC=constraints/acq_group.sdc MODE=flow \
	  $(PNR_CMD) scripts/route_check.tcl > $(BUILD)/acq_group/route_check.log 2>&1 || (tail -20 $(BUILD)/acq_group/route_check.log; exit 1)
	$(call corner_slack,$(acq_group_RESULTS),constraints/acq_group.sdc,slow,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB),$(BUILD)/acq_group)
	$(call corner_slack,$(acq_group_RESULTS),constraints/acq_group.sdc,fast,$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB),$(BUILD)/acq_group)
	python3 scripts/check_flow.py --level group --logs $(BUILD)/acq_group/logs/ihp-sg13g2/acq_group/base \
	  --reports $(BUILD)/acq_group/reports/ihp-sg13g2/acq_group/base --route-check $(BUILD)/acq_group/route_check.log \
	  --corner $(BUILD)/acq_group/corner_slow.log --corner $(BUILD)/acq_group/corner_fast.log

check-flow-engine:
	LIBS="$(STDCELL_SLOW_LIB) $(PARTITION_SLOW_LIB)" ODB=$(ENGINE_RESULTS)/5_route.odb SDC=$(ENGINE_SDC) MODE=flow \
	  $(PNR_CMD) scripts/route_check.tcl > $(ENGINE_BUILD)/route_check.log 2>&1 || (tail -20 $(ENGINE_BUILD)/route_check.log; exit 1)
	$(call corner_slack,$(ENGINE_RESULTS),$(ENGINE_SDC),slow,$(STDCELL_SLOW_LIB) $(PARTITION_SLOW_LIB),$(ENGINE_BUILD))
	$(call corner_slack,$(ENGINE_RESULTS),$(ENGINE_SDC),fast,$(STDCELL_FAST_LIB) $(PARTITION_FAST_LIB),$(ENGINE_BUILD))
	python3 scripts/check_flow.py --level engine --logs $(ENGINE_BUILD)/logs/ihp-sg13g2/acq_engine/base \
	  --reports $(ENGINE_BUILD)/reports/ihp-sg13g2/acq_engine/base --route-check $(ENGINE_BUILD)/route_check.log \
	  --corner $(ENGINE_BUILD)/corner_slow.log --corner $(ENGINE_BUILD)/corner_fast.log

# equivalence of each level's last netlist, written from its final database, to the RTL, with scan held off
EQUIV_BUDGET ?= 1800
EQUIV_THREADS ?= 4

equiv-group: $(BUILD)/verif/netlist/acq_group_6_final.v
	TOP=acq_group WORK=$(BUILD)/equiv/acq_group NETLIST=$< STAGES=$(BUILD)/acq_group/synth/run/stages \
	  SOURCES="$(GROUP_RTL)" RTL_DIR=$(RTL_DIR) LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" CLOCKS=clk_core \
	  SCAN_EN=test_scan_en SCAN_OUT=test_scan_out BUDGET=$(EQUIV_BUDGET) THREADS=$(EQUIV_THREADS) $(EQUIV_CMD)

# the top's final netlist is compared with the patched RTL that it is synthesized from
equiv-engine: $(BUILD)/verif/netlist/acq_engine_6_final.v $(ENGINE_SYNTH_NETLIST)
	TOP=acq_engine WORK=$(BUILD)/equiv/acq_engine NETLIST=$< STAGES=$(dir $(ENGINE_SYNTH_NETLIST))run/stages \
	  SOURCES="$(addprefix $(ECO_SOURCE)/rtl/,acq_pkg.sv group_pkg.sv acq_engine.sv)" RTL_DIR=$(ECO_SOURCE)/rtl \
	  LIBS="$(STDCELL_SLOW_LIB)" BLACKBOXES=acq_group \
	  CLOCKS="clk_core clk_pkt clk_tap" SCAN_EN=test_scan_en SCAN_OUT=test_scan_out BUDGET=$(EQUIV_BUDGET) \
	  THREADS=$(EQUIV_THREADS) $(EQUIV_CMD)


# hand-off views of acq_engine for chip integration, and their checks, in build/handoff
HANDOFF := $(BUILD)/handoff
-include flow/handoff/physical.mk
-include flow/handoff/timing.mk

# layout, through the flow's stages, each saved under build/LEVEL/results
# The flow would synthesize again on every call, so its netlist and constraints are handed over here and marked
# old (-o); a new netlist or SDC removes 1_synth.odb, and a changed hook removes the database of its stage, so
# make restarts from the first stage that changed.
define layout
$(1)_RESULTS := $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
$(1)_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
	$$(if $$(wildcard flow/$(1)/fill.json),FILL_CONFIG=$(PROJECT_ROOT)/flow/$(1)/fill.json) \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

$$($(1)_RESULTS)/1_2_yosys.v: $(BUILD)/$(1)/synth/$(1).v
	mkdir -p $$(dir $$@)
	cmp -s $$< $$@ || (cp $$< $$@ && rm -f $$($(1)_RESULTS)/1_synth.odb)
	touch $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: constraints/$(1).sdc
	mkdir -p $$(dir $$@)
	cmp -s $$< $$@ || (cp $$< $$@ && rm -f $$($(1)_RESULTS)/1_synth.odb)
	touch $$@

.PHONY: $(1)-handover $(1)-stale
$(1)-handover: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc

$(1)-stale: $(1)-handover
	@stale() { odb=$$($(1)_RESULTS)/$$$$1.odb; shift; \
	  if [ -f $$$$odb ] && [ -n "$$$$(find "$$$$@" -newer $$$$odb)" ]; then echo "stale: $$$$odb"; rm -f $$$$odb; fi; }; \
	stale 1_synth flow/$(1)/config.mk flow/outline.mk; \
	stale 2_1_floorplan flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/tracks.tcl flow/$(1)/config.mk flow/outline.mk; \
	stale 2_2_floorplan_macro flow/scripts/macro_place.tcl; \
	stale 2_3_floorplan_tapcell flow/scripts/rows.tcl; \
	stale 2_4_floorplan_pdn flow/scripts/pdn.tcl; \
	stale 3_1_place_gp_skip_io flow/scripts/scan_stitch.tcl; \
	stale 4_1_cts flow/scripts/spares.tcl flow/scripts/cts_repair.tcl flow/scripts/sram_clock.tcl; \
	stale 5_1_grt flow/scripts/global_route_setup.tcl flow/scripts/antennas.tcl; \
	stale 5_2_route flow/scripts/decap.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call layout,$(level))))

group-floorplan: acq_group-stale
	$(acq_group_FLOW) floorplan

group-place: acq_group-stale
	$(acq_group_FLOW) place
	RESULTS_DIR=$(acq_group_RESULTS) LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) -log $(BUILD)/acq_group/place_timing.log flow/scripts/report_place.tcl

# clock tree, global and detailed routing, fill cells
group-route: acq_group-stale
	$(acq_group_FLOW) route

# metal fill, final report and the GDS with the SRAMs merged; signoff reads a DEF written from the database
GROUP_FINAL := $(BUILD)/acq_group/final

$(acq_group_RESULTS)/6_final.odb $(acq_group_RESULTS)/6_final.gds $(acq_group_RESULTS)/6_final.spef &:
	$(acq_group_FLOW) finish

$(GROUP_FINAL)/acq_group.def: $(acq_group_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	RESULTS_DIR=$(acq_group_RESULTS) STAGE=6_final DEF=$@ $(PNR_CMD) flow/scripts/write_def.tcl

$(GROUP_FINAL)/acq_group.gds: $(acq_group_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

group-final: acq_group-stale
	$(acq_group_FLOW) finish
	$(MAKE) $(GROUP_FINAL)/acq_group.def $(GROUP_FINAL)/acq_group.gds group-views

# placed views: DEF for the open viewer and the checks, a picture, the floorplan check
$(BUILD)/acq_group/placed.def: $(acq_group_RESULTS)/3_place.odb
	RESULTS_DIR=$(acq_group_RESULTS) STAGE=3_place DEF=$@ $(PNR_CMD) flow/scripts/write_def.tcl

group-image: $(BUILD)/acq_group/placed.def
	mkdir -p doc/images
	DEF=$< LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)" IMAGE=$(PROJECT_ROOT)/doc/images/acq_group_placed.png \
	  RESOLUTION=1.5 $(VIEW_CMD) flow/scripts/picture.tcl

group-routed-image: $(GROUP_FINAL)/acq_group.def
	mkdir -p doc/images
	DEF=$< LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)" IMAGE=$(PROJECT_ROOT)/doc/images/acq_group_routed.png \
	  RESOLUTION=2.5 WIRES=1 $(VIEW_CMD) flow/scripts/picture.tcl

# the partition's views for the top, one session a corner, from the routed database and its extracted parasitics
GROUP_VIEW_STAGE ?= 6_final
GROUP_VIEWS = $(addprefix $(acq_group_RESULTS)/,acq_group.lef acq_group_slow.lib acq_group_typ.lib acq_group_fast.lib)
STDCELL_TYP_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB ?= $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
group-views: $(GROUP_VIEWS)

$(GROUP_VIEWS) &: $(acq_group_RESULTS)/$(GROUP_VIEW_STAGE).odb constraints/acq_group.sdc flow/scripts/write_views.tcl \
  flow/scripts/abstract_lef.tcl
	RESULTS_DIR=$(acq_group_RESULTS) STAGE=$(GROUP_VIEW_STAGE) SDC=constraints/acq_group.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(wildcard $(acq_group_RESULTS)/$(GROUP_VIEW_STAGE).spef) CORNER=slow LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" LEF=$(acq_group_RESULTS)/acq_group.lef \
	  $(PNR_CMD) -log $(BUILD)/acq_group/views_slow.log flow/scripts/write_views.tcl
	RESULTS_DIR=$(acq_group_RESULTS) STAGE=$(GROUP_VIEW_STAGE) SDC=constraints/acq_group.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(wildcard $(acq_group_RESULTS)/$(GROUP_VIEW_STAGE).spef) CORNER=typ LIBS="$(STDCELL_TYP_LIB) $(SRAM_TYP_LIB)" \
	  $(PNR_CMD) -log $(BUILD)/acq_group/views_typ.log flow/scripts/write_views.tcl
	RESULTS_DIR=$(acq_group_RESULTS) STAGE=$(GROUP_VIEW_STAGE) SDC=constraints/acq_group.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(wildcard $(acq_group_RESULTS)/$(GROUP_VIEW_STAGE).spef) CORNER=fast LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
	  $(PNR_CMD) -log $(BUILD)/acq_group/views_fast.log flow/scripts/write_views.tcl

group-check: $(BUILD)/acq_group/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/acq_group/config.mk \
	  --lef $(TECH_LEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_LEF)

clean-group:
	rm -rf $(BUILD)/acq_group

clean-engine:
	rm -rf $(BUILD)/acq_engine

# own checks: outputs known after reset, scan shift through every chain, memory BIST on gate-level netlists
# Each netlist is written from a saved layout database into build/verif/netlist; the stage is a variable, so the
# same targets run on the placed databases now and on the final ones later (SCAN_STAGE=6_final).
VERIF := $(BUILD)/verif
SCAN_STAGE ?= 3_place
GROUP_DB_DIR := $(BUILD)/acq_group/results/ihp-sg13g2/acq_group/base
ENGINE_DB_DIR := $(BUILD)/acq_engine/results/ihp-sg13g2/acq_engine/base
GATE_MODELS = --model tb/gate_models.v --model $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  --model $(SRAM_DIR)/verilog/$(SRAM_CELL).v
BIST_ENGINE_NETLIST ?= $(BUILD)/acq_engine/synth/acq_engine.v
BIST_GROUP_NETLIST ?= $(BUILD)/acq_group/synth/acq_group.v
BIST_NAME ?= synth

.PHONY: check-xprop check-scan-group check-scan-engine check-bist-netlist

$(VERIF)/netlist/acq_group_%.v: $(GROUP_DB_DIR)/%.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(PNR_CMD) scripts/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

$(VERIF)/netlist/acq_engine_%.v: $(ENGINE_DB_DIR)/%.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(PNR_CMD) scripts/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

check-xprop:
	PDK_ROOT=$(PDK_ROOT) SIM="$(SIM_CMD)" scripts/check_xprop.sh

check-scan-group: $(VERIF)/netlist/acq_group_$(SCAN_STAGE).v
	python3 scripts/scan_check.py --netlist $< --top acq_group --chains 6 --liberty $(STDCELL_SLOW_LIB) $(GATE_MODELS) \
	  --work $(VERIF)/scan/acq_group_$(SCAN_STAGE)

check-scan-engine: $(VERIF)/netlist/acq_engine_$(SCAN_STAGE).v $(VERIF)/netlist/acq_group_$(SCAN_STAGE).v
	python3 scripts/scan_check.py --netlist $(word 1,$^) --netlist $(word 2,$^) --top acq_engine --chains 36 \
	  --liberty $(STDCELL_SLOW_LIB) $(GATE_MODELS) --work $(VERIF)/scan/acq_engine_$(SCAN_STAGE) $(SCAN_HELD_LOW)

check-bist-netlist:
	PDK_ROOT=$(PDK_ROOT) NAME=$(BIST_NAME) NETLISTS="$(BIST_ENGINE_NETLIST) $(BIST_GROUP_NETLIST)" LIBERTY=$(STDCELL_SLOW_LIB) \
	  scripts/check_bist_netlist.sh

# sign-off of the whole design, and the own checks that it runs on the final layouts
# The partition's layout reaches GDS and its views before the top's flow reads them; each step runs even after
# a failure, so that one run lists every miss.
GROUP_SIGNOFF_OUT ?= $(BUILD)/signoff/acq_group
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_RECORD ?=
# SIGNOFF_RELEASE=--release judges both levels by the release bars, with nothing open
SIGNOFF_RELEASE ?=
ENGINE_SIGNOFF_CONFIG ?= signoff/acq_engine.toml
ENGINE_SIGNOFF_OUT ?= $(BUILD)/signoff/acq_engine
# Both products' layouts come first, one after the other; then release 1.1's checks and the speed grade's run
# side by side, each in its own lane (scripts/lanes.sh), the speed grade's steps from grade_175/.
SIGNOFF_LAYOUT_STEPS ?= group-final release-1-1-reference engine-final g175-group-final g175-engine-final
SIGNOFF_STEPS ?= equiv-engine signoff-run-group signoff-run-engine check-xprop check-scan-group-final \
  check-scan-engine-final check-bist-final check-targets-group check-targets-engine check-flat-timing \
  check-bist-read-group check-bist-read-engine check-gate-enable-group check-gate-enable-engine check-antenna-group \
  check-antenna-engine handoff handoff-check

.PHONY: signoff signoff-run-group signoff-run-engine check-scan-group-final check-scan-engine-final check-bist-final \
  check-targets-group check-targets-engine check-flat-timing

signoff:
	LOG_DIR=$(BUILD)/signoff/steps scripts/ci.sh $(SIGNOFF_LAYOUT_STEPS)
	LOG_DIR=$(BUILD)/signoff/steps scripts/lanes.sh "$(SIGNOFF_STEPS)" "$(G175_SIGNOFF_STEPS)"

signoff-run-group:
	signoff run signoff/acq_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(GROUP_SIGNOFF_OUT)

# the top's design description is the patched copy's
signoff-run-engine: eco-source
	signoff run $(ENGINE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(ENGINE_SIGNOFF_OUT)

check-scan-group-final:
	$(MAKE) check-scan-group SCAN_STAGE=6_final

# release 1.1 holds three ports low while test_mode is high, so through every shift
check-scan-engine-final:
	$(MAKE) check-scan-engine SCAN_STAGE=6_final SCAN_HELD_LOW="--held-low trk_load --held-low pkt_rx_ready --held-low pkt_tx_valid"

check-bist-final: $(VERIF)/netlist/acq_engine_6_final.v $(VERIF)/netlist/acq_group_6_final.v
	$(MAKE) check-bist-netlist BIST_NAME=final BIST_ENGINE_NETLIST=$(word 1,$^) BIST_GROUP_NETLIST=$(word 2,$^)

# targets that sign-off does not measure, on the final DEF and GDS
# The partition leaves TopMetal1 and TopMetal2 to the top, whose merged GDS holds every layer of the chip and is
# judged whole. Current density reads sign-off's supply analysis of the last full run, and at the top the
# flow's own analysis where no such run has been made.
PYTHON_EXE ?= python3
DENSITY_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
TARGETS_LEFS = --lef $(TECH_LEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TARGETS_PARTITION_LEF ?= $(PARTITION_LEF)
TARGETS_THREADS ?= 4
TARGETS_SOURCES ?= flow/acq_engine/power_sources.toml

check-targets-group:
	$(PYTHON_EXE) scripts/check_targets.py --level group --def $(GROUP_FINAL)/acq_group.def --gds $(GROUP_FINAL)/acq_group.gds \
	  $(TARGETS_LEFS) --lef $(SRAM_LEF) --density-rules $(DENSITY_RULES) --threads $(TARGETS_THREADS) \
	  --current VDD=$(GROUP_SIGNOFF_OUT)/ir/VDD.current.csv --current VSS=$(GROUP_SIGNOFF_OUT)/ir/VSS.current.csv \
	  --skip-fill "TopMetal1=filled at the top" --skip-fill "TopMetal2=filled at the top"

check-targets-engine:
	$(PYTHON_EXE) scripts/check_targets.py --level engine --def $(ENGINE_FINAL)/acq_engine.def --gds $(ENGINE_FINAL)/acq_engine.gds \
	  $(TARGETS_LEFS) --lef $(TARGETS_PARTITION_LEF) --density-rules $(DENSITY_RULES) --threads $(TARGETS_THREADS) --spares-used-out \
	  --current VDD=$(ENGINE_SIGNOFF_OUT)/ir/VDD.current.csv --current VSS=$(ENGINE_SIGNOFF_OUT)/ir/VSS.current.csv \
	  --current VDD=$(ENGINE_BUILD)/grid/current_VDD.csv --current VSS=$(ENGINE_BUILD)/grid/current_VSS.csv \
	  --sources $(TARGETS_SOURCES)

# flat timing of the top with its four partitions, in every mode at the slow and fast corners
FLAT_TIMING_CMD ?= $(PNR_EXE) -threads 4 -exit

check-flat-timing: $(VERIF)/netlist/acq_group_6_final.v $(VERIF)/netlist/acq_engine_6_final.v
	FLAT_CMD="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/flat GROUP_SIGNOFF=$(GROUP_SIGNOFF_OUT) ENGINE_SIGNOFF=$(ENGINE_SIGNOFF_OUT) \
	  GROUP_FLOW_NETLIST=$(word 1,$^) ENGINE_FLOW_NETLIST=$(word 2,$^) \
	  GROUP_FLOW_SPEF=$(GROUP_DB_DIR)/6_final.spef ENGINE_FLOW_SPEF=$(ENGINE_RESULTS)/6_final.spef \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
	  scripts/flat_timing.sh

# SRAM reads launched from A_BIST_CLK beside those from A_CLK, at both levels
.PHONY: check-bist-read-group check-bist-read-engine
check-bist-read-group: $(VERIF)/netlist/acq_group_6_final.v
	PNR="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/bist_read_group LEVEL=partition SDC=constraints/acq_group.sdc \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" SRAM_COUNT=4 \
	  PARTITION_SIGNOFF=$(GROUP_SIGNOFF_OUT) PARTITION_FLOW_NETLIST=$< PARTITION_FLOW_SPEF=$(GROUP_DB_DIR)/6_final.spef \
	  scripts/bist_read_timing.sh

check-bist-read-engine: $(VERIF)/netlist/acq_group_6_final.v $(VERIF)/netlist/acq_engine_6_final.v
	PNR="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/bist_read_engine LEVEL=top SDC=$(ENGINE_SDC) \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" SRAM_COUNT=16 \
	  PARTITION_SIGNOFF=$(GROUP_SIGNOFF_OUT) PARTITION_FLOW_NETLIST=$(word 1,$^) \
	  PARTITION_FLOW_SPEF=$(GROUP_DB_DIR)/6_final.spef TOP_SIGNOFF=$(ENGINE_SIGNOFF_OUT) \
	  TOP_FLOW_NETLIST=$(word 2,$^) TOP_FLOW_SPEF=$(ENGINE_RESULTS)/6_final.spef scripts/bist_read_timing.sh

# the core reset into the clock gates' test enables, at each gate's clock pin, with recovery beside it
.PHONY: check-gate-enable-group check-gate-enable-engine
check-gate-enable-group: $(VERIF)/netlist/acq_group_6_final.v
	PNR="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/gate_enable_group LEVEL=partition SDC=constraints/acq_group.sdc \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
	  GATE_COUNT=9 RESET_SOURCES=rst_core_n PARTITION_SIGNOFF=$(GROUP_SIGNOFF_OUT) \
	  PARTITION_FLOW_NETLIST=$< PARTITION_FLOW_SPEF=$(GROUP_DB_DIR)/6_final.spef scripts/gate_enable_timing.sh

check-gate-enable-engine: $(VERIF)/netlist/acq_group_6_final.v $(VERIF)/netlist/acq_engine_6_final.v
	PNR="$(FLAT_TIMING_CMD)" WORK=$(VERIF)/gate_enable_engine LEVEL=top SDC=$(ENGINE_SDC) \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
	  GATE_COUNT=38 RESET_SOURCES='u_reset_sync_core.stage2*' PARTITION_SIGNOFF=$(GROUP_SIGNOFF_OUT) \
	  PARTITION_FLOW_NETLIST=$(word 1,$^) PARTITION_FLOW_SPEF=$(GROUP_DB_DIR)/6_final.spef \
	  TOP_SIGNOFF=$(ENGINE_SIGNOFF_OUT) TOP_FLOW_NETLIST=$(word 2,$^) TOP_FLOW_SPEF=$(ENGINE_RESULTS)/6_final.spef \
	  scripts/gate_enable_timing.sh

# the kit's antenna deck made stricter on each level's final GDS: sign-off's antenna check does not see nets that
# cross a partition's edge; about half an hour for the top
ANTENNA_THREADS ?= 4
.PHONY: check-antenna-group check-antenna-engine
check-antenna-group:
	PDK_ROOT=$(PDK_ROOT) scripts/check_antenna_strict.sh $(GROUP_FINAL)/acq_group.gds acq_group $(BUILD)/antenna/acq_group $(ANTENNA_THREADS)

check-antenna-engine:
	PDK_ROOT=$(PDK_ROOT) scripts/check_antenna_strict.sh $(ENGINE_FINAL)/acq_engine.gds acq_engine \
	  $(BUILD)/antenna/acq_engine $(ANTENNA_THREADS)

# release 2.0, the 175 MHz speed grade
include grade_175/grade.mk
