// ----------------------------------------------------------------------------
// sse_ahb_tb.sv : host interface and crossing unit testbench
// ----------------------------------------------------------------------------

module sse_ahb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sse_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // Minimum reset lengths; plusargs shorten them to show what they cover
  int RST_N_CYCLES   = 17;
  int HRESETN_CYCLES = 5;
  localparam int WAIT_LIMIT     = 7;
  localparam int RELEASE_LIMIT  = 14;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE    = 16'h000C;
  localparam logic [15:0] ADDR_FRAME_STRIPS  = 16'h0010;
  localparam logic [15:0] ADDR_SOLVE         = 16'h0014;
  localparam logic [15:0] ADDR_MAG_THRESHOLD = 16'h0018;
  localparam logic [15:0] ADDR_FRAME_COUNT   = 16'h001C;
  localparam logic [15:0] ADDR_PAIR          = 16'h0040;
  localparam logic [15:0] ADDR_KERNEL        = 16'h4000;

  localparam logic [31:0] ID_VALUE    = {16'h55E0, 8'(LANES), 8'h01};
  localparam logic [31:0] SOLVE_RESET = {11'd0, 5'd30, 3'd0, 5'd9, 8'd8};

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam int OKAY   = 0;
  localparam int ERROR  = 1;
  localparam int EITHER = 2;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  int   seed    = 1;
  int   errors  = 0;

  initial begin
    forever begin
      #0.450ns clk = 1'b1;
      #0.451ns clk = 1'b0;
    end
  end

  // Fabric phase against the core clock is drawn from the seed
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rst_n_cycles=%d", RST_N_CYCLES)) begin
      RST_N_CYCLES = 17;
    end
    if (!$value$plusargs("hresetn_cycles=%d", HRESETN_CYCLES)) begin
      HRESETN_CYCLES = 5;
    end
    void'($urandom(seed));
    #(($urandom % 900) * 1ps);
    forever begin
      #1.25ns hclk = 1'b1;
      #1.25ns hclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                hsel      = 1'b0;
  logic                hwrite    = 1'b0;
  logic [15:0]         haddr     = 16'd0;
  logic [1:0]          htrans    = 2'b00;
  logic [2:0]          hsize     = SIZE_WORD;
  logic [31:0]         hwdata    = 32'd0;
  logic [31:0]         hrdata;
  logic                hreadyout;
  logic                hresp;
  logic                irq;

  logic                access_start;
  logic                access_write;
  logic                access_kernel;
  logic [4:0]          access_index;
  logic [25:0]         access_wdata;
  logic [7:0]          staged_line;
  logic [255:0]        staged_data;
  logic                access_ready;
  logic                access_done;
  logic                access_error;
  logic [31:0]         access_rdata;
  logic                core_in_reset;
  logic                core_irq;
  logic                kernel_granted;

  logic                units_busy   = 1'b0;
  logic                solver_busy  = 1'b0;
  logic                frame_done   = 1'b0;
  logic                stream_error = 1'b0;
  logic                map_sent     = 1'b0;
  logic                kernel_idle;
  logic                run;
  logic                kernel_lock;
  logic [5:0]          frame_strips;
  logic [7:0]          iterations;
  logic [4:0]          forward_taps;
  logic [4:0]          normal_taps;
  logic [18:0]         mag_threshold;
  logic [PAIRS*3-1:0]  pair_a;
  logic [PAIRS*3-1:0]  pair_b;
  logic [PAIRS*10-1:0] pair_scale;
  logic                kernel_we;
  logic [7:0]          kernel_line;
  logic [255:0]        kernel_data;

  sse_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  sse_ahb u_ahb (
    .clk            (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .hwrite         (hwrite),
    .hready         (hreadyout),
    .haddr          (haddr),
    .htrans         (htrans),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_kernel  (access_kernel),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .staged_line    (staged_line),
    .staged_data    (staged_data),
    .access_ready   (access_ready),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .core_in_reset  (core_in_reset),
    .core_irq       (core_irq),
    .kernel_granted (kernel_granted)
  );

  sse_cdc u_cdc (
    .fabric_clk     (hclk),
    .hresetn        (hresetn),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_kernel  (access_kernel),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .staged_line    (staged_line),
    .staged_data    (staged_data),
    .access_ready   (access_ready),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .core_in_reset  (core_in_reset),
    .core_irq       (core_irq),
    .kernel_granted (kernel_granted),
    .clk            (clk),
    .rst            (rst),
    .units_busy     (units_busy),
    .solver_busy    (solver_busy),
    .frame_done     (frame_done),
    .stream_error   (stream_error),
    .map_sent       (map_sent),
    .kernel_idle    (kernel_idle),
    .run            (run),
    .kernel_lock    (kernel_lock),
    .frame_strips   (frame_strips),
    .iterations     (iterations),
    .forward_taps   (forward_taps),
    .normal_taps    (normal_taps),
    .mag_threshold  (mag_threshold),
    .pair_a         (pair_a),
    .pair_b         (pair_b),
    .pair_scale     (pair_scale),
    .kernel_we      (kernel_we),
    .kernel_line    (kernel_line),
    .kernel_data    (kernel_data)
  );

  // --------------------------------------------------------------------------
  // Stream pin registers
  // --------------------------------------------------------------------------

  // The source offers a beat in every cycle and the banks are released as
  // soon as they fill; the output side holds a map ready throughout.
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         wr_valid;
  logic [255:0] wr_data;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [1:0]   wr_slot;
  logic [1:0]   bank_full;
  logic [4:0]   bank_strip0;
  logic [4:0]   bank_strip1;
  logic [1:0]   bank_frame_last;
  logic         writer_error;
  logic         writer_busy;

  sse_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .s_axis_tdata    ({8{32'h0BAD_CAFE}}),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (1'b0),
    .s_axis_tuser    (1'b0),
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
    .bank_release    (bank_full),
    .stream_error    (writer_error),
    .busy            (writer_busy)
  );

  logic        map_valid     = 1'b0;
  logic        stream_sent;
  logic        x_rd_en;
  logic [6:0]  x_rd_addr;
  logic [63:0] x_rd_data     = 64'd0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  sse_stream_out u_stream_out (
    .clk           (clk),
    .rst           (rst),
    .map_valid     (map_valid),
    .map_rows      (6'd32),
    .x_exponent    (8'd0),
    .map_sent      (stream_sent),
    .x_rd_en       (x_rd_en),
    .x_rd_addr     (x_rd_addr),
    .x_rd_data     (x_rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Beats taken at each pin, and beats the writer passed on a cycle later
  realtime last_core_edge;
  int      core_edges      = 0;
  int      in_beats        = 0;
  int      out_beats       = 0;
  int      written_beats   = 0;

  always @(posedge clk) begin
    last_core_edge = $realtime;
    core_edges++;
    in_beats      += int'(s_axis_tvalid & s_axis_tready);
    out_beats     += int'(m_axis_tvalid & m_axis_tready);
    written_beats += int'(wr_valid);
  end

  // The pin registers change only at a core edge
  always @(s_axis_tready or m_axis_tvalid) begin
    if ($realtime != last_core_edge && $realtime > 0) begin
      fail($sformatf("pin handshake changed between core edges: s_axis_tready %b, m_axis_tvalid %b",
                     s_axis_tready, m_axis_tvalid));
    end
  end

  // --------------------------------------------------------------------------
  // Stub solver
  // --------------------------------------------------------------------------

  // A solve starts as the solver's does: idle, a frame waiting, no kernel
  // write and no lock. A line reaches the kernel memory two cycles after
  // kernel_we, as through the solver's SRAM input registers.
  logic [255:0] kernel_memory [256];
  logic [255:0] kernel_expected [int];
  int           commits        = 0;
  int           frames_waiting = 0;
  int           solve_cycles   = 40;
  int           solve_left     = 0;
  int           starts         = 0;
  int           core_cycle     = 0;
  bit           armed          = 0;
  int           last_write_cycle;
  int           last_start_cycle;
  logic         write_stage    = 1'b0;
  logic [7:0]   line_stage;
  logic [255:0] data_stage;

  always @(posedge clk) begin
    core_cycle  <= core_cycle + 1;
    write_stage <= kernel_we;
    line_stage  <= kernel_line;
    data_stage  <= kernel_data;
    if (write_stage) begin
      kernel_memory[line_stage] <= data_stage;
      commits                   <= commits + 1;
      last_write_cycle          <= core_cycle;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      kernel_idle <= 1'b1;
      solve_left  <= 0;
    end else if (kernel_idle) begin
      if (frames_waiting > 0 && !kernel_we && !kernel_lock) begin
        kernel_idle    <= 1'b0;
        solve_left     <= solve_cycles;
        frames_waiting <= frames_waiting - 1;
        starts           <= starts + 1;
        last_start_cycle <= core_cycle;
        check_kernel_at_start();
      end
    end else begin
      if (kernel_we && armed) begin
        fail("kernel line written during a solve");
      end
      solve_left <= solve_left - 1;
      if (solve_left == 1) begin
        kernel_idle <= 1'b1;
      end
    end
  end

  // Every line answered OKAY is in the memory when a solve starts
  task automatic check_kernel_at_start();
    if (write_stage) begin
      fail("solve starts with a line write still in flight");
    end
    foreach (kernel_expected[line]) begin
      if (kernel_memory[line] !== kernel_expected[line]) begin
        fail($sformatf("solve starts without kernel line %0d answered OKAY", line));
      end
    end
  endtask

  // Bench inputs change 0.1 ns after an edge, never on it
  task automatic core_step();
    @(posedge clk);
    #0.1ns;
  endtask

  task automatic fabric_step();
    @(posedge hclk);
    #0.1ns;
  endtask

  task automatic core_pulse(input int which);
    core_step();
    case (which)
      0:       frame_done   = 1'b1;
      1:       stream_error = 1'b1;
      default: map_sent     = 1'b1;
    endcase
    core_step();
    frame_done   = 1'b0;
    stream_error = 1'b0;
    map_sent     = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s: got %h, expected %h", what, actual, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          response;
    logic        check_rdata;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t queue[$];
  int        last_waits;
  int        last_response;
  logic [31:0] last_rdata;
  int        waits_min = 1000;
  int        waits_max = 0;
  bit        aborted;

  function automatic void add(input logic [15:0] addr, input logic write, input logic [2:0] size,
                              input logic [31:0] wdata, input int response,
                              input logic check_rdata, input logic [31:0] rdata);
    transfer_t item;
    item.addr        = addr;
    item.write       = write;
    item.size        = size;
    item.wdata       = wdata;
    item.response    = response;
    item.check_rdata = check_rdata;
    item.rdata       = rdata;
    queue.push_back(item);
  endfunction

  // Runs the queue back to back, presenting the first address at once. The
  // caller stands just after a fabric edge, and a fabric reset abandons
  // whatever is in flight.
  task automatic execute();
    int   issue     = 0;
    int   presented = -1;
    int   data      = -1;
    int   waits     = 0;
    bit   first_error = 0;
    int   guard     = 0;
    logic ready;
    logic response;
    logic [31:0] rdata;

    aborted = 0;
    if (queue.size() > 0) begin
      presented = 0;
      issue     = 1;
      hsel      = 1'b1;
      haddr     = queue[0].addr;
      hwrite    = queue[0].write;
      hsize     = queue[0].size;
      htrans    = 2'b10;
    end
    ready    = hreadyout;
    response = hresp;
    rdata    = hrdata;

    // Each pass handles the edge just gone by, from the cycle sampled before it
    while (data >= 0 || presented >= 0) begin
      fabric_step();
      guard++;
      if (guard > 200) begin
        fail("transfer hangs");
        break;
      end
      if (!hresetn) begin
        aborted = 1;
        break;
      end

      // Data phase
      if (data >= 0) begin
        if (ready) begin
          last_waits    = waits;
          last_response = response ? ERROR : OKAY;
          last_rdata    = rdata;
          if (response && (!first_error || waits == 0)) begin
            fail($sformatf("ERROR at %h is not a two-cycle response", queue[data].addr));
          end
          if (queue[data].response != EITHER && last_response != queue[data].response) begin
            fail($sformatf("%s %h: response %0d, expected %0d", queue[data].write ? "write" : "read",
                           queue[data].addr, last_response, queue[data].response));
          end
          if (!response && queue[data].check_rdata) begin
            expect_equal($sformatf("read %h", queue[data].addr), rdata, queue[data].rdata);
          end
          if (!response && queue[data].write && queue[data].addr[15:13] == 3'b010) begin
            record_kernel_word(queue[data].addr, queue[data].wdata);
          end
          data = -1;
        end else begin
          waits++;
          if (response) begin
            first_error = 1;
          end else if (first_error) begin
            fail("ERROR response withdrawn");
          end
        end
      end

      // Address phase
      if (ready) begin
        if (presented >= 0) begin
          data        = presented;
          waits       = 0;
          first_error = 0;
          hwdata      = queue[data].wdata;
        end
        if (issue < queue.size()) begin
          presented = issue;
          issue++;
          haddr  = queue[presented].addr;
          hwrite = queue[presented].write;
          hsize  = queue[presented].size;
          htrans = 2'b10;
        end else begin
          presented = -1;
          htrans    = 2'b00;
        end
      end

      ready    = hreadyout;
      response = hresp;
      rdata    = hrdata;
    end

    htrans = 2'b00;
    queue.delete();
  endtask

  // Words answered OKAY, and the lines whose word 7 was answered OKAY
  logic [31:0] kernel_written [int];

  function automatic void record_kernel_word(input logic [15:0] addr, input logic [31:0] value);
    int           line;
    int           word;
    logic [255:0] whole;
    line = int'(addr[12:5]);
    word = int'(addr[4:2]);
    kernel_written[line * 8 + word] = value;
    if (word == 7) begin
      for (int w = 0; w < 8; w++) begin
        whole[32*w +: 32] = kernel_written[line * 8 + w];
      end
      kernel_expected[line] = whole;
    end
  endfunction

  task automatic write_word(input logic [15:0] addr, input logic [31:0] value, input int response);
    add(addr, 1'b1, SIZE_WORD, value, response, 1'b0, 32'd0);
    execute();
  endtask

  task automatic read_word(input logic [15:0] addr, input logic [31:0] value, input int response);
    add(addr, 1'b0, SIZE_WORD, 32'd0, response, 1'b1, value);
    execute();
  endtask

  task automatic idle_fabric(input int cycles);
    repeat (cycles) fabric_step();
  endtask

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  realtime release_time;

  task automatic core_reset(input int cycles);
    core_step();
    rst_n = 1'b0;
    repeat (cycles) core_step();
    rst_n        = 1'b1;
    release_time = $realtime;
  endtask

  // The reset moves 0.2 ns after an edge, so that the master sees at 0.1 ns
  // the value that the edge took. Returns in the cycle before the first edge
  // that samples the release, so that a transfer can start there.
  task automatic fabric_reset();
    @(posedge hclk);
    #0.2ns;
    hresetn = 1'b0;
    repeat (HRESETN_CYCLES) begin
      @(posedge hclk);
      #0.2ns;
    end
    hresetn = 1'b1;
  endtask

  // Polls a core register until it answers OKAY; returns the fabric cycles
  // from the release of rst_n to the end of that answer
  task automatic wait_core_ready(output int cycles);
    int count = 0;
    fabric_step();
    do begin
      add(ADDR_CTRL, 1'b0, SIZE_WORD, 32'd0, EITHER, 1'b0, 32'd0);
      execute();
      count++;
    end while (last_response == ERROR && count < 100);
    if (last_response == ERROR) begin
      fail("core registers never become reachable");
    end
    cycles = int'(($realtime - release_time) / 2.5ns);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic check_reset_values();
    read_word(ADDR_ID,            ID_VALUE,    OKAY);
    read_word(ADDR_CTRL,          32'd0,       OKAY);
    read_word(ADDR_STATUS,        32'd0,       OKAY);
    read_word(ADDR_IRQ_ENABLE,    32'd0,       OKAY);
    read_word(ADDR_FRAME_STRIPS,  32'd32,      OKAY);
    read_word(ADDR_SOLVE,         SOLVE_RESET, OKAY);
    read_word(ADDR_MAG_THRESHOLD, 32'd0,       OKAY);
    read_word(ADDR_FRAME_COUNT,   32'd0,       OKAY);
    read_word(ADDR_PAIR + 16'd0,  {6'd0, 10'd256, 9'd0, 3'd1, 1'b0, 3'd0}, OKAY);
    read_word(ADDR_PAIR + 16'd28, {6'd0, 10'd512, 9'd0, 3'd2, 1'b0, 3'd0}, OKAY);
    read_word(ADDR_PAIR + 16'd52, {6'd0, 10'd384, 9'd0, 3'd3, 1'b0, 3'd0}, OKAY);
    read_word(ADDR_PAIR + 16'd60, {6'd0, 10'd256, 9'd0, 3'd5, 1'b0, 3'd2}, OKAY);
    expect_equal("run port",          32'(run),           32'd0);
    expect_equal("kernel_lock port",  32'(kernel_lock),   32'd0);
    expect_equal("frame_strips port", 32'(frame_strips),  32'd32);
    expect_equal("iterations port",   32'(iterations),    32'd8);
    expect_equal("forward_taps port", 32'(forward_taps),  32'd9);
    expect_equal("normal_taps port",  32'(normal_taps),   32'd30);
    expect_equal("irq",               32'(irq),           32'd0);
  endtask

  task automatic test_registers();
    logic [31:0] value;

    // Read and write back
    write_word(ADDR_CTRL, 32'hFFFF_FFFF, OKAY);
    read_word(ADDR_CTRL, 32'd3, OKAY);
    expect_equal("run after write", 32'(run), 32'd1);
    expect_equal("kernel_lock after write", 32'(kernel_lock), 32'd1);
    read_word(ADDR_STATUS, 32'h11, OKAY);
    write_word(ADDR_CTRL, 32'd0, OKAY);
    read_word(ADDR_STATUS, 32'd0, OKAY);
    write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    read_word(ADDR_IRQ_ENABLE, 32'd6, OKAY);
    write_word(ADDR_IRQ_ENABLE, 32'd0, OKAY);
    write_word(ADDR_FRAME_STRIPS, 32'd1, OKAY);
    read_word(ADDR_FRAME_STRIPS, 32'd1, OKAY);
    expect_equal("frame_strips port", 32'(frame_strips), 32'd1);
    write_word(ADDR_SOLVE, {11'd0, 5'd1, 3'd7, 5'd25, 8'd200}, OKAY);
    read_word(ADDR_SOLVE, {11'd0, 5'd1, 3'd0, 5'd25, 8'd200}, OKAY);
    expect_equal("iterations port",   32'(iterations),   32'd200);
    expect_equal("forward_taps port", 32'(forward_taps), 32'd25);
    expect_equal("normal_taps port",  32'(normal_taps),  32'd1);
    write_word(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, OKAY);
    read_word(ADDR_MAG_THRESHOLD, 32'h0007_FFFF, OKAY);
    expect_equal("mag_threshold port", 32'(mag_threshold), 32'h0007_FFFF);
    for (int j = 0; j < PAIRS; j++) begin
      value = {6'd0, 10'(j * 37 + 5), 9'd0, 3'(j + 3), 1'b0, 3'(j * 5)};
      write_word(ADDR_PAIR + 16'(4 * j), value | 32'hFC00_FF88, OKAY);
    end
    for (int j = 0; j < PAIRS; j++) begin
      value = {6'd0, 10'(j * 37 + 5), 9'd0, 3'(j + 3), 1'b0, 3'(j * 5)};
      read_word(ADDR_PAIR + 16'(4 * j), value, OKAY);
      expect_equal("pair_a port",     32'(pair_a[3*j +: 3]),       32'(value[2:0]));
      expect_equal("pair_b port",     32'(pair_b[3*j +: 3]),       32'(value[6:4]));
      expect_equal("pair_scale port", 32'(pair_scale[10*j +: 10]), 32'(value[25:16]));
    end

    // Read-only registers ignore writes
    write_word(ADDR_ID, 32'h1234_5678, OKAY);
    read_word(ADDR_ID, ID_VALUE, OKAY);
    write_word(ADDR_FRAME_COUNT, 32'h1234_5678, OKAY);
    read_word(ADDR_FRAME_COUNT, 32'd0, OKAY);

    // Unmapped addresses
    read_word(16'h0020, 32'd0, OKAY);
    read_word(16'h0080, 32'd0, OKAY);
    read_word(16'h3FFC, 32'd0, OKAY);
    read_word(16'h6000, 32'd0, OKAY);
    read_word(16'hFFFC, 32'd0, OKAY);
    write_word(16'h0024, 32'hFFFF_FFFF, OKAY);
    write_word(16'h8000, 32'hFFFF_FFFF, OKAY);
    add(16'h0021, 1'b1, SIZE_BYTE, 32'hFFFF_FFFF, OKAY, 1'b0, 32'd0);
    execute();

    // Sub-word and misaligned register accesses
    add(ADDR_CTRL, 1'b1, SIZE_BYTE, 32'd1, ERROR, 1'b0, 32'd0);
    add(ADDR_CTRL, 1'b0, SIZE_HALF, 32'd0, ERROR, 1'b0, 32'd0);
    add(ADDR_ID,   1'b0, SIZE_BYTE, 32'd0, ERROR, 1'b0, 32'd0);
    add(16'h0006,  1'b1, SIZE_WORD, 32'd1, ERROR, 1'b0, 32'd0);
    execute();
    read_word(ADDR_CTRL, 32'd0, OKAY);

    // Out-of-range values are refused
    write_word(ADDR_FRAME_STRIPS, 32'd0,  ERROR);
    write_word(ADDR_FRAME_STRIPS, 32'd33, ERROR);
    write_word(ADDR_FRAME_STRIPS, 32'd63, ERROR);
    read_word(ADDR_FRAME_STRIPS, 32'd1, OKAY);
    write_word(ADDR_FRAME_STRIPS, 32'd32, OKAY);
    write_word(ADDR_SOLVE, {11'd0, 5'd31, 3'd0, 5'd26, 8'd9}, ERROR);
    write_word(ADDR_SOLVE, {11'd0, 5'd25, 3'd0, 5'd0,  8'd6}, ERROR);
    write_word(ADDR_SOLVE, {11'd0, 5'd0,  3'd0, 5'd9,  8'd6}, ERROR);
    write_word(ADDR_SOLVE, {11'd0, 5'd25, 3'd0, 5'd26, 8'd6}, ERROR);
    read_word(ADDR_SOLVE, {11'd0, 5'd1, 3'd0, 5'd25, 8'd200}, OKAY);
    write_word(ADDR_SOLVE, {11'd0, 5'd31, 3'd0, 5'd25, 8'd7}, OKAY);
    read_word(ADDR_SOLVE, {11'd0, 5'd31, 3'd0, 5'd25, 8'd7}, OKAY);
    expect_equal("normal_taps port",  32'(normal_taps),  32'd31);
    write_word(ADDR_SOLVE, SOLVE_RESET, OKAY);
  endtask

  task automatic test_busy();
    // Each source of busy refuses configuration but not control
    for (int source = 0; source < 3; source++) begin
      case (source)
        0: write_word(ADDR_CTRL, 32'd1, OKAY);
        1: units_busy = 1'b1;
        default: solver_busy = 1'b1;
      endcase
      read_word(ADDR_STATUS, source == 2 ? 32'd9 : 32'd1, OKAY);
      write_word(ADDR_FRAME_STRIPS,  32'd5,          ERROR);
      write_word(ADDR_SOLVE,         {11'd0, 5'd3, 3'd0, 5'd3, 8'd3}, ERROR);
      write_word(ADDR_MAG_THRESHOLD, 32'd77,         ERROR);
      write_word(ADDR_PAIR + 16'd8,  32'h0100_0077,  ERROR);
      write_word(ADDR_IRQ_ENABLE,    32'd2,          OKAY);
      write_word(ADDR_STATUS,        32'd6,          OKAY);
      read_word(ADDR_FRAME_STRIPS,  32'd32, OKAY);
      read_word(ADDR_SOLVE,         SOLVE_RESET, OKAY);
      read_word(ADDR_MAG_THRESHOLD, 32'h0007_FFFF, OKAY);
      write_word(ADDR_CTRL, 32'd0, OKAY);
      units_busy  = 1'b0;
      solver_busy = 1'b0;
      read_word(ADDR_STATUS, 32'd0, OKAY);
    end
    write_word(ADDR_MAG_THRESHOLD, 32'd77, OKAY);
    read_word(ADDR_MAG_THRESHOLD, 32'd77, OKAY);
    write_word(ADDR_IRQ_ENABLE, 32'd0, OKAY);
  endtask

  task automatic test_status();
    // Sticky bits without interrupt
    core_pulse(0);
    read_word(ADDR_STATUS, 32'd2, OKAY);
    idle_fabric(8);
    expect_equal("irq while disabled", 32'(irq), 32'd0);
    core_pulse(1);
    read_word(ADDR_STATUS, 32'd6, OKAY);
    write_word(ADDR_STATUS, 32'd2, OKAY);
    read_word(ADDR_STATUS, 32'd4, OKAY);
    write_word(ADDR_STATUS, 32'd4, OKAY);
    read_word(ADDR_STATUS, 32'd0, OKAY);

    // Interrupt per enabled bit
    write_word(ADDR_IRQ_ENABLE, 32'd2, OKAY);
    core_pulse(1);
    idle_fabric(8);
    expect_equal("irq on a disabled bit", 32'(irq), 32'd0);
    core_pulse(0);
    idle_fabric(8);
    expect_equal("irq on frame_done", 32'(irq), 32'd1);
    write_word(ADDR_STATUS, 32'd2, OKAY);
    idle_fabric(8);
    expect_equal("irq after clear", 32'(irq), 32'd0);
    write_word(ADDR_IRQ_ENABLE, 32'd4, OKAY);
    idle_fabric(8);
    expect_equal("irq on stream_error", 32'(irq), 32'd1);
    write_word(ADDR_IRQ_ENABLE, 32'd0, OKAY);
    idle_fabric(8);
    expect_equal("irq when disabled", 32'(irq), 32'd0);
    write_word(ADDR_STATUS, 32'd4, OKAY);

    // Frame counter
    for (int n = 0; n < 5; n++) begin
      core_pulse(2);
    end
    read_word(ADDR_FRAME_COUNT, 32'd5, OKAY);
  endtask

  task automatic test_wait_states();
    // Core-side reads at drifting phases
    for (int n = 0; n < 40; n++) begin
      idle_fabric(n % 3);
      read_word(ADDR_MAG_THRESHOLD, 32'd77, OKAY);
      if (last_waits < waits_min) waits_min = last_waits;
      if (last_waits > waits_max) waits_max = last_waits;
    end
    $display("core-side read wait states: %0d to %0d", waits_min, waits_max);
    if (waits_max > WAIT_LIMIT) begin
      fail("core-side access takes too long");
    end

    // Core-side reads back to back
    begin
      realtime start;
      start = $realtime;
      for (int n = 0; n < 10; n++) begin
        add(ADDR_MAG_THRESHOLD, 1'b0, SIZE_WORD, 32'd0, OKAY, 1'b1, 32'd77);
      end
      execute();
      $display("ten back-to-back core-side reads: %0d fabric cycles", int'(($realtime - start) / 2.5ns));
    end

    // Mixed, pipelined
    add(ADDR_ID,            1'b0, SIZE_WORD, 32'd0,  OKAY, 1'b1, ID_VALUE);
    add(ADDR_MAG_THRESHOLD, 1'b1, SIZE_WORD, 32'd91, OKAY, 1'b0, 32'd0);
    add(ADDR_MAG_THRESHOLD, 1'b0, SIZE_WORD, 32'd0,  OKAY, 1'b1, 32'd91);
    add(ADDR_ID,            1'b0, SIZE_WORD, 32'd0,  OKAY, 1'b1, ID_VALUE);
    add(ADDR_FRAME_STRIPS,  1'b1, SIZE_WORD, 32'd0,  ERROR, 1'b0, 32'd0);
    add(ADDR_FRAME_STRIPS,  1'b0, SIZE_WORD, 32'd0,  OKAY, 1'b1, 32'd32);
    add(ADDR_KERNEL,        1'b0, SIZE_WORD, 32'd0,  ERROR, 1'b0, 32'd0);
    add(ADDR_ID,            1'b0, SIZE_WORD, 32'd0,  OKAY, 1'b1, ID_VALUE);
    execute();
  endtask

  // Kernel line helpers
  function automatic logic [31:0] kernel_word_value(input int line, input int word, input int salt);
    return 32'(line * 32'h0101_0101 + word * 32'h1000_0001 + salt * 32'h0003_0300);
  endfunction

  function automatic logic [15:0] kernel_address(input int line, input int word);
    return ADDR_KERNEL + 16'(line * 32 + word * 4);
  endfunction

  task automatic check_kernel_line(input int line, input int salt);
    for (int word = 0; word < 8; word++) begin
      expect_equal($sformatf("kernel line %0d word %0d", line, word),
                   kernel_memory[line][32*word +: 32], kernel_word_value(line, word, salt));
    end
  endtask

  task automatic test_kernel();
    int commits_before;

    lock_kernel(1'b0);

    // Whole lines, back to back
    for (int line = 0; line < 256; line += 51) begin
      for (int word = 0; word < 8; word++) begin
        add(kernel_address(line, word), 1'b1, SIZE_WORD, kernel_word_value(line, word, 1), OKAY, 1'b0, 32'd0);
      end
      execute();
      check_kernel_line(line, 1);
    end
    add(kernel_address(255, 0), 1'b1, SIZE_WORD, kernel_word_value(255, 0, 2), OKAY, 1'b0, 32'd0);
    for (int word = 6; word >= 1; word--) begin
      add(kernel_address(255, word), 1'b1, SIZE_WORD, kernel_word_value(255, word, 2), OKAY, 1'b0, 32'd0);
    end
    add(kernel_address(255, 7), 1'b1, SIZE_WORD, kernel_word_value(255, 7, 2), OKAY, 1'b0, 32'd0);
    execute();
    check_kernel_line(255, 2);
    commits_before = commits;

    // Partial line: nothing written, staging emptied
    for (int word = 0; word < 8; word++) begin
      if (word != 3) begin
        add(kernel_address(7, word), 1'b1, SIZE_WORD, kernel_word_value(7, word, 3), word == 7 ? ERROR : OKAY, 1'b0, 32'd0);
      end
    end
    execute();
    add(kernel_address(7, 3), 1'b1, SIZE_WORD, kernel_word_value(7, 3, 3), OKAY, 1'b0, 32'd0);
    add(kernel_address(7, 7), 1'b1, SIZE_WORD, kernel_word_value(7, 7, 3), ERROR, 1'b0, 32'd0);
    execute();
    write_word(kernel_address(9, 7), 32'd0, ERROR);

    // Byte and halfword writes, reads
    for (int kind = 0; kind < 3; kind++) begin
      for (int word = 0; word < 7; word++) begin
        add(kernel_address(8, word), 1'b1, SIZE_WORD, kernel_word_value(8, word, 4), OKAY, 1'b0, 32'd0);
      end
      case (kind)
        0: add(kernel_address(8, 2), 1'b1, SIZE_BYTE, 32'd0, ERROR, 1'b0, 32'd0);
        1: add(kernel_address(8, 2), 1'b1, SIZE_HALF, 32'd0, ERROR, 1'b0, 32'd0);
        default: add(kernel_address(8, 2), 1'b0, SIZE_WORD, 32'd0, ERROR, 1'b0, 32'd0);
      endcase
      add(kernel_address(8, 7), 1'b1, SIZE_WORD, kernel_word_value(8, 7, 4), ERROR, 1'b0, 32'd0);
      execute();
    end
    add(kernel_address(8, 7), 1'b1, SIZE_BYTE, 32'd0, ERROR, 1'b0, 32'd0);
    execute();

    // Words of two lines
    for (int word = 0; word < 7; word++) begin
      add(kernel_address(5, word), 1'b1, SIZE_WORD, kernel_word_value(5, word, 5), OKAY, 1'b0, 32'd0);
    end
    add(kernel_address(6, 7), 1'b1, SIZE_WORD, kernel_word_value(6, 7, 5), ERROR, 1'b0, 32'd0);
    execute();
    for (int word = 0; word < 4; word++) begin
      add(kernel_address(5, word), 1'b1, SIZE_WORD, kernel_word_value(5, word, 5), OKAY, 1'b0, 32'd0);
    end
    for (int word = 0; word < 8; word++) begin
      add(kernel_address(6, word), 1'b1, SIZE_WORD, kernel_word_value(6, word, 6), OKAY, 1'b0, 32'd0);
    end
    execute();
    expect_equal("commits after the refused lines", 32'(commits), 32'(commits_before + 1));
    check_kernel_line(6, 6);

    // Register traffic between staged words
    add(kernel_address(4, 0), 1'b1, SIZE_WORD, kernel_word_value(4, 0, 8), OKAY, 1'b0, 32'd0);
    add(ADDR_MAG_THRESHOLD,   1'b0, SIZE_WORD, 32'd0, OKAY, 1'b1, 32'd91);
    for (int word = 1; word < 8; word++) begin
      add(kernel_address(4, word), 1'b1, SIZE_WORD, kernel_word_value(4, word, 8), OKAY, 1'b0, 32'd0);
    end
    execute();
    check_kernel_line(4, 8);
    expect_equal("commits", 32'(commits), 32'(commits_before + 2));
    write_word(ADDR_CTRL, 32'd0, OKAY);
  endtask

  // Requests the kernel lock and polls until the grant shows in STATUS
  task automatic lock_kernel(input logic run_bit);
    int polls = 0;
    write_word(ADDR_CTRL, {30'd0, 1'b1, run_bit}, OKAY);
    do begin
      add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'd0, OKAY, 1'b0, 32'd0);
      execute();
      polls++;
      if (last_rdata[4] && !kernel_idle) begin
        fail("kernel lock granted during a solve");
      end
    end while (!last_rdata[4] && polls < 200);
    if (!last_rdata[4]) begin
      fail("kernel lock never granted");
    end
  endtask

  task automatic wait_solver_idle();
    int guard = 0;
    while ((frames_waiting > 0 || !kernel_idle) && guard < 5000) begin
      core_step();
      guard++;
    end
    if (guard == 5000) begin
      fail("stub solver never idle");
    end
  endtask

  task automatic test_kernel_lock();
    int commits_before;
    int starts_before;
    int guard;
    int early = 0;

    // Without the lock every kernel write is refused
    commits_before = commits;
    read_word(ADDR_STATUS, 32'd0, OKAY);
    for (int word = 0; word < 8; word++) begin
      add(kernel_address(10, word), 1'b1, SIZE_WORD, kernel_word_value(10, word, 12), ERROR, 1'b0, 32'd0);
    end
    execute();
    expect_equal("commits without the lock", 32'(commits), 32'(commits_before));

    // Lock requested during a solve: no grant until the solve ends
    solve_cycles   = 600;
    starts_before  = starts;
    frames_waiting = 1;
    repeat (4) core_step();
    expect_equal("solve started", 32'(starts), 32'(starts_before + 1));
    write_word(ADDR_CTRL, 32'd2, OKAY);
    read_word(ADDR_CTRL, 32'd2, OKAY);
    read_word(ADDR_STATUS, 32'd0, OKAY);
    write_word(kernel_address(10, 0), kernel_word_value(10, 0, 13), ERROR);
    lock_kernel(1'b0);
    expect_equal("solve ended before the grant", 32'(kernel_idle), 32'd1);
    solve_cycles = 40;

    // A frame arriving mid-load waits for the release
    starts_before = starts;
    for (int line = 64; line < 67; line++) begin
      for (int word = 0; word < 8; word++) begin
        add(kernel_address(line, word), 1'b1, SIZE_WORD, kernel_word_value(line, word, 14), OKAY, 1'b0, 32'd0);
      end
      execute();
      if (line == 64) begin
        frames_waiting = 1;
      end
    end
    read_word(ADDR_STATUS, 32'h10, OKAY);
    repeat (50) core_step();
    expect_equal("solves started while the lock is held", 32'(starts), 32'(starts_before));

    // Last line, release and a late word back to back: the line is written
    // before the solve starts, and the late word finds the grant gone
    for (int word = 0; word < 8; word++) begin
      add(kernel_address(67, word), 1'b1, SIZE_WORD, kernel_word_value(67, word, 14), OKAY, 1'b0, 32'd0);
    end
    add(ADDR_CTRL, 1'b1, SIZE_WORD, 32'd0, OKAY, 1'b0, 32'd0);
    add(kernel_address(68, 0), 1'b1, SIZE_WORD, 32'd0, ERROR, 1'b0, 32'd0);
    execute();
    guard = 0;
    while (starts == starts_before && guard < 100) begin
      core_step();
      guard++;
    end
    expect_equal("solves started after the release", 32'(starts), 32'(starts_before + 1));
    $display("last line written %0d core cycles before the solve starts", last_start_cycle - last_write_cycle);
    if (last_start_cycle - last_write_cycle < 1) begin
      fail("solve starts before the last line is written");
    end
    for (int line = 64; line < 68; line++) begin
      check_kernel_line(line, 14);
    end
    read_word(ADDR_STATUS, 32'd0, OKAY);
    wait_solver_idle();

    // Lock raced against a frame arriving at each core cycle
    for (int offset = 0; offset < 16; offset++) begin
      starts_before = starts;
      commits_before = commits;
      fork
        write_word(ADDR_CTRL, 32'd2, OKAY);
        begin
          repeat (offset) core_step();
          frames_waiting = 1;
        end
      join
      if (starts != starts_before) begin
        early++;
      end
      lock_kernel(1'b0);
      for (int word = 0; word < 8; word++) begin
        add(kernel_address(80 + offset, word), 1'b1, SIZE_WORD, kernel_word_value(80 + offset, word, 15), OKAY, 1'b0, 32'd0);
      end
      execute();
      check_kernel_line(80 + offset, 15);
      expect_equal("commits in the race", 32'(commits), 32'(commits_before + 1));
      write_word(ADDR_CTRL, 32'd0, OKAY);
      wait_solver_idle();
      expect_equal("solves in the race", 32'(starts), 32'(starts_before + 1));
    end
    $display("lock race: %0d of 16 frames started before the lock", early);
    if (early == 0 || early == 16) begin
      fail("lock race does not cover both outcomes");
    end

    // Staging is emptied when the grant goes
    lock_kernel(1'b0);
    for (int word = 0; word < 7; word++) begin
      add(kernel_address(11, word), 1'b1, SIZE_WORD, kernel_word_value(11, word, 16), OKAY, 1'b0, 32'd0);
    end
    execute();
    write_word(ADDR_CTRL, 32'd0, OKAY);
    lock_kernel(1'b0);
    write_word(kernel_address(11, 7), kernel_word_value(11, 7, 16), ERROR);

    // The lock and run share CTRL
    lock_kernel(1'b1);
    read_word(ADDR_STATUS, 32'h11, OKAY);
    expect_equal("run with the lock", 32'(run), 32'd1);
    write_word(ADDR_CTRL, 32'd1, OKAY);
    read_word(ADDR_STATUS, 32'h01, OKAY);
    write_word(ADDR_CTRL, 32'd0, OKAY);
  endtask

  // rst_n falls and rises in mid-cycle while both streams move
  task automatic test_pin_reset();
    realtime phase [3] = '{0.15ns, 0.45ns, 0.75ns};
    int      in_held;
    int      out_held;
    int      guard;
    int      first_valid;
    int      cycles;

    in_beats      = 0;
    out_beats     = 0;
    written_beats = 0;
    s_axis_tvalid = 1'b1;
    m_axis_tready = 1'b1;
    for (int n = 0; n < 3; n++) begin
      write_word(ADDR_CTRL, 32'd1, OKAY);
      map_valid = 1'b0;
      repeat (2) core_step();
      map_valid = 1'b1;
      guard = 0;
      while (!(s_axis_tready && m_axis_tvalid) && guard < 100) begin
        core_step();
        guard++;
      end
      repeat (3) core_step();

      // Fall: both pins hold for two edges and drop at the third
      #(phase[n] - 0.1ns);
      rst_n = 1'b0;
      #0.01ns;
      expect_equal("s_axis_tready as rst_n falls", 32'(s_axis_tready), 32'd1);
      expect_equal("m_axis_tvalid as rst_n falls", 32'(m_axis_tvalid), 32'd1);
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        core_step();
        expect_equal($sformatf("s_axis_tready after edge %0d of rst_n low", edge_count),
                     32'(s_axis_tready), 32'(edge_count < 3));
        expect_equal($sformatf("m_axis_tvalid after edge %0d of rst_n low", edge_count),
                     32'(m_axis_tvalid), 32'(edge_count < 3));
      end
      in_held  = in_beats;
      out_held = out_beats;
      repeat (RST_N_CYCLES - 3) core_step();

      // Rise: both pins stay low until the state behind them is out of reset
      #(phase[n] - 0.1ns);
      rst_n        = 1'b1;
      release_time = $realtime;
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        core_step();
        expect_equal($sformatf("s_axis_tready after edge %0d of rst_n high", edge_count),
                     32'(s_axis_tready), 32'd0);
        expect_equal($sformatf("m_axis_tvalid after edge %0d of rst_n high", edge_count),
                     32'(m_axis_tvalid), 32'd0);
      end
      first_valid = 4;
      while (!m_axis_tvalid && first_valid < 40) begin
        core_step();
        first_valid++;
      end
      expect_equal("beats taken at s_axis after the pins fell", 32'(in_beats), 32'(in_held));
      expect_equal("beats taken at m_axis before the state left reset", 32'(out_beats), 32'(out_held));
      expect_equal("beats taken against beats written", 32'(written_beats), 32'(in_beats));
      expect_equal("s_axis_tready before run", 32'(s_axis_tready), 32'd0);
      $display("rst_n %0.2f ns into a cycle: pins low from edge 3, m_axis_tvalid back at edge %0d after the release",
               phase[n] / 1ns, first_valid);
      wait_core_ready(cycles);
    end

    // A pulse seen at one edge only: rst lasts one cycle, and the pins stay
    // low through the cycle in which the state behind them clears
    write_word(ADDR_CTRL, 32'd1, OKAY);
    map_valid = 1'b0;
    repeat (2) core_step();
    map_valid = 1'b1;
    repeat (20) core_step();
    expect_equal("s_axis_tready before the pulse", 32'(s_axis_tready), 32'd1);
    expect_equal("m_axis_tvalid before the pulse", 32'(m_axis_tvalid), 32'd1);
    #0.2ns;
    rst_n = 1'b0;
    #0.901ns;
    rst_n = 1'b1;
    expect_equal("s_axis_tready after edge 1 of a one-edge pulse", 32'(s_axis_tready), 32'd1);
    expect_equal("m_axis_tvalid after edge 1 of a one-edge pulse", 32'(m_axis_tvalid), 32'd1);
    release_time = $realtime;
    core_step();
    expect_equal("s_axis_tready after edge 2 of a one-edge pulse", 32'(s_axis_tready), 32'd1);
    expect_equal("m_axis_tvalid after edge 2 of a one-edge pulse", 32'(m_axis_tvalid), 32'd1);
    in_held  = in_beats;
    out_held = out_beats;
    for (int edge_count = 3; edge_count <= 6; edge_count++) begin
      core_step();
      expect_equal($sformatf("s_axis_tready after edge %0d of a one-edge pulse", edge_count),
                   32'(s_axis_tready), 32'd0);
      expect_equal($sformatf("m_axis_tvalid after edge %0d of a one-edge pulse", edge_count),
                   32'(m_axis_tvalid), 32'd0);
    end
    expect_equal("beats taken at s_axis after a one-edge pulse", 32'(in_beats), 32'(in_held + 1));
    expect_equal("beats taken at m_axis after a one-edge pulse", 32'(out_beats), 32'(out_held + 1));
    repeat (4) core_step();
    expect_equal("beats taken against beats written", 32'(written_beats), 32'(in_beats));
    wait_core_ready(cycles);

    s_axis_tvalid = 1'b0;
    map_valid     = 1'b0;
    m_axis_tready = 1'b0;
    check_reset_values();
  endtask

  task automatic test_core_in_reset();
    int commits_before;
    int cycles;

    commits_before = commits;
    fork
      core_reset(80);
      begin
        repeat (4) core_step();
        fabric_step();
        read_word(ADDR_ID, ID_VALUE, OKAY);
        read_word(ADDR_CTRL, 32'd0, ERROR);
        write_word(ADDR_MAG_THRESHOLD, 32'd5, ERROR);
        write_word(kernel_address(1, 0), 32'd0, ERROR);
        read_word(16'h0080, 32'd0, OKAY);
      end
    join

    // First fabric cycle after the core reset ends
    fabric_step();
    read_word(ADDR_CTRL, 32'd0, ERROR);
    wait_core_ready(cycles);
    $display("first OKAY from a core register ends %0d fabric cycles after rst_n rises", cycles);
    if (cycles > RELEASE_LIMIT) begin
      fail("core registers come back late");
    end
    check_reset_values();
    expect_equal("commits during core reset", 32'(commits), 32'(commits_before));
  endtask

  // A core reset at every core cycle of a register write and a line commit
  task automatic test_core_reset_sweep();
    int cycles;
    int okay_count  = 0;
    int error_count = 0;
    int commits_before;

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        commits_before = commits;
        if (kind == 0) begin
          add(ADDR_MAG_THRESHOLD, 1'b1, SIZE_WORD, 32'd1000 + 32'(offset), EITHER, 1'b0, 32'd0);
        end else begin
          lock_kernel(1'b0);
          for (int word = 0; word < 8; word++) begin
            add(kernel_address(20 + offset, word), 1'b1, SIZE_WORD, kernel_word_value(20 + offset, word, 9),
                word == 7 ? EITHER : OKAY, 1'b0, 32'd0);
          end
        end
        fork
          execute();
          begin
            if (kind == 1) begin
              idle_fabric(8);
            end
            repeat (offset) core_step();
            core_reset(RST_N_CYCLES);
          end
        join
        if (last_response == OKAY) begin
          okay_count++;
        end else begin
          error_count++;
        end
        if (kind == 1 && last_response == OKAY) begin
          expect_equal("commit answered OKAY", 32'(commits), 32'(commits_before + 1));
          check_kernel_line(20 + offset, 9);
        end
        wait_core_ready(cycles);
        read_word(ADDR_MAG_THRESHOLD, 32'd0, OKAY);
        read_word(ADDR_FRAME_STRIPS, 32'd32, OKAY);
        write_word(ADDR_MAG_THRESHOLD, 32'd55, OKAY);
        read_word(ADDR_MAG_THRESHOLD, 32'd55, OKAY);
      end
    end
    $display("core reset sweep: %0d answered OKAY, %0d ERROR", okay_count, error_count);
    if (okay_count == 0 || error_count == 0) begin
      fail("core reset sweep does not cover both outcomes");
    end
  endtask

  // A fabric reset at every fabric cycle of a register write, then a read in
  // the first cycle after the release
  task automatic test_fabric_reset_sweep();
    logic [31:0] value;
    int written = 0;
    int landed  = 0;

    for (int offset = 0; offset < 12; offset++) begin
      value = 32'd2000 + 32'(offset);
      add(ADDR_MAG_THRESHOLD, 1'b1, SIZE_WORD, value, EITHER, 1'b0, 32'd0);
      fork
        execute();
        begin
          idle_fabric(offset);
          fabric_reset();
        end
      join

      // First cycle after the release: the write either landed or did not
      add(ADDR_MAG_THRESHOLD, 1'b0, SIZE_WORD, 32'd0, OKAY, 1'b0, 32'd0);
      execute();
      if (last_rdata != value && last_rdata != 32'd55 + 32'(written)) begin
        fail($sformatf("write cut by a fabric reset left %h", last_rdata));
      end
      if (last_rdata == value) begin
        landed++;
      end
      expect_equal("mag_threshold port", 32'(mag_threshold), last_rdata);
      write_word(ADDR_MAG_THRESHOLD, 32'd55 + 32'(offset + 1), OKAY);
      written = offset + 1;
      expect_equal("frame_strips kept", 32'(frame_strips), 32'd32);
    end

    $display("fabric reset sweep: %0d of 12 cut writes landed", landed);
    if (landed == 0 || landed == 12) begin
      fail("fabric reset sweep does not cover both outcomes");
    end

    // Configuration survives a fabric reset alone
    write_word(ADDR_CTRL, 32'd1, OKAY);
    write_word(ADDR_IRQ_ENABLE, 32'd2, OKAY);
    core_pulse(0);
    idle_fabric(8);
    expect_equal("irq before fabric reset", 32'(irq), 32'd1);
    fabric_reset();
    expect_equal("irq in fabric reset", 32'(irq), 32'd0);
    read_word(ADDR_STATUS, 32'd3, OKAY);
    expect_equal("irq after fabric reset", 32'(irq), 32'd1);
    expect_equal("run kept", 32'(run), 32'd1);
    write_word(ADDR_STATUS, 32'd2, OKAY);
    write_word(ADDR_IRQ_ENABLE, 32'd0, OKAY);
    write_word(ADDR_CTRL, 32'd0, OKAY);

    // Staging is emptied by a fabric reset; the lock survives it
    lock_kernel(1'b0);
    for (int word = 0; word < 7; word++) begin
      add(kernel_address(3, word), 1'b1, SIZE_WORD, kernel_word_value(3, word, 10), OKAY, 1'b0, 32'd0);
    end
    execute();
    fabric_reset();
    write_word(kernel_address(3, 7), kernel_word_value(3, 7, 10), ERROR);

    // Kernel word in the first cycle after the release
    fabric_reset();
    for (int word = 0; word < 8; word++) begin
      add(kernel_address(3, word), 1'b1, SIZE_WORD, kernel_word_value(3, word, 11), OKAY, 1'b0, 32'd0);
    end
    execute();
    check_kernel_line(3, 11);

    // ID in the first cycle after the release
    fabric_reset();
    read_word(ADDR_ID, ID_VALUE, OKAY);
    write_word(ADDR_CTRL, 32'd0, OKAY);
  endtask

  task automatic test_both_resets();
    int cycles;

    write_word(ADDR_MAG_THRESHOLD, 32'd66, OKAY);
    add(ADDR_MAG_THRESHOLD, 1'b0, SIZE_WORD, 32'd0, EITHER, 1'b0, 32'd0);
    fork
      execute();
      begin
        idle_fabric(2);
        fork
          core_reset(RST_N_CYCLES);
          fabric_reset();
        join
      end
    join
    wait_core_ready(cycles);
    check_reset_values();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #200us;
    fail("watchdog");
    $finish;
  end

  initial begin
    int cycles;

    // Power-up, both resets together
    fork
      core_reset(RST_N_CYCLES);
      fabric_reset();
    join
    wait_core_ready(cycles);
    check_reset_values();
    armed = 1;

    test_registers();
    test_busy();
    test_status();
    test_wait_states();
    test_kernel();
    test_kernel_lock();
    test_core_in_reset();
    test_core_reset_sweep();
    test_fabric_reset_sweep();
    test_both_resets();
    test_pin_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
