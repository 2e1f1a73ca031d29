# Release 2.0: the 175 MHz speed grade. Its RTL is the 150 MHz product's patched copy with the modules in
# grade_175/rtl in place of its own; the bench is the 150 MHz product's, with the speed grade's run added. Both levels are laid out again on the
# 150 MHz part's floorplan, outline and pins, in build/acq_group_175 and build/acq_engine_175.
G175 := $(BUILD)/grade_175
G175_SOURCE := $(G175)/src
G175_MODULES := $(wildcard $(PROJECT_ROOT)/grade_175/rtl/*.sv)
G175_PERIOD := 5.714
G175_DESIGN := $(G175)/design.json
G175_GROUP_DESIGN := $(G175)/acq_group.json
# the speed grade's bench: release 1.1's bench with the class and top in grade_175/tb, which add one run, and
# the runs at the TAP and packet ports (tb_ports) on that class
G175_BENCH_TOP := acq_engine_175_ports_tb
G175_BENCH_FILES := grade_175/tb/acq_bench_175_pkg.sv grade_175/tb/acq_engine_175_tb.sv tb_ports/acq_bench_ports_pkg.sv \
  tb_ports/acq_engine_175_ports_tb.sv
# the bench takes twelve runs at most, so the port runs follow the speed grade's own run in its simulation
G175_BENCH_RUN := +test=reset_pulse_copy +then_ports

# the copy, and the design descriptions of both levels; the bench files must be release 1.1's, byte for byte
.PHONY: g175-source
g175-source: $(G175_DESIGN)

$(G175)/source.stamp: $(ECO)/source.stamp $(G175_MODULES)
	rm -rf $(G175_SOURCE)
	mkdir -p $(G175_SOURCE)
	cp -r $(ECO_SOURCE)/. $(G175_SOURCE)/
	$(if $(G175_MODULES),cp $(G175_MODULES) $(G175_SOURCE)/rtl/)
	cd $(ECO_SOURCE) && find tb model -type f | sort | xargs sha256sum > $(G175)/bench.sha256
	cd $(G175_SOURCE) && sha256sum --quiet -c $(G175)/bench.sha256
	@echo "bench files equal to release 1.1's: $$(wc -l < $(G175)/bench.sha256)"
	touch $@

$(G175_DESIGN) $(G175_GROUP_DESIGN) &: $(G175)/source.stamp designs/acq_group.json grade_175/design_json.py $(G175_BENCH_FILES)
	python3 grade_175/design_json.py --top $(G175_SOURCE)/design.json --partition designs/acq_group.json \
	  --prefix $(patsubst $(PROJECT_ROOT)/%,%,$(G175_SOURCE)) --period $(G175_PERIOD) --bench-top $(G175_BENCH_TOP) \
	  $(addprefix --bench-file ,$(G175_BENCH_FILES)) --bench-run "$(G175_BENCH_RUN)" \
	  --out-top $(G175_DESIGN) --out-partition $(G175_GROUP_DESIGN)

# synthesis of both levels from the copy
G175_GROUP_RTL = $(addprefix $(G175_SOURCE)/rtl/,acq_pkg.sv group_pkg.sv acq_group.sv)
G175_ENGINE_RTL = $(addprefix $(G175_SOURCE)/rtl/,acq_pkg.sv group_pkg.sv acq_engine.sv)
G175_GROUP_NETLIST := $(BUILD)/acq_group_175/synth/acq_group_175.v
G175_ENGINE_SDC := $(PROJECT_ROOT)/constraints/acq_engine_175.sdc

.PHONY: g175-synth g175-group-synth g175-engine-synth
g175-synth: g175-group-synth g175-engine-synth
g175-group-synth: $(G175_GROUP_NETLIST)

$(G175_GROUP_NETLIST): $(G175)/source.stamp constraints/acq_group_175.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(dir $@)run
	RTL_DIR=$(G175_SOURCE)/rtl RESETS=rst_core_n $(SYNTH_CMD) acq_group $(dir $@)run constraints/acq_group_175.sdc $(G175_GROUP_RTL) \
	  > $(dir $@)run/synth.log 2>&1 || (tail -20 $(dir $@)run/synth.log; exit 1)
	grep -E "FLOW-040|Chip area" $(dir $@)run/synth.log
	cmp -s $(dir $@)run/acq_group.v $@ || cp $(dir $@)run/acq_group.v $@
	touch $@

# partition layout, through the stages of the layout rule above
G175_GROUP_RESULTS = $(acq_group_175_RESULTS)
G175_GROUP_FINAL := $(BUILD)/acq_group_175/final
G175_GROUP_LIBS_SLOW = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)

.PHONY: g175-group-stale g175-group-place g175-group-route g175-group-final g175-group-views g175-group-check
g175-group-stale: acq_group_175-stale
	@stale() { odb=$(G175_GROUP_RESULTS)/$$1.odb; shift; \
	  if [ -f $$odb ] && [ -n "$$(find "$$@" -newer $$odb)" ]; then echo "stale: $$odb"; rm -f $$odb; fi; }; \
	stale 1_synth flow/acq_group_175/config.mk; \
	stale 3_3_place_gp flow/scripts/reset_tree.tcl

g175-group-place: g175-group-stale
	$(acq_group_175_FLOW) place
	RESULTS_DIR=$(G175_GROUP_RESULTS) LIBS="$(G175_GROUP_LIBS_SLOW)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) -log $(BUILD)/acq_group_175/place_timing.log flow/scripts/report_place.tcl

g175-group-route: g175-group-stale
	$(acq_group_175_FLOW) route

$(G175_GROUP_RESULTS)/6_final.odb $(G175_GROUP_RESULTS)/6_final.gds $(G175_GROUP_RESULTS)/6_final.spef &:
	$(acq_group_175_FLOW) finish

$(G175_GROUP_FINAL)/acq_group.def: $(G175_GROUP_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	RESULTS_DIR=$(G175_GROUP_RESULTS) STAGE=6_final DEF=$@ $(PNR_CMD) flow/scripts/write_def.tcl

$(G175_GROUP_FINAL)/acq_group.gds: $(G175_GROUP_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

g175-group-final: g175-group-stale
	$(acq_group_175_FLOW) finish
	$(MAKE) $(G175_GROUP_FINAL)/acq_group.def $(G175_GROUP_FINAL)/acq_group.gds g175-group-views

$(BUILD)/acq_group_175/placed.def: $(G175_GROUP_RESULTS)/3_place.odb
	RESULTS_DIR=$(G175_GROUP_RESULTS) STAGE=3_place DEF=$@ $(PNR_CMD) flow/scripts/write_def.tcl

g175-group-check: $(BUILD)/acq_group_175/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/acq_group_175/config.mk \
	  --lef $(TECH_LEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_LEF)

# the partition's views for the top, one session a corner
G175_GROUP_VIEWS = $(addprefix $(G175_GROUP_RESULTS)/,acq_group.lef acq_group_slow.lib acq_group_typ.lib acq_group_fast.lib)
g175-group-views: $(G175_GROUP_VIEWS)

define g175_group_view
	RESULTS_DIR=$(G175_GROUP_RESULTS) STAGE=6_final SDC=constraints/acq_group_175.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(G175_GROUP_RESULTS)/6_final.spef CORNER=$(1) LIBS="$(2)" $(3) \
	  $(PNR_CMD) -log $(BUILD)/acq_group_175/views_$(1).log flow/scripts/write_views.tcl
endef

$(G175_GROUP_VIEWS) &: $(G175_GROUP_RESULTS)/6_final.odb constraints/acq_group_175.sdc flow/scripts/write_views.tcl \
  flow/scripts/abstract_lef.tcl
	$(call g175_group_view,slow,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB),LEF=$(G175_GROUP_RESULTS)/acq_group.lef)
	$(call g175_group_view,typ,$(STDCELL_TYP_LIB) $(SRAM_TYP_LIB),)
	$(call g175_group_view,fast,$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB),)

# the top, by the top's own make rules with the speed grade's netlist, constraints, partition views and folders
G175_ENGINE_BUILD := $(BUILD)/acq_engine_175
G175_ENGINE_NETLIST := $(G175_ENGINE_BUILD)/synth/acq_engine_175.v
G175_ENGINE_RESULTS := $(G175_ENGINE_BUILD)/results/ihp-sg13g2/acq_engine_175/base
G175_ENGINE_FINAL := $(G175_ENGINE_BUILD)/final
G175_ENGINE_VARS = ENGINE_BUILD=$(G175_ENGINE_BUILD) ENGINE_CONFIG=$(PROJECT_ROOT)/flow/acq_engine_175/config.mk \
  ENGINE_RESULTS=$(G175_ENGINE_RESULTS) ENGINE_NETLIST=$(G175_ENGINE_NETLIST) ENGINE_SDC=$(G175_ENGINE_SDC) \
  PARTITION_RESULTS=$(G175_GROUP_RESULTS) PARTITION_GDS=$(G175_GROUP_FINAL)/acq_group.gds \
  ENGINE_IMAGES=$(G175_ENGINE_BUILD)/images ENGINE_POWER_SOURCES=$(G175_ENGINE_BUILD)/power_sources.toml \
  ENGINE_SPARE_TABLE=$(G175_ENGINE_BUILD)/spares.rst

g175-engine-synth: $(G175_ENGINE_NETLIST)

$(G175_ENGINE_NETLIST): $(G175)/source.stamp $(G175_ENGINE_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(dir $@)run
	RTL_DIR=$(G175_SOURCE)/rtl RESETS="rst_core_n rst_pkt_n rst_tap_n" BLACKBOXES=acq_group \
	  $(SYNTH_CMD) acq_engine $(dir $@)run $(G175_ENGINE_SDC) $(G175_ENGINE_RTL) > $(dir $@)run/synth.log 2>&1 \
	  || (tail -20 $(dir $@)run/synth.log; exit 1)
	cmp -s $(dir $@)run/acq_engine.v $@ || cp $(dir $@)run/acq_engine.v $@
	touch $@

.PHONY: g175-engine-place g175-engine-cts g175-engine-route g175-engine-final
g175-engine-place g175-engine-cts g175-engine-route g175-engine-final: g175-engine-%: $(G175_ENGINE_NETLIST)
	$(MAKE) --no-print-directory engine-$* $(G175_ENGINE_VARS)

# scan shift and capture of the speed grade's netlists, with every SRAM idle and its A_BIST_EN constant while
# test_mode is high; the project's SRAM model takes the place of the kit's, so that its errors are seen
G175_SCAN_ROUNDS ?= 32
G175_SCAN_OPTIONS = --capture $(G175_SCAN_ROUNDS) --sram-model tb/sram_model.sv

$(VERIF)/netlist/acq_group_175_%.v: $(G175_GROUP_RESULTS)/%.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(PNR_CMD) scripts/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

$(VERIF)/netlist/acq_engine_175_%.v: $(G175_ENGINE_RESULTS)/%.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(PNR_CMD) scripts/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

.PHONY: check-scan-g175-group check-scan-g175-engine
check-scan-g175-group: $(VERIF)/netlist/acq_group_175_$(SCAN_STAGE).v
	python3 scripts/scan_check.py --netlist $< --top acq_group --chains 6 --liberty $(STDCELL_SLOW_LIB) $(GATE_MODELS) \
	  $(G175_SCAN_OPTIONS) --work $(VERIF)/scan/acq_group_175_$(SCAN_STAGE)

check-scan-g175-engine: $(VERIF)/netlist/acq_engine_175_$(SCAN_STAGE).v $(VERIF)/netlist/acq_group_175_$(SCAN_STAGE).v
	python3 scripts/scan_check.py --netlist $(word 1,$^) --netlist $(word 2,$^) --top acq_engine --chains 36 \
	  --liberty $(STDCELL_SLOW_LIB) $(GATE_MODELS) $(G175_SCAN_OPTIONS) --work $(VERIF)/scan/acq_engine_175_$(SCAN_STAGE) \
	  --held-low trk_load --held-low pkt_rx_ready --held-low pkt_tx_valid

include grade_175/handoff.mk
include grade_175/checks.mk

# CI runs the speed grade's flow at both levels through routing to GDS, and its checks
CI_STEPS += g175-group-final g175-engine-final $(G175_CI_STEPS)
