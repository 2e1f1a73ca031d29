module lane
  import acq_pkg::*;
  import group_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       test_mode,

  // pass control
  input  logic                       pass_begin,
  input  logic                       pass_active,
  input  logic                       lane_marker,
  input  logic                       pass_end,
  input  logic [RATE_FIELD_W-1:0]    rate,
  input  logic                       enable,

  // working pattern
  input  logic [PATTERN_BITS-1:0]    pattern,

  // coefficients of every track
  input  logic signed [W1_W-1:0]     w1 [GROUP_TRACKS],
  input  logic signed [W2_W-1:0]     w2 [GROUP_TRACKS],
  input  logic signed [SAMPLE_W-1:0] center [GROUP_TRACKS],

  // correlations
  output logic signed [CORR_W-1:0]   correlation_i [GROUP_TRACKS],
  output logic signed [CORR_W-1:0]   correlation_q [GROUP_TRACKS]
);

  localparam int INDEX_W = $clog2(OUTPUTS);
  localparam int BYTE_INDEX_W = $clog2(PATTERN_BYTES);

  logic                     lane_clk;
  logic                     clock_enable;
  logic [RATE_FIELD_W-1:0]  rate_field;
  logic                     lane_enabled;
  logic                     running;
  logic                     skip;
  logic [RATE_FRAC_W-1:0]   fraction;
  logic [INDEX_W-1:0]       output_index;
  logic [2:0]               drain;
  logic                     strobe;
  logic [7:0]               current_byte;
  logic [7:0]               next_byte;
  logic [BYTE_INDEX_W-1:0]  byte_index;
  logic                     i_bit;
  logic                     previous_bit;
  logic signed [Y_W-1:0]    y [GROUP_TRACKS];
  logic                     y_strobe [GROUP_TRACKS];
  logic                     y_i_bit [GROUP_TRACKS];
  logic                     y_q_bit [GROUP_TRACKS];

  // lane clock
  // the clock runs at set-up, at the marker and pass end (both clear the correlators), and while outputs are in flight
  assign clock_enable = pass_begin || lane_marker || pass_end || (pass_active && (running || (drain != 3'b000)));

  // held open in scan test and while the core reset is asserted, so that the registers behind it take the
  // reset at a clock edge as the ungated ones do
  clock_gate u_lane_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (test_mode | ~rst_core_n),
    .gated_clk   (lane_clk)
  );

  // phase accumulator
  // output k lies at 2^16 + k R, so the integer step to the next output is 1 plus the carry of the fraction
  assign strobe = running && !skip;

  always_ff @(posedge lane_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rate_field <= '0;
      lane_enabled <= 1'b0;
      running <= 1'b0;
      skip <= 1'b0;
      fraction <= '0;
      output_index <= '0;
      drain <= '0;
    end else begin
      drain <= {drain[1:0], running};
      if (pass_begin) begin
        rate_field <= rate;
        lane_enabled <= enable;
        running <= 1'b0;
      end else if (lane_marker) begin
        running <= lane_enabled;
        skip <= 1'b0;
        fraction <= '0;
        output_index <= '0;
      end else if (strobe) begin
        {skip, fraction} <= (RATE_FRAC_W+1)'(fraction) + (RATE_FRAC_W+1)'(rate_field);
        output_index <= output_index + INDEX_W'(1);
        if (output_index == INDEX_W'(OUTPUTS - 1)) begin
          running <= 1'b0;
        end
      end else begin
        skip <= 1'b0;
      end
    end
  end

  // reference bits
  // the next byte is fetched while the current one is in use, so the wide select has eight outputs of time
  assign i_bit = current_byte[output_index[2:0]];

  always_ff @(posedge lane_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      current_byte <= '0;
      next_byte <= '0;
      byte_index <= '0;
      previous_bit <= 1'b0;
    end else begin
      next_byte <= pattern[byte_index*8 +: 8];
      if (lane_marker) begin
        current_byte <= pattern[7:0];
        byte_index <= BYTE_INDEX_W'(1);
        previous_bit <= pattern[PATTERN_BITS-1];
      end else if (strobe) begin
        previous_bit <= i_bit;
        if (output_index[2:0] == 3'd7) begin
          current_byte <= next_byte;
          byte_index <= byte_index + BYTE_INDEX_W'(1);
        end
      end
    end
  end

  // tracks
  for (genvar track = 0; track < GROUP_TRACKS; track++) begin : g_track
    lane_horner u_horner (
      .lane_clk   (lane_clk),
      .rst_core_n (rst_core_n),
      .w1         (w1[track]),
      .w2         (w2[track]),
      .center     (center[track]),
      .mu         (fraction[RATE_FRAC_W-1 -: MU_W]),
      .strobe     (strobe),
      .i_bit      (i_bit),
      .q_bit      (previous_bit),
      .y          (y[track]),
      .y_strobe   (y_strobe[track]),
      .y_i_bit    (y_i_bit[track]),
      .y_q_bit    (y_q_bit[track])
    );

    lane_correlator u_correlator (
      .lane_clk      (lane_clk),
      .rst_core_n    (rst_core_n),
      .clear         (lane_marker || pass_end),
      .y             (y[track]),
      .strobe        (y_strobe[track]),
      .i_bit         (y_i_bit[track]),
      .q_bit         (y_q_bit[track]),
      .correlation_i (correlation_i[track]),
      .correlation_q (correlation_q[track])
    );
  end

endmodule
