// ----------------------------------------------------------------------------
// sse_angle_buffer.sv : two strip banks of one angle
// ----------------------------------------------------------------------------

module sse_angle_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Writer
  input  logic         wr_valid,
  input  logic [31:0]  wr_sample,
  input  logic         wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [1:0]   wr_slot,

  // Crossbar
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  // --------------------------------------------------------------------------
  // Staging of slots 0 to 2
  // --------------------------------------------------------------------------

  logic [31:0] staging [3];

  for (genvar s = 0; s < 3; s++) begin : g_staging
    always_ff @(posedge clk) begin
      if (wr_valid & (wr_slot == 2'(s))) begin
        staging[s] <= wr_sample;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  // The word is written in the cycle that slot 3 arrives, straight from the
  // staging registers and the writer's output register.
  logic         write;
  logic [127:0] write_word;
  logic [1:0]   chip_enable;
  logic [1:0]   write_enable;
  logic [7:0]   address [2];
  logic [127:0] read_word [2];

  assign write      = wr_valid & (wr_slot == 2'd3);
  assign write_word = {wr_sample, staging[2], staging[1], staging[0]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write_enable[b] = write & (wr_bank == 1'(b));
    assign chip_enable[b]  = write_enable[b] | (rd_en & (rd_bank == 1'(b)));
    assign address[b]      = write_enable[b] ? wr_addr : rd_addr;

    sse_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (chip_enable[b]),
      .we      (write_enable[b]),
      .addr    (address[b]),
      .wdata   (write_word),
      .rdata   (read_word[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // Macro output is unknown after a cycle without chip enable, so the
  // register loads only in the cycle after a read.
  logic read_pending;
  logic read_pending_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_bank <= rd_bank;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= read_pending_bank ? read_word[1] : read_word[0];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  bank_conflict : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(write && rd_en && (wr_bank == rd_bank))
  ) else $error("angle buffer: read and write of one bank in one cycle");

endmodule
