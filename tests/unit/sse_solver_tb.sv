// ----------------------------------------------------------------------------
// sse_solver_tb.sv : solver unit testbench against the model's vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sse_solver_tb;

  localparam int FRAMES       = 7;
  localparam int KERNELS      = 3;
  localparam int LOCK_CYCLES  = 40;
  localparam int FIELDS       = 9;
  localparam int FRAME_BUDGET = 32 * 2048;
  localparam int HOLD_MARGIN  = 1000;
  localparam int TIMEOUT      = 400000;

  // Frame table fields
  localparam int F_ROWS       = 0;
  localparam int F_ITERATIONS = 1;
  localparam int F_FORWARD    = 2;
  localparam int F_NORMAL     = 3;
  localparam int F_THRESHOLD  = 4;
  localparam int F_KERNEL     = 5;
  localparam int F_EXPONENT   = 6;
  localparam int F_CYCLES     = 7;
  localparam int F_X_ACCESS   = 8;

  logic         clk = 1'b0;
  logic         rst;
  logic         frame_ready;
  logic [5:0]   frame_rows;
  logic         frame_taken;
  logic         rd_en;
  logic [12:0]  rd_slot;
  logic [38:0]  rd_data;
  logic         kernel_we;
  logic [7:0]   kernel_line;
  logic [255:0] kernel_data;
  logic         kernel_idle;
  logic         kernel_lock;
  logic [7:0]   iterations;
  logic [4:0]   forward_taps;
  logic [4:0]   normal_taps;
  logic [18:0]  mag_threshold;
  logic         map_valid;
  logic [5:0]   map_rows;
  logic         map_sent;
  logic         x_rd_en;
  logic [6:0]   x_rd_addr;
  logic [63:0]  x_rd_data;
  logic [7:0]   x_exponent;
  logic         frame_done;
  logic         busy;

  always #0.5 clk = ~clk;

  sse_solver u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .frame_ready   (frame_ready),
    .frame_rows    (frame_rows),
    .frame_taken   (frame_taken),
    .rd_en         (rd_en),
    .rd_slot       (rd_slot),
    .rd_data       (rd_data),
    .kernel_we     (kernel_we),
    .kernel_line   (kernel_line),
    .kernel_data   (kernel_data),
    .kernel_idle   (kernel_idle),
    .kernel_lock   (kernel_lock),
    .iterations    (iterations),
    .forward_taps  (forward_taps),
    .normal_taps   (normal_taps),
    .mag_threshold (mag_threshold),
    .map_valid     (map_valid),
    .map_rows      (map_rows),
    .map_sent      (map_sent),
    .x_rd_en       (x_rd_en),
    .x_rd_addr     (x_rd_addr),
    .x_rd_data     (x_rd_data),
    .x_exponent    (x_exponent),
    .frame_done    (frame_done),
    .busy          (busy)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  string        cases;
  logic [31:0]  frame_table [0:FRAMES*FIELDS-1];
  logic [255:0] kernels     [0:KERNELS-1][0:255];
  logic [38:0]  meas        [0:8191];
  logic [63:0]  x_expect    [0:FRAMES-1][0:127];
  logic [63:0]  x_check     [0:127];
  logic [255:0] kernel_file [0:255];
  logic [63:0]  x_file      [0:127];
  int           errors;
  int           loaded_kernel;

  function automatic int field(input int frame, input int index);
    return int'(frame_table[frame*FIELDS + index]);
  endfunction

  // --------------------------------------------------------------------------
  // Measurement store: read data two cycles after rd_en, slot order checked
  // --------------------------------------------------------------------------

  logic [38:0] store_stage;
  logic        store_valid;
  int          next_slot;
  int          slots_read;

  // Junk outside the read data cycle, as the macro gives with ce low
  always @(posedge clk) begin
    store_stage <= meas[rd_slot];
    store_valid <= rd_en;
    rd_data     <= store_valid ? store_stage : 39'({$urandom, $urandom});
    if (rd_en) begin
      if (int'(rd_slot) != next_slot) begin
        $display("ERROR slot order: read %0d, expected %0d", rd_slot, next_slot);
        errors++;
      end
      next_slot  <= next_slot + 1;
      slots_read <= slots_read + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring write slot
  // --------------------------------------------------------------------------

  // The ring write takes the vector port ahead of a gather read, so a gather
  // read in the same cycle would be lost
  always @(posedge clk) begin
    if (u_dut.ring_write && u_dut.addr_valid) begin
      $display("ERROR ring write and gather read in one cycle at %0t", $time);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Map reader: data two cycles after x_rd_en, compared with x_check
  // --------------------------------------------------------------------------

  logic       read_valid [1:2];
  logic [6:0] read_addr  [1:2];
  int         words_checked;

  always @(posedge clk) begin
    read_valid[1] <= x_rd_en;
    read_addr[1]  <= x_rd_addr;
    read_valid[2] <= read_valid[1];
    read_addr[2]  <= read_addr[1];
    if (read_valid[2]) begin
      words_checked <= words_checked + 1;
      if (x_rd_data !== x_check[read_addr[2]]) begin
        $display("ERROR x word %0d: got %016h, expected %016h", read_addr[2], x_rd_data,
                 x_check[read_addr[2]]);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle stamps
  // --------------------------------------------------------------------------

  int   cycle;
  int   taken_cycle;
  int   done_cycle;
  int   release_cycle;
  logic map_seen;

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    map_seen <= map_valid;
    if (map_seen && !map_valid) begin
      release_cycle <= cycle;
    end
    if (frame_taken) begin
      taken_cycle <= cycle;
    end
    if (frame_done) begin
      done_cycle <= cycle;
    end
    if (cycle > TIMEOUT) begin
      $fatal(1, "FAIL timeout at cycle %0d", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic load_kernel(input int k);
    loaded_kernel = k;
    if (!kernel_idle) begin
      $display("ERROR kernel_idle low before a kernel load");
      errors++;
    end
    for (int line = 0; line < 256; line++) begin
      @(negedge clk);
      kernel_we    = 1'b1;
      kernel_line  = 8'(line);
      kernel_data  = kernels[k][line];
    end
    @(negedge clk);
    kernel_we  = 1'b0;
  endtask

  task automatic start_frame(input int n);
    string name;
    name = $sformatf("%sframe_%0d_meas.hex", cases, n);
    $readmemh(name, meas);
    next_slot     = 0;
    slots_read    = 0;
    frame_rows     = 6'(field(n, F_ROWS));
    iterations     = 8'(field(n, F_ITERATIONS));
    forward_taps   = 5'(field(n, F_FORWARD));
    normal_taps    = 5'(field(n, F_NORMAL));
    mag_threshold  = 19'(field(n, F_THRESHOLD));
    @(negedge clk);
    frame_ready  = 1'b1;
    do @(negedge clk); while (!frame_taken);
    frame_ready  = 1'b0;

    // The cycle stamp of frame_taken lands one edge later
    @(negedge clk);
  endtask

  task automatic read_map(input int rows);
    for (int w = 0; w < 4 * rows; w++) begin
      @(negedge clk);
      x_rd_en    = 1'b1;
      x_rd_addr  = 7'(w);
    end
    @(negedge clk);
    x_rd_en  = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic send_map;
    @(negedge clk);
    map_sent  = 1'b1;
    @(negedge clk);
    map_sent  = 1'b0;
  endtask

  task automatic expect_map(input int n);
    for (int w = 0; w < 128; w++) begin
      x_check[w] = x_expect[n][w];
    end
  endtask

  task automatic check_solve(input int n, input int expected_cycles);
    int measured;
    measured = done_cycle - taken_cycle;
    $display("frame %0d: rows %0d cycles %0d (model %0d), exponent %0d",
             n, field(n, F_ROWS), measured, expected_cycles, $signed(x_exponent));
    if (measured != expected_cycles) begin
      $display("ERROR frame %0d cycles %0d, expected %0d", n, measured, expected_cycles);
      errors++;
    end
    if (slots_read != 256 * field(n, F_ROWS)) begin
      $display("ERROR frame %0d read %0d slots", n, slots_read);
      errors++;
    end
    if (x_exponent != 8'(field(n, F_EXPONENT))) begin
      $display("ERROR frame %0d exponent %0d, expected %0d", n, $signed(x_exponent),
               $signed(8'(field(n, F_EXPONENT))));
      errors++;
    end
    if (!map_valid || map_rows != 6'(field(n, F_ROWS)) || busy || !kernel_idle) begin
      $display("ERROR frame %0d map handshake after the solve", n);
      errors++;
    end
  endtask

  task automatic wait_done;
    do @(negedge clk); while (!frame_done);
    @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int stall;
    int checked;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_solver/";
    end
    $readmemh({cases, "frames.hex"}, frame_table);
    for (int k = 0; k < KERNELS; k++) begin
      $readmemh($sformatf("%skernel_%0d.hex", cases, k), kernel_file);
      for (int line = 0; line < 256; line++) begin
        kernels[k][line] = kernel_file[line];
      end
    end
    for (int n = 0; n < FRAMES; n++) begin
      $readmemh($sformatf("%sframe_%0d_x.hex", cases, n), x_file);
      for (int w = 0; w < 128; w++) begin
        x_expect[n][w] = x_file[w];
      end
    end
    if (frame_table[0] === 'x || kernels[0][0] === 'x) begin
      $fatal(1, "FAIL vectors not found under %s", cases);
    end

    errors        = 0;
    words_checked = 0;
    cycle         = 0;
    rst           = 1'b1;
    frame_ready   = 1'b0;
    frame_rows    = '0;
    kernel_we     = 1'b0;
    kernel_lock   = 1'b0;
    kernel_line   = '0;
    kernel_data   = '0;
    iterations    = '0;
    forward_taps  = '0;
    normal_taps   = '0;
    mag_threshold = '0;
    map_sent      = 1'b0;
    x_rd_en       = 1'b0;
    x_rd_addr     = '0;
    repeat (5) @(negedge clk);
    rst  = 1'b0;
    repeat (2) @(negedge clk);

    // Full-size frame at the default settings
    load_kernel(field(0, F_KERNEL));
    start_frame(0);
    wait_done();
    check_solve(0, field(0, F_CYCLES));
    if (done_cycle - taken_cycle > FRAME_BUDGET) begin
      $display("ERROR frame 0 solve of %0d cycles exceeds the frame time of %0d",
               done_cycle - taken_cycle, FRAME_BUDGET);
      errors++;
    end
    expect_map(0);
    read_map(field(0, F_ROWS));

    // Map 0 held in x across the start of the next solve
    load_kernel(field(1, F_KERNEL));
    start_frame(1);
    checked = words_checked;
    while (cycle < taken_cycle + field(1, F_X_ACCESS) + HOLD_MARGIN) begin
      read_map(field(0, F_ROWS));
      if (x_exponent != 8'(field(0, F_EXPONENT)) || !map_valid) begin
        $display("ERROR map 0 not held while map_sent is late");
        errors++;
      end
    end
    $display("map 0 re-read %0d words during the held solve", words_checked - checked);
    if (!busy) begin
      $display("ERROR frame 1 finished while map 0 was held");
      errors++;
    end
    send_map();
    wait_done();
    stall = release_cycle + 1 - (taken_cycle + field(1, F_X_ACCESS));
    check_solve(1, field(1, F_CYCLES) + (stall > 0 ? stall : 0));
    expect_map(1);
    read_map(field(1, F_ROWS));
    send_map();

    // Negative normal kernel: stop on curvature before any x update
    load_kernel(field(2, F_KERNEL));
    start_frame(2);
    wait_done();
    check_solve(2, field(2, F_CYCLES));
    expect_map(2);
    read_map(field(2, F_ROWS));
    send_map();

    // One row, every phase below the threshold: zero right-hand side
    load_kernel(field(3, F_KERNEL));
    start_frame(3);
    wait_done();
    check_solve(3, field(3, F_CYCLES));
    expect_map(3);
    read_map(field(3, F_ROWS));
    send_map();
    repeat (3) @(negedge clk);
    if (map_valid) begin
      $display("ERROR map_valid still high after map_sent");
      errors++;
    end

    // A waiting frame does not start under the kernel lock
    kernel_lock = 1'b1;
    frame_ready = 1'b1;
    load_kernel(field(4, F_KERNEL));
    repeat (LOCK_CYCLES) begin
      @(negedge clk);
      if (frame_taken || busy || !kernel_idle) begin
        $display("ERROR solve started under the kernel lock");
        errors++;
      end
    end
    frame_ready = 1'b0;
    kernel_lock = 1'b0;

    // Class lists on one, two and four rows
    for (int n = 4; n < FRAMES; n++) begin
      if (field(n, F_KERNEL) != loaded_kernel) begin
        load_kernel(field(n, F_KERNEL));
      end
      start_frame(n);
      wait_done();
      check_solve(n, field(n, F_CYCLES));
      expect_map(n);
      read_map(field(n, F_ROWS));
      send_map();
    end

    $display("x words checked: %0d", words_checked);
    if (errors != 0) begin
      $fatal(1, "FAIL sse_solver_tb: %0d errors", errors);
    end
    $display("PASS sse_solver_tb");
    $finish;
  end

endmodule
