// ----------------------------------------------------------------------------
// sse_unwrap.sv : phase unwrap across the pairs of a patch
// ----------------------------------------------------------------------------

module sse_unwrap (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [15:0]  in_phase,
  input  logic [18:0]  in_mag,
  input  logic [7:0]   in_item,
  input  logic [4:0]   in_strip,
  input  logic         in_frame_last,
  output logic         in_ready,

  input  logic [159:0] pair_scale,

  output logic         meas_valid,
  output logic [38:0]  meas_data,
  output logic [12:0]  meas_slot,
  output logic         meas_frame_last,
  input  logic         meas_ready,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic [15:0] input_phase;
  logic [18:0] input_mag;
  logic [12:0] input_slot;
  logic        input_last;
  logic [9:0]  input_scale;
  logic        load_input;
  logic        first_pair;

  assign in_ready   = ~input_valid;
  assign load_input = in_valid & in_ready;
  assign first_pair = (in_item[3:0] == 4'd0);

  // Pair 0 of a patch takes a zero scale, which stands for u(-1) = 0
  always_ff @(posedge clk) begin
    if (load_input) begin
      input_phase <= in_phase;
      input_mag   <= in_mag;
      input_slot  <= {in_strip, in_item};
      input_last  <= in_frame_last & (in_item == 8'd255);
      input_scale <= first_pair ? 10'd0 : pair_scale[10*in_item[3:0] +: 10];
    end
  end

  // --------------------------------------------------------------------------
  // Prediction product
  // --------------------------------------------------------------------------

  // An item enters the product stage only when the stage is empty, so the
  // previous item's u already stands in the output register. The loop
  // u(j-1) -> P(j) -> u(j) therefore takes two cycles a measurement.
  logic               product_valid;
  logic signed [21:0] predicted;
  logic [15:0]        product_phase;
  logic [18:0]        product_mag;
  logic [12:0]        product_slot;
  logic               product_last;
  logic               move_product;
  logic               move_output;
  logic signed [29:0] previous_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [29:0] scale_wide;

  assign move_product  = input_valid & ~product_valid;
  assign move_output   = product_valid & (~meas_valid | meas_ready);
  assign previous_wide = {{10{meas_data[19]}}, meas_data[19:0]};
  assign scale_wide    = {20'd0, input_scale};
  assign product       = previous_wide * scale_wide;

  always_ff @(posedge clk) begin
    if (move_product) begin
      predicted     <= product[29:8];
      product_phase <= input_phase;
      product_mag   <= input_mag;
      product_slot  <= input_slot;
      product_last  <= input_last;
    end
  end

  // --------------------------------------------------------------------------
  // Wrap count and saturation
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [6:0]  turns;
  logic signed [22:0] unwrapped;
  logic signed [19:0] saturated;

  assign offset    = 23'(predicted) - 23'($signed(product_phase)) + 23'sd32768;
  assign turns     = offset[22:16];
  assign unwrapped = 23'($signed(product_phase)) + {turns, 16'd0};
  assign saturated = (unwrapped[22:19] == 4'b0000 || unwrapped[22:19] == 4'b1111) ? unwrapped[19:0]
                   : unwrapped[22] ? 20'sh80000 : 20'sh7FFFF;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (move_output) begin
      meas_data[38:20] <= product_mag;
      meas_slot        <= product_slot;
      meas_frame_last  <= product_last;
    end
  end

  // u is cleared by reset, so that the first product is a known zero
  always_ff @(posedge clk) begin
    if (rst) begin
      meas_data[19:0] <= '0;
    end else if (move_output) begin
      meas_data[19:0] <= saturated;
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
      meas_valid    <= 1'b0;
    end else begin
      input_valid   <= load_input | (input_valid & ~move_product);
      product_valid <= move_product | (product_valid & ~move_output);
      meas_valid    <= move_output | (meas_valid & ~meas_ready);
    end
  end

  assign busy = input_valid | product_valid | meas_valid;

endmodule
