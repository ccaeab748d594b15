// Single-port 512 x 64 SRAM wrapper with BIST tied off and scan-safe enables.
module sram_512x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [8:0] address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic memory_enable;
  logic write_enable;
  logic read_enable;

  // The macro stays idle in scan shift, so shift patterns never write it.
  assign memory_enable = enable & ~scan_en;
  assign write_enable  = memory_enable & write;
  assign read_enable   = memory_enable & ~write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
