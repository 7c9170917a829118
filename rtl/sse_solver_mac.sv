// ----------------------------------------------------------------------------
// sse_solver_mac.sv : solver multiply, align and 40-bit accumulate
// ----------------------------------------------------------------------------

module sse_solver_mac (
  input  logic               clk,
  input  logic signed [15:0] op_a,
  input  logic signed [15:0] op_b,
  input  logic signed [15:0] base,
  input  logic [4:0]         base_left,
  input  logic [3:0]         base_right,
  input  logic [3:0]         term_left,
  input  logic [4:0]         term_right,
  input  logic               add_mode,
  input  logic               first,
  output logic signed [39:0] acc
);

  logic signed [23:0] product_high;
  logic signed [24:0] product_low;
  logic signed [15:0] base_delay;
  logic signed [39:0] term_wide;
  logic signed [39:0] base_wide;
  logic signed [39:0] term_aligned;
  logic signed [39:0] base_aligned;
  logic signed [39:0] addend;

  // Multiply stage, two partial products so that the stage fits the clock
  always_ff @(posedge clk) begin
    product_high <= op_a * $signed(op_b[15:8]);
    product_low  <= op_a * $signed({1'b0, op_b[7:0]});
    base_delay   <= base;
  end

  // Align stage, partial products summed first
  assign term_wide = (40'(product_high) <<< 8) + 40'(product_low);
  assign base_wide = 40'(base_delay);

  always_ff @(posedge clk) begin
    term_aligned <= (term_wide <<< term_left) >>> term_right;
    base_aligned <= (base_wide <<< base_left) >>> base_right;
  end

  // Accumulate stage
  always_comb begin
    if (add_mode) begin
      addend = base_aligned;
    end else if (first) begin
      addend = '0;
    end else begin
      addend = acc;
    end
  end

  always_ff @(posedge clk) begin
    acc <= addend + term_aligned;
  end

endmodule
