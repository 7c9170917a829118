// ----------------------------------------------------------------------------
// sse_result_buffer.sv : double-banked correlation results toward the CORDIC
// ----------------------------------------------------------------------------

module sse_result_buffer
  import sse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Crossbar
  input  logic                  claim,
  input  logic                  claim_bank,
  input  logic [4:0]            claim_strip,
  input  logic                  claim_frame_last,
  input  logic [3:0]            round_lanes,
  output logic [1:0]            bank_free,

  // Lanes
  input  logic [LANES*64-1:0]   lane_result,
  input  logic                  lane_result_valid,

  // CORDIC
  output logic                  out_valid,
  output logic [63:0]           out_data,
  output logic [7:0]            out_item,
  output logic [4:0]            out_strip,
  output logic                  out_frame_last,
  input  logic                  out_ready,

  output logic                  busy
);

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------

  // A bank is claimed when its strip's first round starts and freed when its
  // item 255 has been read. filled counts the items written so far; reads
  // follow it, so a strip drains while its later rounds still run.
  logic [1:0] claimed;
  logic [8:0] filled [2];
  logic [4:0] tag_strip [2];
  logic [1:0] tag_frame_last;

  // --------------------------------------------------------------------------
  // Write sequence
  // --------------------------------------------------------------------------

  // The lanes hold their results for a whole round, so the round's results
  // are written one lane a cycle, in item order, from the lanes' registers.
  localparam int LANE_BITS = $clog2(LANES);

  logic [3:0]           write_left;
  logic [LANE_BITS-1:0] write_lane;
  logic                 write_bank;
  logic [7:0]           write_item;
  logic                 write;

  assign write = (write_left != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_left <= '0;
      write_bank <= 1'b0;
      write_item <= '0;
    end else if (lane_result_valid) begin
      write_left <= round_lanes;
    end else if (write) begin
      write_left <= write_left - 4'd1;
      write_item <= write_item + 8'd1;
      write_bank <= write_bank ^ (write_item == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_result_valid) begin
      write_lane <= '0;
    end else if (write) begin
      write_lane <= write_lane + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  logic       read_bank;
  logic [7:0] read_item;
  logic       read_available;
  logic       read;
  logic [2:0] credit_used;
  logic       pop;

  // Reads in flight and entries held may not exceed the two output entries
  logic       pipe_valid [2];
  logic [1:0] occupancy;

  assign pop            = out_valid & out_ready;
  assign credit_used    = 3'(occupancy) + 3'(pipe_valid[0]) + 3'(pipe_valid[1]) - 3'(pop);
  assign read_available = claimed[read_bank] & ({1'b0, read_item} < filled[read_bank]);
  assign read           = read_available & (credit_used < 3'd2) & ~(write & (write_bank == read_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
      read_item <= '0;
    end else if (read) begin
      read_item <= read_item + 8'd1;
      read_bank <= read_bank ^ (read_item == 8'd255);
    end
  end

  // --------------------------------------------------------------------------
  // Bank claim, fill and release
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_state
    logic claim_this;
    logic write_this;
    logic release_this;

    assign claim_this   = claim & (claim_bank == 1'(b));
    assign write_this   = write & (write_bank == 1'(b));
    assign release_this = read & (read_bank == 1'(b)) & (read_item == 8'd255);

    always_ff @(posedge clk) begin
      if (rst) begin
        claimed[b] <= 1'b0;
      end else if (claim_this) begin
        claimed[b] <= 1'b1;
      end else if (release_this) begin
        claimed[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst | claim_this) begin
        filled[b] <= '0;
      end else if (write_this) begin
        filled[b] <= filled[b] + 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (claim_this) begin
        tag_strip[b]      <= claim_strip;
        tag_frame_last[b] <= claim_frame_last;
      end
    end
  end

  assign bank_free = ~claimed;

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  logic [1:0]  sram_ce;
  logic [1:0]  sram_we;
  logic [7:0]  sram_addr [2];
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_sram
    logic write_this;
    logic read_this;

    assign write_this = write & (write_bank == 1'(b));
    assign read_this  = read & (read_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce[b] <= 1'b0;
        sram_we[b] <= 1'b0;
      end else begin
        sram_ce[b] <= write_this | read_this;
        sram_we[b] <= write_this;
      end
    end

    always_ff @(posedge clk) begin
      sram_addr[b] <= write_this ? write_item : read_item;
    end

    sse_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (sram_ce[b]),
      .we      (sram_we[b]),
      .addr    (sram_addr[b]),
      .wdata   (sram_wdata),
      .rdata   (sram_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    sram_wdata <= lane_result[64*write_lane +: 64];
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic       pipe_bank [2];
  logic [7:0] pipe_item [2];
  logic [4:0] pipe_strip [2];
  logic       pipe_frame_last [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid[0] <= 1'b0;
      pipe_valid[1] <= 1'b0;
    end else begin
      pipe_valid[0] <= read;
      pipe_valid[1] <= pipe_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    pipe_bank[0]       <= read_bank;
    pipe_item[0]       <= read_item;
    pipe_strip[0]      <= tag_strip[read_bank];
    pipe_frame_last[0] <= tag_frame_last[read_bank];
    pipe_bank[1]       <= pipe_bank[0];
    pipe_item[1]       <= pipe_item[0];
    pipe_strip[1]      <= pipe_strip[0];
    pipe_frame_last[1] <= pipe_frame_last[0];
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  localparam int ENTRY_BITS = 64 + 8 + 5 + 1;

  logic [ENTRY_BITS-1:0] entry [2];
  logic [ENTRY_BITS-1:0] arriving;
  logic                  head;
  logic                  tail;

  assign arriving = {pipe_frame_last[1], pipe_strip[1], pipe_item[1], pipe_bank[1] ? sram_rdata[1] : sram_rdata[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      head      <= 1'b0;
      tail      <= 1'b0;
    end else begin
      occupancy <= occupancy + 2'(pipe_valid[1]) - 2'(pop);
      head      <= head ^ pop;
      tail      <= tail ^ pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[1]) begin
      entry[tail] <= arriving;
    end
  end

  assign out_valid = (occupancy != 2'd0);
  assign {out_frame_last, out_strip, out_item, out_data} = entry[head];

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  assign busy = (|claimed) | write | out_valid | pipe_valid[0] | pipe_valid[1];

endmodule
