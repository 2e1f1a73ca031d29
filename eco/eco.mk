# The 150 MHz product's source: rtl/, tb/, model/ and design.json with release 1.1's test-mode hold applied as a
# patch, in a copy. tb/ stays as the locked bench has it, and the patch adds release 1.1's bench changes. Both
# levels of the 150 MHz product, and the speed grade's copy, are built from this copy.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := $(PROJECT_ROOT)/eco/test_mode_hold.patch
# the patched bench with the runs at the TAP and packet ports (tb_ports): its class and top come after the
# patched bench's files, and its runs after the patched bench's runs
ECO_BENCH_TOP := acq_engine_ports_tb
ECO_BENCH_FILES := tb_ports/acq_bench_ports_pkg.sv tb_ports/acq_engine_ports_tb.sv
# the bench takes twelve runs at most, so the four port runs (tap_start_held_tck, tap_start_core_reset,
# hunt_after_reset and copy_reset_pulse) share one
ECO_BENCH_RUNS := +test=ports

.PHONY: eco-source

# the patched sources, and a design description that names them with the bench's added files and runs
eco-source: $(ECO)/design.json

$(ECO)/source.stamp: design.json $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/model/*.sv) \
  $(ECO_PATCH)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r design.json rtl tb model $(ECO_SOURCE)/
	patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(ECO)/design.json: $(ECO)/source.stamp eco/design_json.py $(ECO_BENCH_FILES)
	python3 eco/design_json.py --design $(ECO_SOURCE)/design.json --prefix $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SOURCE)) \
	  --bench-top $(ECO_BENCH_TOP) $(addprefix --bench-file ,$(ECO_BENCH_FILES)) $(addprefix --bench-run ,$(ECO_BENCH_RUNS)) --out $@

# Release 1.1's top, rebuilt at its own commit for sign-off's comparison of ports, pins and outline: the
# sources of that commit from git, release 1.0's layout of both levels, shown to be release 1.0's by its
# checksums, then the ECO on it.
RELEASE_1_1_COMMIT := f3e6413
RELEASE_1_1 := $(BUILD)/release_1_1
.PHONY: release-1-1-reference
release-1-1-reference: $(RELEASE_1_1)/acq_engine.def

$(RELEASE_1_1)/acq_engine.def:
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null || \
	  (echo "release-1-1-reference: commit $(RELEASE_1_1_COMMIT) is not in this clone's history"; exit 1)
	rm -rf $(RELEASE_1_1)
	mkdir -p $(RELEASE_1_1)/src/build
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1)/src
	$(MAKE) -C $(RELEASE_1_1)/src --no-print-directory group-final engine-final engine-eco > $(RELEASE_1_1)/build.log 2>&1 \
	  || (tail -20 $(RELEASE_1_1)/build.log; exit 1)
	grep -A8 "sha256sum -c" $(RELEASE_1_1)/build.log
	cp $(RELEASE_1_1)/src/build/acq_engine/eco/acq_engine.def $@
