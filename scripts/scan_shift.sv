`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        ana_tready;
  logic        cin_tready;
  logic        cfg_ready;
  logic [31:0] cout_tdata;
  logic        cout_tvalid;
  logic        cout_tlast;
  logic        cout_tuser;
  logic [31:0] rsp_data;
  logic        rsp_valid;
  logic        rsp_last;

  deflicker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ana_tdata   (32'd0),
    .ana_tvalid  (1'b0),
    .ana_tready  (ana_tready),
    .ana_tlast   (1'b0),
    .ana_tuser   (1'b0),
    .cin_tdata   (32'd0),
    .cin_tvalid  (1'b0),
    .cin_tready  (cin_tready),
    .cin_tlast   (1'b0),
    .cin_tuser   (1'b0),
    .cout_tdata  (cout_tdata),
    .cout_tvalid (cout_tvalid),
    .cout_tready (1'b1),
    .cout_tlast  (cout_tlast),
    .cout_tuser  (cout_tuser),
    .cfg_data    (32'd0),
    .cfg_valid   (1'b0),
    .cfg_ready   (cfg_ready),
    .cfg_last    (1'b0),
    .rsp_data    (rsp_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (1'b1),
    .rsp_last    (rsp_last),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // PATTERN
  // One 31-bit LFSR per chain (x^31 + x^28 + 1), each from its own seed.
  logic [30:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h5A5A5;
  end

  // scan_in changes on the falling edge, half a period away from capture.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] <= lfsr[chain][30];
      lfsr[chain] <= {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    end
  end

  // TRACE
  // Both sides are sampled just before each rising edge, so a chain of N flops shows scan_in on scan_out N samples later.
  int cycles;
  int trace;

  initial begin
    string trace_file;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("trace=%s", trace_file))
      trace_file = "scan_shift.trace";
    trace = $fopen(trace_file, "w");

    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(posedge clk);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
    end

    $fclose(trace);
    $display("Shifted %0d cycles at %0.1f ns with scan_en high", cycles, PERIOD);
    $finish(0);
  end

endmodule
