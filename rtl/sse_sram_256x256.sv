// ----------------------------------------------------------------------------
// sse_sram_256x256.sv : single-port 256x256 SRAM macro wrapper
// ----------------------------------------------------------------------------

module sse_sram_256x256 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  // Chip enable is held low during shift so that no macro toggles
  logic enable;

  assign enable = ce & ~scan_en;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
