module track_memory
  import acq_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                test_mode,

  // capture packer
  input  logic                pack_enable,
  input  logic [SAMPLE_W-1:0] sample,

  // functional port
  input  logic                read_next,
  input  logic                write_next,
  input  logic [ADDR_W-1:0]   address_next,
  output logic                mem_enable,
  output logic [WORD_W-1:0]   read_word,

  // test port
  input  logic                bist_enable,
  input  logic                bist_mem_enable,
  input  logic                bist_write_enable,
  input  logic                bist_read_enable,
  input  logic [ADDR_W-1:0]   bist_address,
  input  logic                bist_data
);

  logic              pack_clk;
  logic [WORD_W-1:0] pack_word;
  logic              write_enable;
  logic              read_enable;
  logic [ADDR_W-1:0] address;
  logic [WORD_W-1:0] read_data;

  // capture packer
  // held open in scan test and while the core reset is asserted, so that the registers behind it take the
  // reset at a clock edge as the ungated ones do
  clock_gate u_pack_gate (
    .clk         (clk_core),
    .enable      (pack_enable),
    .test_enable (test_mode | ~rst_core_n),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pack_word <= '0;
    end else begin
      pack_word <= {sample, pack_word[WORD_W-1:SAMPLE_W]};
    end
  end

  // port registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= '0;
    end else begin
      mem_enable <= read_next || write_next;
      write_enable <= write_next;
      read_enable <= read_next;
      if (read_next || write_next) begin
        address <= address_next;
      end
    end
  end

  sram_track u_sram (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (pack_word),
    .read_data         (read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   ({WORD_W{bist_data}})
  );

  // read register
  // the macro's output arrives late in the cycle, so it feeds this register with no logic in front
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

endmodule
