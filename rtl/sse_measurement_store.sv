// ----------------------------------------------------------------------------
// sse_measurement_store.sv : frame measurements with a per-slot interlock
// ----------------------------------------------------------------------------

module sse_measurement_store (
  input  logic        clk,
  input  logic        rst,

  input  logic        meas_valid,
  input  logic [38:0] meas_data,
  input  logic [12:0] meas_slot,
  input  logic        meas_frame_last,
  output logic        meas_ready,

  // Frames end on meas_frame_last, so the configured strip count is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  frame_strips,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,

  output logic        frame_ready,
  output logic [5:0]  frame_rows,
  input  logic        frame_taken,

  input  logic        rd_en,
  input  logic [12:0] rd_slot,
  output logic [38:0] rd_data,

  output logic        busy
);

  localparam int MACROS = 4;

  typedef enum logic [1:0] {
    FRAME_EMPTY   = 2'd0,
    FRAME_WAITING = 2'd1,
    FRAME_READING = 2'd2
  } frame_state_t;

  // --------------------------------------------------------------------------
  // Write holding register
  // --------------------------------------------------------------------------

  logic        hold_valid;
  logic [38:0] hold_data;
  logic [12:0] hold_slot;
  logic        hold_last;
  logic        load_hold;
  logic        issue_write;

  assign meas_ready = ~hold_valid;
  assign load_hold  = meas_valid & meas_ready;

  always_ff @(posedge clk) begin
    if (load_hold) begin
      hold_data <= meas_data;
      hold_slot <= meas_slot;
      hold_last <= meas_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= load_hold | (hold_valid & ~issue_write);
    end
  end

  // --------------------------------------------------------------------------
  // Frame interlock
  // --------------------------------------------------------------------------

  // The store holds at most two frames: the older one, waiting for or under
  // the solver's first pass, and the one being written. A slot of the newer
  // frame is written only once the first pass has read that slot of the older
  // frame. The last slot of a frame waits until the older frame has left, so
  // that a completed frame never queues behind another.
  frame_state_t older_state;
  logic [5:0]   older_rows;
  logic [13:0]  read_count;
  logic         slot_free;
  logic         read_last;
  logic         write_conflict;

  assign slot_free      = (older_state == FRAME_EMPTY)
                        | ((older_state == FRAME_READING) & (read_count > {1'b0, hold_slot}) & ~hold_last);
  assign write_conflict = rd_en & (rd_slot[12:11] == hold_slot[12:11]);
  assign issue_write    = hold_valid & slot_free & ~write_conflict;
  assign read_last      = (read_count + 14'd1 == {older_rows, 8'd0});

  always_ff @(posedge clk) begin
    if (rst) begin
      older_state <= FRAME_EMPTY;
      older_rows  <= '0;
      read_count  <= '0;
    end else begin
      case (older_state)
        FRAME_EMPTY: begin
          if (issue_write & hold_last) begin
            older_state <= FRAME_WAITING;
            older_rows  <= hold_slot[12:8] + 6'd1;
          end
        end
        FRAME_WAITING: begin
          if (frame_taken) begin
            older_state <= FRAME_READING;
            read_count  <= {13'd0, rd_en};
          end
        end
        default: begin
          if (rd_en) begin
            read_count <= read_count + 14'd1;
            if (read_last) begin
              older_state <= FRAME_EMPTY;
            end
          end
        end
      endcase
    end
  end

  assign frame_ready = (older_state == FRAME_WAITING);
  assign frame_rows  = older_rows;

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  // A frame is open from its first write to its last one
  logic frame_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (issue_write) begin
      frame_open <= ~hold_last;
    end
  end

  assign busy = hold_valid | frame_open | (older_state != FRAME_EMPTY);

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  // Each macro has its own address and enable register, so that a read and a
  // write on different macros go in the same cycle. On one macro the solver's
  // read wins and the write waits in the holding register.
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [10:0]       macro_addr  [MACROS];
  logic [38:0]       macro_rdata [MACROS];
  logic [38:0]       macro_wdata;
  logic [MACROS-1:0] read_hit;
  logic [MACROS-1:0] write_hit;

  for (genvar m = 0; m < MACROS; m++) begin : g_hit
    assign read_hit[m]  = rd_en & (rd_slot[12:11] == 2'(m));
    assign write_hit[m] = issue_write & (hold_slot[12:11] == 2'(m));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
    end else begin
      macro_ce <= read_hit | write_hit;
    end
  end

  always_ff @(posedge clk) begin
    macro_we    <= ~read_hit;
    macro_wdata <= hold_data;

    for (int m = 0; m < MACROS; m++) begin
      macro_addr[m] <= read_hit[m] ? rd_slot[10:0] : hold_slot[10:0];
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sse_sram_2048x39 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr[m]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[m])
    );
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [1:0] read_macro_address;
  logic [1:0] read_macro_data;

  // Data of the macro read two edges earlier; other outputs are undefined
  always_ff @(posedge clk) begin
    read_macro_address <= rd_slot[12:11];
    read_macro_data    <= read_macro_address;
  end

  assign rd_data = macro_rdata[read_macro_data];

endmodule
