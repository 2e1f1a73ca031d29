module config_registers
  import acq_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_core_n,

  // packet writes
  input  logic                               rate_write,
  input  logic                               pattern_write,
  input  logic [5:0]                         write_index,
  input  logic [RATE_FIELD_W-1:0]            write_data,
  input  logic                               commit,
  output logic                               shadow_hold,
  output logic                               committed,

  // shadow set for readback
  output logic [HYPOTHESES*RATE_FIELD_W-1:0] shadow_rate,
  output logic [PATTERN_BITS-1:0]            shadow_pattern,

  // working set
  input  logic                               sync_accepted,
  input  logic                               tail_busy,
  output logic                               config_ready,
  output logic [HYPOTHESES*RATE_FIELD_W-1:0] working_rate,
  output logic                               working_pattern_write,
  output logic [5:0]                         working_pattern_address,
  output logic [7:0]                         working_pattern_data
);

  // defaults, rates 4096 + 256 h and pattern bytes 0x33
  function automatic logic [HYPOTHESES*RATE_FIELD_W-1:0] default_rates();
    logic [HYPOTHESES*RATE_FIELD_W-1:0] rates;
    for (int h = 0; h < HYPOTHESES; h++) begin
      rates[h*RATE_FIELD_W +: RATE_FIELD_W] = RATE_FIELD_W'(4096 + 256 * h);
    end
    return rates;
  endfunction

  localparam logic [HYPOTHESES*RATE_FIELD_W-1:0] DEFAULT_RATES = default_rates();

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    COPY
  } copy_state_t;

  copy_state_t copy_state;
  logic        take_shadow;
  logic [5:0]  copy_index;
  logic        committed_next;

  // shadow set
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_rate <= DEFAULT_RATES;
      shadow_pattern <= DEFAULT_PATTERN;
    end else begin
      for (int h = 0; h < HYPOTHESES; h++) begin
        if (rate_write && write_index[4:0] == 5'(h)) begin
          shadow_rate[h*RATE_FIELD_W +: RATE_FIELD_W] <= write_data;
        end
      end
      for (int i = 0; i < PATTERN_BYTES; i++) begin
        if (pattern_write && write_index == 6'(i)) begin
          shadow_pattern[i*8 +: 8] <= write_data[7:0];
        end
      end
    end
  end

  // A write in the cycle of sync_accepted still lands, so the decision to copy looks at the
  // committed flag as that write leaves it.
  always_comb begin
    committed_next = committed;
    if (rate_write | pattern_write) begin
      committed_next = 1'b0;
    end
    if (commit) begin
      committed_next = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      committed <= 1'b1;
    end else begin
      committed <= committed_next;
    end
  end

  // copy into the working set
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      copy_state <= IDLE;
      take_shadow <= 1'b0;
      copy_index <= '0;
      config_ready <= 1'b1;
      working_rate <= DEFAULT_RATES;
      working_pattern_write <= 1'b0;
      working_pattern_address <= '0;
      working_pattern_data <= '0;
    end else begin
      working_pattern_write <= 1'b0;
      if (sync_accepted) begin
        copy_state <= WAIT;
        take_shadow <= committed_next;
        copy_index <= '0;
        config_ready <= 1'b0;
      end else begin
        case (copy_state)
          WAIT: begin
            if (!take_shadow) begin
              copy_state <= IDLE;
              config_ready <= 1'b1;
            end else if (!tail_busy) begin
              copy_state <= COPY;
              working_rate <= shadow_rate;
            end
          end
          COPY: begin
            working_pattern_write <= 1'b1;
            working_pattern_address <= copy_index;
            working_pattern_data <= shadow_pattern[copy_index*8 +: 8];
            copy_index <= copy_index + 6'd1;
            if (copy_index == 6'd63) begin
              copy_state <= IDLE;
            end
          end
          default: begin
            config_ready <= !working_pattern_write;
          end
        endcase
      end
    end
  end

  assign shadow_hold = copy_state != IDLE;

  no_write_while_held: assert property (@(posedge clk_core) disable iff (!rst_core_n) shadow_hold |-> !(rate_write | pattern_write));

endmodule
