// ----------------------------------------------------------------------------
// sse_ahb.sv : AHB-Lite slave, register decode and kernel staging
// ----------------------------------------------------------------------------

module sse_ahb
  import sse_pkg::*;
(
  input  logic          clk,
  input  logic          hresetn,

  // AHB-Lite
  input  logic          hsel,
  input  logic          hwrite,
  input  logic          hready,
  input  logic [15:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,
  output logic          irq,

  // Crossing
  output logic          access_start,
  output logic          access_write,
  output logic          access_kernel,
  output logic [4:0]    access_index,
  output logic [25:0]   access_wdata,
  output logic [7:0]    staged_line,
  output logic [255:0]  staged_data,
  input  logic          access_ready,
  input  logic          access_done,
  input  logic          access_error,
  input  logic [31:0]   access_rdata,
  input  logic          core_in_reset,
  input  logic          core_irq,
  input  logic          kernel_granted
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE     = {16'h55E0, 8'(LANES), 8'h01};
  localparam logic [2:0]  SIZE_WORD    = 3'b010;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    CORE_REQUEST,
    CORE_WAIT,
    KERNEL_CHECK,
    ERROR_FIRST
  } state_t;

  state_t      state;
  logic        transfer;
  logic        word_size;
  logic        register_space;
  logic        kernel_space;
  logic        id_register;
  logic        core_register;
  logic [2:0]  kernel_word;
  logic        kernel_refused;

  assign transfer       = hsel & hready & (htrans == TRANS_NONSEQ | htrans == TRANS_SEQ);
  assign word_size      = (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
  assign register_space = (haddr[15:7] == 9'd0);
  assign kernel_space   = (haddr[15:13] == 3'b010);
  assign id_register    = register_space & (haddr[6:2] == 5'd0);
  assign core_register  = register_space & ((haddr[6:5] == 2'b00 & haddr[4:2] != 3'd0) | haddr[6]);
  assign kernel_word    = haddr[4:2];
  assign kernel_refused = ~hwrite | ~word_size | core_in_reset | ~kernel_granted;

  // --------------------------------------------------------------------------
  // Transfer state and response
  // --------------------------------------------------------------------------

  logic        data_write;
  logic        data_kernel;
  logic [4:0]  data_index;
  logic [7:0]  data_line;
  logic        stage_pending;
  logic [2:0]  stage_word;
  logic        stage_clear;
  logic [6:0]  stage_mask;
  logic        line_complete;

  assign line_complete = (stage_mask == 7'h7F) & (staged_line == data_line) & ~core_in_reset;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
    end else begin
      case (state)

        IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (transfer) begin
            if (id_register) begin
              if (!word_size) begin
                state     <= ERROR_FIRST;
                hreadyout <= 1'b0;
                hresp     <= 1'b1;
              end else if (!hwrite) begin
                hrdata <= ID_VALUE;
              end
            end else if (core_register) begin
              if (!word_size || core_in_reset) begin
                state     <= ERROR_FIRST;
                hreadyout <= 1'b0;
                hresp     <= 1'b1;
              end else begin
                state     <= CORE_REQUEST;
                hreadyout <= 1'b0;
              end
            end else if (kernel_space) begin
              if (kernel_refused) begin
                state     <= ERROR_FIRST;
                hreadyout <= 1'b0;
                hresp     <= 1'b1;
              end else if (kernel_word == 3'd7) begin
                state     <= KERNEL_CHECK;
                hreadyout <= 1'b0;
              end
            end else if (!hwrite) begin
              hrdata <= 32'd0;
            end
          end
        end

        // Word 7 is checked in its data phase, after word 6 has landed
        KERNEL_CHECK: begin
          if (line_complete) begin
            state <= CORE_REQUEST;
          end else begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end

        CORE_REQUEST: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (access_ready) begin
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (access_done) begin
            if (access_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state     <= IDLE;
              hreadyout <= 1'b1;
              if (!data_write) begin
                hrdata <= access_rdata;
              end
            end
          end else if (core_in_reset) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end

        // Second cycle of the two-cycle ERROR response
        ERROR_FIRST: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end

        default: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
        end

      endcase
    end
  end

  // Address phase fields for the data phase
  always_ff @(posedge clk) begin
    if (state == IDLE && transfer) begin
      data_write  <= hwrite;
      data_kernel <= kernel_space;
      data_index  <= haddr[6:2];
      data_line   <= haddr[12:5];
      stage_word  <= kernel_word;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing requests
  // --------------------------------------------------------------------------

  assign access_start  = (state == CORE_REQUEST) & access_ready & ~core_in_reset;
  assign access_write  = data_write;
  assign access_kernel = data_kernel;
  assign access_index  = data_index;
  assign access_wdata  = hwdata[25:0];

  // --------------------------------------------------------------------------
  // Kernel staging line
  // --------------------------------------------------------------------------

  // Words 0 to 6 answer OKAY at once and land at the end of their data phase
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      stage_pending <= 1'b0;
    end else begin
      stage_pending <= (state == IDLE) & transfer & kernel_space & ~kernel_refused & (kernel_word != 3'd7);
    end
  end

  // Every refused kernel access, every commit and a lost grant empty the line
  assign stage_clear = ~kernel_granted
                     | ((state == IDLE) & transfer & kernel_space & kernel_refused)
                     | ((state == KERNEL_CHECK) & ~line_complete)
                     | ((state == CORE_WAIT) & data_kernel & access_done);

  always_ff @(posedge clk) begin
    if (!hresetn || stage_clear) begin
      stage_mask <= 7'd0;
    end else if (stage_pending) begin
      if (stage_mask == 7'd0 || staged_line != data_line) begin
        stage_mask <= 7'd1 << stage_word;
      end else begin
        stage_mask <= stage_mask | (7'd1 << stage_word);
      end
    end
  end

  // A write to another line restarts the staging with that word
  always_ff @(posedge clk) begin
    if (stage_pending) begin
      staged_line <= data_line;
      for (int word = 0; word < 8; word++) begin
        if (stage_word == word[2:0]) begin
          staged_data[word*32 +: 32] <= hwdata;
        end
      end
    end else if (state == KERNEL_CHECK && line_complete) begin
      staged_data[255:224] <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= core_irq;
    end
  end

endmodule
