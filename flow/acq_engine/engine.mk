PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ENGINE_BUILD = $(PROJECT_ROOT)/build/acq_engine
ENGINE_CONFIG = $(PROJECT_ROOT)/flow/acq_engine/config.mk
ENGINE_RESULTS = $(ENGINE_BUILD)/results/ihp-sg13g2/acq_engine/base
ENGINE_IMAGES = $(PROJECT_ROOT)/doc/images
# the table of the top's spare groups in the integration notes
ENGINE_SPARE_TABLE ?= $(PROJECT_ROOT)/doc/spares.rst
# the supply taps for sign-off, written by the floorplan
ENGINE_POWER_SOURCES = $(PROJECT_ROOT)/flow/acq_engine/power_sources.toml

# partition views, from the partition's flow
PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/acq_group/results/ihp-sg13g2/acq_group/base
PARTITION_LEF ?= $(PARTITION_RESULTS)/acq_group.lef
PARTITION_SLOW_LIB ?= $(PARTITION_RESULTS)/acq_group_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_RESULTS)/acq_group_fast.lib
PARTITION_TYP_LIB ?= $(wildcard $(PARTITION_RESULTS)/acq_group_typ.lib)

# synthesis of the top, with the partitions as black boxes, from the patched copy (eco-source); other modules
# come from the copy's RTL folder
ENGINE_SOURCE ?= $(PROJECT_ROOT)/build/eco/src
ENGINE_SOURCE_STAMP ?= $(PROJECT_ROOT)/build/eco/source.stamp
ENGINE_RTL ?= $(addprefix $(ENGINE_SOURCE)/rtl/,acq_pkg.sv group_pkg.sv acq_engine.sv)
ENGINE_SDC ?= $(PROJECT_ROOT)/constraints/acq_engine.sdc
ENGINE_SYNTH_NETLIST = $(ENGINE_BUILD)/synth/acq_engine.v
ENGINE_NETLIST ?= $(ENGINE_SYNTH_NETLIST)

# The placer's result depends on its thread count, so the top's runs keep one count whatever the machine has.
ENGINE_THREADS ?= 4
ENGINE_PNR = $(PNR_EXE) -threads $(ENGINE_THREADS) -exit

# the partitions' layout, merged into the top's GDS
PARTITION_GDS ?= $(PROJECT_ROOT)/build/acq_group/final/acq_group.gds

ENGINE_FLOW = $(FLOW_MAKE) NUM_CORES=$(ENGINE_THREADS) DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_BUILD) PROJECT_ROOT=$(PROJECT_ROOT) \
  ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SDC=$(ENGINE_SDC) PARTITION_LEF=$(PARTITION_LEF) \
  PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) PARTITION_TYP_LIB=$(PARTITION_TYP_LIB) \
  PARTITION_GDS=$(PARTITION_GDS) CTS_SKEW_ARGS="$(CTS_SKEW_ARGS)" FILL_CONFIG=$(PROJECT_ROOT)/flow/acq_engine/fill.json -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

ENGINE_VIEW_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PARTITION_LEF)

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-final

engine-synth: $(ENGINE_SYNTH_NETLIST)

$(ENGINE_SYNTH_NETLIST): $(ENGINE_SOURCE_STAMP) $(ENGINE_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)run
	RTL_DIR=$(ENGINE_SOURCE)/rtl RESETS="rst_core_n rst_pkt_n rst_tap_n" BLACKBOXES=acq_group \
	  $(SYNTH_CMD) acq_engine $(dir $@)run $(ENGINE_SDC) $(ENGINE_RTL) > $(dir $@)run/synth.log 2>&1 \
	  || (tail -20 $(dir $@)run/synth.log; exit 1)
	cmp -s $(dir $@)run/acq_engine.v $@ || cp $(dir $@)run/acq_engine.v $@
	touch $@

# The flow starts from the netlist and constraints as given, and -o keeps it from synthesizing again. A new netlist,
# constraint, partition view or hook removes the database of the first stage that reads it, and the flow's own
# dependencies then make every later stage again.
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(ENGINE_SDC)
	mkdir -p $(dir $@)
	cp $(ENGINE_NETLIST) $@
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	rm -f $(ENGINE_RESULTS)/1_synth.odb

ENGINE_HOOKS = $(PROJECT_ROOT)/flow/scripts

.PHONY: engine-stale
engine-stale: $(ENGINE_RESULTS)/1_2_yosys.v $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
	@stale() { odb=$(ENGINE_RESULTS)/$$1.odb; shift; \
	  if [ -f $$odb ] && [ -n "$$(find "$$@" -newer $$odb)" ]; then echo "stale: $$odb"; rm -f $$odb; fi; }; \
	stale 1_synth $(ENGINE_CONFIG) $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB); \
	stale 2_1_floorplan $(ENGINE_HOOKS)/engine_tracks.tcl $(ENGINE_HOOKS)/engine_floorplan.tcl $(ENGINE_HOOKS)/engine_geometry.tcl \
	  $(ENGINE_HOOKS)/engine_scan_swap.tcl $(ENGINE_HOOKS)/engine_spare_group.tcl $(ENGINE_HOOKS)/engine_margin.tcl; \
	stale 2_2_floorplan_macro $(ENGINE_HOOKS)/engine_macros.tcl $(ENGINE_HOOKS)/engine_pins.tcl; \
	stale 2_4_floorplan_pdn $(ENGINE_HOOKS)/engine_pdn.tcl $(ENGINE_HOOKS)/engine_taps.tcl; \
	stale 3_1_place_gp_skip_io $(ENGINE_HOOKS)/engine_scan_stitch.tcl; \
	stale 3_5_place_dp $(ENGINE_HOOKS)/engine_port_buffers.tcl; \
	stale 4_1_cts $(ENGINE_HOOKS)/engine_pre_cts.tcl $(ENGINE_HOOKS)/engine_spares.tcl $(ENGINE_HOOKS)/engine_spare_group.tcl $(ENGINE_HOOKS)/engine_cts_repair.tcl \
	  $(ENGINE_HOOKS)/engine_cts_175.tcl $(ENGINE_HOOKS)/engine_cts_balance.tcl $(ENGINE_HOOKS)/engine_gate_balance.tcl $(ENGINE_HOOKS)/engine_sample_hold.tcl; \
	stale 5_1_grt $(ENGINE_HOOKS)/engine_global_route.tcl $(ENGINE_HOOKS)/engine_antennas.tcl; \
	stale 5_2_route $(ENGINE_HOOKS)/engine_decap.tcl

