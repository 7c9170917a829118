--- a/tests/unit/sse_ahb_tb.sv
+++ b/tests/unit/sse_ahb_tb.sv
@@ -14,7 +14,7 @@
   // --------------------------------------------------------------------------
 
   // Minimum reset lengths; plusargs shorten them to show what they cover
-  int RST_N_CYCLES   = 18;
+  int RST_N_CYCLES   = 17;  // was 18: rst is now held three cycles past the synchronizer
   int HRESETN_CYCLES = 5;
   localparam int WAIT_LIMIT     = 7;
   localparam int RELEASE_LIMIT  = 14;
@@ -30,7 +30,7 @@
   localparam logic [15:0] ADDR_PAIR          = 16'h0040;
   localparam logic [15:0] ADDR_KERNEL        = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE    = {16'h55E0, 8'(LANES), 8'h02};
+  localparam logic [31:0] ID_VALUE    = {16'h55E0, 8'(LANES), 4'd1, 4'd3};  // grade 1 over revision 3, was 0x02
   localparam logic [31:0] SOLVE_RESET = {11'd0, 5'd30, 3'd0, 5'd9, 8'd8};
 
   localparam logic [2:0] SIZE_BYTE = 3'b000;
@@ -66,7 +66,7 @@
       seed = 1;
     end
     if (!$value$plusargs("rst_n_cycles=%d", RST_N_CYCLES)) begin
-      RST_N_CYCLES = 18;
+      RST_N_CYCLES = 17;
     end
     if (!$value$plusargs("hresetn_cycles=%d", HRESETN_CYCLES)) begin
       HRESETN_CYCLES = 5;
@@ -1093,35 +1093,36 @@
       end
       repeat (3) core_step();
 
-      // Fall: both pins hold for two edges and drop at the third
+      // Fall: both pins hold for three edges and drop at the fourth
       #(phase[n] - 0.1ns);
       rst_n = 1'b0;
       #0.01ns;
       expect_equal("s_axis_tready as rst_n falls", 32'(s_axis_tready), 32'd1);
       expect_equal("m_axis_tvalid as rst_n falls", 32'(m_axis_tvalid), 32'd1);
-      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
+      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
         core_step();
         expect_equal($sformatf("s_axis_tready after edge %0d of rst_n low", edge_count),
-                     32'(s_axis_tready), 32'(edge_count < 3));
+                     32'(s_axis_tready), 32'(edge_count < 4));
         expect_equal($sformatf("m_axis_tvalid after edge %0d of rst_n low", edge_count),
-                     32'(m_axis_tvalid), 32'(edge_count < 3));
+                     32'(m_axis_tvalid), 32'(edge_count < 4));
       end
       in_held  = in_beats;
       out_held = out_beats;
-      repeat (RST_N_CYCLES - 3) core_step();
+      repeat (RST_N_CYCLES - 4) core_step();
 
-      // Rise: both pins stay low until the state behind them is out of reset
+      // Rise: both pins stay low until the state behind them is out of
+      // reset, which is through edge 7 now that rst is stretched
       #(phase[n] - 0.1ns);
       rst_n        = 1'b1;
       release_time = $realtime;
-      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
+      for (int edge_count = 1; edge_count <= 7; edge_count++) begin
         core_step();
         expect_equal($sformatf("s_axis_tready after edge %0d of rst_n high", edge_count),
                      32'(s_axis_tready), 32'd0);
         expect_equal($sformatf("m_axis_tvalid after edge %0d of rst_n high", edge_count),
                      32'(m_axis_tvalid), 32'd0);
       end
-      first_valid = 4;
+      first_valid = 7;
       while (!m_axis_tvalid && first_valid < 40) begin
         core_step();
         first_valid++;
@@ -1130,13 +1131,13 @@
       expect_equal("beats taken at m_axis before the state left reset", 32'(out_beats), 32'(out_held));
       expect_equal("beats taken against beats written", 32'(written_beats), 32'(in_beats));
       expect_equal("s_axis_tready before run", 32'(s_axis_tready), 32'd0);
-      $display("rst_n %0.2f ns into a cycle: pins low from edge 3, m_axis_tvalid back at edge %0d after the release",
+      $display("rst_n %0.2f ns into a cycle: pins low from edge 4, m_axis_tvalid back at edge %0d after the release",
                phase[n] / 1ns, first_valid);
       wait_core_ready(cycles);
     end
 
-    // A pulse seen at one edge only: rst lasts one cycle, and the pins stay
-    // low through the cycle in which the state behind them clears
+    // A pulse seen at one edge only: rst still lasts four cycles, and the
+    // pins stay low through the cycle in which the state behind them clears
     write_word(ADDR_CTRL, 32'd1, OKAY);
     map_valid = 1'b0;
     repeat (2) core_step();
@@ -1154,9 +1155,12 @@
     core_step();
     expect_equal("s_axis_tready after edge 2 of a one-edge pulse", 32'(s_axis_tready), 32'd1);
     expect_equal("m_axis_tvalid after edge 2 of a one-edge pulse", 32'(m_axis_tvalid), 32'd1);
+    core_step();
+    expect_equal("s_axis_tready after edge 3 of a one-edge pulse", 32'(s_axis_tready), 32'd1);
+    expect_equal("m_axis_tvalid after edge 3 of a one-edge pulse", 32'(m_axis_tvalid), 32'd1);
     in_held  = in_beats;
     out_held = out_beats;
-    for (int edge_count = 3; edge_count <= 6; edge_count++) begin
+    for (int edge_count = 4; edge_count <= 8; edge_count++) begin
       core_step();
       expect_equal($sformatf("s_axis_tready after edge %0d of a one-edge pulse", edge_count),
                    32'(s_axis_tready), 32'd0);
