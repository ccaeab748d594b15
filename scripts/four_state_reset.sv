`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real PERIOD = 8.333;
  localparam int IDLE_CYCLES = 400;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int TAIL_CYCLES = 50;
  localparam logic [31:0] READ_ID = 32'h02000001;       // read of one word from 0x00
  localparam logic [31:0] READ_ID_HEADER = 32'h00000001;  // status OK, address 0x00, count 1
  localparam logic [31:0] ID_VALUE = 32'hDF1C0100;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] ana_tdata = '0;
  logic        ana_tvalid = 1'b0;
  logic        ana_tready;
  logic        ana_tlast = 1'b0;
  logic        ana_tuser = 1'b0;

  logic [31:0] cin_tdata = '0;
  logic        cin_tvalid = 1'b0;
  logic        cin_tready;
  logic        cin_tlast = 1'b0;
  logic        cin_tuser = 1'b0;

  logic [31:0] cout_tdata;
  logic        cout_tvalid;
  logic        cout_tready = 1'b1;
  logic        cout_tlast;
  logic        cout_tuser;

  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic        cfg_last = 1'b0;
  logic [31:0] rsp_data;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic        rsp_last;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  deflicker dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // X MONITOR
  int cycle = 0;
  int control_errors = 0;
  int data_errors = 0;
  bit checking = 1'b0;

  wire [15:0] control = {ana_tready, cin_tready, cfg_ready, cout_tvalid, cout_tlast, cout_tuser,
                         rsp_valid, rsp_last, scan_out};
  wire [63:0] data = {cout_tdata, rsp_data};

  // Outputs are sampled just before the rising edge, when every register and gate has settled.
  always @(posedge clk) begin
    if (checking && (^control) === 1'bx) begin
      control_errors++;
      if (control_errors <= 5)
        $display("ERROR: cycle %0d: unknown control output: ana_tready=%b cin_tready=%b cfg_ready=%b cout_tvalid=%b cout_tlast=%b cout_tuser=%b rsp_valid=%b rsp_last=%b scan_out=%b",
                 cycle, ana_tready, cin_tready, cfg_ready, cout_tvalid, cout_tlast, cout_tuser,
                 rsp_valid, rsp_last, scan_out);
    end
    if (checking && (^data) === 1'bx) begin
      data_errors++;
      if (data_errors <= 5)
        $display("ERROR: cycle %0d: unknown data output: cout_tdata=%h rsp_data=%h",
                 cycle, cout_tdata, rsp_data);
    end
    cycle++;
  end

  // STIMULUS
  int reset_cycles;
  int errors = 0;
  logic [31:0] response [2];
  logic        response_last [2];
  int words;
  int wait_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 2;
    $display("Reset held low for %0d cycles from an all-X start", reset_cycles);

    // Reset
    repeat (reset_cycles) @(posedge clk);
    #1 rst_n = 1'b1;

    // Idle
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("Checked %0d cycles after reset with every input idle", IDLE_CYCLES);

    // ID read
    @(negedge clk);
    cfg_data = READ_ID;
    cfg_last = 1'b1;
    cfg_valid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (cfg_ready !== 1'b1 && wait_cycles < RESPONSE_TIMEOUT);
    #1;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = '0;
    if (wait_cycles >= RESPONSE_TIMEOUT) begin
      $display("ERROR: read header not accepted within %0d cycles", RESPONSE_TIMEOUT);
      errors++;
    end

    // Response
    words = 0;
    wait_cycles = 0;
    while (words < 2 && wait_cycles < RESPONSE_TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        response[words] = rsp_data;
        response_last[words] = rsp_last;
        words++;
      end
    end
    if (words < 2) begin
      $display("ERROR: %0d of 2 response words within %0d cycles", words, RESPONSE_TIMEOUT);
      errors++;
    end else begin
      $display("ID read response: header %h last %b, data %h last %b",
               response[0], response_last[0], response[1], response_last[1]);
      if (response[0] !== READ_ID_HEADER || response_last[0] !== 1'b0) begin
        $display("ERROR: response header %h last %b, expected %h last 0",
                 response[0], response_last[0], READ_ID_HEADER);
        errors++;
      end
      if (response[1] !== ID_VALUE || response_last[1] !== 1'b1) begin
        $display("ERROR: ID %h last %b, expected %h last 1", response[1], response_last[1], ID_VALUE);
        errors++;
      end
    end

    // Tail
    repeat (TAIL_CYCLES) @(posedge clk);
    $display("Checked %0d cycles after reset in all, control outputs unknown in %0d, data outputs unknown in %0d",
             cycle - reset_cycles, control_errors, data_errors);

    errors += control_errors + data_errors;
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish(0);
  end

endmodule
