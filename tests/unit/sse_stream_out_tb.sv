// ----------------------------------------------------------------------------
// sse_stream_out_tb.sv : output stream under random back-pressure
// ----------------------------------------------------------------------------

module sse_stream_out_tb;

  localparam int WATCHDOG = 200000;
  localparam int TIMEOUT  = 20000;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // Synchronized core reset, two flops as in the reset synchronizer
  logic [1:0] reset_chain;

  always @(posedge clk) begin
    reset_chain <= {reset_chain[0], rst_n};
  end

  assign rst = ~reset_chain[1];

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic        map_valid;
  logic [5:0]  map_rows;
  logic [7:0]  x_exponent;
  logic        map_sent;
  logic        x_rd_en;
  logic [6:0]  x_rd_addr;
  logic [63:0] x_rd_data;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  sse_stream_out u_stream (
    .clk           (clk),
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

  // --------------------------------------------------------------------------
  // x vector
  // --------------------------------------------------------------------------

  // Data is good only in the second cycle after the read; other cycles carry junk
  logic [63:0] x_memory [128];
  logic        read_stage;
  logic [6:0]  address_stage;
  int          errors;

  always @(posedge clk) begin
    read_stage    <= x_rd_en;
    address_stage <= x_rd_addr;
    x_rd_data     <= read_stage ? x_memory[address_stage] : {$urandom, $urandom};

    if (!rst && x_rd_en && (!map_valid || int'(x_rd_addr) >= 4 * int'(map_rows))) begin
      errors <= errors + 1;
      $display("MISMATCH read of word %0d outside the map", x_rd_addr);
    end
  end

  // --------------------------------------------------------------------------
  // Reference conversion
  // --------------------------------------------------------------------------

  function automatic logic [31:0] reference_cell(input logic [15:0] mantissa, input int exponent);
    longint value;
    int     shift;
    value = longint'($signed(mantissa));
    shift = exponent + 16;
    if (shift > 40) begin
      value = (value > 0) ? 64'sh7FFF_FFFF : (value < 0) ? -64'sh8000_0000 : 0;
    end else if (shift >= 0) begin
      value = value <<< shift;
    end else begin
      value = value >>> ((-shift > 63) ? 63 : -shift);
    end
    if (value > 64'sh7FFF_FFFF) begin
      value = 64'sh7FFF_FFFF;
    end
    if (value < -64'sh8000_0000) begin
      value = -64'sh8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic [63:0] reference_beat(input int beat, input int exponent);
    logic [63:0] word;
    logic [31:0] cells;
    word  = x_memory[beat / 2];
    cells = (beat % 2 == 1) ? word[63:32] : word[31:0];
    return {reference_cell(cells[31:16], exponent), reference_cell(cells[15:0], exponent)};
  endfunction

  // --------------------------------------------------------------------------
  // Consumer
  // --------------------------------------------------------------------------

  int ready_percent;

  always @(negedge clk) begin
    m_axis_tready <= ($urandom_range(99) < ready_percent);
  end

  // Beats in order, tlast on the last, and a stalled beat stays unchanged
  int          beat;
  int          beat_count;
  int          beat_base;
  int          beats_total;
  int          map_exponent;
  int          maps_sent;
  logic        held;
  logic [63:0] held_data;
  logic        held_last;
  logic        expect_sent;

  assign beat = beat_count - beat_base;

  always @(posedge clk) begin
    if (rst) begin
      held        <= 1'b0;
      expect_sent <= 1'b0;
      beat_count  <= 0;
    end else begin
      if (held && rst_n && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
        errors <= errors + 1;
        $display("MISMATCH beat %0d changed while stalled", beat);
      end
      held      <= m_axis_tvalid & ~m_axis_tready & rst_n;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;

      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tdata !== reference_beat(beat, map_exponent)
            || m_axis_tlast !== (beat == beats_total - 1)) begin
          errors <= errors + 1;
          $display("MISMATCH beat %0d: data %h last %b, expected %h last %b (exponent %0d)", beat,
                   m_axis_tdata, m_axis_tlast, reference_beat(beat, map_exponent),
                   beat == beats_total - 1, map_exponent);
        end
        beat_count <= beat_count + 1;
      end

      if (map_sent !== expect_sent) begin
        errors <= errors + 1;
        $display("MISMATCH map_sent %b, expected %b", map_sent, expect_sent);
      end
      expect_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      if (map_sent) begin
        maps_sent <= maps_sent + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Maps
  // --------------------------------------------------------------------------

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog against a hung handshake
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $fatal(1, "sse_stream_out_tb hung at cycle %0d", cycle);
    end
  end

  function automatic logic [15:0] random_mantissa();
    case ($urandom_range(7))
      0:       return 16'h8000;
      1:       return 16'h7FFF;
      2:       return 16'h0000;
      3:       return 16'hFFFF;
      4:       return 16'(16'($urandom_range(15)) - 16'd8);
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic load_map(input int rows, input int exponent);
    for (int w = 0; w < 128; w++) begin
      x_memory[w] = {random_mantissa(), random_mantissa(), random_mantissa(), random_mantissa()};
    end
    map_rows     = 6'(rows);
    x_exponent   = 8'(exponent);
    map_exponent = exponent;
    beat_base    = beat_count;
    beats_total  = 8 * rows;
  endtask

  task automatic send_map(input int rows, input int exponent, input int ready);
    int start;
    int sent_before;
    load_map(rows, exponent);
    ready_percent = ready;
    sent_before   = maps_sent;
    start         = cycle;
    map_valid     = 1'b1;

    while (maps_sent == sent_before && cycle - start < TIMEOUT) begin
      @(negedge clk);
    end
    if (beat != beats_total || maps_sent != sent_before + 1) begin
      errors = errors + 1;
      $display("MISMATCH map of %0d rows: %0d of %0d beats, map_sent %0d", rows, beat,
               beats_total, maps_sent - sent_before);
    end
    if (ready == 100) begin
      $display("FIGURE map_rows %0d cycles %0d", rows, cycle - start);
    end

    // map_valid stays high for a while after map_sent; no second map may start
    repeat ($urandom_range(4)) @(negedge clk);
    map_valid = 1'b0;
    @(negedge clk);
    if (m_axis_tvalid || beat != beats_total) begin
      errors = errors + 1;
      $display("MISMATCH beats after map_sent");
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset in mid-map
  // --------------------------------------------------------------------------

  // tvalid holds through two edges after rst_n falls, drops at the third,
  // and stays low through the fourth edge after rst_n rises. The solver
  // drops map_valid at the third edge, as its own reset does.
  task automatic expect_valid(input string when, input logic value);
    if (m_axis_tvalid !== value) begin
      errors = errors + 1;
      $display("MISMATCH m_axis_tvalid %b %s", m_axis_tvalid, when);
    end
  endtask

  task automatic reset_in_map(input logic late);
    load_map(32, 0);
    ready_percent = 0;
    map_valid     = 1'b1;
    while (!m_axis_tvalid) begin
      @(negedge clk);
    end
    #1;
    if (late) #2;
    rst_n = 1'b0;
    #1;
    expect_valid("right after rst_n fell", 1'b1);
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #1;
      expect_valid($sformatf("after edge %0d of rst_n low", edge_count), 1'(edge_count < 3));
    end
    map_valid = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (late) #2;
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      expect_valid($sformatf("after edge %0d of rst_n high", edge_count), 1'b0);
    end
    repeat (3) @(negedge clk);
    expect_valid("after reset", 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    errors        = 0;
    cycle         = 0;
    maps_sent     = 0;
    beat_base     = 0;
    map_valid     = 1'b0;
    map_rows      = 6'd1;
    x_exponent    = '0;
    ready_percent = 100;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    send_map(32, 0, 100);
    send_map(1, 0, 100);
    send_map(1, -16, 50);
    send_map(32, 0, 30);
    send_map(3, -128, 50);
    send_map(5, 127, 70);
    send_map(2, -17, 50);
    send_map(4, -31, 90);
    send_map(7, 15, 10);
    send_map(8, 14, 50);
    send_map(16, -1, 60);
    send_map(32, 5, 40);
    send_map(9, -5, 50);
    for (int n = 0; n < 10; n++) begin
      send_map(1 + $urandom_range(31), int'($urandom_range(80)) - 40, 1 + $urandom_range(99));
    end

    reset_in_map(1'b0);
    send_map(6, -3, 50);
    reset_in_map(1'b1);
    send_map(6, 2, 50);

    $display("sse_stream_out_tb: %0d maps, %0d mismatches", maps_sent, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "sse_stream_out_tb failed");
    end
    $finish;
  end

endmodule
