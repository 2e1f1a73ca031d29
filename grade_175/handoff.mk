# The speed grade's hand-off views go to build/handoff_175 with a manifest of their own. They are made and checked
# by release 1.1's hand-off rules, given the speed grade's final layouts and netlists, its constraints at 5.714 ns
# and its own sign-off run, and like release 1.1's they rebuild no layout.
G175_HANDOFF := $(BUILD)/handoff_175
G175_VERIF := $(BUILD)/verif_175
G175_HANDOFF_CHECK := $(BUILD)/handoff_check_175
G175_SIGNOFF_OUT ?= $(BUILD)/signoff/acq_engine_175

# final netlists, each written from its level's final database
$(G175_VERIF)/netlist/acq_engine_6_final.v: $(G175_ENGINE_RESULTS)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(PNR_CMD) scripts/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

$(G175_VERIF)/netlist/acq_group_6_final.v: $(G175_GROUP_RESULTS)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(PNR_CMD) scripts/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

# The slack check reads the report of G175_SIGNOFF_OUT and fails unless that run read the final DEF of these views.
G175_HANDOFF_VARS = HANDOFF=$(G175_HANDOFF) HANDOFF_PRODUCT="175 MHz speed grade" \
  HANDOFF_ENGINE_ODB=$(G175_ENGINE_RESULTS)/6_final.odb HANDOFF_ENGINE_DEF=$(G175_ENGINE_FINAL)/acq_engine.def \
  HANDOFF_ENGINE_GDS=$(G175_ENGINE_FINAL)/acq_engine.gds HANDOFF_GROUP_DEF=$(G175_GROUP_FINAL)/acq_group.def \
  HANDOFF_NETLISTS=$(G175_VERIF)/netlist HANDOFF_WORK=$(BUILD)/handoff_work_175 \
  HANDOFF_TIMING_ENGINE_RESULTS=$(G175_ENGINE_RESULTS) HANDOFF_TIMING_GROUP_RESULTS=$(G175_GROUP_RESULTS) \
  HANDOFF_TIMING_PARTITION_LEF=$(G175_GROUP_RESULTS)/acq_group.lef HANDOFF_TIMING_CONSTRAINTS=constraints/acq_engine_175.sdc \
  HANDOFF_TIMING_PERIOD=$(G175_PERIOD) HANDOFF_TIMING_LIBRARY=acq_engine_175 \
  HANDOFF_TIMING_REFERENCE=$(G175_SIGNOFF_OUT)/report.json HANDOFF_TIMING_REFERENCE_LAYOUT=$(G175_ENGINE_FINAL)/acq_engine.def \
  HANDOFF_TIMING_WORK=$(G175_HANDOFF_CHECK)/timing

.PHONY: handoff-175 handoff-check-175
handoff-175:
	$(MAKE) --no-print-directory handoff $(G175_HANDOFF_VARS)

ifneq ($(filter handoff-175,$(MAKECMDGOALS)),)
handoff-check-175: handoff-175
endif

handoff-check-175:
	$(MAKE) --no-print-directory handoff-check $(G175_HANDOFF_VARS)
