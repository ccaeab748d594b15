// Two-entry input buffer with registered ready, for a valid/ready port.
module stream_input #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             allow,          // consumer accepts beats in the next cycle
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_ready;

  assign out_valid = (count != 2'd0);
  assign out_data  = entry_data[0];

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (pop & (count == 2'd2)) begin
      entry_data[0] <= entry_data[1];
    end
    if (push) begin
      if (count_next == 2'd2) begin
        entry_data[1] <= in_data;
      end else begin
        entry_data[0] <= in_data;
      end
    end
  end

  // Ready clears on the edge that samples rst_n low, before the registered reset acts.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
    in_ready <= rst_n & ~reset & allow & (count_next != 2'd2);
  end

endmodule
