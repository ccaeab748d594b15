// Outlier filter: a four-row ring of fits feeds a 3 x 3 window that refills outliers and sparse blocks.
module outlier (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             fit_valid,
  output logic             fit_ready,
  input  logic [31:0]      fit_word,
  input  logic [5:0]       fit_row,
  input  logic [5:0]       fit_col,
  input  logic             fit_parity,
  input  logic             fit_last_col,
  input  logic             fit_last_row,
  input  logic [1:0][11:0] rec_width,
  input  logic [1:0][10:0] rec_height,
  input  logic [1:0][15:0] rec_outlier_threshold,
  input  logic [1:0]       rec_refill_enable,
  output logic             flt_valid,
  input  logic             flt_ready,
  output logic [31:0]      flt_word,
  output logic [5:0]       flt_row,
  output logic [5:0]       flt_col,
  output logic             flt_parity,
  output logic             flt_last_col,
  output logic             flt_last_row,
  output logic             ev_outlier,
  output logic             ev_no_update
);

  // Sums of the valid fits above and below the centre row, and the centre row's fit.
  typedef struct packed {
    logic [1:0]         count;
    logic [16:0]        gain;
    logic signed [15:0] offset;
    logic [31:0]        centre;
  } column_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_LOAD,
    WINDOW_SUM
  } window_state_t;

  typedef enum logic [2:0] {
    MEAN_IDLE,
    MEAN_MULTIPLY,
    MEAN_ROUND,
    MEAN_DECIDE,
    MEAN_EMIT
  } mean_state_t;

  // A sparse fit counts as empty, whatever its other bits hold.
  function automatic logic [31:0] valid_fit(input logic [31:0] word);
    return word[31] ? word : 32'd0;
  endfunction

  function automatic logic [15:0] reciprocal(input logic [3:0] count);
    case (count)
      4'd2:    return 16'd32768;
      4'd3:    return 16'd21845;
      4'd4:    return 16'd16384;
      4'd5:    return 16'd13107;
      4'd6:    return 16'd10922;
      4'd7:    return 16'd9362;
      4'd8:    return 16'd8192;
      default: return 16'd0;
    endcase
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic active;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RING SLOTS
  logic [3:0] slot_held;       // row still read by a pending filter step
  logic [3:0] slot_complete;   // every column of the row written
  logic [3:0] slot_last;
  logic [3:0] slot_parity;

  // FIT INPUT
  logic        fit_take;
  logic [1:0]  fit_slot;
  logic [6:0]  fit_ncol;
  logic [6:0]  fit_nrow;
  logic        hold_full;
  logic [31:0] hold_word;
  logic [1:0]  hold_slot;
  logic [5:0]  hold_col;
  logic        hold_last_col;

  // RING PORT
  logic        read_enable;
  logic [1:0]  read_slot;
  logic        ring_write;
  logic        ring_enable;
  logic [7:0]  ring_address;
  logic [31:0] ring_data;
  logic [31:0] ring_capture;

  // WINDOW
  window_state_t      window_state;
  logic [2:0]         load_phase;
  logic [6:0]         load_column;
  logic [5:0]         filter_row;
  logic               row_parity;
  logic               row_last;
  logic [6:0]         row_ncol;
  logic [1:0]         centre_slot;
  logic [1:0]         above_slot;
  logic [1:0]         below_slot;
  logic               window_start;
  logic               start_parity;
  logic [6:0]         start_ncol;
  logic               column_exists;
  logic               job_load;
  logic               row_done;
  logic [31:0]        above_fit;
  logic [31:0]        below_fit;
  column_t            left_column;
  column_t            centre_column;
  column_t            right_column;
  logic [3:0]         window_count;
  logic [18:0]        window_gain;
  logic signed [17:0] window_offset;

  // JOB
  logic               job_valid;
  logic [3:0]         job_count;
  logic [18:0]        job_gain;
  logic signed [17:0] job_offset;
  logic [31:0]        job_fit;
  logic [5:0]         job_row;
  logic [5:0]         job_col;
  logic               job_parity;
  logic               job_last_col;
  logic               job_last_row;

  // MEAN AND DECISION
  mean_state_t        mean_state;
  logic [3:0]         mean_step;
  logic [15:0]        recip_shift;
  logic [18:0]        gain_acc;
  logic signed [17:0] offset_acc;
  logic               gain_round;
  logic               offset_round;
  logic [19:0]        gain_partial;
  logic signed [18:0] offset_partial;
  logic [19:0]        gain_rounded;
  logic signed [18:0] offset_rounded;
  logic [15:0]        mean_gain;
  logic [14:0]        mean_offset;
  logic               has_neighbour;
  logic               fit_is_valid;
  logic [16:0]        gain_upper;
  logic [16:0]        gain_lower;
  logic               is_outlier;
  logic [31:0]        decision_word;
  logic [31:0]        result_word;
  logic               result_outlier;
  logic               emit;

  // The event pulses need no term of their own, because flt_valid is set with them.
  assign active = fit_valid | hold_full | window_start | (window_state != WINDOW_IDLE) |
                  job_valid | flt_valid;

  // FIT INPUT
  assign fit_slot = fit_row[1:0];
  assign fit_ncol = 7'(rec_width[fit_parity] >> 5);
  assign fit_nrow = 7'((12'(rec_height[fit_parity]) + 12'd31) >> 5);

  // Only the first fit of a row claims its slot, so only that one waits for the slot to be released.
  assign fit_ready = ~hold_full & ((fit_col != 6'd0) | ~slot_held[fit_slot]);
  assign fit_take  = fit_valid & fit_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hold_full <= 1'b0;
    end else if (fit_take) begin
      hold_full <= 1'b1;
    end else if (ring_write) begin
      hold_full <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fit_take) begin
      hold_word     <= fit_word;
      hold_slot     <= fit_slot;
      hold_col      <= fit_col;
      hold_last_col <= fit_last_col;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset && fit_take) begin
      assert (fit_last_col == ({1'b0, fit_col} == fit_ncol - 7'd1))
        else $error("fit_last_col disagrees with the recorded width");
      assert (fit_last_row == ({1'b0, fit_row} == fit_nrow - 7'd1))
        else $error("fit_last_row disagrees with the recorded height");
      assert ((fit_col == 6'd0) || slot_held[fit_slot])
        else $error("fit arrived for a row whose first column was not taken");
    end
  end

  // RING SLOTS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_held     <= 4'd0;
      slot_complete <= 4'd0;
      slot_last     <= 4'd0;
      slot_parity   <= 4'd0;
    end else begin
      if (fit_take && fit_col == 6'd0) begin
        slot_held[fit_slot]   <= 1'b1;
        slot_last[fit_slot]   <= fit_last_row;
        slot_parity[fit_slot] <= fit_parity;
      end

      if (ring_write && hold_last_col) begin
        slot_complete[hold_slot] <= 1'b1;
      end

      // Row p - 1 has no reader left once row p is filtered, and the last row frees itself.
      if (row_done && filter_row != 6'd0) begin
        slot_held[above_slot]     <= 1'b0;
        slot_complete[above_slot] <= 1'b0;
      end

      if (row_done && row_last) begin
        slot_held[centre_slot]     <= 1'b0;
        slot_complete[centre_slot] <= 1'b0;
      end
    end
  end

  // RING PORT
  always_comb begin
    read_enable = 1'b0;
    read_slot   = centre_slot;

    if (window_state == WINDOW_LOAD && column_exists) begin
      case (load_phase)
        3'd0: begin
          read_enable = 1'b1;
        end
        3'd1: begin
          read_enable = (filter_row != 6'd0);
          read_slot   = above_slot;
        end
        3'd2: begin
          read_enable = ~row_last;
          read_slot   = below_slot;
        end
        default: begin
          read_enable = 1'b0;
        end
      endcase
    end
  end

  // Window reads take the port first, so a held fit waits at most three cycles.
  assign ring_write   = hold_full & ~read_enable;
  assign ring_enable  = read_enable | ring_write;
  assign ring_address = read_enable ? {read_slot, load_column[5:0]} : {hold_slot, hold_col};

  sram_256x32 u_mem_ring (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ring_enable),
    .write      (ring_write),
    .address    (ring_address),
    .write_data (hold_word),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (ring_data)
  );

  // The ring's read data is registered at the macro, because its access time leaves no room for the sums.
  always_ff @(posedge gated_clk) begin
    ring_capture <= ring_data;
  end

  // WINDOW CONTROL
  assign centre_slot   = filter_row[1:0];
  assign above_slot    = centre_slot - 2'd1;
  assign below_slot    = centre_slot + 2'd1;
  assign column_exists = (load_column < row_ncol);

  // Row p needs row p + 1 complete as well, unless p is the frame's last row.
  assign window_start = (window_state == WINDOW_IDLE) & slot_complete[centre_slot] &
                        (slot_last[centre_slot] | slot_complete[below_slot]);
  assign start_parity = slot_parity[centre_slot];
  assign start_ncol   = 7'(rec_width[start_parity] >> 5);

  assign job_load = (window_state == WINDOW_SUM) & (load_column != 7'd0) & ~job_valid;
  assign row_done = job_load & (load_column == row_ncol);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      window_state <= WINDOW_IDLE;
      load_phase   <= 3'd0;
      load_column  <= 7'd0;
      filter_row   <= 6'd0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_start) begin
            load_phase   <= 3'd0;
            load_column  <= 7'd0;
            window_state <= WINDOW_LOAD;
          end
        end

        WINDOW_LOAD: begin
          if (!column_exists || load_phase == 3'd4) begin
            load_phase   <= 3'd0;
            window_state <= WINDOW_SUM;
          end else begin
            load_phase <= load_phase + 3'd1;
          end
        end

        WINDOW_SUM: begin
          if (load_column == 7'd0 || job_load) begin
            load_column  <= load_column + 7'd1;
            window_state <= WINDOW_LOAD;
          end

          if (row_done) begin
            filter_row   <= row_last ? 6'd0 : filter_row + 6'd1;
            window_state <= WINDOW_IDLE;
          end
        end

        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (window_state == WINDOW_IDLE && window_start) begin
      row_parity <= start_parity;
      row_last   <= slot_last[centre_slot];
      row_ncol   <= start_ncol;
    end
  end

  // WINDOW COLUMNS
  assign above_fit = (filter_row != 6'd0) ? valid_fit(ring_capture) : 32'd0;
  assign below_fit = row_last ? 32'd0 : valid_fit(ring_capture);

  always_ff @(posedge gated_clk) begin
    if (window_state == WINDOW_IDLE && window_start) begin
      centre_column <= '0;
    end

    if (window_state == WINDOW_LOAD) begin
      if (!column_exists) begin
        right_column <= '0;
      end else begin
        case (load_phase)
          3'd2: begin
            right_column.centre <= valid_fit(ring_capture);
          end
          3'd3: begin
            right_column.count  <= {1'b0, above_fit[31]};
            right_column.gain   <= {1'b0, above_fit[15:0]};
            right_column.offset <= 16'($signed(above_fit[30:16]));
          end
          3'd4: begin
            right_column.count  <= right_column.count + {1'b0, below_fit[31]};
            right_column.gain   <= right_column.gain + {1'b0, below_fit[15:0]};
            right_column.offset <= right_column.offset + 16'($signed(below_fit[30:16]));
          end
          default: begin
          end
        endcase
      end
    end

    if (window_state == WINDOW_SUM && (load_column == 7'd0 || job_load)) begin
      left_column   <= centre_column;
      centre_column <= right_column;
    end
  end

  // NEIGHBOUR SUMS
  assign window_count = 4'(left_column.count) + 4'(left_column.centre[31]) + 4'(centre_column.count) +
                        4'(right_column.count) + 4'(right_column.centre[31]);

  assign window_gain = 19'(left_column.gain) + 19'(left_column.centre[15:0]) + 19'(centre_column.gain) +
                       19'(right_column.gain) + 19'(right_column.centre[15:0]);

  assign window_offset = 18'(left_column.offset) + 18'($signed(left_column.centre[30:16])) +
                         18'(centre_column.offset) + 18'(right_column.offset) +
                         18'($signed(right_column.centre[30:16]));

  // JOB
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (emit) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_load) begin
      job_count    <= window_count;
      job_gain     <= window_gain;
      job_offset   <= window_offset;
      job_fit      <= centre_column.centre;
      job_row      <= filter_row;
      job_col      <= 6'(load_column - 7'd1);
      job_parity   <= row_parity;
      job_last_col <= (load_column == row_ncol);
      job_last_row <= row_last;
    end
  end

  // MEAN OF THE NEIGHBOURS
  // The product with the reciprocal is formed one multiplier bit per cycle, so only
  // the top bits are kept and the last bit shifted out is the rounding bit.
  assign gain_partial   = {1'b0, gain_acc} + (recip_shift[0] ? {1'b0, job_gain} : 20'd0);
  assign offset_partial = 19'(offset_acc) + (recip_shift[0] ? 19'(job_offset) : 19'sd0);
  assign gain_rounded   = 20'(gain_acc) + 20'(gain_round);
  assign offset_rounded = 19'(offset_acc) + $signed({18'd0, offset_round});

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mean_state <= MEAN_IDLE;
    end else begin
      case (mean_state)
        MEAN_IDLE: begin
          if (job_valid) begin
            mean_state <= MEAN_MULTIPLY;
          end
        end

        MEAN_MULTIPLY: begin
          if (mean_step == 4'd15) begin
            mean_state <= MEAN_ROUND;
          end
        end

        MEAN_ROUND: begin
          mean_state <= MEAN_DECIDE;
        end

        MEAN_DECIDE: begin
          mean_state <= MEAN_EMIT;
        end

        MEAN_EMIT: begin
          if (emit) begin
            mean_state <= MEAN_IDLE;
          end
        end

        default: begin
          mean_state <= MEAN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    case (mean_state)
      MEAN_IDLE: begin
        mean_step   <= 4'd0;
        recip_shift <= reciprocal(job_count);
        gain_acc    <= 19'd0;
        offset_acc  <= 18'sd0;
      end

      MEAN_MULTIPLY: begin
        mean_step    <= mean_step + 4'd1;
        recip_shift  <= recip_shift >> 1;
        gain_acc     <= gain_partial[19:1];
        gain_round   <= gain_partial[0];
        offset_acc   <= offset_partial[18:1];
        offset_round <= offset_partial[0];
      end

      // One neighbour is its own mean, and its reciprocal does not fit the 16-bit table.
      MEAN_ROUND: begin
        if (job_count == 4'd1) begin
          mean_gain   <= job_gain[15:0];
          mean_offset <= job_offset[14:0];
        end else begin
          mean_gain   <= gain_rounded[15:0];
          mean_offset <= offset_rounded[14:0];
        end
      end

      MEAN_DECIDE: begin
        result_word    <= decision_word;
        result_outlier <= is_outlier;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!reset && mean_state == MEAN_ROUND && job_count > 4'd1) begin
      assert (gain_rounded < 20'd65536)
        else $error("neighbour gain mean out of range");
      assert (offset_rounded >= -19'sd16384 && offset_rounded <= 19'sd16383)
        else $error("neighbour offset mean out of range");
    end
  end

  // OUTLIER TEST AND REFILL
  assign fit_is_valid  = job_fit[31];
  assign has_neighbour = (job_count != 4'd0);
  assign gain_upper    = {1'b0, mean_gain} + {1'b0, rec_outlier_threshold[job_parity]};
  assign gain_lower    = {1'b0, job_fit[15:0]} + {1'b0, rec_outlier_threshold[job_parity]};
  assign is_outlier    = fit_is_valid & has_neighbour &
                         (({1'b0, job_fit[15:0]} > gain_upper) | ({1'b0, mean_gain} > gain_lower));

  always_comb begin
    if (fit_is_valid && (!is_outlier || !rec_refill_enable[job_parity])) begin
      decision_word = job_fit;
    end else if (has_neighbour && rec_refill_enable[job_parity]) begin
      decision_word = {1'b1, mean_offset, mean_gain};
    end else begin
      decision_word = 32'd0;
    end
  end

  // FILTERED OUTPUT
  assign emit = (mean_state == MEAN_EMIT) & (~flt_valid | flt_ready);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      flt_valid    <= 1'b0;
      ev_outlier   <= 1'b0;
      ev_no_update <= 1'b0;
    end else begin
      ev_outlier   <= emit & result_outlier;
      ev_no_update <= emit & ~result_word[31];

      if (emit) begin
        flt_valid <= 1'b1;
      end else if (flt_ready) begin
        flt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit) begin
      flt_word     <= result_word;
      flt_row      <= job_row;
      flt_col      <= job_col;
      flt_parity   <= job_parity;
      flt_last_col <= job_last_col;
      flt_last_row <= job_last_row;
    end
  end

endmodule
