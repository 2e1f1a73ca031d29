// Probe of the locked bench's test=config (not part of the product or of any check).
// Bound into the bench's top, it prints each fe_sync acceptance and tail start with the
// working rate grid that the tail's fit reads, so that a failing acquisition can be
// placed against the grid.
module config_grid_monitor;
  int cycle = 0;
  always @(posedge acq_engine_tb.dut.clk_core) begin
    cycle <= cycle + 1;
    if (acq_engine_tb.dut.u_sequencer.accept)
      $display("PROBE %0t core cycle %0d: fe_sync accepted, tail_start %b", $time, cycle,
               acq_engine_tb.dut.u_sequencer.tail_start);
    if (acq_engine_tb.dut.u_sequencer.tail_start) begin
      $write("PROBE %0t core cycle %0d: tail start, working rate fields", $time, cycle);
      for (int h = 0; h < 32; h++)
        $write(" %0d", acq_engine_tb.dut.working_rate[h*15 +: 15]);
      $display("");
    end
    if (acq_engine_tb.dut.rates_taken)
      $display("PROBE %0t core cycle %0d: fit has taken its rates", $time, cycle);
  end
endmodule

bind acq_engine_tb config_grid_monitor u_config_grid_monitor();
