module solver_miter (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             row_valid,
  input  logic [5:0]       row_index,
  input  logic             row_parity,
  input  logic [6:0]       row_ncol,
  input  logic             row_last,
  input  logic [127:0]     sol_rd_data,
  input  logic [1:0][10:0] rec_min_count,
  input  logic [1:0][15:0] rec_min_contrast,
  input  logic [1:0][15:0] rec_gain_min,
  input  logic [1:0][15:0] rec_gain_max,
  input  logic             fit_ready
);

  // OUTPUTS OF BOTH COPIES
  logic        design_row_release;
  logic        design_sol_rd_en;
  logic [5:0]  design_sol_rd_col;
  logic        design_fit_valid;
  logic [31:0] design_fit_word;
  logic [5:0]  design_fit_row;
  logic [5:0]  design_fit_col;
  logic        design_fit_parity;
  logic        design_fit_last_col;
  logic        design_fit_last_row;
  logic        design_ev_sparse;

  logic        mutant_row_release;
  logic        mutant_sol_rd_en;
  logic [5:0]  mutant_sol_rd_col;
  logic        mutant_fit_valid;
  logic [31:0] mutant_fit_word;
  logic [5:0]  mutant_fit_row;
  logic [5:0]  mutant_fit_col;
  logic        mutant_fit_parity;
  logic        mutant_fit_last_col;
  logic        mutant_fit_last_row;
  logic        mutant_ev_sparse;

  solver #(
    .MUL_WIDTH (32)
  ) u_design (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_parity       (row_parity),
    .row_ncol         (row_ncol),
    .row_last         (row_last),
    .row_release      (design_row_release),
    .sol_rd_en        (design_sol_rd_en),
    .sol_rd_col       (design_sol_rd_col),
    .sol_rd_data      (sol_rd_data),
    .rec_min_count    (rec_min_count),
    .rec_min_contrast (rec_min_contrast),
    .rec_gain_min     (rec_gain_min),
    .rec_gain_max     (rec_gain_max),
    .fit_valid        (design_fit_valid),
    .fit_ready        (fit_ready),
    .fit_word         (design_fit_word),
    .fit_row          (design_fit_row),
    .fit_col          (design_fit_col),
    .fit_parity       (design_fit_parity),
    .fit_last_col     (design_fit_last_col),
    .fit_last_row     (design_fit_last_row),
    .ev_sparse        (design_ev_sparse)
  );

  // The mutant copy takes its two partial products from this copy's operand registers, so the
  // problem holds one multiplier instead of two that the solver must prove equal. The operands
  // are asserted equal in every step, so up to the first failing step each copy still gets its
  // own products.
  solver_mutant #(
    .MUL_WIDTH (32)
  ) u_mutant (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_parity       (row_parity),
    .row_ncol         (row_ncol),
    .row_last         (row_last),
    .row_release      (mutant_row_release),
    .sol_rd_en        (mutant_sol_rd_en),
    .sol_rd_col       (mutant_sol_rd_col),
    .sol_rd_data      (sol_rd_data),
    .rec_min_count    (rec_min_count),
    .rec_min_contrast (rec_min_contrast),
    .rec_gain_min     (rec_gain_min),
    .rec_gain_max     (rec_gain_max),
    .fit_valid        (mutant_fit_valid),
    .fit_ready        (fit_ready),
    .fit_word         (mutant_fit_word),
    .fit_row          (mutant_fit_row),
    .fit_col          (mutant_fit_col),
    .fit_parity       (mutant_fit_parity),
    .fit_last_col     (mutant_fit_last_col),
    .fit_last_row     (mutant_fit_last_row),
    .ev_sparse        (mutant_ev_sparse)
  );

  // SEQUENCER AND BLOCK
  logic same_sequencer;
  logic same_block;
  logic same_datapath;
  logic same_division;
  logic division_unused;
  logic same_outputs;

  assign same_sequencer = u_design.state == u_mutant.state
                        && u_design.row_open == u_mutant.row_open
                        && u_design.row_release == u_mutant.row_release
                        && u_design.next_col == u_mutant.next_col
                        && u_design.read_last == u_mutant.read_last
                        && u_design.read_pending == u_mutant.read_pending
                        && u_design.read_arrived == u_mutant.read_arrived
                        && u_design.sol_rd_en == u_mutant.sol_rd_en
                        && u_design.sol_rd_col == u_mutant.sol_rd_col
                        && u_design.term == u_mutant.term
                        && u_design.slice_a == u_mutant.slice_a
                        && u_design.slice_b == u_mutant.slice_b
                        && u_design.sparse == u_mutant.sparse
                        && u_design.drain_count == u_mutant.drain_count
                        && u_design.step_count == u_mutant.step_count
                        && u_design.dividing_gain == u_mutant.dividing_gain
                        && u_design.block_cycles == u_mutant.block_cycles
                        && u_design.u_cg.u_cell.enable == u_mutant.u_cg.u_cell.enable;

  assign same_block = u_design.n == u_mutant.n
                    && u_design.sr == u_mutant.sr
                    && u_design.sc == u_mutant.sc
                    && u_design.srr == u_mutant.srr
                    && u_design.src == u_mutant.src
                    && u_design.block_row == u_mutant.block_row
                    && u_design.block_col == u_mutant.block_col
                    && u_design.block_parity == u_mutant.block_parity
                    && u_design.block_last_col == u_mutant.block_last_col
                    && u_design.block_last_row == u_mutant.block_last_row;

  // MULTIPLIER AND ACCUMULATOR
  assign same_datapath = u_design.sxx == u_mutant.sxx
                       && u_design.sxy == u_mutant.sxy
                       && u_design.n_squared == u_mutant.n_squared
                       && u_design.gain == u_mutant.gain
                       && u_design.offset_negative == u_mutant.offset_negative
                       && u_design.operand_a == u_mutant.operand_a
                       && u_design.operand_b == u_mutant.operand_b
                       && u_design.issue_valid == u_mutant.issue_valid
                       && u_design.issue_offset == u_mutant.issue_offset
                       && u_design.issue_subtract == u_mutant.issue_subtract
                       && u_design.partial_low == u_mutant.partial_low
                       && u_design.partial_high == u_mutant.partial_high
                       && u_design.partial_valid == u_mutant.partial_valid
                       && u_design.partial_offset == u_mutant.partial_offset
                       && u_design.partial_subtract == u_mutant.partial_subtract
                       && u_design.product == u_mutant.product
                       && u_design.product_valid == u_mutant.product_valid
                       && u_design.product_offset == u_mutant.product_offset
                       && u_design.product_subtract == u_mutant.product_subtract
                       && u_design.accumulator_low == u_mutant.accumulator_low
                       && u_design.accumulator_high == u_mutant.accumulator_high
                       && u_design.accumulator_carry == u_mutant.accumulator_carry;

  // DIVIDER
  // Codes of the solver's states that read the divider, in the order of its state_t.
  localparam logic [2:0] DIVIDE     = 3'd4;
  localparam logic [2:0] GAIN_CHECK = 3'd5;
  localparam logic [2:0] DONE       = 3'd7;

  // The mutant also loads the divider at the end of every other group's drain. Those values are
  // never read: every way from the multiply and drain states into DIVIDE, GAIN_CHECK or DONE
  // passes a load that both copies make.
  assign same_division = u_design.remainder == u_mutant.remainder
                       && u_design.dividend_bits == u_mutant.dividend_bits
                       && u_design.quotient == u_mutant.quotient;

  assign division_unused = u_design.state != DIVIDE
                         && u_design.state != GAIN_CHECK
                         && u_design.state != DONE;

  // PORTS
  assign same_outputs = design_row_release == mutant_row_release
                      && design_sol_rd_en == mutant_sol_rd_en
                      && design_sol_rd_col == mutant_sol_rd_col
                      && design_fit_valid == mutant_fit_valid
                      && design_fit_word == mutant_fit_word
                      && design_fit_row == mutant_fit_row
                      && design_fit_col == mutant_fit_col
                      && design_fit_parity == mutant_fit_parity
                      && design_fit_last_col == mutant_fit_last_col
                      && design_fit_last_row == mutant_fit_last_row
                      && design_ev_sparse == mutant_ev_sparse;

  // PROPERTIES
  // Both copies start from one state, any state, with the divider allowed to differ where its
  // value is unused.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same_outputs && same_sequencer && same_block && same_datapath
              && (same_division || division_unused));
    end
    assert (same_outputs);
    assert (same_sequencer);
    assert (same_block);
    assert (same_datapath);
    assert (same_division || division_unused);
  end

endmodule
