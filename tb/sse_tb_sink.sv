// ----------------------------------------------------------------------------
// sse_tb_sink.sv : slowness stream sink and map checker
// ----------------------------------------------------------------------------

module sse_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  localparam int MAX_BEATS  = 8192;
  localparam int MAX_MAPS   = 64;
  localparam int MAX_REPORT = 8;

  logic [63:0] expected [MAX_BEATS];
  int          expected_count;
  int          map_beats;

  int          ready_percent;
  logic [31:0] ready_state;
  bit          hold_low;

  int          received;
  int          maps;
  int          mismatches;
  int          checked;
  int          framing_errors;
  int          protocol_errors;
  int          extra_beats;
  longint      map_first_cycle [MAX_MAPS];
  longint      map_last_cycle  [MAX_MAPS];

  logic        last_valid;
  logic        last_ready;
  logic [63:0] last_data;
  logic        last_tlast;
  bit          reset_since_edge;

  initial begin
    tready          = 1'b0;
    expected_count  = 0;
    map_beats       = 8;
    ready_percent   = 100;
    ready_state     = 32'h6A09E667;
    hold_low        = 1'b1;
    received        = 0;
    maps            = 0;
    mismatches      = 0;
    checked         = 0;
    framing_errors  = 0;
    protocol_errors = 0;
    extra_beats     = 0;
    last_valid      = 1'b0;
    last_ready      = 1'b0;
    last_data       = '0;
    last_tlast      = 1'b0;
    reset_since_edge = 1'b1;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  // Appends the maps of a case to the expected beats
  task automatic expect_file(input string name, input int beats);
    $readmemh(name, expected, expected_count, expected_count + beats - 1);
    expected_count += beats;
  endtask

  // Appends beats of one value, for maps the specification fixes
  task automatic expect_value(input logic [63:0] value, input int beats);
    for (int n = 0; n < beats; n++) begin
      expected[expected_count + n] = value;
    end
    expected_count += beats;
  endtask

  // A new segment: nothing received, nothing expected
  task automatic restart(input int beats_in_map, input int percent, input logic [31:0] seed);
    expected_count = 0;
    map_beats      = beats_in_map;
    ready_percent  = percent;
    ready_state    = seed;
    received       = 0;
    maps           = 0;
  endtask

  task automatic hold(input bit enable);
    hold_low = enable;
  endtask

  // ==========================================================================
  // Stream
  // ==========================================================================

  always @(negedge rst_n) begin
    reset_since_edge = 1'b1;
  end

  always @(posedge clk) begin
    bit accepted;
    int index;
    int position;

    accepted = tvalid && tready;

    // A valid beat stays on the bus, unchanged, until it is taken
    if (!reset_since_edge && last_valid && !last_ready) begin
      if (!tvalid || tdata !== last_data || tlast !== last_tlast) begin
        $display("ERROR: m_axis beat changed or dropped before it was taken, cycle %0d", cycle);
        protocol_errors++;
      end
    end

    if (accepted) begin
      index    = received;
      position = map_beats > 0 ? index % map_beats : 0;

      if (position == 0 && maps < MAX_MAPS) begin
        map_first_cycle[maps] = cycle;
      end

      if (index >= expected_count) begin
        if (extra_beats < MAX_REPORT) begin
          $display("ERROR: m_axis beat %0d beyond the %0d expected, cycle %0d", index, expected_count, cycle);
        end
        extra_beats++;
      end else if (tdata !== expected[index]) begin
        checked++;
        if (mismatches < MAX_REPORT) begin
          $display("ERROR: map %0d beat %0d: got %h, expected %h", index / map_beats, position, tdata,
                   expected[index]);
        end
        mismatches++;
      end else begin
        checked++;
      end

      if (tlast !== (position == map_beats - 1)) begin
        if (framing_errors < MAX_REPORT) begin
          $display("ERROR: map %0d beat %0d: tlast %b", index / map_beats, position, tlast);
        end
        framing_errors++;
      end

      if (position == map_beats - 1) begin
        if (maps < MAX_MAPS) begin
          map_last_cycle[maps] = cycle;
        end
        maps++;
      end
      received++;
    end

    last_valid       = tvalid;
    last_ready       = tready;
    last_data        = tdata;
    last_tlast       = tlast;
    reset_since_edge = !rst_n;

    ready_state = xorshift(ready_state);
    tready <= !hold_low && (ready_state % 100) < ready_percent;
  end

endmodule
