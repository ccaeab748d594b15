package sram_activity;
  longint unsigned accesses = 0;              // enabled cycles of every macro
  string           last_access = "";

  function automatic void note_access(string where);
    accesses = accesses + 1;
    last_access = where;
  endfunction
endpackage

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
  input                         bist_clk,
  input                         bist_enable,
  input                         bist_memory_enable,
  input                         bist_write_enable,
  input                         bist_read_enable,
  input      [ADDRESS_BITS-1:0] bist_address,
  input      [DATA_BITS-1:0]    bist_write_data,
  input      [DATA_BITS-1:0]    bist_write_mask,
  output     [DATA_BITS-1:0]    read_data
);

  import sram_activity::*;

  reg  [DATA_BITS-1:0]    memory [0:(1 << ADDRESS_BITS) - 1];
  reg  [DATA_BITS-1:0]    data_out;
  reg                     expect_idle;
  string                  instance_name;

  // BIST MULTIPLEXER
  wire                    port_clk      = bist_enable ? bist_clk : clk;
  wire                    port_enable   = bist_enable ? bist_memory_enable : memory_enable;
  wire                    port_write    = bist_enable ? bist_write_enable : write_enable;
  wire                    port_read     = bist_enable ? bist_read_enable : read_enable;
  wire [ADDRESS_BITS-1:0] port_address  = bist_enable ? bist_address : address;
  wire [DATA_BITS-1:0]    port_data     = bist_enable ? bist_write_data : write_data;
  wire [DATA_BITS-1:0]    port_mask     = bist_enable ? bist_write_mask : write_mask;
  wire [DATA_BITS-1:0]    merged_word   = (memory[port_address] & ~port_mask) | (port_data & port_mask);

  // With +expect_sram_idle, every clock edge with A_MEN not low is an error (scan shift).
  initial begin
    expect_idle = $test$plusargs("expect_sram_idle");
    instance_name = $sformatf("%m");
  end

  // ACCESS
  // A read enabled together with a write passes the written word to A_DOUT, as in the kit's
  // model. The design never asks for that, so it is reported as an error.
  always @(posedge port_clk) begin
    if (expect_idle && memory_enable !== 1'b0)
      $display("ERROR: %m: A_MEN=%b at %0t in scan shift", memory_enable, $time);

    if (port_enable === 1'b1)
      note_access(instance_name);

    if (port_enable === 1'b1 && port_write === 1'b1 && port_read === 1'b1)
      $error("A_REN and A_WEN both high in an enabled cycle, address %0d", port_address);

    if (port_enable == 1'b1 && port_write == 1'b1) begin
      memory[port_address] <= merged_word;
      if (port_read == 1'b1)
        data_out <= merged_word;
    end else if (port_enable == 1'b1 && port_read == 1'b1) begin
      data_out <= memory[port_address];
    end
  end

  assign read_data = data_out;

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
    .clk                (A_CLK),
    .memory_enable      (A_MEN),
    .write_enable       (A_WEN),
    .read_enable        (A_REN),
    .address            (A_ADDR),
    .write_data         (A_DIN),
    .write_mask         (A_BM),
    .bist_clk           (A_BIST_CLK),
    .bist_enable        (A_BIST_EN),
    .bist_memory_enable (A_BIST_MEN),
    .bist_write_enable  (A_BIST_WEN),
    .bist_read_enable   (A_BIST_REN),
    .bist_address       (A_BIST_ADDR),
    .bist_write_data    (A_BIST_DIN),
    .bist_write_mask    (A_BIST_BM),
    .read_data          (A_DOUT)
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
    .clk                (A_CLK),
    .memory_enable      (A_MEN),
    .write_enable       (A_WEN),
    .read_enable        (A_REN),
    .address            (A_ADDR),
    .write_data         (A_DIN),
    .write_mask         (A_BM),
    .bist_clk           (A_BIST_CLK),
    .bist_enable        (A_BIST_EN),
    .bist_memory_enable (A_BIST_MEN),
    .bist_write_enable  (A_BIST_WEN),
    .bist_read_enable   (A_BIST_REN),
    .bist_address       (A_BIST_ADDR),
    .bist_write_data    (A_BIST_DIN),
    .bist_write_mask    (A_BIST_BM),
    .read_data          (A_DOUT)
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
    .clk                (A_CLK),
    .memory_enable      (A_MEN),
    .write_enable       (A_WEN),
    .read_enable        (A_REN),
    .address            (A_ADDR),
    .write_data         (A_DIN),
    .write_mask         (A_BM),
    .bist_clk           (A_BIST_CLK),
    .bist_enable        (A_BIST_EN),
    .bist_memory_enable (A_BIST_MEN),
    .bist_write_enable  (A_BIST_WEN),
    .bist_read_enable   (A_BIST_REN),
    .bist_address       (A_BIST_ADDR),
    .bist_write_data    (A_BIST_DIN),
    .bist_write_mask    (A_BIST_BM),
    .read_data          (A_DOUT)
  );

endmodule
