// Probe of sign-off's gate-level run of the speed grade's top (not part of the product or of any check).
// Bound into the speed grade's bench top, it prints each partition's core reset at the start and whether it
// fell before its release, and the memory BIST engine's state, fail flags and compare pipeline as they stand
// when the reset rises, so that a start state that no reset edge cleared can be seen. It also prints whether
// a sample of the other gated registers is at its reset value then: every lane's phase accumulator registers
// (behind the lane gate) and every track's capture packer word (behind the pack gate).
module gatesim_reset_monitor;
  bit [3:0] fell = '0;
  `define LANE_NONZERO(G, L) (|{G.g_lane[L].u_lane.rate_field, G.g_lane[L].u_lane.lane_enabled, G.g_lane[L].u_lane.running, \
    G.g_lane[L].u_lane.skip, G.g_lane[L].u_lane.fraction, G.g_lane[L].u_lane.output_index, G.g_lane[L].u_lane.drain})
  `define GATED_NONZERO(G) {`LANE_NONZERO(G, 0), `LANE_NONZERO(G, 1), `LANE_NONZERO(G, 2), `LANE_NONZERO(G, 3), \
    |G.g_track[0].u_memory.pack_word, |G.g_track[1].u_memory.pack_word, |G.g_track[2].u_memory.pack_word, \
    |G.g_track[3].u_memory.pack_word}
  `define GROUP_PROBE(K, G) \
    initial begin \
      #0.001; \
      $display("PROBE partition %0d: core reset %b at the start", K, G.rst_core_n); \
    end \
    always @(negedge G.rst_core_n) fell[K] = 1'b1; \
    always @(posedge G.rst_core_n) \
      if ($time == 0) ; /* the start state settling, not a release */ \
      else if (fell[K]) \
        $display("PROBE partition %0d: core reset rises at %0t after a falling edge; BIST engine state %b, fail %b, compare pipeline %b", \
                 K, $time, G.u_march.state, G.u_march.fail, G.u_march.check_pipe); \
      else \
        $display("PROBE partition %0d: core reset rises at %0t with no falling edge since the start; BIST engine state %b, fail %b, compare pipeline %b", \
                 K, $time, G.u_march.state, G.u_march.fail, G.u_march.check_pipe); \
    always @(posedge G.rst_core_n) \
      if ($time > 0) $display("PROBE partition %0d: lanes 0 to 3 and packers 0 to 3 off their reset values: %b", K, `GATED_NONZERO(G));
  `GROUP_PROBE(0, acq_engine_175_tb.dut.u_u_group0)
  `GROUP_PROBE(1, acq_engine_175_tb.dut.u_u_group1)
  `GROUP_PROBE(2, acq_engine_175_tb.dut.u_u_group2)
  `GROUP_PROBE(3, acq_engine_175_tb.dut.u_u_group3)
endmodule

bind acq_engine_175_tb gatesim_reset_monitor u_gatesim_reset_monitor();
