`timescale 1ns/1ps

module idle_power_top;

  deflicker_tb bench ();

  // WINDOWS
  int    settle_cycles = 1024;                // cycles of full load before the sustained window
  int    sustained_cycles = 2000;
  string sustained_file = "sustained.vcd";
  string idle_file = "idle.vcd";

  bit     full_load;
  int     full_run = 0;
  int     window = 0;                         // 0 before, 1 sustained, 2 between, 3 idle
  longint window_cycles = 0;
  longint full_cycles = 0;
  real    window_start_ns = 0.0;

  initial begin
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("sustained_cycles=%d", sustained_cycles));
    void'($value$plusargs("sustained_file=%s", sustained_file));
    void'($value$plusargs("idle_file=%s", idle_file));
  end

  // CLOCK COPY
  // A Verilator dump loses the edges of the bench clock, which a delay loop drives. The clock nets
  // are pointed at this copy in the dump files after the run.
  logic clock_copy = 1'b0;

  always @(posedge bench.clk)
    clock_copy <= 1'b1;

  always @(negedge bench.clk)
    clock_copy <= 1'b0;

  // DUMP FILES
  // $dumpoff and $dumpon do nothing in a Verilator model, which keeps one dump file for the run.
  // Each window therefore closes the dumper itself, and the next $dumpvars opens a fresh file.
  task automatic open_dump(string name);
    $dumpfile(name);
    $dumpvars(0, bench.dut);
  endtask

  task automatic close_dump();
    $c("vlSymsp->_traceDumpClose();");
  endtask

  // WINDOW CONTROL
  always @(posedge bench.clk) begin
    full_load = bench.rst_n &&
                bench.ana_tvalid && bench.ana_tready &&
                bench.cin_tvalid && bench.cin_tready &&
                bench.cout_tvalid && bench.cout_tready;
    full_run = full_load ? full_run + 1 : 0;

    case (window)
      0: if (full_run == settle_cycles) begin
        window = 1;
        window_cycles = 0;
        full_cycles = 0;
        window_start_ns = $realtime;
        open_dump(sustained_file);
      end
      1: begin
        window_cycles++;
        if (full_load)
          full_cycles++;
        if (window_cycles == longint'(sustained_cycles)) begin
          close_dump();
          window = 2;
          $display("FIGURE sustained_start_ns %0d", $rtoi(window_start_ns));
          $display("FIGURE sustained_end_ns %0d", $rtoi($realtime));
          $display("FIGURE sustained_full_load_cycles %0d of %0d", full_cycles, window_cycles);
        end
      end
      2: if (bench.tail) begin
        window = 3;
        open_dump(idle_file);
      end
      default: ;
    endcase
  end

endmodule
