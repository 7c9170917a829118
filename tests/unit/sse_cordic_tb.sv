// ----------------------------------------------------------------------------
// sse_cordic_tb.sv : CORDIC and unwrap against model vectors
// ----------------------------------------------------------------------------

module sse_cordic_tb;

  localparam int    MAX_VECTORS = 4096;
  localparam int    TIMEOUT     = 200000;
  localparam int    WATCHDOG    = 500000;
  localparam string CASES       = "tests/cases/unit_cordic/";

  // A round of 64 cycles at the largest lane count, 10
  localparam real   SLOWEST_RATE = 6.4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [79:0]  inputs   [MAX_VECTORS];
  logic [87:0]  expected [MAX_VECTORS];
  logic [9:0]   scales   [16];
  logic [31:0]  count    [1];
  logic [159:0] pair_scale;
  int           vectors;

  task automatic read_vectors();
    $readmemh({CASES, "inputs.hex"}, inputs);
    $readmemh({CASES, "expected.hex"}, expected);
    $readmemh({CASES, "scales.hex"}, scales);
    $readmemh({CASES, "count.hex"}, count);
    vectors = int'(count[0]);
    for (int j = 0; j < 16; j++) begin
      pair_scale[10*j +: 10] = scales[j];
    end
  endtask

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_item;
  logic [4:0]  in_strip;
  logic        in_frame_last;
  logic        in_ready;
  logic        cordic_valid;
  logic [15:0] cordic_phase;
  logic [18:0] cordic_mag;
  logic [7:0]  cordic_item;
  logic [4:0]  cordic_strip;
  logic        cordic_frame_last;
  logic        cordic_ready;
  logic        meas_valid;
  logic [38:0] meas_data;
  logic [12:0] meas_slot;
  logic        meas_frame_last;
  logic        meas_ready;
  logic        cordic_busy;
  logic        unwrap_busy;

  sse_cordic u_cordic (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (1'b0),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_item        (in_item),
    .in_strip       (in_strip),
    .in_frame_last  (in_frame_last),
    .in_ready       (in_ready),
    .out_valid      (cordic_valid),
    .phase          (cordic_phase),
    .mag            (cordic_mag),
    .out_item       (cordic_item),
    .out_strip      (cordic_strip),
    .out_frame_last (cordic_frame_last),
    .out_ready      (cordic_ready),
    .busy           (cordic_busy)
  );

  sse_unwrap u_unwrap (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (cordic_valid),
    .in_phase        (cordic_phase),
    .in_mag          (cordic_mag),
    .in_item         (cordic_item),
    .in_strip        (cordic_strip),
    .in_frame_last   (cordic_frame_last),
    .in_ready        (cordic_ready),
    .pair_scale      (pair_scale),
    .meas_valid      (meas_valid),
    .meas_data       (meas_data),
    .meas_slot       (meas_slot),
    .meas_frame_last (meas_frame_last),
    .meas_ready      (meas_ready),
    .busy            (unwrap_busy)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Pass 0 runs with no gaps and no back-pressure and measures the rates;
  // pass 1 adds random gaps at the input and random back-pressure. Pass 2
  // runs with no gaps and holds the measurement before each frame's last
  // one until the last one has waited in the unwrap for LAST_HOLD cycles.
  localparam int LAST_HOLD = 3;

  int pass;
  int sent;
  int cordic_seen;
  int meas_seen;
  int errors;
  int cycle;
  int first_accept;
  int first_result;
  int held;
  int last_holds;
  bit before_last;

  assign before_last = meas_seen + 1 < vectors && expected[meas_seen + 1][87];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog against a hung handshake
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $fatal(1, "sse_cordic_tb hung at cycle %0d", cycle);
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      meas_ready <= 1'b0;
      held       <= 0;
    end else begin
      if (!in_valid || in_ready) begin
        if (sent < vectors && (pass != 1 || $urandom_range(3) != 0)) begin
          in_valid      <= 1'b1;
          in_data       <= inputs[sent][63:0];
          in_item       <= inputs[sent][71:64];
          in_strip      <= inputs[sent][76:72];
          in_frame_last <= inputs[sent][77];
          sent          <= sent + 1;
        end else begin
          in_valid <= 1'b0;
        end
      end
      if (pass == 2) begin
        if (meas_valid && before_last && cordic_seen > meas_seen + 1) begin
          held <= held + 1;
        end else begin
          held <= 0;
        end
        if (meas_valid && before_last && held == LAST_HOLD) begin
          last_holds <= last_holds + 1;
        end
        meas_ready <= !(meas_valid && before_last) || held >= LAST_HOLD;
      end else begin
        meas_ready <= (pass == 0) || ($urandom_range(2) != 0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst && in_valid && in_ready && first_accept < 0) begin
      first_accept <= cycle;
    end

    if (!rst && cordic_valid && cordic_ready) begin
      if (first_result < 0) begin
        first_result <= cycle;
      end
      if (cordic_phase !== expected[cordic_seen][15:0] || cordic_mag !== expected[cordic_seen][34:16]
          || cordic_item !== inputs[cordic_seen][71:64] || cordic_strip !== inputs[cordic_seen][76:72]
          || cordic_frame_last !== inputs[cordic_seen][77]) begin
        errors <= errors + 1;
        $display("MISMATCH cordic %0d: phase %h mag %h item %h strip %h, expected phase %h mag %h item %h strip %h",
                 cordic_seen, cordic_phase, cordic_mag, cordic_item, cordic_strip,
                 expected[cordic_seen][15:0], expected[cordic_seen][34:16],
                 inputs[cordic_seen][71:64], inputs[cordic_seen][76:72]);
      end
      cordic_seen <= cordic_seen + 1;
    end

    if (!rst && meas_valid && meas_ready) begin
      if (meas_data !== expected[meas_seen][73:35] || meas_slot !== expected[meas_seen][86:74]
          || meas_frame_last !== expected[meas_seen][87]) begin
        errors <= errors + 1;
        $display("MISMATCH meas %0d: data %h slot %h last %b, expected data %h slot %h last %b",
                 meas_seen, meas_data, meas_slot, meas_frame_last,
                 expected[meas_seen][73:35], expected[meas_seen][86:74], expected[meas_seen][87]);
      end
      meas_seen <= meas_seen + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  // Each unit is busy exactly while it holds an item that it has accepted
  // and not yet handed on
  int cordic_items;
  int unwrap_items;
  int busy_cycles;

  always @(posedge clk) begin
    if (rst) begin
      cordic_items <= 0;
      unwrap_items <= 0;
    end else begin
      if (cordic_busy !== (cordic_items != 0) || unwrap_busy !== (unwrap_items != 0)) begin
        errors <= errors + 1;
        $display("MISMATCH busy at cycle %0d: cordic %b with %0d items, unwrap %b with %0d items",
                 cycle, cordic_busy, cordic_items, unwrap_busy, unwrap_items);
      end
      if (cordic_busy && unwrap_busy) begin
        busy_cycles <= busy_cycles + 1;
      end
      cordic_items <= cordic_items + int'(in_valid && in_ready) - int'(cordic_valid && cordic_ready);
      unwrap_items <= unwrap_items + int'(cordic_valid && cordic_ready) - int'(meas_valid && meas_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int passed;
  int failed;
  int start_cycle;

  task automatic run_pass(input int which);
    int frame_ends;

    rst          = 1'b1;
    pass         = which;
    sent         = 0;
    cordic_seen  = 0;
    meas_seen    = 0;
    first_accept = -1;
    first_result = -1;
    last_holds   = 0;
    repeat (4) @(posedge clk);
    rst         = 1'b0;
    start_cycle = cycle;

    while (meas_seen < vectors && cycle - start_cycle < TIMEOUT) begin
      @(posedge clk);
    end

    if (meas_seen != vectors || cordic_seen != vectors) begin
      errors = errors + 1;
      $display("MISMATCH pass %0d: %0d of %0d CORDIC results and %0d measurements",
               which, cordic_seen, vectors, meas_seen);
    end
    if (which == 2) begin
      frame_ends = 0;
      for (int n = 0; n < vectors; n++) begin
        frame_ends += int'(expected[n][87]);
      end
      $display("FIGURE frame_last_holds %0d of %0d", last_holds, frame_ends);
      if (frame_ends == 0 || last_holds != frame_ends) begin
        errors = errors + 1;
        $display("MISMATCH pass 2: %0d of %0d frame ends held inside the unwrap", last_holds, frame_ends);
      end
    end
    if (which == 0) begin
      $display("FIGURE cordic_latency %0d", first_result - first_accept);
      $display("FIGURE cycles_per_measurement %0.2f", real'(cycle - start_cycle) / real'(vectors));
      if (real'(cycle - start_cycle) / real'(vectors) > SLOWEST_RATE) begin
        errors = errors + 1;
        $display("MISMATCH one measurement every %0.2f cycles, slower than one every %0.1f",
                 real'(cycle - start_cycle) / real'(vectors), SLOWEST_RATE);
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle  = 0;
    read_vectors();
    if (vectors < 1) begin
      $fatal(1, "no vectors in %s", CASES);
    end

    busy_cycles = 0;
    run_pass(0);
    run_pass(1);
    run_pass(2);
    $display("FIGURE busy_cycles %0d", busy_cycles);
    if (busy_cycles == 0) begin
      errors = errors + 1;
      $display("MISMATCH busy was never seen");
    end

    passed = (errors == 0) ? 1 : 0;
    failed = (errors == 0) ? 0 : 1;
    $display("sse_cordic_tb: %0d vectors, %0d mismatches", vectors, errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "sse_cordic_tb failed");
    end
    $finish;
  end

endmodule
