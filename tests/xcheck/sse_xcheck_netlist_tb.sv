// ----------------------------------------------------------------------------
// sse_xcheck_netlist_tb.sv : no unknown control output after reset on a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sse_xcheck_netlist_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_LOW_NS     = 0.450;
  localparam real CLK_HIGH_NS    = 0.451;
  localparam real HCLK_HALF_NS   = 1.25;
  localparam real HCLK_OFFSET_NS = 0.313;
  localparam real DRIVE_NS       = 0.3;

  localparam int  RST_N_CYCLES   = 17;
  localparam int  HRESETN_EDGES  = 5;
  localparam int  STRIP_BEATS    = 1024;
  localparam int  MAP_LIMIT      = 40000;
  localparam int  REPORT_LIMIT   = 10;

  localparam logic [15:0] CTRL         = 16'h0004;
  localparam logic [15:0] STATUS       = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE   = 16'h000C;
  localparam logic [15:0] FRAME_STRIPS = 16'h0010;
  localparam logic [15:0] SOLVE        = 16'h0014;

  // One strip a frame, one forward and one normal tap, two iterations
  localparam logic [31:0] SOLVE_VALUE  = 32'h0001_0102;

  // Unit taps: coefficient 256 at the cell itself
  localparam logic [31:0] UNIT_TAP     = 32'h0000_0100;
  localparam int          KERNEL_LINES = 128;

  localparam int          KERNEL_GRANTED = 4;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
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

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_HALF_NS) hclk = ~hclk;
    end
  end

  sse dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .shift_clk0    (1'b0),
    .shift_clk1    (1'b0),
    .shift_clk2    (1'b0),
    .shift_clk3    (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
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

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  bit  core_checked;
  bit  fabric_checked;
  int  misses;
  int  core_samples;
  int  fabric_samples;

  initial begin
    core_checked   = 1'b0;
    fabric_checked = 1'b0;
    misses         = 0;
    core_samples   = 0;
    fabric_samples = 0;
  end

  function automatic void miss(input string message);
    if (misses < REPORT_LIMIT) begin
      $display("MISS: %s at %0t", message, $realtime);
    end
    misses++;
  endfunction

  function automatic void check_core();
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      miss($sformatf("s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b", s_axis_tready, m_axis_tvalid,
                     m_axis_tlast));
    end
    // scan_out is left out on a netlist: with scan off it shows the last flop
    // of each chain, and 21 chains end on data registers that the RTL never
    // resets (read registers, operands), so those bits stay unknown until the
    // first frame has passed through them. No logic reads scan_out in func.
  endfunction

  function automatic void check_fabric();
    if ($isunknown({hreadyout, hresp, irq})) begin
      miss($sformatf("hreadyout %b, hresp %b, irq %b", hreadyout, hresp, irq));
    end
  endfunction

  // Every clock edge, and every change in between
  always @(clk) begin
    if (core_checked) begin
      check_core();
      core_samples++;
    end
  end

  always @(hclk) begin
    if (fabric_checked) begin
      check_fabric();
      fabric_samples++;
    end
  end

  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast) begin
    if (core_checked) begin
      check_core();
    end
  end

  always @(hreadyout or hresp or irq) begin
    if (fabric_checked) begin
      check_fabric();
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  int          strips_queued;
  int          beat;
  int          maps;
  int          map_beats;
  logic [31:0] ready_state;

  initial begin
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    m_axis_tready = 1'b0;
    strips_queued = 0;
    beat          = 0;
    maps          = 0;
    map_beats     = 0;
    ready_state   = 32'h2545_F491;
  end

  // Samples follow the beat count, so every angle carries a known pattern
  function automatic logic [255:0] beat_data(input int index);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = {16'(index * 3 + k * 101), 16'(index * 7 - k * 57)};
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beat++;
    end
    if (beat < strips_queued * STRIP_BEATS) begin
      s_axis_tvalid <= #(DRIVE_NS) 1'b1;
      s_axis_tdata  <= #(DRIVE_NS) beat_data(beat);
      s_axis_tlast  <= #(DRIVE_NS) beat % STRIP_BEATS == STRIP_BEATS - 1;
      s_axis_tuser  <= #(DRIVE_NS) beat % STRIP_BEATS == 0;
    end else begin
      s_axis_tvalid <= #(DRIVE_NS) 1'b0;
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      map_beats++;
      if (m_axis_tlast === 1'b1) begin
        maps++;
      end
    end
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    m_axis_tready <= #(DRIVE_NS) ready_state[0] | ready_state[1];
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic error;
    u_ahb.write(addr, data, error);
    if (error !== 1'b0) begin
      miss($sformatf("write %h to %h answered %b", data, addr, error));
    end
  endtask

  task automatic wait_granted(input logic expected);
    logic [31:0] status;
    logic        error;
    int          polls;

    polls = 0;
    do begin
      u_ahb.read(STATUS, status, error);
      polls++;
    end while (status[KERNEL_GRANTED] !== expected && polls < 500);
    if (status[KERNEL_GRANTED] !== expected) begin
      miss($sformatf("STATUS %h: kernel_granted never %b", status, expected));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic        error;
    int          polls;

    polls = 0;
    do begin
      u_ahb.read(FRAME_STRIPS, data, error);
      polls++;
    end while (error !== 1'b0 && polls < 200);
    if (error !== 1'b0) begin
      miss("core-side registers still refused after the core reset");
    end
  endtask

  task automatic load_kernel();
    logic [7:0] errors;
    reg_write(CTRL, 32'h2);
    wait_granted(1'b1);
    for (int line = 0; line < KERNEL_LINES; line++) begin
      u_ahb.write_line(line, {224'h0, UNIT_TAP}, 8'hFF, errors);
      if (errors !== 8'h00) begin
        miss($sformatf("kernel line %0d answered %b", line, errors));
      end
    end
    reg_write(CTRL, 32'h0);
    wait_granted(1'b0);
  endtask

  task automatic configure();
    reg_write(FRAME_STRIPS, 32'd1);
    reg_write(SOLVE, SOLVE_VALUE);
    reg_write(IRQ_ENABLE, 32'h6);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset();
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (RST_N_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b0;
    repeat (HRESETN_EDGES) @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
  endtask

  task automatic wait_maps(input int count, input string label);
    int cycles;

    cycles = 0;
    while (maps < count && cycles < MAP_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (maps < count) begin
      miss($sformatf("%s: %0d of %0d maps after %0d core cycles", label, maps, count, MAP_LIMIT));
    end
    $display("%s: %0d maps, %0d beats, %0d core cycles waited", label, maps, map_beats, cycles);
  endtask

  task automatic send_frame(input string label);
    strips_queued++;
    reg_write(CTRL, 32'h1);
    wait_maps(maps + 1, label);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;

    // Both resets from an unknown start
    fork
      begin
        repeat (HRESETN_EDGES) @(posedge hclk);
        #(DRIVE_NS);
        hresetn = 1'b1;
        @(posedge hclk);
        fabric_checked = 1'b1;
      end
      begin
        repeat (RST_N_CYCLES) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
    join
    wait_core_ready();
    configure();
    load_kernel();
    send_frame("after both resets");

    // Core reset alone while a strip streams in
    strips_queued++;
    reg_write(CTRL, 32'h1);
    while (beat < (strips_queued - 1) * STRIP_BEATS + 300) begin
      @(posedge clk);
    end
    core_reset();
    beat          = 0;
    strips_queued = 0;
    maps          = 0;
    repeat (200) @(posedge clk);
    wait_core_ready();
    configure();
    send_frame("after the core reset");

    // Fabric reset alone in the middle of a frame
    strips_queued++;
    reg_write(CTRL, 32'h1);
    while (beat < (strips_queued - 1) * STRIP_BEATS + 300) begin
      @(posedge clk);
    end
    fork
      begin
        logic [31:0] data;
        logic        error;
        u_ahb.read(STATUS, data, error);
      end
      begin
        repeat (2) @(posedge hclk);
        fabric_reset();
      end
    join
    repeat (200) @(posedge hclk);
    wait_maps(2, "over the fabric reset");

    repeat (500) @(posedge clk);
    $display("xcheck: %0d core and %0d fabric edges checked, %0d misses", core_samples, fabric_samples, misses);
    if (misses == 0 && u_ahb.hangs == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $error("XCHECK FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
