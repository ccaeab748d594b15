// Parameter store: seven field banks, their arbiter and the registered read path.
module params (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // CORRECTION READS
  input  logic        cor_req,
  input  logic [5:0]  cor_row,
  input  logic [5:0]  cor_col,
  output logic        cor_rvalid,
  output logic [63:0] cor_rdata_top,
  output logic [63:0] cor_rdata_bot,

  // STATISTICS READS
  input  logic        sta_req,
  input  logic [5:0]  sta_row,
  input  logic [5:0]  sta_col,
  output logic        sta_gnt,
  output logic        sta_rvalid,
  output logic [63:0] sta_rdata,

  // SMOOTHER READS AND WRITES
  input  logic        smo_req,
  input  logic        smo_we,
  input  logic [5:0]  smo_row,
  input  logic [5:0]  smo_col,
  input  logic        smo_half,
  input  logic [31:0] smo_wdata,
  output logic        smo_gnt,
  output logic        smo_rvalid,
  output logic [63:0] smo_rdata
);

  // Channels 0 to 3 are E0 to E3, channels 4 to 6 are O0 to O2.
  localparam int BANKS = 7;
  localparam int ODD_BASE = 4;

  // ARBITER
  logic       granted;
  logic       write;
  logic [5:0] row;
  logic [5:0] column;
  logic [4:0] even_pair;                    // floor(row / 2) of the even row
  logic [4:0] odd_pair;                     // floor(row / 2) of the odd row
  logic       even_access;
  logic       odd_access;
  logic [8:0] even_word;
  logic [8:0] odd_word;

  assign granted = cor_req | sta_req | smo_req;
  assign sta_gnt = sta_req & ~cor_req & ~reset;
  assign smo_gnt = smo_req & ~cor_req & ~sta_req & ~reset;
  assign write   = smo_gnt & smo_we;

  always_comb begin
    if (cor_req) begin
      row    = cor_row;
      column = cor_col;
    end else if (sta_req) begin
      row    = sta_row;
      column = sta_col;
    end else begin
      row    = smo_row;
      column = smo_col;
    end
  end

  // The correction also reads row p0 + 1 from the other parity. For an odd p0
  // that row is even and lies in the next pair, so the even pair steps by one.
  assign odd_pair    = row[5:1];
  assign even_pair   = row[5:1] + {4'd0, cor_req & row[0]};
  assign even_access = cor_req | (granted & ~row[0]);
  assign odd_access  = cor_req | (granted & row[0]);
  assign even_word   = {even_pair[2:0], column};
  assign odd_word    = {odd_pair[2:0], column};

  // BANK SELECT
  logic       bank_hit [BANKS];
  logic [8:0] bank_next_address [BANKS];

  always_comb begin
    for (int b = 0; b < ODD_BASE; b++) begin
      bank_hit[b]          = even_access & (even_pair[4:3] == 2'(b));
      bank_next_address[b] = even_word;
    end
    for (int b = ODD_BASE; b < BANKS; b++) begin
      bank_hit[b]          = odd_access & (odd_pair[4:3] == 2'(b - ODD_BASE));
      bank_next_address[b] = odd_word;
    end
  end

  // BANK CHANNELS
  logic        bank_clock [BANKS];
  logic        bank_enable [BANKS];
  logic        bank_access [BANKS];
  logic        bank_write [BANKS];
  logic [8:0]  bank_address [BANKS];
  logic [63:0] bank_write_data [BANKS];
  logic [63:0] bank_write_mask [BANKS];
  logic [63:0] bank_read_data [BANKS];
  logic [63:0] bank_capture [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_channel
    logic        access;                    // macro access at the next edge
    logic        write_access;
    logic [8:0]  address;
    logic [31:0] data;
    logic        half;
    logic        reading;                   // read data on the macro pins
    logic [63:0] capture;

    // Address, data and capture load on every open edge. Only access starts a
    // macro cycle, and the capture is used only in the cycle after a read, so
    // the values loaded on other edges are never used.
    always_ff @(posedge bank_clock[b]) begin
      if (reset) begin
        access  <= 1'b0;
        reading <= 1'b0;
      end else begin
        access  <= bank_hit[b];
        reading <= access & ~write_access;
      end
      write_access <= write;
      address      <= bank_next_address[b];
      data         <= smo_wdata;
      half         <= smo_half;
      capture      <= bank_read_data[b];
    end

    assign bank_enable[b]     = bank_hit[b] | access | reading;
    assign bank_access[b]     = access;
    assign bank_write[b]      = write_access;
    assign bank_address[b]    = address;
    assign bank_write_data[b] = {data, data};
    assign bank_write_mask[b] = {{32{half}}, {32{~half}}};
    assign bank_capture[b]    = capture;
  end

  // BANK CLOCK GATES
  clock_gate u_cg_e0 (
    .clk         (clk),
    .enable      (bank_enable[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[0])
  );

  clock_gate u_cg_e1 (
    .clk         (clk),
    .enable      (bank_enable[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[1])
  );

  clock_gate u_cg_e2 (
    .clk         (clk),
    .enable      (bank_enable[2] | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[2])
  );

  clock_gate u_cg_e3 (
    .clk         (clk),
    .enable      (bank_enable[3] | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[3])
  );

  clock_gate u_cg_o0 (
    .clk         (clk),
    .enable      (bank_enable[4] | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[4])
  );

  clock_gate u_cg_o1 (
    .clk         (clk),
    .enable      (bank_enable[5] | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[5])
  );

  clock_gate u_cg_o2 (
    .clk         (clk),
    .enable      (bank_enable[6] | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clock[6])
  );

  // EVEN BANKS
  sram_512x64 u_bank_e0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_access[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0]),
    .read_data  (bank_read_data[0])
  );

  sram_512x64 u_bank_e1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_access[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1]),
    .read_data  (bank_read_data[1])
  );

  sram_512x64 u_bank_e2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_access[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .write_mask (bank_write_mask[2]),
    .read_data  (bank_read_data[2])
  );

  sram_512x64 u_bank_e3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_access[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .write_mask (bank_write_mask[3]),
    .read_data  (bank_read_data[3])
  );

  // ODD BANKS
  sram_512x64 u_bank_o0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_access[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .write_mask (bank_write_mask[4]),
    .read_data  (bank_read_data[4])
  );

  sram_512x64 u_bank_o1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_access[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .write_mask (bank_write_mask[5]),
    .read_data  (bank_read_data[5])
  );

  sram_512x64 u_bank_o2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_access[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .write_mask (bank_write_mask[6]),
    .read_data  (bank_read_data[6])
  );

  // READ TAGS
  logic       gated_clock;
  logic       busy;
  logic [3:0] tag_cor;
  logic [3:0] tag_sta;
  logic [3:0] tag_smo;
  logic [3:0] tag_top_odd;                  // first word comes from an odd bank
  logic [1:0] tag_even_bank [4];
  logic [1:0] tag_odd_bank [4];

  assign busy = granted | (|tag_cor) | (|tag_sta) | (|tag_smo) | cor_rvalid | sta_rvalid | smo_rvalid;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      tag_cor <= '0;
      tag_sta <= '0;
      tag_smo <= '0;
    end else begin
      tag_cor <= {tag_cor[2:0], cor_req};
      tag_sta <= {tag_sta[2:0], sta_gnt};
      tag_smo <= {tag_smo[2:0], smo_gnt & ~smo_we};
    end
    tag_top_odd      <= {tag_top_odd[2:0], row[0]};
    tag_even_bank[0] <= even_pair[4:3];
    tag_odd_bank[0]  <= odd_pair[4:3];
    for (int stage = 1; stage < 4; stage++) begin
      tag_even_bank[stage] <= tag_even_bank[stage-1];
      tag_odd_bank[stage]  <= tag_odd_bank[stage-1];
    end
  end

  // CHANNEL MULTIPLEXERS
  // Channel A lies between rows E0 E1 and O0 O1, channel B between rows E2 E3 and O2. Each
  // channel selects its even and odd word next to the macros and registers it, so that only
  // four registered words cross the bank array. Each channel has its own clock gate, so that
  // its clock tree stays in the channel.
  logic        selecting;
  logic        channel_a_clock;
  logic        channel_b_clock;
  logic [63:0] channel_a_even;
  logic [63:0] channel_a_odd;
  logic [63:0] channel_b_even;
  logic [63:0] channel_b_odd;

  assign selecting = tag_cor[2] | tag_sta[2] | tag_smo[2];

  clock_gate u_cg_channel_a (
    .clk         (clk),
    .enable      ((selecting & (~tag_even_bank[2][1] | ~tag_odd_bank[2][1])) | reset),
    .test_enable (scan_en),
    .gated_clk   (channel_a_clock)
  );

  clock_gate u_cg_channel_b (
    .clk         (clk),
    .enable      ((selecting & (tag_even_bank[2][1] | tag_odd_bank[2][1])) | reset),
    .test_enable (scan_en),
    .gated_clk   (channel_b_clock)
  );

  always_ff @(posedge channel_a_clock) begin
    channel_a_even <= tag_even_bank[2][0] ? bank_capture[1] : bank_capture[0];
    channel_a_odd  <= tag_odd_bank[2][0] ? bank_capture[5] : bank_capture[4];
  end

  always_ff @(posedge channel_b_clock) begin
    channel_b_even <= tag_even_bank[2][0] ? bank_capture[3] : bank_capture[2];
    channel_b_odd  <= bank_capture[6];
  end

  // OUTPUT MULTIPLEXER
  logic [63:0] even_capture;
  logic [63:0] odd_capture;
  logic [63:0] first_data;                  // row p0, or the single row read
  logic [63:0] second_data;                 // row p0 + 1 of a correction read

  assign even_capture = tag_even_bank[3][1] ? channel_b_even : channel_a_even;
  assign odd_capture  = tag_odd_bank[3][1] ? channel_b_odd : channel_a_odd;

  // OUTPUT REGISTERS
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      cor_rvalid <= 1'b0;
      sta_rvalid <= 1'b0;
      smo_rvalid <= 1'b0;
    end else begin
      cor_rvalid <= tag_cor[3];
      sta_rvalid <= tag_sta[3];
      smo_rvalid <= tag_smo[3];
    end
    first_data  <= tag_top_odd[3] ? odd_capture : even_capture;
    second_data <= tag_top_odd[3] ? even_capture : odd_capture;
  end

  assign cor_rdata_top = first_data;
  assign cor_rdata_bot = second_data;
  assign sta_rdata     = first_data;
  assign smo_rdata     = first_data;

  // INTERFACE CHECKS
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~cor_req | (cor_row <= 6'd48));
      assert (~sta_req | (sta_row <= 6'd48));
      assert (~smo_req | (smo_row <= 6'd48));
    end
  end

endmodule
