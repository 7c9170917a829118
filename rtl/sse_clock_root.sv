// ----------------------------------------------------------------------------
// sse_clock_root.sv : group and fabric clock selects at the corner
// ----------------------------------------------------------------------------

module sse_clock_root (
  input  logic       clk,
  input  logic       hclk,
  input  logic       shift_clk0,
  input  logic       shift_clk1,
  input  logic       shift_clk2,
  input  logic       shift_clk3,
  input  logic       test_mode,
  output logic [3:0] group_clk,
  output logic       fabric_clk
);

  logic [3:0] shift_clk;

  assign shift_clk = {shift_clk3, shift_clk2, shift_clk1, shift_clk0};

  // Core groups
  for (genvar group = 0; group < 4; group++) begin : g_group
    sse_clock_mux u_mux (
      .clk0    (clk),
      .clk1    (shift_clk[group]),
      .select  (test_mode),
      .clk_out (group_clk[group])
    );
  end

  // Fabric, shifted with group 0
  sse_clock_mux u_fabric_mux (
    .clk0    (hclk),
    .clk1    (shift_clk0),
    .select  (test_mode),
    .clk_out (fabric_clk)
  );

endmodule
