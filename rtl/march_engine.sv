module march_engine
  import acq_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    test_mode,
  input  logic                    test_mbist,

  // control
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic [GROUP_TRACKS-1:0] fail,

  // memories
  input  logic [GROUP_TRACKS-1:0] functional_enable,
  input  logic [WORD_W-1:0]       read_word [GROUP_TRACKS],
  output logic                    bist_enable,
  output logic                    bist_mem_enable,
  output logic                    bist_write_enable,
  output logic                    bist_read_enable,
  output logic [ADDR_W-1:0]       bist_address,
  output logic                    bist_data
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    SETTLE,
    RUN,
    HOLD,
    RELEASE,
    CHECK
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              engine_clk;
  state_t            state;
  logic [2:0]        element;
  logic              second_op;
  logic [ADDR_W-1:0] step;
  logic              descending;
  logic              paired;
  logic              write_op;
  logic              last_op;
  logic              last_address;
  logic              port_claim;
  logic              read_expect;
  logic [1:0]        check_pipe;
  logic [1:0]        expect_pipe;

  // engine clock
  // held open in scan test and while the core reset is asserted, so that the registers behind it take the
  // reset at a clock edge as the ungated ones do
  clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (start || busy),
    .test_enable (test_mode | ~rst_core_n),
    .gated_clk   (engine_clk)
  );

  assign busy = (state != IDLE);

  // march c- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign paired = (element != 3'd0) && (element != LAST_ELEMENT);
  assign write_op = (element == 3'd0) || second_op;
  assign last_address = (step == '1);
  assign last_op = (element == LAST_ELEMENT) && last_address;

  // sequence
  always_ff @(posedge engine_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      element <= '0;
      second_op <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            element <= '0;
            second_op <= 1'b0;
            step <= '0;
            done <= 1'b0;
          end
        end
        PREPARE: begin
          if (functional_enable == '0) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= RUN;
        end
        RUN: begin
          if (paired && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step <= step + ADDR_W'(1);
            if (last_address) begin
              element <= element + 3'd1;
            end
            if (last_op) begin
              state <= HOLD;
            end
          end
        end
        HOLD: begin
          state <= RELEASE;
        end
        RELEASE: begin
          state <= CHECK;
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // test port
  // A_BIST_EN rises after a cycle with the functional port idle, and two idle cycles pass before the first access
  assign port_claim = ((state == PREPARE) && (functional_enable == '0))
                   || (state == SETTLE)
                   || (state == RUN)
                   || (state == HOLD);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= test_mbist || port_claim;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_mem_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
      read_expect <= 1'b0;
    end else begin
      bist_mem_enable <= (state == RUN);
      bist_write_enable <= (state == RUN) && write_op;
      bist_read_enable <= (state == RUN) && !write_op;
      if (state == RUN) begin
        bist_address <= descending ? ~step : step;
        bist_data <= (element == 3'd1) || (element == 3'd3);
        read_expect <= (element == 3'd2) || (element == 3'd4);
      end
    end
  end

  // read check
  // read data reaches the read register two cycles after the access
  always_ff @(posedge engine_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_pipe <= '0;
      expect_pipe <= '0;
      fail <= '0;
    end else begin
      check_pipe <= {check_pipe[0], bist_read_enable};
      expect_pipe <= {expect_pipe[0], read_expect};
      if ((state == IDLE) && start) begin
        fail <= '0;
      end else if (check_pipe[1]) begin
        for (int t = 0; t < GROUP_TRACKS; t++) begin
          if (read_word[t] != {WORD_W{expect_pipe[1]}}) begin
            fail[t] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
