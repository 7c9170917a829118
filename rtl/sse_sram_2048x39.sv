// ----------------------------------------------------------------------------
// sse_sram_2048x39.sv : single-port 2048x39 SRAM macro wrapper
// ----------------------------------------------------------------------------

module sse_sram_2048x39 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [10:0]   addr,
  input  logic [38:0]   wdata,
  output logic [38:0]   rdata
);

  // Chip enable is held low during shift so that no macro toggles
  logic enable;

  assign enable = ce & ~scan_en;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
