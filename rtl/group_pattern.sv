module group_pattern
  import acq_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    write,
  input  logic [5:0]              address,
  input  logic [7:0]              data,
  output logic [PATTERN_BITS-1:0] pattern
);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pattern <= DEFAULT_PATTERN;
    end else if (write) begin
      for (int i = 0; i < PATTERN_BYTES; i++) begin
        if (address == 6'(i)) begin
          pattern[i*8 +: 8] <= data;
        end
      end
    end
  end

endmodule
