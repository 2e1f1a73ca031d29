# Release 1.1's metal ECO on release 1.0's routed top: test_mode holds trk_load, pkt_rx_ready and pkt_tx_valid
# low through spare cells, in Metal1 to Metal3. The build does not include these rules, since they start from
# release 1.0's layout, which the flow rebuilds only from release 1.0's RTL. They run as part of eco/eco.mk at
# commit f3e6413, with the sign-off configuration eco/acq_engine_eco.toml in signoff/.
ECO_RESULTS := $(ENGINE_BUILD)/results/ihp-sg13g2/acq_engine/eco
ECO_LOGS := $(ENGINE_BUILD)/logs/ihp-sg13g2/acq_engine/eco
ECO_WORK := $(ENGINE_BUILD)/eco_work
ECO_FINAL := $(ENGINE_BUILD)/eco
ECO_SYNTH_NETLIST := $(ECO)/synth/acq_engine.v

# release 1.0's files from run release_1_0_2, which the rebuilt base must match: SHA-256 of the top's final DEF
# and of the partition's DEF and views, and of both GDS files with the times of writing set to zero
RELEASE_1_0_SUMS := eco/release_1_0.sha256
RELEASE_1_0_GDS_SUMS := eco/release_1_0_gds.sha256

# the specification's reach from any cell to a free spare group, in um along x plus y
ECO_SPARE_REACH := 150

# layers that the ECO may change, and those it routes on
ECO_LAYERS := Metal1 Metal2 Metal3
ECO_ROUTING_LAYERS := Metal2 Metal3

ECO_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PARTITION_LEF)
ECO_PNR = $(PNR_EXE) -threads $(ENGINE_THREADS) -exit

.PHONY: eco-synth engine-eco engine-eco-base

# the patched RTL's top, synthesized as the top of release 1.0 is
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO)/design.json $(ENGINE_SDC)
	mkdir -p $(dir $@)
	RTL_DIR=$(ECO_SOURCE)/rtl RESETS="rst_core_n rst_pkt_n rst_tap_n" BLACKBOXES=acq_group \
	  $(SYNTH_CMD) acq_engine $(dir $@) $(ENGINE_SDC) $(addprefix $(ECO_SOURCE)/rtl/,acq_pkg.sv group_pkg.sv acq_engine.sv) \
	  > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)

# release 1.0's layout first, shown to be that release's by its checksum
engine-eco-base:
	@test -f $(ENGINE_FINAL)/acq_engine.def || (echo "engine-eco: release 1.0's layout is missing, make engine-final first"; exit 1)
	sha256sum -c $(RELEASE_1_0_SUMS)
	python3 scripts/gds_content_hash.py --check $(RELEASE_1_0_GDS_SUMS)

# the edit on spare cells, the changed nets routed with every other wire held, and the fill beside them taken out
$(ECO_RESULTS)/6_1_fill.odb: $(ENGINE_RESULTS)/6_final.odb eco/edit.tcl eco/route.tcl eco/splice.py eco/finish.tcl | engine-eco-base
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_LOGS)
	BASE_ODB=$< ECO_LAYERS="$(ECO_LAYERS)" ECO_ROUTING_LAYERS="$(ECO_ROUTING_LAYERS)" SPARE_REACH=$(ECO_SPARE_REACH) \
	  ECO_RECORD=$(ECO_WORK)/cells.tsv \
	  ECO_NETS=$(ECO_WORK)/nets.tsv ECO_ODB=$(ECO_WORK)/edit.odb ECO_DEF=$(ECO_WORK)/edit.def \
	  $(ECO_PNR) -log $(ECO_LOGS)/6_eco_edit.log eco/edit.tcl > /dev/null
	LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_WORK)/edit.def ECO_NETS=$(ECO_WORK)/nets.tsv \
	  ECO_LAYERS=$(firstword $(ECO_ROUTING_LAYERS))-$(lastword $(ECO_ROUTING_LAYERS)) ECO_DRC=$(ECO_WORK)/route_drc.rpt \
	  ROUTED_DEF=$(ECO_WORK)/routed.def $(ECO_PNR) -log $(ECO_LOGS)/6_eco_route.log eco/route.tcl > /dev/null
	python3 eco/splice.py --edited $(ECO_WORK)/edit.def --routed $(ECO_WORK)/routed.def --nets $(ECO_WORK)/nets.tsv \
	  --out $(ECO_WORK)/spliced.def
	LEFS="$(ECO_LEFS)" SPLICED_DEF=$(ECO_WORK)/spliced.def ECO_NETS=$(ECO_WORK)/nets.tsv ECO_DRC=$(ECO_WORK)/final_drc.rpt \
	  ECO_ODB=$(ECO_WORK)/6_1_fill.odb $(ECO_PNR) -log $(ECO_LOGS)/6_eco_finish.log eco/finish.tcl > /dev/null
	grep -E "FLW-09(60|61|62)" $(ECO_LOGS)/6_eco_edit.log $(ECO_LOGS)/6_eco_route.log $(ECO_LOGS)/6_eco_finish.log
	test "$$(grep -c violation $(ECO_WORK)/final_drc.rpt)" = 0
	cp $(ENGINE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_WORK)/6_1_fill.odb $@

