// ----------------------------------------------------------------------------
// sse_cordic.sv : pipelined vectoring CORDIC for phase and magnitude
// ----------------------------------------------------------------------------

module sse_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_item,
  input  logic [4:0]  in_strip,
  input  logic        in_frame_last,
  output logic        in_ready,

  output logic        out_valid,
  output logic [15:0] phase,
  output logic [18:0] mag,
  output logic [7:0]  out_item,
  output logic [4:0]  out_strip,
  output logic        out_frame_last,
  input  logic        out_ready,

  output logic        busy
);

  localparam int ITERATIONS    = 16;
  localparam int STAGES        = 4;
  localparam int WIDTH         = 36;
  localparam int GUARD_BITS    = 2;
  localparam int ANGLE_WIDTH   = 22;
  localparam int PHASE_SHIFT   = ANGLE_WIDTH - 16;
  localparam int MAG_SHIFT     = 11 + GUARD_BITS;
  localparam int MAG_TOP       = MAG_SHIFT + 19;
  localparam int DEPTH         = 4;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  // atan(2^-i) in units of 2^-22 turn
  localparam logic [ANGLE_WIDTH-1:0] ATAN_TABLE [ITERATIONS] = '{
    22'd524288, 22'd309505, 22'd163534, 22'd83012,
    22'd41667,  22'd20854,  22'd10430,  22'd5215,
    22'd2608,   22'd1304,   22'd652,    22'd326,
    22'd163,    22'd81,     22'd41,     22'd20
  };

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------

  logic               accept;
  logic               re_negative;
  logic signed [32:0] wide_im;

  assign accept      = in_valid & in_ready;
  assign re_negative = in_data[31];
  assign wide_im     = {in_data[63], in_data[63:32]};

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The data registers load only for an item that is held or arriving. in_valid
  // opens the gates in the transfer cycle of a new item, before busy rises, so
  // the first load of an item is never lost and no cycle is added.
  logic data_enable;
  logic ring_clk;
  logic queue_clk;

  assign data_enable = busy | in_valid;

  sse_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  sse_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  // --------------------------------------------------------------------------
  // Pre-rotation
  // --------------------------------------------------------------------------

  logic                    start_valid;
  logic                    start_valid_next;
  logic [31:0]             start_x;
  logic signed [32:0]      start_y;
  logic                    start_half;
  logic signed [WIDTH-1:0] entry_x;
  logic signed [WIDTH-1:0] entry_y;
  logic [ANGLE_WIDTH-1:0]  entry_z;
  logic                    insert;

  assign start_valid_next = accept | (start_valid & ~insert);

  // A negative re is turned by a half turn first, which keeps every start
  // vector inside the iterations' range of convergence. Only the bits that
  // can change are held here; the guard bits are appended at the ring entry.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      start_x    <= re_negative ? -in_data[31:0] : in_data[31:0];
      start_y    <= re_negative ? -wide_im : wide_im;
      start_half <= re_negative;
    end
  end

  assign entry_x = {{(WIDTH - 32 - GUARD_BITS){1'b0}}, start_x, {GUARD_BITS{1'b0}}};
  assign entry_y = {{(WIDTH - 33 - GUARD_BITS){start_y[32]}}, start_y, {GUARD_BITS{1'b0}}};
  assign entry_z = {start_half, {(ANGLE_WIDTH - 1){1'b0}}};

  // --------------------------------------------------------------------------
  // Iteration ring
  // --------------------------------------------------------------------------

  // Four iteration stages in a ring; a vector makes four passes, so stage k
  // on pass p does iteration 4p + k. An empty slot carries pass 3, so the
  // pass at the ring's entry is always the last stage's pass plus one and
  // the shift select never waits for the insert decision.
  logic                    ring_valid [STAGES];
  logic [1:0]              ring_pass  [STAGES];
  logic signed [WIDTH-1:0] ring_x     [STAGES];
  logic signed [WIDTH-1:0] ring_y     [STAGES];
  logic [ANGLE_WIDTH-1:0]  ring_z     [STAGES];
  logic                    stage_valid [STAGES];
  logic [1:0]              stage_pass  [STAGES];
  logic signed [WIDTH-1:0] stage_x     [STAGES];
  logic signed [WIDTH-1:0] stage_y     [STAGES];
  logic [ANGLE_WIDTH-1:0]  stage_z     [STAGES];
  logic                    last_pass;
  logic                    recirculate;

  assign last_pass   = (ring_pass[STAGES-1] == 2'd3);
  assign recirculate = ring_valid[STAGES-1] & ~last_pass;
  assign insert      = start_valid & last_pass;

  // Ring entry
  assign stage_valid[0] = insert | recirculate;
  assign stage_pass[0]  = ring_pass[STAGES-1] + 2'd1;
  assign stage_x[0]     = insert ? entry_x : ring_x[STAGES-1];
  assign stage_y[0]     = insert ? entry_y : ring_y[STAGES-1];
  assign stage_z[0]     = insert ? entry_z : ring_z[STAGES-1];

  for (genvar k = 1; k < STAGES; k++) begin : g_link
    assign stage_valid[k] = ring_valid[k-1];
    assign stage_pass[k]  = ring_pass[k-1];
    assign stage_x[k]     = ring_x[k-1];
    assign stage_y[k]     = ring_y[k-1];
    assign stage_z[k]     = ring_z[k-1];
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [3:0]              iteration;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;
    logic [ANGLE_WIDTH-1:0]  angle;

    assign iteration = {stage_pass[k], 2'(k)};
    assign x_shifted = stage_x[k] >>> iteration;
    assign y_shifted = stage_y[k] >>> iteration;
    assign angle     = ATAN_TABLE[iteration];

    always_ff @(posedge ring_clk) begin
      if (stage_valid[k]) begin
        if (stage_y[k][WIDTH-1]) begin
          ring_x[k] <= stage_x[k] - y_shifted;
          ring_y[k] <= stage_y[k] + x_shifted;
          ring_z[k] <= stage_z[k] - angle;
        end else begin
          ring_x[k] <= stage_x[k] + y_shifted;
          ring_y[k] <= stage_y[k] - x_shifted;
          ring_z[k] <= stage_z[k] + angle;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ring_valid[k] <= 1'b0;
        ring_pass[k]  <= 2'd3;
      end else begin
        ring_valid[k] <= stage_valid[k];
        ring_pass[k]  <= stage_valid[k] ? stage_pass[k] : 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  logic                     result_valid;
  logic [15:0]              result_phase;
  logic [18:0]              result_mag;
  logic [WIDTH-1:MAG_SHIFT] mag_field;
  logic [ANGLE_WIDTH-1:0]   final_z;

  // final x is never negative, and the guard bits sit below MAG_SHIFT
  assign result_valid = ring_valid[STAGES-1] & last_pass;
  assign mag_field    = ring_x[STAGES-1][WIDTH-1:MAG_SHIFT];
  assign final_z      = ring_z[STAGES-1];
  assign result_phase = final_z[ANGLE_WIDTH-1:PHASE_SHIFT] + 16'(final_z[PHASE_SHIFT-1]);
  assign result_mag   = (mag_field[WIDTH-1:MAG_TOP] != '0) ? '1 : mag_field[MAG_TOP-1:MAG_SHIFT];

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------

  // Every transfer reserves an entry for its tags, and the result fills the
  // same entry when it leaves the ring. in_ready is a registered credit, so
  // the ring never has to stall.
  logic [15:0]              phase_entry [DEPTH];
  logic [18:0]              mag_entry   [DEPTH];
  logic [7:0]               item_entry  [DEPTH];
  logic [4:0]               strip_entry [DEPTH];
  logic                     last_entry  [DEPTH];
  logic                     zero_entry  [DEPTH];
  logic [POINTER_WIDTH-1:0] tag_pointer;
  logic [POINTER_WIDTH-1:0] result_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   allocated;
  logic [COUNT_WIDTH-1:0]   completed;
  logic [COUNT_WIDTH-1:0]   allocated_next;
  logic [COUNT_WIDTH-1:0]   completed_next;
  logic                     pop;

  function automatic logic [POINTER_WIDTH-1:0] next_entry(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign pop            = out_valid & out_ready;
  assign allocated_next = allocated + COUNT_WIDTH'(accept) - COUNT_WIDTH'(pop);
  assign completed_next = completed + COUNT_WIDTH'(result_valid) - COUNT_WIDTH'(pop);

  // Entries
  always_ff @(posedge queue_clk) begin
    if (accept) begin
      item_entry[tag_pointer]  <= in_item;
      strip_entry[tag_pointer] <= in_strip;
      last_entry[tag_pointer]  <= in_frame_last;
      zero_entry[tag_pointer]  <= (in_data == '0);
    end

    if (result_valid) begin
      phase_entry[result_pointer] <= zero_entry[result_pointer] ? '0 : result_phase;
      mag_entry[result_pointer]   <= result_mag;
    end
  end

  // Pointers and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pointer    <= '0;
      result_pointer <= '0;
      read_pointer   <= '0;
      allocated      <= '0;
      completed      <= '0;
      in_ready       <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      tag_pointer    <= accept ? next_entry(tag_pointer) : tag_pointer;
      result_pointer <= result_valid ? next_entry(result_pointer) : result_pointer;
      read_pointer   <= pop ? next_entry(read_pointer) : read_pointer;
      allocated      <= allocated_next;
      completed      <= completed_next;
      in_ready       <= (allocated_next < COUNT_WIDTH'(DEPTH)) & ~start_valid_next;
      out_valid      <= (completed_next != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  assign phase          = phase_entry[read_pointer];
  assign mag            = mag_entry[read_pointer];
  assign out_item       = item_entry[read_pointer];
  assign out_strip      = strip_entry[read_pointer];
  assign out_frame_last = last_entry[read_pointer];

  // Every accepted item holds a queue entry until it leaves
  assign busy = (allocated != '0);

endmodule
