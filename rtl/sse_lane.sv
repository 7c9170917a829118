// ----------------------------------------------------------------------------
// sse_lane.sv : complex multiply-accumulate lane of the correlator
// ----------------------------------------------------------------------------

module sse_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [95:0] op_a,
  input  logic [95:0] op_b,
  input  logic        valid,
  input  logic        first,
  input  logic [1:0]  sample,
  output logic [63:0] result,
  output logic        result_valid
);

  // --------------------------------------------------------------------------
  // Sample count within the item
  // --------------------------------------------------------------------------

  logic [5:0] count;
  logic       last;

  always_ff @(posedge clk) begin
    if (valid) begin
      count <= first ? 6'd1 : count + 6'd1;
    end
  end

  assign last = valid & ~first & (count == 6'd63);

  // --------------------------------------------------------------------------
  // Stage 1: sample select
  // --------------------------------------------------------------------------

  logic [23:0] select_a;
  logic [23:0] select_b;
  logic        first_1;
  logic        last_1;

  always_ff @(posedge clk) begin
    select_a <= op_a[24*sample +: 24];
    select_b <= op_b[24*sample +: 24];
    first_1  <= valid & first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_1 <= 1'b0;
    end else begin
      last_1 <= last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: real products
  // --------------------------------------------------------------------------

  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [11:0] b_i;
  logic signed [11:0] b_q;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;
  logic               first_2;
  logic               last_2;

  assign a_i = select_a[11:0];
  assign a_q = select_a[23:12];
  assign b_i = select_b[11:0];
  assign b_q = select_b[23:12];

  always_ff @(posedge clk) begin
    product_ii <= a_i * b_i;
    product_qq <= a_q * b_q;
    product_qi <= a_q * b_i;
    product_iq <= a_i * b_q;
    first_2    <= first_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_2 <= 1'b0;
    end else begin
      last_2 <= last_1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: a times conj(b)
  // --------------------------------------------------------------------------

  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic               first_3;
  logic               last_3;

  always_ff @(posedge clk) begin
    product_re <= 25'(product_ii) + 25'(product_qq);
    product_im <= 25'(product_qi) - 25'(product_iq);
    first_3    <= first_2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_3 <= 1'b0;
    end else begin
      last_3 <= last_2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: 40-bit accumulate
  // --------------------------------------------------------------------------

  // The accumulators run every cycle without an enable, so that only the adder
  // and the clear mux sit in the loop; first clears them at each item start.
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;
  logic               last_4;

  always_ff @(posedge clk) begin
    if (first_3) begin
      accumulator_re <= 40'(product_re);
      accumulator_im <= 40'(product_im);
    end else begin
      accumulator_re <= accumulator_re + 40'(product_re);
      accumulator_im <= accumulator_im + 40'(product_im);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_4 <= 1'b0;
    end else begin
      last_4 <= last_3;
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (last_4) begin
      result <= {accumulator_im[31:0], accumulator_re[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= last_4;
    end
  end

endmodule
