`timescale 1ns/1ps

module acq_engine_175_ports_tb;

  acq_bench_if bus ();

  // outputs reach the bench as copies in its own fields, because a virtual
  // interface member driven by the design kept Verilator's scheduler from settling
  wire [acq_pkg::TRK_RATE_W-1:0] trk_rate;
  wire [acq_pkg::TRACKS*acq_pkg::PHASE_W-1:0] trk_phase;
  wire trk_load;
  wire pkt_rx_ready;
  wire [15:0] pkt_tx_data;
  wire pkt_tx_valid;
  wire [acq_pkg::SCAN_PORTS-1:0] test_scan_out;
  wire test_tdo;

  acq_engine dut (
    .clk_core      (bus.clk_core),
    .rst_core_n    (bus.rst_core_n),
    .clk_pkt       (bus.clk_pkt),
    .rst_pkt_n     (bus.rst_pkt_n),
    .clk_tap       (bus.clk_tap),
    .rst_tap_n     (bus.rst_tap_n),
    .fe_sample     (bus.fe_sample),
    .fe_sync       (bus.fe_sync),
    .trk_rate      (trk_rate),
    .trk_phase     (trk_phase),
    .trk_load      (trk_load),
    .pkt_rx_data   (bus.pkt_rx_data),
    .pkt_rx_valid  (bus.pkt_rx_valid),
    .pkt_rx_ready  (pkt_rx_ready),
    .pkt_tx_data   (pkt_tx_data),
    .pkt_tx_valid  (pkt_tx_valid),
    .pkt_tx_ready  (bus.pkt_tx_ready),
    .test_mode     (bus.test_mode),
    .test_scan_en  (bus.test_scan_en),
    .test_mbist    (bus.test_mbist),
    .test_scan_in  (bus.test_scan_in),
    .test_scan_out (test_scan_out),
    .test_tms      (bus.test_tms),
    .test_tdi      (bus.test_tdi),
    .test_tdo      (test_tdo)
  );

  acq_bench_175_pkg::acq_bench_175 bench;
  acq_bench_ports_pkg::acq_bench_ports #(acq_bench_175_pkg::acq_bench_175) ports;
  real core_period = 6.666;

  // clocks, each with its own phase
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.666;
    forever #(core_period / 2.0) bus.clk_core = ~bus.clk_core;
  end

  initial begin
    #2.3;
    forever #5.0 bus.clk_pkt = ~bus.clk_pkt;
  end

  // TCK stops low while the runs hold it, and restarts on its own 25 ns grid
  initial begin
    #7.1;
    forever #25.0
      if (bus.clk_tap || ports == null || !ports.tap_clock_held)
        bus.clk_tap = ~bus.clk_tap;
  end

  // edge numbers, read by the bench before they advance
  always @(posedge bus.clk_core)
    bus.cycle <= bus.cycle + 1;

  always @(trk_rate or trk_phase or trk_load or test_scan_out or pkt_rx_ready or pkt_tx_valid or pkt_tx_data or test_tdo)
    copy_outputs();

  function automatic void copy_outputs();
    if (bench != null) begin
      bench.trk_rate = trk_rate;
      bench.trk_phase = trk_phase;
      bench.trk_load = trk_load;
      bench.test_scan_out = test_scan_out;
      bench.link.rx_ready = pkt_rx_ready;
      bench.link.tx_valid = pkt_tx_valid;
      bench.link.tx_data = pkt_tx_data;
      bench.tap.tdo = test_tdo;
      bench.check_hold_change();
    end
  endfunction

  always @(posedge bus.clk_core)
    if (bench != null)
      bench.on_core_edge();

  always @(posedge bus.clk_pkt)
    if (bench != null)
      bench.on_pkt_edge();

  always @(negedge bus.rst_pkt_n or negedge bus.rst_core_n)
    if (bench != null)
      bench.link.reset_seen();

  // watchdog
  initial begin
    #6ms;
    $display("BENCH FAIL: watchdog at %0.3f us", $realtime / 1000.0);
    $error("watchdog");
    $finish;
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "reset_pulse_copy";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    acq_stimulus_pkg::random_seed(seed);
    bench = new(bus);
    ports = new(bench);
    copy_outputs();
    ports.run(test, core_period);
    $finish;
  end

endmodule