# the flow's final report, extraction and GDS merge of the patched database, then Activ fill as in release 1.0
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ENGINE_FLOW) FLOW_VARIANT=eco do-6_report do-gds

engine-eco: $(ECO_FINAL)/acq_engine.def $(ECO_FINAL)/acq_engine.gds

# the final DEF, and a picture of each port's new wires over the cells
$(ECO_FINAL)/acq_engine.def: $(ECO_RESULTS)/6_final.odb eco/picture.tcl eco/picture_areas.py
	mkdir -p $(dir $@)
	ODB=$< DEF=$@ $(ENGINE_PNR) $(PROJECT_ROOT)/flow/scripts/engine_def.tcl
	python3 eco/picture_areas.py --def $@ --record $(ECO_WORK)/cells.tsv > $(ECO_WORK)/picture_areas.txt
	LEFS="$(ECO_LEFS)" DEF=$@ ECO_RECORD=$(ECO_WORK)/cells.tsv AREAS=$(ECO_WORK)/picture_areas.txt IMAGES=$(ENGINE_IMAGES) \
	  $(VIEW_CMD) eco/picture.tcl > $(ECO_WORK)/picture.log 2>&1 || (tail -20 $(ECO_WORK)/picture.log; exit 1)
	LEFS="$(ENGINE_VIEW_LEFS)" DEF=$@ PNG=$(ENGINE_IMAGES)/acq_engine_routed.png HIDDEN_LAYERS="TopMetal2" WIDTH=800 \
	  $(VIEW_CMD) $(PROJECT_ROOT)/flow/scripts/engine_image.tcl
	python3 scripts/spare_table.py $@ doc/spares.rst

$(ECO_FINAL)/acq_engine.gds: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	GDS_IN=$(ECO_RESULTS)/6_final.gds GDS_OUT=$@ python3 $(PROJECT_ROOT)/flow/scripts/engine_activ_fill.py

# the ECO's database as the routed databases are checked: the router's check of the whole layout, constraints,
# placement, macros, supply, unrouted nets, and slack at each corner alone
.PHONY: check-flow-eco
check-flow-eco:
	LIBS="$(STDCELL_SLOW_LIB) $(PARTITION_SLOW_LIB)" ODB=$(ECO_RESULTS)/6_final.odb SDC=$(ENGINE_SDC) MODE=flow \
	  $(PNR_CMD) scripts/route_check.tcl > $(ECO_WORK)/route_check.log 2>&1 || (tail -20 $(ECO_WORK)/route_check.log; exit 1)
	$(call corner_slack,$(ECO_RESULTS),$(ENGINE_SDC),slow,$(STDCELL_SLOW_LIB) $(PARTITION_SLOW_LIB),$(ECO_WORK))
	$(call corner_slack,$(ECO_RESULTS),$(ENGINE_SDC),fast,$(STDCELL_FAST_LIB) $(PARTITION_FAST_LIB),$(ECO_WORK))
	python3 scripts/check_flow.py --level eco --logs $(ECO_LOGS) --reports $(ENGINE_BUILD)/reports/ihp-sg13g2/acq_engine/eco \
	  --drc-report $(ECO_WORK)/final_drc.rpt --route-check $(ECO_WORK)/route_check.log \
	  --corner $(ECO_WORK)/corner_slow.log --corner $(ECO_WORK)/corner_fast.log

# sign-off's comparison of the ECO's layout with release 1.0's, alone
.PHONY: frozen-eco
frozen-eco: $(ECO_FINAL)/acq_engine.def
	signoff run eco/acq_engine_eco.toml -j $(SIGNOFF_JOBS) --only frozen --out $(BUILD)/signoff/frozen_eco

# the masks that the ECO changed: release 1.0's GDS and the ECO's, layer by layer; Metal1's mask is unchanged,
# since the new Via1 enclosures lie inside the cells' pins, and fill is drawn on the metal masks
ECO_CHANGED_LAYERS ?= 10/0,10/22,19/0,29/0,30/0,30/22
.PHONY: check-eco-masks
check-eco-masks:
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(ENGINE_FINAL)/acq_engine.gds $(ECO_FINAL)/acq_engine.gds --threads 4 \
	  --expect-changed $(ECO_CHANGED_LAYERS)
