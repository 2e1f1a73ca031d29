module rate_fit
  import acq_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               start,
  input  logic [4:0]                         best_index,

  // score and rate reads
  output logic [4:0]                         read_index,
  input  logic [SCORE_W-1:0]                 read_score,
  input  logic [HYPOTHESES*RATE_FIELD_W-1:0] working_rate,
  output logic                               rates_taken,

  // result, held until the next start
  output logic                               ready,
  output logic [4:0]                         best,
  output logic [RATE_FIELD_W-1:0]            best_rate,
  output logic signed [10:0]                 offset,
  output logic [TRK_RATE_W-1:0]              rate
);

  localparam int SUM_W = SCORE_W + 1;
  localparam int DIVISOR_W = SCORE_W + 3;
  localparam int HALF_W = DIVISOR_W / 2;
  localparam int QUOTIENT_W = 10;
  localparam int PRODUCT_W = 11 + RATE_FIELD_W + 1;

  // steps after start
  localparam logic [4:0] STEP_LOW = 5'd1;
  localparam logic [4:0] STEP_MID = 5'd2;
  localparam logic [4:0] STEP_HIGH = 5'd3;
  localparam logic [4:0] STEP_SUM = 5'd4;
  localparam logic [4:0] STEP_DENOMINATOR = 5'd5;
  localparam logic [4:0] STEP_DIVIDE = 5'd6;
  localparam logic [4:0] STEP_OFFSET = 5'd27;
  localparam logic [4:0] STEP_PRODUCT = 5'd28;
  localparam logic [4:0] STEP_RATE = 5'd29;

  logic                         busy;
  logic [4:0]                   step;
  logic                         gated_clk;
  logic                         edge_best;

  logic [RATE_FIELD_W-1:0]      rate_read;
  logic [SCORE_W-1:0]           score_low;
  logic [SCORE_W-1:0]           score_mid;
  logic [SCORE_W-1:0]           score_high;
  logic [RATE_FIELD_W-1:0]      rate_low;
  logic [RATE_FIELD_W-1:0]      rate_high;
  logic [SUM_W-1:0]             neighbour_sum;
  logic signed [SUM_W:0]        numerator;
  logic signed [RATE_FIELD_W:0] rate_span;
  logic signed [SUM_W+1:0]      half_denominator;
  logic [SCORE_W-1:0]           magnitude;
  logic                         negative;
  logic                         skip;
  logic [DIVISOR_W-2:0]         remainder;
  logic [DIVISOR_W-1:0]         divisor;
  logic [DIVISOR_W-1:0]         shifted;
  logic [HALF_W:0]              low_difference;
  logic [HALF_W:0]              high_difference;
  logic [HALF_W-1:0]            low_part;
  logic                         borrow;
  logic [QUOTIENT_W-1:0]        quotient;
  logic signed [PRODUCT_W-1:0]  product;
  logic signed [PRODUCT_W-1:0]  rate_base;
  logic signed [PRODUCT_W-1:0]  rate_sum;

  // step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      best <= '0;
      ready <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        best <= best_index;
        ready <= 1'b0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == STEP_RATE) begin
          busy <= 1'b0;
          ready <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (step)
      5'd0: read_index = best - 1'b1;
      5'd1: read_index = best;
      default: read_index = best + 1'b1;
    endcase
  end

  assign rates_taken = busy && (step == STEP_MID);
  assign edge_best = (best == 5'd0) || (best == 5'(HYPOTHESES - 1));

  // held open in scan test and while the core reset is asserted, so that the registers behind it take the
  // reset at a clock edge as the ungated ones do
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_mode | ~rst_n),
    .gated_clk   (gated_clk)
  );

  // neighbour reads
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_read <= '0;
      score_low <= '0;
      score_mid <= '0;
      score_high <= '0;
      rate_low <= '0;
      best_rate <= '0;
      rate_high <= '0;
    end else begin
      rate_read <= working_rate[read_index*RATE_FIELD_W +: RATE_FIELD_W];
      if (step == STEP_LOW) begin
        score_low <= read_score;
        rate_low <= rate_read;
      end
      if (step == STEP_MID) begin
        score_mid <= read_score;
        best_rate <= rate_read;
      end
      if (step == STEP_HIGH) begin
        score_high <= read_score;
        rate_high <= rate_read;
      end
    end
  end

  // numerator and denominator
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_sum <= '0;
      numerator <= '0;
      rate_span <= '0;
      half_denominator <= '0;
      magnitude <= '0;
      negative <= 1'b0;
    end else begin
      if (step == STEP_SUM) begin
        neighbour_sum <= SUM_W'(score_low) + SUM_W'(score_high);
        numerator <= $signed({2'b00, score_high}) - $signed({2'b00, score_low});
        rate_span <= $signed({1'b0, rate_high}) - $signed({1'b0, rate_low});
      end
      if (step == STEP_DENOMINATOR) begin
        half_denominator <= $signed({2'b00, score_mid, 1'b0}) - $signed({2'b00, neighbour_sum});
        magnitude <= SCORE_W'(numerator < 0 ? -numerator : numerator);
        negative <= numerator < 0;
      end
    end
  end

  // restoring division of magnitude x 2^10 by the denominator, one quotient bit per two steps;
  // the 48-bit compare is split at the middle with the borrow registered between the halves
  assign shifted = {remainder, 1'b0};
  assign low_difference = {1'b0, shifted[HALF_W-1:0]} - {1'b0, divisor[HALF_W-1:0]};
  assign high_difference = {1'b0, shifted[DIVISOR_W-1:HALF_W]} - {1'b0, divisor[DIVISOR_W-1:HALF_W]} - (HALF_W+1)'(borrow);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      skip <= 1'b0;
      low_part <= '0;
      borrow <= 1'b0;
      quotient <= '0;
    end else begin
      if (step == STEP_DIVIDE) begin
        remainder <= (DIVISOR_W-1)'(magnitude);
        divisor <= DIVISOR_W'({half_denominator, 1'b0});
        skip <= edge_best || (half_denominator <= 0);
        quotient <= '0;
      end else if (step > STEP_DIVIDE && step < STEP_OFFSET) begin
        if (step[0]) begin
          low_part <= low_difference[HALF_W-1:0];
          borrow <= low_difference[HALF_W];
        end else begin
          if (!high_difference[HALF_W]) begin
            remainder <= (DIVISOR_W-1)'({high_difference[HALF_W-1:0], low_part});
          end else begin
            remainder <= shifted[DIVISOR_W-2:0];
          end
          quotient <= {quotient[QUOTIENT_W-2:0], !high_difference[HALF_W]};
        end
      end
    end
  end

  // refined rate
  assign rate_base = PRODUCT_W'({2'b10, best_rate, 6'b0});
  assign rate_sum = rate_base + (product >>> 5);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      product <= '0;
      rate <= '0;
    end else begin
      if (step == STEP_OFFSET) begin
        offset <= skip ? 11'sd0 : (negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient}));
      end
      if (step == STEP_PRODUCT) begin
        product <= offset * rate_span;
      end
      if (step == STEP_RATE) begin
        rate <= rate_sum[TRK_RATE_W-1:0];
      end
    end
  end

endmodule
