// ----------------------------------------------------------------------------
// sse_sync.sv : one-bit synchronizer with a chain of flops
// ----------------------------------------------------------------------------

module sse_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  // No reset on the chain, so that only the foreign bit reaches its first flop
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule
