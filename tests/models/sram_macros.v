// Behavioural models of the kit's single-port SRAM macros used by the design.
module sram_macro_model #(
  parameter ADDRESS_BITS = 6,
  parameter DATA_BITS = 64
) (
  input                         clk,
  input                         memory_enable,
  input                         write_enable,
  input                         read_enable,
  input      [ADDRESS_BITS-1:0] address,
  input      [DATA_BITS-1:0]    write_data,
  input      [DATA_BITS-1:0]    write_mask,
  output reg [DATA_BITS-1:0]    read_data
);

  reg [DATA_BITS-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
  reg                 expect_idle;

  // With +expect_sram_idle, every clock edge with A_MEN not low is an error (scan shift).
  initial expect_idle = $test$plusargs("expect_sram_idle");

  always @(posedge clk) begin
    if (expect_idle && memory_enable !== 1'b0)
      $display("ERROR: %m: A_MEN=%b at %0t in scan shift", memory_enable, $time);
    if (memory_enable && write_enable)
      memory[address] <= (memory[address] & ~write_mask) | (write_data & write_mask);
    if (memory_enable && read_enable)
      read_data <= memory[address];
  end

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_macro_model #(.ADDRESS_BITS(6), .DATA_BITS(64)) core (
    A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DOUT
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  sram_macro_model #(.ADDRESS_BITS(8), .DATA_BITS(32)) core (
    A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DOUT
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_macro_model #(.ADDRESS_BITS(9), .DATA_BITS(64)) core (
    A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DOUT
  );

endmodule
