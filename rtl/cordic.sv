module cordic
  import acq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       start,

  // best reads, one partition at a time
  output logic                       best_read,
  input  logic                       word_valid,
  input  logic                       word_best,
  input  logic [GROUPS*CORR_W-1:0]   word_i,
  input  logic [GROUPS*CORR_W-1:0]   word_q,

  // all pairs in, then 49152 - theta of every track, held until the next run
  output logic                       fed,
  output logic                       done,
  output logic [TRACKS*PHASE_W-1:0]  base_phase
);

  localparam int STAGES = 16;
  localparam int VECTOR_W = 24;
  localparam int TRACK_W = $clog2(TRACKS);
  localparam logic [PHASE_W-1:0] ANGLE [STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic                              active;
  logic                              waiting;
  logic [1:0]                        group;
  logic [1:0]                        word_count;
  logic                              take;
  logic                              gated_clk;
  logic                              tag_valid [STAGES+1];
  logic [TRACK_W-1:0]                tag_track [STAGES+1];

  logic signed [CORR_W-1:0]          feed_i;
  logic signed [CORR_W-1:0]          feed_q;
  logic signed [VECTOR_W-1:0]        feed_x;
  logic signed [VECTOR_W-1:0]        feed_y;
  logic signed [VECTOR_W-1:0]        x [STAGES+1];
  logic signed [VECTOR_W-1:0]        y [STAGES+1];
  logic [PHASE_W-1:0]                z [STAGES+1];

  // each read streams the best words of every partition, and only one partition's are taken,
  // so the pairs enter the pipeline as they arrive and need no buffer
  assign take = waiting && word_valid && word_best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      group <= '0;
      word_count <= '0;
      best_read <= 1'b0;
      fed <= 1'b0;
      done <= 1'b0;
    end else begin
      best_read <= 1'b0;
      if (start) begin
        active <= 1'b1;
        waiting <= 1'b1;
        group <= '0;
        word_count <= '0;
        best_read <= 1'b1;
        fed <= 1'b0;
        done <= 1'b0;
      end else if (take) begin
        word_count <= word_count + 1'b1;
        if (word_count == 2'(GROUP_TRACKS - 1)) begin
          group <= group + 1'b1;
          if (group == 2'(GROUPS - 1)) begin
            waiting <= 1'b0;
            fed <= 1'b1;
          end else begin
            best_read <= 1'b1;
          end
        end
      end

      if (tag_valid[STAGES] && tag_track[STAGES] == TRACK_W'(TRACKS - 1)) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // track of each pipeline stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= STAGES; i++) begin
        tag_valid[i] <= 1'b0;
        tag_track[i] <= '0;
      end
    end else begin
      tag_valid[0] <= take;
      tag_track[0] <= {group, word_count};
      for (int i = 0; i < STAGES; i++) begin
        tag_valid[i+1] <= tag_valid[i];
        tag_track[i+1] <= tag_track[i];
      end
    end
  end

  // held open in scan test and while the core reset is asserted, so that the registers behind it take the
  // reset at a clock edge as the ungated ones do
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_mode | ~rst_n),
    .gated_clk   (gated_clk)
  );

  // left half-plane folded by half a turn
  always_comb begin
    feed_i = '0;
    feed_q = '0;
    for (int k = 0; k < GROUPS; k++) begin
      if (group == 2'(k)) begin
        feed_i = word_i[k*CORR_W +: CORR_W];
        feed_q = word_q[k*CORR_W +: CORR_W];
      end
    end
  end

  assign feed_x = VECTOR_W'(feed_i);
  assign feed_y = VECTOR_W'(feed_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else begin
      if (feed_x < 0) begin
        x[0] <= -feed_x;
        y[0] <= -feed_y;
        z[0] <= 16'd32768;
      end else begin
        x[0] <= feed_x;
        y[0] <= feed_y;
        z[0] <= 16'd0;
      end
    end
  end

  // one rotation per stage, z modulo one turn
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        x[i+1] <= '0;
        y[i+1] <= '0;
        z[i+1] <= '0;
      end else if (y[i] >= 0) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + ANGLE[i];
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - ANGLE[i];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_phase <= '0;
    end else if (tag_valid[STAGES]) begin
      for (int t = 0; t < TRACKS; t++) begin
        if (tag_track[STAGES] == TRACK_W'(t)) begin
          base_phase[t*PHASE_W +: PHASE_W] <= 16'd49152 - z[STAGES];
        end
      end
    end
  end

endmodule
