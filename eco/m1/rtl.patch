--- a/rtl/sse_ahb.sv
+++ b/rtl/sse_ahb.sv
@@ -42,7 +42,10 @@
   // Address decode
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE     = {16'h55E0, 8'(LANES), 8'h02};
+  // Version: speed grade (1 for 1.25 GHz) over the function revision
+  localparam logic [3:0]  ID_GRADE     = 4'd1;
+  localparam logic [3:0]  ID_REVISION  = 4'd3;
+  localparam logic [31:0] ID_VALUE     = {16'h55E0, 8'(LANES), ID_GRADE, ID_REVISION};
   localparam logic [2:0]  SIZE_WORD    = 3'b010;
   localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
   localparam logic [1:0]  TRANS_SEQ    = 2'b11;
--- a/rtl/sse_reset_sync.sv
+++ b/rtl/sse_reset_sync.sv
@@ -8,7 +8,9 @@
   output logic rst
 );
 
-  logic released;
+  logic       released;
+  logic [2:0] reset_delay;
+  logic       running;
 
   // Assertion and release both wait two core edges, because scan flops have
   // no asynchronous clear; the pin handshake registers cover the gap.
@@ -20,6 +22,14 @@
     .data_out (released)
   );
 
-  assign rst = ~released;
+  // The reset leaves from a register and is held three cycles past the
+  // synchronizer's release, so that a short rst_n still outlasts the
+  // fabric's view of the reset and the fall of a waiting request.
+  always_ff @(posedge clk) begin
+    reset_delay <= {reset_delay[1:0], ~released};
+    running     <= released & ~(|reset_delay);
+  end
+
+  assign rst = ~running;
 
 endmodule
--- a/rtl/sse_cdc.sv
+++ b/rtl/sse_cdc.sv
@@ -59,8 +59,17 @@
   localparam logic [4:0] INDEX_MAG_THRESHOLD = 5'd6;
   localparam logic [4:0] INDEX_FRAME_COUNT   = 5'd7;
 
+  // Default ITERATIONS: the most iterations whose solve of a full frame at
+  // the reset tap counts, 25,892 + 5,387 (I - 1) cycles, fits the frame time
+  // of 32 strips at 16,384 / LANES cycles each
+  function automatic logic [7:0] default_iterations(int lanes);
+    int frame_cycles;
+    frame_cycles = 32 * 16384 / lanes;
+    return 8'((frame_cycles - 25892) / 5387 + 1);
+  endfunction
+
   localparam logic [5:0] STRIPS_RESET        = 6'd32;
-  localparam logic [7:0] ITERATIONS_RESET    = 8'd8;
+  localparam logic [7:0] ITERATIONS_RESET    = default_iterations(LANES);
   localparam logic [4:0] FORWARD_TAPS_RESET  = 5'd9;
   localparam logic [4:0] NORMAL_TAPS_RESET   = 5'd30;
   localparam logic [4:0] FORWARD_TAPS_MAX    = 5'd25;
