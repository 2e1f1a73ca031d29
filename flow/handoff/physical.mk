# The rules read the final files of both levels and never call a layout target, so that a hand-off rebuilds
# nothing of the layout. Those files come from group-final and engine-final, and make stops where one is missing.
HANDOFF_ENGINE_ODB := $(ENGINE_RESULTS)/6_final.odb
HANDOFF_ENGINE_DEF := $(ENGINE_FINAL)/acq_engine.def
HANDOFF_ENGINE_GDS := $(ENGINE_FINAL)/acq_engine.gds
HANDOFF_GROUP_DEF := $(BUILD)/acq_group/final/acq_group.def
HANDOFF_NETLISTS := $(BUILD)/verif/netlist
HANDOFF_SOURCES := flow/acq_engine/power_sources.toml
HANDOFF_WORK := $(BUILD)/handoff_work
# the product that the manifest names; release 1.1's names none
HANDOFF_PRODUCT ?=

# GatPoly gets no fill shapes: the cells' poly meets its density, which check-targets-engine measures
HANDOFF_FILL_LAYERS ?= Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2

HANDOFF_PHYSICAL = $(HANDOFF)/gds/acq_engine.gds $(HANDOFF)/lef/acq_engine.lef $(HANDOFF)/lef/acq_engine_taps.toml \
  $(addprefix $(HANDOFF)/netlist/,acq_engine.v acq_group.v acq_engine_combined.v acq_engine_blackbox.v)

.PHONY: handoff handoff-physical handoff-check handoff-check-physical

handoff-physical: $(HANDOFF_PHYSICAL)

# merged GDS, copied only once it holds the four partitions, every cell of both DEFs and the fill
$(HANDOFF)/gds/acq_engine.gds: $(HANDOFF_ENGINE_GDS) $(HANDOFF_ENGINE_DEF) $(HANDOFF_GROUP_DEF) scripts/check_handoff_gds.py
	$(PYTHON_EXE) scripts/check_handoff_gds.py --gds $< --def $(HANDOFF_ENGINE_DEF) --partition-def $(HANDOFF_GROUP_DEF) \
	  --fill $(HANDOFF_FILL_LAYERS)
	mkdir -p $(dir $@)
	cp $< $@.tmp
	mv $@.tmp $@

# abstract
$(HANDOFF)/lef/acq_engine.lef: $(HANDOFF_ENGINE_ODB) flow/scripts/engine_abstract_lef.tcl
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	ODB=$< LEF=$@ $(PNR_CMD) flow/scripts/engine_abstract_lef.tcl > $(HANDOFF_WORK)/abstract_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract_lef.log; rm -f $@; exit 1)
	grep "engine_abstract_lef:" $(HANDOFF_WORK)/abstract_lef.log

# The supply pins are the whole TopMetal2 straps. The block's static drop was judged with the chip's grid
# joining them at these taps, three a rail on each of the north and south edge straps.
$(HANDOFF)/lef/acq_engine_taps.toml: $(HANDOFF_SOURCES)
	mkdir -p $(dir $@)
	cp $< $@

# netlists, each written from its level's final database
$(HANDOFF)/netlist/acq_engine.v: $(HANDOFF_NETLISTS)/acq_engine_6_final.v
	mkdir -p $(dir $@)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF)/netlist/acq_group.v: $(HANDOFF_NETLISTS)/acq_group_6_final.v
	mkdir -p $(dir $@)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF)/netlist/acq_engine_combined.v: $(HANDOFF)/netlist/acq_group.v $(HANDOFF)/netlist/acq_engine.v
	echo "// acq_engine with its partition: the final netlists of acq_group and of the top" > $@.tmp
	cat $^ >> $@.tmp
	mv $@.tmp $@

# The black box is the top's netlist followed by acq_group's port list alone, taken from the partition's own
# netlist, so that names, order and widths match the partition's LEF and Liberty.
$(HANDOFF)/netlist/acq_engine_blackbox.v: $(HANDOFF)/netlist/acq_engine.v $(HANDOFF)/netlist/acq_group.v
	echo "// acq_engine with acq_group as a black box: the top's final netlist and an empty acq_group with its ports" > $@.tmp
	cat $< >> $@.tmp
	awk '/^module acq_group[ (]/ { inside = 1 } \
	  inside && !ports { print; if (/\);/) ports = 1; next } \
	  ports && /^ *(input|output|inout) / { print } \
	  ports && /^endmodule/ { print; exit }' $(word 2,$^) >> $@.tmp
	test "$$(grep -c '^module acq_group' $@.tmp)" = 1 && tail -1 $@.tmp | grep -q '^endmodule'
	mv $@.tmp $@

# The timing views come from handoff-timing; with that target missing or failing, no manifest is written.
handoff: handoff-physical handoff-timing
	python3 scripts/write_manifest.py --root $(HANDOFF) --repository $(PROJECT_ROOT) --drawn doc/images --out $(HANDOFF)/MANIFEST \
	  $(if $(HANDOFF_PRODUCT),--product "$(HANDOFF_PRODUCT)")

handoff-check: handoff-check-physical handoff-check-timing

# run after handoff; given with it on one command line, the check waits for it
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
handoff-check-physical: handoff
endif

handoff-check-physical:
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF)/lef/acq_engine.lef --def $(HANDOFF_ENGINE_DEF) \
	  --sources $(HANDOFF)/lef/acq_engine_taps.toml --manifest $(HANDOFF)/MANIFEST --root $(HANDOFF) \
	  $(if $(HANDOFF_PRODUCT),--product "$(HANDOFF_PRODUCT)")
	$(PYTHON_EXE) scripts/check_handoff_gds.py --gds $(HANDOFF)/gds/acq_engine.gds --def $(HANDOFF_ENGINE_DEF) \
	  --partition-def $(HANDOFF_GROUP_DEF) --fill $(HANDOFF_FILL_LAYERS)
