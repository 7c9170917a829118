--- a/tests/unit/run_control.sh
+++ b/tests/unit/run_control.sh
@@ -8,34 +8,47 @@
 root=$(cd "$(dirname "$0")/../.." && pwd)
 out=${UNIT_BUILD_DIR:-$root/build/unit/control}
 seeds=${UNIT_SEEDS:-"1 2 3 4"}
+lane_counts=${UNIT_LANES:-"3 4 8 10"}
 
 mkdir -p "$out"
 
-# Build
-verilator --binary --timing -j 2 --threads 1 -Wno-fatal \
-  --x-assign unique --x-initial unique --timescale 1ns/1ps \
-  --top-module sse_ahb_tb -Mdir "$out/obj" -o sse_ahb_tb \
-  "$root/rtl/sse_pkg.sv" \
-  "$root/rtl/sse_sync.sv" \
-  "$root/rtl/sse_reset_sync.sv" \
-  "$root/rtl/sse_ahb.sv" \
-  "$root/rtl/sse_cdc.sv" \
-  "$root/rtl/sse_writer.sv" \
-  "$root/rtl/sse_stream_out.sv" \
-  "$root/tests/unit/sse_ahb_tb.sv" > "$out/build.log" 2>&1 || {
-  cat "$out/build.log"
-  echo "run_control: build failed"
-  exit 1
+# Build, with the given synchronizer and package. The testbench becomes one
+# large C++ file, which takes minutes to compile with optimization and about
+# 30 s without, while the runs last well under a second either way.
+build() {
+  verilator --binary --timing -j 2 --threads 1 -Wno-fatal \
+    --x-assign unique --x-initial unique --timescale 1ns/1ps \
+    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
+    --top-module sse_ahb_tb -Mdir "$out/$1" -o sse_ahb_tb \
+    "$3" \
+    "$2" \
+    "$root/rtl/sse_reset_sync.sv" \
+    "$root/rtl/sse_ahb.sv" \
+    "$root/rtl/sse_cdc.sv" \
+    "$root/rtl/sse_writer.sv" \
+    "$root/rtl/sse_stream_out.sv" \
+    "$root/tests/unit/sse_ahb_tb.sv" > "$out/$1.log" 2>&1 || {
+    cat "$out/$1.log"
+    echo "run_control: build of $1 failed"
+    exit 1
+  }
+}
+
+# The simulator's own closing lines start with "- "
+passed() {
+  last=$(grep -v '^- ' "$1" | tail -n 1)
+  [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$1"
 }
 
+build obj "$root/rtl/sse_sync.sv" "$root/rtl/sse_pkg.sv"
+build model "$root/tests/unit/sse_sync_model.sv" "$root/rtl/sse_pkg.sv"
+
 # Runs from a random start state, one per seed
 status=0
 for seed in $seeds; do
   log="$out/seed_$seed.log"
   "$out/obj/sse_ahb_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
-  # The simulator's own closing lines start with "- "
-  last=$(grep -v '^- ' "$log" | tail -n 1)
-  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
+  if passed "$log"; then
     echo "seed $seed: pass"
   else
     grep -E "BENCH FAIL|Error|error" "$log" | head -n 20
@@ -43,5 +56,81 @@
     status=1
   fi
 done
+
+# Reset margin runs on the synchronizer model: the first sample is late at
+# the reset synchronizer as rst_n falls and at both synchronizers of the
+# chain, both crossings take 0.8 ns, and the phase of hclk is swept over a
+# fabric period in steps of 0.1 ns
+chain="+sync_late.sse_ahb_tb.u_reset_sync.u_sync=fall
+  +sync_late.sse_ahb_tb.u_cdc.u_core_reset_sync=both
+  +sync_delay_ps.sse_ahb_tb.u_cdc.u_core_reset_sync=800
+  +sync_late.sse_ahb_tb.u_cdc.u_request_sync=both
+  +sync_delay_ps.sse_ahb_tb.u_cdc.u_request_sync=800"
+
+margin_sweep() {
+  failed=""
+  for phase in $(seq 0 100 2400); do
+    log="$out/margin_$1_$phase.log"
+    # shellcheck disable=SC2086
+    "$out/model/sse_ahb_tb" +test=reset_margin +rst_n_cycles="$1" +hclk_phase_ps="$phase" $chain \
+      +seed=1 +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1 || true
+    passed "$log" || failed="$failed $phase"
+  done
+  least=$(cat "$out"/margin_"$1"_*.log | sed -n 's/^reset margin: .*margin \(-*[0-9]*\) cycles$/\1/p' | sort -n | head -n 1)
+}
+
+margin_sweep 17
+if [ -z "$failed" ]; then
+  echo "reset margin, rst_n 17 cycles: pass at 25 phases, least margin $least cycles"
+else
+  cat "$out"/margin_17_*.log | grep -E "BENCH FAIL|Error" | head -n 20
+  echo "reset margin, rst_n 17 cycles: FAIL at hclk phases$failed ps"
+  status=1
+fi
+
+# At 14 cycles rst lasts as long as release 2.0's at 17, and the runs must
+# fail in some phases
+margin_sweep 14
+if [ -n "$failed" ]; then
+  echo "reset margin, rst_n 14 cycles: fails as it must at hclk phases$failed ps, least margin $least cycles"
+else
+  echo "reset margin, rst_n 14 cycles: FAIL, no phase fails"
+  status=1
+fi
+
+# Reset values at each lane count, one seed each. A count other than the
+# package's own builds on a copy of the package.
+package_lanes=$(sed -n -E 's/^ *localparam int LANES = ([0-9]+);.*/\1/p' "$root/rtl/sse_pkg.sv")
+if [ -z "$package_lanes" ]; then
+  echo "run_control: no LANES in $root/rtl/sse_pkg.sv"
+  exit 1
+fi
+
+for lanes in $lane_counts; do
+  if [ "$lanes" = "$package_lanes" ]; then
+    binary="$out/obj/sse_ahb_tb"
+  else
+    package="$out/sse_pkg_lanes_$lanes.sv"
+    sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$root/rtl/sse_pkg.sv" > "$package"
+    if ! grep -q "localparam int LANES = $lanes;" "$package"; then
+      echo "lanes $lanes: FAIL, the package copy has no LANES = $lanes"
+      status=1
+      continue
+    fi
+    build "lanes_$lanes" "$root/rtl/sse_sync.sv" "$package"
+    binary="$out/lanes_$lanes/sse_ahb_tb"
+  fi
+
+  log="$out/reset_values_$lanes.log"
+  "$binary" +test=reset_values +seed=1 +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1 || true
+  values=$(sed -n "s/^reset values at LANES $lanes: //p" "$log")
+  if passed "$log" && [ -n "$values" ]; then
+    echo "lanes $lanes: pass, $values"
+  else
+    grep -E "BENCH FAIL|Error|error" "$log" | head -n 20
+    echo "lanes $lanes: FAIL, ${values:-no reset values in $log}"
+    status=1
+  fi
+done
 
 exit $status
--- a/tests/unit/sse_ahb_tb.sv
+++ b/tests/unit/sse_ahb_tb.sv
@@ -14,8 +14,13 @@
   // --------------------------------------------------------------------------
 
   // Minimum reset lengths; plusargs shorten them to show what they cover
-  int RST_N_CYCLES   = 18;
+  int RST_N_CYCLES   = 17;  // was 18: rst is now held three cycles past the synchronizer
   int HRESETN_CYCLES = 5;
+
+  // Fabric phase and test, from plusargs
+  int    HCLK_PHASE_PS;
+  string TEST = "all";
+
   localparam int WAIT_LIMIT     = 7;
   localparam int RELEASE_LIMIT  = 14;
 
@@ -30,8 +35,25 @@
   localparam logic [15:0] ADDR_PAIR          = 16'h0040;
   localparam logic [15:0] ADDR_KERNEL        = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE    = {16'h55E0, 8'(LANES), 8'h02};
-  localparam logic [31:0] SOLVE_RESET = {11'd0, 5'd30, 3'd0, 5'd9, 8'd8};
+  // ITERATIONS reset at each lane count, from the specification's table
+  function automatic logic [7:0] iterations_reset(input int lanes);
+    case (lanes)
+      3:       return 8'd28;
+      4:       return 8'd20;
+      5:       return 8'd15;
+      6:       return 8'd12;
+      7:       return 8'd10;
+      8:       return 8'd8;
+      9:       return 8'd7;
+      10:      return 8'd5;
+      default: return 8'd0;
+    endcase
+  endfunction
+
+  localparam logic [7:0] ITERATIONS_RESET = iterations_reset(LANES);
+
+  localparam logic [31:0] ID_VALUE    = {16'h55E0, 8'(LANES), 4'd1, 4'd3};  // grade 1 over revision 3, was 0x02
+  localparam logic [31:0] SOLVE_RESET = {11'd0, 5'd30, 3'd0, 5'd9, ITERATIONS_RESET};
 
   localparam logic [2:0] SIZE_BYTE = 3'b000;
   localparam logic [2:0] SIZE_HALF = 3'b001;
@@ -60,19 +82,22 @@
     end
   end
 
-  // Fabric phase against the core clock is drawn from the seed
+  // Fabric phase against the core clock is drawn from the seed unless set
   initial begin
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
     if (!$value$plusargs("rst_n_cycles=%d", RST_N_CYCLES)) begin
-      RST_N_CYCLES = 18;
+      RST_N_CYCLES = 17;
     end
     if (!$value$plusargs("hresetn_cycles=%d", HRESETN_CYCLES)) begin
       HRESETN_CYCLES = 5;
     end
+    void'($value$plusargs("test=%s", TEST));
     void'($urandom(seed));
-    #(($urandom % 900) * 1ps);
+    HCLK_PHASE_PS = $urandom % 900;
+    void'($value$plusargs("hclk_phase_ps=%d", HCLK_PHASE_PS));
+    #(HCLK_PHASE_PS * 1ps);
     forever begin
       #1.25ns hclk = 1'b1;
       #1.25ns hclk = 1'b0;
@@ -624,13 +649,20 @@
   // Tests
   // --------------------------------------------------------------------------
 
+  logic [31:0] id_read;
+  logic [31:0] solve_read;
+
   task automatic check_reset_values();
     read_word(ADDR_ID,            ID_VALUE,    OKAY);
+    id_read = last_rdata;
     read_word(ADDR_CTRL,          32'd0,       OKAY);
     read_word(ADDR_STATUS,        32'd0,       OKAY);
     read_word(ADDR_IRQ_ENABLE,    32'd0,       OKAY);
     read_word(ADDR_FRAME_STRIPS,  32'd32,      OKAY);
-    read_word(ADDR_SOLVE,         SOLVE_RESET, OKAY);
+    add(ADDR_SOLVE, 1'b0, SIZE_WORD, 32'd0, OKAY, 1'b0, 32'd0);
+    execute();
+    solve_read = last_rdata;
+    expect_equal($sformatf("SOLVE after reset at LANES %0d", LANES), solve_read, SOLVE_RESET);
     read_word(ADDR_MAG_THRESHOLD, 32'd0,       OKAY);
     read_word(ADDR_FRAME_COUNT,   32'd0,       OKAY);
     read_word(ADDR_PAIR + 16'd0,  {6'd0, 10'd256, 9'd0, 3'd1, 1'b0, 3'd0}, OKAY);
@@ -640,7 +672,7 @@
     expect_equal("run port",          32'(run),           32'd0);
     expect_equal("kernel_lock port",  32'(kernel_lock),   32'd0);
     expect_equal("frame_strips port", 32'(frame_strips),  32'd32);
-    expect_equal("iterations port",   32'(iterations),    32'd8);
+    expect_equal("iterations port",   32'(iterations),    32'(ITERATIONS_RESET));
     expect_equal("forward_taps port", 32'(forward_taps),  32'd9);
     expect_equal("normal_taps port",  32'(normal_taps),   32'd30);
     expect_equal("irq",               32'(irq),           32'd0);
@@ -1093,35 +1125,36 @@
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
@@ -1130,13 +1163,13 @@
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
@@ -1154,9 +1187,12 @@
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
@@ -1352,6 +1388,116 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Reset margin
+  // --------------------------------------------------------------------------
+
+  // First event of each kind after the chain is armed
+  realtime chain_time [string];
+  bit      chain_armed = 0;
+
+  function automatic void chain_event(input string name);
+    if (chain_armed && !chain_time.exists(name)) begin
+      chain_time[name] = $realtime;
+    end
+  endfunction
+
+  always @(posedge rst)                 chain_event("rst rise");
+  always @(negedge rst)                 chain_event("rst fall");
+  always @(posedge core_in_reset)       chain_event("fabric sees reset");
+  always @(posedge u_cdc.request)       chain_event("request rise");
+  always @(posedge u_cdc.request_core)  chain_event("core request rise");
+  always @(negedge u_cdc.request_core) begin
+    if (chain_time.exists("core request rise")) begin
+      chain_event("core request fall");
+    end
+  end
+
+  // The first edge without rst would serve a request still seen by the core
+  always @(negedge rst) begin
+    #0.05ns;
+    if (chain_armed && u_cdc.request_core) begin
+      fail("core's synchronized request still high at the edge where rst falls");
+    end
+  end
+
+  // Both clocks repeat every 20 ns, which is 25 core and 8 fabric cycles
+  task automatic wait_common_period();
+    realtime next;
+    next = 20ns * ($floor($realtime / 20ns) + 1.0);
+    #(next - $realtime);
+  endtask
+
+  function automatic int core_cycles(input realtime from, input realtime to);
+    return int'((to - from) / 0.8ns);
+  endfunction
+
+  // A core-side write whose request rises at the fabric edge that first sees
+  // a core reset of RST_N_CYCLES. The edge is found by a first reset without
+  // the write, and the second starts at the same place in the common period.
+  task automatic test_reset_margin();
+    logic [31:0] value = 32'h0001_2345;
+    int          edges;
+    bit          seen;
+    int          cycles;
+    int          margin;
+
+    idle_fabric(4);
+    wait_common_period();
+    fork
+      core_reset(RST_N_CYCLES);
+      begin
+        @(negedge rst_n);
+        edges = 0;
+        do begin
+          @(posedge hclk);
+          edges++;
+          #0.05ns;
+        end while (!core_in_reset && edges < 40);
+        seen = core_in_reset;
+      end
+    join
+    wait_core_ready(cycles);
+    if (!seen || edges < 2) begin
+      fail($sformatf("fabric sees the core reset at its edge %0d after rst_n falls", edges));
+    end
+
+    // The address phase is taken at the edge before the one that sees the reset
+    idle_fabric(4);
+    wait_common_period();
+    chain_time.delete();
+    fork
+      core_reset(RST_N_CYCLES);
+      begin
+        @(negedge rst_n);
+        chain_armed = 1;
+        repeat (edges - 2) fabric_step();
+        write_word(ADDR_MAG_THRESHOLD, value, ERROR);
+      end
+    join
+    wait_core_ready(cycles);
+    chain_armed = 0;
+
+    // The run must have raced the request against the reset as intended
+    if (chain_time.size() != 6) begin
+      fail($sformatf("%0d of the six events of the chain seen", chain_time.size()));
+    end else begin
+      if (chain_time["request rise"] != chain_time["fabric sees reset"]) begin
+        fail("request does not rise at the fabric edge that first sees the core reset");
+      end
+      if (chain_time["core request rise"] > chain_time["rst fall"]) begin
+        fail("request does not reach the core during the reset");
+      end
+      margin = core_cycles(chain_time["core request fall"], chain_time["rst fall"]);
+      $display("reset margin: hclk phase %0d ps, rst_n %0d cycles, fabric sees the reset at its edge %0d, core request low %0d and rst low %0d core cycles after rst rose, margin %0d cycles",
+               HCLK_PHASE_PS, RST_N_CYCLES, edges,
+               core_cycles(chain_time["rst rise"], chain_time["core request fall"]),
+               core_cycles(chain_time["rst rise"], chain_time["rst fall"]), margin);
+    end
+    read_word(ADDR_MAG_THRESHOLD, 32'd0, OKAY);
+    expect_equal("mag_threshold port after the reset", 32'(mag_threshold), 32'd0);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Sequence
   // --------------------------------------------------------------------------
 
@@ -1364,6 +1510,10 @@
   initial begin
     int cycles;
 
+    if (ITERATIONS_RESET == 8'd0) begin
+      fail($sformatf("no ITERATIONS reset value for LANES %0d", LANES));
+    end
+
     // Power-up, both resets together
     fork
       core_reset(RST_N_CYCLES);
@@ -1371,19 +1521,27 @@
     join
     wait_core_ready(cycles);
     check_reset_values();
+    $display("reset values at LANES %0d: ID %h, SOLVE %h", LANES, id_read, solve_read);
     armed = 1;
 
-    test_registers();
-    test_busy();
-    test_status();
-    test_wait_states();
-    test_kernel();
-    test_kernel_lock();
-    test_core_in_reset();
-    test_core_reset_sweep();
-    test_fabric_reset_sweep();
-    test_both_resets();
-    test_pin_reset();
+    // Test reset_values is the power-up check alone
+    if (TEST == "reset_margin") begin
+      test_reset_margin();
+    end else if (TEST == "all") begin
+      test_registers();
+      test_busy();
+      test_status();
+      test_wait_states();
+      test_kernel();
+      test_kernel_lock();
+      test_core_in_reset();
+      test_core_reset_sweep();
+      test_fabric_reset_sweep();
+      test_both_resets();
+      test_pin_reset();
+    end else if (TEST != "reset_values") begin
+      fail($sformatf("no test %s", TEST));
+    end
 
     if (errors == 0) begin
       $display("BENCH PASS");
--- /dev/null
+++ b/tests/unit/sse_sync_model.sv
@@ -0,0 +1,78 @@
+// ----------------------------------------------------------------------------
+// sse_sync_model.sv : synchronizer with crossing delay and late sample
+// ----------------------------------------------------------------------------
+
+module sse_sync #(
+  parameter int STAGES = 2
+) (
+  input  logic clk,
+  input  logic data_in,
+  output logic data_out
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  logic [STAGES-1:0] stage;
+  logic              arrived;
+  logic              sample;
+  logic              held      = 1'b0;
+  realtime           delay     = 0.0;
+  int                delay_ps  = 0;
+  bit                late_rise = 1'b0;
+  bit                late_fall = 1'b0;
+  string             path;
+  string             late;
+
+  // Settings, from plusargs keyed on the instance path, such as
+  // +sync_delay_ps.sse_ahb_tb.u_cdc.u_request_sync=800 and
+  // +sync_late.sse_ahb_tb.u_cdc.u_request_sync=fall (rise, fall or both).
+  // Without them the model behaves as the RTL.
+  initial begin
+    path = $sformatf("%m");
+    if ($value$plusargs({"sync_delay_ps.", path, "=%d"}, delay_ps)) begin
+      delay = delay_ps * 1ps;
+    end
+    if ($value$plusargs({"sync_late.", path, "=%s"}, late)) begin
+      if (late != "rise" && late != "fall" && late != "both") begin
+        $fatal(1, "%s: sync_late takes rise, fall or both, not %s", path, late);
+      end
+      late_rise = (late != "fall");
+      late_fall = (late != "rise");
+    end
+    if (delay_ps != 0 || late != "") begin
+      $display("sync model %s: delay %0d ps, late first sample on %s", path, delay_ps,
+               late == "" ? "no edge" : late);
+    end
+  end
+
+  // Crossing delay, a transport delay so that no change is lost
+  always @(data_in) begin
+    automatic logic level = data_in;
+    if (delay > 0.0) begin
+      fork
+        begin
+          #(delay);
+          arrived = level;
+        end
+      join_none
+    end
+  end
+
+  assign sample = (delay > 0.0) ? arrived : data_in;
+
+  // A late change is kept out of the first flop for one edge, as a
+  // metastable first sample that resolves to the old level
+  always_ff @(posedge clk) begin
+    if (!held && sample !== stage[0] && (sample ? late_rise : late_fall)) begin
+      stage <= {stage[STAGES-2:0], stage[0]};
+      held  <= 1'b1;
+    end else begin
+      stage <= {stage[STAGES-2:0], sample};
+      held  <= 1'b0;
+    end
+  end
+
+  assign data_out = stage[STAGES-1];
+
+endmodule
