include = ["signoff/acq_engine_175.limits.toml", "flow/acq_engine/power_sources.toml"]
# the speed grade's top: release 1.1's patched RTL with the speed grade's modules, in a copy that make builds
design = "build/grade_175/design.json"

# the partition's views and layout; -D points them at another copy
[vars]
partition_views = "build/acq_group_175/results/ihp-sg13g2/acq_group_175/base"
partition_layout = "build/acq_group_175/final/acq_group.gds"

[files]
synth = "build/acq_engine_175/synth/acq_engine_175.v"
def = "build/acq_engine_175/final/acq_engine.def"
gds = "build/acq_engine_175/final/acq_engine.gds"

# Drops into the 150 MHz part's place: ports, pins, their order and the outline are release 1.1's top's. The
# layout inside is new.
[frozen]
start = "build/acq_engine/final/acq_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 175 MHz speed grade takes the 150 MHz part's place on the chip"

[[mode]]
name = "func"
sdc = ["constraints/acq_engine_175.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_engine_175.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/acq_engine_175.sdc"]

# the hardened partition, placed four times
[[macro]]
name = "acq_group"
lef = "$partition_views/acq_group.lef"
gds = "$partition_layout"
lib = { slow = "$partition_views/acq_group_slow.lib", fast = "$partition_views/acq_group_fast.lib", typical = "$partition_views/acq_group_typ.lib" }

# the SRAM's simulation model: the kit's function, with a stuck read bit that the BIST fault run selects
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/sram_model.sv"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

[[retimed]]
registers = ["u_cordic.*"]
reason = "synthesis leaves out 70 bits of the CORDIC's last x and y stages that no later stage reads, so 274 registers of the CORDIC have no one-to-one partner in the RTL; the final netlist is proved equal to the RTL with its registers free"

# a stuck read bit in every SRAM, which memory BIST must report
# crossings, as the specification's Crossings section describes them
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pkt_n", "rst_tap_n"]
to = ["u_reset_sync_core.stage*", "u_control.u_packet_reset.stage*", "u_control.u_tap.u_reset.stage*"]
reason = "each reset pin is asserted asynchronously and released through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_receive_fifo.read_gray", "u_control.u_receive_fifo.write_gray", "u_control.u_transmit_fifo.read_gray", "u_control.u_transmit_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_guard.up", "u_control.u_core_guard.linked", "u_control.u_packet_guard.up", "u_control.u_packet_guard.linked"]
to = ["u_control.u_core_guard.u_peer_*.stage1", "u_control.u_packet_guard.u_peer_*.stage1"]
reason = "each side's up and linked flags, seen by the other side through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_tap.start_request", "u_control.u_bist.tap_acknowledge", "u_control.u_bist.bist_busy", "u_control.u_bist.bist_done"]
reason = "the TAP's four-phase BIST start handshake and the BIST status flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_receive_fifo.memory", "u_control.u_transmit_fifo.memory"]
to = ["u_control.u_receive_fifo.stage_data", "u_control.u_transmit_fifo.stage_data"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and is held two cycles before it is offered"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_tap.u_core_link.up", "u_control.u_tap.u_core_link.linked", "u_control.u_bist.u_tap_link.up", "u_control.u_bist.u_tap_link.linked"]
to = ["u_control.u_tap.u_core_link.u_peer_*.stage1", "u_control.u_bist.u_tap_link.u_peer_*.stage1"]
reason = "the TAP's and the core's up and linked flags of the BIST start's crossing, seen by the other side through two-stage synchronizers, so that the TAP sees every core reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bist.bist_fail"]
to = ["u_control.u_tap.fail_held"]
reason = "the fail flags are taken once, when the synchronized done flag rises, after the BIST engine has settled them"

[[crossing]]
scheme = "other"
from = ["u_control.u_core_guard.up"]
to = ["pkt_rx_ready", "pkt_tx_valid"]
reason = "the core's up flag gates the two link ports; it falls only with the core reset, asynchronously like a reset, and rises only while the link side's term of each gate is low, so a port never rises on it; the constraints bound the path by one packet period"

[[crossing]]
scheme = "static"
from = ["test_scan_in"]
to = ["u_group*.test_scan_in"]
reason = "scan data, which a partition's flops take only while test_scan_en is high; func and mbist hold it low, and shift runs one clock"

# the same fault, in the patched copy that this configuration's bench reads
[[fault]]
patch = "tests/faults/sram_stuck_bit_175.patch"
fails = "bench"

# clocks and resets take the same driver as the other inputs; they carry no budget
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"
