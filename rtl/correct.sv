// Correction unit: bilinear gain and offset from the parameter store, applied to each luma sample.
module correct (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             scan_en,

  // CORRECTION STREAM
  input  logic [31:0]      cin_tdata,
  input  logic             cin_tvalid,
  output logic             cin_tready,
  input  logic             cin_tlast,
  input  logic             cin_tuser,

  // CORRECTED STREAM
  output logic [31:0]      cout_tdata,
  output logic             cout_tvalid,
  input  logic             cout_tready,
  output logic             cout_tlast,
  output logic             cout_tuser,

  // CONTROL AND SMOOTHER
  input  logic [15:0]      cfg_start_margin,
  input  logic [7:0]       sm_field,
  input  logic [1:0][11:0] half_width,
  input  logic [1:0][10:0] half_height,

  // PARAMETER STORE
  output logic             cor_req,
  output logic [5:0]       cor_row,
  output logic [5:0]       cor_col,
  input  logic             cor_rvalid,
  input  logic [63:0]      cor_rdata_top,
  input  logic [63:0]      cor_rdata_bot,

  // PROGRESS AND EVENTS
  output logic [7:0]       cor_frame,
  output logic             cor_active,
  output logic [10:0]      cor_line,
  output logic             ev_cor_frame_done,
  output logic             ev_cor_error
);

  // Slots issued and not yet finished by the pixels. Four put the next frame's first two segments in the
  // queue 37 cycles before the current frame's last beat arrives, which keeps frames back to back.
  localparam int DEPTH = 4;

  typedef struct packed {
    logic       tail;     // right edge segment, no read
    logic       first;    // column 0, also gives the left edge segment
    logic       prime;    // second segment of line 0
    logic       half;
    logic [5:0] weight;   // vertical weight v
  } slot_t;

  typedef struct packed {
    logic        [21:0] gain_base;     // VG[q]
    logic signed [22:0] gain_step;     // VG[q+1] - VG[q], zero at the edges
    logic signed [20:0] offset_base;   // VO[q]
    logic signed [21:0] offset_step;
  } segment_t;

  // CLOCK GATE
  logic gated_clk;
  logic activity;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (activity | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT PORT
  logic        input_allow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] beat_data;        // other tdata bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  logic        beat_valid;
  logic        advance;          // registered ready of the output buffer
  logic        beat_tuser;
  logic        beat_tlast;
  logic [9:0]  beat_luma;
  logic [9:0]  beat_chroma;

  stream_input #(
    .WIDTH (34)
  ) u_input (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .allow     (input_allow),
    .in_data   ({cin_tuser, cin_tlast, cin_tdata}),
    .in_valid  (cin_tvalid),
    .in_ready  (cin_tready),
    .out_data  (beat_data),
    .out_valid (beat_valid),
    .out_ready (advance)
  );

  assign beat_tuser  = beat_data[33];
  assign beat_tlast  = beat_data[32];
  assign beat_chroma = beat_data[25:16];
  assign beat_luma   = beat_data[9:0];

  // FRAME START
  logic [7:0]  fetch_frame;
  logic        fetch_busy;
  logic [7:0]  field_lead;
  logic        field_ready;
  logic        margin_done;
  logic [15:0] margin_count;
  logic        fetch_start;

  assign field_lead  = sm_field - fetch_frame;
  assign field_ready = (field_lead != 8'd0) & ~field_lead[7];
  assign fetch_start = ~fetch_busy & field_ready & (margin_done | (margin_count >= cfg_start_margin));

  // Only the first field after reset waits for the start margin.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      margin_done  <= 1'b0;
      margin_count <= '0;
    end else if (fetch_start) begin
      margin_done <= 1'b1;
    end else if (~margin_done & field_ready) begin
      margin_count <= margin_count + 16'd1;
    end
  end

  // PREFETCH GEOMETRY
  logic [6:0]  start_columns;
  logic [10:0] start_height;
  logic [10:0] start_last_line;
  logic [5:0]  fetch_last_col;    // ncol - 1
  logic [5:0]  fetch_last_row;    // nrow - 1
  logic [10:0] fetch_last_line;   // H - 1

  assign start_columns   = fetch_frame[0] ? half_width[1][11:5] : half_width[0][11:5];
  assign start_height    = fetch_frame[0] ? half_height[1] : half_height[0];
  assign start_last_line = start_height - 11'd1;

  always_ff @(posedge gated_clk) begin
    if (fetch_start) begin
      fetch_last_col  <= 6'(start_columns - 7'd1);
      fetch_last_row  <= start_last_line[10:5];
      fetch_last_line <= start_last_line;
    end
  end

  // LINE POSITION
  logic [10:0] fetch_line;
  logic [11:0] line_position;     // 2y - 31
  logic [5:0]  line_row;
  logic [5:0]  line_top_row;
  logic [5:0]  line_weight;

  assign line_position = {fetch_line, 1'b0} - 12'd31;
  assign line_row      = (fetch_line < 11'd16) ? 6'd0 : line_position[11:6];

  always_comb begin
    if (line_row >= fetch_last_row) begin
      line_top_row = fetch_last_row;
      line_weight  = 6'd0;
    end else begin
      line_top_row = line_row;
      line_weight  = (fetch_line < 11'd16) ? 6'd0 : line_position[5:0];
    end
  end

  // PREFETCH SLOTS
  // Every slot yields exactly one segment: a column read, or the tail slot that closes a line.
  logic [2:0]  reserved;
  logic        segment_pop;
  logic        slot_issue;
  logic [5:0]  fetch_col;
  logic        fetch_tail;
  logic        fetch_done;
  logic [7:0]  fetch_frame_next;
  logic        fetch_busy_next;
  logic [10:0] fetch_line_next;

  assign slot_issue = fetch_busy & (reserved != 3'(DEPTH));
  assign fetch_done = slot_issue & fetch_tail & (fetch_line == fetch_last_line);

  always_comb begin
    fetch_frame_next = fetch_frame;
    fetch_busy_next  = fetch_busy;
    fetch_line_next  = fetch_line;
    if (fetch_start) begin
      fetch_busy_next = 1'b1;
      fetch_line_next = 11'd0;
    end else if (slot_issue & fetch_tail) begin
      fetch_line_next = fetch_line + 11'd1;
      if (fetch_done) begin
        fetch_busy_next  = 1'b0;
        fetch_frame_next = fetch_frame + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_frame <= '0;
      fetch_busy  <= 1'b0;
      fetch_line  <= '0;
      fetch_col   <= '0;
      fetch_tail  <= 1'b0;
      reserved    <= '0;
    end else begin
      fetch_frame <= fetch_frame_next;
      fetch_busy  <= fetch_busy_next;
      fetch_line  <= fetch_line_next;
      reserved    <= reserved + 3'(slot_issue) - 3'(segment_pop);
      if (fetch_start) begin
        fetch_col  <= '0;
        fetch_tail <= 1'b0;
      end else if (slot_issue) begin
        if (fetch_tail) begin
          fetch_col  <= '0;
          fetch_tail <= 1'b0;
        end else if (fetch_col == fetch_last_col) begin
          fetch_tail <= 1'b1;
        end else begin
          fetch_col <= fetch_col + 6'd1;
        end
      end
    end
  end

  // REQUEST AND SLOT DELAY
  // Slot flags follow the store's 5-cycle read latency in a shift register.
  logic [5:0] slot_valid;
  slot_t [5:0] slot;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cor_req    <= 1'b0;
      cor_row    <= '0;
      cor_col    <= '0;
      slot_valid <= '0;
    end else begin
      cor_req    <= slot_issue & ~fetch_tail;
      slot_valid <= {slot_valid[4:0], slot_issue};
      if (slot_issue) begin
        cor_row <= line_top_row;
        cor_col <= fetch_col;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_issue) begin
      slot[0].tail   <= fetch_tail;
      slot[0].first  <= (fetch_col == 6'd0);
      slot[0].prime  <= (fetch_line == 11'd0) & (fetch_col == 6'd1) & ~fetch_tail;
      slot[0].half   <= fetch_frame[0];
      slot[0].weight <= line_weight;
    end
    for (int stage = 1; stage < 6; stage++) begin
      slot[stage] <= slot[stage-1];
    end
  end

  // READ CAPTURE
  // A zero weight means p0 is clamped, so the bottom word is not needed and may be undefined.
  logic [31:0] top_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bottom_word;      // bit 31 is the valid flag, which the correction does not use
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_valid;
  slot_t       read_slot;
  logic [15:0] read_gain_top;
  logic [15:0] read_gain_bottom;
  logic [14:0] read_offset_top;
  logic [14:0] read_offset_bottom;

  assign top_word = slot[5].half ? cor_rdata_top[63:32] : cor_rdata_top[31:0];

  always_comb begin
    if (slot[5].weight == 6'd0) begin
      bottom_word = top_word;
    end else begin
      bottom_word = slot[5].half ? cor_rdata_bot[63:32] : cor_rdata_bot[31:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_valid[5];
    end
  end

  always_ff @(posedge gated_clk) begin
    read_slot          <= slot[5];
    read_gain_top      <= top_word[15:0];
    read_gain_bottom   <= bottom_word[15:0];
    read_offset_top    <= top_word[30:16];
    read_offset_bottom <= bottom_word[30:16];
  end

  // VERTICAL DIFFERENCE
  logic               difference_valid;
  slot_t              difference_slot;
  logic        [15:0] difference_gain_top;
  logic signed [14:0] difference_offset_top;
  logic signed [16:0] difference_gain;
  logic signed [15:0] difference_offset;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    difference_slot       <= read_slot;
    difference_gain_top   <= read_gain_top;
    difference_offset_top <= read_offset_top;
    difference_gain       <= $signed({1'b0, read_gain_bottom}) - $signed({1'b0, read_gain_top});
    difference_offset     <= 16'($signed(read_offset_bottom)) - 16'($signed(read_offset_top));
  end

  // VERTICAL PRODUCT
  logic               product_valid;
  slot_t              product_slot;
  logic        [15:0] product_gain_top;
  logic signed [14:0] product_offset_top;
  logic signed [22:0] product_gain;
  logic signed [21:0] product_offset;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= difference_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_slot       <= difference_slot;
    product_gain_top   <= difference_gain_top;
    product_offset_top <= difference_offset_top;
    product_gain       <= 23'($signed({1'b0, difference_slot.weight})) * 23'(difference_gain);
    product_offset     <= 22'($signed({1'b0, difference_slot.weight})) * 22'(difference_offset);
  end

  // VERTICAL SUM
  logic               vertical_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t              vertical_slot; // weight and half are spent
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [21:0] vertical_gain;
  logic signed [20:0] vertical_offset;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    vertical_slot   <= product_slot;
    vertical_gain   <= 22'($signed({1'b0, product_gain_top, 6'd0}) + product_gain);
    vertical_offset <= 21'($signed({product_offset_top, 6'd0}) + product_offset);
  end

  // SEGMENT BUILD
  logic               segment_push;
  segment_t           segment_new;
  logic        [21:0] previous_gain;
  logic signed [20:0] previous_offset;
  logic               primed;          // the next frame to enter has its first two segments queued
  logic               input_starting;

  assign segment_push = vertical_valid;

  always_comb begin
    if (vertical_slot.tail) begin
      segment_new.gain_base   = previous_gain;
      segment_new.gain_step   = '0;
      segment_new.offset_base = previous_offset;
      segment_new.offset_step = '0;
    end else if (vertical_slot.first) begin
      segment_new.gain_base   = vertical_gain;
      segment_new.gain_step   = '0;
      segment_new.offset_base = vertical_offset;
      segment_new.offset_step = '0;
    end else begin
      segment_new.gain_base   = previous_gain;
      segment_new.gain_step   = $signed({1'b0, vertical_gain}) - $signed({1'b0, previous_gain});
      segment_new.offset_base = previous_offset;
      segment_new.offset_step = 22'(vertical_offset) - 22'(previous_offset);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (vertical_valid & ~vertical_slot.tail) begin
      previous_gain   <= vertical_gain;
      previous_offset <= vertical_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      primed <= 1'b0;
    end else if (vertical_valid & vertical_slot.prime) begin
      primed <= 1'b1;
    end else if (input_starting) begin
      primed <= 1'b0;
    end
  end

  // SEGMENT QUEUE
  segment_t   segment_queue [DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  segment_t   segment_head;

  assign segment_head = segment_queue[queue_read];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (segment_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (segment_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(segment_push) - 3'(segment_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (segment_push) begin
      segment_queue[queue_write] <= segment_new;
    end
  end

  // INPUT FRAMING
  // Beats are counted as they enter the buffer, so that ready falls right after a frame's last beat.
  // These registers and primed run on the free clock, so that no port input reaches the clock gate.
  logic        push;
  logic        input_frame;
  logic [10:0] input_x;
  logic [10:0] input_y;
  logic [5:0]  input_last_col;
  logic [10:0] input_last_y;
  logic        input_line_end;
  logic        input_end;

  assign push           = cin_tvalid & cin_tready;
  assign input_starting = push & ~input_frame & cin_tuser;
  assign input_line_end = (input_x == {input_last_col, 5'h1f});
  assign input_end      = push & input_frame & input_line_end & (input_y == input_last_y);
  assign input_allow    = primed | (input_frame & ~input_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_frame <= 1'b0;
      input_x     <= '0;
      input_y     <= '0;
    end else if (input_starting) begin
      input_frame <= 1'b1;
      input_x     <= 11'd1;
      input_y     <= '0;
    end else if (push & input_frame) begin
      if (input_end) begin
        input_frame <= 1'b0;
        input_x     <= '0;
        input_y     <= '0;
      end else if (input_line_end) begin
        input_x <= '0;
        input_y <= input_y + 11'd1;
      end else begin
        input_x <= input_x + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_starting) begin
      input_last_col <= fetch_last_col;
      input_last_y   <= fetch_last_line;
    end
  end

  // PIXEL FRAMING
  logic        pop;
  logic        pixel_frame;
  logic [10:0] pixel_x;
  logic [10:0] pixel_y;
  logic [5:0]  pixel_last_col;
  logic [10:0] pixel_last_y;
  logic        pixel_starting;
  logic        pixel_take;       // popped beat belongs to a frame
  logic        pixel_line_end;
  logic        pixel_end;
  logic        pixel_error;
  logic        segment_start;
  logic        segment_end;

  assign pop            = beat_valid & advance;
  assign pixel_starting = ~pixel_frame & beat_tuser;
  assign pixel_take     = pop & (pixel_frame | beat_tuser);
  assign pixel_line_end = pixel_frame & (pixel_x == {pixel_last_col, 5'h1f});
  assign pixel_end      = pixel_line_end & (pixel_y == pixel_last_y);
  assign pixel_error    = ~(pixel_frame | beat_tuser) | (pixel_frame & beat_tuser) | (beat_tlast != pixel_line_end);
  assign segment_start  = (pixel_x == 11'd0) | (pixel_x[4:0] == 5'd16);
  // The queue head stays in use until the last pixel of its segment.
  assign segment_end    = (pixel_x[4:0] == 5'd15) | pixel_line_end;
  assign segment_pop    = pixel_take & segment_end;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pixel_frame <= 1'b0;
      pixel_x     <= '0;
      pixel_y     <= '0;
    end else if (pixel_take) begin
      if (pixel_starting) begin
        pixel_frame <= 1'b1;
        pixel_x     <= 11'd1;
        pixel_y     <= '0;
      end else if (pixel_end) begin
        pixel_frame <= 1'b0;
        pixel_x     <= '0;
        pixel_y     <= '0;
      end else if (pixel_line_end) begin
        pixel_x <= '0;
        pixel_y <= pixel_y + 11'd1;
      end else begin
        pixel_x <= pixel_x + 11'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop & pixel_starting) begin
      pixel_last_col <= input_last_col;
      pixel_last_y   <= input_last_y;
    end
  end

  // HORIZONTAL INTERPOLATION
  // HP steps by 2 D per pixel and restarts at 64 VP[q] + D where a segment begins (w = 1, or w = 0 at the edges).
  logic               horizontal_valid;
  logic               horizontal_tuser;
  logic               horizontal_tlast;
  logic        [9:0]  horizontal_luma;
  logic        [9:0]  horizontal_chroma;
  logic        [27:0] horizontal_gain;
  logic signed [26:0] horizontal_offset;
  logic signed [28:0] gain_base;
  logic signed [28:0] gain_increment;
  logic signed [26:0] offset_base;
  logic signed [26:0] offset_increment;

  always_comb begin
    if (segment_start) begin
      gain_base        = $signed({1'b0, segment_head.gain_base, 6'd0});
      gain_increment   = 29'(segment_head.gain_step);
      offset_base      = $signed({segment_head.offset_base, 6'd0});
      offset_increment = 27'(segment_head.offset_step);
    end else begin
      gain_base        = $signed({1'b0, horizontal_gain});
      gain_increment   = 29'($signed({segment_head.gain_step, 1'b0}));
      offset_base      = horizontal_offset;
      offset_increment = 27'($signed({segment_head.offset_step, 1'b0}));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pixel_take) begin
      horizontal_gain   <= 28'(gain_base + gain_increment);
      horizontal_offset <= offset_base + offset_increment;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      horizontal_tuser  <= beat_tuser;
      horizontal_tlast  <= beat_tlast;
      horizontal_luma   <= beat_luma;
      horizontal_chroma <= beat_chroma;
    end
  end

  // GAIN PRODUCT
  // The 28 x 10 product is taken as two 14 x 10 halves and summed in the next two stages.
  logic               multiply_valid;
  logic               multiply_tuser;
  logic               multiply_tlast;
  logic        [9:0]  multiply_chroma;
  logic        [23:0] multiply_low;
  logic        [23:0] multiply_high;
  logic signed [26:0] multiply_offset;

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      multiply_tuser  <= horizontal_tuser;
      multiply_tlast  <= horizontal_tlast;
      multiply_chroma <= horizontal_chroma;
      multiply_low    <= 24'(horizontal_gain[13:0]) * 24'(horizontal_luma);
      multiply_high   <= 24'(horizontal_gain[27:14]) * 24'(horizontal_luma);
      multiply_offset <= horizontal_offset;
    end
  end

  // LOW SUM
  // Bits below 2^26 only give the carry into the result. The offset's upper bits join the high part.
  logic               low_valid;
  logic               low_tuser;
  logic               low_tlast;
  logic        [9:0]  low_chroma;
  logic        [1:0]  low_carry;
  logic signed [13:0] low_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [27:0] low_sum;   // only the carry out of bit 25 is kept
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_sum = 28'(multiply_low) + {2'd0, multiply_high[11:0], 14'd0} + {2'd0, multiply_offset[15:0], 10'd0} + 28'h200_0000;

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      low_tuser  <= multiply_tuser;
      low_tlast  <= multiply_tlast;
      low_chroma <= multiply_chroma;
      low_carry  <= low_sum[27:26];
      low_high   <= $signed({2'd0, multiply_high[23:12]}) + 14'($signed(multiply_offset[26:16]));
    end
  end

  // ROUND AND CLIP
  logic               result_valid;
  logic               result_tuser;
  logic               result_tlast;
  logic        [9:0]  result_chroma;
  logic        [9:0]  result_luma;
  logic signed [13:0] level;

  assign level = low_high + $signed({12'd0, low_carry});

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      result_tuser  <= low_tuser;
      result_tlast  <= low_tlast;
      result_chroma <= low_chroma;
      if (level < 0) begin
        result_luma <= 10'd0;
      end else if (level > 14'sd1023) begin
        result_luma <= 10'd1023;
      end else begin
        result_luma <= level[9:0];
      end
    end
  end

  // PIPELINE VALID
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      horizontal_valid <= 1'b0;
      multiply_valid   <= 1'b0;
      low_valid        <= 1'b0;
      result_valid     <= 1'b0;
    end else if (advance) begin
      horizontal_valid <= pixel_take;
      multiply_valid   <= horizontal_valid;
      low_valid        <= multiply_valid;
      result_valid     <= low_valid;
    end
  end

  // OUTPUT PORT
  logic [33:0] output_data;

  stream_output #(
    .WIDTH (34)
  ) u_output (
    .clk       (gated_clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .in_data   ({result_tuser, result_tlast, 6'd0, result_chroma, 6'd0, result_luma}),
    .in_valid  (result_valid),
    .in_ready  (advance),
    .out_data  (output_data),
    .out_valid (cout_tvalid),
    .out_ready (cout_tready)
  );

  assign cout_tuser = output_data[33];
  assign cout_tlast = output_data[32];
  assign cout_tdata = output_data[31:0];

  // PROGRESS AND EVENTS
  // cor_line holds H once the fetch of frame cor_frame is done, and takes the next frame's line on the edge
  // that advances cor_frame. The smoother therefore never pairs a frame number with another frame's line.
  logic [7:0] cor_frame_next;

  assign cor_frame_next = cor_frame + 8'(pixel_take & pixel_end);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cor_frame         <= '0;
      cor_active        <= 1'b0;
      cor_line          <= '0;
      ev_cor_frame_done <= 1'b0;
      ev_cor_error      <= 1'b0;
    end else begin
      cor_frame         <= cor_frame_next;
      cor_active        <= fetch_busy_next | (fetch_frame_next != cor_frame_next);
      ev_cor_frame_done <= pixel_take & pixel_end;
      ev_cor_error      <= pop & pixel_error;
      if (fetch_frame_next == cor_frame_next) begin
        cor_line <= fetch_line_next;
      end
    end
  end

  // ACTIVITY
  assign activity = (fetch_busy & (reserved != 3'(DEPTH)))
                  | (~fetch_busy & (sm_field != fetch_frame))
                  | (|slot_valid)
                  | read_valid
                  | difference_valid
                  | product_valid
                  | vertical_valid
                  | beat_valid
                  | horizontal_valid
                  | multiply_valid
                  | low_valid
                  | result_valid
                  | cout_tvalid
                  | ~advance
                  | ev_cor_frame_done
                  | ev_cor_error;

  // ASSERTIONS
  logic [7:0] fetch_lead;

  assign fetch_lead = fetch_frame - cor_frame;

  always_ff @(posedge gated_clk) begin
    if (~reset) begin
      assert (~pixel_take | (queue_count != 3'd0));
      assert (~segment_push | (queue_count != 3'(DEPTH)) | segment_pop);
      assert (queue_count <= reserved);
      assert (cor_rvalid == (slot_valid[5] & ~slot[5].tail));
      assert (fetch_lead <= 8'd1);
      assert (~(vertical_valid & vertical_slot.prime & (primed | input_starting)));
    end
  end

endmodule
