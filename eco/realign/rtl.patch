--- a/rtl/sse_ahb.sv
+++ b/rtl/sse_ahb.sv
@@ -42,7 +42,7 @@
   // Address decode
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE     = {16'h55E0, 8'(LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE     = {16'h55E0, 8'(LANES), 8'h02};
   localparam logic [2:0]  SIZE_WORD    = 3'b010;
   localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
   localparam logic [1:0]  TRANS_SEQ    = 2'b11;
--- a/rtl/sse_writer.sv
+++ b/rtl/sse_writer.sv
@@ -57,23 +57,41 @@
   logic       fill_bank;
   logic [9:0] beat;
   logic [4:0] strip;
+  logic       hunting;
   logic       last_beat;
   logic       last_strip;
+  logic       first_beat;
+  logic       out_of_place;
+  logic       strip_done;
 
   assign accept     = s_axis_tvalid & s_axis_tready;
   assign last_beat  = (beat == 10'd1023);
   assign last_strip = ({1'b0, strip} + 6'd1 >= frame_strips);
+  assign first_beat = (beat == 10'd0) & (strip == 5'd0);
+
+  // Hunting holds the count at beat 0 of strip 0, so a beat without tuser is
+  // out of place there and is discarded like any other.
+  assign out_of_place = (s_axis_tlast != last_beat) | (s_axis_tuser != first_beat);
+  assign strip_done   = accept & (out_of_place ? (strip != 5'd0) : last_beat);
 
   always_ff @(posedge clk) begin
     if (rst_delayed) begin
       fill_bank <= 1'b0;
       beat      <= '0;
       strip     <= '0;
+      hunting   <= 1'b0;
     end else if (accept) begin
-      beat <= beat + 10'd1;
-      if (last_beat) begin
+      beat    <= out_of_place ? 10'd0 : beat + 10'd1;
+      hunting <= out_of_place;
+
+      if (out_of_place) begin
+        strip <= '0;
+      end else if (last_beat) begin
+        strip <= last_strip ? 5'd0 : strip + 5'd1;
+      end
+
+      if (strip_done) begin
         fill_bank <= ~fill_bank;
-        strip     <= last_strip ? 5'd0 : strip + 5'd1;
       end
     end
   end
@@ -89,7 +107,7 @@
   for (genvar b = 0; b < 2; b++) begin : g_bank
     logic fill_done;
 
-    assign fill_done = accept & last_beat & (fill_bank == 1'(b));
+    assign fill_done = strip_done & (fill_bank == 1'(b));
 
     always_ff @(posedge clk) begin
       if (rst_delayed) begin
@@ -101,10 +119,13 @@
       end
     end
 
+    // A frame closed early ends on the bank being filled, under the number
+    // of the strip before it. The closing beat is not stored, so the bank
+    // takes no write once it is full.
     always_ff @(posedge clk) begin
       if (fill_done) begin
-        bank_strip[b]      <= strip;
-        bank_frame_last[b] <= last_strip;
+        bank_strip[b]      <= out_of_place ? strip - 5'd1 : strip;
+        bank_frame_last[b] <= out_of_place | last_strip;
       end
     end
   end
@@ -118,20 +139,25 @@
 
   // A new frame starts only while run is set, and a strip starts only into a
   // free bank. Both outcomes are prepared from registered state, so that the
-  // late tvalid only selects between them.
+  // late tvalid only selects between them. A discarded beat leaves the writer
+  // at a frame start, in the other bank if the beat closed a frame.
   logic ready_hold;
   logic ready_after;
+  logic ready_hunt;
 
   assign ready_hold  = (beat != 10'd0) | ((run | (strip != 5'd0)) & ~bank_full[fill_bank]);
   assign ready_after = ~last_beat | ((run | ~last_strip) & ~bank_full[~fill_bank]);
+  assign ready_hunt  = run & ~bank_full[fill_bank ^ (strip != 5'd0)];
 
   // Pin handshake register: low from the first edge of rst until the state
   // behind it has left its reset
   always_ff @(posedge clk) begin
     if (rst || rst_delayed) begin
       s_axis_tready <= 1'b0;
+    end else if (!accept) begin
+      s_axis_tready <= ready_hold;
     end else begin
-      s_axis_tready <= accept ? ready_after : ready_hold;
+      s_axis_tready <= out_of_place ? ready_hunt : ready_after;
     end
   end
 
@@ -139,41 +165,37 @@
   // Output register toward the angle buffers
   // --------------------------------------------------------------------------
 
-  // Data loads every cycle; wr_valid marks the accepted beats.
-  logic last_seen;
-  logic user_seen;
-  logic last_expected;
-  logic user_expected;
-
+  // Data loads every cycle; wr_valid marks the stored beats.
   always_ff @(posedge clk) begin
     if (rst_delayed) begin
       wr_valid <= 1'b0;
     end else begin
-      wr_valid <= accept;
+      wr_valid <= accept & ~out_of_place;
     end
   end
 
   always_ff @(posedge clk) begin
-    wr_data       <= s_axis_tdata;
-    wr_bank       <= fill_bank;
-    wr_addr       <= beat[9:2];
-    wr_slot       <= beat[1:0];
-    last_seen     <= s_axis_tlast;
-    user_seen     <= s_axis_tuser;
-    last_expected <= last_beat;
-    user_expected <= (beat == 10'd0) & (strip == 5'd0);
+    wr_data <= s_axis_tdata;
+    wr_bank <= fill_bank;
+    wr_addr <= beat[9:2];
+    wr_slot <= beat[1:0];
   end
 
   // --------------------------------------------------------------------------
   // Framing check
   // --------------------------------------------------------------------------
 
-  // Framing follows the beat count; tlast and tuser are only checked.
+  // A tuser beat is counted while hunting, so a misplaced tlast on it is
+  // reported, and the beats without tuser are not.
+  logic misplaced;
+
   always_ff @(posedge clk) begin
     if (rst_delayed) begin
+      misplaced    <= 1'b0;
       stream_error <= 1'b0;
     end else begin
-      stream_error <= wr_valid & ((last_seen != last_expected) | (user_seen != user_expected));
+      misplaced    <= accept & out_of_place & (~hunting | s_axis_tuser);
+      stream_error <= misplaced;
     end
   end
 
