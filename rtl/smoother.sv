// Temporal smoother: moves each stored block a fraction alpha towards its filtered fit.
module smoother (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             flt_valid,
  output logic             flt_ready,
  input  logic [31:0]      flt_word,
  input  logic [5:0]       flt_row,
  input  logic [5:0]       flt_col,
  input  logic             flt_parity,
  input  logic             flt_last_col,
  input  logic             flt_last_row,
  input  logic [1:0][11:0] rec_width,
  input  logic [1:0][10:0] rec_height,
  input  logic [1:0][8:0]  rec_alpha,
  output logic             smo_req,
  output logic             smo_we,
  output logic [5:0]       smo_row,
  output logic [5:0]       smo_col,
  output logic             smo_half,
  output logic [31:0]      smo_wdata,
  input  logic             smo_gnt,
  input  logic             smo_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The valid flag of the previous field does not enter the smoothing.
  input  logic [63:0]      smo_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       cor_frame,
  input  logic             cor_active,
  input  logic [10:0]      cor_line,
  output logic [7:0]       sm_field,
  output logic [5:0]       sm_rows_done,
  output logic [1:0][11:0] half_width,
  output logic [1:0][10:0] half_height
);

  typedef enum logic [3:0] {
    SMOOTH_IDLE,
    SMOOTH_READ,
    SMOOTH_RETURN,
    SMOOTH_DIFFERENCE,
    SMOOTH_GAIN_PRODUCT,
    SMOOTH_OFFSET_PRODUCT,
    SMOOTH_SUM,
    SMOOTH_OWNERSHIP,
    SMOOTH_WRITE
  } smooth_state_t;

  // CLOCK GATE
  logic gated_clk;
  logic active;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL
  smooth_state_t state;
  smooth_state_t state_next;
  logic          previous_usable;
  logic          flt_take;
  logic          write_done;
  logic [2:0]    return_count;

  // BLOCK IN WORK
  logic [31:0]        block_word;
  logic [5:0]         block_row;
  logic [5:0]         block_col;
  logic               block_parity;
  logic               block_last_col;
  logic               block_last_row;
  logic [8:0]         alpha;
  logic [15:0]        previous_gain;
  logic signed [14:0] previous_offset;
  logic [30:0]        previous_half;

  // ARITHMETIC
  logic signed [16:0] gain_difference;
  logic signed [15:0] offset_difference;
  logic signed [16:0] multiplicand;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits below the rounding bit only feed the shift and are dropped.
  logic signed [25:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] gain_product;     // product bits [25:7]
  logic signed [17:0] offset_product;   // product bits [24:7]
  logic signed [17:0] new_gain;
  logic signed [16:0] new_offset;

  // OWNERSHIP
  logic [7:0]  cor_frame_seen;
  logic        cor_active_seen;
  logic [10:0] cor_line_seen;
  logic [7:0]  owner_frame;
  logic [7:0]  frame_distance;
  logic [11:0] release_line;
  logic        owned;

  assign active = flt_valid | (state != SMOOTH_IDLE);

  // CONTROL
  assign flt_take   = (state == SMOOTH_IDLE) & flt_valid;
  assign write_done = (state == SMOOTH_WRITE) & smo_gnt;

  // The previous field is used only if its half was computed for the same frame size. Reset
  // clears the recorded sizes and no legal frame is 0 wide, so a match also means that the
  // previous field exists.
  assign previous_usable = (half_width[~sm_field[0]] == rec_width[flt_parity]) &
                           (half_height[~sm_field[0]] == rec_height[flt_parity]);

  always_comb begin
    state_next = state;

    case (state)
      SMOOTH_IDLE: begin
        if (flt_valid && previous_usable) begin
          state_next = SMOOTH_READ;
        end else if (flt_valid) begin
          state_next = SMOOTH_DIFFERENCE;
        end
      end

      SMOOTH_READ: begin
        if (smo_gnt) begin
          state_next = SMOOTH_RETURN;
        end
      end

      SMOOTH_RETURN: begin
        if (return_count == 3'd0) begin
          state_next = SMOOTH_DIFFERENCE;
        end
      end

      SMOOTH_DIFFERENCE: begin
        state_next = SMOOTH_GAIN_PRODUCT;
      end

      SMOOTH_GAIN_PRODUCT: begin
        state_next = SMOOTH_OFFSET_PRODUCT;
      end

      SMOOTH_OFFSET_PRODUCT: begin
        state_next = SMOOTH_SUM;
      end

      SMOOTH_SUM: begin
        state_next = SMOOTH_OWNERSHIP;
      end

      SMOOTH_OWNERSHIP: begin
        if (owned) begin
          state_next = SMOOTH_WRITE;
        end
      end

      SMOOTH_WRITE: begin
        if (smo_gnt) begin
          state_next = SMOOTH_IDLE;
        end
      end

      default: begin
        state_next = SMOOTH_IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state     <= SMOOTH_IDLE;
      flt_ready <= 1'b1;
      smo_req   <= 1'b0;
      smo_we    <= 1'b0;
    end else begin
      state     <= state_next;
      flt_ready <= (state_next == SMOOTH_IDLE);
      smo_req   <= (state_next == SMOOTH_READ) | (state_next == SMOOTH_WRITE);
      smo_we    <= (state_next == SMOOTH_WRITE);
    end
  end

  // Read data is taken exactly five cycles after the grant cycle.
  always_ff @(posedge gated_clk) begin
    if (state == SMOOTH_READ) begin
      return_count <= 3'd4;
    end else if (state == SMOOTH_RETURN) begin
      return_count <= return_count - 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset && flt_take) begin
      assert (flt_parity == sm_field[0])
        else $error("filtered block parity differs from the field in work");
      assert (flt_row == sm_rows_done)
        else $error("filtered block out of row order");
    end

    if (!reset && state == SMOOTH_RETURN && return_count == 3'd0) begin
      assert (smo_rvalid)
        else $error("parameter read data missing five cycles after the grant");
    end
  end

  // BLOCK IN WORK
  always_ff @(posedge gated_clk) begin
    if (flt_take) begin
      block_word     <= flt_word;
      block_row      <= flt_row;
      block_col      <= flt_col;
      block_parity   <= flt_parity;
      block_last_col <= flt_last_col;
      block_last_row <= flt_last_row;
      alpha          <= rec_alpha[flt_parity];
      smo_row        <= flt_row;
      smo_col        <= flt_col;
      smo_half       <= sm_field[0];
    end
  end

  // Without a usable previous field the block starts from unity gain and zero offset.
  assign previous_half = sm_field[0] ? smo_rdata[30:0] : smo_rdata[62:32];

  always_ff @(posedge gated_clk) begin
    if (flt_take && !previous_usable) begin
      previous_gain   <= 16'h4000;
      previous_offset <= 15'sd0;
    end else if (state == SMOOTH_RETURN && return_count == 3'd0) begin
      previous_gain   <= previous_half[15:0];
      previous_offset <= previous_half[30:16];
    end
  end

  // SMOOTHING
  // One multiplier serves the gain and then the offset.
  assign multiplicand = (state == SMOOTH_GAIN_PRODUCT) ? gain_difference : 17'(offset_difference);
  assign product      = $signed({1'b0, alpha}) * multiplicand;

  // Adding 128 before the shift by 8 is the same as adding product bit 7 after it.
  assign new_gain   = $signed({2'b00, previous_gain}) + $signed(gain_product[18:1]) +
                      $signed({17'd0, gain_product[0]});
  assign new_offset = 17'(previous_offset) + $signed(offset_product[17:1]) +
                      $signed({16'd0, offset_product[0]});

  always_ff @(posedge gated_clk) begin
    case (state)
      SMOOTH_DIFFERENCE: begin
        gain_difference   <= $signed({1'b0, block_word[15:0]}) - $signed({1'b0, previous_gain});
        offset_difference <= 16'($signed(block_word[30:16])) - 16'(previous_offset);
      end

      SMOOTH_GAIN_PRODUCT: begin
        gain_product <= product[25:7];
      end

      SMOOTH_OFFSET_PRODUCT: begin
        offset_product <= product[24:7];
      end

      // A block without update keeps the previous value with the valid flag clear.
      SMOOTH_SUM: begin
        if (block_word[31]) begin
          smo_wdata <= {1'b1, new_offset[14:0], new_gain[15:0]};
        end else begin
          smo_wdata <= {1'b0, previous_offset, previous_gain};
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!reset && state == SMOOTH_SUM && block_word[31]) begin
      assert (new_gain >= 18'sd0 && new_gain <= 18'sd65535)
        else $error("smoothed gain out of range");
      assert (new_offset >= -17'sd16384 && new_offset <= 17'sd16383)
        else $error("smoothed offset out of range");
    end
  end

  // OWNERSHIP
  // Field k overwrites the half that correction frame k - 2 reads. The correction inputs are
  // registered once more before the test, which only delays a write because the test never
  // turns false again for the same row. The flag follows a newly taken block two edges later,
  // before the block can reach the ownership state.
  assign owner_frame    = sm_field - 8'd2;
  assign frame_distance = cor_frame_seen - owner_frame;
  assign release_line   = {1'b0, block_row, 5'd0} + 12'd48;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cor_frame_seen  <= 8'd0;
      cor_active_seen <= 1'b0;
      cor_line_seen   <= 11'd0;
      owned           <= 1'b0;
    end else begin
      cor_frame_seen  <= cor_frame;
      cor_active_seen <= cor_active;
      cor_line_seen   <= cor_line;
      owned           <= ((frame_distance != 8'd0) & ~frame_distance[7]) |
                         ((frame_distance == 8'd0) & cor_active_seen & ({1'b0, cor_line_seen} >= release_line));
    end
  end

  // FIELD PROGRESS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sm_field     <= 8'd0;
      sm_rows_done <= 6'd0;
      half_width   <= '0;
      half_height  <= '0;
    end else if (write_done) begin
      if (block_last_col && block_last_row) begin
        sm_field     <= sm_field + 8'd1;
        sm_rows_done <= 6'd0;
      end else if (block_last_col) begin
        sm_rows_done <= sm_rows_done + 6'd1;
      end

      if (block_row == 6'd0 && block_col == 6'd0) begin
        half_width[sm_field[0]]  <= rec_width[block_parity];
        half_height[sm_field[0]] <= rec_height[block_parity];
      end
    end
  end

endmodule
