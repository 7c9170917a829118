// ----------------------------------------------------------------------------
// sse_clock_mux.sv : static 2:1 clock select from kit cells
// ----------------------------------------------------------------------------

module sse_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The select is static in every mode, so a plain AND-OR selects without a
  // glitch-free handover; the cell is instantiated to keep the clock path fixed.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
