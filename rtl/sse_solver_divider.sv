// ----------------------------------------------------------------------------
// sse_solver_divider.sv : normalized sequential quotient for CG scalars
// ----------------------------------------------------------------------------

module sse_solver_divider (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [39:0]       numerator,
  input  logic [39:0]       denominator,
  output logic              done,
  output logic [15:0]       quotient,
  output logic signed [6:0] scale
);

  localparam logic [4:0] STEP_IDLE      = 5'd0;
  localparam logic [4:0] STEP_COUNT     = 5'd1;
  localparam logic [4:0] STEP_ALIGN     = 5'd2;
  localparam logic [4:0] STEP_FIRST_BIT = 5'd3;
  localparam logic [4:0] STEP_DONE      = 5'd19;

  logic [4:0]  step;
  logic [39:0] numerator_held;
  logic [39:0] denominator_held;
  logic [5:0]  numerator_shift;
  logic [5:0]  denominator_shift;
  logic [40:0] remainder;
  logic [39:0] divisor;
  logic [15:0] bits;
  logic [40:0] difference;

  function automatic logic [5:0] bit_length(input logic [39:0] value);
    bit_length = '0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  // Step counter
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
    end else if (start) begin
      step <= STEP_COUNT;
    end else if (step == STEP_DONE) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 5'd1;
    end
  end

  // Operands, normalized to bit 39
  assign difference = remainder - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (start) begin
      numerator_held   <= numerator;
      denominator_held <= denominator;
    end

    if (step == STEP_COUNT) begin
      numerator_shift   <= 6'd40 - bit_length(numerator_held);
      denominator_shift <= 6'd40 - bit_length(denominator_held);
    end

    if (step == STEP_ALIGN) begin
      remainder <= {1'b0, numerator_held << numerator_shift};
      divisor   <= denominator_held << denominator_shift;
      bits      <= '0;
    end

    // Restoring division, one quotient bit a cycle
    if (step >= STEP_FIRST_BIT && step < STEP_DONE) begin
      bits <= {bits[14:0], ~difference[40]};
      if (difference[40]) begin
        remainder <= {remainder[39:0], 1'b0};
      end else begin
        remainder <= {difference[39:0], 1'b0};
      end
    end
  end

  // Mantissa in [2^14, 2^15) and its binary scale
  assign done     = (step == STEP_DONE);
  assign quotient = bits[15] ? {1'b0, bits[15:1]} : bits;
  assign scale    = 7'(signed'({1'b0, denominator_shift})) - 7'(signed'({1'b0, numerator_shift}))
                  - (bits[15] ? 7'sd14 : 7'sd15);

endmodule