engine-floorplan: engine-stale
	$(ENGINE_FLOW) floorplan
	cp $(ENGINE_RESULTS)/power_sources.toml $(ENGINE_POWER_SOURCES)
	ODB=$(ENGINE_RESULTS)/2_floorplan.odb DEF=$(ENGINE_RESULTS)/2_floorplan.def $(ENGINE_PNR) $(PROJECT_ROOT)/flow/scripts/engine_def.tcl
	mkdir -p $(ENGINE_IMAGES)
	LEFS="$(ENGINE_VIEW_LEFS)" DEF=$(ENGINE_RESULTS)/2_floorplan.def PNG=$(ENGINE_IMAGES)/acq_engine_floorplan.png \
	  $(VIEW_CMD) $(PROJECT_ROOT)/flow/scripts/engine_image.tcl

engine-place: engine-floorplan
	$(ENGINE_FLOW) place
	ODB=$(ENGINE_RESULTS)/3_place.odb DEF=$(ENGINE_RESULTS)/3_place.def $(ENGINE_PNR) $(PROJECT_ROOT)/flow/scripts/engine_def.tcl
	LEFS="$(ENGINE_VIEW_LEFS)" DEF=$(ENGINE_RESULTS)/3_place.def PNG=$(ENGINE_IMAGES)/acq_engine_placed.png HIDDEN_LAYERS="Metal1 TopMetal2" \
	  $(VIEW_CMD) $(PROJECT_ROOT)/flow/scripts/engine_image.tcl

# clock tree with spare groups and repair after it
engine-cts: engine-place
	$(ENGINE_FLOW) cts

# global routing with antenna protection, decap, detailed routing and fill cells
engine-route: engine-cts
	$(ENGINE_FLOW) route

# metal fill and the GDS with the partitions merged, then Activ fill where no cell stands; sign-off reads a DEF
# written from the final database
ENGINE_FINAL = $(ENGINE_BUILD)/final

engine-final: engine-route
	$(ENGINE_FLOW) finish
	mkdir -p $(ENGINE_FINAL)
	ODB=$(ENGINE_RESULTS)/6_final.odb DEF=$(ENGINE_FINAL)/acq_engine.def $(ENGINE_PNR) $(PROJECT_ROOT)/flow/scripts/engine_def.tcl
	GDS_IN=$(ENGINE_RESULTS)/6_final.gds GDS_OUT=$(ENGINE_FINAL)/acq_engine.gds python3 $(PROJECT_ROOT)/flow/scripts/engine_activ_fill.py
	LEFS="$(ENGINE_VIEW_LEFS)" DEF=$(ENGINE_FINAL)/acq_engine.def PNG=$(ENGINE_IMAGES)/acq_engine_routed.png HIDDEN_LAYERS="TopMetal2" WIDTH=800 \
	  $(VIEW_CMD) $(PROJECT_ROOT)/flow/scripts/engine_image.tcl
	python3 $(PROJECT_ROOT)/scripts/spare_table.py $(ENGINE_FINAL)/acq_engine.def $(ENGINE_SPARE_TABLE)

# supply check on the placed top: current density against 70% of the technology LEF's limits, and static drop
# fed from the taps. The partitions' views carry no power, so each draws its share of the planned 130 mA per
# rail at 1.2 V by its 28,000 of the 135,000 planned cells, 32.4 mW; the top's cells switch at a flat activity.
GRID_PARTITION_MW ?= 32.4
GRID_ACTIVITY ?= 0.1

.PHONY: engine-grid
engine-grid: engine-place
	mkdir -p $(ENGINE_BUILD)/grid
	ODB=$(ENGINE_RESULTS)/3_place.odb SDC=$(ENGINE_RESULTS)/3_place.sdc RESULTS_DIR=$(ENGINE_RESULTS) GRID_DIR=$(ENGINE_BUILD)/grid \
	  LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(STDCELL_SLOW_LIB) $(PARTITION_SLOW_LIB)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) PARTITION_POWER_MW=$(GRID_PARTITION_MW) \
	  GRID_ACTIVITY=$(GRID_ACTIVITY) GRID_VOLTAGE=1.2 GRID_LIMIT_SHARE=0.7 \
	  $(ENGINE_PNR) -log $(ENGINE_BUILD)/grid/grid.log $(PROJECT_ROOT)/flow/scripts/engine_grid.tcl
