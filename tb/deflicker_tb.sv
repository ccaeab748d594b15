`timescale 1ns/1ps

module deflicker_tb;

  // LIMITS AND SIZES
  localparam int DEPTH = 1 << 20;                // entries per case file
  localparam int RESET_CYCLES = 2;
  localparam int LATENCY_LIMIT = 12;
  localparam int READY_RISE_CYCLES = 8;
  localparam int PROGRESS_LIMIT = 200000;
  localparam int IDLE_WINDOW = 2000;
  localparam int TAIL_CYCLES = 64;
  localparam int ERROR_LIMIT = 8;
  localparam int INJECT_WORDS = 100;
  localparam logic [31:0] INJECT_HEADER = 32'h010019FF;   // write of 255 words from 0x19

  // file numbers
  localparam int ANA = 0;
  localparam int CIN = 1;
  localparam int CFG = 2;
  localparam int COUT = 3;
  localparam int RSP = 4;
  localparam int FILES = 5;

  // CLOCK, RESET AND PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] ana_tdata = '0;
  logic        ana_tvalid = 1'b0;
  logic        ana_tready;
  logic        ana_tlast = 1'b0;
  logic        ana_tuser = 1'b0;

  logic [31:0] cin_tdata = '0;
  logic        cin_tvalid = 1'b0;
  logic        cin_tready;
  logic        cin_tlast = 1'b0;
  logic        cin_tuser = 1'b0;

  logic [31:0] cout_tdata;
  logic        cout_tvalid;
  logic        cout_tready = 1'b1;
  logic        cout_tlast;
  logic        cout_tuser;

  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic        cfg_last = 1'b0;
  logic [31:0] rsp_data;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic        rsp_last;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  deflicker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ana_tdata   (ana_tdata),
    .ana_tvalid  (ana_tvalid),
    .ana_tready  (ana_tready),
    .ana_tlast   (ana_tlast),
    .ana_tuser   (ana_tuser),
    .cin_tdata   (cin_tdata),
    .cin_tvalid  (cin_tvalid),
    .cin_tready  (cin_tready),
    .cin_tlast   (cin_tlast),
    .cin_tuser   (cin_tuser),
    .cout_tdata  (cout_tdata),
    .cout_tvalid (cout_tvalid),
    .cout_tready (cout_tready),
    .cout_tlast  (cout_tlast),
    .cout_tuser  (cout_tuser),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_last    (cfg_last),
    .rsp_data    (rsp_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_last    (rsp_last),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PLUSARGS
  real   period_ns = 8.333;
  string test_name = "basic";
  string case_name = "";
  int    seed = 1;
  int    gap [FILES] = '{0, 0, 0, 0, 0};      // percent of cycles a source holds back
  int    stall [FILES] = '{0, 0, 0, 0, 0};    // percent of cycles a sink is not ready
  int    cin_delay = 0;
  bit    workload = 1'b0;
  bit    reset_test = 1'b0;

  // CASE FILES
  logic [39:0] ana_list  [DEPTH];
  logic [39:0] cin_list  [DEPTH];
  logic [39:0] cfg_list  [DEPTH];
  logic [39:0] cout_list [DEPTH];
  logic [39:0] rsp_list  [DEPTH];
  bit          produces_output [DEPTH];       // per cin entry, false for beats discarded between frames
  string       file_names [FILES] = '{"ana.hex", "cin.hex", "cfg.hex", "cout.hex", "rsp.hex"};
  int          length [FILES] = '{0, 0, 0, 0, 0};
  int          beat_total [FILES] = '{0, 0, 0, 0, 0};
  bit          takes_part [FILES][256];

  // PLAYER STATE
  longint      cycle = 0;
  longint      max_cycles = 0;
  int          errors = 0;
  int          position [FILES] = '{0, 0, 0, 0, 0};
  bit          offered [FILES] = '{0, 0, 0, 0, 0};
  bit          started [FILES] = '{0, 0, 0, 0, 0};
  longint      transfers [FILES] = '{0, 0, 0, 0, 0};
  longint      first_transfer [FILES] = '{0, 0, 0, 0, 0};
  longint      last_transfer [FILES] = '{0, 0, 0, 0, 0};
  int          packets_sent = 0;
  int          responses_received = 0;
  bit          packet_open = 1'b0;
  int unsigned random_state = 32'h1;
  int          quiet_cycles = 0;

  // LATENCY
  longint      accept_cycles [$];
  longint      accept_epochs [$];             // last cycle before the beat with no correction beat in flight
  longint      last_empty_cycle = 0;
  bit          head_seen = 1'b0;
  bit          head_orphan = 1'b0;
  longint      last_cout_stall = 0;
  int          worst_latency = 0;
  longint      latency_samples = 0;

  // RESET
  bit          in_reset = 1'b1;
  int          reset_edges = 0;
  longint      release_cycle = 0;
  bit          release_request = 1'b0;
  bit          ana_ready_seen = 1'b0;
  bit          cfg_ready_seen = 1'b0;
  bit          traffic_reset_done = 1'b0;
  bit          injecting = 1'b0;
  bit          inject_open = 1'b0;
  int          inject_words = 0;
  longint      trigger_count = 1;

  // OUTPUT HISTORY
  bit          judged_before = 1'b0;
  logic        previous_cout_valid = 1'b0;
  logic        previous_cout_ready = 1'b0;
  logic [33:0] previous_cout = '0;
  logic        previous_rsp_valid = 1'b0;
  logic        previous_rsp_ready = 1'b0;
  logic [32:0] previous_rsp = '0;

  // END OF RUN
  bit          tail = 1'b0;
  int          tail_remaining = 0;
  real         idle_start_ns = 0.0;
  bit          idle_ana_reported = 1'b0;
  bit          idle_cfg_reported = 1'b0;
  longint unsigned idle_sram_start = 0;       // SRAM accesses counted before the tail

  // ENTRIES, RANDOM NUMBERS AND REPORTS
  function automatic logic [39:0] entry(int file, int index);
    if (index < 0 || index >= DEPTH)
      return '0;
    case (file)
      ANA:     return ana_list[index];
      CIN:     return cin_list[index];
      CFG:     return cfg_list[index];
      COUT:    return cout_list[index];
      default: return rsp_list[index];
    endcase
  endfunction

  function automatic bit is_beat(logic [39:0] value);
    return value[39] && !value[38];
  endfunction

  function automatic bit is_marker(logic [39:0] value);
    return value[39] && value[38];
  endfunction

  function automatic bit is_present(logic [39:0] value);
    return value[39];
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic string beat_text(logic [33:0] beat);
    return $sformatf("tuser %0d tlast %0d data %08h", beat[33], beat[32], beat[31:0]);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      finish_run();
    end
  endtask

  function automatic longint per_kcycle(int file);
    if (transfers[file] == 0)
      return 0;
    return transfers[file] * 1000 / (last_transfer[file] - first_transfer[file] + 1);
  endfunction

  // The SRAM models count every cycle with A_MEN high. Once the case is done, the streams are
  // stalled and the back end has finished, so no macro may be enabled in the tail.
  task automatic check_idle_sram();
    longint unsigned accesses;

    accesses = sram_activity::accesses - idle_sram_start;
    if (sram_activity::accesses == 0)
      fail("no SRAM access counted in the whole run, so the idle check cannot judge");
    else if (accesses != 0)
      fail($sformatf("%0d SRAM accesses in the %0d idle cycles of the tail, the last by %s",
                     accesses, workload ? IDLE_WINDOW : TAIL_CYCLES, sram_activity::last_access));
  endtask

  task automatic finish_run();
    $display("ana %0d beats, cin %0d beats, cfg %0d words, cout %0d beats, rsp %0d words",
             transfers[ANA], transfers[CIN], transfers[CFG], transfers[COUT], transfers[RSP]);
    $display("FIGURE cycles %0d", cycle);
    if (latency_samples > 0)
      $display("FIGURE correction_latency_cycles %0d", worst_latency);
    else
      $display("note: no correction beat ran without a cout stall, so no latency was measured");
    if (tail && tail_remaining == 0)
      check_idle_sram();
    if (workload) begin
      $display("FIGURE ana_pixels_per_kcycle %0d", per_kcycle(ANA));
      $display("FIGURE cout_pixels_per_kcycle %0d", per_kcycle(COUT));
      if (tail && tail_remaining == 0) begin
        $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_ns) + 1);
        $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic dump_state();
    for (int file = 0; file < FILES; file++)
      $display("  %-8s entry %0d of %0d (%010h), %0d transfers", file_names[file],
               position[file], length[file], entry(file, position[file]), transfers[file]);
    $display("  packets sent %0d, responses received %0d, cin beats in flight %0d",
             packets_sent, responses_received, accept_cycles.size());
    $display("  ana_tready %0d cin_tready %0d cfg_ready %0d cout_tvalid %0d rsp_valid %0d",
             ana_tready, cin_tready, cfg_ready, cout_tvalid, rsp_valid);
  endtask

  // CASE LOADING
  task automatic read_list(int file, string folder);
    string path;
    int    handle;

    path = {folder, file_names[file]};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    $fclose(handle);
    case (file)
      ANA:     $readmemh(path, ana_list);
      CIN:     $readmemh(path, cin_list);
      CFG:     $readmemh(path, cfg_list);
      COUT:    $readmemh(path, cout_list);
      default: $readmemh(path, rsp_list);
    endcase
  endtask

  task automatic load_case();
    string folder;
    int    last_marker;
    int    expected;
    logic [39:0] value;
    logic [39:0] output_value;

    for (int index = 0; index < DEPTH; index++) begin
      ana_list[index] = '0;
      cin_list[index] = '0;
      cfg_list[index] = '0;
      cout_list[index] = '0;
      rsp_list[index] = '0;
      produces_output[index] = 1'b0;
    end
    foreach (takes_part[file, number])
      takes_part[file][number] = 1'b0;

    folder = {"tests/cases/", case_name, "/"};
    for (int file = 0; file < FILES; file++)
      read_list(file, folder);

    // lengths, beats and barrier membership
    for (int file = 0; file < FILES; file++) begin
      last_marker = 0;
      while (length[file] < DEPTH && is_present(entry(file, length[file]))) begin
        value = entry(file, length[file]);
        if (value[38]) begin
          if (int'(value[7:0]) <= last_marker) begin
            $display("BENCH FAIL %s%s entry %0d: marker %0d does not rise", folder,
                     file_names[file], length[file], value[7:0]);
            $finish;
          end
          last_marker = int'(value[7:0]);
          takes_part[file][value[7:0]] = 1'b1;
        end else begin
          beat_total[file]++;
        end
        length[file]++;
      end
    end

    // Pair each cin beat with its cout beat. Correction passes tuser, tlast and chroma unchanged,
    // and only beats with tuser low are discarded between frames, so a greedy match is exact.
    expected = 0;
    for (int index = 0; index < length[CIN]; index++) begin
      value = cin_list[index];
      if (value[38])
        continue;
      while (expected < length[COUT] && cout_list[expected][38])
        expected++;
      output_value = entry(COUT, expected);
      if (expected < length[COUT] && value[33:32] == output_value[33:32] &&
          value[25:16] == output_value[25:16]) begin
        produces_output[index] = 1'b1;
        expected++;
      end
    end
    while (expected < length[COUT] && cout_list[expected][38])
      expected++;
    if (expected < length[COUT]) begin
      $display("BENCH FAIL %scout.hex entry %0d: no cin beat carries its tuser, tlast and chroma",
               folder, expected);
      $finish;
    end

    max_cycles = 500000 + longint'(cin_delay);
    for (int file = 0; file < FILES; file++)
      max_cycles += 20 * longint'(beat_total[file]);
    if (reset_test)
      max_cycles = 2 * max_cycles;
    trigger_count = longint'(beat_total[COUT] + 2) / 3;
    $display("case %s: %0d ana, %0d cin, %0d cfg, %0d cout, %0d rsp", case_name, beat_total[ANA],
             beat_total[CIN], beat_total[CFG], beat_total[COUT], beat_total[RSP]);
    if (reset_test && beat_total[COUT] == 0) begin
      $display("BENCH FAIL the reset test needs a case with corrected output");
      $finish;
    end
  endtask

  // PLAYER
  task automatic restart_player();
    for (int file = 0; file < FILES; file++) begin
      position[file] = 0;
      offered[file] = 1'b0;
      started[file] = 1'b0;
      transfers[file] = 0;
      first_transfer[file] = 0;
      last_transfer[file] = 0;
    end
    packets_sent = 0;
    responses_received = 0;
    packet_open = 1'b0;
    accept_cycles.delete();
    accept_epochs.delete();
    last_empty_cycle = cycle;
    head_seen = 1'b0;
    head_orphan = 1'b0;
    last_cout_stall = cycle;
    ana_ready_seen = 1'b0;
    cfg_ready_seen = 1'b0;
    injecting = 1'b0;
    inject_open = 1'b0;
    inject_words = 0;
    quiet_cycles = 0;
    judged_before = 1'b0;
    in_reset = 1'b0;
  endtask

  function automatic bit arrived(int file);
    if (!is_marker(entry(file, position[file])))
      return 1'b0;
    if (file == CFG && packets_sent != responses_received)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic resolve_barriers();
    bit          moved;
    bit          complete;
    int          number;
    logic [39:0] value;

    do begin
      moved = 1'b0;
      for (int file = 0; file < FILES; file++) begin
        value = entry(file, position[file]);
        if (arrived(file)) begin
          number = int'(value[7:0]);
          complete = 1'b1;
          for (int other = 0; other < FILES; other++)
            if (takes_part[other][number]) begin
              value = entry(other, position[other]);
              if (!(arrived(other) && int'(value[7:0]) == number))
                complete = 1'b0;
            end
          if (complete) begin
            for (int other = 0; other < FILES; other++)
              if (takes_part[other][number])
                position[other]++;
            moved = 1'b1;
          end
        end
      end
    end while (moved);
  endtask

  function automatic bit may_offer(int file);
    if (in_reset || tail || offered[file])
      return 1'b0;
    if (!is_beat(entry(file, position[file])))
      return 1'b0;
    if (file == CIN && cycle < release_cycle + longint'(cin_delay))
      return 1'b0;
    if (file == CFG && injecting)
      return 1'b0;
    if (!started[file])
      return 1'b1;
    return !chance(gap[file]);
  endfunction

  function automatic bit sink_ready(int file);
    logic [39:0] value;

    if (in_reset || tail)
      return 1'b1;
    value = entry(file, position[file]);
    if (!value[39])
      return 1'b1;
    if (value[38])
      return 1'b0;
    return !chance(stall[file]);
  endfunction

  // RESET CHECKS
  task automatic check_reset_edge();
    reset_edges++;
    judged_before = 1'b0;
    if (reset_edges >= 2 && (ana_tready || cin_tready || cfg_ready || cout_tvalid || rsp_valid))
      fail($sformatf("control output high while rst_n is low: ana_tready %0d cin_tready %0d cfg_ready %0d cout_tvalid %0d rsp_valid %0d",
                     ana_tready, cin_tready, cfg_ready, cout_tvalid, rsp_valid));
    if (reset_edges == RESET_CYCLES) begin
      restart_player();
      resolve_barriers();
      release_cycle = cycle;
      release_request = 1'b1;
    end
  endtask

  task automatic check_after_reset();
    longint since;

    since = cycle - release_cycle;
    if (since <= 2 && (ana_tready || cin_tready || cfg_ready || cout_tvalid || rsp_valid))
      fail($sformatf("control output high %0d cycles after rst_n rose: ana_tready %0d cin_tready %0d cfg_ready %0d cout_tvalid %0d rsp_valid %0d",
                     since, ana_tready, cin_tready, cfg_ready, cout_tvalid, rsp_valid));
    if (since == 1 && (cout_tdata != '0 || cout_tlast || cout_tuser || rsp_data != '0 || rsp_last))
      fail($sformatf("output data not cleared by reset: cout %s, rsp last %0d data %08h",
                     beat_text({cout_tuser, cout_tlast, cout_tdata}), rsp_last, rsp_data));
    if (ana_tready)
      ana_ready_seen = 1'b1;
    if (cfg_ready)
      cfg_ready_seen = 1'b1;
    if (since == longint'(READY_RISE_CYCLES) && !(ana_ready_seen && cfg_ready_seen))
      fail($sformatf("ready not back within %0d cycles of reset: ana_tready seen %0d, cfg_ready seen %0d",
                     READY_RISE_CYCLES, ana_ready_seen, cfg_ready_seen));
  endtask

  // OUTPUT HANDSHAKE RULES
  task automatic check_output_rules();
    if (judged_before && previous_cout_valid && !previous_cout_ready) begin
      if (!cout_tvalid)
        fail("cout_tvalid fell before its beat was taken");
      else if ({cout_tuser, cout_tlast, cout_tdata} != previous_cout)
        fail($sformatf("cout beat changed while waiting: was %s, now %s", beat_text(previous_cout),
                       beat_text({cout_tuser, cout_tlast, cout_tdata})));
    end
    if (judged_before && previous_rsp_valid && !previous_rsp_ready) begin
      if (!rsp_valid)
        fail("rsp_valid fell before its word was taken");
      else if ({rsp_last, rsp_data} != previous_rsp)
        fail($sformatf("rsp word changed while waiting: was last %0d data %08h, now last %0d data %08h",
                       previous_rsp[32], previous_rsp[31:0], rsp_last, rsp_data));
    end
  endtask

  task automatic note_transfer(int file);
    if (transfers[file] == 0)
      first_transfer[file] = cycle;
    last_transfer[file] = cycle;
    transfers[file]++;
    quiet_cycles = 0;
  endtask

  // TRANSFERS
  task automatic take_transfers();
    logic [39:0] expected;
    longint      accepted_at;
    longint      epoch;
    int          latency;

    // corrected stream
    if (cout_tvalid && !head_seen) begin
      head_seen = 1'b1;
      if (accept_cycles.size() == 0) begin
        head_orphan = 1'b1;
        if (is_present(entry(COUT, position[COUT])))
          fail($sformatf("cout beat %s valid before its cin beat was accepted",
                         beat_text({cout_tuser, cout_tlast, cout_tdata})));
        else
          fail($sformatf("extra cout beat %s", beat_text({cout_tuser, cout_tlast, cout_tdata})));
      end else begin
        // A stall leaves a backlog that later beats inherit, so only beats whose whole
        // stretch of back-to-back traffic saw no stall are measured.
        accepted_at = accept_cycles.pop_front();
        epoch = accept_epochs.pop_front();
        if (last_cout_stall <= epoch) begin
          latency = int'(cycle - accepted_at);
          latency_samples++;
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("correction latency %0d cycles for cout beat %0d (cin accepted in cycle %0d)",
                           latency, transfers[COUT], accepted_at));
        end
      end
    end
    if (cout_tvalid && cout_tready) begin
      expected = entry(COUT, position[COUT]);
      if (!expected[39]) begin
        if (!head_orphan)
          fail($sformatf("extra cout beat %s", beat_text({cout_tuser, cout_tlast, cout_tdata})));
      end else if ({cout_tuser, cout_tlast, cout_tdata} != expected[33:0]) begin
        fail($sformatf("cout beat %0d (cout.hex entry %0d): expected %s, got %s", transfers[COUT],
                       position[COUT], beat_text(expected[33:0]),
                       beat_text({cout_tuser, cout_tlast, cout_tdata})));
        position[COUT]++;
      end else begin
        position[COUT]++;
      end
      head_seen = 1'b0;
      head_orphan = 1'b0;
      note_transfer(COUT);
    end

    // responses
    if (rsp_valid && rsp_ready) begin
      expected = entry(RSP, position[RSP]);
      if (!expected[39]) begin
        fail($sformatf("extra rsp word: last %0d data %08h", rsp_last, rsp_data));
      end else begin
        if ({rsp_last, rsp_data} != expected[32:0])
          fail($sformatf("rsp word %0d (rsp.hex entry %0d): expected last %0d data %08h, got last %0d data %08h",
                         transfers[RSP], position[RSP], expected[32], expected[31:0], rsp_last, rsp_data));
        position[RSP]++;
      end
      if (rsp_last)
        responses_received++;
      note_transfer(RSP);
    end

    // analysis stream
    if (ana_tvalid && ana_tready) begin
      position[ANA]++;
      offered[ANA] = 1'b0;
      note_transfer(ANA);
    end

    // correction stream
    if (cin_tvalid && cin_tready) begin
      if (produces_output[position[CIN]]) begin
        accept_cycles.push_back(cycle);
        accept_epochs.push_back(last_empty_cycle);
      end
      position[CIN]++;
      offered[CIN] = 1'b0;
      note_transfer(CIN);
    end

    // configuration
    if (cfg_valid && cfg_ready) begin
      offered[CFG] = 1'b0;
      if (injecting) begin
        inject_open = 1'b1;
        inject_words++;
      end else begin
        position[CFG]++;
        packet_open = !cfg_last;
        if (cfg_last)
          packets_sent++;
        note_transfer(CFG);
      end
      quiet_cycles = 0;
    end

    if (accept_cycles.size() == 0 && !head_seen)
      last_empty_cycle = cycle;
  endtask

  // STIMULUS
  task automatic drive_sources();
    logic [39:0] value;
    logic [31:0] junk;
    bit          scramble;

    scramble = !workload && !tail;
    junk = random_word();

    if (may_offer(ANA)) begin
      value = entry(ANA, position[ANA]);
      offered[ANA] = 1'b1;
      started[ANA] = 1'b1;
      ana_tdata <= value[31:0];
      ana_tlast <= value[32];
      ana_tuser <= value[33];
    end else if (!offered[ANA] && scramble) begin
      ana_tdata <= junk;
      ana_tlast <= junk[3];
      ana_tuser <= junk[7];
    end
    ana_tvalid <= offered[ANA];

    if (may_offer(CIN)) begin
      value = entry(CIN, position[CIN]);
      offered[CIN] = 1'b1;
      started[CIN] = 1'b1;
      cin_tdata <= value[31:0];
      cin_tlast <= value[32];
      cin_tuser <= value[33];
    end else if (!offered[CIN] && scramble) begin
      cin_tdata <= ~junk;
      cin_tlast <= junk[11];
      cin_tuser <= junk[13];
    end
    cin_tvalid <= offered[CIN];

    if (injecting && !offered[CFG] && inject_words < INJECT_WORDS) begin
      offered[CFG] = 1'b1;
      cfg_data <= inject_open ? junk : INJECT_HEADER;
      cfg_last <= 1'b0;
    end else if (may_offer(CFG)) begin
      value = entry(CFG, position[CFG]);
      offered[CFG] = 1'b1;
      started[CFG] = 1'b1;
      cfg_data <= value[31:0];
      cfg_last <= value[32];
    end else if (!offered[CFG] && scramble) begin
      cfg_data <= {junk[15:0], junk[31:16]};
      cfg_last <= junk[17];
    end
    cfg_valid <= offered[CFG];

    cout_tready <= sink_ready(COUT);
    rsp_ready <= sink_ready(RSP);
  endtask

  // MAIN LOOP
  initial begin
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ana_gap=%d", gap[ANA]));
    void'($value$plusargs("cin_gap=%d", gap[CIN]));
    void'($value$plusargs("cfg_gap=%d", gap[CFG]));
    void'($value$plusargs("cout_stall=%d", stall[COUT]));
    void'($value$plusargs("rsp_stall=%d", stall[RSP]));
    void'($value$plusargs("cin_delay=%d", cin_delay));
    workload = test_name == "workload";
    reset_test = test_name == "reset";
    case_name = reset_test ? "basic" : test_name;
    void'($value$plusargs("case=%s", case_name));
    random_state = 32'h9E3779B9 ^ (seed * 32'h2545F491);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);
    load_case();

    // Split the period on whole picoseconds, so that the two phases add up to it exactly.
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // rst_n changes at the falling edge, so that a mid-traffic reset meets a handshake already on the ports.
  always @(negedge clk) begin
    if (release_request) begin
      rst_n = 1'b1;
      release_request = 1'b0;
    end else if (rst_n && injecting && inject_open &&
                 ((ana_tvalid && ana_tready) || (cin_tvalid && cin_tready))) begin
      rst_n = 1'b0;
      in_reset = 1'b1;
      reset_edges = 0;
      traffic_reset_done = 1'b1;
      $display("reset in cycle %0d: ana %0d/%0d cin %0d/%0d cfg %0d/%0d in mid-packet, %0d cout beats taken",
               cycle + 1, ana_tvalid, ana_tready, cin_tvalid, cin_tready, cfg_valid, cfg_ready,
               transfers[COUT]);
    end
  end

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      check_reset_edge();
    end else begin
      check_after_reset();
      check_output_rules();
      take_transfers();
      resolve_barriers();

      // mid-traffic reset, first a packet left open
      if (reset_test && !traffic_reset_done && !injecting && !tail &&
          transfers[COUT] >= trigger_count && !packet_open && !offered[CFG])
        injecting = 1'b1;

      // end of the case
      if (!tail && !injecting && packets_sent == responses_received &&
          !offered[ANA] && !offered[CIN] && !offered[CFG] &&
          !is_present(entry(ANA, position[ANA])) && !is_present(entry(CIN, position[CIN])) &&
          !is_present(entry(CFG, position[CFG])) && !is_present(entry(COUT, position[COUT])) &&
          !is_present(entry(RSP, position[RSP]))) begin
        if (reset_test && !traffic_reset_done)
          fail("the case ended before the mid-traffic reset");
        tail = 1'b1;
        tail_remaining = workload ? IDLE_WINDOW : TAIL_CYCLES;
        idle_start_ns = $realtime;
        idle_sram_start = sram_activity::accesses;
      end else if (tail) begin
        if (!ana_tready && !idle_ana_reported) begin
          idle_ana_reported = 1'b1;
          fail("ana_tready low while the unit is idle");
        end
        if (!cfg_ready && !idle_cfg_reported) begin
          idle_cfg_reported = 1'b1;
          fail("cfg_ready low while the unit is idle");
        end
        tail_remaining--;
      end

      // watchdogs
      if (!(offered[CIN] == 1'b0 && is_beat(entry(CIN, position[CIN])) &&
            cycle < release_cycle + longint'(cin_delay)))
        quiet_cycles++;
      if (quiet_cycles > PROGRESS_LIMIT) begin
        $display("BENCH FAIL cycle %0d: watchdog, no transfer for %0d cycles", cycle, PROGRESS_LIMIT);
        dump_state();
        errors++;
        finish_run();
      end
      if (cycle > max_cycles) begin
        $display("BENCH FAIL cycle %0d: watchdog, run longer than %0d cycles", cycle, max_cycles);
        dump_state();
        errors++;
        finish_run();
      end

      judged_before = 1'b1;
    end

    previous_cout_valid = cout_tvalid;
    previous_cout_ready = cout_tready;
    previous_cout = {cout_tuser, cout_tlast, cout_tdata};
    previous_rsp_valid = rsp_valid;
    previous_rsp_ready = rsp_ready;
    previous_rsp = {rsp_last, rsp_data};
    if (!cout_tready)
      last_cout_stall = cycle;

    drive_sources();

    if (tail && tail_remaining == 0)
      finish_run();
  end

endmodule
