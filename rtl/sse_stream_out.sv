// ----------------------------------------------------------------------------
// sse_stream_out.sv : slowness map from x onto the output stream
// ----------------------------------------------------------------------------

module sse_stream_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        map_valid,
  input  logic [5:0]  map_rows,
  input  logic [7:0]  x_exponent,
  output logic        map_sent,

  output logic        x_rd_en,
  output logic [6:0]  x_rd_addr,
  input  logic [63:0] x_rd_data,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 3;

  // --------------------------------------------------------------------------
  // Reset behind the pin register
  // --------------------------------------------------------------------------

  // The state takes a registered copy of the reset, a cycle after
  // m_axis_tvalid, so that a beat taken at the edge where tvalid falls is
  // still handled like any other before the state clears.
  logic rst_delayed;

  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  // --------------------------------------------------------------------------
  // Map control
  // --------------------------------------------------------------------------

  logic              active;
  logic              wait_release;
  logic              start;
  logic              last_accepted;
  logic [4:0]        last_row;
  logic [5:0]        shift_amount;
  logic signed [8:0] fraction_shift;
  logic [5:0]        shift_amount_next;

  // The cell value is floor(m * 2^(e + 16)). The mantissa is placed at bit 32
  // of a 48-bit word and shifted right by 32 - (e + 16), clamped to 0..48;
  // beyond those ends the result saturates or is 0 or -1 anyway.
  assign fraction_shift    = 9'($signed(x_exponent)) + 9'sd16;
  assign shift_amount_next = (fraction_shift >= 9'sd32) ? 6'd0
                           : (fraction_shift >= -9'sd16) ? 6'(9'sd32 - fraction_shift)
                           : 6'd48;

  assign start         = map_valid & ~active & ~wait_release;
  assign last_accepted = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (start) begin
      last_row     <= 5'(map_rows - 6'd1);
      shift_amount <= shift_amount_next;
    end
  end

  // A map that has been sent is held off until map_valid falls, so it is
  // never sent twice
  always_ff @(posedge clk) begin
    if (rst_delayed) begin
      active       <= 1'b0;
      wait_release <= 1'b0;
      map_sent     <= 1'b0;
    end else begin
      active       <= start | (active & ~last_accepted);
      wait_release <= last_accepted | (wait_release & map_valid);
      map_sent     <= last_accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Reads from x
  // --------------------------------------------------------------------------

  // A read is issued only with a free word in the queue, because x returns
  // its data two cycles later whether or not the stream is stalled.
  logic [6:0] read_address;
  logic       reads_done;
  logic [1:0] reserved;
  logic [1:0] returning;
  logic       push;
  logic       pop;

  assign x_rd_en   = active & ~reads_done & (reserved != 2'(DEPTH));
  assign x_rd_addr = read_address;
  assign push      = returning[1];

  always_ff @(posedge clk) begin
    if (rst_delayed) begin
      read_address <= '0;
      reads_done   <= 1'b0;
      reserved     <= '0;
      returning    <= '0;
    end else begin
      read_address <= start ? 7'd0 : read_address + 7'(x_rd_en);
      reads_done   <= start ? 1'b0 : reads_done | (x_rd_en & (read_address == {last_row, 2'b11}));
      reserved     <= reserved + 2'(x_rd_en) - 2'(pop);
      returning    <= {returning[0], x_rd_en};
    end
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  logic [63:0] word_entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  stored;
  logic        half;
  logic        load_beat;

  always_ff @(posedge clk) begin
    if (push) begin
      word_entry[write_pointer] <= x_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_delayed) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      half          <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= stored + 2'(push) - 2'(pop);
      half   <= half ^ load_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Conversion
  // --------------------------------------------------------------------------

  logic [31:0] head_cells;
  logic [31:0] beat_low;
  logic [31:0] beat_high;

  function automatic logic [31:0] to_fixed(input logic [15:0] mantissa, input logic [5:0] amount);
    logic signed [47:0] shifted;
    shifted = $signed({mantissa, 32'd0}) >>> amount;
    if (shifted[47:31] == '0 || shifted[47:31] == '1) begin
      return shifted[31:0];
    end
    return mantissa[15] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  assign head_cells = half ? word_entry[read_pointer][63:32] : word_entry[read_pointer][31:0];
  assign beat_low   = to_fixed(head_cells[15:0], shift_amount);
  assign beat_high  = to_fixed(head_cells[31:16], shift_amount);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [7:0] beat_index;

  assign load_beat = (stored != '0) & (~m_axis_tvalid | m_axis_tready);
  assign pop       = load_beat & half;

  always_ff @(posedge clk) begin
    if (load_beat) begin
      m_axis_tdata <= {beat_high, beat_low};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_delayed) begin
      m_axis_tlast <= 1'b0;
      beat_index   <= '0;
    end else begin
      if (load_beat) begin
        m_axis_tlast <= (beat_index == {last_row, 3'b111});
      end
      beat_index <= start ? 8'd0 : beat_index + 8'(load_beat);
    end
  end

  // Pin handshake register: low from the first edge of rst until the state
  // behind it has left its reset
  always_ff @(posedge clk) begin
    if (rst || rst_delayed) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= load_beat | (m_axis_tvalid & ~m_axis_tready);
    end
  end

endmodule
