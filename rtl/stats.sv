// Statistics unit: analysis input, sample rejection and block sums in the statistics buffers.
module stats (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         scan_en,

  // ANALYSIS STREAM
  // Only the two sample fields of the beat are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ana_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ana_tvalid,
  output logic         ana_tready,
  input  logic         ana_tlast,
  input  logic         ana_tuser,

  // LIVE CONFIGURATION
  input  logic [11:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  input  logic [9:0]   cfg_reject_threshold,
  input  logic         cfg_reject_enable,

  // FRAME START
  output logic         ana_frame_start,
  output logic [7:0]   ana_frame_number,
  output logic         ana_frame_active,

  // PARAMETER STORE
  output logic         sta_req,
  output logic [5:0]   sta_row,
  output logic [5:0]   sta_col,
  input  logic         sta_gnt,
  input  logic         sta_rvalid,
  input  logic [63:0]  sta_rdata,
  input  logic [7:0]   sm_field,
  input  logic [5:0]   sm_rows_done,

  // SOLVER
  output logic         row_valid,
  output logic [5:0]   row_index,
  output logic         row_parity,
  output logic [6:0]   row_ncol,
  output logic         row_last,
  input  logic         row_release,
  input  logic         sol_rd_en,
  input  logic [5:0]   sol_rd_col,
  output logic [127:0] sol_rd_data,

  // EVENTS
  output logic         ev_ana_frame_done,
  output logic         ev_ana_error,
  output logic         ev_rejected
);

  // CLOCK GATE
  logic gated_clk;
  logic unit_active;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (unit_active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT BUFFER
  // The buffer sits on the free-running clock, so an idle unit toggles only its port registers.
  logic [21:0] beat_data;
  logic        beat_valid;
  logic        beat_pop;
  logic [9:0]  beat_current;
  logic [9:0]  beat_reference;
  logic        beat_last;
  logic        beat_user;

  stream_input #(
    .WIDTH (22)
  ) u_input (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .allow     (1'b1),
    .in_data   ({ana_tuser, ana_tlast, ana_tdata[25:16], ana_tdata[9:0]}),
    .in_valid  (ana_tvalid),
    .in_ready  (ana_tready),
    .out_data  (beat_data),
    .out_valid (beat_valid),
    .out_ready (beat_pop)
  );

  assign beat_current   = beat_data[9:0];
  assign beat_reference = beat_data[19:10];
  assign beat_last      = beat_data[20];
  assign beat_user      = beat_data[21];

  // DECLARATIONS
  logic             in_frame;
  logic [10:0]      position_x;
  logic [10:0]      position_y;
  logic [7:0]       frame_number;
  logic             first_frame;        // no frame has ended since reset
  logic             had_frame;          // a frame has started since reset
  logic [11:0]      frame_width;
  logic [10:0]      frame_height;
  logic [1:0]       reject_active;      // by frame parity
  logic [1:0][9:0]  reject_threshold;   // by frame parity
  logic             same_geometry;

  logic             fetch_pending;
  logic [5:0]       fetch_row;
  logic [5:0]       fetch_column;
  logic [7:0]       fetch_field;
  logic             fetch_check;        // first block of a row, wait for the field row
  logic             fetch_skip;         // no previous field, no read
  logic             fetch_launch;
  logic             read_outstanding;
  logic [7:0]       field_distance;
  logic             field_row_written;
  logic [5:0]       next_line_row;
  logic [31:0]      next_word;
  logic             next_valid;
  logic [31:0]      block_word;

  logic [1:0]       buffer_busy;
  logic [1:0]       buffer_complete;
  logic             fill_buffer;
  logic             present_buffer;
  logic [1:0][5:0]  buffer_row;
  logic [1:0]       buffer_parity;
  logic [1:0][6:0]  buffer_ncol;
  logic [1:0]       buffer_last;
  logic             release_row;

  logic             stage1_valid;
  logic [9:0]       stage1_current;
  logic [9:0]       stage1_reference;
  logic             stage1_parity;
  logic             stage1_block_first;
  logic             stage1_block_last;
  logic [5:0]       stage1_column;
  logic             stage1_first_line;
  logic             stage1_row_end;
  logic             stage1_frame_end;
  logic             stage1_buffer;

  logic             stage2_valid;
  logic [25:0]      stage2_product;
  logic [14:0]      stage2_offset;
  logic             stage2_word_valid;
  logic [9:0]       stage2_current;
  logic [9:0]       stage2_reference;
  logic             stage2_parity;
  logic             stage2_block_first;
  logic             stage2_block_last;
  logic [5:0]       stage2_column;
  logic             stage2_first_line;
  logic             stage2_row_end;
  logic             stage2_frame_end;
  logic             stage2_buffer;
  // The fraction bits only produce the carry into the error.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]      prediction_sum;     // G' c + 1024 O' + 8192 - 16384 r
  /* verilator lint_on UNUSEDSIGNAL */

  logic             stage3_valid;
  logic [13:0]      stage3_error;
  logic             stage3_word_valid;
  logic [9:0]       stage3_current;
  logic [9:0]       stage3_reference;
  logic             stage3_parity;
  logic             stage3_block_first;
  logic             stage3_block_last;
  logic [5:0]       stage3_column;
  logic             stage3_first_line;
  logic             stage3_row_end;
  logic             stage3_frame_end;
  logic             stage3_buffer;
  logic [14:0]      error_wide;
  logic [14:0]      threshold_wide;
  logic             error_outside;
  logic             reject;

  logic             stage4_valid;
  logic             stage4_accept;
  logic [19:0]      stage4_square;
  logic [19:0]      stage4_cross;
  logic [9:0]       stage4_current;
  logic [9:0]       stage4_reference;
  logic             stage4_block_first;
  logic             stage4_block_last;
  logic [5:0]       stage4_column;
  logic             stage4_first_line;
  logic             stage4_row_end;
  logic             stage4_frame_end;
  logic             stage4_buffer;

  logic [5:0]       partial_n;
  logic [14:0]      partial_r;
  logic [14:0]      partial_c;
  logic [24:0]      partial_rr;
  logic [24:0]      partial_rc;

  logic             merge_valid;
  logic [5:0]       merge_column;
  logic             merge_buffer;
  logic             merge_row_end;
  logic             merge_frame_end;
  logic [10:0]      entry_n;
  logic [19:0]      entry_r;
  logic [19:0]      entry_c;
  logic [29:0]      entry_rr;
  logic [29:0]      entry_rc;

  logic             write_valid;
  logic [5:0]       write_column;
  logic             write_buffer;
  logic             write_row_end;
  logic             write_frame_end;
  logic [10:0]      total_n;
  logic [19:0]      total_r;
  logic [19:0]      total_c;
  logic [29:0]      total_rr;
  logic [29:0]      total_rc;
  logic [63:0]      write_word0;
  logic [63:0]      write_word1;

  logic             entry_read;
  logic [1:0]       pair_solver;        // buffer presented to the solver
  logic [1:0]       pair_enable;
  logic [1:0]       pair_write;
  logic [1:0][5:0]  pair_address;
  logic [63:0]      memory_data_s0;
  logic [63:0]      memory_data_s1;
  logic [63:0]      memory_data_s2;
  logic [63:0]      memory_data_s3;
  // Bits above the packed sums are zero in both words.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      entry_word0;
  logic [63:0]      entry_word1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic             solver_pending;
  logic             solver_buffer;

  // HEAD BEAT POSITION
  logic at_block_first;
  logic at_block_last;
  logic at_first_line;
  logic at_row_first;
  logic at_line_last;
  logic at_column_last;
  logic at_frame_bottom;
  logic at_row_bottom;

  // Outside a frame the position rests at (0, 0), so the head beat is taken as a frame's first pixel.
  // The geometry snapshot loads one edge after that pixel is taken, and the second pixel (x = 1)
  // still compares against the previous geometry. No legal width ends a line or a block row there.
  assign at_block_first  = (position_x[4:0] == 5'd0);
  assign at_block_last   = (position_x[4:0] == 5'd31);
  assign at_first_line   = (position_y[4:0] == 5'd0);
  assign at_row_first    = (position_x == 11'd0) & at_first_line;
  assign at_line_last    = in_frame & ({1'b0, position_x} == frame_width - 12'd1);
  assign at_column_last  = in_frame & ({1'b0, position_x[10:5]} == frame_width[11:5] - 7'd1);
  assign at_frame_bottom = in_frame & (position_y == frame_height - 11'd1);
  assign at_row_bottom   = (position_y[4:0] == 5'd31) | at_frame_bottom;

  // BEAT ACCEPTANCE
  logic pixel_beat;
  logic pixel_allowed;
  logic take_pixel;
  logic frame_begin;
  logic frame_finish;
  logic beat_error;

  assign pixel_beat    = in_frame | beat_user;
  assign pixel_allowed = (~at_block_first | next_valid) & (~at_row_first | ~buffer_busy[fill_buffer]);
  assign beat_pop      = beat_valid & (~pixel_beat | pixel_allowed);
  assign take_pixel    = beat_pop & pixel_beat;
  assign frame_begin   = beat_pop & ~in_frame & beat_user;
  assign frame_finish  = take_pixel & at_line_last & at_frame_bottom;
  assign beat_error    = in_frame ? (beat_user | (beat_last != at_line_last)) : (~beat_user | beat_last);

  // FRAME POSITION
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      in_frame        <= 1'b0;
      position_x      <= 11'd0;
      position_y      <= 11'd0;
      frame_number    <= 8'd0;
      first_frame     <= 1'b1;
      ana_frame_start <= 1'b0;
      ev_ana_error    <= 1'b0;
    end else begin
      ana_frame_start <= frame_begin;
      ev_ana_error    <= beat_pop & beat_error;

      if (take_pixel) begin
        in_frame <= ~frame_finish;
        if (at_line_last) begin
          position_x <= 11'd0;
          if (at_frame_bottom) begin
            position_y <= 11'd0;
          end else begin
            position_y <= position_y + 11'd1;
          end
        end else begin
          position_x <= position_x + 11'd1;
        end
      end

      if (frame_finish) begin
        frame_number <= frame_number + 8'd1;
        first_frame  <= 1'b0;
      end
    end
  end

  assign ana_frame_number = frame_number;
  assign ana_frame_active = in_frame;

  // FRAME SNAPSHOT
  // Taken on the same edge as the control unit's frame record. The rejection settings are kept
  // per frame parity because the last pixels of a frame still pass the compare after the next
  // frame has started.
  assign same_geometry = (cfg_width == frame_width) & (cfg_height == frame_height);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      had_frame        <= 1'b0;
      frame_width      <= 12'd0;
      frame_height     <= 11'd0;
      reject_active    <= 2'b00;
      reject_threshold <= '0;
    end else if (ana_frame_start) begin
      had_frame                          <= 1'b1;
      frame_width                        <= cfg_width;
      frame_height                       <= cfg_height;
      reject_active[frame_number[0]]    <= cfg_reject_enable & had_frame & same_geometry;
      reject_threshold[frame_number[0]] <= cfg_reject_threshold;
    end
  end

  // REJECTION WORD PREFETCH
  // Taking the first pixel of a block consumes its word and starts the fetch for the next block
  // in stream order, so a word has a whole block of 32 pixels to arrive.
  assign field_distance    = sm_field - fetch_field;
  assign field_row_written = ((field_distance != 8'd0) & ~field_distance[7])
                           | ((field_distance == 8'd0) & (sm_rows_done > fetch_row));
  assign fetch_launch       = fetch_pending & ~fetch_skip & (~fetch_check | field_row_written);
  assign next_line_row     = position_y[10:5] + {5'd0, position_y[4:0] == 5'd31};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_pending    <= 1'b1;
      fetch_row        <= 6'd0;
      fetch_column     <= 6'd0;
      fetch_field      <= 8'd255;
      fetch_check      <= 1'b1;
      fetch_skip       <= 1'b1;
      sta_req          <= 1'b0;
      read_outstanding <= 1'b0;
      next_valid       <= 1'b0;
    end else begin
      if (take_pixel & at_block_first) begin
        fetch_pending <= 1'b1;
        next_valid    <= 1'b0;
        if (~at_column_last) begin
          fetch_row    <= position_y[10:5];
          fetch_column <= position_x[10:5] + 6'd1;
          fetch_field  <= frame_number - 8'd1;
          fetch_check  <= 1'b0;
          fetch_skip   <= first_frame;
        end else if (~at_frame_bottom) begin
          fetch_row    <= next_line_row;
          fetch_column <= 6'd0;
          fetch_field  <= frame_number - 8'd1;
          fetch_check  <= (position_y[4:0] == 5'd31);
          fetch_skip   <= first_frame;
        end else begin
          fetch_row    <= 6'd0;
          fetch_column <= 6'd0;
          fetch_field  <= frame_number;
          fetch_check  <= 1'b1;
          fetch_skip   <= 1'b0;
        end
      end

      if (fetch_pending & fetch_skip) begin
        fetch_pending <= 1'b0;
        next_valid    <= 1'b1;
      end

      if (fetch_launch) begin
        fetch_pending <= 1'b0;
        sta_req       <= 1'b1;
      end

      if (sta_req & sta_gnt) begin
        sta_req          <= 1'b0;
        read_outstanding <= 1'b1;
      end

      if (read_outstanding & sta_rvalid) begin
        read_outstanding <= 1'b0;
        next_valid       <= 1'b1;
      end
    end
  end

  assign sta_row = fetch_row;
  assign sta_col = fetch_column;

  // Field f sits in half f mod 2 of the parameter word.
  always_ff @(posedge gated_clk) begin
    if (fetch_pending & fetch_skip) begin
      next_word <= 32'd0;
    end else if (read_outstanding & sta_rvalid) begin
      next_word <= fetch_field[0] ? sta_rdata[63:32] : sta_rdata[31:0];
    end

    if (take_pixel & at_block_first) begin
      block_word <= next_word;
    end
  end

  // BUFFER OWNERSHIP
  assign release_row = row_release & row_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      buffer_busy     <= 2'b00;
      buffer_complete <= 2'b00;
      fill_buffer     <= 1'b0;
      present_buffer  <= 1'b0;
      buffer_row      <= '0;
      buffer_parity   <= 2'b00;
      buffer_ncol     <= '0;
      buffer_last     <= 2'b00;
    end else begin
      if (take_pixel & at_row_first) begin
        buffer_busy[fill_buffer]   <= 1'b1;
        buffer_row[fill_buffer]    <= position_y[10:5];
        buffer_parity[fill_buffer] <= frame_number[0];
      end

      if (take_pixel & at_line_last & at_row_bottom) begin
        fill_buffer <= ~fill_buffer;
      end

      if (write_valid & write_row_end) begin
        buffer_complete[write_buffer] <= 1'b1;
        buffer_ncol[write_buffer]     <= {1'b0, write_column} + 7'd1;
        buffer_last[write_buffer]     <= write_frame_end;
      end

      if (release_row) begin
        buffer_busy[present_buffer]     <= 1'b0;
        buffer_complete[present_buffer] <= 1'b0;
        present_buffer                  <= ~present_buffer;
      end
    end
  end

  assign row_valid  = buffer_complete[present_buffer];
  assign row_index  = buffer_row[present_buffer];
  assign row_parity = buffer_parity[present_buffer];
  assign row_ncol   = buffer_ncol[present_buffer];
  assign row_last   = buffer_last[present_buffer];

  // PIPELINE VALID BITS
  logic ev_rejected_next;

  assign ev_rejected_next = stage3_valid & reject;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_valid      <= 1'b0;
      stage2_valid      <= 1'b0;
      stage3_valid      <= 1'b0;
      stage4_valid      <= 1'b0;
      merge_valid       <= 1'b0;
      write_valid       <= 1'b0;
      ev_rejected       <= 1'b0;
      ev_ana_frame_done <= 1'b0;
    end else begin
      stage1_valid      <= take_pixel;
      stage2_valid      <= stage1_valid;
      stage3_valid      <= stage2_valid;
      stage4_valid      <= stage3_valid;
      merge_valid       <= stage4_valid & stage4_block_last;
      write_valid       <= merge_valid;
      ev_rejected       <= ev_rejected_next;
      ev_ana_frame_done <= write_valid & write_frame_end;
    end
  end

  // STAGE 1: BEAT AND TAGS
  always_ff @(posedge gated_clk) begin
    if (take_pixel) begin
      stage1_current     <= beat_current;
      stage1_reference   <= beat_reference;
      stage1_parity      <= frame_number[0];
      stage1_block_first <= at_block_first;
      stage1_block_last  <= at_block_last;
      stage1_column      <= position_x[10:5];
      stage1_first_line  <= at_first_line;
      stage1_row_end     <= at_line_last & at_row_bottom;
      stage1_frame_end   <= at_line_last & at_frame_bottom;
      stage1_buffer      <= fill_buffer;
    end
  end

  // STAGE 2: GAIN PRODUCT
  always_ff @(posedge gated_clk) begin
    if (stage1_valid) begin
      stage2_product     <= {10'd0, block_word[15:0]} * {16'd0, stage1_current};
      stage2_offset      <= block_word[30:16];
      stage2_word_valid  <= block_word[31];
      stage2_current     <= stage1_current;
      stage2_reference   <= stage1_reference;
      stage2_parity      <= stage1_parity;
      stage2_block_first <= stage1_block_first;
      stage2_block_last  <= stage1_block_last;
      stage2_column      <= stage1_column;
      stage2_first_line  <= stage1_first_line;
      stage2_row_end     <= stage1_row_end;
      stage2_frame_end   <= stage1_frame_end;
      stage2_buffer      <= stage1_buffer;
    end
  end

  // STAGE 3: PREDICTION ERROR
  // Subtracting 16384 r before the shift gives pred - r exactly, because 16384 r has no fraction.
  assign prediction_sum = {2'b00, stage2_product}
                        + {{3{stage2_offset[14]}}, stage2_offset, 10'd0}
                        + 28'd8192
                        - {4'd0, stage2_reference, 14'd0};

  always_ff @(posedge gated_clk) begin
    if (stage2_valid) begin
      stage3_error       <= prediction_sum[27:14];
      stage3_word_valid  <= stage2_word_valid;
      stage3_current     <= stage2_current;
      stage3_reference   <= stage2_reference;
      stage3_parity      <= stage2_parity;
      stage3_block_first <= stage2_block_first;
      stage3_block_last  <= stage2_block_last;
      stage3_column      <= stage2_column;
      stage3_first_line  <= stage2_first_line;
      stage3_row_end     <= stage2_row_end;
      stage3_frame_end   <= stage2_frame_end;
      stage3_buffer      <= stage2_buffer;
    end
  end

  // STAGE 4: THRESHOLD AND PRODUCTS
  assign error_wide     = {stage3_error[13], stage3_error};
  assign threshold_wide = {5'd0, reject_threshold[stage3_parity]};
  assign error_outside  = ($signed(error_wide) > $signed(threshold_wide))
                        | ($signed(error_wide) < -$signed(threshold_wide));
  assign reject         = reject_active[stage3_parity] & stage3_word_valid & error_outside;

  always_ff @(posedge gated_clk) begin
    if (stage3_valid) begin
      stage4_accept      <= ~reject;
      stage4_square      <= {10'd0, stage3_reference} * {10'd0, stage3_reference};
      stage4_cross       <= {10'd0, stage3_reference} * {10'd0, stage3_current};
      stage4_current     <= stage3_current;
      stage4_reference   <= stage3_reference;
      stage4_block_first <= stage3_block_first;
      stage4_block_last  <= stage3_block_last;
      stage4_column      <= stage3_column;
      stage4_first_line  <= stage3_first_line;
      stage4_row_end     <= stage3_row_end;
      stage4_frame_end   <= stage3_frame_end;
      stage4_buffer      <= stage3_buffer;
    end
  end

  // BLOCK PARTIAL SUMS
  always_ff @(posedge gated_clk) begin
    if (stage4_valid) begin
      partial_n  <= (stage4_block_first ? 6'd0 : partial_n) + {5'd0, stage4_accept};
      partial_r  <= (stage4_block_first ? 15'd0 : partial_r) + (stage4_accept ? {5'd0, stage4_reference} : 15'd0);
      partial_c  <= (stage4_block_first ? 15'd0 : partial_c) + (stage4_accept ? {5'd0, stage4_current} : 15'd0);
      partial_rr <= (stage4_block_first ? 25'd0 : partial_rr) + (stage4_accept ? {5'd0, stage4_square} : 25'd0);
      partial_rc <= (stage4_block_first ? 25'd0 : partial_rc) + (stage4_accept ? {5'd0, stage4_cross} : 25'd0);
    end
  end

  // ENTRY READ AND MERGE
  // The entry is read while the block's last pixel is in stage 3 and captured at the macro
  // output one edge later, because the access time leaves no room for the add in that cycle.
  assign entry_read  = stage3_valid & stage3_block_last & ~stage3_first_line;
  assign entry_word0 = stage4_buffer ? memory_data_s2 : memory_data_s0;
  assign entry_word1 = stage4_buffer ? memory_data_s3 : memory_data_s1;

  always_ff @(posedge gated_clk) begin
    if (stage4_valid & stage4_block_last) begin
      merge_column    <= stage4_column;
      merge_buffer    <= stage4_buffer;
      merge_row_end   <= stage4_row_end;
      merge_frame_end <= stage4_frame_end;
      if (stage4_first_line) begin
        entry_n  <= 11'd0;
        entry_r  <= 20'd0;
        entry_c  <= 20'd0;
        entry_rr <= 30'd0;
        entry_rc <= 30'd0;
      end else begin
        entry_n  <= entry_word0[10:0];
        entry_r  <= entry_word0[30:11];
        entry_c  <= entry_word0[50:31];
        entry_rr <= entry_word1[29:0];
        entry_rc <= entry_word1[59:30];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (merge_valid) begin
      total_n         <= entry_n + {5'd0, partial_n};
      total_r         <= entry_r + {5'd0, partial_r};
      total_c         <= entry_c + {5'd0, partial_c};
      total_rr        <= entry_rr + {5'd0, partial_rr};
      total_rc        <= entry_rc + {5'd0, partial_rc};
      write_column    <= merge_column;
      write_buffer    <= merge_buffer;
      write_row_end   <= merge_row_end;
      write_frame_end <= merge_frame_end;
    end
  end

  assign write_word0 = {13'd0, total_c, total_r, total_n};
  assign write_word1 = {4'd0, total_rc, total_rr};

  // STATISTICS BUFFERS
  // The presented buffer belongs to the solver until its release, and the other one to the
  // read-modify-write, so the two never meet on one macro.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_solver[pair] = buffer_complete[pair] & (present_buffer == 1'(pair));
      if (pair_solver[pair]) begin
        pair_enable[pair]  = sol_rd_en;
        pair_write[pair]   = 1'b0;
        pair_address[pair] = sol_rd_col;
      end else begin
        pair_enable[pair]  = (entry_read & (stage3_buffer == 1'(pair))) | (write_valid & (write_buffer == 1'(pair)));
        pair_write[pair]   = write_valid & (write_buffer == 1'(pair));
        pair_address[pair] = pair_write[pair] ? write_column : stage3_column;
      end
    end
  end

  sram_64x64 u_mem_s0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (pair_enable[0]),
    .write      (pair_write[0]),
    .address    (pair_address[0]),
    .write_data (write_word0),
    .write_mask ({64{1'b1}}),
    .read_data  (memory_data_s0)
  );

  sram_64x64 u_mem_s1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (pair_enable[0]),
    .write      (pair_write[0]),
    .address    (pair_address[0]),
    .write_data (write_word1),
    .write_mask ({64{1'b1}}),
    .read_data  (memory_data_s1)
  );

  sram_64x64 u_mem_s2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (pair_enable[1]),
    .write      (pair_write[1]),
    .address    (pair_address[1]),
    .write_data (write_word0),
    .write_mask ({64{1'b1}}),
    .read_data  (memory_data_s2)
  );

  sram_64x64 u_mem_s3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (pair_enable[1]),
    .write      (pair_write[1]),
    .address    (pair_address[1]),
    .write_data (write_word1),
    .write_mask ({64{1'b1}}),
    .read_data  (memory_data_s3)
  );

  // SOLVER READ DATA
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      solver_pending <= 1'b0;
    end else begin
      solver_pending <= sol_rd_en & row_valid;
    end
    solver_buffer <= present_buffer;
  end

  always_ff @(posedge gated_clk) begin
    if (solver_pending) begin
      sol_rd_data <= solver_buffer ? {memory_data_s3, memory_data_s2} : {memory_data_s1, memory_data_s0};
    end
  end

  // GATE ENABLE
  // The frame start and rejection pulses clear under the valid bit of the stage after them.
  assign unit_active = beat_pop
                     | stage1_valid
                     | stage2_valid
                     | stage3_valid
                     | stage4_valid
                     | merge_valid
                     | write_valid
                     | ev_ana_error
                     | ev_ana_frame_done
                     | fetch_launch
                     | (fetch_pending & fetch_skip)
                     | sta_req
                     | read_outstanding
                     | row_release
                     | sol_rd_en
                     | solver_pending;

  // INVARIANTS
  always_ff @(posedge gated_clk) begin
    if (~reset) begin
      if (take_pixel & at_block_first) begin
        assert (~fetch_pending & ~sta_req & ~read_outstanding)
          else $error("stats: block word fetch still in flight at block start");
      end
      if (sta_rvalid) begin
        assert (read_outstanding)
          else $error("stats: parameter read data without a read");
      end
      if (write_valid) begin
        assert (buffer_busy[write_buffer] & ~buffer_complete[write_buffer])
          else $error("stats: block entry written to a buffer the unit does not own");
      end
      if (entry_read & write_valid) begin
        assert (stage3_buffer != write_buffer)
          else $error("stats: entry read and write meet on one buffer");
      end
      if (row_release) begin
        assert (row_valid)
          else $error("stats: row release without a presented row");
      end
    end
  end

endmodule
