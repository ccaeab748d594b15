// Control unit: configuration packets, register map, status counters and frame records.
module control (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION AND RESPONSE PORTS
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_last,
  output logic [31:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        rsp_last,

  // LIVE REGISTERS
  output logic [11:0] cfg_width,
  output logic [10:0] cfg_height,
  output logic [9:0]  cfg_reject_threshold,
  output logic        cfg_reject_enable,
  output logic [15:0] cfg_start_margin,

  // ANALYSIS FRAME START
  input  logic        ana_frame_start,
  input  logic [7:0]  ana_frame_number,
  input  logic        ana_frame_active,

  // FRAME RECORDS, BY FRAME PARITY
  output logic [1:0][11:0] rec_width,
  output logic [1:0][10:0] rec_height,
  output logic [1:0][10:0] rec_min_count,
  output logic [1:0][15:0] rec_min_contrast,
  output logic [1:0][15:0] rec_gain_min,
  output logic [1:0][15:0] rec_gain_max,
  output logic [1:0][15:0] rec_outlier_threshold,
  output logic [1:0]       rec_refill_enable,
  output logic [1:0][8:0]  rec_alpha,

  // PROGRESS
  input  logic [7:0]  sm_field,
  input  logic [7:0]  cor_frame,
  input  logic        cor_active,

  // EVENTS
  input  logic        ev_ana_frame_done,
  input  logic        ev_ana_error,
  input  logic        ev_rejected,
  input  logic        ev_sparse,
  input  logic        ev_outlier,
  input  logic        ev_no_update,
  input  logic        ev_cor_frame_done,
  input  logic        ev_cor_error
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID                = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL           = 8'h01;
  localparam logic [7:0] ADDRESS_FRAME_SIZE        = 8'h02;
  localparam logic [7:0] ADDRESS_REJECT_THRESHOLD  = 8'h03;
  localparam logic [7:0] ADDRESS_MIN_COUNT         = 8'h04;
  localparam logic [7:0] ADDRESS_MIN_CONTRAST      = 8'h05;
  localparam logic [7:0] ADDRESS_GAIN_RANGE        = 8'h06;
  localparam logic [7:0] ADDRESS_OUTLIER_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDRESS_ALPHA             = 8'h08;
  localparam logic [7:0] ADDRESS_START_MARGIN      = 8'h09;
  localparam logic [7:0] ADDRESS_STATUS            = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTER_FIRST     = 8'h11;
  localparam logic [7:0] ADDRESS_COUNTER_LAST      = 8'h18;

  localparam logic [31:0] IDENTIFICATION = 32'hDF1C0100;

  // OPCODES AND STATUS CODES
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;

  localparam logic [2:0] STATUS_OK      = 3'd0;
  localparam logic [2:0] STATUS_OPCODE  = 3'd1;
  localparam logic [2:0] STATUS_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_LENGTH  = 3'd3;
  localparam logic [2:0] STATUS_VALUE   = 3'd4;

  // CLOCK GATES
  logic gated_clock;
  logic counter_clock;
  logic engine_busy;
  logic counter_busy;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (engine_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  clock_gate u_cg_counters (
    .clk         (clk),
    .enable      (counter_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  // INPUT BUFFER
  // It runs on the free clock so that an arriving word is taken while the
  // engine's gate is still closed.
  logic [31:0] word;
  logic        word_last;
  logic        word_valid;
  logic        word_take;

  stream_input #(
    .WIDTH (33)
  ) u_cfg_input (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .allow     (1'b1),
    .in_data   ({cfg_last, cfg_data}),
    .in_valid  (cfg_valid),
    .in_ready  (cfg_ready),
    .out_data  ({word_last, word}),
    .out_valid (word_valid),
    .out_ready (word_take)
  );

  // PACKET ENGINE STATE
  typedef enum logic [2:0] {
    STATE_HEADER,                           // waiting for a header
    STATE_WRITE,                            // taking write data words
    STATE_DISCARD,                          // dropping words up to cfg_last
    STATE_REPLY,                            // loading the response header
    STATE_READ                              // loading read data words
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [2:0] status;
  logic [2:0] status_next;
  logic       reading;                      // the response carries data words
  logic [7:0] request_address;
  logic [7:0] request_count;
  logic [7:0] address;                      // register of the current word
  logic [7:0] remaining;                    // words left in the current phase

  // HEADER DECODE
  logic [7:0] header_opcode;
  logic [7:0] header_address;
  logic [7:0] header_count;
  logic [8:0] header_end;
  logic       header_count_zero;
  logic       read_range_valid;

  assign header_opcode     = word[31:24];
  assign header_address    = word[15:8];
  assign header_count      = word[7:0];
  assign header_count_zero = (header_count == 8'd0);
  assign header_end        = {1'b0, header_address} + {1'b0, header_count} - 9'd1;

  // A read range is clean when it lies inside one of the two register blocks.
  // A range that wraps past 0xFF always meets a missing address.
  assign read_range_valid = header_count_zero
                          | (header_end <= {1'b0, ADDRESS_START_MARGIN})
                          | ((header_address >= ADDRESS_STATUS) & (header_end <= {1'b0, ADDRESS_COUNTER_LAST}));

  // WRITE DECODE
  logic        write_strobe;
  logic        address_fault;
  logic        value_fault;
  logic [11:0] write_width;
  logic [10:0] write_height;
  logic        frame_size_legal;
  logic        alpha_legal;
  logic        gain_range_legal;
  logic        counter_address;

  assign write_strobe = (state == STATE_WRITE) & word_valid;

  assign write_width      = word[11:0];
  assign write_height     = word[26:16];
  assign frame_size_legal = (write_width[4:0] == 5'd0)
                          & (write_width >= 12'd64)
                          & (write_width <= 12'd2048)
                          & (write_height >= 11'd32)
                          & (write_height <= 11'd1556);
  assign alpha_legal      = (word[8:0] <= 9'd256);
  assign gain_range_legal = (word[15:0] <= word[31:16]);
  assign counter_address  = (address >= ADDRESS_COUNTER_FIRST) & (address <= ADDRESS_COUNTER_LAST);

  always_comb begin
    address_fault = 1'b0;
    value_fault   = 1'b0;
    case (address)
      ADDRESS_CONTROL,
      ADDRESS_REJECT_THRESHOLD,
      ADDRESS_MIN_COUNT,
      ADDRESS_MIN_CONTRAST,
      ADDRESS_OUTLIER_THRESHOLD,
      ADDRESS_START_MARGIN: ;
      ADDRESS_FRAME_SIZE:   value_fault   = ~frame_size_legal;
      ADDRESS_GAIN_RANGE:   value_fault   = ~gain_range_legal;
      ADDRESS_ALPHA:        value_fault   = ~alpha_legal;
      default:              address_fault = ~counter_address;
    endcase
  end

  // PACKET ENGINE
  logic        reply_valid;
  logic        reply_ready;
  logic        reply_last;
  logic [31:0] reply_data;
  logic [31:0] read_value;

  always_comb begin
    state_next  = state;
    status_next = status;
    word_take   = 1'b0;
    reply_valid = 1'b0;
    reply_last  = 1'b0;
    reply_data  = read_value;
    case (state)
      STATE_HEADER: begin
        word_take = word_valid;
        if (header_opcode == OPCODE_WRITE) begin
          status_next = (word_last == header_count_zero) ? STATUS_OK : STATUS_LENGTH;
        end else if (header_opcode == OPCODE_READ) begin
          status_next = ~word_last ? STATUS_LENGTH : read_range_valid ? STATUS_OK : STATUS_ADDRESS;
        end else begin
          status_next = STATUS_OPCODE;
        end
        if (word_valid) begin
          if (word_last) begin
            state_next = STATE_REPLY;
          end else if ((header_opcode == OPCODE_WRITE) & ~header_count_zero) begin
            state_next = STATE_WRITE;
          end else begin
            state_next = STATE_DISCARD;
          end
        end
      end

      // Faults of a word's address or value come before an early or missing
      // cfg_last on the same word.
      STATE_WRITE: begin
        word_take = word_valid;
        if (word_valid) begin
          if (status == STATUS_OK) begin
            if (address_fault) begin
              status_next = STATUS_ADDRESS;
            end else if (value_fault) begin
              status_next = STATUS_VALUE;
            end else if (word_last != (remaining == 8'd1)) begin
              status_next = STATUS_LENGTH;
            end
          end
          if (word_last) begin
            state_next = STATE_REPLY;
          end else if (remaining == 8'd1) begin
            state_next = STATE_DISCARD;
          end
        end
      end

      STATE_DISCARD: begin
        word_take = word_valid;
        if (word_valid & word_last) begin
          state_next = STATE_REPLY;
        end
      end

      STATE_REPLY: begin
        reply_valid = 1'b1;
        reply_last  = ~reading | (request_count == 8'd0);
        reply_data  = {5'd0, status, 8'd0, request_address, request_count};
        if (reply_ready & reply_last) begin
          state_next = STATE_HEADER;
        end else if (reply_ready) begin
          state_next = STATE_READ;
        end
      end

      STATE_READ: begin
        reply_valid = 1'b1;
        reply_last  = (remaining == 8'd1);
        if (reply_ready & reply_last) begin
          state_next = STATE_HEADER;
        end
      end

      default: begin
        state_next = STATE_HEADER;
      end
    endcase
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      state <= STATE_HEADER;
    end else begin
      state <= state_next;
    end
    status <= status_next;
    if (state == STATE_HEADER) begin
      reading         <= (header_opcode == OPCODE_READ);
      request_address <= header_address;
      request_count   <= header_count;
    end
    if (state == STATE_HEADER) begin
      address   <= header_address;
      remaining <= header_count;
    end else if (write_strobe | ((state == STATE_READ) & reply_ready)) begin
      address   <= address + 8'd1;
      remaining <= remaining - 8'd1;
    end
  end

  // CONFIGURATION REGISTERS
  logic        reject_enable;
  logic        refill_enable;
  logic [11:0] frame_width;
  logic [10:0] frame_height;
  logic [9:0]  reject_threshold;
  logic [10:0] min_count;
  logic [15:0] min_contrast;
  logic [15:0] gain_min;
  logic [15:0] gain_max;
  logic [15:0] outlier_threshold;
  logic [8:0]  alpha;
  logic [15:0] start_margin;
  logic        write_enable;

  assign write_enable = write_strobe & ~address_fault & ~value_fault;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      reject_enable     <= 1'b1;
      refill_enable     <= 1'b1;
      frame_width       <= 12'd2048;
      frame_height      <= 11'd1556;
      reject_threshold  <= 10'd64;
      min_count         <= 11'd256;
      min_contrast      <= 16'd16;
      gain_min          <= 16'h2000;
      gain_max          <= 16'h8000;
      outlier_threshold <= 16'h0800;
      alpha             <= 9'd64;
      start_margin      <= 16'd4096;
    end else if (write_enable) begin
      case (address)
        ADDRESS_CONTROL: begin
          reject_enable <= word[0];
          refill_enable <= word[1];
        end
        ADDRESS_FRAME_SIZE: begin
          frame_width  <= write_width;
          frame_height <= write_height;
        end
        ADDRESS_REJECT_THRESHOLD: begin
          reject_threshold <= word[9:0];
        end
        ADDRESS_MIN_COUNT: begin
          min_count <= word[10:0];
        end
        ADDRESS_MIN_CONTRAST: begin
          min_contrast <= word[15:0];
        end
        ADDRESS_GAIN_RANGE: begin
          gain_min <= word[15:0];
          gain_max <= word[31:16];
        end
        ADDRESS_OUTLIER_THRESHOLD: begin
          outlier_threshold <= word[15:0];
        end
        ADDRESS_ALPHA: begin
          alpha <= word[8:0];
        end
        ADDRESS_START_MARGIN: begin
          start_margin <= word[15:0];
        end
        default: ;
      endcase
    end
  end

  assign cfg_width            = frame_width;
  assign cfg_height           = frame_height;
  assign cfg_reject_threshold = reject_threshold;
  assign cfg_reject_enable    = reject_enable;
  assign cfg_start_margin     = start_margin;

  // FRAME RECORDS
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      for (int i = 0; i < 2; i++) begin
        rec_width[i]             <= 12'd2048;
        rec_height[i]            <= 11'd1556;
        rec_min_count[i]         <= 11'd256;
        rec_min_contrast[i]      <= 16'd16;
        rec_gain_min[i]          <= 16'h2000;
        rec_gain_max[i]          <= 16'h8000;
        rec_outlier_threshold[i] <= 16'h0800;
        rec_refill_enable[i]     <= 1'b1;
        rec_alpha[i]             <= 9'd64;
      end
    end else if (ana_frame_start) begin
      rec_width[ana_frame_number[0]]             <= frame_width;
      rec_height[ana_frame_number[0]]            <= frame_height;
      rec_min_count[ana_frame_number[0]]         <= min_count;
      rec_min_contrast[ana_frame_number[0]]      <= min_contrast;
      rec_gain_min[ana_frame_number[0]]          <= gain_min;
      rec_gain_max[ana_frame_number[0]]          <= gain_max;
      rec_outlier_threshold[ana_frame_number[0]] <= outlier_threshold;
      rec_refill_enable[ana_frame_number[0]]     <= refill_enable;
      rec_alpha[ana_frame_number[0]]             <= alpha;
    end
  end

  // STATUS COUNTERS
  logic [7:0]       counter_event;
  logic [7:0]       counter_clear;
  logic [7:0][31:0] counter_value;

  assign counter_event = {ev_cor_error, ev_ana_error, ev_no_update, ev_outlier, ev_sparse, ev_rejected, ev_cor_frame_done, ev_ana_frame_done};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counter_clear[i] = write_strobe & (address == ADDRESS_COUNTER_FIRST + 8'(i));
    end
  end

  assign counter_busy = (|counter_event) | (|counter_clear);

  // A clear wins over an event in the same cycle, and that event is lost.
  for (genvar i = 0; i < 8; i++) begin : gen_counter
    logic [31:0] count;

    always_ff @(posedge counter_clock) begin
      if (reset | counter_clear[i]) begin
        count <= 32'd0;
      end else if (counter_event[i]) begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[i] = count;
  end

  // READ MULTIPLEXER
  always_comb begin
    case (address)
      ADDRESS_ID:                read_value = IDENTIFICATION;
      ADDRESS_CONTROL:           read_value = {30'd0, refill_enable, reject_enable};
      ADDRESS_FRAME_SIZE:        read_value = {5'd0, frame_height, 4'd0, frame_width};
      ADDRESS_REJECT_THRESHOLD:  read_value = {22'd0, reject_threshold};
      ADDRESS_MIN_COUNT:         read_value = {21'd0, min_count};
      ADDRESS_MIN_CONTRAST:      read_value = {16'd0, min_contrast};
      ADDRESS_GAIN_RANGE:        read_value = {gain_max, gain_min};
      ADDRESS_OUTLIER_THRESHOLD: read_value = {16'd0, outlier_threshold};
      ADDRESS_ALPHA:             read_value = {23'd0, alpha};
      ADDRESS_START_MARGIN:      read_value = {16'd0, start_margin};
      ADDRESS_STATUS:            read_value = {6'd0, cor_active, ana_frame_active, cor_frame, sm_field, ana_frame_number};
      8'h11:                     read_value = counter_value[0];
      8'h12:                     read_value = counter_value[1];
      8'h13:                     read_value = counter_value[2];
      8'h14:                     read_value = counter_value[3];
      8'h15:                     read_value = counter_value[4];
      8'h16:                     read_value = counter_value[5];
      8'h17:                     read_value = counter_value[6];
      8'h18:                     read_value = counter_value[7];
      default:                   read_value = 32'd0;
    endcase
  end

  // RESPONSE BUFFER
  stream_output #(
    .WIDTH (33)
  ) u_rsp_output (
    .clk       (gated_clock),
    .reset     (reset),
    .rst_n     (rst_n),
    .in_data   ({reply_last, reply_data}),
    .in_valid  (reply_valid),
    .in_ready  (reply_ready),
    .out_data  ({rsp_last, rsp_data}),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready)
  );

  assign engine_busy = word_valid | (state != STATE_HEADER) | rsp_valid | ana_frame_start;

endmodule
