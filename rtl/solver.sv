// Least-squares gain and offset fit of every block of a completed block row.
module solver #(
  parameter int MUL_WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // STATISTICS BUFFER
  input  logic             row_valid,
  input  logic [5:0]       row_index,
  input  logic             row_parity,
  input  logic [6:0]       row_ncol,
  input  logic             row_last,
  output logic             row_release,
  output logic             sol_rd_en,
  output logic [5:0]       sol_rd_col,
  // Bits 63:51 and 127:124 of the buffer words are always zero.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]     sol_rd_data,
  // verilator lint_on UNUSEDSIGNAL

  // FRAME RECORDS
  input  logic [1:0][10:0] rec_min_count,
  input  logic [1:0][15:0] rec_min_contrast,
  input  logic [1:0][15:0] rec_gain_min,
  input  logic [1:0][15:0] rec_gain_max,

  // FITS
  output logic             fit_valid,
  input  logic             fit_ready,
  output logic [31:0]      fit_word,
  output logic [5:0]       fit_row,
  output logic [5:0]       fit_col,
  output logic             fit_parity,
  output logic             fit_last_col,
  output logic             fit_last_row,

  output logic             ev_sparse
);

  // SIZES
  localparam int COUNT_BITS   = 11;
  localparam int SUM_BITS     = 20;
  localparam int SQUARE_BITS  = 30;
  localparam int FACTOR_BITS  = 16;
  localparam int N_SQUARED_BITS = 22;
  localparam int WIDE_BITS    = 42;
  localparam int HALF_BITS    = 21;
  localparam int GAIN_STEPS   = 17;
  localparam int OFFSET_STEPS = 16;

  function automatic int slices(input int bits);
    return (bits + MUL_WIDTH - 1) / MUL_WIDTH;
  endfunction

  localparam int A_SLICES      = slices(SUM_BITS);
  localparam int B_SLICES      = slices(SQUARE_BITS);
  localparam int OFFSETS       = A_SLICES + B_SLICES - 1;
  localparam int PRODUCTS      = 2 * slices(COUNT_BITS) * slices(SQUARE_BITS)
                               + 2 * slices(SUM_BITS) * slices(SUM_BITS)
                               + slices(COUNT_BITS) * slices(COUNT_BITS)
                               + slices(FACTOR_BITS) * slices(N_SQUARED_BITS)
                               + slices(FACTOR_BITS) * slices(SUM_BITS);
  localparam int FETCH_CYCLES  = 4;
  localparam int DRAIN_CYCLES  = 4;
  localparam int GROUPS        = 5;
  localparam int BLOCK_CYCLES  = FETCH_CYCLES + PRODUCTS + GROUPS * DRAIN_CYCLES
                               + GAIN_STEPS + 1 + 1 + OFFSET_STEPS + 1;
  localparam int BUDGET_CYCLES = 128;

  // The multiplier's second operand is split in two halves, whose partial
  // products are registered before they are added.
  localparam int LOW_BITS      = MUL_WIDTH / 2;
  localparam int HIGH_BITS     = MUL_WIDTH - LOW_BITS;

  // Partial products, in issue order. Each group of terms ends with a drain.
  localparam logic [2:0] TERM_N_SRR = 3'd0;
  localparam logic [2:0] TERM_SR_SR = 3'd1;
  localparam logic [2:0] TERM_N_SRC = 3'd2;
  localparam logic [2:0] TERM_SR_SC = 3'd3;
  localparam logic [2:0] TERM_N_N   = 3'd4;
  localparam logic [2:0] TERM_MC_NN = 3'd5;
  localparam logic [2:0] TERM_G_SC  = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    MULTIPLY,
    DRAIN,
    DIVIDE,
    GAIN_CHECK,
    OFFSET_LOAD,
    DONE
  } state_t;

  // CLOCK GATE
  state_t state;
  logic   row_open;
  logic   gated_clk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (row_valid | row_open | (state != IDLE) | fit_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGISTERS
  logic [5:0]              next_col;
  logic                    read_last;
  logic                    read_pending;
  logic                    read_arrived;
  logic [2:0]              term;
  logic [2:0]              slice_a;
  logic [2:0]              slice_b;
  logic [1:0]              drain_count;
  logic [4:0]              step_count;
  logic                    dividing_gain;
  logic                    sparse;
  logic [7:0]              block_cycles;   // cycles before DONE

  logic [COUNT_BITS-1:0]   n;
  logic [SUM_BITS-1:0]     sr;
  logic [SUM_BITS-1:0]     sc;
  logic [SQUARE_BITS-1:0]  srr;
  logic [SQUARE_BITS-1:0]  src;
  logic [5:0]              block_row;
  logic [5:0]              block_col;
  logic                    block_parity;
  logic                    block_last_col;
  logic                    block_last_row;

  logic [WIDE_BITS-1:0]    sxx;
  logic [WIDE_BITS-1:0]    sxy;
  logic [N_SQUARED_BITS-1:0] n_squared;
  logic [FACTOR_BITS-1:0]  gain;
  logic                    offset_negative;

  logic [MUL_WIDTH-1:0]    operand_a;
  logic [MUL_WIDTH-1:0]    operand_b;
  logic                    issue_valid;
  logic [2:0]              issue_offset;
  logic                    issue_subtract;
  logic [MUL_WIDTH+LOW_BITS-1:0]  partial_low;
  logic [MUL_WIDTH+HIGH_BITS-1:0] partial_high;
  logic                    partial_valid;
  logic [2:0]              partial_offset;
  logic                    partial_subtract;
  logic [2*MUL_WIDTH-1:0]  product;
  logic                    product_valid;
  logic [2:0]              product_offset;
  logic                    product_subtract;
  logic [HALF_BITS-1:0]    accumulator_low;
  logic [HALF_BITS-1:0]    accumulator_high;
  logic                    accumulator_carry;

  logic [WIDE_BITS-1:0]    remainder;
  logic [15:0]             dividend_bits;
  logic [GAIN_STEPS-1:0]   quotient;

  // FRAME RECORD OF THE BLOCK
  logic [10:0] min_count;
  logic [15:0] min_contrast;
  logic [15:0] gain_min;
  logic [15:0] gain_max;

  assign min_count    = rec_min_count[block_parity];
  assign min_contrast = rec_min_contrast[block_parity];
  assign gain_min     = rec_gain_min[block_parity];
  assign gain_max     = rec_gain_max[block_parity];

  // TERM TABLE
  logic [SUM_BITS-1:0]    a_value;
  logic [SQUARE_BITS-1:0] b_value;
  logic [2:0]             a_last;
  logic [2:0]             b_last;
  logic                   term_subtract;
  logic                   term_ends_group;

  always_comb begin
    a_value         = SUM_BITS'(n);
    b_value         = srr;
    a_last          = 3'(slices(COUNT_BITS) - 1);
    b_last          = 3'(slices(SQUARE_BITS) - 1);
    term_subtract   = 1'b0;
    term_ends_group = 1'b0;
    case (term)
      TERM_SR_SR: begin
        a_value         = sr;
        b_value         = SQUARE_BITS'(sr);
        a_last          = 3'(slices(SUM_BITS) - 1);
        b_last          = 3'(slices(SUM_BITS) - 1);
        term_subtract   = 1'b1;
        term_ends_group = 1'b1;
      end
      TERM_N_SRC: begin
        b_value = src;
      end
      TERM_SR_SC: begin
        a_value         = sr;
        b_value         = SQUARE_BITS'(sc);
        a_last          = 3'(slices(SUM_BITS) - 1);
        b_last          = 3'(slices(SUM_BITS) - 1);
        term_subtract   = 1'b1;
        term_ends_group = 1'b1;
      end
      TERM_N_N: begin
        b_value         = SQUARE_BITS'(n);
        b_last          = 3'(slices(COUNT_BITS) - 1);
        term_ends_group = 1'b1;
      end
      TERM_MC_NN: begin
        a_value         = SUM_BITS'(min_contrast);
        b_value         = SQUARE_BITS'(n_squared);
        a_last          = 3'(slices(FACTOR_BITS) - 1);
        b_last          = 3'(slices(N_SQUARED_BITS) - 1);
        term_subtract   = 1'b1;
        term_ends_group = 1'b1;
      end
      TERM_G_SC: begin
        a_value         = SUM_BITS'(gain);
        b_value         = SQUARE_BITS'(sc);
        a_last          = 3'(slices(FACTOR_BITS) - 1);
        b_last          = 3'(slices(SUM_BITS) - 1);
        term_subtract   = 1'b1;
        term_ends_group = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // SLICE SELECT
  logic [A_SLICES*MUL_WIDTH-1:0] a_padded;
  logic [B_SLICES*MUL_WIDTH-1:0] b_padded;
  logic [MUL_WIDTH-1:0]          a_slice;
  logic [MUL_WIDTH-1:0]          b_slice;

  assign a_padded = (A_SLICES*MUL_WIDTH)'(a_value);
  assign b_padded = (B_SLICES*MUL_WIDTH)'(b_value);

  always_comb begin
    a_slice = '0;
    for (int k = 0; k < A_SLICES; k++) begin
      if (slice_a == 3'(k)) begin
        a_slice = a_padded[k*MUL_WIDTH +: MUL_WIDTH];
      end
    end
    b_slice = '0;
    for (int k = 0; k < B_SLICES; k++) begin
      if (slice_b == 3'(k)) begin
        b_slice = b_padded[k*MUL_WIDTH +: MUL_WIDTH];
      end
    end
  end

  // MULTIPLIER
  // Three stages: operands, the two registered partial products, and their sum.
  always_ff @(posedge gated_clk) begin
    if (state == MULTIPLY) begin
      operand_a      <= a_slice;
      operand_b      <= b_slice;
      issue_offset   <= slice_a + slice_b;
      issue_subtract <= term_subtract;
    end
    if (issue_valid) begin
      partial_low      <= operand_a * operand_b[LOW_BITS-1:0];
      partial_high     <= operand_a * operand_b[MUL_WIDTH-1:LOW_BITS];
      partial_offset   <= issue_offset;
      partial_subtract <= issue_subtract;
    end
    if (partial_valid) begin
      product          <= (2*MUL_WIDTH)'(partial_low)
                        + ((2*MUL_WIDTH)'(partial_high) << LOW_BITS);
      product_offset   <= partial_offset;
      product_subtract <= partial_subtract;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_valid   <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      issue_valid   <= state == MULTIPLY;
      partial_valid <= issue_valid;
      product_valid <= partial_valid;
    end
  end

  // ACCUMULATOR
  // The carry between the two halves is registered to keep every carry chain
  // at 21 bits, so each group needs a flush cycle after its last product.
  logic [WIDE_BITS-1:0] shifted;
  logic [WIDE_BITS-1:0] addend;
  logic                 low_carry;
  logic [HALF_BITS-1:0] low_sum;
  logic [HALF_BITS-1:0] high_sum;
  logic [WIDE_BITS-1:0] accumulator_next;
  logic                 preload;
  logic [WIDE_BITS-1:0] preload_value;

  always_comb begin
    shifted = '0;
    for (int k = 0; k < OFFSETS; k++) begin
      if (product_offset == 3'(k)) begin
        shifted = WIDE_BITS'((WIDE_BITS+2*MUL_WIDTH)'(product) << (k * MUL_WIDTH));
      end
    end
    addend = '0;
    if (product_valid) begin
      addend = product_subtract ? ~shifted : shifted;
    end
  end

  assign {low_carry, low_sum} = {1'b0, accumulator_low}
                              + {1'b0, addend[HALF_BITS-1:0]}
                              + (HALF_BITS+1)'(product_valid & product_subtract);
  assign high_sum         = accumulator_high + addend[WIDE_BITS-1:HALF_BITS]
                          + HALF_BITS'(accumulator_carry);
  assign accumulator_next = {high_sum, low_sum};

  always_comb begin
    preload       = 1'b0;
    preload_value = '0;
    case (state)
      FETCH: begin
        preload = read_arrived;
      end
      DRAIN: begin
        if (drain_count == 2'd0) begin
          preload = term == TERM_SR_SR || term == TERM_SR_SC || term == TERM_N_N;
          if (term == TERM_N_N) begin
            preload_value = sxx;
          end
        end
      end
      GAIN_CHECK: begin
        preload       = 1'b1;
        preload_value = WIDE_BITS'({sr, 14'd0});
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (preload) begin
      {accumulator_high, accumulator_low} <= preload_value;
      accumulator_carry                   <= 1'b0;
    end else begin
      {accumulator_high, accumulator_low} <= accumulator_next;
      accumulator_carry                   <= low_carry;
    end
  end

  // GROUP RESULTS
  always_ff @(posedge gated_clk) begin
    if (state == DRAIN && drain_count == 2'd0) begin
      case (term)
        TERM_SR_SR: sxx <= accumulator_next;
        TERM_SR_SC: sxy <= accumulator_next;
        TERM_N_N:   n_squared <= accumulator_next[N_SQUARED_BITS-1:0];
        default: begin
        end
      endcase
    end
  end

  // DIVIDER
  // The 42-bit compare is a carry-select subtract on two 21-bit halves.
  logic [WIDE_BITS-2:0] divisor;
  logic [HALF_BITS:0]   low_difference;
  logic [HALF_BITS:0]   high_difference;
  logic [HALF_BITS:0]   high_difference_borrow;
  logic                 fits;
  logic [WIDE_BITS-1:0] difference;
  // Bit 41 of kept is zero in every step whose quotient is used, and the shift drops it.
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDE_BITS-1:0] kept;
  // verilator lint_on UNUSEDSIGNAL

  assign divisor = dividing_gain ? sxy[WIDE_BITS-2:0] : (WIDE_BITS-1)'(n);

  assign low_difference         = {1'b0, remainder[HALF_BITS-1:0]}
                                - {1'b0, divisor[HALF_BITS-1:0]};
  assign high_difference        = {1'b0, remainder[WIDE_BITS-1:HALF_BITS]}
                                - {2'b0, divisor[WIDE_BITS-2:HALF_BITS]};
  assign high_difference_borrow = {1'b0, remainder[WIDE_BITS-1:HALF_BITS]}
                                - {2'b0, divisor[WIDE_BITS-2:HALF_BITS]} - 1'b1;

  always_comb begin
    if (low_difference[HALF_BITS]) begin
      fits       = ~high_difference_borrow[HALF_BITS];
      difference = {high_difference_borrow[HALF_BITS-1:0], low_difference[HALF_BITS-1:0]};
    end else begin
      fits       = ~high_difference[HALF_BITS];
      difference = {high_difference[HALF_BITS-1:0], low_difference[HALF_BITS-1:0]};
    end
    kept = fits ? difference : remainder;
  end

  // Magnitude of num, divided by 1024. A negative num is inverted, and the
  // increment of the two's complement only reaches bit 10 when bits 9:0 are zero.
  logic [WIDE_BITS-1:0] num;
  logic                 num_negative;
  logic [25:0]          magnitude;

  assign num          = {accumulator_high, accumulator_low};
  assign num_negative = num[WIDE_BITS-1];
  assign magnitude    = num_negative ? ~num[35:10] + 26'(num[9:0] == 10'd0) : num[35:10];

  // The gain division starts from Sxx*16384 >> 16 and the offset division from
  // magnitude >> 15. A quotient bit set in the first step means G above 65535
  // or |O| above 32767.
  logic load_gain_division;

  assign load_gain_division = state == DRAIN && drain_count == 2'd0 && term == TERM_MC_NN;

  always_ff @(posedge gated_clk) begin
    if (load_gain_division) begin
      remainder     <= WIDE_BITS'(sxx[WIDE_BITS-1:2]);
      dividend_bits <= {sxx[1:0], 14'd0};
      quotient      <= '0;
    end else if (state == OFFSET_LOAD) begin
      remainder       <= WIDE_BITS'(magnitude[25:15]);
      dividend_bits   <= {magnitude[14:0], 1'b0};
      quotient        <= '0;
      offset_negative <= num_negative;
    end else if (state == DIVIDE) begin
      quotient      <= {quotient[GAIN_STEPS-2:0], fits};
      dividend_bits <= dividend_bits << 1;
      remainder     <= {kept[WIDE_BITS-2:0], dividend_bits[15]};
    end
  end

  // SPARSE TESTS
  logic count_low;
  logic correlation_low;
  logic contrast_low;
  logic gain_outside;

  assign count_low       = n < min_count;
  assign correlation_low = sxy[WIDE_BITS-1] || sxy == '0;
  assign contrast_low    = accumulator_next[WIDE_BITS-1];

  // Division gives the gain tests exactly: for Sxy > 0, Sxx*16384 < GAIN_MIN*Sxy
  // exactly when the quotient is below GAIN_MIN, and Sxx*16384 > GAIN_MAX*Sxy
  // when it is above GAIN_MAX, or equal with a remainder. The last step shifts
  // the remainder too, which keeps it zero or nonzero.
  assign gain_outside = quotient[GAIN_STEPS-1]
                     || quotient[15:0] < gain_min
                     || quotient[15:0] > gain_max
                     || (quotient[15:0] == gain_max && remainder != '0);

  // OFFSET CLAMP
  logic        offset_saturated;
  logic [14:0] offset;

  assign offset_saturated = quotient[15] || quotient[14];

  always_comb begin
    if (offset_negative) begin
      offset = offset_saturated ? 15'h4000 : -quotient[14:0];
    end else begin
      offset = offset_saturated ? 15'h3fff : quotient[14:0];
    end
  end

  // SEQUENCER
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state        <= IDLE;
      row_open     <= 1'b0;
      row_release  <= 1'b0;
      next_col     <= '0;
      read_last    <= 1'b0;
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
      sol_rd_en    <= 1'b0;
      sol_rd_col   <= '0;
    end else begin
      sol_rd_en    <= 1'b0;
      row_release  <= 1'b0;
      read_pending <= sol_rd_en;
      read_arrived <= read_pending;

      case (state)
        IDLE: begin
          if (row_open) begin
            sol_rd_en  <= 1'b1;
            sol_rd_col <= next_col;
            read_last  <= {1'b0, next_col} == row_ncol - 7'd1;
            next_col   <= next_col + 6'd1;
            state      <= FETCH;
          end else if (row_valid && !row_release) begin
            row_open <= 1'b1;
            next_col <= '0;
          end
        end

        FETCH: begin
          if (read_arrived) begin
            if (read_last) begin
              row_open    <= 1'b0;
              row_release <= 1'b1;
            end
            term    <= TERM_N_SRR;
            slice_a <= '0;
            slice_b <= '0;
            sparse  <= 1'b0;
            state   <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          if (slice_a == a_last) begin
            slice_a <= '0;
            if (slice_b == b_last) begin
              slice_b <= '0;
              if (term_ends_group) begin
                drain_count <= 2'(DRAIN_CYCLES - 1);
                state       <= DRAIN;
              end else begin
                term <= term + 3'd1;
              end
            end else begin
              slice_b <= slice_b + 3'd1;
            end
          end else begin
            slice_a <= slice_a + 3'd1;
          end
        end

        DRAIN: begin
          if (drain_count != 2'd0) begin
            drain_count <= drain_count - 2'd1;
          end else if (term == TERM_G_SC) begin
            state <= OFFSET_LOAD;
          end else if (term == TERM_MC_NN) begin
            if (count_low || correlation_low || contrast_low) begin
              sparse <= 1'b1;
              state  <= DONE;
            end else begin
              dividing_gain <= 1'b1;
              step_count    <= 5'(GAIN_STEPS);
              state         <= DIVIDE;
            end
          end else begin
            term  <= term + 3'd1;
            state <= MULTIPLY;
          end
        end

        DIVIDE: begin
          step_count <= step_count - 5'd1;
          if (step_count == 5'd1 && dividing_gain) begin
            state <= GAIN_CHECK;
          end else if (step_count == 5'd1) begin
            state <= DONE;
          end
        end

        GAIN_CHECK: begin
          if (gain_outside) begin
            sparse <= 1'b1;
            state  <= DONE;
          end else begin
            gain  <= quotient[15:0];
            term  <= TERM_G_SC;
            state <= MULTIPLY;
          end
        end

        OFFSET_LOAD: begin
          dividing_gain <= 1'b0;
          step_count    <= 5'(OFFSET_STEPS);
          state         <= DIVIDE;
        end

        DONE: begin
          if (!fit_valid) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BLOCK CAPTURE
  always_ff @(posedge gated_clk) begin
    if (state == FETCH && read_arrived) begin
      n              <= sol_rd_data[10:0];
      sr             <= sol_rd_data[30:11];
      sc             <= sol_rd_data[50:31];
      srr            <= sol_rd_data[93:64];
      src            <= sol_rd_data[123:94];
      block_row      <= row_index;
      block_col      <= sol_rd_col;
      block_parity   <= row_parity;
      block_last_col <= read_last;
      block_last_row <= row_last;
    end
  end

  // FIT OUTPUT
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fit_valid    <= 1'b0;
      fit_row      <= '0;
      fit_col      <= '0;
      fit_parity   <= 1'b0;
      fit_last_col <= 1'b0;
      fit_last_row <= 1'b0;
      ev_sparse    <= 1'b0;
    end else begin
      ev_sparse <= 1'b0;
      if (fit_valid && fit_ready) begin
        fit_valid <= 1'b0;
      end
      if (state == DONE && !fit_valid) begin
        fit_valid    <= 1'b1;
        fit_word     <= sparse ? 32'd0 : {1'b1, offset, gain};
        fit_row      <= block_row;
        fit_col      <= block_col;
        fit_parity   <= block_parity;
        fit_last_col <= block_last_col;
        fit_last_row <= block_last_row;
        ev_sparse    <= sparse;
      end
    end
  end

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      block_cycles <= 8'd1;
    end else if (state != DONE) begin
      block_cycles <= block_cycles + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      if (state != IDLE) begin
        assert (int'(block_cycles) < BUDGET_CYCLES)
          else $error("solver block exceeds %0d cycles", BUDGET_CYCLES);
        assert (int'(block_cycles) < BLOCK_CYCLES)
          else $error("solver block exceeds its %0d-cycle schedule", BLOCK_CYCLES);
      end
      assert (MUL_WIDTH >= 8 && MUL_WIDTH <= 32)
        else $error("solver MUL_WIDTH %0d outside 8 to 32", MUL_WIDTH);
      assert (!read_arrived || state == FETCH)
        else $error("solver read data arrived outside FETCH");
      assert (state != DIVIDE || divisor != '0)
        else $error("solver divides by zero");
      assert (state != DIVIDE || !dividing_gain || !sxx[WIDE_BITS-1])
        else $error("solver divides a negative Sxx");
    end
  end

endmodule
