module tap_controller
  import acq_pkg::*;
(
  input  logic              clk_tap,
  input  logic              rst_tap_n,
  input  logic              test_mode,
  input  logic              test_tms,
  input  logic              test_tdi,
  output logic              test_tdo,

  // BIST start, handshake with the core
  output logic              start_request,
  input  logic              start_acknowledge,

  // core link, which falls with every core reset
  input  logic              core_up,
  input  logic              core_linked,
  output logic              tap_up,
  output logic              tap_linked,

  // BIST status from the core
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [TRACKS-1:0] bist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0AC00001;
  localparam int STATUS_W = TRACKS + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  logic              rst_n;
  tap_state_t        state;
  tap_state_t        state_next;
  tap_state_t        next_on_high;
  tap_state_t        next_on_low;
  logic [3:0]        instruction;
  logic [3:0]        instruction_shift;
  logic [31:0]       data_shift;
  logic              busy_seen;
  logic              done_seen;
  logic              done_held;
  logic [TRACKS-1:0] fail_held;
  logic              start_pending;
  logic              acknowledge_seen;
  logic              start_update;
  logic              request_open;
  logic              core_active;

  // TRST, released through its own synchronizer
  reset_sync u_reset (
    .clk       (clk_tap),
    .rst_in_n  (rst_tap_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // state machine, next state for each value of test_tms
  // two constant tables and one select keep the synthesized form free of bits that feed each other,
  // which the simulator failed to schedule
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin
        next_on_high = TEST_LOGIC_RESET;
        next_on_low = RUN_TEST_IDLE;
      end
      RUN_TEST_IDLE: begin
        next_on_high = SELECT_DR;
        next_on_low = RUN_TEST_IDLE;
      end
      SELECT_DR: begin
        next_on_high = SELECT_IR;
        next_on_low = CAPTURE_DR;
      end
      CAPTURE_DR: begin
        next_on_high = EXIT1_DR;
        next_on_low = SHIFT_DR;
      end
      SHIFT_DR: begin
        next_on_high = EXIT1_DR;
        next_on_low = SHIFT_DR;
      end
      EXIT1_DR: begin
        next_on_high = UPDATE_DR;
        next_on_low = PAUSE_DR;
      end
      PAUSE_DR: begin
        next_on_high = EXIT2_DR;
        next_on_low = PAUSE_DR;
      end
      EXIT2_DR: begin
        next_on_high = UPDATE_DR;
        next_on_low = SHIFT_DR;
      end
      UPDATE_DR: begin
        next_on_high = SELECT_DR;
        next_on_low = RUN_TEST_IDLE;
      end
      SELECT_IR: begin
        next_on_high = TEST_LOGIC_RESET;
        next_on_low = CAPTURE_IR;
      end
      CAPTURE_IR: begin
        next_on_high = EXIT1_IR;
        next_on_low = SHIFT_IR;
      end
      SHIFT_IR: begin
        next_on_high = EXIT1_IR;
        next_on_low = SHIFT_IR;
      end
      EXIT1_IR: begin
        next_on_high = UPDATE_IR;
        next_on_low = PAUSE_IR;
      end
      PAUSE_IR: begin
        next_on_high = EXIT2_IR;
        next_on_low = PAUSE_IR;
      end
      EXIT2_IR: begin
        next_on_high = UPDATE_IR;
        next_on_low = SHIFT_IR;
      end
      default: begin
        next_on_high = SELECT_DR;
        next_on_low = RUN_TEST_IDLE;
      end
    endcase
  end

  assign state_next = test_tms ? next_on_high : next_on_low;

  always_ff @(posedge clk_tap or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge clk_tap or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: instruction_shift <= IR_CAPTURE;
        SHIFT_IR: instruction_shift <= {test_tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // data registers, sharing one shift register
  always_ff @(posedge clk_tap or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= IDCODE_VALUE;
        IR_BIST_STATUS: data_shift[STATUS_W-1:0] <= {fail_held & {TRACKS{done_held}}, done_held, busy_seen};
        default: data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= {test_tdi, data_shift[31:1]};
        IR_BIST_STATUS: data_shift[STATUS_W-1:0] <= {test_tdi, data_shift[STATUS_W-1:1]};
        default: data_shift[0] <= test_tdi;
      endcase
    end
  end

  // data out, changed on the falling edge
  always_ff @(negedge clk_tap or negedge rst_n) begin
    if (!rst_n) begin
      test_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      test_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      test_tdo <= data_shift[0];
    end else begin
      test_tdo <= 1'b0;
    end
  end

  // BIST start, four-phase handshake
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge (
    .clk      (clk_tap),
    .rst_n    (rst_n),
    .data_in  (start_acknowledge),
    .data_out (acknowledge_seen)
  );

  // The acknowledge alone can miss a short core reset, so the core link has a guard of its own, whose
  // handshake keeps the core's up flag low until this side has seen it fall.
  crossing_guard u_core_link (
    .clk         (clk_tap),
    .rst_n       (rst_n),
    .peer_up     (core_up),
    .peer_linked (core_linked),
    .up          (tap_up),
    .linked      (tap_linked),
    .active      (core_active)
  );

  assign start_update = state == UPDATE_DR && instruction == IR_BIST_CTRL && data_shift[0];
  assign request_open = start_request | acknowledge_seen;

  // A start leaves at the update edge unless a request is open, and then waits here for the answer.
  // While the core link is down every start, waiting or requested, is dropped.
  always_ff @(posedge clk_tap or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else if (!core_active) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      if (start_update && (request_open || start_pending)) begin
        start_pending <= 1'b1;
      end else if (start_pending && !request_open) begin
        start_pending <= 1'b0;
      end
      if ((start_update || start_pending) && !request_open) begin
        start_request <= 1'b1;
      end else if (start_request && acknowledge_seen) begin
        start_request <= 1'b0;
      end
    end
  end

  // BIST status
  sync_bit u_busy (
    .clk      (clk_tap),
    .rst_n    (rst_n),
    .data_in  (bist_busy),
    .data_out (busy_seen)
  );

  sync_bit u_done (
    .clk      (clk_tap),
    .rst_n    (rst_n),
    .data_in  (bist_done),
    .data_out (done_seen)
  );

  // The fail flags cross without synchronizers. The core changes them only in the cycle that
  // sets done, and a run lasts far longer than the synchronizer, so they are stable when the
  // synchronized done first shows here and are taken exactly then.
  always_ff @(posedge clk_tap or negedge rst_n) begin
    if (!rst_n) begin
      done_held <= 1'b0;
      fail_held <= '0;
    end else begin
      done_held <= done_seen;
      if (done_seen && !done_held) begin
        fail_held <= bist_fail;
      end
    end
  end

  request_after_release: assert property (@(posedge clk_tap) disable iff (!rst_n) $rose(start_request) |-> $past(!acknowledge_seen));
  request_needs_core: assert property (@(posedge clk_tap) disable iff (!rst_n) $rose(start_request) |-> $past(core_active));

endmodule
