// Intensity deflicker unit: block-wise gain and offset fit, field cleaning and smoothing, and correction.
module deflicker #(
  parameter int MUL_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // ANALYSIS STREAM
  input  logic [31:0] ana_tdata,
  input  logic        ana_tvalid,
  output logic        ana_tready,
  input  logic        ana_tlast,
  input  logic        ana_tuser,

  // CORRECTION STREAM
  input  logic [31:0] cin_tdata,
  input  logic        cin_tvalid,
  output logic        cin_tready,
  input  logic        cin_tlast,
  input  logic        cin_tuser,

  // CORRECTED STREAM
  output logic [31:0] cout_tdata,
  output logic        cout_tvalid,
  input  logic        cout_tready,
  output logic        cout_tlast,
  output logic        cout_tuser,

  // CONFIGURATION AND RESPONSES
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_last,
  output logic [31:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        rsp_last,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET REGISTER
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // LIVE REGISTERS
  logic [11:0] cfg_width;
  logic [10:0] cfg_height;
  logic [9:0]  cfg_reject_threshold;
  logic        cfg_reject_enable;
  logic [15:0] cfg_start_margin;

  // FRAME RECORDS, BY FRAME PARITY
  logic [1:0][11:0] rec_width;
  logic [1:0][10:0] rec_height;
  logic [1:0][10:0] rec_min_count;
  logic [1:0][15:0] rec_min_contrast;
  logic [1:0][15:0] rec_gain_min;
  logic [1:0][15:0] rec_gain_max;
  logic [1:0][15:0] rec_outlier_threshold;
  logic [1:0]       rec_refill_enable;
  logic [1:0][8:0] rec_alpha;

  // ANALYSIS FRAME START
  logic        ana_frame_start;
  logic [7:0]  ana_frame_number;
  logic        ana_frame_active;

  // STATISTICS TO SOLVER
  logic        row_valid;
  logic [5:0]  row_index;
  logic        row_parity;
  logic [6:0]  row_ncol;
  logic        row_last;
  logic        row_release;
  logic        sol_rd_en;
  logic [5:0]  sol_rd_col;
  logic [127:0] sol_rd_data;

  // SOLVER TO FILTER
  logic        fit_valid;
  logic        fit_ready;
  logic [31:0] fit_word;
  logic [5:0]  fit_row;
  logic [5:0]  fit_col;
  logic        fit_parity;
  logic        fit_last_col;
  logic        fit_last_row;

  // FILTER TO SMOOTHER
  logic        flt_valid;
  logic        flt_ready;
  logic [31:0] flt_word;
  logic [5:0]  flt_row;
  logic [5:0]  flt_col;
  logic        flt_parity;
  logic        flt_last_col;
  logic        flt_last_row;

  // PARAMETER STORE USERS
  logic        cor_req;
  logic [5:0]  cor_row;
  logic [5:0]  cor_col;
  logic        cor_rvalid;
  logic [63:0] cor_rdata_top;
  logic [63:0] cor_rdata_bot;
  logic        sta_req;
  logic [5:0]  sta_row;
  logic [5:0]  sta_col;
  logic        sta_gnt;
  logic        sta_rvalid;
  logic [63:0] sta_rdata;
  logic        smo_req;
  logic        smo_we;
  logic [5:0]  smo_row;
  logic [5:0]  smo_col;
  logic        smo_half;
  logic [31:0] smo_wdata;
  logic        smo_gnt;
  logic        smo_rvalid;
  logic [63:0] smo_rdata;

  // PROGRESS
  logic [7:0]  sm_field;
  logic [5:0]  sm_rows_done;
  logic [1:0][11:0] half_width;
  logic [1:0][10:0] half_height;
  logic [7:0]  cor_frame;
  logic        cor_active;
  logic [10:0] cor_line;

  // EVENTS FOR THE COUNTERS
  logic        ev_ana_frame_done;
  logic        ev_ana_error;
  logic        ev_rejected;
  logic        ev_sparse;
  logic        ev_outlier;
  logic        ev_no_update;
  logic        ev_cor_frame_done;
  logic        ev_cor_error;

  stats u_stats (
    .clk                  (clk),
    .reset                (reset),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .ana_tdata            (ana_tdata),
    .ana_tvalid           (ana_tvalid),
    .ana_tready           (ana_tready),
    .ana_tlast            (ana_tlast),
    .ana_tuser            (ana_tuser),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_reject_threshold (cfg_reject_threshold),
    .cfg_reject_enable    (cfg_reject_enable),
    .ana_frame_start      (ana_frame_start),
    .ana_frame_number     (ana_frame_number),
    .ana_frame_active     (ana_frame_active),
    .sta_req              (sta_req),
    .sta_row              (sta_row),
    .sta_col              (sta_col),
    .sta_gnt              (sta_gnt),
    .sta_rvalid           (sta_rvalid),
    .sta_rdata            (sta_rdata),
    .sm_field             (sm_field),
    .sm_rows_done         (sm_rows_done),
    .row_valid            (row_valid),
    .row_index            (row_index),
    .row_parity           (row_parity),
    .row_ncol             (row_ncol),
    .row_last             (row_last),
    .row_release          (row_release),
    .sol_rd_en            (sol_rd_en),
    .sol_rd_col           (sol_rd_col),
    .sol_rd_data          (sol_rd_data),
    .ev_ana_frame_done    (ev_ana_frame_done),
    .ev_ana_error         (ev_ana_error),
    .ev_rejected          (ev_rejected)
  );

  solver #(
    .MUL_WIDTH (MUL_WIDTH)
  ) u_solver (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_parity       (row_parity),
    .row_ncol         (row_ncol),
    .row_last         (row_last),
    .row_release      (row_release),
    .sol_rd_en        (sol_rd_en),
    .sol_rd_col       (sol_rd_col),
    .sol_rd_data      (sol_rd_data),
    .rec_min_count    (rec_min_count),
    .rec_min_contrast (rec_min_contrast),
    .rec_gain_min     (rec_gain_min),
    .rec_gain_max     (rec_gain_max),
    .fit_valid        (fit_valid),
    .fit_ready        (fit_ready),
    .fit_word         (fit_word),
    .fit_row          (fit_row),
    .fit_col          (fit_col),
    .fit_parity       (fit_parity),
    .fit_last_col     (fit_last_col),
    .fit_last_row     (fit_last_row),
    .ev_sparse        (ev_sparse)
  );

  outlier u_outlier (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .fit_valid             (fit_valid),
    .fit_ready             (fit_ready),
    .fit_word              (fit_word),
    .fit_row               (fit_row),
    .fit_col               (fit_col),
    .fit_parity            (fit_parity),
    .fit_last_col          (fit_last_col),
    .fit_last_row          (fit_last_row),
    .rec_width             (rec_width),
    .rec_height            (rec_height),
    .rec_outlier_threshold (rec_outlier_threshold),
    .rec_refill_enable     (rec_refill_enable),
    .flt_valid             (flt_valid),
    .flt_ready             (flt_ready),
    .flt_word              (flt_word),
    .flt_row               (flt_row),
    .flt_col               (flt_col),
    .flt_parity            (flt_parity),
    .flt_last_col          (flt_last_col),
    .flt_last_row          (flt_last_row),
    .ev_outlier            (ev_outlier),
    .ev_no_update          (ev_no_update)
  );

  smoother u_smoother (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .flt_valid    (flt_valid),
    .flt_ready    (flt_ready),
    .flt_word     (flt_word),
    .flt_row      (flt_row),
    .flt_col      (flt_col),
    .flt_parity   (flt_parity),
    .flt_last_col (flt_last_col),
    .flt_last_row (flt_last_row),
    .rec_width    (rec_width),
    .rec_height   (rec_height),
    .rec_alpha    (rec_alpha),
    .smo_req      (smo_req),
    .smo_we       (smo_we),
    .smo_row      (smo_row),
    .smo_col      (smo_col),
    .smo_half     (smo_half),
    .smo_wdata    (smo_wdata),
    .smo_gnt      (smo_gnt),
    .smo_rvalid   (smo_rvalid),
    .smo_rdata    (smo_rdata),
    .cor_frame    (cor_frame),
    .cor_active   (cor_active),
    .cor_line     (cor_line),
    .sm_field     (sm_field),
    .sm_rows_done (sm_rows_done),
    .half_width   (half_width),
    .half_height  (half_height)
  );

  params u_params (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cor_req       (cor_req),
    .cor_row       (cor_row),
    .cor_col       (cor_col),
    .cor_rvalid    (cor_rvalid),
    .cor_rdata_top (cor_rdata_top),
    .cor_rdata_bot (cor_rdata_bot),
    .sta_req       (sta_req),
    .sta_row       (sta_row),
    .sta_col       (sta_col),
    .sta_gnt       (sta_gnt),
    .sta_rvalid    (sta_rvalid),
    .sta_rdata     (sta_rdata),
    .smo_req       (smo_req),
    .smo_we        (smo_we),
    .smo_row       (smo_row),
    .smo_col       (smo_col),
    .smo_half      (smo_half),
    .smo_wdata     (smo_wdata),
    .smo_gnt       (smo_gnt),
    .smo_rvalid    (smo_rvalid),
    .smo_rdata     (smo_rdata)
  );

  correct u_correct (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cin_tdata         (cin_tdata),
    .cin_tvalid        (cin_tvalid),
    .cin_tready        (cin_tready),
    .cin_tlast         (cin_tlast),
    .cin_tuser         (cin_tuser),
    .cout_tdata        (cout_tdata),
    .cout_tvalid       (cout_tvalid),
    .cout_tready       (cout_tready),
    .cout_tlast        (cout_tlast),
    .cout_tuser        (cout_tuser),
    .cfg_start_margin  (cfg_start_margin),
    .sm_field          (sm_field),
    .half_width        (half_width),
    .half_height       (half_height),
    .cor_req           (cor_req),
    .cor_row           (cor_row),
    .cor_col           (cor_col),
    .cor_rvalid        (cor_rvalid),
    .cor_rdata_top     (cor_rdata_top),
    .cor_rdata_bot     (cor_rdata_bot),
    .cor_frame         (cor_frame),
    .cor_active        (cor_active),
    .cor_line          (cor_line),
    .ev_cor_frame_done (ev_cor_frame_done),
    .ev_cor_error      (ev_cor_error)
  );

  control u_control (
    .clk                   (clk),
    .reset                 (reset),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .cfg_data              (cfg_data),
    .cfg_valid             (cfg_valid),
    .cfg_ready             (cfg_ready),
    .cfg_last              (cfg_last),
    .rsp_data              (rsp_data),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_last              (rsp_last),
    .cfg_width             (cfg_width),
    .cfg_height            (cfg_height),
    .cfg_reject_threshold  (cfg_reject_threshold),
    .cfg_reject_enable     (cfg_reject_enable),
    .cfg_start_margin      (cfg_start_margin),
    .ana_frame_start       (ana_frame_start),
    .ana_frame_number      (ana_frame_number),
    .ana_frame_active      (ana_frame_active),
    .rec_width             (rec_width),
    .rec_height            (rec_height),
    .rec_min_count         (rec_min_count),
    .rec_min_contrast      (rec_min_contrast),
    .rec_gain_min          (rec_gain_min),
    .rec_gain_max          (rec_gain_max),
    .rec_outlier_threshold (rec_outlier_threshold),
    .rec_refill_enable     (rec_refill_enable),
    .rec_alpha             (rec_alpha),
    .sm_field              (sm_field),
    .cor_frame             (cor_frame),
    .cor_active            (cor_active),
    .ev_ana_frame_done     (ev_ana_frame_done),
    .ev_ana_error          (ev_ana_error),
    .ev_rejected           (ev_rejected),
    .ev_sparse             (ev_sparse),
    .ev_outlier            (ev_outlier),
    .ev_no_update          (ev_no_update),
    .ev_cor_frame_done     (ev_cor_frame_done),
    .ev_cor_error          (ev_cor_error)
  );

endmodule
