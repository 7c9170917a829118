// ----------------------------------------------------------------------------
// sse_writer.sv : stream intake and angle bank control
// ----------------------------------------------------------------------------

module sse_writer (
  input  logic         clk,
  input  logic         rst,

  // Beamformer stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // Configuration
  input  logic         run,
  input  logic [5:0]   frame_strips,

  // Angle buffers
  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic         wr_bank,
  output logic [7:0]   wr_addr,
  output logic [1:0]   wr_slot,

  // Bank handshake with the crossbar
  output logic [1:0]   bank_full,
  output logic [4:0]   bank_strip0,
  output logic [4:0]   bank_strip1,
  output logic [1:0]   bank_frame_last,
  input  logic [1:0]   bank_release,

  // Status
  output logic         stream_error,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Reset behind the pin register
  // --------------------------------------------------------------------------

  // The state takes a registered copy of the reset, a cycle after
  // s_axis_tready, so that a beat taken at the edge where tready falls is
  // still handled like any other before the state clears.
  logic rst_delayed;

  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  // --------------------------------------------------------------------------
  // Stream position
  // --------------------------------------------------------------------------

  logic       accept;
  logic       fill_bank;
  logic [9:0] beat;
  logic [4:0] strip;
  logic       last_beat;
  logic       last_strip;

  assign accept     = s_axis_tvalid & s_axis_tready;
  assign last_beat  = (beat == 10'd1023);
  assign last_strip = ({1'b0, strip} + 6'd1 >= frame_strips);

  always_ff @(posedge clk) begin
    if (rst_delayed) begin
      fill_bank <= 1'b0;
      beat      <= '0;
      strip     <= '0;
    end else if (accept) begin
      beat <= beat + 10'd1;
      if (last_beat) begin
        fill_bank <= ~fill_bank;
        strip     <= last_strip ? 5'd0 : strip + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank state and tags
  // --------------------------------------------------------------------------

  // The last beat's word reaches its macro in the next cycle, before the
  // crossbar can issue a read on the full flag.
  logic [4:0] bank_strip [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic fill_done;

    assign fill_done = accept & last_beat & (fill_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (rst_delayed) begin
        bank_full[b] <= 1'b0;
      end else if (fill_done) begin
        bank_full[b] <= 1'b1;
      end else if (bank_release[b]) begin
        bank_full[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_done) begin
        bank_strip[b]      <= strip;
        bank_frame_last[b] <= last_strip;
      end
    end
  end

  assign bank_strip0 = bank_strip[0];
  assign bank_strip1 = bank_strip[1];

  // --------------------------------------------------------------------------
  // Ready register
  // --------------------------------------------------------------------------

  // A new frame starts only while run is set, and a strip starts only into a
  // free bank. Both outcomes are prepared from registered state, so that the
  // late tvalid only selects between them.
  logic ready_hold;
  logic ready_after;

  assign ready_hold  = (beat != 10'd0) | ((run | (strip != 5'd0)) & ~bank_full[fill_bank]);
  assign ready_after = ~last_beat | ((run | ~last_strip) & ~bank_full[~fill_bank]);

  // Pin handshake register: low from the first edge of rst until the state
  // behind it has left its reset
  always_ff @(posedge clk) begin
    if (rst || rst_delayed) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= accept ? ready_after : ready_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Output register toward the angle buffers
  // --------------------------------------------------------------------------

  // Data loads every cycle; wr_valid marks the accepted beats.
  logic last_seen;
  logic user_seen;
  logic last_expected;
  logic user_expected;

  always_ff @(posedge clk) begin
    if (rst_delayed) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    wr_data       <= s_axis_tdata;
    wr_bank       <= fill_bank;
    wr_addr       <= beat[9:2];
    wr_slot       <= beat[1:0];
    last_seen     <= s_axis_tlast;
    user_seen     <= s_axis_tuser;
    last_expected <= last_beat;
    user_expected <= (beat == 10'd0) & (strip == 5'd0);
  end

  // --------------------------------------------------------------------------
  // Framing check
  // --------------------------------------------------------------------------

  // Framing follows the beat count; tlast and tuser are only checked.
  always_ff @(posedge clk) begin
    if (rst_delayed) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= wr_valid & ((last_seen != last_expected) | (user_seen != user_expected));
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  assign busy = (beat != 10'd0) | (strip != 5'd0) | (|bank_full) | wr_valid;

endmodule
