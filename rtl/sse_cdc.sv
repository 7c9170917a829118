// ----------------------------------------------------------------------------
// sse_cdc.sv : register crossing and core-side control registers
// ----------------------------------------------------------------------------

module sse_cdc
  import sse_pkg::*;
(
  // Fabric side
  input  logic                  fabric_clk,
  input  logic                  hresetn,
  input  logic                  access_start,
  input  logic                  access_write,
  input  logic                  access_kernel,
  input  logic [4:0]            access_index,
  input  logic [25:0]           access_wdata,
  input  logic [7:0]            staged_line,
  input  logic [255:0]          staged_data,
  output logic                  access_ready,
  output logic                  access_done,
  output logic                  access_error,
  output logic [31:0]           access_rdata,
  output logic                  core_in_reset,
  output logic                  core_irq,
  output logic                  kernel_granted,

  // Core side
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  units_busy,
  input  logic                  solver_busy,
  input  logic                  frame_done,
  input  logic                  stream_error,
  input  logic                  map_sent,
  input  logic                  kernel_idle,
  output logic                  run,
  output logic                  kernel_lock,
  output logic [5:0]            frame_strips,
  output logic [7:0]            iterations,
  output logic [4:0]            forward_taps,
  output logic [4:0]            normal_taps,
  output logic [18:0]           mag_threshold,
  output logic [PAIRS*3-1:0]    pair_a,
  output logic [PAIRS*3-1:0]    pair_b,
  output logic [PAIRS*10-1:0]   pair_scale,
  output logic                  kernel_we,
  output logic [7:0]            kernel_line,
  output logic [255:0]          kernel_data
);

  // --------------------------------------------------------------------------
  // Register indexes and reset values
  // --------------------------------------------------------------------------

  localparam logic [4:0] INDEX_CTRL          = 5'd1;
  localparam logic [4:0] INDEX_STATUS        = 5'd2;
  localparam logic [4:0] INDEX_IRQ_ENABLE    = 5'd3;
  localparam logic [4:0] INDEX_FRAME_STRIPS  = 5'd4;
  localparam logic [4:0] INDEX_SOLVE         = 5'd5;
  localparam logic [4:0] INDEX_MAG_THRESHOLD = 5'd6;
  localparam logic [4:0] INDEX_FRAME_COUNT   = 5'd7;

  localparam logic [5:0] STRIPS_RESET        = 6'd32;
  localparam logic [7:0] ITERATIONS_RESET    = 8'd8;
  localparam logic [4:0] FORWARD_TAPS_RESET  = 5'd9;
  localparam logic [4:0] NORMAL_TAPS_RESET   = 5'd30;
  localparam logic [4:0] FORWARD_TAPS_MAX    = 5'd25;

  // Entries run from 15 on the left down to 0. Neighbouring angles come first,
  // then distances 2 and 3, and a scale is 256 times the ratio of a pair's
  // angle distance to that of the pair before it.
  localparam logic [PAIRS*3-1:0] PAIR_A_RESET = {
    3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1,
    3'd0, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0
  };
  localparam logic [PAIRS*3-1:0] PAIR_B_RESET = {
    3'd5, 3'd4, 3'd3, 3'd7, 3'd6, 3'd5, 3'd4, 3'd3,
    3'd2, 3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1
  };
  localparam logic [PAIRS*10-1:0] PAIR_SCALE_RESET = {
    10'd256, 10'd256, 10'd384, 10'd256, 10'd256, 10'd256, 10'd256, 10'd256,
    10'd512, 10'd256, 10'd256, 10'd256, 10'd256, 10'd256, 10'd256, 10'd256
  };

  // --------------------------------------------------------------------------
  // Fabric side of the handshake
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic        request_kernel;
  logic [4:0]  request_index;
  logic [25:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_fabric;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        irq_level;
  logic        granted;
  logic        fabric_running;

  sse_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_fabric)
  );

  sse_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .data_in  (rst),
    .data_out (core_in_reset)
  );

  sse_sync u_irq_sync (
    .clk      (fabric_clk),
    .data_in  (irq_level),
    .data_out (core_irq)
  );

  sse_sync u_granted_sync (
    .clk      (fabric_clk),
    .data_in  (granted),
    .data_out (kernel_granted)
  );

  assign access_ready = ~request & ~acknowledge_fabric & ~core_in_reset;
  assign access_done  = request & acknowledge_fabric;
  assign access_error = response_error;
  assign access_rdata = response_rdata;

  // The request drops on the answer, or on a core reset that will never answer
  always_ff @(posedge fabric_clk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (access_start) begin
      request <= 1'b1;
    end else if (access_done || core_in_reset) begin
      request <= 1'b0;
    end
  end

  // The reset pin carries the AHB input delay, so the core synchronizes a
  // registered copy rather than the pin itself.
  always_ff @(posedge fabric_clk) begin
    fabric_running <= hresetn;
  end

  // Crossing data, held from the request until the next start
  always_ff @(posedge fabric_clk) begin
    if (access_start) begin
      request_write  <= access_write;
      request_kernel <= access_kernel;
      request_index  <= access_index;
      request_wdata  <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core side of the handshake
  // --------------------------------------------------------------------------

  logic request_core;
  logic fabric_active;
  logic started;
  logic access;
  logic kernel_pending;

  sse_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_core)
  );

  sse_sync u_fabric_reset_sync (
    .clk      (clk),
    .data_in  (fabric_running),
    .data_out (fabric_active)
  );

  // The access takes effect in the first cycle of a synchronized request and a
  // line commit in the second, so the acknowledge rises after both.
  always_ff @(posedge clk) begin
    if (rst) begin
      started     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      started     <= request_core & fabric_active;
      acknowledge <= request_core & fabric_active & started;
    end
  end

  assign access = request_core & fabric_active & ~started & ~rst;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic        busy;
  logic        frame_done_sticky;
  logic        stream_error_sticky;
  logic [2:1]  irq_enable;
  logic [31:0] frame_count;
  logic        config_index;
  logic        value_legal;
  logic        refused;
  logic        register_write;
  logic [31:0] read_value;

  assign busy = run | units_busy | solver_busy;

  assign config_index = (request_index == INDEX_FRAME_STRIPS)
                      | (request_index == INDEX_SOLVE)
                      | (request_index == INDEX_MAG_THRESHOLD)
                      | request_index[4];

  always_comb begin
    case (request_index)
      INDEX_FRAME_STRIPS: value_legal = (request_wdata[5:0] != 6'd0)
                                      & (request_wdata[5:0] <= 6'd32);
      INDEX_SOLVE:        value_legal = (request_wdata[12:8] != 5'd0)
                                      & (request_wdata[12:8] <= FORWARD_TAPS_MAX)
                                      & (request_wdata[20:16] != 5'd0);
      default:            value_legal = 1'b1;
    endcase
  end

  assign refused = ~request_kernel & request_write & config_index & (busy | ~value_legal);

  assign register_write = access & request_write & ~request_kernel & ~refused;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      run           <= 1'b0;
      kernel_lock   <= 1'b0;
      irq_enable    <= 2'b00;
      frame_strips  <= STRIPS_RESET;
      iterations    <= ITERATIONS_RESET;
      forward_taps  <= FORWARD_TAPS_RESET;
      normal_taps   <= NORMAL_TAPS_RESET;
      mag_threshold <= 19'd0;
    end else if (register_write) begin
      case (request_index)
        INDEX_CTRL: begin
          run         <= request_wdata[0];
          kernel_lock <= request_wdata[1];
        end
        INDEX_IRQ_ENABLE:    irq_enable    <= request_wdata[2:1];
        INDEX_FRAME_STRIPS:  frame_strips  <= request_wdata[5:0];
        INDEX_MAG_THRESHOLD: mag_threshold <= request_wdata[18:0];
        INDEX_SOLVE: begin
          iterations   <= request_wdata[7:0];
          forward_taps <= request_wdata[12:8];
          normal_taps  <= request_wdata[20:16];
        end
        default: ;
      endcase
    end
  end

  // Pair table
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_a     <= PAIR_A_RESET;
      pair_b     <= PAIR_B_RESET;
      pair_scale <= PAIR_SCALE_RESET;
    end else if (register_write && request_index[4]) begin
      for (int entry = 0; entry < PAIRS; entry++) begin
        if (request_index[3:0] == entry[3:0]) begin
          pair_a[entry*3 +: 3]      <= request_wdata[2:0];
          pair_b[entry*3 +: 3]      <= request_wdata[6:4];
          pair_scale[entry*10 +: 10] <= request_wdata[25:16];
        end
      end
    end
  end

  // Sticky status bits; a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done_sticky   <= 1'b0;
      stream_error_sticky <= 1'b0;
    end else begin
      if (frame_done) begin
        frame_done_sticky <= 1'b1;
      end else if (register_write && request_index == INDEX_STATUS && request_wdata[1]) begin
        frame_done_sticky <= 1'b0;
      end

      if (stream_error) begin
        stream_error_sticky <= 1'b1;
      end else if (register_write && request_index == INDEX_STATUS && request_wdata[2]) begin
        stream_error_sticky <= 1'b0;
      end
    end
  end

  // Maps sent
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 32'd0;
    end else if (map_sent) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Interrupt level, registered ahead of its synchronizer
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |({stream_error_sticky, frame_done_sticky} & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    if (request_index[4]) begin
      for (int entry = 0; entry < PAIRS; entry++) begin
        if (request_index[3:0] == entry[3:0]) begin
          read_value[2:0]   = pair_a[entry*3 +: 3];
          read_value[6:4]   = pair_b[entry*3 +: 3];
          read_value[25:16] = pair_scale[entry*10 +: 10];
        end
      end
    end else begin
      case (request_index)
        INDEX_CTRL:          read_value[1:0]   = {kernel_lock, run};
        INDEX_STATUS:        read_value[4:0]   = {granted, solver_busy, stream_error_sticky, frame_done_sticky, busy};
        INDEX_IRQ_ENABLE:    read_value[2:1]   = irq_enable;
        INDEX_FRAME_STRIPS:  read_value[5:0]   = frame_strips;
        INDEX_SOLVE:         read_value[20:0]  = {normal_taps, 3'd0, forward_taps, iterations};
        INDEX_MAG_THRESHOLD: read_value[18:0]  = mag_threshold;
        INDEX_FRAME_COUNT:   read_value        = frame_count;
        default:             read_value        = 32'd0;
      endcase
    end
  end

  // Held from the acknowledge until the next access
  always_ff @(posedge clk) begin
    if (access) begin
      response_error <= refused;
      response_rdata <= read_value;
    end else if (kernel_pending) begin
      response_error <= ~granted;
    end
  end

  // --------------------------------------------------------------------------
  // Kernel lock and line commit
  // --------------------------------------------------------------------------

  logic lock_release;

  assign lock_release = register_write & (request_index == INDEX_CTRL) & ~request_wdata[1];

  // The grant rises a cycle after the lock, so that a solve started in the
  // lock's own cycle already shows in kernel_idle. It falls with the lock, a
  // cycle ahead of the acknowledge, so that the fabric never sees an answered
  // release together with a stale grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
    end else begin
      granted <= kernel_lock & kernel_idle & ~lock_release;
    end
  end

  // The line is copied into the core domain first, so that the solver may
  // sample it in any cycle. The write is issued a cycle before the
  // acknowledge rises, so a commit answered OKAY reaches the solver before
  // any later access, a release included, can take effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_pending <= 1'b0;
    end else begin
      kernel_pending <= access & request_kernel;
    end
  end

  always_ff @(posedge clk) begin
    if (access && request_kernel) begin
      kernel_line <= staged_line;
      kernel_data <= staged_data;
    end
  end

  assign kernel_we = kernel_pending & granted;

endmodule
