// ----------------------------------------------------------------------------
// sse_tb_ahb.sv : AHB-Lite master for the testbench
// ----------------------------------------------------------------------------

module sse_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // ==========================================================================
  // Transfer list
  // ==========================================================================

  localparam int MAX_TRANSFERS = 16;
  localparam int WAIT_LIMIT    = 2000;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [2:0] WORD = 3'b010;

  logic        list_write [MAX_TRANSFERS];
  logic [15:0] list_addr  [MAX_TRANSFERS];
  logic [2:0]  list_size  [MAX_TRANSFERS];
  logic [31:0] list_wdata [MAX_TRANSFERS];
  logic [31:0] list_rdata [MAX_TRANSFERS];
  logic        list_error [MAX_TRANSFERS];
  int          list_wait  [MAX_TRANSFERS];

  int  transfers_done;
  int  hangs;
  int  protocol_errors;
  bit  aborted;
  bit  busy;

  // The slave sees its own hreadyout as the bus hready: it is the only one
  assign hready = hreadyout;

  initial begin
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = IDLE;
    hwrite          = 1'b0;
    hsize           = WORD;
    hwdata          = '0;
    transfers_done  = 0;
    hangs           = 0;
    protocol_errors = 0;
    aborted         = 1'b0;
    busy            = 1'b0;
  end

  // ==========================================================================
  // Bus phases
  // ==========================================================================

  // Outputs change a little after the rising edge, as from a registered
  // master, so that the slave never sees them change on its own edge
  localparam real DRIVE_NS = 0.3;

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr  = '0;
    hsize  = WORD;
  endtask

  task automatic drive_address(input int k);
    hsel   = 1'b1;
    htrans = NONSEQ;
    hwrite = list_write[k];
    haddr  = list_addr[k];
    hsize  = list_size[k];
  endtask

  // Runs transfers 0..count-1 with each address phase overlapping the data
  // phase before it when back_to_back is set. With at_edge set the caller has
  // just seen a rising hclk edge, so the first address phase is sampled on the
  // next one, even if hresetn is released on this edge. A transfer in flight
  // when hresetn is sampled low is abandoned.
  task automatic run(input int count, input bit back_to_back, input bit at_edge = 1'b0);
    int  on_bus;
    int  in_data;
    int  next;
    int  waited;
    bit  error_seen;
    bit  ready;
    bit  response;

    busy    = 1'b1;
    aborted = 1'b0;

    if (!at_edge) begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        busy    = 1'b0;
        return;
      end
    end
    #(DRIVE_NS);
    drive_address(0);
    on_bus     = 0;
    next       = 1;
    in_data    = -1;
    waited     = 0;
    error_seen = 1'b0;

    while (on_bus >= 0 || in_data >= 0) begin
      @(posedge hclk);
      ready    = hreadyout;
      response = hresp;
      if (!hresetn) begin
        aborted = 1'b1;
        #(DRIVE_NS);
        drive_idle();
        busy = 1'b0;
        return;
      end

      // data phase: wait states, then the response
      if (in_data >= 0) begin
        waited++;
        if (!ready) begin
          error_seen |= response;
          if (waited >= WAIT_LIMIT) begin
            $display("ERROR: AHB transfer to %h not answered in %0d cycles", list_addr[in_data], WAIT_LIMIT);
            hangs++;
            #(DRIVE_NS);
            drive_idle();
            busy = 1'b0;
            return;
          end
          continue;
        end

        // An ERROR response takes two cycles, the first with hreadyout low
        if (response && !error_seen) begin
          $display("ERROR: AHB ERROR response to %h without its first cycle", list_addr[in_data]);
          protocol_errors++;
        end
        if (!response && error_seen) begin
          $display("ERROR: AHB response to %h raised hresp in a wait state and ended OKAY", list_addr[in_data]);
          protocol_errors++;
        end
        list_rdata[in_data] = hrdata;
        list_error[in_data] = response;
        list_wait[in_data]  = waited;
        transfers_done++;
        in_data = -1;
      end

      // address phase on the bus is taken on this edge, hready being high
      if (!ready) begin
        continue;
      end
      #(DRIVE_NS);
      if (on_bus >= 0) begin
        in_data    = on_bus;
        waited     = 0;
        error_seen = 1'b0;
        if (list_write[in_data]) begin
          hwdata = list_wdata[in_data];
        end
        if (back_to_back && next < count) begin
          drive_address(next);
          on_bus = next;
          next++;
        end else begin
          drive_idle();
          on_bus = -1;
        end
      end else if (next < count) begin
        drive_address(next);
        on_bus = next;
        next++;
      end
    end

    busy = 1'b0;
  endtask

  // ==========================================================================
  // Single transfers
  // ==========================================================================

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic error,
                       input bit at_edge = 1'b0);
    write_sized(addr, data, WORD, error, at_edge);
  endtask

  task automatic write_sized(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size,
                             output logic error, input bit at_edge = 1'b0);
    list_write[0] = 1'b1;
    list_addr[0]  = addr;
    list_size[0]  = size;
    list_wdata[0] = data;
    list_error[0] = 1'b1;
    run(1, 1'b0, at_edge);
    error = list_error[0];
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic error,
                      input bit at_edge = 1'b0);
    read_sized(addr, WORD, data, error, at_edge);
  endtask

  task automatic read_sized(input logic [15:0] addr, input logic [2:0] size, output logic [31:0] data,
                            output logic error, input bit at_edge = 1'b0);
    list_write[0] = 1'b0;
    list_addr[0]  = addr;
    list_size[0]  = size;
    list_wdata[0] = '0;
    list_error[0] = 1'b1;
    list_rdata[0] = '0;
    run(1, 1'b0, at_edge);
    data  = list_rdata[0];
    error = list_error[0];
  endtask

  // Eight word writes of one kernel line, back to back; returns the ERROR bits
  task automatic write_line(input int line, input logic [255:0] data, input logic [7:0] words,
                            output logic [7:0] errors);
    int count;

    count = 0;
    for (int w = 0; w < 8; w++) begin
      if (words[w]) begin
        list_write[count] = 1'b1;
        list_addr[count]  = 16'h4000 | 16'(line << 5) | 16'(w << 2);
        list_size[count]  = WORD;
        list_wdata[count] = data[32 * w +: 32];
        list_error[count] = 1'b1;
        count++;
      end
    end
    run(count, 1'b1);

    errors = '0;
    count  = 0;
    for (int w = 0; w < 8; w++) begin
      if (words[w]) begin
        errors[w] = list_error[count];
        count++;
      end
    end
  endtask

endmodule
