// ----------------------------------------------------------------------------
// sse_tb.sv : top-level self-checking testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sse_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CTRL          = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE    = 16'h000C;
  localparam logic [15:0] FRAME_STRIPS  = 16'h0010;
  localparam logic [15:0] SOLVE         = 16'h0014;
  localparam logic [15:0] MAG_THRESHOLD = 16'h0018;
  localparam logic [15:0] FRAME_COUNT   = 16'h001C;
  localparam logic [15:0] PAIR_BASE     = 16'h0040;
  localparam logic [15:0] KERNEL_BASE   = 16'h4000;

  localparam int RUN            = 0;
  localparam int KERNEL_LOCK    = 1;

  localparam int BUSY           = 0;
  localparam int FRAME_DONE     = 1;
  localparam int STREAM_ERROR   = 2;
  localparam int SOLVER_BUSY    = 3;
  localparam int KERNEL_GRANTED = 4;

  localparam int KERNEL_LINES   = 256;
  localparam int NORMAL_LINE    = 64;

  localparam logic [2:0] BYTE     = 3'b000;
  localparam logic [2:0] HALFWORD = 3'b001;
  localparam logic [2:0] WORD     = 3'b010;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real HCLK_HALF_NS      = 1.25;
  localparam real HCLK_OFFSET_NS    = 0.313;
  localparam real FABRIC_DRIVE_NS   = 0.3;
  localparam int  STRIP_BEATS       = 1024;
  localparam int  ITEM_CYCLES       = 16384;
  localparam int  ITEMS             = 256;

  // Minimum reset lengths: rst_n in core cycles with both clocks running,
  // hresetn in rising hclk edges that sample it low
  localparam int  RST_N_MIN_CYCLES   = 17;
  localparam int  HRESETN_MIN_CYCLES = 5;

  // Fabric cycles after which both domains have seen a reset edge
  localparam int  SETTLE_HCLK       = 8;
  localparam int  IRQ_HCLK          = 12;

  // Pin handshake registers around a core reset, in rising core edges: low
  // from the CLEAR-th edge after rst_n falls, and low until the OPEN-th edge
  // after rst_n rises. A simulation never shows the extra edge of a
  // metastable first sample.
  localparam int  HANDSHAKE_CLEAR_EDGES = 3;
  localparam int  HANDSHAKE_OPEN_EDGES  = 4;

  // An isolated frame's map must be out within this many strip intervals
  // (16,384/LANES cycles each) after its last beat: a full-size solve at
  // defaults plus the last strip's correlation
  localparam int  ISOLATED_STRIP_INTERVALS = 35;

  // STATUS reads (about 18 ns each) for a grant of the idle solver, or its fall
  localparam int  GRANT_POLLS = 2000;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real          period_ns;
  real          clk_high_ns;
  real          clk_low_ns;
  real          hclk_half_ns = HCLK_HALF_NS;
  bit           shift_clocking = 1'b0;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic         shift_clk0;
  logic         shift_clk1;
  logic         shift_clk2;
  logic         shift_clk3;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;

  logic         hsel;
  logic         hwrite;
  logic         hready;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;

  longint       cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.901;
    end
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      if (shift_clocking) begin
        @(hclk);
        clk = hclk;
      end else begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever begin
      #(hclk_half_ns) hclk = ~hclk;
    end
  end

  // In test mode hclk, clk and the shift clocks carry one clock, pulsed
  // aligned as in capture, so that the bench parts stay on the edges the core
  // and fabric use and every scan group of a netlist is clocked
  always @(hclk) begin
    if (shift_clocking) begin
      shift_clk0 = hclk;
      shift_clk1 = hclk;
      shift_clk2 = hclk;
      shift_clk3 = hclk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Scan idle
  initial begin
    shift_clk0 = 1'b0;
    shift_clk1 = 1'b0;
    shift_clk2 = 1'b0;
    shift_clk3 = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
  end

  // ==========================================================================
  // Design and bench parts
  // ==========================================================================

  sse dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .shift_clk0    (shift_clk0),
    .shift_clk1    (shift_clk1),
    .shift_clk2    (shift_clk2),
    .shift_clk3    (shift_clk3),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .hwrite        (hwrite),
    .hready        (hready),
    .haddr         (haddr),
    .htrans        (htrans),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq)
  );

  sse_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  sse_tb_source u_source (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser),
    .tready (s_axis_tready)
  );

  sse_tb_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tready (m_axis_tready)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string       test;
  int          errors;
  real         deadline_ns;
  logic [31:0] bench_state;
  int          lanes;
  bit          ctrl_run;
  bit          ctrl_lock;

  initial begin
    errors      = 0;
    deadline_ns = 1.0e6;
    lanes       = 0;
    ctrl_run    = 1'b0;
    ctrl_lock   = 1'b0;
    if (!$value$plusargs("seed=%d", bench_state)) begin
      bench_state = 32'h13579BDF;
    end
    if (bench_state == 0) begin
      bench_state = 32'h13579BDF;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR: %s (%0t)", message, $realtime);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    bench_state = bench_state ^ (bench_state << 13);
    bench_state = bench_state ^ (bench_state >> 17);
    bench_state = bench_state ^ (bench_state << 5);
    return bench_state % limit;
  endfunction

  task automatic finish_bench();
    int total;

    total = errors + u_sink.mismatches + u_sink.framing_errors + u_sink.protocol_errors + u_sink.extra_beats
          + u_ahb.hangs + u_ahb.protocol_errors;
    $display("run %s: %0d core cycles, %0d map beats checked, %0d errors", test, cycle, u_sink.checked, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog in simulated time; every run sets its own deadline
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run %s passed %0.0f ns", test, deadline_ns));
        finish_bench();
      end
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  bit      armed;
  int      hclk_edges_in_core_reset;
  bit      fabric_reset_sampled;
  realtime core_edge_time;

  bit      handshake_window;
  int      edges_after_fall;
  int      edges_after_rise;
  bit      ready_closed;
  bit      valid_closed;
  int      beats_after_fall;

  initial begin
    armed                    = 1'b0;
    hclk_edges_in_core_reset = 0;
    fabric_reset_sampled     = 1'b0;
    core_edge_time           = 0.0;
    handshake_window         = 1'b0;
    edges_after_fall         = 0;
    edges_after_rise         = 0;
    ready_closed             = 1'b0;
    valid_closed             = 1'b0;
    beats_after_fall         = 0;
  end

  // In test mode the bench drives clk and shift_clk0 from the same edges, so
  // clk marks the core's rising edges in both modes
  always @(posedge clk) begin
    core_edge_time = $realtime;
  end

  // Pin handshake registers change at rising core edges only, also when
  // rst_n falls between edges
  always @(s_axis_tready or m_axis_tvalid) begin
    if (armed && $realtime != core_edge_time) begin
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b changed away from a rising core edge", s_axis_tready,
                     m_axis_tvalid));
    end
  end

  always @(negedge rst_n) begin
    ctrl_run  = 1'b0;
    ctrl_lock = 1'b0;
    if (armed) begin
      handshake_window     = 1'b1;
      edges_after_fall     = 0;
      edges_after_rise     = 0;
      ready_closed         = 1'b0;
      valid_closed         = 1'b0;
      beats_after_fall     = 0;
    end
  end

  // From rst_n falling until the core is out of reset: both pin registers
  // clear within the bound, and once low neither rises before the end.
  // Values sampled at an edge are those the previous edge left.
  always @(posedge clk) begin
    if (handshake_window) begin
      edges_after_fall++;
      if (s_axis_tready === 1'b1 && s_axis_tvalid === 1'b1) begin
        beats_after_fall++;
      end

      if (s_axis_tready !== 1'b0 && ready_closed) begin
        fail($sformatf("s_axis_tready %b again after it fell in the core reset (beat accepted: %b)", s_axis_tready,
                       s_axis_tvalid));
      end else if (s_axis_tready !== 1'b0 && edges_after_fall > HANDSHAKE_CLEAR_EDGES) begin
        fail($sformatf("s_axis_tready %b at core edge %0d after rst_n fell", s_axis_tready, edges_after_fall));
      end
      if (m_axis_tvalid !== 1'b0 && valid_closed) begin
        fail($sformatf("m_axis_tvalid %b again after it fell in the core reset", m_axis_tvalid));
      end else if (m_axis_tvalid !== 1'b0 && edges_after_fall > HANDSHAKE_CLEAR_EDGES) begin
        fail($sformatf("m_axis_tvalid %b at core edge %0d after rst_n fell", m_axis_tvalid, edges_after_fall));
      end
      ready_closed |= s_axis_tready === 1'b0;
      valid_closed |= m_axis_tvalid === 1'b0;

      if (rst_n) begin
        edges_after_rise++;
        if (edges_after_rise > HANDSHAKE_OPEN_EDGES) begin
          handshake_window = 1'b0;
        end
      end
    end
  end

  // Fabric reset: idle response, low irq
  always @(posedge hclk) begin
    if (armed && fabric_reset_sampled) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hresetn: hreadyout %b hresp %b in the cycle after reset", hreadyout, hresp));
      end
      if (irq !== 1'b0) begin
        fail("irq high during hresetn");
      end
    end
    if (armed && hclk_edges_in_core_reset > IRQ_HCLK && irq !== 1'b0) begin
      fail("irq high during a core reset");
    end

    fabric_reset_sampled = !hresetn;
    hclk_edges_in_core_reset = rst_n ? 0 : hclk_edges_in_core_reset + 1;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic error;
    u_ahb.write(addr, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write %h to %h answered ERROR", data, addr));
    end
  endtask

  task automatic reg_write_expect(input logic [15:0] addr, input logic [31:0] data, input logic expected_error,
                                  input string label);
    logic error;
    u_ahb.write(addr, data, error);
    if (error !== expected_error) begin
      fail($sformatf("%s: write %h to %h answered %s", label, data, addr, string'(error ? "ERROR" : "OKAY")));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    u_ahb.read(addr, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h answered ERROR", addr));
    end
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                           input string label);
    logic [31:0] data;
    logic        error;
    u_ahb.read(addr, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read of %h answered ERROR", label, addr));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", label, addr, data, expected, mask));
    end
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(ID, id);
    lanes = int'(id[15:8]);
    if (id[31:16] !== 16'h55E0 || id[7:0] !== 8'h01 || lanes < 3 || lanes > 10) begin
      fail($sformatf("ID reads %h", id));
    end
  endtask

  // Polls STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string label,
                             input int limit = 100000);
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while ((status & mask) !== value && polls < limit);
    if ((status & mask) !== value) begin
      fail($sformatf("%s: STATUS stays %h after %0d reads", label, status, polls));
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // CTRL as last written; a core reset clears it
  task automatic write_ctrl(input bit run, input bit lock);
    ctrl_run  = run;
    ctrl_lock = lock;
    reg_write(CTRL, (32'(lock) << KERNEL_LOCK) | (32'(run) << RUN));
  endtask

  task automatic set_run(input bit run);
    write_ctrl(run, ctrl_lock);
  endtask

  // With the solver idle the first STATUS read after the lock shows the
  // grant, and the first read after the release shows it gone
  task automatic take_kernel_lock(input string label, input bit solver_idle = 1'b1);
    write_ctrl(ctrl_run, 1'b1);
    wait_status(32'h1 << KERNEL_GRANTED, 32'h1 << KERNEL_GRANTED, $sformatf("%s: kernel_granted", label),
                solver_idle ? 1 : GRANT_POLLS);
  endtask

  task automatic release_kernel_lock(input string label);
    write_ctrl(ctrl_run, 1'b0);
    wait_status(32'h1 << KERNEL_GRANTED, 32'h0, $sformatf("%s: kernel_granted after the release", label), 1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n falls and rises away from clock edges; hresetn changes on hclk edges
  task automatic core_reset_begin();
    @(posedge clk);
    #(0.1 + 0.001 * random_below(300));
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    #(0.001 * random_below(800));
    rst_n = 1'b1;
  endtask

  task automatic set_hresetn(input logic value);
    #(FABRIC_DRIVE_NS);
    hresetn = value;
  endtask

  task automatic fabric_reset_begin();
    @(posedge hclk);
    set_hresetn(1'b0);
  endtask

  task automatic fabric_reset_end();
    @(posedge hclk);
    set_hresetn(1'b1);
  endtask

  // Both resets at their minimum length from time 0
  task automatic bring_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (HRESETN_MIN_CYCLES - 1) @(posedge hclk);
        fabric_reset_end();
      end
      begin
        #(RST_N_MIN_CYCLES * (shift_clocking ? 2.0 * hclk_half_ns : period_ns));
        rst_n = 1'b1;
      end
    join
    repeat (SETTLE_HCLK) @(posedge hclk);
    armed = 1'b1;

    // m_axis_tvalid keeps its random start state until the synchronized
    // reset acts, so the sink takes nothing before
    u_sink.hold(1'b0);
  endtask

  // Polls a core-side register until the fabric sees the core out of reset
  task automatic wait_core_ready();
    logic [31:0] data;
    logic        error;
    int          polls;

    polls = 0;
    do begin
      u_ahb.read(FRAME_STRIPS, data, error);
      polls++;
    end while (error && polls < 200);
    if (error) begin
      fail("core-side registers still answer ERROR after the core reset");
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0]  case_info   [8];
  logic [47:0]  case_setup  [32];
  logic [255:0] case_kernel [KERNEL_LINES];
  string        case_name;
  int           case_strips;
  int           case_frames;
  bit           case_prng;
  logic [31:0]  case_seed;
  int           case_file_strips;
  int           case_setup_count;
  int           case_kernel_lines;

  function automatic string case_file(input string name, input string kind);
    return $sformatf("tests/cases/%s.%s.hex", name, kind);
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    $readmemh(case_file(name, "info"), case_info);
    case_strips       = int'(case_info[0]);
    case_frames       = int'(case_info[1]);
    case_prng         = case_info[2][0];
    case_seed         = case_info[3];
    case_file_strips  = int'(case_info[4]);
    case_setup_count  = int'(case_info[5]);
    case_kernel_lines = int'(case_info[6]);
    if (case_strips < 1 || case_strips > 32 || case_setup_count > 32 || case_kernel_lines > KERNEL_LINES
        || case_kernel_lines <= NORMAL_LINE) begin
      fail($sformatf("case %s: unreadable info", name));
      finish_bench();
    end
    $readmemh(case_file(name, "setup"), case_setup, 0, case_setup_count - 1);
    $readmemh(case_file(name, "kernel"), case_kernel, 0, case_kernel_lines - 1);
  endtask

  function automatic logic [31:0] setup_value(input logic [15:0] addr);
    for (int n = 0; n < case_setup_count; n++) begin
      if (case_setup[n][47:32] == addr) begin
        return case_setup[n][31:0];
      end
    end
    fail($sformatf("case %s writes no %h", case_name, addr));
    return '0;
  endfunction

  task automatic write_setup();
    for (int n = 0; n < case_setup_count; n++) begin
      reg_write(case_setup[n][47:32], case_setup[n][31:0]);
    end
  endtask

  task automatic write_kernel_line(input int line);
    logic [7:0] line_errors;
    u_ahb.write_line(line, case_kernel[line], 8'hFF, line_errors);
    if (line_errors !== 8'h00) begin
      fail($sformatf("kernel line %0d: ERROR responses %b", line, line_errors));
    end
  endtask

  // Every load takes the kernel lock, writes whole lines and releases it
  task automatic write_kernel();
    take_kernel_lock($sformatf("kernel of %s", case_name));
    for (int line = 0; line < case_kernel_lines; line++) begin
      write_kernel_line(line);
    end
    release_kernel_lock($sformatf("kernel of %s", case_name));
  endtask

  // Lines written without the grant: every word ERROR
  task automatic refused_line(input int line, input logic [255:0] data, input string label);
    logic [7:0] line_errors;
    u_ahb.write_line(line, data, 8'hFF, line_errors);
    if (line_errors !== 8'hFF) begin
      fail($sformatf("%s: line %0d without the grant answered %b", label, line, line_errors));
    end
  endtask

  task automatic configure_case(input string name, input bit with_kernel = 1'b1);
    load_case(name);
    write_setup();
    if (with_kernel) begin
      write_kernel();
    end
  endtask

  // Input for `frames` frames and their expected maps; the echo input repeats
  // its strips, so every frame of it expects the same map
  task automatic restart_source(input int frames, input int gap_percent);
    if (case_prng && frames > case_frames) begin
      fail($sformatf("case %s has %0d frames, %0d asked", case_name, case_frames, frames));
    end
    u_source.restart(case_strips, gap_percent, 32'h9E3779B9 ^ bench_state);
    if (case_prng) begin
      u_source.use_prng(case_seed);
    end else begin
      u_source.load_file("tests/cases/echo.input.hex", case_file_strips);
    end
  endtask

  task automatic expect_maps(input int frames, input int ready_percent);
    u_sink.restart(8 * case_strips, ready_percent, 32'h7F4A7C15 ^ bench_state);
    if (case_prng) begin
      u_sink.expect_file(case_file(case_name, "map"), frames * 8 * case_strips);
    end else begin
      for (int f = 0; f < frames; f++) begin
        u_sink.expect_file(case_file(case_name, "map"), 8 * case_strips);
      end
    end
  endtask

  task automatic start_case(input int frames, input int gap_percent, input int ready_percent);
    restart_source(frames, gap_percent);
    expect_maps(frames, ready_percent);
    set_run(1'b1);
    u_source.queue(frames * case_strips);
  endtask

  task automatic wait_maps(input int maps, input string label);
    while (u_sink.maps < maps) begin
      @(posedge clk);
    end
    $display("%s: %0d maps by cycle %0d", label, u_sink.maps, cycle);
  endtask

  // Exactly one frame was queued and nothing follows it, so its map must
  // leave without help from later input
  task automatic wait_isolated_map(input string label);
    longint limit;

    if (u_source.queued_strips != case_strips) begin
      fail($sformatf("%s: %0d strips queued, not one frame of %0d", label, u_source.queued_strips, case_strips));
    end
    limit = longint'(ITEM_CYCLES / (lanes > 0 ? lanes : 3)) * ISOLATED_STRIP_INTERVALS + 8 * case_strips;
    while (u_sink.maps < 1) begin
      @(posedge clk);
      if (u_source.accepted_strips >= case_strips && cycle > u_source.tlast_cycle[case_strips - 1] + limit) begin
        fail($sformatf("%s: isolated frame of %0d strips, map incomplete %0d cycles after its last beat (%0d of %0d)",
                       label, case_strips, limit, u_sink.received, 8 * case_strips));
        finish_bench();
      end
    end
    $display("%s: isolated frame of %0d strips, map complete %0d cycles after its last beat", label, case_strips,
             u_sink.map_last_cycle[0] - u_source.tlast_cycle[case_strips - 1]);
  endtask

  task automatic stop_and_idle(input string label);
    set_run(1'b0);
    wait_status(32'h1 << BUSY, 32'h0, label);
  endtask

  task automatic check_frame_count(input int expected, input string label);
    reg_check(FRAME_COUNT, 32'hFFFF_FFFF, expected, label);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Sustained correlate-and-solve with the input always valid; figures come
  // from the accepted tlast beats after the first frame.
  task automatic run_workload();
    logic [31:0] status;
    longint      busy_start;
    longint      busy_total;
    int          busy_count;
    bit          was_busy;
    int          period;
    int          intervals;
    int          first;
    longint      span;
    real         strip_cycles;
    real         frame_cycles;

    deadline_ns = 6.0e5;
    bring_up();
    read_lanes();
    $display("FIGURE lanes %0d", lanes);

    configure_case("workload");
    start_case(case_frames, 0, 100);

    busy_total = 0;
    busy_count = 0;
    was_busy   = 1'b0;
    busy_start = 0;
    while (u_sink.maps < case_frames) begin
      reg_read(STATUS, status);
      if (status[SOLVER_BUSY] && !was_busy) begin
        busy_start = cycle;
      end
      if (!status[SOLVER_BUSY] && was_busy) begin
        busy_total += cycle - busy_start;
        busy_count++;
      end
      was_busy = status[SOLVER_BUSY];
    end
    check_frame_count(case_frames, "workload");

    // Both banks are free after reset, so the first two strips go without a gap
    span = u_source.tlast_cycle[1] - u_source.first_cycle + 1;
    if (span != 2 * STRIP_BEATS) begin
      fail($sformatf("workload: the first two strips took %0d cycles, not %0d", span, 2 * STRIP_BEATS));
    end

    // A whole number of schedule periods (LANES/gcd(LANES, 256) strips)
    period    = lanes;
    for (int g = lanes; g >= 1; g--) begin
      if (lanes % g == 0 && ITEMS % g == 0) begin
        period = lanes / g;
        break;
      end
    end
    first     = case_strips - 1;
    intervals = (case_frames - 1) * case_strips;
    intervals = intervals - intervals % period;
    if (intervals < case_strips || u_source.accepted_strips < first + intervals + 1) begin
      fail("workload: too few strips in steady state");
    end else begin
      span         = u_source.tlast_cycle[first + intervals] - u_source.tlast_cycle[first];
      strip_cycles = real'(span) / intervals;
      $display("FIGURE strip_cycles %0.2f", strip_cycles);
      if (span * lanes > longint'(ITEM_CYCLES) * intervals) begin
        fail($sformatf("workload: mean strip interval %0.2f over %0d strips exceeds %0d/%0d", strip_cycles,
                       intervals, ITEM_CYCLES, lanes));
      end
    end

    frame_cycles = real'(u_sink.map_last_cycle[case_frames - 1] - u_sink.map_last_cycle[0]) / (case_frames - 1);
    $display("FIGURE frame_cycles %0.1f", frame_cycles);
    if (busy_count > 0) begin
      $display("FIGURE solve_cycles %0.1f", real'(busy_total) / busy_count);
    end else begin
      fail("workload: STATUS.solver_busy never seen");
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Core reset in mid-traffic, with a map waiting and a frame coming in
  task automatic run_reset_core();
    logic [31:0] data;
    logic        error;
    longint      reset_cycle;
    longint      run_cycle;

    deadline_ns = 4.0e5;
    bring_up();
    read_lanes();
    configure_case("reset");
    reg_write(IRQ_ENABLE, 32'h6);
    u_sink.hold(1'b1);
    restart_source(case_frames, 0);
    expect_maps(case_frames, 100);
    set_run(1'b1);

    // Frame 1 starts only once map 0 waits on m_axis
    u_source.queue(case_strips);
    while (!m_axis_tvalid) begin
      @(posedge clk);
    end
    u_source.queue(case_strips);
    while (u_source.accepted_beats < case_strips * STRIP_BEATS + 300) begin
      @(posedge clk);
    end
    reg_check(STATUS, 32'h1 << FRAME_DONE, 32'h1 << FRAME_DONE, "frame done before the reset");
    repeat (IRQ_HCLK) @(posedge hclk);
    if (irq !== 1'b1) begin
      fail("irq low with frame_done set and enabled");
    end

    // rst_n between edges while beats are being taken and a map beat is held
    reset_cycle = cycle + 1000;
    do begin
      @(posedge clk);
      #0.05;
    end while (!(s_axis_tready && s_axis_tvalid && m_axis_tvalid) && cycle < reset_cycle);
    #(0.05 + 0.001 * random_below(300));
    rst_n       = 1'b0;
    reset_cycle = cycle;
    if (s_axis_tready !== 1'b1 || s_axis_tvalid !== 1'b1 || m_axis_tvalid !== 1'b1) begin
      fail($sformatf("core reset not in mid-traffic: s_axis_tvalid %b, s_axis_tready %b, m_axis_tvalid %b",
                     s_axis_tvalid, s_axis_tready, m_axis_tvalid));
    end

    // Once tready is low the source offers beat 0 of a new frame, and keeps
    // it on the bus through the reset
    while (s_axis_tready !== 1'b0) begin
      @(posedge clk);
    end
    $display("core reset: %0d beats taken after rst_n fell, s_axis_tready low after %0d core edges",
             beats_after_fall, cycle - reset_cycle);
    restart_source(2, 0);
    u_source.queue(2 * case_strips);

    repeat (SETTLE_HCLK) @(posedge hclk);
    reg_check(ID, 32'hFFFF_00FF, 32'h55E0_0001, "ID during core reset");
    u_ahb.read(FRAME_STRIPS, data, error);
    if (error !== 1'b1) begin
      fail("core-side read during core reset answered OKAY");
    end
    reg_check(16'h0020, 32'hFFFF_FFFF, 32'h0, "unmapped read during core reset");
    while (cycle < reset_cycle + RST_N_MIN_CYCLES) begin
      @(posedge clk);
    end
    core_reset_end();

    // First fabric cycle after the release: ERROR or the reset value
    @(posedge hclk);
    u_ahb.read(FRAME_STRIPS, data, error, 1'b1);
    if (!error && data !== 32'd32) begin
      fail($sformatf("first access after the core reset reads FRAME_STRIPS %h", data));
    end

    wait_core_ready();
    reg_check(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after core reset");
    reg_check(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after core reset");
    reg_check(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after core reset");
    reg_check(FRAME_STRIPS, 32'hFFFF_FFFF, 32'd32, "FRAME_STRIPS after core reset");
    reg_check(MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0, "MAG_THRESHOLD after core reset");
    check_frame_count(0, "after core reset");

    // The source still offers beat 0; with run at 0 nothing may be taken
    wait_core_cycles(50);
    if (u_source.accepted_beats != 0 || s_axis_tvalid !== 1'b1 || s_axis_tuser !== 1'b1) begin
      fail($sformatf("after the core reset with CTRL.run 0: %0d beats taken, s_axis_tvalid %b, s_axis_tuser %b",
                     u_source.accepted_beats, s_axis_tvalid, s_axis_tuser));
    end

    // The kernel survives a core reset: configure registers only. The beat
    // waiting since the reset is taken as beat 0 once run is set.
    u_sink.hold(1'b0);
    load_case("reset");
    write_setup();
    expect_maps(2, 100);
    if (u_source.accepted_beats != 0) begin
      fail("a beat was taken after the core reset before CTRL.run was written");
    end
    run_cycle = cycle;
    set_run(1'b1);
    while (u_source.accepted_beats == 0 && cycle < run_cycle + 200) begin
      @(posedge clk);
    end
    if (u_source.accepted_beats == 0) begin
      fail("the beat waiting since the core reset was not taken within 200 core cycles of CTRL.run");
    end
    wait_maps(2, "after core reset");
    check_frame_count(2, "after core reset");

    // A core reset ends the kernel lock
    take_kernel_lock("before an idle core reset");
    core_reset_begin();
    wait_core_cycles(RST_N_MIN_CYCLES);
    core_reset_end();
    wait_core_ready();
    reg_check(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a core reset under the kernel lock");
    reg_check(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a core reset under the kernel lock");
    refused_line(NORMAL_LINE, ~case_kernel[NORMAL_LINE], "after a core reset under the kernel lock");

    // One full-size frame and nothing after it
    configure_case("workload");
    start_case(1, 0, 100);
    wait_isolated_map("after core reset");
    check_frame_count(1, "isolated frame");
  endtask

  // Fabric reset in mid-traffic: the core keeps going
  task automatic run_reset_fabric();
    logic [31:0] data;
    logic [7:0]  line_errors;
    logic        error;

    deadline_ns = 2.0e5;
    bring_up();
    configure_case("reset");
    reg_write(IRQ_ENABLE, 32'h2);
    start_case(case_frames, 0, 100);

    wait_maps(1, "before fabric reset");
    repeat (IRQ_HCLK) @(posedge hclk);
    if (irq !== 1'b1) begin
      fail("irq low with frame_done set and enabled");
    end
    while (u_source.accepted_beats < case_strips * STRIP_BEATS + 200) begin
      @(posedge clk);
    end

    // Reset during a STATUS read
    fork
      u_ahb.read(STATUS, data, error);
      begin
        repeat (2) @(posedge hclk);
        set_hresetn(1'b0);
      end
    join
    repeat (HRESETN_MIN_CYCLES - 1) @(posedge hclk);
    if (!u_ahb.aborted) begin
      fail("STATUS read finished across hresetn");
    end

    // First cycle after the release: served
    @(posedge hclk);
    set_hresetn(1'b1);
    u_ahb.read(ID, data, error, 1'b1);
    if (error || data[31:16] !== 16'h55E0) begin
      fail($sformatf("first access after hresetn: %s, ID %h", string'(error ? "ERROR" : "OKAY"), data));
    end
    reg_check(FRAME_STRIPS, 32'hFFFF_FFFF, case_strips, "configuration kept over hresetn");
    reg_check(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE kept over hresetn");
    repeat (IRQ_HCLK) @(posedge hclk);
    if (irq !== 1'b1) begin
      fail("irq does not return after hresetn with frame_done set");
    end

    wait_maps(case_frames, "over fabric reset");
    check_frame_count(case_frames, "over fabric reset");

    // Words 0..6 of an unused line staged under the grant, then hresetn: the
    // reset empties the staging line, so word 7 alone cannot commit
    stop_and_idle("after fabric reset");
    take_kernel_lock("before the staging reset");
    u_ahb.write_line(100, {8{32'hA5A5_0000}}, 8'h7F, line_errors);
    if (line_errors !== 8'h00) begin
      fail($sformatf("words 0..6 of line 100 under the grant: responses %b", line_errors));
    end
    fabric_reset_begin();
    repeat (HRESETN_MIN_CYCLES - 1) @(posedge hclk);
    fabric_reset_end();
    wait_status(32'h1 << KERNEL_GRANTED, 32'h1 << KERNEL_GRANTED, "kernel_granted after hresetn", 1);
    u_ahb.write(KERNEL_BASE | 16'(100 << 5) | 16'(7 << 2), 32'hA5A5_0007, error);
    if (error !== 1'b1) begin
      fail("word 7 committed a staging line that hresetn should have emptied");
    end
    u_ahb.write_line(100, {8{32'hA5A5_0000}}, 8'hFF, line_errors);
    if (line_errors !== 8'h00) begin
      fail($sformatf("whole line 100 under the grant after hresetn: responses %b", line_errors));
    end
    release_kernel_lock("after the staging reset");
  endtask

  // Both resets in mid-traffic, released in either order
  task automatic run_reset_both();
    logic [31:0] data;
    logic        error;

    deadline_ns = 3.0e5;
    bring_up();

    for (int order = 0; order < 2; order++) begin
      configure_case("reset");
      u_sink.hold(order == 1);
      start_case(case_frames, 20, 80);
      while (!(u_source.accepted_beats > case_strips * STRIP_BEATS + 100 && (m_axis_tvalid || order == 0))) begin
        @(posedge clk);
      end

      fork
        core_reset_begin();
        fabric_reset_begin();
      join
      repeat (HRESETN_MIN_CYCLES + SETTLE_HCLK) @(posedge hclk);

      if (order == 0) begin
        core_reset_end();
        repeat (SETTLE_HCLK) @(posedge hclk);
        @(posedge hclk);
        set_hresetn(1'b1);
        u_ahb.read(FRAME_STRIPS, data, error, 1'b1);
        if (error || data !== 32'd32) begin
          fail($sformatf("first access after both resets: %s, FRAME_STRIPS %h", string'(error ? "ERROR" : "OKAY"), data));
        end
      end else begin
        fabric_reset_end();
        u_ahb.read(ID, data, error, 1'b1);
        if (error || data[31:16] !== 16'h55E0) begin
          fail("first access after hresetn, core still in reset, not served");
        end
        u_ahb.read(FRAME_STRIPS, data, error);
        if (!error) begin
          fail("core-side read answered OKAY while the core is in reset");
        end
        core_reset_end();
      end

      wait_core_ready();
      check_frame_count(0, "after both resets");
      u_sink.hold(1'b0);
      configure_case("reset");
      start_case(2, 0, 100);
      wait_maps(2, $sformatf("after both resets, order %0d", order));
      stop_and_idle("after both resets");
    end
  endtask

  // Resets at their minimum length from a random start, then in every fabric
  // cycle of a transfer that crosses to the core
  task automatic run_reset_min();
    logic [31:0] data;
    logic        error;
    int          length;
    int          steps;
    logic [31:0] value;

    deadline_ns = 3.0e5;
    bring_up();
    configure_case("basic");
    start_case(1, 0, 100);
    wait_maps(1, "from a random start");
    stop_and_idle("from a random start");

    // Length of a core-side read in fabric cycles
    u_ahb.read(MAG_THRESHOLD, data, error);
    length = u_ahb.list_wait[0] + 2;
    $display("core-side read takes %0d fabric cycles", length);

    // The core reset alone steps by core cycles, the others by fabric cycles
    for (int which = 0; which < 3; which++) begin
      steps = which == 1 ? 3 * length : length;
      for (int k = 0; k <= steps; k++) begin
        value = 32'h100 * which + k + 1;
        fork
          u_ahb.write(MAG_THRESHOLD, value, error);
          begin
            if (which == 1) begin
              repeat (k) @(posedge clk);
            end else begin
              repeat (k) @(posedge hclk);
            end
            fork
              if (which != 0) begin
                #0.2;
                rst_n = 1'b0;
                #(RST_N_MIN_CYCLES * period_ns);
                rst_n = 1'b1;
              end
              if (which != 1) begin
                set_hresetn(1'b0);
                repeat (HRESETN_MIN_CYCLES) @(posedge hclk);
                set_hresetn(1'b1);
              end
            join
          end
        join
        @(posedge hclk);

        wait_core_ready();
        u_ahb.read(MAG_THRESHOLD, data, error);
        if (error) begin
          fail($sformatf("reset in fabric cycle %0d: MAG_THRESHOLD read answered ERROR", k));
        end else if (which != 0 && data !== 32'h0) begin
          fail($sformatf("core reset in fabric cycle %0d: MAG_THRESHOLD %h, not its reset value", k, data));
        end else if (which == 0 && data !== value && data !== value - 1 && !(k == 0 && data == 32'h0)) begin
          fail($sformatf("fabric reset in fabric cycle %0d: MAG_THRESHOLD %h, neither old nor new", k, data));
        end
        reg_write(MAG_THRESHOLD, value);
        reg_check(MAG_THRESHOLD, 32'hFFFF_FFFF, value, "write after a reset in a transfer");
      end
      $display("reset kind %0d at each of %0d steps of a core-side write: done", which, steps + 1);
    end

    configure_case("basic");
    start_case(1, 0, 100);
    wait_maps(1, "after the reset sweep");
  endtask

  // ==========================================================================
  // Run: back-pressure
  // ==========================================================================

  // m_axis_tready held low from the first map until the next solve has
  // started, then both streams stall at random
  task automatic run_backpressure();
    logic [31:0] status;
    bit          next_solve_seen;

    deadline_ns = 3.0e5;
    bring_up();
    configure_case("backpressure");
    u_sink.hold(1'b1);
    start_case(case_frames, 30, 60);

    while (!m_axis_tvalid) begin
      @(posedge clk);
    end
    reg_read(STATUS, status);

    next_solve_seen = 1'b0;
    while (!next_solve_seen && u_source.accepted_strips < 2 * case_strips + 2) begin
      reg_read(STATUS, status);
      next_solve_seen = status[SOLVER_BUSY] && u_source.accepted_strips >= 2 * case_strips;
    end
    if (!next_solve_seen) begin
      fail("the next solve did not start while the map was held");
    end
    wait_core_cycles(4000);
    if (u_sink.received != 0 || !m_axis_tvalid) begin
      fail("map changed state while m_axis_tready was held low");
    end
    u_sink.hold(1'b0);

    wait_maps(case_frames, "back-pressure");
    check_frame_count(case_frames, "back-pressure");
  endtask

  // ==========================================================================
  // Run: one strip a frame, solve longer than the frame
  // ==========================================================================

  task automatic run_long_solve();
    longint span;
    int     intervals;

    deadline_ns = 2.0e5;
    bring_up();
    read_lanes();
    configure_case("long_solve");
    start_case(case_frames, 0, 100);
    wait_maps(case_frames, "long solve");
    check_frame_count(case_frames, "long solve");

    intervals = case_frames - 2;
    span      = u_source.tlast_cycle[case_frames - 1] - u_source.tlast_cycle[1];
    $display("long solve: mean strip interval %0.1f cycles", real'(span) / intervals);
    if (span * lanes * 2 < longint'(ITEM_CYCLES) * intervals * 3) begin
      fail("long solve: the stream was not held back by the solver, so the case was not reached");
    end
  endtask

  // ==========================================================================
  // Runs: pair tables that share angles across round spans, tap counts
  // ==========================================================================

  task automatic run_cases(input string names [$]);
    deadline_ns = 2.0e5;
    bring_up();
    read_lanes();
    foreach (names[n]) begin
      configure_case(names[n]);
      start_case(1, 0, 100);
      wait_isolated_map(names[n]);
      stop_and_idle(names[n]);
    end
  endtask

  // ==========================================================================
  // Run: test mode
  // ==========================================================================

  // test_mode 1 with scan_en 0, as in capture: core and fabric run on
  // shift_clk0 at its 10 ns target, through a reset and a whole frame
  task automatic run_test_mode();
    deadline_ns = 3.0e5;

    // After the idle settings of time 0, before the first clock edge
    #0.1;
    hclk_half_ns   = 5.0;
    shift_clocking = 1'b1;
    test_mode      = 1'b1;

    bring_up();
    read_lanes();
    configure_case("basic");
    start_case(1, 0, 100);
    wait_isolated_map("test mode");
    check_frame_count(1, "test mode");
    stop_and_idle("test mode");
  endtask

  // ==========================================================================
  // Run: AHB
  // ==========================================================================

  task automatic kernel_write(input int line, input int word, input logic [31:0] data, input logic [2:0] size,
                              input logic expected_error, input string label);
    logic error;
    u_ahb.write_sized(KERNEL_BASE | 16'(line << 5) | 16'(word << 2), data, size, error);
    if (error !== expected_error) begin
      fail($sformatf("%s: line %0d word %0d answered %s", label, line, word, string'(error ? "ERROR" : "OKAY")));
    end
  endtask

  // One frame whose map the specification fixes, every beat the same
  task automatic fixed_map(input string label, input logic [63:0] value, input bit constant_input = 1'b0,
                           input logic [255:0] beat = '0);
    restart_source(1, 0);
    if (constant_input) begin
      u_source.use_constant(beat);
    end
    u_sink.restart(8 * case_strips, 100, 32'h7F4A7C15 ^ bench_state);
    u_sink.expect_value(value, 8 * case_strips);
    set_run(1'b1);
    u_source.queue(case_strips);
    wait_isolated_map(label);
    stop_and_idle(label);
  endtask

  // Angle k has amplitude 16,000 at a phase of k/16 turn in the given
  // direction, so every pair's correlation has the phase of angle_a - angle_b
  function automatic logic [255:0] rotating_beat(input int direction);
    logic [255:0] beat;
    real          angle;
    for (int k = 0; k < 8; k++) begin
      angle = direction * k * 3.14159265358979 / 8.0;
      beat[32*k +: 32] = {16'($rtoi(16000.0 * $sin(angle))), 16'($rtoi(16000.0 * $cos(angle)))};
    end
    return beat;
  endfunction

  // Forward taps of one coefficient at the cell itself, every normal list
  // the identity
  task automatic saturating_kernel(input logic [15:0] coefficient);
    for (int line = 0; line < case_kernel_lines; line++) begin
      case_kernel[line] = '0;
      if (line < NORMAL_LINE && line % 4 == 0) begin
        case_kernel[line][15:0] = coefficient;
      end else if (line >= NORMAL_LINE) begin
        case_kernel[line][15:0] = 16'd1;
      end
    end
    write_kernel();
  endtask

  // Pair table reset values
  function automatic logic [31:0] reset_pair(input int j);
    int angle_a;
    int angle_b;
    int scale;
    angle_a = j < 7 ? j : j < 13 ? j - 7 : j - 13;
    angle_b = j < 7 ? j + 1 : j == 7 ? 2 : j < 13 ? j - 5 : j - 10;
    scale   = j == 7 ? 512 : j == 13 ? 384 : 256;
    return (32'(scale) << 16) | (32'(angle_b) << 4) | 32'(angle_a);
  endfunction

  task automatic run_ahb();
    logic [31:0]  data;
    logic [31:0]  status;
    logic         error;
    logic [7:0]   line_errors;
    logic [255:0] other_line;
    logic [31:0]  pair_value;
    int           next_line;
    int           polls;
    longint       settle;
    longint       release_cycle;

    deadline_ns = 4.0e5;
    bring_up();

    // Reset values
    read_lanes();
    reg_check(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
    reg_check(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset");
    reg_check(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    reg_check(FRAME_STRIPS, 32'hFFFF_FFFF, 32'd32, "FRAME_STRIPS reset");
    reg_check(SOLVE, 32'hFFFF_FFFF, 32'h001E_0908, "SOLVE reset");
    reg_check(MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0, "MAG_THRESHOLD reset");
    reg_check(FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT reset");
    for (int j = 0; j < 16; j++) begin
      reg_check(PAIR_BASE + 16'(4 * j), 32'hFC00_FF88, 32'h0, "PAIR unused bits");
    end
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // Unmapped addresses
    reg_check(16'h0020, 32'hFFFF_FFFF, 32'h0, "unmapped 0x0020");
    reg_check(16'h003C, 32'hFFFF_FFFF, 32'h0, "unmapped 0x003C");
    reg_check(16'h0080, 32'hFFFF_FFFF, 32'h0, "unmapped 0x0080");
    reg_check(16'h3FFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0x3FFC");
    reg_check(16'h6000, 32'hFFFF_FFFF, 32'h0, "unmapped 0x6000");
    reg_check(16'hFFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFFC");
    reg_write_expect(16'h0020, 32'hDEAD_BEEF, 1'b0, "unmapped write");
    reg_check(16'h0020, 32'hFFFF_FFFF, 32'h0, "unmapped after write");

    // Register fields
    reg_write_expect(FRAME_STRIPS, 32'd0, 1'b1, "FRAME_STRIPS 0");
    reg_write_expect(FRAME_STRIPS, 32'd33, 1'b1, "FRAME_STRIPS 33");
    reg_write_expect(FRAME_STRIPS, 32'd63, 1'b1, "FRAME_STRIPS 63");
    reg_check(FRAME_STRIPS, 32'hFFFF_FFFF, 32'd32, "FRAME_STRIPS after refused writes");
    reg_write(FRAME_STRIPS, 32'd1);
    reg_check(FRAME_STRIPS, 32'hFFFF_FFFF, 32'd1, "FRAME_STRIPS 1");
    reg_write_expect(SOLVE, 32'h001E_0008, 1'b1, "SOLVE FORWARD_TAPS 0");
    reg_write_expect(SOLVE, 32'h001E_1A08, 1'b1, "SOLVE FORWARD_TAPS 26");
    reg_write_expect(SOLVE, 32'h0000_0908, 1'b1, "SOLVE NORMAL_TAPS 0");
    reg_check(SOLVE, 32'hFFFF_FFFF, 32'h001E_0908, "SOLVE after refused writes");
    reg_write(SOLVE, 32'hFFFF_F9FF);
    reg_check(SOLVE, 32'hFFFF_FFFF, 32'h001F_19FF, "SOLVE width, 25 and 31 taps");
    reg_write(MAG_THRESHOLD, 32'hFFFF_FFFF);
    reg_check(MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0007_FFFF, "MAG_THRESHOLD width");
    pair_value = 32'hFFFF_FFFF;
    reg_write(PAIR_BASE + 16'h3C, pair_value);
    reg_check(PAIR_BASE + 16'h3C, 32'hFFFF_FFFF, 32'h03FF_0077, "PAIR[15] width");
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h6, "IRQ_ENABLE width");
    reg_write(IRQ_ENABLE, 32'h0);

    // Sub-word and misaligned register accesses
    u_ahb.read_sized(ID, BYTE, data, error);
    if (error !== 1'b1) begin
      fail("byte read of ID answered OKAY");
    end
    reg_write_expect(ID, 32'h0, 1'b0, "write to ID");
    reg_check(ID, 32'hFFFF_00FF, 32'h55E0_0001, "ID after a write");
    u_ahb.write_sized(FRAME_STRIPS, 32'd2, HALFWORD, error);
    if (error !== 1'b1) begin
      fail("halfword write to FRAME_STRIPS answered OKAY");
    end
    u_ahb.write_sized(FRAME_STRIPS | 16'h2, 32'd3, WORD, error);
    if (error !== 1'b1) begin
      fail("misaligned write to FRAME_STRIPS answered OKAY");
    end
    reg_check(FRAME_STRIPS, 32'hFFFF_FFFF, 32'd1, "FRAME_STRIPS after refused sub-word writes");
    u_ahb.read_sized(16'h0024, BYTE, data, error);
    if (error !== 1'b0 || data !== 32'h0) begin
      fail($sformatf("byte read of unmapped 0x0024: %s, %h", string'(error ? "ERROR" : "OKAY"), data));
    end

    // Kernel window refusals
    u_ahb.read(KERNEL_BASE, data, error);
    if (error !== 1'b1) begin
      fail("kernel read answered OKAY");
    end
    kernel_write(3, 0, 32'h1, BYTE, 1'b1, "byte write");
    kernel_write(3, 1, 32'h1, HALFWORD, 1'b1, "halfword write");

    // Kernel lock alone: CTRL field, grant while idle, release
    ctrl_run  = 1'b0;
    ctrl_lock = 1'b1;
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_check(CTRL, 32'hFFFF_FFFF, 32'h1 << KERNEL_LOCK, "CTRL width");
    wait_status(32'h1 << KERNEL_GRANTED, 32'h1 << KERNEL_GRANTED, "kernel_granted while idle", 1);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_check(STATUS, 32'hFFFF_FFFF, 32'h1 << KERNEL_GRANTED, "STATUS with the kernel granted");
    release_kernel_lock("idle lock");
    reg_check(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the release");

    // Full kernel, then a frame checks it
    configure_case("basic");
    start_case(1, 0, 100);
    wait_maps(1, "kernel of basic");
    stop_and_idle("kernel of basic");

    // Another kernel written without the grant: every word refused
    load_case("kernel_b");
    for (int line = 0; line < case_kernel_lines; line++) begin
      refused_line(line, case_kernel[line], "idle, no lock");
    end

    // Partial lines under the grant: each ends in ERROR and leaves the kernel alone
    other_line = case_kernel[NORMAL_LINE];
    take_kernel_lock("partial lines");
    u_ahb.write_line(NORMAL_LINE, other_line, 8'hBF, line_errors);
    if (line_errors !== 8'h80) begin
      fail($sformatf("line without word 6: responses %b", line_errors));
    end
    kernel_write(NORMAL_LINE, 7, other_line[255:224], WORD, 1'b1, "word 7 alone");
    u_ahb.write_line(NORMAL_LINE, other_line, 8'h7F, line_errors);
    kernel_write(NORMAL_LINE, 7, other_line[255:224], BYTE, 1'b1, "byte write to word 7");
    kernel_write(NORMAL_LINE, 7, other_line[255:224], WORD, 1'b1, "word 7 after a refused byte write");
    u_ahb.write_line(NORMAL_LINE, other_line, 8'h7F, line_errors);
    kernel_write(NORMAL_LINE + 1, 7, other_line[255:224], WORD, 1'b1, "word 7 of another line");
    kernel_write(NORMAL_LINE, 7, other_line[255:224], WORD, 1'b1, "word 7 after another line's word 7");
    release_kernel_lock("partial lines");

    // Writes while busy, and a lock asked for during a solve: no grant until
    // the solve ends, and every kernel word refused meanwhile
    configure_case("basic", 1'b0);
    start_case(1, 0, 100);
    reg_write_expect(FRAME_STRIPS, 32'd4, 1'b1, "FRAME_STRIPS while running");
    wait_status(32'h1 << SOLVER_BUSY, 32'h1 << SOLVER_BUSY, "solve of basic");
    refused_line(NORMAL_LINE, other_line, "during a solve, no lock");
    write_ctrl(1'b1, 1'b1);
    reg_read(STATUS, status);
    if (status[KERNEL_GRANTED] !== 1'b0) begin
      fail($sformatf("kernel granted during a solve: STATUS %h", status));
    end
    refused_line(NORMAL_LINE, other_line, "during a solve, lock asked");
    reg_read(STATUS, status);
    if (status[SOLVER_BUSY] !== 1'b1 || status[KERNEL_GRANTED] !== 1'b0) begin
      fail($sformatf("lock during a solve: STATUS %h after the refused line, the solve ended too early", status));
    end
    reg_write_expect(FRAME_STRIPS, 32'd4, 1'b1, "FRAME_STRIPS during a solve");
    reg_write_expect(SOLVE, 32'h0001_0101, 1'b1, "SOLVE during a solve");
    reg_write_expect(MAG_THRESHOLD, 32'h1234, 1'b1, "MAG_THRESHOLD during a solve");
    reg_write_expect(PAIR_BASE + 16'h8, 32'h0100_0011, 1'b1, "PAIR[2] during a solve");
    reg_write_expect(CTRL, 32'h3, 1'b0, "CTRL during a solve");
    reg_write_expect(STATUS, 32'h6, 1'b0, "STATUS W1C during a solve");

    // The grant and frame_done are set in the same core cycle
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
      if (status[KERNEL_GRANTED] !== status[FRAME_DONE]) begin
        fail($sformatf("lock after the solve: STATUS %h, kernel_granted and frame_done differ", status));
      end
    end while (status[KERNEL_GRANTED] !== 1'b1 && polls < GRANT_POLLS);
    if (status[KERNEL_GRANTED] !== 1'b1 || status[SOLVER_BUSY] !== 1'b0) begin
      fail($sformatf("lock after the solve: STATUS %h after %0d reads", status, polls));
    end
    release_kernel_lock("lock after the solve");
    wait_maps(1, "kernel unchanged by refused writes");
    for (int n = 0; n < case_setup_count; n++) begin
      reg_check(case_setup[n][47:32], 32'hFFFF_FFFF, case_setup[n][31:0], "configuration kept");
    end

    // Interrupt on frame_done
    reg_check(STATUS, 32'h1 << FRAME_DONE, 32'h1 << FRAME_DONE, "frame_done after a map");
    repeat (IRQ_HCLK) @(posedge hclk);
    if (irq !== 1'b0) begin
      fail("irq high while disabled");
    end
    reg_write(IRQ_ENABLE, 32'h2);
    repeat (IRQ_HCLK) @(posedge hclk);
    if (irq !== 1'b1) begin
      fail("irq low with frame_done set and enabled");
    end
    reg_write(STATUS, 32'h2);
    reg_check(STATUS, 32'h1 << FRAME_DONE, 32'h0, "frame_done after W1C");
    repeat (IRQ_HCLK) @(posedge hclk);
    if (irq !== 1'b0) begin
      fail("irq high after frame_done was cleared");
    end
    check_frame_count(2, "AHB run");

    // A frame completes during a kernel load. Forward lines are written
    // before it and again while it arrives, normal lines only once it is
    // complete, the last of them line 64. The map must come after the
    // release and match the new kernel.
    stop_and_idle("before kernel_b");
    load_case("kernel_b");
    write_setup();
    take_kernel_lock("load across a frame");
    for (int line = 0; line < NORMAL_LINE; line++) begin
      write_kernel_line(line);
    end
    start_case(1, 0, 100);
    next_line = 0;
    settle    = longint'(ITEM_CYCLES / lanes) * 3 + 1000;
    while (u_source.accepted_strips < case_strips || cycle < u_source.tlast_cycle[case_strips - 1] + settle) begin
      write_kernel_line(next_line);
      next_line = (next_line + 1) % NORMAL_LINE;
      if (next_line % 8 == 0) begin
        reg_read(STATUS, status);
        if (status[SOLVER_BUSY] !== 1'b0 || status[KERNEL_GRANTED] !== 1'b1) begin
          fail($sformatf("load across a frame: STATUS %h while the lock is held", status));
        end
      end
    end
    for (int line = case_kernel_lines - 1; line >= NORMAL_LINE; line--) begin
      write_kernel_line(line);
    end
    reg_read(STATUS, status);
    if (status[BUSY] !== 1'b1 || status[SOLVER_BUSY] !== 1'b0 || status[KERNEL_GRANTED] !== 1'b1
        || u_sink.received != 0) begin
      fail($sformatf("load across a frame: STATUS %h, %0d map beats before the release", status, u_sink.received));
    end
    release_cycle = cycle;
    release_kernel_lock("load across a frame");
    wait_maps(1, "kernel_b loaded across a frame");
    if (u_sink.map_first_cycle[0] <= release_cycle) begin
      fail("load across a frame: the map started before the release");
    end
    stop_and_idle("after kernel_b");
    check_frame_count(3, "AHB run");

    // Solves that end before any update of x leave a map of zeros:
    // ITERATIONS 0, every measurement below MAG_THRESHOLD (rr = 0), an input
    // of zeros (zero correlations, rr = 0), and a negative normal kernel
    // (pq < 0 in the first iteration)
    load_case("basic");
    write_setup();
    fixed_map("input of zeros", 64'h0, 1'b1, '0);
    data = setup_value(SOLVE);
    reg_write(SOLVE, {data[31:8], 8'd0});
    fixed_map("ITERATIONS 0", 64'h0);
    write_setup();
    reg_write(MAG_THRESHOLD, 32'h7_FFFF);
    fixed_map("every measurement below MAG_THRESHOLD", 64'h0);
    write_setup();
    for (int line = NORMAL_LINE; line < case_kernel_lines; line++) begin
      case_kernel[line][15:0] = -case_kernel[line][15:0];
    end
    write_kernel();
    fixed_map("negative normal kernel", 64'h0);

    // Saturated cells: one forward tap at the cell itself, N = I and the
    // reset pair table (angle_a below angle_b) give x = b, uniform and far
    // beyond the 32-bit range, negative or positive with the direction of the
    // phase across the angles. Taps of 256 give x an exponent of 10, taps of
    // 32,767 one of 17, a shift of 32 or more.
    for (int j = 0; j < 16; j++) begin
      reg_write(PAIR_BASE + 16'(4 * j), reset_pair(j));
    end
    saturating_kernel(16'd256);
    fixed_map("cells below the range", {2{32'h8000_0000}}, 1'b1, rotating_beat(1));
    saturating_kernel(16'd32767);
    fixed_map("cells above the range", {2{32'h7FFF_FFFF}}, 1'b1, rotating_beat(-1));

    // A misplaced tlast raises stream_error
    reg_write(IRQ_ENABLE, 32'h4);
    u_source.restart(case_strips, 0, 32'h1);
    u_source.misplace_tlast(100);
    set_run(1'b1);
    u_source.queue(1);
    wait_status(32'h1 << STREAM_ERROR, 32'h1 << STREAM_ERROR, "misplaced tlast");
    repeat (IRQ_HCLK) @(posedge hclk);
    if (irq !== 1'b1) begin
      fail("irq low with stream_error set and enabled");
    end
    reg_write(STATUS, 32'h4);
    reg_check(STATUS, 32'h1 << STREAM_ERROR, 32'h0, "stream_error after W1C");
    u_source.misplace_tlast(-1);
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("run %s, clk period %0.3f ns", test, period_ns);

    case (test)
      "workload":      run_workload();
      "reset_core":    run_reset_core();
      "reset_fabric":  run_reset_fabric();
      "reset_both":    run_reset_both();
      "reset_min":     run_reset_min();
      "backpressure":  run_backpressure();
      "long_solve":    run_long_solve();
      "pairs":         run_cases('{"pairs_a", "pairs_b", "pairs_c"});
      "taps":          run_cases('{"taps_16", "taps_25"});
      "test_mode":     run_test_mode();
      "ahb":           run_ahb();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    // Let the last beats settle before the verdict
    wait_core_cycles(20);
    finish_bench();
  end

endmodule
