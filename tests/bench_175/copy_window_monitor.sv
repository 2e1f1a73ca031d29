// Monitor of the partitions' working pattern copy, for the project's own check of the speed grade's bench
// (check_bench_175.sh); sign-off's bench never reads it, since a bench may not reach inside the design.
// It counts cycles from each fe_sync as the interface specification does (cycle 0 carries fe_sync), and
// prints, for each partition, which pattern bytes it wrote into its working pattern in which cycles, and
// whether a core reset cut the copy. The check holds these lines to the specification's cycles.
module copy_window_monitor;
  localparam int GROUPS = 4;

  longint cycle = -1;
  int acquisition = 0;
  bit [GROUPS-1:0] writing = '0;
  bit [GROUPS-1:0] reported = '0;
  longint first_cycle[GROUPS];
  longint last_cycle[GROUPS];
  int first_byte[GROUPS];
  int last_byte[GROUPS];
  bit [GROUPS-1:0] broken = '0;
  realtime reset_fall = -1.0;

  // each partition's write, address and reset-cleared register, in the order of GROUPS
  logic [GROUPS-1:0] write_q;
  logic [5:0] address_q[GROUPS];
  assign write_q = {acq_engine_175_tb.dut.u_group3.pattern_write_q, acq_engine_175_tb.dut.u_group2.pattern_write_q,
                    acq_engine_175_tb.dut.u_group1.pattern_write_q, acq_engine_175_tb.dut.u_group0.pattern_write_q};
  assign address_q[0] = acq_engine_175_tb.dut.u_group0.pattern_address_q;
  assign address_q[1] = acq_engine_175_tb.dut.u_group1.pattern_address_q;
  assign address_q[2] = acq_engine_175_tb.dut.u_group2.pattern_address_q;
  assign address_q[3] = acq_engine_175_tb.dut.u_group3.pattern_address_q;

  function automatic void report(int k, string ending);
    string order;
    order = "";
    if (broken[k])
      order = ", out of order";
    $display("MONITOR fe_sync %0d partition %0d: bytes %0d to %0d written in cycles %0d to %0d%s%s", acquisition, k,
             first_byte[k], last_byte[k], first_cycle[k], last_cycle[k], order, ending);
    writing[k] = 1'b0;
    reported[k] = 1'b1;
  endfunction

  // values read at an edge are those of the cycle that the edge ends
  always @(posedge acq_engine_175_tb.dut.clk_core) begin
    if (acq_engine_175_tb.dut.fe_sync === 1'b1) begin
      for (int k = 0; k < GROUPS; k++)
        if (writing[k])
          report(k, ", then fe_sync");
      cycle = 0;
      acquisition++;
      reported = '0;
    end else if (cycle >= 0) begin
      cycle++;
    end
    for (int k = 0; k < GROUPS; k++) begin
      if (write_q[k] === 1'b1 && cycle >= 0) begin
        if (!writing[k]) begin
          writing[k] = 1'b1;
          broken[k] = 1'b0;
          first_cycle[k] = cycle;
          first_byte[k] = address_q[k];
        end else if (int'(address_q[k]) != last_byte[k] + 1) begin
          broken[k] = 1'b1;
        end
        last_cycle[k] = cycle;
        last_byte[k] = address_q[k];
      end else if (writing[k]) begin
        report(k, "");
      end
    end
  end

  // a core reset that clears a partition's write in the instant it falls has cut the copy in that cycle
  always @(negedge acq_engine_175_tb.dut.rst_core_n)
    reset_fall = $realtime;

  for (genvar k = 0; k < GROUPS; k++) begin : g_cut
    always @(negedge write_q[k])
      if (writing[k] && $realtime == reset_fall)
        report(k, $sformatf(", the write of byte %0d cut in cycle %0d by the core reset", last_byte[k] + 1, cycle + 1));
  end
endmodule

bind acq_engine_175_tb copy_window_monitor u_copy_window_monitor();
