// ----------------------------------------------------------------------------
// sse_crossbar_tb.sv : correlator front end against a bench-side model
// ----------------------------------------------------------------------------

module sse_crossbar_tb;
  import sse_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  localparam int STRIP_BEATS  = 1024;
  localparam int STRIP_ITEMS  = 256;
  localparam int FRAME_STRIPS = 4;
  localparam int LATENCY_MAX  = 5;
  localparam int SETTLE       = 2;
  localparam int HISTORY      = 16;

  // Strips over which the mean interval is exact: a multiple of
  // LANES/gcd(LANES, 256), at least four
  function automatic int window_strips();
    int period;
    int strips;
    period = LANES;
    while (period % 2 == 0) begin
      period = period / 2;
    end
    strips = period;
    while (strips < 4) begin
      strips = strips + period;
    end
    return strips;
  endfunction

  localparam int WINDOW          = window_strips();
  localparam int ISOLATED_STRIPS = FRAME_STRIPS;
  localparam int STEADY_STRIPS   = ((SETTLE + WINDOW + 2 + FRAME_STRIPS - 1) / FRAME_STRIPS) * FRAME_STRIPS;
  localparam int SLOW_STRIPS     = FRAME_STRIPS;
  localparam int SHARED_STRIPS   = FRAME_STRIPS;
  localparam int STEADY_FIRST    = ISOLATED_STRIPS;
  localparam int SLOW_FIRST      = STEADY_FIRST + STEADY_STRIPS;
  localparam int SHARED_FIRST    = SLOW_FIRST + SLOW_STRIPS;
  localparam int TOTAL_STRIPS    = SHARED_FIRST + SHARED_STRIPS;
  localparam int FRAME_ITEMS     = FRAME_STRIPS * STRIP_ITEMS;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst;
  logic test_mode;
  logic scan_en;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic [255:0]       s_axis_tdata;
  logic               s_axis_tvalid;
  logic               s_axis_tlast;
  logic               s_axis_tuser;
  logic               s_axis_tready;
  logic               run;
  logic [5:0]         frame_strips;
  logic               wr_valid;
  logic [255:0]       wr_data;
  logic               wr_bank;
  logic [7:0]         wr_addr;
  logic [1:0]         wr_slot;
  logic [1:0]         bank_full;
  logic [4:0]         bank_strip0;
  logic [4:0]         bank_strip1;
  logic [1:0]         bank_frame_last;
  logic [1:0]         bank_release;
  logic               stream_error;
  logic               writer_busy;
  logic [16*3-1:0]    pair_a;
  logic [16*3-1:0]    pair_b;
  logic [7:0]         rd_en;
  logic [7:0]         rd_bank;
  logic [8*8-1:0]     rd_addr;
  logic [8*128-1:0]   rd_data;
  logic [LANES*96-1:0] lane_op_a;
  logic [LANES*96-1:0] lane_op_b;
  logic               lane_valid;
  logic               lane_first;
  logic [1:0]         lane_sample;
  logic               res_claim;
  logic               res_claim_bank;
  logic [4:0]         res_claim_strip;
  logic               res_claim_frame_last;
  logic [3:0]         res_lanes;
  logic [1:0]         res_bank_free;
  logic [LANES*64-1:0] lane_result;
  logic [LANES-1:0]   lane_result_valid;
  logic               out_valid;
  logic [63:0]        out_data;
  logic [7:0]         out_item;
  logic [4:0]         out_strip;
  logic               out_frame_last;
  logic               out_ready;
  logic               result_busy;

  sse_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .run             (run),
    .frame_strips    (frame_strips),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_slot         (wr_slot),
    .bank_full       (bank_full),
    .bank_strip0     (bank_strip0),
    .bank_strip1     (bank_strip1),
    .bank_frame_last (bank_frame_last),
    .bank_release    (bank_release),
    .stream_error    (stream_error),
    .busy            (writer_busy)
  );

  for (genvar a = 0; a < 8; a++) begin : g_angle
    sse_angle_buffer u_angle (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .wr_valid  (wr_valid),
      .wr_sample (wr_data[32*a +: 32]),
      .wr_bank   (wr_bank),
      .wr_addr   (wr_addr),
      .wr_slot   (wr_slot),
      .rd_en     (rd_en[a]),
      .rd_bank   (rd_bank[a]),
      .rd_addr   (rd_addr[8*a +: 8]),
      .rd_data   (rd_data[128*a +: 128])
    );
  end

  sse_crossbar u_crossbar (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .pair_a               (pair_a),
    .pair_b               (pair_b),
    .bank_full            (bank_full),
    .bank_strip0          (bank_strip0),
    .bank_strip1          (bank_strip1),
    .bank_frame_last      (bank_frame_last),
    .bank_release         (bank_release),
    .rd_en                (rd_en),
    .rd_bank              (rd_bank),
    .rd_addr              (rd_addr),
    .rd_data              (rd_data),
    .lane_op_a            (lane_op_a),
    .lane_op_b            (lane_op_b),
    .lane_valid           (lane_valid),
    .lane_first           (lane_first),
    .lane_sample          (lane_sample),
    .res_claim            (res_claim),
    .res_claim_bank       (res_claim_bank),
    .res_claim_strip      (res_claim_strip),
    .res_claim_frame_last (res_claim_frame_last),
    .res_lanes            (res_lanes),
    .res_bank_free        (res_bank_free)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sse_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .op_a         (lane_op_a[96*l +: 96]),
      .op_b         (lane_op_b[96*l +: 96]),
      .valid        (lane_valid),
      .first        (lane_first),
      .sample       (lane_sample),
      .result       (lane_result[64*l +: 64]),
      .result_valid (lane_result_valid[l])
    );
  end

  sse_result_buffer u_result (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .claim             (res_claim),
    .claim_bank        (res_claim_bank),
    .claim_strip       (res_claim_strip),
    .claim_frame_last  (res_claim_frame_last),
    .round_lanes       (res_lanes),
    .bank_free         (res_bank_free),
    .lane_result       (lane_result),
    .lane_result_valid (lane_result_valid[0]),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_item          (out_item),
    .out_strip         (out_strip),
    .out_frame_last    (out_frame_last),
    .out_ready         (out_ready),
    .busy              (result_busy)
  );

  // --------------------------------------------------------------------------
  // Reference arithmetic
  // --------------------------------------------------------------------------

  function automatic int round12(logic [15:0] value);
    int rounded;
    rounded = (int'($signed(value)) + 8) >>> 4;
    if (rounded > 2047) begin
      rounded = 2047;
    end
    return rounded;
  endfunction

  function automatic logic [95:0] round_word(logic [127:0] word);
    logic [95:0] rounded;
    for (int s = 0; s < 4; s++) begin
      rounded[24*s +: 12]      = 12'(round12(word[32*s +: 16]));
      rounded[24*s + 12 +: 12] = 12'(round12(word[32*s + 16 +: 16]));
    end
    return rounded;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and expected results
  // --------------------------------------------------------------------------

  logic [255:0] beats    [TOTAL_STRIPS*STRIP_BEATS];
  logic         beat_last [TOTAL_STRIPS*STRIP_BEATS];
  logic         beat_user [TOTAL_STRIPS*STRIP_BEATS];
  logic [63:0]  expected [TOTAL_STRIPS*STRIP_ITEMS];

  function automatic logic [15:0] random_value();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick == 0) begin
      return 16'h7fff;
    end else if (pick == 1) begin
      return 16'h8000;
    end else if (pick == 2) begin
      return 16'h7ff8;
    end else if (pick == 3) begin
      return 16'h7ff7;
    end
    return 16'($urandom());
  endfunction

  task automatic make_strip(int strip);
    for (int b = 0; b < STRIP_BEATS; b++) begin
      for (int a = 0; a < 8; a++) begin
        beats[strip*STRIP_BEATS + b][32*a +: 16]      = random_value();
        beats[strip*STRIP_BEATS + b][32*a + 16 +: 16] = random_value();
      end
      beat_last[strip*STRIP_BEATS + b] = (b == STRIP_BEATS - 1);
      beat_user[strip*STRIP_BEATS + b] = (b == 0) && (strip % FRAME_STRIPS == 0);
    end
  endtask

  task automatic expect_strip(int strip);
    for (int i = 0; i < STRIP_ITEMS; i++) begin
      int     patch;
      int     pair;
      int     angle_a;
      int     angle_b;
      longint re;
      longint im;
      patch   = i / 16;
      pair    = i % 16;
      angle_a = int'(pair_a[3*pair +: 3]);
      angle_b = int'(pair_b[3*pair +: 3]);
      re      = 0;
      im      = 0;
      for (int k = 0; k < 64; k++) begin
        int          beat;
        logic [31:0] sample_a;
        logic [31:0] sample_b;
        longint      a_i;
        longint      a_q;
        longint      b_i;
        longint      b_q;
        beat     = (k / 8) * 128 + 8 * patch + k % 8;
        sample_a = beats[strip*STRIP_BEATS + beat][32*angle_a +: 32];
        sample_b = beats[strip*STRIP_BEATS + beat][32*angle_b +: 32];
        a_i      = longint'(round12(sample_a[15:0]));
        a_q      = longint'(round12(sample_a[31:16]));
        b_i      = longint'(round12(sample_b[15:0]));
        b_q      = longint'(round12(sample_b[31:16]));
        re       = re + a_i * b_i + a_q * b_q;
        im       = im + a_q * b_i - a_i * b_q;
      end
      expected[strip*STRIP_ITEMS + i] = {im[31:0], re[31:0]};
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream driver
  // --------------------------------------------------------------------------

  int stream_next;
  int stream_end;
  int valid_percent;

  always @(posedge clk) begin
    if (rst) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        stream_next = stream_next + 1;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (stream_next < stream_end && $urandom_range(0, 99) < valid_percent) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata  <= beats[stream_next];
          s_axis_tlast  <= beat_last[stream_next];
          s_axis_tuser  <= beat_user[stream_next];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result checker
  // --------------------------------------------------------------------------

  int results_seen;
  int ready_percent;

  always @(posedge clk) begin
    out_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      int strip;
      int item;
      strip = results_seen / STRIP_ITEMS;
      item  = results_seen % STRIP_ITEMS;
      assert (results_seen < TOTAL_STRIPS * STRIP_ITEMS)
        else $error("result %0d beyond the stimulus", results_seen);
      assert (int'(out_item) == item && int'(out_strip) == strip % FRAME_STRIPS
              && out_frame_last == (strip % FRAME_STRIPS == FRAME_STRIPS - 1))
        else $error("strip %0d item %0d: tags item %0d strip %0d last %0d", strip, item,
                    out_item, out_strip, out_frame_last);
      assert (out_data == expected[results_seen])
        else $error("strip %0d item %0d: result %h, expected %h", strip, item, out_data,
                    expected[results_seen]);
      results_seen = results_seen + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Strip interval and stream errors
  // --------------------------------------------------------------------------

  int     cycle;
  int     release_cycle [$];
  int     stream_errors;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst && bank_release != 2'b00) begin
      assert (bank_release != 2'b11) else $error("both banks released at once");
      release_cycle.push_back(cycle);
    end
    if (!rst && stream_error) begin
      stream_errors = stream_errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule coverage
  // --------------------------------------------------------------------------

  // Partial rounds end a strip whose successor is not yet in; result waits are
  // cycles in which a round that runs into a strip already in waits for that
  // strip's result bank; shared reads are an angle read for both patches of
  // one round in one word period.
  int partial_rounds;
  int result_waits;
  int shared_reads;

  always @(posedge clk) begin
    if (!rst && u_crossbar.start && !u_crossbar.full_round) begin
      partial_rounds = partial_rounds + 1;
    end
    if (!rst && (!u_crossbar.active || u_crossbar.round_end) && u_crossbar.ready_base
        && u_crossbar.plan_wraps && bank_full[!u_crossbar.base_bank] && !res_bank_free[!u_crossbar.base_bank]) begin
      result_waits = result_waits + 1;
    end
    if (!rst && u_crossbar.active && u_crossbar.phase[1:0] == 2'd2) begin
      for (int a = 0; a < 8; a++) begin
        if (u_crossbar.round_mask0[a] && u_crossbar.round_mask1[a]) begin
          shared_reads = shared_reads + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand latency monitor
  // --------------------------------------------------------------------------

  // Every read of an angle word is kept for HISTORY cycles with its rounded
  // data. When a lane's operand register takes a new word, the newest read
  // with that data must be at most LATENCY_MAX cycles old.
  logic        history_read [HISTORY][8];
  logic [95:0] history_word [HISTORY][8];
  logic [95:0] previous_a   [LANES];
  logic [95:0] previous_b   [LANES];
  int          latency_checks;
  int          latency_worst;
  int          read_window_worst;

  function automatic int word_age(int now, logic [95:0] word);
    for (int age = 2; age < HISTORY; age++) begin
      int slot;
      slot = (now - age) % HISTORY;
      for (int a = 0; a < 8; a++) begin
        if (history_read[slot][a] && history_word[slot][a] == word) begin
          return age;
        end
      end
    end
    return HISTORY;
  endfunction

  always @(posedge clk) begin
    int slot_now;
    int slot_data;
    slot_now  = cycle % HISTORY;
    slot_data = (cycle + HISTORY - 2) % HISTORY;

    for (int a = 0; a < 8; a++) begin
      int reads;
      history_read[slot_now][a] = !rst && rd_en[a];
      if (history_read[slot_data][a]) begin
        history_word[slot_data][a] = round_word(rd_data[128*a +: 128]);
      end
      reads = 0;
      for (int age = 0; age < 4; age++) begin
        if (history_read[(cycle + HISTORY - age) % HISTORY][a]) begin
          reads = reads + 1;
        end
      end
      if (reads > read_window_worst) begin
        read_window_worst = reads;
      end
      assert (reads <= 2) else $error("angle %0d read %0d times in four cycles", a, reads);
    end

    if (!rst && cycle > HISTORY) begin
      for (int l = 0; l < LANES; l++) begin
        logic [95:0] operand_a;
        logic [95:0] operand_b;
        int          age;
        operand_a = lane_op_a[96*l +: 96];
        operand_b = lane_op_b[96*l +: 96];
        if (operand_a !== previous_a[l]) begin
          age = word_age(cycle, operand_a);
          latency_checks = latency_checks + 1;
          if (age > latency_worst) begin
            latency_worst = age;
          end
          operand_a_latency : assert (age <= LATENCY_MAX)
            else $error("lane %0d operand a loaded %0d cycles after its address", l, age);
        end
        if (operand_b !== previous_b[l]) begin
          age = word_age(cycle, operand_b);
          latency_checks = latency_checks + 1;
          if (age > latency_worst) begin
            latency_worst = age;
          end
          operand_b_latency : assert (age <= LATENCY_MAX)
            else $error("lane %0d operand b loaded %0d cycles after its address", l, age);
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      previous_a[l] = lane_op_a[96*l +: 96];
      previous_b[l] = lane_op_b[96*l +: 96];
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic set_pairs(bit shared);
    for (int j = 0; j < 16; j++) begin
      if (shared) begin
        pair_a[3*j +: 3] = (j % 2 == 0) ? 3'd3 : 3'd5;
        pair_b[3*j +: 3] = ((j / 2) % 2 == 0) ? 3'd3 : 3'd5;
      end else begin
        pair_a[3*j +: 3] = 3'($urandom_range(0, 7));
        pair_b[3*j +: 3] = 3'($urandom_range(0, 7));
      end
    end
  endtask

  task automatic drain(int strips, int limit);
    int start_cycle;
    start_cycle = cycle;
    while ((results_seen < strips * STRIP_ITEMS || writer_busy || result_busy)
           && cycle - start_cycle < limit) begin
      @(posedge clk);
    end
    assert (results_seen == strips * STRIP_ITEMS && !writer_busy && !result_busy)
      else $error("drain stopped at %0d of %0d results", results_seen, strips * STRIP_ITEMS);
  endtask

  initial begin
    int  span;
    real interval;
    int  limit;
    int  rounds_before;

    rst           = 1'b1;
    test_mode     = $test$plusargs("test_mode");
    scan_en       = 1'b0;
    run           = 1'b0;
    frame_strips  = 6'(FRAME_STRIPS);
    stream_next   = 0;
    stream_end    = 0;
    valid_percent = 100;
    ready_percent = 100;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    set_pairs(1'b0);
    repeat (6) @(posedge clk);
    rst = 1'b0;

    // Isolated frame: one frame from reset, then nothing
    for (int s = 0; s < ISOLATED_STRIPS; s++) begin
      make_strip(s);
      expect_strip(s);
    end
    run        = 1'b1;
    stream_end = ISOLATED_STRIPS * STRIP_BEATS;
    limit      = (ISOLATED_STRIPS + 2) * 16384 / LANES + 4096;
    drain(ISOLATED_STRIPS, limit);
    $display("lanes %0d isolated frame: %0d of %0d results, %0d partial rounds, last round %0d lanes",
             LANES, results_seen, ISOLATED_STRIPS * STRIP_ITEMS, partial_rounds, res_lanes);
    isolated_frame : assert (results_seen == ISOLATED_STRIPS * STRIP_ITEMS && !u_crossbar.active
                             && bank_full == 2'b00)
      else $error("isolated frame did not complete");
    assert (partial_rounds == ((FRAME_ITEMS % LANES != 0) ? 1 : 0))
      else $error("%0d partial rounds in the isolated frame", partial_rounds);
    assert (int'(res_lanes) == ((FRAME_ITEMS % LANES != 0) ? FRAME_ITEMS % LANES : LANES))
      else $error("last round of the isolated frame had %0d lanes", res_lanes);

    // Steady stream, random pairs
    for (int s = STEADY_FIRST; s < SLOW_FIRST; s++) begin
      make_strip(s);
      expect_strip(s);
    end
    ready_percent = 80;
    stream_end    = SLOW_FIRST * STRIP_BEATS;
    limit         = (STEADY_STRIPS + 2) * 16384 / LANES + 4096;
    drain(SLOW_FIRST, limit);

    assert (release_cycle.size() == SLOW_FIRST)
      else $error("%0d bank releases for %0d strips", release_cycle.size(), SLOW_FIRST);
    span     = release_cycle[STEADY_FIRST + SETTLE + WINDOW] - release_cycle[STEADY_FIRST + SETTLE];
    interval = real'(span) / real'(WINDOW);
    $display("lanes %0d strip interval %0.3f cycles over %0d strips (target %0.3f)",
             LANES, interval, WINDOW, 16384.0 / real'(LANES));
    strip_interval : assert (span * LANES == 16384 * WINDOW)
      else $error("strip interval %0.3f, expected %0.3f", interval, 16384.0 / real'(LANES));
    assert (stream_errors == 0) else $error("%0d stream errors on a clean stream", stream_errors);

    // Slow drain: rounds into a strip already in wait for its result bank
    for (int s = SLOW_FIRST; s < SHARED_FIRST; s++) begin
      make_strip(s);
      expect_strip(s);
    end
    rounds_before = partial_rounds;
    ready_percent = 1;
    stream_end    = SHARED_FIRST * STRIP_BEATS;
    limit         = SLOW_STRIPS * STRIP_ITEMS * 200 + 16384;
    drain(SHARED_FIRST, limit);
    $display("lanes %0d slow drain: %0d partial rounds, %0d result-bank wait cycles", LANES,
             partial_rounds - rounds_before, result_waits);
    slow_drain_partial : assert (partial_rounds - rounds_before == ((FRAME_ITEMS % LANES != 0) ? 1 : 0))
      else $error("%0d partial rounds in the slow drain, expected only the last", partial_rounds - rounds_before);
    if (256 % LANES != 0) begin
      assert (result_waits > 0) else $error("no round waited for a result bank");
    end

    // Slow stream, pairs on two shared angles, framing faults
    set_pairs(1'b1);
    for (int s = SHARED_FIRST; s < TOTAL_STRIPS; s++) begin
      make_strip(s);
      expect_strip(s);
    end
    beat_user[(SHARED_FIRST + 1) * STRIP_BEATS + 5] = 1'b1;
    beat_last[(SHARED_FIRST + 2) * STRIP_BEATS - 1] = 1'b0;
    valid_percent = 15;
    ready_percent = 40;
    stream_end    = TOTAL_STRIPS * STRIP_BEATS;
    limit         = SHARED_STRIPS * STRIP_BEATS * 8 + 16384;
    drain(TOTAL_STRIPS, limit);
    assert (stream_errors == 2) else $error("%0d stream errors, expected 2", stream_errors);

    $display("lanes %0d operand loads checked %0d, worst address-to-operand latency %0d cycles",
             LANES, latency_checks, latency_worst);
    $display("lanes %0d most reads of one angle in four cycles %0d", LANES, read_window_worst);
    assert (latency_checks >= TOTAL_STRIPS * STRIP_ITEMS * 32 * 99 / 100)
      else $error("only %0d operand loads checked", latency_checks);
    $display("lanes %0d partial rounds %0d, shared-angle word periods %0d", LANES, partial_rounds,
             shared_reads);
    if (256 % LANES != 0) begin
      assert (partial_rounds > 0) else $error("no partial round was exercised");
    end
    if (16 % LANES != 0) begin
      assert (shared_reads > 0) else $error("no angle was read for two patches of a round");
    end
    $display("PASS lanes %0d, %0d results checked", LANES, results_seen);
    $finish;
  end

endmodule
