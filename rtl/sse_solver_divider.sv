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
  logic [2:0]  numerator_bytes;
  logic [2:0]  denominator_bytes;
  logic [5:0]  numerator_shift;
  logic [5:0]  denominator_shift;
  logic [40:0] remainder;
  logic [39:0] divisor;
  logic [15:0] bits;
  logic [40:0] difference;

  function automatic logic [2:0] leading_zero_bytes(input logic [39:0] value);
    leading_zero_bytes = 3'd4;
    for (int b = 1; b <= 4; b++) begin
      if (value[8*b +: 8] != 8'd0) begin
        leading_zero_bytes = 3'(4 - b);
      end
    end
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [7:0] value);
    leading_zeros = 4'd8;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(7 - i);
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

  // The normalizing shift is split into whole bytes and the last 0..8 bits,
  // one cycle each, to keep a 40-bit barrel shift out of a single cycle. A
  // zero operand still ends with a shift of 40.
  always_ff @(posedge clk) begin
    if (start) begin
      numerator_held   <= numerator;
      denominator_held <= denominator;
    end else if (step == STEP_COUNT) begin
      numerator_held   <= numerator_held << {leading_zero_bytes(numerator_held), 3'b000};
      denominator_held <= denominator_held << {leading_zero_bytes(denominator_held), 3'b000};
    end

    if (step == STEP_COUNT) begin
      numerator_bytes   <= leading_zero_bytes(numerator_held);
      denominator_bytes <= leading_zero_bytes(denominator_held);
    end

    if (step == STEP_ALIGN) begin
      numerator_shift   <= {numerator_bytes, 3'b000} + 6'(leading_zeros(numerator_held[39:32]));
      denominator_shift <= {denominator_bytes, 3'b000} + 6'(leading_zeros(denominator_held[39:32]));
      remainder         <= {1'b0, numerator_held << leading_zeros(numerator_held[39:32])};
      divisor           <= denominator_held << leading_zeros(denominator_held[39:32]);
      bits              <= '0;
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
