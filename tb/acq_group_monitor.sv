`timescale 1ns/1ps

// port checks of one partition, bound into every acq_group instance
module acq_group_monitor
  import acq_pkg::*;
(
  input logic                     clk_core,
  input logic                     rst_core_n,
  input logic                     grp_sync,
  input logic                     ctl_sync_enable,
  input logic                     ctl_abort,
  input logic                     ctl_pass_start,
  input logic                     ctl_best_copy,
  input logic [LANE_INDEX_W-1:0]  ctl_best_lane,
  input logic                     ctl_best_read,
  input logic                     res_capture_done,
  input logic                     res_pass_done,
  input logic                     res_valid,
  input logic                     res_best,
  input logic [CORR_W-1:0]        res_i,
  input logic [CORR_W-1:0]        res_q,
  input logic                     bist_start,
  input logic                     bist_busy,
  input logic                     bist_done,
  input logic [GROUP_TRACKS-1:0]  bist_fail
);

  // cycles counted from the request at the pin as cycle 0
  localparam int CAPTURE_DONE_CYCLE = 1026;
  localparam int PASS_DONE_CYCLE = 1035;
  localparam int BEST_FIRST_CYCLE = 3;
  localparam int BIST_BUSY_CYCLE = 3;
  localparam int BIST_DONE_CYCLE = 2568;
  localparam int PASS_WORDS = LANES * GROUP_TRACKS;

  // a request that stops a capture, pass or stream leaves the outcome due in the next three cycles open
  localparam int STOP_SLACK = 3;

  // a best stream held back by a pass stream has no specified start, so it may start within this many cycles
  localparam int BEST_WAIT = 4;

  string name;
  int errors = 0;
  bit armed = 0;
  longint edge_count = 0;

  // capture and pass
  longint capture_due = -1;
  longint pass_due = -1;
  longint stop_cycle = -100;
  bit pass_known = 1;

  // result stream
  typedef enum {IDLE, PASS_STREAM, BEST_STREAM, BEST_WAIT_STATE} stream_state_t;
  stream_state_t stream = IDLE;
  int words_left = 0;
  int word_index = 0;
  longint best_start = -1;
  longint best_wait_until = -1;
  bit best_pending = 0;
  longint grace_until = -1;

  // results of the last two passes and the best registers, as seen on the stream
  logic [2*CORR_W-1:0] results [2][LANES][GROUP_TRACKS];
  bit result_known [2][LANES][GROUP_TRACKS];
  int pass_number = 0;
  longint copy_cycle = -100;
  int best_pass = -1;
  int best_lane = 0;
  bit best_known = 1;

  // memory test
  longint bist_begin = -1;
  bit bist_held = 0;
  bit bist_known = 1;
  logic [GROUP_TRACKS-1:0] held_fail = '0;
  logic [GROUP_TRACKS-1:0] expected_fail = '0;

  function void fail(string message);
    errors++;
    acq_record_pkg::port_errors++;
    if (errors <= 10)
      $display("BENCH FAIL: %0.3f us %s: %s", $realtime / 1000.0, name, message);
    if (errors == 1)
      $error("partition port check");
  endfunction

  // the bist_fault run names one stuck SRAM as u_groupG*g_track[T]
  function void find_stuck_sram();
    string place;
    string group_name;
    expected_fail = '0;
    if ($value$plusargs("sram_stuck=%s", place) && place.len() == 19) begin
      group_name = {place.substr(0, 7), "."};
      for (int i = 0; i + 9 <= name.len(); i++)
        if (name.substr(i, i + 8) == group_name)
          expected_fail = GROUP_TRACKS'(1) << place.substr(17, 17).atoi();
    end
  endfunction

  initial begin
    name = $sformatf("%m");
    find_stuck_sram();
  end

  function void clear_state();
    capture_due = -1;
    pass_due = -1;
    pass_known = 1;
    stream = IDLE;
    best_pending = 0;
    grace_until = -1;
    pass_number = 0;
    copy_cycle = -100;
    best_pass = -1;
    best_known = 1;
    bist_begin = -1;
    bist_held = 0;
    bist_known = 1;
    held_fail = '0;
    foreach (result_known[p, l, t])
      result_known[p][l][t] = 0;
  endfunction

  // every output is driven by a register that the reset clears at once
  function void check_reset(string when);
    if (res_capture_done !== 1'b0 || res_pass_done !== 1'b0 || res_valid !== 1'b0 || res_best !== 1'b0
        || bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== '0)
      fail($sformatf("%s: capture_done %b pass_done %b valid %b best %b bist busy %b done %b fail %b", when,
                     res_capture_done, res_pass_done, res_valid, res_best, bist_busy, bist_done, bist_fail));
  endfunction

  always @(negedge rst_core_n) begin
    armed = 1;
    clear_state();
    #0.01;
    if (rst_core_n === 1'b0)
      check_reset("reset asserted");
  end

  // an outcome due within the slack of a stop is left open
  function bit open_outcome(longint now);
    return now > stop_cycle && now <= stop_cycle + STOP_SLACK;
  endfunction

  function void check_done(logic done, ref longint due, input longint now, input string what);
    if (done === 1'b1) begin
      if (due != now && !open_outcome(now))
        fail($sformatf("%s with none due in this cycle", what));
      if (due == now)
        due = -1;
    end else if (done !== 1'b0) begin
      fail($sformatf("%s unknown", what));
    end else if (due == now) begin
      fail($sformatf("%s missing", what));
      due = -1;
    end
  endfunction

  function void check_capture_and_pass(longint now, bit stop, bit accepted_sync);
    check_done(res_capture_done, capture_due, now, "res_capture_done");
    if (pass_known)
      check_done(res_pass_done, pass_due, now, "res_pass_done");

    // a stop or a new capture ends the capture and pass in progress
    if (stop || accepted_sync) begin
      stop_cycle = now;
      capture_due = -1;
      pass_due = -1;
      pass_known = 1;
    end
    if (accepted_sync)
      capture_due = now + CAPTURE_DONE_CYCLE;

    // a pass start during a capture or a pass is ignored, and one at the very end of either is not judged
    if (ctl_pass_start === 1'b1 && !stop && !accepted_sync) begin
      if (capture_due < 0 && pass_due < 0)
        pass_due = now + PASS_DONE_CYCLE;
      else if ((capture_due >= 0 && capture_due <= now + STOP_SLACK) || (pass_due >= 0 && pass_due <= now + STOP_SLACK))
        pass_known = 0;
    end
  endfunction

  // result stream
  function void take_word(longint now);
    int slot;
    int lane;
    int track;
    logic [2*CORR_W-1:0] word;
    logic [2*CORR_W-1:0] expected;
    word = {res_i, res_q};
    lane = word_index / GROUP_TRACKS;
    track = word_index % GROUP_TRACKS;
    if (stream == PASS_STREAM) begin
      if (res_best !== 1'b0)
        fail($sformatf("pass word %0d with res_best high", word_index));
      slot = pass_number % 2;
      results[slot][lane][track] = word;
      result_known[slot][lane][track] = 1;
    end else begin
      if (res_best !== 1'b1)
        fail($sformatf("best word %0d with res_best low", word_index));
      if (best_known && best_pass < 0) begin
        if (word !== '0)
          fail($sformatf("best word %0d is %h with no copy since the reset", track, word));
      end else if (best_known && best_pass >= pass_number - 1 && result_known[best_pass % 2][best_lane][track]) begin
        expected = results[best_pass % 2][best_lane][track];
        if (word !== expected)
          fail($sformatf("best word %0d is %h, lane %0d of that pass gave %h", track, word, best_lane, expected));
      end
    end
    word_index++;
    words_left--;
    if (words_left == 0) begin
      if (best_pending) begin
        stream = BEST_WAIT_STATE;
        best_wait_until = now + BEST_WAIT;
      end else begin
        stream = IDLE;
      end
    end
  endfunction

  function void check_stream(longint now, bit stop);
    // a best stream that waited for a pass stream starts with its first best word
    if (stream == BEST_WAIT_STATE) begin
      if (res_valid === 1'b1 && res_best === 1'b1) begin
        stream = BEST_STREAM;
        words_left = GROUP_TRACKS;
        word_index = 0;
        best_pending = 0;
      end else if (res_valid === 1'b1) begin
        fail("a pass word where the held best stream was due");
      end else if (now > best_wait_until) begin
        fail("a best stream held back by a pass stream was not sent");
        stream = IDLE;
        best_pending = 0;
      end
    end
    if (stream == IDLE && best_start == now) begin
      stream = BEST_STREAM;
      words_left = GROUP_TRACKS;
      word_index = 0;
      best_start = -1;
    end

    // the word of this cycle
    if (now <= grace_until) begin
      if (stream != IDLE && res_valid === 1'b1)
        take_word(now);
    end else if (stream == PASS_STREAM || stream == BEST_STREAM) begin
      if (res_valid !== 1'b1) begin
        fail($sformatf("%s stream stopped after %0d words", stream == PASS_STREAM ? "pass" : "best", word_index));
        stream = IDLE;
        best_pending = 0;
      end else begin
        take_word(now);
      end
    end else if (stream == IDLE && res_valid !== 1'b0) begin
      fail($sformatf("result word %h %h (best %b) with no stream due", res_i, res_q, res_best));
    end

    // a pass end starts its stream at once, and a best stream it cuts is sent again whole
    if (res_pass_done === 1'b1 && open_outcome(now)) begin
      stream = IDLE;
      best_start = -1;
      grace_until = now + PASS_WORDS + 2;
    end else if (res_pass_done === 1'b1) begin
      if (stream == BEST_STREAM || best_start >= 0)
        best_pending = 1;
      if (copy_cycle == now - 1)
        best_known = 0;
      pass_number++;
      foreach (result_known[p, l, t])
        if (p == pass_number % 2)
          result_known[p][l][t] = 0;
      stream = PASS_STREAM;
      words_left = PASS_WORDS;
      word_index = 0;
      best_start = -1;
    end

    // best copy: the copy acts in the next cycle, and one next to a pass end is not judged
    if (ctl_best_copy === 1'b1 && ctl_best_lane < LANE_INDEX_W'(LANES)) begin
      best_lane = int'(ctl_best_lane);
      best_pass = pass_number;
      best_known = 1;
      copy_cycle = now;
    end

    if (ctl_best_read === 1'b1 && !stop) begin
      if (stream == IDLE && best_start < 0 && !best_pending)
        best_start = now + BEST_FIRST_CYCLE;
      else
        best_pending = 1;
    end

    // a stop ends every stream, and a word already on its way may still leave
    if (stop) begin
      stream = IDLE;
      best_pending = 0;
      best_start = -1;
      grace_until = now + 2;
    end
  endfunction

  // memory test
  function void check_bist(longint now);
    longint step;
    if (bist_begin >= 0 && bist_known) begin
      step = now - bist_begin;
      if (step >= BIST_BUSY_CYCLE && step < BIST_DONE_CYCLE) begin
        if (bist_busy !== 1'b1 || bist_done !== 1'b0)
          fail($sformatf("cycle %0d of BIST: busy %b done %b", step, bist_busy, bist_done));
      end else if (step == BIST_DONE_CYCLE) begin
        if (bist_busy !== 1'b0 || bist_done !== 1'b1)
          fail($sformatf("cycle %0d of BIST: busy %b done %b, not done", step, bist_busy, bist_done));
        if (bist_fail !== expected_fail)
          fail($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail));
        held_fail = bist_fail;
        bist_held = 1;
        bist_begin = -1;
      end
    end else if (bist_begin < 0 && bist_known) begin
      if (bist_busy !== 1'b0 || bist_done !== bist_held || bist_fail !== held_fail)
        fail($sformatf("BIST idle: busy %b done %b fail %b, expected done %b fail %b", bist_busy, bist_done, bist_fail, bist_held, held_fail));
    end

    // a start while the engine runs is ignored
    if (bist_start === 1'b1) begin
      if (bist_begin < 0) begin
        bist_begin = now;
        bist_known = 1;
      end else if (now - bist_begin >= BIST_DONE_CYCLE - STOP_SLACK) begin
        bist_known = 0;
        bist_begin = -1;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    bit stop;
    bit accepted_sync;
    if (rst_core_n === 1'b0) begin
      armed = 1;
      check_reset("in reset");
      clear_state();
    end else if (armed) begin
      stop = (ctl_abort === 1'b1) || (bist_start === 1'b1);
      accepted_sync = (grp_sync === 1'b1) && (ctl_sync_enable === 1'b1) && !stop;
      check_capture_and_pass(edge_count, stop, accepted_sync);
      check_stream(edge_count, stop);
      check_bist(edge_count);
    end
    edge_count++;
  end

endmodule

bind acq_group acq_group_monitor u_port_monitor (
  .clk_core         (clk_core),
  .rst_core_n       (rst_core_n),
  .grp_sync         (grp_sync),
  .ctl_sync_enable  (ctl_sync_enable),
  .ctl_abort        (ctl_abort),
  .ctl_pass_start   (ctl_pass_start),
  .ctl_best_copy    (ctl_best_copy),
  .ctl_best_lane    (ctl_best_lane),
  .ctl_best_read    (ctl_best_read),
  .res_capture_done (res_capture_done),
  .res_pass_done    (res_pass_done),
  .res_valid        (res_valid),
  .res_best         (res_best),
  .res_i            (res_i),
  .res_q            (res_q),
  .bist_start       (bist_start),
  .bist_busy        (bist_busy),
  .bist_done        (bist_done),
  .bist_fail        (bist_fail)
);
