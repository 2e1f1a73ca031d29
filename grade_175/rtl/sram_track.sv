module sram_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // functional port
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // test port
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic sram_mem_enable;
  logic sram_bist_mem_enable;
  logic sram_bist_enable;
  logic access;

  // idle in scan test
  // A_BIST_EN is held low, its value outside BIST, so test_mode rising or falling outside BIST never switches it
  assign sram_mem_enable = mem_enable & ~test_mode;
  assign sram_bist_mem_enable = bist_mem_enable & ~test_mode;
  assign sram_bist_enable = bist_enable & ~test_mode;
  assign access = sram_mem_enable | sram_bist_mem_enable;

  // the datasheet allows no access in the cycle before or after A_BIST_EN changes; a reset clears
  // A_BIST_EN at any time, and the captured samples are lost with it anyway
  idle_before_bist_switch: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(sram_bist_enable) && !$isunknown($past(sram_bist_enable)) |-> !$past(access) && !access);

  idle_after_bist_switch: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(sram_bist_enable) && !$isunknown($past(sram_bist_enable)) |=> !access);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (sram_bist_enable),
    .A_BIST_MEN  (sram_bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
