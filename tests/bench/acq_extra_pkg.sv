package acq_extra_pkg;
  import acq_pkg::*;
  import acq_record_pkg::*;

  class acq_extra_bench extends acq_bench_pkg::acq_bench;

    // cycles from fe_sync to the middle of the 64 pattern byte writes
    localparam int COPY_MIDDLE = 36;

    function new(virtual acq_bench_if bus);
      super.new(bus);
    endfunction

    // A core reset pulse in test mode, between two clk_core edges, in the working pattern copy of a committed
    // acquisition. With the synchronizer bypassed no edge falls in the reset, so every partition register must
    // clear without one. test_mode then falls with the resets high, as in test=test_hold, since no scan shift
    // has run, and the next acquisition is left uncommitted, so it runs on the pattern the pulse left behind.
    task test_reset_pulse_copy();
      acquisition record;

      @(negedge vif.clk_core);
      raise_test_mode();
      wait_core(20);

      // pulse in the copy
      acquire(new_field(random_rate()), EXPECT_NONE, -1, record);
      wait_until(record.start + COPY_MIDDLE);
      #1.0;
      vif.rst_core_n = 1'b0;
      core_reset_state();
      #1.5;
      vif.rst_core_n = 1'b1;
      wait_core(20);

      // back to func
      @(negedge vif.clk_core);
      lower_test_mode(1'b0);
      link.restart();
      link.ready_percent = 100;
      link.suspended = 0;
      outputs_free = 0;
      wait_core(5);

      // uncommitted acquisition
      write_rate(0, shadow_rate[0]);
      link_barrier();
      check_status(1'b0);
      acquire_and_wait(random_rate(), record);
      for (int t = 0; t < TRACKS; t++)
        check_register(REG_LAST_PHASE + t);
      check_register(REG_LAST_RATE);
    endtask

    task run(string test, real core_period);
      $display("test %s, clk_core %f ns, %0d lanes, latency bound %0d", test, core_period, LANES, LATENCY_BOUND);
      period = core_period;
      power_on();
      case (test)
        "reset_pulse_copy": test_reset_pulse_copy();
        default: fail($sformatf("no test %s", test));
      endcase
      wait_all_closed();
      wait_core(20);

      errors += link.errors + tap.errors;
      $display("%0d loads, %0.1f us simulated", load_count, $realtime / 1000.0);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
        $error("bench failed");
      end
    endtask

  endclass

endpackage
