// ----------------------------------------------------------------------------
// sse_tb_source.sv : beamformer stream source for the testbench
// ----------------------------------------------------------------------------

module sse_tb_source (
  input  logic         clk,
  input  longint       cycle,
  output logic [255:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  output logic         tuser,
  input  logic         tready
);

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  localparam int STRIP_BEATS = 1024;
  localparam int FILE_BEATS  = 4 * STRIP_BEATS;
  localparam int MAX_STRIPS  = 512;

  logic [255:0] file_beats [FILE_BEATS];

  bit          from_file;
  bit           from_constant;
  logic [255:0] constant_beat;
  int          file_strips;
  logic [31:0] prng_state;
  int          frame_strips;
  int          gap_percent;
  logic [31:0] gap_state;

  int          misplaced_tlast;
  bit          flush;
  int          queued_strips;
  int          strip_count;
  int          beat;

  longint      first_cycle;
  longint      tlast_cycle [MAX_STRIPS];
  int          accepted_strips;
  longint      accepted_beats;

  initial begin
    tdata           = '0;
    tvalid          = 1'b0;
    tlast           = 1'b0;
    tuser           = 1'b0;
    from_file       = 1'b0;
    from_constant   = 1'b0;
    constant_beat   = '0;
    file_strips     = 0;
    prng_state      = 32'h1;
    frame_strips    = 1;
    gap_percent     = 0;
    gap_state       = 32'h2545F491;
    misplaced_tlast = -1;
    flush           = 1'b0;
    queued_strips   = 0;
    strip_count     = 0;
    beat            = 0;
    first_cycle     = 0;
    accepted_strips = 0;
    accepted_beats  = 0;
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

  // Beats of file strips, or of the xorshift32 sequence from seed, one step
  // a sample, sample 0 of a beat first
  task automatic load_file(input string name, input int strips);
    $readmemh(name, file_beats, 0, strips * STRIP_BEATS - 1);
    from_file     = 1'b1;
    from_constant = 1'b0;
    file_strips   = strips;
  endtask

  task automatic use_prng(input logic [31:0] seed);
    from_file     = 1'b0;
    from_constant = 1'b0;
    prng_state    = seed;
  endtask

  // Every beat the same
  task automatic use_constant(input logic [255:0] beat);
    from_file     = 1'b0;
    from_constant = 1'b1;
    constant_beat = beat;
  endtask

  // A new segment starts at beat 0 of a frame and drops tvalid at once, as
  // a source does when its own side is reset
  task automatic restart(input int strips_in_frame, input int gaps, input logic [31:0] gap_seed);
    frame_strips    = strips_in_frame;
    gap_percent     = gaps;
    gap_state       = gap_seed;
    queued_strips   = 0;
    strip_count     = 0;
    beat            = 0;
    accepted_strips = 0;
    accepted_beats  = 0;
    flush           = 1'b1;
  endtask

  task automatic queue(input int strips);
    queued_strips += strips;
  endtask

  // Adds a tlast on beat `position` of every strip, -1 for none
  task automatic misplace_tlast(input int position);
    misplaced_tlast = position;
  endtask

  function automatic logic [255:0] next_beat();
    logic [255:0] data;
    if (from_file) begin
      data = file_beats[(strip_count % file_strips) * STRIP_BEATS + beat];
    end else if (from_constant) begin
      data = constant_beat;
    end else begin
      for (int k = 0; k < 8; k++) begin
        prng_state     = xorshift(prng_state);
        data[32*k +: 32] = prng_state;
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Stream
  // ==========================================================================

  always @(posedge clk) begin
    bit accepted;
    bit gap;

    accepted  = tvalid && tready;
    gap_state = xorshift(gap_state);
    gap       = (gap_state % 100) < gap_percent;

    // A restart drops the beat on the bus; restarts happen only while tready
    // is low, so nothing is taken at this edge
    if (flush) begin
      flush   = 1'b0;
      tvalid <= 1'b0;
      tlast  <= 1'b0;
      tuser  <= 1'b0;
    end else begin
      if (accepted) begin
        if (accepted_beats == 0) begin
          first_cycle = cycle;
        end
        accepted_beats++;
        if (beat == STRIP_BEATS - 1) begin
          if (accepted_strips < MAX_STRIPS) begin
            tlast_cycle[accepted_strips] = cycle;
          end
          accepted_strips++;
        end
        beat++;
        if (beat == STRIP_BEATS) begin
          beat = 0;
          strip_count++;
        end
      end

      // A beat on the bus stays until it is taken
      if (accepted || !tvalid) begin
        if (strip_count < queued_strips && !gap) begin
          tdata  <= next_beat();
          tvalid <= 1'b1;
          tlast  <= beat == STRIP_BEATS - 1 || beat == misplaced_tlast;
          tuser  <= beat == 0 && strip_count % frame_strips == 0;
        end else begin
          tvalid <= 1'b0;
          tlast  <= 1'b0;
          tuser  <= 1'b0;
        end
      end
    end
  end

endmodule
