// Two-entry output buffer; the port's ready drives only these two load enables.
module stream_output #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             push;
  logic             drain;

  assign in_ready = ~skid_valid;
  assign push     = in_valid & ~skid_valid;
  assign drain    = out_valid & out_ready;

  // Valid clears on the edge that samples rst_n low, so no beat leaves during reset.
  always_ff @(posedge clk) begin
    if (reset | ~rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      // MAIN REGISTER
      if (~out_valid | drain) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_data  <= skid_data;
        end else begin
          out_valid <= push;
          if (push) begin
            out_data <= in_data;
          end
        end
      end

      // SKID ENTRY
      if (skid_valid) begin
        if (~out_valid | drain) begin
          skid_valid <= 1'b0;
        end
      end else if (push & out_valid & ~drain) begin
        skid_valid <= 1'b1;
        skid_data  <= in_data;
      end
    end
  end

endmodule
