// ----------------------------------------------------------------------------
// sse.sv : sound-speed estimator top level
// ----------------------------------------------------------------------------

module sse
  import sse_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  // Beamformer stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // Slowness stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // AHB-Lite
  input  logic         hresetn,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // Groups 1 to 3 are loaded only once the scan stage splits the core flops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] group_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       core_clk;
  logic       fabric_clk;
  logic       rst;

  sse_clock_root u_clock_root (
    .clk        (clk),
    .hclk       (hclk),
    .shift_clk0 (shift_clk0),
    .shift_clk1 (shift_clk1),
    .shift_clk2 (shift_clk2),
    .shift_clk3 (shift_clk3),
    .test_mode  (test_mode),
    .group_clk  (group_clk),
    .fabric_clk (fabric_clk)
  );

  assign core_clk = group_clk[0];

  sse_reset_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  assign scan_out = 32'd0;

  // --------------------------------------------------------------------------
  // Host interface
  // --------------------------------------------------------------------------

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

  logic                units_busy;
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
  logic                kernel_idle;

  sse_ahb u_ahb (
    .clk            (fabric_clk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .hwrite         (hwrite),
    .hready         (hready),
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

  // Status sources, declared with their units below
  logic writer_busy;
  logic result_busy;
  logic solver_busy;
  logic cordic_busy;
  logic unwrap_busy;
  logic store_busy;
  logic cordic_valid;
  logic meas_valid;
  logic frame_ready;
  logic map_valid;
  logic frame_done;
  logic stream_error;
  logic map_sent;

  assign units_busy = writer_busy
                    | result_busy
                    | cordic_busy
                    | unwrap_busy
                    | store_busy
                    | map_valid;

  sse_cdc u_cdc (
    .fabric_clk     (fabric_clk),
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
    .clk            (core_clk),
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
  // Writer and angle buffers
  // --------------------------------------------------------------------------

  logic                  wr_valid;
  logic [255:0]          wr_data;
  logic                  wr_bank;
  logic [7:0]            wr_addr;
  logic [1:0]            wr_slot;
  logic [1:0]            bank_full;
  logic [4:0]            bank_strip0;
  logic [4:0]            bank_strip1;
  logic [1:0]            bank_frame_last;
  logic [1:0]            bank_release;
  logic [ANGLES-1:0]     rd_en;
  logic [ANGLES-1:0]     rd_bank;
  logic [ANGLES*8-1:0]   rd_addr;
  logic [ANGLES*128-1:0] rd_data;

  sse_writer u_writer (
    .clk             (core_clk),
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

  for (genvar angle = 0; angle < ANGLES; angle++) begin : g_angle
    sse_angle_buffer u_buffer (
      .clk       (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .wr_valid  (wr_valid),
      .wr_sample (wr_data[32*angle +: 32]),
      .wr_bank   (wr_bank),
      .wr_addr   (wr_addr),
      .wr_slot   (wr_slot),
      .rd_en     (rd_en[angle]),
      .rd_bank   (rd_bank[angle]),
      .rd_addr   (rd_addr[8*angle +: 8]),
      .rd_data   (rd_data[128*angle +: 128])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbar, lanes and result buffer
  // --------------------------------------------------------------------------

  logic [LANES*96-1:0] lane_op_a;
  logic [LANES*96-1:0] lane_op_b;
  logic                lane_valid;
  logic                lane_first;
  logic [1:0]          lane_sample;
  logic [LANES*64-1:0] lane_result;
  // Every lane keeps its own valid pipeline; lane 0's stands for all
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]    lane_result_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                res_claim;
  logic                res_claim_bank;
  logic [4:0]          res_claim_strip;
  logic                res_claim_frame_last;
  logic [3:0]          res_lanes;
  logic [1:0]          res_bank_free;

  sse_crossbar u_crossbar (
    .clk                  (core_clk),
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sse_lane u_lane (
      .clk          (core_clk),
      .rst          (rst),
      .op_a         (lane_op_a[96*lane +: 96]),
      .op_b         (lane_op_b[96*lane +: 96]),
      .valid        (lane_valid),
      .first        (lane_first),
      .sample       (lane_sample),
      .result       (lane_result[64*lane +: 64]),
      .result_valid (lane_result_valid[lane])
    );
  end

  logic        result_valid;
  logic [63:0] result_data;
  logic [7:0]  result_item;
  logic [4:0]  result_strip;
  logic        result_frame_last;
  logic        result_ready;

  sse_result_buffer u_result_buffer (
    .clk               (core_clk),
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
    .out_valid         (result_valid),
    .out_data          (result_data),
    .out_item          (result_item),
    .out_strip         (result_strip),
    .out_frame_last    (result_frame_last),
    .out_ready         (result_ready),
    .busy              (result_busy)
  );

  // --------------------------------------------------------------------------
  // CORDIC, unwrap and measurement store
  // --------------------------------------------------------------------------

  logic [15:0] cordic_phase;
  logic [18:0] cordic_mag;
  logic [7:0]  cordic_item;
  logic [4:0]  cordic_strip;
  logic        cordic_frame_last;
  logic        cordic_ready;

  sse_cordic u_cordic (
    .clk            (core_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .in_valid       (result_valid),
    .in_data        (result_data),
    .in_item        (result_item),
    .in_strip       (result_strip),
    .in_frame_last  (result_frame_last),
    .in_ready       (result_ready),
    .out_valid      (cordic_valid),
    .phase          (cordic_phase),
    .mag            (cordic_mag),
    .out_item       (cordic_item),
    .out_strip      (cordic_strip),
    .out_frame_last (cordic_frame_last),
    .out_ready      (cordic_ready),
    .busy           (cordic_busy)
  );

  logic [38:0] meas_data;
  logic [12:0] meas_slot;
  logic        meas_frame_last;
  logic        meas_ready;

  sse_unwrap u_unwrap (
    .clk             (core_clk),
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

  logic [5:0]  frame_rows;
  logic        frame_taken;
  logic        store_rd_en;
  logic [12:0] store_rd_slot;
  logic [38:0] store_rd_data;

  sse_measurement_store u_store (
    .clk             (core_clk),
    .rst             (rst),
    .meas_valid      (meas_valid),
    .meas_data       (meas_data),
    .meas_slot       (meas_slot),
    .meas_frame_last (meas_frame_last),
    .meas_ready      (meas_ready),
    .frame_strips    (frame_strips),
    .scan_en         (scan_en),
    .frame_ready     (frame_ready),
    .frame_rows      (frame_rows),
    .frame_taken     (frame_taken),
    .rd_en           (store_rd_en),
    .rd_slot         (store_rd_slot),
    .rd_data         (store_rd_data),
    .busy            (store_busy)
  );

  // --------------------------------------------------------------------------
  // Solver and output stream
  // --------------------------------------------------------------------------

  logic [5:0]  map_rows;
  logic        x_rd_en;
  logic [6:0]  x_rd_addr;
  logic [63:0] x_rd_data;
  logic [7:0]  x_exponent;

  sse_solver u_solver (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .frame_ready   (frame_ready),
    .frame_rows    (frame_rows),
    .frame_taken   (frame_taken),
    .rd_en         (store_rd_en),
    .rd_slot       (store_rd_slot),
    .rd_data       (store_rd_data),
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
    .busy          (solver_busy)
  );

  sse_stream_out u_stream_out (
    .clk           (core_clk),
    .rst           (rst),
    .map_valid     (map_valid),
    .map_rows      (map_rows),
    .x_exponent    (x_exponent),
    .map_sent      (map_sent),
    .x_rd_en       (x_rd_en),
    .x_rd_addr     (x_rd_addr),
    .x_rd_data     (x_rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
