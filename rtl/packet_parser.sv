module packet_parser (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        link_active,

  // words from the controller
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [15:0] word_data,

  // response words
  output logic        response_valid,
  input  logic        response_ready,
  output logic [15:0] response_data,

  // shadow set
  input  logic        shadow_hold,
  output logic        rate_write,
  output logic        pattern_write,
  output logic [5:0]  write_index,
  output logic [14:0] write_data,
  output logic        commit,

  // register reads
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_value_valid,
  input  logic [29:0] read_value,

  // commands and status
  output logic        clear,
  output logic        bist_start,
  output logic        framing_error
);

  localparam logic [2:0] OP_RATE = 3'd1;
  localparam logic [2:0] OP_PATTERN = 3'd2;
  localparam logic [2:0] OP_COMMIT = 3'd3;
  localparam logic [2:0] OP_BIST = 3'd4;
  localparam logic [2:0] OP_READ = 3'd5;
  localparam logic [2:0] OP_CLEAR = 3'd6;

  typedef enum logic [1:0] {
    HUNT,
    HEADER,
    PAYLOAD,
    RESPOND
  } parser_state_t;

  typedef enum logic [1:0] {
    RESPONSE_HEADER,
    RESPONSE_LOW,
    RESPONSE_HIGH
  } response_step_t;

  parser_state_t  state;
  response_step_t step;
  logic           payload_rate;
  logic [5:0]     payload_index;

  // word decode
  logic        is_header;
  logic [2:0]  opcode;
  logic        take;
  logic        header_taken;
  logic        payload_taken;

  assign is_header = word_data[15];
  assign opcode = word_data[14:12];

  // A payload waits while the shadow set is held, and a header that cuts the packet does not.
  always_comb begin
    case (state)
      HUNT, HEADER: word_ready = 1'b1;
      PAYLOAD: word_ready = is_header | !shadow_hold;
      default: word_ready = 1'b0;
    endcase
  end

  assign take = word_valid & word_ready;
  assign header_taken = take & is_header;
  assign payload_taken = take & !is_header & state == PAYLOAD;

  // commands, carried out in the cycle the word is taken
  assign rate_write = payload_taken & payload_rate;
  assign pattern_write = payload_taken & !payload_rate;
  assign write_index = payload_index;
  assign write_data = word_data[14:0];
  assign commit = header_taken & opcode == OP_COMMIT;
  assign clear = header_taken & opcode == OP_CLEAR;
  assign bist_start = header_taken & opcode == OP_BIST;
  assign read_request = header_taken & opcode == OP_READ;
  assign framing_error = take & (is_header ? opcode == 3'd0 || opcode == 3'd7 || state == PAYLOAD
                                           : state == HEADER);

  // framing
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= HUNT;
      step <= RESPONSE_HEADER;
      payload_rate <= 1'b0;
      payload_index <= '0;
      read_address <= '0;
    end else if (!link_active) begin
      state <= HUNT;
    end else begin
      if (header_taken) begin
        payload_rate <= opcode == OP_RATE;
        payload_index <= word_data[5:0];
        case (opcode)
          OP_RATE, OP_PATTERN: state <= PAYLOAD;
          OP_READ: state <= RESPOND;
          default: state <= HEADER;
        endcase
        if (opcode == OP_READ) begin
          read_address <= word_data[11:0];
          step <= RESPONSE_HEADER;
        end
      end else if (take && state != HUNT) begin
        state <= HEADER;
      end

      if (state == RESPOND && response_valid && response_ready) begin
        case (step)
          RESPONSE_HEADER: step <= RESPONSE_LOW;
          RESPONSE_LOW: step <= RESPONSE_HIGH;
          default: state <= HEADER;
        endcase
      end
    end
  end

  // response words
  always_comb begin
    case (step)
      RESPONSE_HEADER: response_data = {1'b1, OP_READ, read_address};
      RESPONSE_LOW: response_data = {1'b0, read_value[14:0]};
      default: response_data = {1'b0, read_value[29:15]};
    endcase
  end

  assign response_valid = state == RESPOND && (step == RESPONSE_HEADER || read_value_valid);

endmodule
