package acq_bench_ports_pkg;
  import acq_pkg::*;

  // Runs at the TAP and packet ports, on either product's bench class. The class holds the bench rather than
  // extending it, because the simulator takes no class that extends a type parameter; every other run goes to
  // the bench's own run task.
  class acq_bench_ports #(type BENCH = acq_bench_pkg::acq_bench);

    localparam int REG_STATUS = 'h001;
    localparam int REG_SHADOW_RATE = 'h020;
    localparam int REG_SHADOW_PATTERN = 'h040;
    localparam int STATUS_COMMITTED = 1;
    localparam int STATUS_BIST_BUSY = 2;
    localparam int STATUS_BIST_DONE = 3;
    localparam int STATUS_FRAMING_ERROR = 6;
    localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
    localparam int LINK_OPEN_LIMIT = 2000;

    // a held TCK waits for the run to end, which takes 2,571 cycles from an idle start
    localparam int HELD_CYCLES_LIMIT = 4000;
    localparam int RUN_CYCLES = 2571;

    // The interface specification, Configuration: with a committed shadow set and no tail waiting, each
    // partition writes pattern byte i into its working pattern in cycle 6 + i, counted from the fe_sync cycle.
    localparam int COPY_FIRST_CYCLE = 6;
    localparam int COPY_LAST_CYCLE = COPY_FIRST_CYCLE + PATTERN_BYTES - 1;
    localparam real COPY_PULSE_DELAY_NS = 1.0;
    localparam real COPY_PULSE_WIDTH_NS = 1.5;

    localparam int CORE_RESET_HELD_TRIES = 5;
    localparam int TWO_STARTS_TRIES = 8;
    localparam int ONE_START_TRIES = 48;
    localparam real HUNT_WIDTHS_NS[4] = '{0.3, 4.0, 60.0, 1000.0};

    BENCH bench;
    virtual acq_bench_if vif;
    acq_link_pkg::link_agent link;
    acq_tap_pkg::tap_agent tap;

    // the top's TCK stops low while this is set
    bit tap_clock_held = 0;

    function new(BENCH bench_in);
      bench = bench_in;
      vif = bench_in.vif;
      link = bench_in.link;
      tap = bench_in.tap;
    endfunction

    function real random_between(real low, real high);
      return low + (high - low) * acq_stimulus_pkg::random_range(1000) / 1000.0;
    endfunction

    // A delay of an odd number of 10 ps steps. Every clk_tap and clk_pkt edge lies on a 20 ps step, so a reset
    // timed by it from either clock never falls at a clk_pkt edge, where the bench's port check would race the
    // design.
    function real random_delay(real low, real high);
      return low + 0.01 + 0.02 * acq_stimulus_pkg::random_range(int'((high - low) / 0.02) - 1);
    endfunction

    function string status_text(logic [29:0] value);
      return $sformatf("STATUS %h (acq_busy %b committed %b bist_busy %b bist_done %b bist_pass %b framing_error %b)", value,
                       value[0], value[1], value[2], value[3], value[4], value[6]);
    endfunction

    task read_status(output logic [29:0] value);
      bench.read_register(REG_STATUS, value);
    endtask

    // clk_pkt edges from the end of a reset until pkt_rx_ready rises
    task wait_link_open(output int edges);
      edges = 0;
      if (link.rx_ready !== 1'b0)
        bench.fail($sformatf("pkt_rx_ready %b at the end of the reset", link.rx_ready));
      while (link.rx_ready !== 1'b1) begin
        @(posedge vif.clk_pkt);
        edges++;
        if (edges > LINK_OPEN_LIMIT) begin
          bench.fail("pkt_rx_ready did not rise after the reset");
          return;
        end
      end
    endtask

    // TCK stops after its next falling edge, and restarts on its own grid
    task hold_tck();
      tap_clock_held = 1;
    endtask

    task release_tck();
      if (vif.clk_tap !== 1'b0)
        bench.fail("TCK not low while held");
      tap_clock_held = 0;
    endtask

    // BIST_CTRL held in the instruction register; the scan returns at the edge that leaves Update-DR
    task tap_start();
      logic [63:0] data_out;
      tap.scan_dr(1, 64'd1, data_out);
    endtask

    // A DR scan of 1, then a second one from the first's Update-DR through Select-DR. The second update edge
    // comes five TCK edges after the first, and the task returns at it.
    task tap_start_twice();
      logic tdo_value;
      tap.step(1'b1);
      tap.step(1'b0);
      tap.step(1'b0);
      tap.clock_bit(1'b1, 1'b1, tdo_value);
      tap.step(1'b1);
      tap.step(1'b1);
      tap.step(1'b0);
      tap.step(1'b0);
      tap.clock_bit(1'b1, 1'b1, tdo_value);
      tap.step(1'b1);
      tap.step(1'b0);
    endtask

    // a BIST start from the TAP, TCK stopped low right after its update edge
    task held_tck_try(int number);
      logic [29:0] status;
      logic [3:0] captured;
      logic [17:0] tap_status;
      longint update_cycle;
      longint done_cycle;
      bit busy_seen;
      real held_from;

      bench.wait_core(100);
      read_status(status);
      $display("%0.3f us held TCK try %0d: before the start, %s", $realtime / 1000.0, number, status_text(status));
      if (status[STATUS_BIST_BUSY] !== 1'b0)
        bench.fail("BIST busy before the TAP start");
      tap.scan_ir(IR_BIST_CTRL, captured);

      tap_start();
      hold_tck();
      update_cycle = vif.cycle;
      held_from = $realtime;
      bench.wait_core(300);
      read_status(status);
      $display("%0.3f us held TCK try %0d: update edge at %0.3f us (clk_core edge %0d), TCK low since; 300 clk_core cycles later %s",
               $realtime / 1000.0, number, held_from / 1000.0, update_cycle, status_text(status));
      if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0)
        bench.fail($sformatf("BIST not running 300 clk_core cycles after a TAP start with TCK held low (bist_busy %b, bist_done %b)",
                             status[STATUS_BIST_BUSY], status[STATUS_BIST_DONE]));

      // the whole run with TCK still held; bist_done counts only after bist_busy was seen
      busy_seen = status[STATUS_BIST_BUSY] === 1'b1;
      done_cycle = -1;
      while (done_cycle < 0 && vif.cycle - update_cycle < HELD_CYCLES_LIMIT) begin
        bench.wait_core(300);
        read_status(status);
        if (busy_seen && status[STATUS_BIST_DONE] === 1'b1 && status[STATUS_BIST_BUSY] === 1'b0)
          done_cycle = vif.cycle;
        busy_seen |= status[STATUS_BIST_BUSY] === 1'b1;
      end
      if (done_cycle < 0) begin
        bench.fail($sformatf("no BIST run ended in %0d clk_core cycles with TCK held low after the start (%s)",
                             vif.cycle - update_cycle, status_text(status)));
      end else begin
        $display("%0.3f us held TCK try %0d: bist_done read %0d clk_core cycles after the update edge, TCK still held, %s",
                 $realtime / 1000.0, number, done_cycle - update_cycle, status_text(status));
        bench.bist_done_expected = 1;
        bench.bist_pass_expected = 1;
      end
      release_tck();
      $display("%0.3f us held TCK try %0d: TCK released after %0.3f us low", $realtime / 1000.0, number, ($realtime - held_from) / 1000.0);

      // a start that waited for TCK runs now, and is waited for
      if (done_cycle < 0)
        bench.wait_bist_done();
      bench.check_status(1'b0);
      bench.tap_read_bist_status(tap_status);
      $display("%0.3f us held TCK try %0d: BIST_STATUS %b", $realtime / 1000.0, number, tap_status);
      if (tap_status !== 18'b10)
        bench.fail($sformatf("BIST_STATUS %b after the run", tap_status));
    endtask

    // The interface specification, Test access port: the start is taken at the edge that leaves Update-DR.
    task test_tap_start_held_tck();
      held_tck_try(1);
      held_tck_try(2);
    endtask

    // The run that a try shows, as STATUS reads it once the link is back. Every core reset clears bist_done,
    // so a busy or done flag there comes from a start after the reset.
    function bit run_after_reset(string place, logic [29:0] status);
      if (status[STATUS_BIST_BUSY] === 1'b0 && status[STATUS_BIST_DONE] === 1'b0)
        return 0;
      bench.fail($sformatf("%s: BIST ran after the core reset, %s", place, status_text(status)));
      return 1;
    endfunction

    // (a) the start made while the core is held in reset
    task start_in_core_reset(int number, real release_ns, output bit ran);
      logic [29:0] status;
      int edges;
      real update_time;
      real release_time;

      // clear of the clk_pkt edge that took the last response
      #1.0;
      bench.assert_core_reset();
      bench.wait_core(20);
      tap_start();
      update_time = $realtime;
      #(release_ns);
      vif.rst_core_n = 1'b1;
      release_time = $realtime;
      wait_link_open(edges);
      bench.wait_core(800);
      read_status(status);
      $display("%0.3f us (a) try %0d: rst_core_n low 20 clk_core cycles before the update edge, released %0.3f us after it; pkt_rx_ready up %0d clk_pkt edges later; 800 clk_core cycles on, %s",
               $realtime / 1000.0, number, (release_time - update_time) / 1000.0, edges, status_text(status));
      ran = run_after_reset($sformatf("(a) try %0d", number), status);
    endtask

    // (b) the first of two starts runs, and the reset falls with the second's handshake open
    task reset_after_two_starts(int number, real delay_ns, real width_ns, output bit ran);
      logic [29:0] status;
      int edges;
      real update_time;
      real fall_time;

      tap_start_twice();
      update_time = $realtime;
      #(delay_ns);
      bench.assert_core_reset();
      fall_time = $realtime;
      #(width_ns);
      vif.rst_core_n = 1'b1;
      wait_link_open(edges);
      bench.wait_core(600);
      read_status(status);
      $display("%0.3f us (b) try %0d: rst_core_n low %0.3f ns after the second update edge for %0.3f ns; pkt_rx_ready up %0d clk_pkt edges later; 600 clk_core cycles on, %s",
               $realtime / 1000.0, number, fall_time - update_time, width_ns, edges, status_text(status));
      ran = run_after_reset($sformatf("(b) try %0d", number), status);
    endtask

    // (c) one start, the reset pulse close behind its update edge
    task reset_after_one_start(int number, real delay_ns, real width_ns, output bit ran);
      logic [29:0] status;
      int edges;
      real update_time;
      real fall_time;
      longint update_cycle;

      tap_start();
      update_time = $realtime;
      update_cycle = vif.cycle;
      #(delay_ns);
      bench.assert_core_reset();
      fall_time = $realtime;
      #(width_ns);
      vif.rst_core_n = 1'b1;
      wait_link_open(edges);
      bench.wait_core(600);
      read_status(status);
      $display("%0.3f us (c) try %0d: update edge at clk_core edge %0d, rst_core_n low %0.3f ns after it for %0.3f ns; pkt_rx_ready up %0d clk_pkt edges later; 600 clk_core cycles on, %s",
               $realtime / 1000.0, number, update_cycle, fall_time - update_time, width_ns, edges, status_text(status));
      ran = run_after_reset($sformatf("(c) try %0d", number), status);
    endtask

    // No run may start late after the last try, and a start once the link is back must run, so a design that
    // drops every start fails. A run that the last try has already shown ends meanwhile.
    task check_later_start(string part, bit last_try_ran);
      logic [29:0] status;
      bench.wait_core(RUN_CYCLES + 200);
      read_status(status);
      $display("%0.3f us %s: %0d clk_core cycles after the last try, %s", $realtime / 1000.0, part, RUN_CYCLES + 200, status_text(status));
      if (!last_try_ran)
        void'(run_after_reset($sformatf("%s, after the last try", part), status));
      tap_start();
      bench.check_bist_running();
      bench.wait_bist_done();
      read_status(status);
      $display("%0.3f us %s: a later TAP start ran, %s", $realtime / 1000.0, part, status_text(status));
    endtask

    // The interface specification, Reset of one domain alone and Requests that meet: a core reset drops a BIST
    // start from the TAP that the core has not answered, and stops a run that has started.
    task test_tap_start_core_reset();
      logic [3:0] captured;
      logic [29:0] status;
      real release_ns[$];
      real delay_ns[$];
      real width_ns[$];
      int runs;
      bit ran;

      bench.wait_core(100);
      tap.scan_ir(IR_BIST_CTRL, captured);

      // (a) start while the core is held in reset
      runs = 0;
      release_ns = '{100.0, 4000.0};
      while (release_ns.size() < CORE_RESET_HELD_TRIES)
        release_ns.push_back(random_between(100.0, 4000.0));
      foreach (release_ns[i]) begin
        start_in_core_reset(i + 1, release_ns[i], ran);
        runs += ran;
      end
      $display("(a) start during a held core reset: %0d tries, %0d with a run after the reset", release_ns.size(), runs);
      check_later_start("(a)", ran);

      // (b) the same two starts with no reset give one run
      tap_start_twice();
      bench.check_bist_running();
      bench.wait_bist_done();
      bench.wait_core(300);
      read_status(status);
      $display("%0.3f us (b) two starts, no reset: one run, 300 clk_core cycles after it %s", $realtime / 1000.0, status_text(status));
      if (status[STATUS_BIST_BUSY] !== 1'b0)
        bench.fail("two starts from the TAP, one during the other's handshake, gave a second run");

      // (b) and a reset after the second update edge
      runs = 0;
      delay_ns = '{0.3, 40.0, 0.3, 40.0, 0.3, 40.0};
      width_ns = '{2.0, 2.0, 15.0, 15.0, 1500.0, 1500.0};
      while (delay_ns.size() < TWO_STARTS_TRIES) begin
        delay_ns.push_back(random_delay(0.3, 40.0));
        case (acq_stimulus_pkg::random_range(2))
          0: width_ns.push_back(2.0);
          1: width_ns.push_back(15.0);
          default: width_ns.push_back(1500.0);
        endcase
      end
      foreach (delay_ns[i]) begin
        reset_after_two_starts(i + 1, delay_ns[i], width_ns[i], ran);
        runs += ran;
      end
      $display("(b) reset after a second start: %0d tries, %0d with a run after the reset", delay_ns.size(), runs);
      check_later_start("(b)", ran);

      // (c) one start and a short reset pulse
      runs = 0;
      delay_ns = '{5.0, 5.0, 25.0, 25.0};
      width_ns = '{2.0, 16.0, 2.0, 16.0};
      while (delay_ns.size() < ONE_START_TRIES) begin
        delay_ns.push_back(random_delay(5.0, 25.0));
        width_ns.push_back(random_between(2.0, 16.0));
      end
      foreach (delay_ns[i]) begin
        reset_after_one_start(i + 1, delay_ns[i], width_ns[i], ran);
        runs += ran;
      end
      $display("(c) reset pulse after one start: %0d tries, %0d with a run after the reset", delay_ns.size(), runs);
      check_later_start("(c)", ran);
    endtask

    // shadow registers at the values the bench expects, READs back to back
    task check_shadow_registers();
      logic [11:0] address;
      logic [29:0] value;
      for (int a = REG_SHADOW_RATE; a < REG_SHADOW_PATTERN + PATTERN_BYTES; a++)
        link.push(bench.header(bench.OP_READ, a));
      for (int a = REG_SHADOW_RATE; a < REG_SHADOW_PATTERN + PATTERN_BYTES; a++) begin
        bench.take_response(address, value);
        if (address !== 12'(a))
          bench.fail($sformatf("response for %h where %h was read", address, a));
        bench.compare_register(a, value, 1'b0);
      end
    endtask

    // payload words on a quiet link after a reset pulse of one domain
    task hunt_try(int number, bit core_reset, int words, real width_ns, inout int errors_seen);
      logic [29:0] status;
      logic [15:0] word;
      string reset_name;
      string sent;
      int edges;

      reset_name = core_reset ? "rst_core_n" : "rst_pkt_n";
      bench.wait_link_sent();
      read_status(status);
      if (status[STATUS_FRAMING_ERROR] !== 1'b0) begin
        bench.clear_flags();
        read_status(status);
      end
      $display("%0.3f us hunt try %0d: quiet link, %s", $realtime / 1000.0, number, status_text(status));
      if (status[STATUS_FRAMING_ERROR] !== 1'b0)
        bench.fail("framing_error set before the reset");

      // the pulse at a random place in the clock cycles
      bench.wait_pkt(3 + acq_stimulus_pkg::random_range(8));
      #(random_delay(0.1, 9.9));
      if (core_reset)
        bench.assert_core_reset();
      else
        vif.rst_pkt_n = 1'b0;
      #(width_ns);
      if (core_reset)
        vif.rst_core_n = 1'b1;
      else
        vif.rst_pkt_n = 1'b1;
      wait_link_open(edges);

      sent = "";
      for (int i = 0; i < words; i++) begin
        word = 16'h0123 + 16'h0333 * 16'(i);
        link.push(word);
        sent = {sent, $sformatf(" %h", word)};
      end
      read_status(status);
      $display("%0.3f us hunt try %0d: %s low for %0.3f ns, pkt_rx_ready up %0d clk_pkt edges after the release, payload words%s, then %s",
               $realtime / 1000.0, number, reset_name, width_ns, edges, sent, status_text(status));
      if (status[STATUS_FRAMING_ERROR] !== 1'b0 || status[STATUS_COMMITTED] !== 1'b1) begin
        errors_seen++;
        bench.fail($sformatf("%0d payload words after a %s pulse of %0.3f ns: framing_error %b, committed %b", words, reset_name,
                             width_ns, status[STATUS_FRAMING_ERROR], status[STATUS_COMMITTED]));
      end
      check_shadow_registers();
    endtask

    // The interface specification, Packets: after a reset of either domain the parser hunts, and payload words
    // before the first header are discarded without setting framing_error.
    task test_hunt_after_reset();
      bit core_reset[$];
      int words[$];
      real width_ns[$];
      int errors_seen;

      // each reset, two and three words, fixed widths and one drawn
      for (int kind = 0; kind < 4; kind++) begin
        foreach (HUNT_WIDTHS_NS[i])
          width_ns.push_back(HUNT_WIDTHS_NS[i]);
        width_ns.push_back(random_between(0.3, 1000.0));
        while (words.size() < width_ns.size()) begin
          core_reset.push_back(kind >= 2);
          words.push_back(2 + kind % 2);
        end
      end

      errors_seen = 0;
      foreach (width_ns[i])
        hunt_try(i + 1, core_reset[i], words[i], width_ns[i], errors_seen);
      $display("hunt after reset: %0d tries, %0d with framing_error set or committed clear", width_ns.size(), errors_seen);
    endtask

    // one pulse inside cycle copy_cycle of a committed acquisition, test_mode high
    task copy_pulse_try(int number, int copy_cycle);
      acq_record_pkg::acquisition record;
      acq_record_pkg::acquisition check;
      longint pulse_cycle;
      longint end_cycle;

      @(negedge vif.clk_core);
      bench.raise_test_mode();
      bench.wait_core(20);

      bench.acquire(bench.new_field(bench.random_rate()), acq_record_pkg::EXPECT_NONE, -1, record);
      bench.wait_until(record.start + copy_cycle - 1);
      #(COPY_PULSE_DELAY_NS);
      pulse_cycle = vif.cycle - record.start;
      bench.assert_core_reset();
      #(COPY_PULSE_WIDTH_NS);
      end_cycle = vif.cycle - record.start;
      vif.rst_core_n = 1'b1;
      $display("%0.3f us copy pulse try %0d: rst_core_n low for %0.1f ns from %0.1f ns into cycle %0d of the acquisition, byte %0d of the copy",
               $realtime / 1000.0, number, COPY_PULSE_WIDTH_NS, COPY_PULSE_DELAY_NS, pulse_cycle, pulse_cycle - COPY_FIRST_CYCLE);

      // a pulse across an edge, or outside the copy, would let a lost reset pass
      if (end_cycle != pulse_cycle)
        bench.fail($sformatf("copy pulse try %0d: the pulse spans a clk_core edge (cycles %0d to %0d)", number, pulse_cycle, end_cycle));
      if (pulse_cycle != copy_cycle)
        bench.fail($sformatf("copy pulse try %0d: the pulse fell in cycle %0d, not %0d", number, pulse_cycle, copy_cycle));
      bench.wait_core(20);

      // func again, with the resets high since no shift has run
      @(negedge vif.clk_core);
      bench.lower_test_mode(1'b0);
      link.restart();
      link.ready_percent = 100;
      link.suspended = 0;
      bench.outputs_free = 0;
      bench.wait_core(5);

      // an uncommitted write keeps the working set that the pulse left, which must be the default one
      bench.write_rate(0, bench.shadow_rate[0]);
      bench.link_barrier();
      bench.check_status(1'b0);
      bench.acquire_and_wait(bench.random_rate(), check);
      for (int t = 0; t < TRACKS; t++)
        bench.check_register(bench.REG_LAST_PHASE + t);
      bench.check_register(bench.REG_LAST_RATE);
      bench.check_register(bench.REG_LAST_BEST);
      bench.check_register(bench.REG_LAST_OFFSET);
      $display("%0.3f us copy pulse try %0d: the next acquisition loaded on the default working set", $realtime / 1000.0, number);

      // committed again for the next try
      bench.commit();
      bench.link_barrier();
    endtask

    // The interface specification, Clocks, resets and modes: with test_mode high the reset synchronizers are
    // bypassed, so a core reset pulse can fall between two clk_core edges. Every core flip-flop must still
    // return to its reset value, the partitions' working pattern among them. The pulses fall on the copy's
    // first byte, its last and one drawn between.
    task test_copy_reset_pulse();
      int cycles[$];
      cycles = '{COPY_FIRST_CYCLE, COPY_LAST_CYCLE};
      cycles.push_back(COPY_FIRST_CYCLE + 1 + acq_stimulus_pkg::random_range(PATTERN_BYTES - 3));
      foreach (cycles[i])
        copy_pulse_try(i + 1, cycles[i]);
      $display("copy reset pulse: %0d tries", cycles.size());
    endtask

    // The bench takes twelve runs at most, so the port runs share one: test=ports, or any other run with
    // +then_ports, after which they follow from a second power-on.
    task run(string test, real core_period);
      if (test != "ports" && test != "tap_start_held_tck" && test != "tap_start_core_reset" &&
          test != "hunt_after_reset" && test != "copy_reset_pulse") begin
        bench.run(test, core_period);
        if (!$test$plusargs("then_ports") || bench.errors != 0)
          return;
        test = "ports";
      end
      $display("test %s, clk_core %f ns, %0d lanes, latency bound %0d", test, core_period, LANES, bench.LATENCY_BOUND);
      bench.period = core_period;
      bench.power_on();
      case (test)
        "tap_start_held_tck": test_tap_start_held_tck();
        "tap_start_core_reset": test_tap_start_core_reset();
        "hunt_after_reset": test_hunt_after_reset();
        "copy_reset_pulse": test_copy_reset_pulse();
        default: begin
          test_tap_start_held_tck();
          test_tap_start_core_reset();
          test_hunt_after_reset();
          test_copy_reset_pulse();
        end
      endcase
      bench.wait_all_closed();
      bench.wait_core(20);

      bench.errors += link.errors + tap.errors;
      $display("%0d loads, %0.1f us simulated", bench.load_count, $realtime / 1000.0);
      if (bench.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", bench.errors);
        $error("bench failed");
      end
    endtask

  endclass

endpackage
