include = "signoff/acq_group_175.limits.toml"
# the speed grade's partition: release 1.1's patched RTL with the speed grade's modules, in a copy that make builds
design = "build/grade_175/acq_group.json"

[files]
synth = "build/acq_group_175/synth/acq_group_175.v"
def = "build/acq_group_175/final/acq_group.def"
gds = "build/acq_group_175/final/acq_group.gds"

# Drops into the 150 MHz part's place: ports, pins, their order and the outline are release 1.0's partition's,
# which release 1.1 kept. The layout inside is new.
[frozen]
start = "build/acq_group/final/acq_group.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 175 MHz speed grade takes the 150 MHz partition's place at the top"

[[mode]]
name = "func"
sdc = ["constraints/acq_group_175.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_group_175.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/acq_group_175.sdc"]

# the partition's share of a top-to-partition path at 5.714 ns, derived in its constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 1.7]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "grp_*"
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_start"
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_scan_in*"
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# the SRAM's simulation model: the kit's function, with a stuck read bit that the BIST fault run selects
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/sram_model.sv"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

# a stuck read bit in every SRAM, which memory BIST must report
[[fault]]
patch = "tests/faults/sram_stuck_bit_175.patch"
fails = "bench"

# The kit's density rules judge every layer over the whole partition, but TopMetal1 and TopMetal2 over it are
# the top's trunks, straps and fill. The top's merged GDS is judged for density on every layer by its own
# locked limits, and the partition's Metal1 to Metal5 fill is measured by the project's own target check.
[decks]
density = false
