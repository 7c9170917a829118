--- a/tb/sse_tb.sv
+++ b/tb/sse_tb.sv
@@ -33,7 +33,10 @@
   localparam int KERNEL_LINES   = 256;
   localparam int NORMAL_LINE    = 64;
 
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  // Version field: speed grade over function revision
+  localparam logic [3:0] ID_GRADE    = 4'd1;
+  localparam logic [3:0] ID_REVISION = 4'd3;
+  localparam logic [7:0] ID_VERSION  = {ID_GRADE, ID_REVISION};  // 0x13, was 0x02 before the field split
 
   localparam logic [2:0] BYTE     = 3'b000;
   localparam logic [2:0] HALFWORD = 3'b001;
@@ -52,7 +55,7 @@
 
   // Minimum reset lengths: rst_n in core cycles with both clocks running,
   // hresetn in rising hclk edges that sample it low
-  localparam int  RST_N_MIN_CYCLES   = 17;
+  localparam int  RST_N_MIN_CYCLES   = 17;  // 13.6 ns at 800 ps, with rst held three cycles past the synchronizer
   localparam int  HRESETN_MIN_CYCLES = 5;
 
   // Fabric cycles after which both domains have seen a reset edge
@@ -63,8 +66,22 @@
   // from the CLEAR-th edge after rst_n falls, and low until the OPEN-th edge
   // after rst_n rises. A simulation never shows the extra edge of a
   // metastable first sample.
-  localparam int  HANDSHAKE_CLEAR_EDGES = 3;
-  localparam int  HANDSHAKE_OPEN_EDGES  = 4;
+  localparam int  HANDSHAKE_CLEAR_EDGES = 4;  // was 3: rst now leaves a register, one edge later
+  localparam int  HANDSHAKE_OPEN_EDGES  = 8;  // was 4: rst is also held three edges past the synchronizer
+
+  // Core reset in rising core edges after rst_n changes: rst rises after the
+  // 3rd edge and falls after the 6th, the synchronizer itself releases after
+  // the 2nd, and the fabric sees each change of rst after the 2nd rising hclk
+  // edge that follows. A metastable first sample would add one core edge. The
+  // runs below stand in for it with rst_n falling just after an edge and
+  // rising just before one.
+  localparam int  RESET_ASSERT_EDGES  = 3;
+  localparam int  RESET_RELEASE_EDGES = 6;
+  localparam int  SYNC_RELEASE_EDGES  = 2;
+  localparam int  FABRIC_SYNC_EDGES   = 2;
+
+  // Core cycles over which a reset sweep moves the fall of rst_n
+  localparam int  RACE_STEPS = 20;
 
   // An isolated frame's map must be out within this many strip intervals
   // (16,384/LANES cycles each) after its last beat: a full-size solve at
@@ -331,6 +348,7 @@
   int      edges_after_rise;
   bit      ready_closed;
   bit      valid_closed;
+  bit      valid_waiting;
   int      beats_after_fall;
 
   initial begin
@@ -343,6 +361,7 @@
     edges_after_rise         = 0;
     ready_closed             = 1'b0;
     valid_closed             = 1'b0;
+    valid_waiting            = 1'b0;
     beats_after_fall         = 0;
   end
 
@@ -370,6 +389,7 @@
       edges_after_rise     = 0;
       ready_closed         = 1'b0;
       valid_closed         = 1'b0;
+      valid_waiting        = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
       beats_after_fall     = 0;
     end
   end
@@ -398,6 +418,14 @@
       ready_closed |= s_axis_tready === 1'b0;
       valid_closed |= m_axis_tvalid === 1'b0;
 
