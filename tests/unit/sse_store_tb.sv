// ----------------------------------------------------------------------------
// sse_store_tb.sv : measurement store interlock with a slow reader
// ----------------------------------------------------------------------------

module sse_store_tb;

  localparam int WATCHDOG = 1000000;
  localparam int TIMEOUT  = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic        meas_valid;
  logic [38:0] meas_data;
  logic [12:0] meas_slot;
  logic        meas_frame_last;
  logic        meas_ready;
  logic [5:0]  frame_strips;
  logic        frame_ready;
  logic [5:0]  frame_rows;
  logic        frame_taken;
  logic        rd_en;
  logic [12:0] rd_slot;
  logic [38:0] rd_data;
  logic        busy;

  sse_measurement_store u_store (
    .clk             (clk),
    .rst             (rst),
    .meas_valid      (meas_valid),
    .meas_data       (meas_data),
    .meas_slot       (meas_slot),
    .meas_frame_last (meas_frame_last),
    .meas_ready      (meas_ready),
    .frame_strips    (frame_strips),
    .scan_en         (1'b0),
    .frame_ready     (frame_ready),
    .frame_rows      (frame_rows),
    .frame_taken     (frame_taken),
    .rd_en           (rd_en),
    .rd_slot         (rd_slot),
    .rd_data         (rd_data),
    .busy            (busy)
  );

  // --------------------------------------------------------------------------
  // Data of a slot
  // --------------------------------------------------------------------------

  // Frame number, slot and a hash of both, so that a stale or early word is seen
  function automatic logic [38:0] slot_word(input int frame, input int slot);
    logic [31:0] hash;
    hash = 32'(frame) * 32'd2654435761 + 32'(slot) * 32'd40503;
    return {13'(frame), 13'(slot), hash[25:13]};
  endfunction

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  // Offers a measurement in every cycle, so it runs ahead of the reader
  int frames;
  int write_frame;
  int write_slot;
  int stalled;

  always @(negedge clk) begin
    if (rst) begin
      meas_valid  <= 1'b0;
      write_frame <= 0;
      write_slot  <= 0;
    end else if (!meas_valid || meas_ready) begin
      if (write_frame < frames) begin
        meas_valid      <= 1'b1;
        meas_data       <= slot_word(write_frame, write_slot);
        meas_slot       <= 13'(write_slot);
        meas_frame_last <= (write_slot == 256 * int'(frame_strips) - 1);
        if (write_slot == 256 * int'(frame_strips) - 1) begin
          write_slot  <= 0;
          write_frame <= write_frame + 1;
        end else begin
          write_slot <= write_slot + 1;
        end
      end else begin
        meas_valid <= 1'b0;
      end
    end
  end

  // Interlock and read-wins coverage
  int collisions;

  always @(posedge clk) begin
    if (!rst && meas_valid && !meas_ready) begin
      stalled <= stalled + 1;
    end
    if (!rst && rd_en && u_store.hold_valid && rd_slot[12:11] == u_store.hold_slot[12:11]
        && u_store.slot_free) begin
      collisions <= collisions + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Read check
  // --------------------------------------------------------------------------

  int          errors;
  int          reads_checked;
  logic [1:0]  read_pending;
  logic [38:0] read_expected [2];

  int read_frame;

  always @(posedge clk) begin
    read_pending     <= {read_pending[0], rd_en};
    read_expected[0] <= slot_word(read_frame, int'(rd_slot));
    read_expected[1] <= read_expected[0];

    if (read_pending[1]) begin
      reads_checked <= reads_checked + 1;
      if (rd_data !== read_expected[1]) begin
        errors <= errors + 1;
        $display("MISMATCH read: data %h, expected %h (frame %0d slot %0d)", rd_data,
                 read_expected[1], read_expected[1][38:26], read_expected[1][25:13]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro writes
  // --------------------------------------------------------------------------

  // A macro is written only with a measurement that the store has accepted,
  // once and at its own slot. This is checked at the macro pins, because a
  // read that also writes changes only a slot that the reader has passed,
  // and no later read shows it.
  logic [3:0]  pin_enable;
  logic [3:0]  pin_write;
  logic [10:0] pin_addr  [4];
  logic [38:0] pin_wdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_pins
    assign pin_enable[m] = u_store.g_macro[m].u_sram.u_macro.ce_in;
    assign pin_write[m]  = u_store.g_macro[m].u_sram.u_macro.we_in;
    assign pin_addr[m]   = u_store.g_macro[m].u_sram.u_macro.addr_in;
    assign pin_wdata[m]  = u_store.g_macro[m].u_sram.u_macro.wd_in;
  end

  logic [51:0] unwritten [$];
  int          macro_writes;
  int          stray_writes;

  always @(posedge clk) begin
    if (rst) begin
      unwritten.delete();
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (pin_enable[m] && pin_write[m]) begin
          if (unwritten.size() != 0 && unwritten[0] == {2'(m), pin_addr[m], pin_wdata[m]}) begin
            void'(unwritten.pop_front());
            macro_writes <= macro_writes + 1;
          end else begin
            stray_writes <= stray_writes + 1;
            errors       <= errors + 1;
            if (stray_writes < 5) begin
              $display("MISMATCH macro %0d written at %h with %h at cycle %0d, no accepted measurement there",
                       m, pin_addr[m], pin_wdata[m], cycle);
            end
          end
        end
      end
      if (meas_valid && meas_ready) begin
        unwritten.push_back({meas_slot, meas_data});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  // Every slot is read exactly once, so the store holds something exactly
  // while more measurements have been accepted than read
  int held;
  int busy_errors;
  int idle_cycles;

  always @(posedge clk) begin
    if (rst) begin
      held <= 0;
    end else begin
      if (busy !== (held != 0)) begin
        busy_errors <= busy_errors + 1;
        errors      <= errors + 1;
        if (busy_errors < 5) begin
          $display("MISMATCH busy %b with %0d measurements held at cycle %0d", busy, held, cycle);
        end
      end
      if (!busy) begin
        idle_cycles <= idle_cycles + 1;
      end
      held <= held + int'(meas_valid && meas_ready) - int'(rd_en);
    end
  end

  // --------------------------------------------------------------------------
  // Slow reader
  // --------------------------------------------------------------------------

  // Takes each frame, reads its slots in order with gaps, then holds the next
  // frame back for a solve time
  task automatic read_frames(input int gap_max, input int solve_min, input int solve_max);
    for (int frame = 0; frame < frames; frame++) begin
      read_frame = frame;
      while (!frame_ready) begin
        @(negedge clk);
      end
      if (frame_rows !== frame_strips) begin
        errors = errors + 1;
        $display("MISMATCH frame %0d: frame_rows %0d, expected %0d", frame, frame_rows, frame_strips);
      end
      repeat ($urandom_range(8)) @(negedge clk);

      frame_taken = 1'b1;
      @(negedge clk);
      frame_taken = 1'b0;

      for (int slot = 0; slot < 256 * int'(frame_strips); slot++) begin
        rd_en   = 1'b1;
        rd_slot = 13'(slot);
        @(negedge clk);
        rd_en = 1'b0;
        repeat ($urandom_range(gap_max)) @(negedge clk);
      end

      repeat ($urandom_range(solve_max, solve_min)) @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int start_cycle;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog against a hung handshake
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $fatal(1, "sse_store_tb hung at cycle %0d", cycle);
    end
  end

  task automatic run_case(input int strips, input int count, input int gap_max,
                          input int solve_min, input int solve_max);
    int checked_before;
    int stalled_before;
    int collisions_before;

    rst          = 1'b1;
    frame_strips = 6'(strips);
    frames       = count;
    frame_taken  = 1'b0;
    rd_en        = 1'b0;
    rd_slot      = '0;
    repeat (3) @(negedge clk);
    rst               = 1'b0;
    checked_before    = reads_checked;
    stalled_before    = stalled;
    collisions_before = collisions;
    start_cycle       = cycle;

    fork
      read_frames(gap_max, solve_min, solve_max);
      begin
        while (cycle - start_cycle < TIMEOUT) @(negedge clk);
      end
    join_any
    disable fork;
    repeat (4) @(negedge clk);

    if (reads_checked - checked_before != 256 * strips * count) begin
      errors = errors + 1;
      $display("MISMATCH %0d strips: %0d reads checked, expected %0d", strips,
               reads_checked - checked_before, 256 * strips * count);
    end
    if (write_frame != count || meas_valid) begin
      errors = errors + 1;
      $display("MISMATCH %0d strips: writer stopped in frame %0d", strips, write_frame);
    end
    if (unwritten.size() != 0) begin
      errors = errors + 1;
      $display("MISMATCH %0d strips: %0d accepted measurements never written", strips, unwritten.size());
    end
    if (stalled - stalled_before == 0) begin
      errors = errors + 1;
      $display("MISMATCH %0d strips: the interlock never stalled the writer", strips);
    end
    $display("FIGURE strips %0d frames %0d cycles %0d writer_stall_cycles %0d read_wins %0d", strips,
             count, cycle - start_cycle, stalled - stalled_before, collisions - collisions_before);
  endtask

  initial begin
    errors        = 0;
    reads_checked = 0;
    stalled       = 0;
    collisions    = 0;
    cycle         = 0;
    read_pending  = '0;
    read_frame    = 0;
    busy_errors   = 0;
    idle_cycles   = 0;
    macro_writes  = 0;
    stray_writes  = 0;

    run_case(1, 8, 6, 200, 3000);
    run_case(10, 3, 3, 100, 2000);
    run_case(32, 2, 0, 0, 50);

    if (collisions == 0) begin
      errors = errors + 1;
      $display("MISMATCH no read and write met on one macro");
    end
    $display("FIGURE busy_idle_cycles %0d", idle_cycles);
    $display("FIGURE macro_writes %0d stray_writes %0d", macro_writes, stray_writes);
    if (macro_writes != reads_checked) begin
      errors = errors + 1;
      $display("MISMATCH %0d macro writes for %0d slots read", macro_writes, reads_checked);
    end
    if (idle_cycles == 0) begin
      errors = errors + 1;
      $display("MISMATCH busy never fell");
    end

    $display("sse_store_tb: %0d reads checked, %0d mismatches", reads_checked, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "sse_store_tb failed");
    end
    $finish;
  end

endmodule
