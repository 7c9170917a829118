// ----------------------------------------------------------------------------
// sse_reset_sync.sv : core reset pin to synchronous active-high reset
// ----------------------------------------------------------------------------

module sse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  // Assertion and release both wait two core edges, because scan flops have
  // no asynchronous clear; the pin handshake registers cover the gap.
  sse_sync #(
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (released)
  );

  assign rst = ~released;

endmodule