+      // A map beat that waits on m_axis_tready low stays on the bus until
+      // the edge at which the reset clears the pin register
+      if (valid_waiting && edges_after_fall <= HANDSHAKE_CLEAR_EDGES && m_axis_tvalid !== 1'b1) begin
+        fail($sformatf("m_axis_tvalid %b at core edge %0d after rst_n fell, before the reset reached it",
+                       m_axis_tvalid, edges_after_fall));
+      end
+      valid_waiting &= m_axis_tready === 1'b0;
+
       if (rst_n) begin
         edges_after_rise++;
         if (edges_after_rise > HANDSHAKE_OPEN_EDGES) begin
@@ -407,6 +435,52 @@
     end
   end
 
+  // Rising edges at which the reset moves, as the latencies above give them
+  realtime hclk_edge_ns;
+  realtime address_time_ns;
+  realtime rst_n_rise_ns;
+  realtime fabric_sees_reset_ns;
+  realtime sync_release_ns;
+  realtime reset_release_ns;
+  realtime fabric_sees_release_ns;
+
+  initial begin
+    hclk_edge_ns           = 0.0;
+    address_time_ns        = 0.0;
+    rst_n_rise_ns          = 0.0;
+    fabric_sees_reset_ns   = 0.0;
+    sync_release_ns        = 0.0;
+    reset_release_ns       = 0.0;
+    fabric_sees_release_ns = 0.0;
+  end
+
+  always @(posedge hclk) begin
+    hclk_edge_ns = $realtime;
+    if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
+      address_time_ns = $realtime;
+    end
+  end
+
+  always @(negedge rst_n) begin
+    fabric_sees_reset_ns = 0.0;
+    repeat (RESET_ASSERT_EDGES) @(posedge clk);
+    repeat (FABRIC_SYNC_EDGES) @(posedge hclk);
+    fabric_sees_reset_ns = $realtime;
+  end
+
+  always @(posedge rst_n) begin
+    rst_n_rise_ns          = $realtime;
+    sync_release_ns        = 0.0;
+    reset_release_ns       = 0.0;
+    fabric_sees_release_ns = 0.0;
+    repeat (SYNC_RELEASE_EDGES) @(posedge clk);
+    sync_release_ns = $realtime;
+    repeat (RESET_RELEASE_EDGES - SYNC_RELEASE_EDGES) @(posedge clk);
+    reset_release_ns = $realtime;
+    repeat (FABRIC_SYNC_EDGES) @(posedge hclk);
+    fabric_sees_release_ns = $realtime;
+  end
+
   // Fabric reset: idle response, low irq
   always @(posedge hclk) begin
     if (armed && fabric_reset_sampled) begin
@@ -626,6 +700,43 @@
     u_sink.hold(1'b0);
   endtask
 
+  // Core reset of the runs below; +rst_n_cycles shortens it to show what
+  // the minimum covers
+  int rst_n_cycles;
+
+  initial begin
+    if (!$value$plusargs("rst_n_cycles=%d", rst_n_cycles)) begin
+      rst_n_cycles = RST_N_MIN_CYCLES;
+    end
+  end
+
+  // The monitors above run after the caller in the same time step, so the
+  // rise is recorded here too, and a caller never reads the times of the
+  // previous reset
+  task automatic release_rst_n();
+    rst_n_rise_ns          = $realtime;
+    fabric_sees_release_ns = 0.0;
+    rst_n                  = 1'b1;
+  endtask
+
+  // rst_n low for exactly `cycles` core periods from a random point in a
+  // core cycle, or with its first sample lost: the fall just after a rising
+  // edge and the rise just before one, so that it is sampled low at one edge
+  // fewer. The simulation has no metastable sample, and this is the case it
+  // stands for.
+  task automatic timed_core_reset(input int cycles, input bit first_sample_lost);
+    real phase;
+    real length;
+
+    phase  = first_sample_lost ? 0.02 : 0.05 + 0.001 * random_below($rtoi(period_ns * 1000.0) - 100);
+    length = cycles * period_ns - (first_sample_lost ? 0.04 : 0.0);
+    @(posedge clk);
+    #(phase);
+    rst_n = 1'b0;
+    #(length);
+    release_rst_n();
+  endtask
+
   // Polls a core-side register until the fabric sees the core out of reset
   task automatic wait_core_ready();
     logic [31:0] data;
@@ -1434,14 +1545,18 @@
   // Resets at their minimum length from a random start, then in every fabric
   // cycle of a transfer that crosses to the core
   task automatic run_reset_min();
+    deadline_ns = 3.0e5;
+    bring_up();
+    reset_min_sweeps();
+  endtask
+
+  task automatic reset_min_sweeps();
     logic [31:0] data;
     logic        error;
     int          length;
     int          steps;
     logic [31:0] value;
 
-    deadline_ns = 3.0e5;
-    bring_up();
     configure_case("basic");
     start_case(1, 0, 100);
     wait_maps(1, "from a random start");
@@ -1505,6 +1620,401 @@
   endtask
 
   // ==========================================================================
+  // Runs: core reset against the crossing
+  // ==========================================================================
+
+  // Reset values of every core-side register, with the pins and irq idle
+  task automatic check_core_reset_values(input string label);
+    reg_check(CTRL, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, CTRL", label));
+    reg_check(STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, STATUS", label));
+    reg_check(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, IRQ_ENABLE", label));
+    reg_check(FRAME_STRIPS, 32'hFFFF_FFFF, 32'd32, $sformatf("%s, FRAME_STRIPS", label));
+    reg_check(SOLVE, 32'hFFFF_FFFF, 32'h001E_0908, $sformatf("%s, SOLVE", label));
+    reg_check(MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, MAG_THRESHOLD", label));
+    reg_check(FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, FRAME_COUNT", label));
+    for (int j = 0; j < 16; j++) begin
+      reg_check(PAIR_BASE + 16'(4 * j), 32'hFFFF_FFFF, reset_pair(j), $sformatf("%s, PAIR[%0d]", label, j));
+    end
+    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || irq !== 1'b0) begin
+      fail($sformatf("%s: s_axis_tready %b, m_axis_tvalid %b, irq %b after the reset", label, s_axis_tready,
+                     m_axis_tvalid, irq));
+    end
+  endtask
+
+  // ID in full, and its version field as speed grade and function revision
+  task automatic check_id(input string label, input bit at_edge = 1'b0);
+    logic [31:0] id;
+    logic        error;
+
+    u_ahb.read(ID, id, error, at_edge);
+    if (error !== 1'b0 || id !== {16'h55E0, 8'(lanes), ID_GRADE, ID_REVISION}) begin
+      fail($sformatf("%s: ID answered %s with %h, grade %0d and revision %0d", label,
+                     string'(error ? "ERROR" : "OKAY"), id, id[7:4], id[3:0]));
+    end
+  endtask
+
+  // Returns in the first fabric cycle after rst_n rose, early enough for an
+  // address phase at its end, or tells that the cycle has passed
+  task automatic first_cycle(input string label, output bit reached);
+    realtime edge_ns;
+
+    edge_ns = hclk_edge_ns;
+    if (edge_ns < rst_n_rise_ns) begin
+      @(posedge hclk);
+      edge_ns = $realtime;
+    end
+    reached = edge_ns - rst_n_rise_ns < 2.0 * hclk_half_ns && $realtime - edge_ns < FABRIC_DRIVE_NS + 0.05;
+    if (!reached) begin
+      fail($sformatf("%s: the first fabric cycle after rst_n rose has passed", label));
+    end
+  endtask
+
+  // A core-side read with its address phase in the first fabric cycle after
+  // rst_n rises. The fabric still sees the core in reset then.
+  task automatic first_cycle_refused(input string label);
+    logic [31:0] data;
+    logic        error;
+    bit          reached;
+
+    first_cycle(label, reached);
+    if (reached) begin
+      u_ahb.read(MAG_THRESHOLD, data, error, 1'b1);
+      if (error !== 1'b1) begin
+        fail($sformatf("%s: core-side read in the first fabric cycle after rst_n rose answered OKAY with %h",
+                       label, data));
+      end
+    end
+  endtask
+
+  // The answer a core-side read must get from the edge that took its address
+  // phase: ERROR up to the edge after which the fabric sees the core out of
+  // reset, then OKAY with the reset value
+  task automatic check_release_answer(input string label, input logic [31:0] data, input logic error,
+                                      input logic [31:0] reset_value);
+    realtime address_ns;
+    bit      refused;
+
+    address_ns = address_time_ns;
+    wait (fabric_sees_release_ns > rst_n_rise_ns);
+    refused = address_ns < fabric_sees_release_ns + hclk_half_ns;
+    if (error !== refused || (!error && data !== reset_value)) begin
+      fail($sformatf("%s: address phase %0.2f ns after rst_n rose, release seen after %0.2f ns: %s with %h", label,
+                     address_ns - rst_n_rise_ns, fabric_sees_release_ns - rst_n_rise_ns,
+                     string'(error ? "ERROR" : "OKAY"), data));
+    end
+  endtask
+
+  // A core-side write whose request rises in each fabric cycle around the one
+  // in which the fabric starts to see a minimum core reset. Offsets count
+  // fabric cycles from the edge after which the fabric sees the reset, so a
+  // request at offset 0 is raised in the last cycle before it. The dropped
+  // request must leave the core's synchronizer before rst falls, or the write
+  // would land after the reset. A request at offset -1 or later meets the
+  // core already in reset and must end in ERROR.
+  task automatic race_sweep(input string label);
+    logic        error;
+    logic [31:0] value;
+    real         fabric_ns;
+    int          offset;
+    int          count [int];
+    int          okay_count;
+    string       spread;
+
+    fabric_ns = 2.0 * hclk_half_ns;
+    for (int lost = 0; lost < 2; lost++) begin
+      count.delete();
+      okay_count = 0;
+      for (int k = 0; k < RACE_STEPS; k++) begin
+        value = 32'h4000 + 32'h100 * lost + 32'(k);
+        repeat (random_below(8)) @(posedge clk);
+        @(posedge hclk);
+        fork
+          begin
+            @(posedge hclk);
+            u_ahb.write(MAG_THRESHOLD, value, error);
+          end
+          begin
+            repeat (k) @(posedge clk);
+            timed_core_reset(rst_n_cycles, lost);
+          end
+        join
+
+        offset = $rtoi((address_time_ns + fabric_ns - fabric_sees_reset_ns) / fabric_ns + 100.5) - 100;
+        count[offset] = count.exists(offset) ? count[offset] + 1 : 1;
+        okay_count += int'(error === 1'b0);
+        if (offset >= -1 && error !== 1'b1) begin
+          fail($sformatf("%s: request at offset %0d answered OKAY", label, offset));
+        end
+        wait_core_ready();
+        reg_check(MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, request at offset %0d", label, offset));
+      end
+
+      for (int n = -2; n <= 1; n++) begin
+        if (!count.exists(n)) begin
+          fail($sformatf("%s: no request at offset %0d", label, n));
+        end
+      end
+      if (okay_count == 0) begin
+        fail($sformatf("%s: no write was served before the reset", label));
+      end
+      spread = "";
+      foreach (count[n]) begin
+        spread = $sformatf("%s %0d:%0d", spread, n, count[n]);
+      end
+      $display("%s, %s: requests at offsets%s, %0d answered OKAY", label,
+               string'(lost ? "first sample lost" : "random phase"), spread, okay_count);
+    end
+  endtask
+
+  // Minimum core reset from a random start, then a write raced against it at
+  // the crossing, then the minimum-length sweeps of the reset_min run
+  task automatic run_reset_race();
+    deadline_ns = 3.0e5;
+    bring_up();
+    read_lanes();
+    check_id("after power-up");
+    check_core_reset_values("after power-up");
+    race_sweep("core reset against a write");
+    reset_min_sweeps();
+  endtask
+
+  // rst_n falls at each core edge of the wait states of a core-side read
+  task automatic reset_in_wait(input string label);
+    logic [31:0] data;
+    logic        error;
+    logic [31:0] value;
+    int          okay_count;
+    int          error_count;
+
+    okay_count  = 0;
+    error_count = 0;
+    for (int k = 0; k < RACE_STEPS; k++) begin
+      value = 32'h2000 + 32'(k);
+      reg_write(MAG_THRESHOLD, value);
+      @(posedge hclk);
+      fork
+        u_ahb.read(MAG_THRESHOLD, data, error);
+        begin
+          @(negedge hreadyout);
+          repeat (k) @(posedge clk);
+          timed_core_reset(rst_n_cycles, k % 2 == 1);
+        end
+      join
+      if (error === 1'b0 && data !== value) begin
+        fail($sformatf("%s: read cut at core edge %0d answered OKAY with %h, not %h", label, k, data, value));
+      end
+      okay_count  += int'(error === 1'b0);
+      error_count += int'(error === 1'b1);
+
+      first_cycle_refused(label);
+      wait_core_ready();
+      reg_check(MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, cut at core edge %0d", label, k));
+    end
+    $display("%s: %0d answered OKAY, %0d ERROR", label, okay_count, error_count);
+    if (okay_count == 0 || error_count == 0) begin
+      fail($sformatf("%s: the sweep does not cover both answers", label));
+    end
+    check_core_reset_values(label);
+  endtask
+
+  // rst_n falls at each core edge of a line commit. The staged line holds
+  // the data already in the kernel, so that a frame at the end shows the
+  // kernel whole whether or not a cut commit landed.
+  task automatic reset_in_commit(input string label);
+    logic [7:0]  line_errors;
+    logic        error;
+    bit          reached;
+    int          line;
+    int          okay_count;
+    int          error_count;
+
+    okay_count  = 0;
+    error_count = 0;
+    load_case("reset");
+    for (int k = 0; k < 2 * RACE_STEPS; k++) begin
+      line = NORMAL_LINE + k;
+      take_kernel_lock(label);
+      u_ahb.write_line(line, case_kernel[line], 8'h7F, line_errors);
+      if (line_errors !== 8'h00) begin
+        fail($sformatf("%s: words 0..6 of line %0d answered %b", label, line, line_errors));
+      end
+      @(posedge hclk);
+      fork
+        u_ahb.write(KERNEL_BASE | 16'(line << 5) | 16'(7 << 2), case_kernel[line][255:224], error);
+        begin
+          repeat (k) @(posedge clk);
+          timed_core_reset(rst_n_cycles, k % 2 == 1);
+        end
+      join
+      okay_count  += int'(error === 1'b0);
+      error_count += int'(error === 1'b1);
+
+      // The fabric refuses kernel words while it sees the core in reset. A
+      // refused word also empties the staging line, so every other step
+      // reads a register instead and leaves the emptying to the reset.
+      if (k % 2 == 0) begin
+        first_cycle(label, reached);
+        if (reached) begin
+          u_ahb.write(KERNEL_BASE | 16'(line << 5), case_kernel[line][31:0], error, 1'b1);
+          if (error !== 1'b1) begin
+            fail($sformatf("%s: kernel word in the first fabric cycle after rst_n rose answered OKAY", label));
+          end
+        end
+      end else begin
+        first_cycle_refused(label);
+      end
+      wait_core_ready();
+
+      // The reset ended the lock and its grant, and emptied the staging line
+      reg_check(CTRL, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, CTRL after commit %0d", label, k));
+      reg_check(STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, STATUS after commit %0d", label, k));
+      take_kernel_lock(label);
+      u_ahb.write(KERNEL_BASE | 16'(line << 5) | 16'(7 << 2), case_kernel[line][255:224], error);
+      if (error !== 1'b1) begin
+        fail($sformatf("%s: word 7 of line %0d committed a line the reset should have emptied", label, line));
+      end
+      release_kernel_lock(label);
+    end
+    $display("%s: %0d commits answered OKAY, %0d ERROR", label, okay_count, error_count);
+    if (okay_count == 0 || error_count == 0) begin
+      fail($sformatf("%s: the sweep does not cover both answers", label));
+    end
+  endtask
+
+  // A core-side read with its address phase in each of the first fabric
+  // cycles after rst_n rises
+  task automatic release_window(input string label);
+    logic [31:0] data;
+    logic        error;
+    int          okay_count;
+
+    okay_count = 0;
+    for (int lost = 0; lost < 2; lost++) begin
+      for (int j = 0; j < 5; j++) begin
+        reg_write(MAG_THRESHOLD, 32'h77);
+        timed_core_reset(rst_n_cycles, lost);
+        repeat (j) @(posedge hclk);
+        u_ahb.read(MAG_THRESHOLD, data, error, 1'b1);
+        check_release_answer($sformatf("%s, cycle %0d", label, j), data, error, 32'h0);
+        okay_count += int'(error === 1'b0);
+        wait_core_ready();
+      end
+    end
+    $display("%s: %0d of 10 reads answered OKAY", label, okay_count);
+  endtask
+
+  // rst_n rises half a nanosecond after a rising hclk edge, so that hresetn,
+  // which the fabric drives after the next edge, falls while rst is held past
+  // the synchronizer's release. `cycles` is a whole number of core cycles.
+  task automatic stretched_core_reset(input int cycles);
+    real lead;
+
+    lead = 0.5 - cycles * period_ns;
+    while (lead < 0.0) begin
+      lead += 2.0 * hclk_half_ns;
+    end
+    @(posedge hclk);
+    #(lead);
+    rst_n = 1'b0;
+    #(cycles * period_ns);
+    release_rst_n();
+    @(posedge hclk);
+  endtask
+
+  function automatic void check_in_stretch(input string label);
+    if (sync_release_ns <= rst_n_rise_ns || reset_release_ns != 0.0) begin
+      fail($sformatf("%s: hresetn changed outside the stretch of rst (%0.2f ns after rst_n rose)", label,
+                     $realtime + FABRIC_DRIVE_NS - rst_n_rise_ns));
+    end
+  endfunction
+
+  // hresetn alone while rst is stretched, then both resets in either order,
+  // each with an access at the release edge
+  task automatic fabric_reset_cases(input string label);
+    logic [31:0] data;
+    logic        error;
+
+    // hresetn alone, in the stretch
+    reg_write(MAG_THRESHOLD, 32'h99);
+    stretched_core_reset(rst_n_cycles);
+    check_in_stretch(label);
+    set_hresetn(1'b0);
+    repeat (HRESETN_MIN_CYCLES - 1) @(posedge hclk);
+    @(posedge hclk);
+    set_hresetn(1'b1);
+    u_ahb.read(MAG_THRESHOLD, data, error, 1'b1);
+    check_release_answer($sformatf("%s, hresetn alone", label), data, error, 32'h0);
+    check_id($sformatf("%s, hresetn alone", label));
+    check_core_reset_values($sformatf("%s, hresetn alone", label));
+
+    // hresetn released while rst is stretched: the core side still refuses
+    reg_write(MAG_THRESHOLD, 32'h98);
+    fabric_reset_begin();
+    stretched_core_reset(rst_n_cycles);
+    check_in_stretch(label);
+    set_hresetn(1'b1);
+    u_ahb.read(MAG_THRESHOLD, data, error, 1'b1);
+    check_release_answer($sformatf("%s, hresetn released first in the stretch", label), data, error, 32'h0);
+    check_id($sformatf("%s, hresetn released first in the stretch", label));
+    wait_core_ready();
+    check_core_reset_values($sformatf("%s, hresetn released first in the stretch", label));
+
+    // rst_n released first, hresetn at the edge after which the fabric sees
+    // the core out of reset
+    reg_write(MAG_THRESHOLD, 32'h97);
+    fabric_reset_begin();
+    timed_core_reset(rst_n_cycles, 1'b0);
+    wait (fabric_sees_release_ns > rst_n_rise_ns);
+    set_hresetn(1'b1);
+    u_ahb.read(MAG_THRESHOLD, data, error, 1'b1);
+    if (error !== 1'b0 || data !== 32'h0) begin
+      fail($sformatf("%s, rst_n released first: first access after hresetn answered %s with %h", label,
+                     string'(error ? "ERROR" : "OKAY"), data));
+    end
+    check_id($sformatf("%s, rst_n released first", label));
+    check_core_reset_values($sformatf("%s, rst_n released first", label));
+
+    // hresetn released while rst_n is still low
+    reg_write(MAG_THRESHOLD, 32'h96);
+    fabric_reset_begin();
+    fork
+      timed_core_reset(rst_n_cycles, 1'b0);
+      begin
+        repeat (HRESETN_MIN_CYCLES - 1) @(posedge hclk);
+        @(posedge hclk);
+        set_hresetn(1'b1);
+        check_id($sformatf("%s, hresetn released with rst_n low", label), 1'b1);
+        u_ahb.read(MAG_THRESHOLD, data, error, 1'b1);
+        if (error !== 1'b1) begin
+          fail($sformatf("%s, hresetn released with rst_n low: core-side read answered OKAY", label));
+        end
+      end
+    join
+    wait_core_ready();
+    check_core_reset_values($sformatf("%s, hresetn released with rst_n low", label));
+  endtask
+
+  // The reset_both run, then the core reset against waiting accesses, kernel
+  // commits and fabric resets. A frame at the end shows the kernel whole.
+  task automatic run_reset_cases();
+    run_reset_both();
+    deadline_ns = 4.0e5;
+    read_lanes();
+    check_id("ID");
+    reset_in_wait("core reset while a read waits");
+    reset_in_commit("core reset in a commit");
+    release_window("first access after a core reset");
+    fabric_reset_cases("fabric reset around a core reset");
+
+    load_case("reset");
+    write_setup();
+    start_case(1, 0, 100);
+    wait_isolated_map("kernel after the cut commits");
+    check_frame_count(1, "kernel after the cut commits");
+    stop_and_idle("kernel after the cut commits");
+  endtask
+
+  // ==========================================================================
   // Run: back-pressure
   // ==========================================================================
 
@@ -2150,6 +2660,8 @@
       "reset_fabric":  run_reset_fabric();
       "reset_both":    run_reset_both();
       "reset_min":     run_reset_min();
+      "reset_race":    run_reset_race();
+      "reset_cases":   run_reset_cases();
       "backpressure":  run_backpressure();
       "long_solve":    run_long_solve();
       "pairs_taps":    run_cases('{"pairs_a", "pairs_b", "pairs_c", "taps_16", "taps_25"});
