module bist_sequencer
  import acq_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              test_mbist,

  // starts
  input  logic              packet_start,
  input  logic              tap_request,
  output logic              tap_acknowledge,
  input  logic              tap_up,
  input  logic              tap_linked,
  output logic              core_up,
  output logic              core_linked,

  // datapath handshake
  output logic              bist_request,
  input  logic              bist_grant,
  output logic              sync_block,

  // partitions
  output logic              group_abort,
  output logic              group_bist_start,
  input  logic [GROUPS-1:0] group_bist_busy,
  input  logic [GROUPS-1:0] group_bist_done,
  input  logic [TRACKS-1:0] group_bist_fail,

  // status
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_pass,
  output logic [TRACKS-1:0] bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ARM,
    RUN
  } bist_state_t;

  bist_state_t state;
  logic        tap_request_seen;
  logic        tap_start;
  logic        tap_link_active;
  logic        start;

  // TAP start handshake
  // Both ends reset to the acknowledged state, so a request raised before a core reset is
  // answered without a start, which drops it as the reset drops a run.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_tap_request (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (tap_request),
    .data_out (tap_request_seen)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tap_acknowledge <= 1'b1;
    end else begin
      tap_acknowledge <= tap_request_seen;
    end
  end

  // The core's side of the TAP's link, whose up flag falls with every core reset. A request that reaches the
  // core before the TAP has seen the reset is not taken, since the link opens only after the TAP has dropped it.
  crossing_guard u_tap_link (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .peer_up     (tap_up),
    .peer_linked (tap_linked),
    .up          (core_up),
    .linked      (core_linked),
    .active      (tap_link_active)
  );

  assign tap_start = tap_request_seen & !tap_acknowledge & tap_link_active;
  assign start = packet_start | tap_start;

  // sequence
  // Busy, done and the fail flags are registers of their own because they cross to the TAP.
  // The fail flags change only when a run ends, so the TAP may sample them once it sees done.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      bist_request <= 1'b0;
      group_abort <= 1'b0;
      group_bist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= '0;
    end else begin
      group_abort <= 1'b0;
      group_bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            bist_request <= 1'b1;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
          end
        end
        WAIT: begin
          if (bist_grant) begin
            state <= ARM;
            bist_request <= 1'b0;
            group_abort <= 1'b1;
            group_bist_start <= 1'b1;
          end
        end
        ARM: begin
          if (|group_bist_busy) begin
            state <= RUN;
          end
        end
        default: begin
          if (&group_bist_done && !(|group_bist_busy)) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= !(|group_bist_fail);
            bist_fail <= group_bist_fail;
          end
        end
      endcase
    end
  end

  // static test input, never registered
  assign sync_block = bist_busy | test_mbist;

  grant_after_request: assert property (@(posedge clk_core) disable iff (!rst_core_n) bist_grant |-> bist_request);
  fail_stable_while_done: assert property (@(posedge clk_core) disable iff (!rst_core_n) bist_done && $past(bist_done) |-> $stable(bist_fail));

endmodule
