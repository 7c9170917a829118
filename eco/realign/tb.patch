diff -ruN a/tb/sse_tb.sv b/tb/sse_tb.sv
--- a/tb/sse_tb.sv
+++ b/tb/sse_tb.sv
@@ -33,6 +33,8 @@
   localparam int KERNEL_LINES   = 256;
   localparam int NORMAL_LINE    = 64;
 
+  localparam logic [7:0] ID_VERSION = 8'h02;
+
   localparam logic [2:0] BYTE     = 3'b000;
   localparam logic [2:0] HALFWORD = 3'b001;
   localparam logic [2:0] WORD     = 3'b010;
@@ -427,9 +429,62 @@
   // Register access
   // ==========================================================================
 
+  // The register accesses and kernel lines of the tasks below go through
+  // one process. The simulator builds a called task into every caller, and
+  // this keeps the bus master's transfer to one copy.
+  localparam int BUS_READ  = 0;
+  localparam int BUS_WRITE = 1;
+  localparam int BUS_LINE  = 2;
+
+  bit           bus_pending;
+  int           bus_kind;
+  logic [15:0]  bus_addr;
+  logic [31:0]  bus_wdata;
+  logic [31:0]  bus_rdata;
+  logic         bus_error;
+  logic [255:0] bus_line;
+  logic [7:0]   bus_words;
+  logic [7:0]   bus_line_errors;
+
+  initial begin
+    bus_pending = 1'b0;
+    forever begin
+      wait (bus_pending);
+      case (bus_kind)
+        BUS_READ:  u_ahb.read(bus_addr, bus_rdata, bus_error);
+        BUS_WRITE: u_ahb.write(bus_addr, bus_wdata, bus_error);
+        default:   u_ahb.write_line(int'(bus_addr), bus_line, bus_words, bus_line_errors);
+      endcase
+      bus_pending = 1'b0;
+    end
+  end
+
+  task automatic bus_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                            output logic [31:0] rdata, output logic error);
+    bus_kind    = write ? BUS_WRITE : BUS_READ;
+    bus_addr    = addr;
+    bus_wdata   = wdata;
+    bus_pending = 1'b1;
+    wait (!bus_pending);
+    rdata = bus_rdata;
+    error = bus_error;
+  endtask
+
+  task automatic bus_line_write(input int line, input logic [255:0] data, input logic [7:0] words,
+                                output logic [7:0] errors);
+    bus_kind    = BUS_LINE;
+    bus_addr    = 16'(line);
+    bus_line    = data;
+    bus_words   = words;
+    bus_pending = 1'b1;
+    wait (!bus_pending);
+    errors = bus_line_errors;
+  endtask
+
   task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
-    logic error;
-    u_ahb.write(addr, data, error);
+    logic [31:0] unused;
+    logic        error;
+    bus_access(1'b1, addr, data, unused, error);
     if (error !== 1'b0) begin
       fail($sformatf("write %h to %h answered ERROR", data, addr));
     end
@@ -437,8 +492,9 @@
 
   task automatic reg_write_expect(input logic [15:0] addr, input logic [31:0] data, input logic expected_error,
                                   input string label);
-    logic error;
-    u_ahb.write(addr, data, error);
+    logic [31:0] unused;
+    logic        error;
+    bus_access(1'b1, addr, data, unused, error);
     if (error !== expected_error) begin
       fail($sformatf("%s: write %h to %h answered %s", label, data, addr, string'(error ? "ERROR" : "OKAY")));
     end
@@ -446,7 +502,7 @@
 
   task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
     logic error;
-    u_ahb.read(addr, data, error);
+    bus_access(1'b0, addr, '0, data, error);
     if (error !== 1'b0) begin
       fail($sformatf("read of %h answered ERROR", addr));
     end
@@ -456,7 +512,7 @@
                            input string label);
     logic [31:0] data;
     logic        error;
-    u_ahb.read(addr, data, error);
+    bus_access(1'b0, addr, '0, data, error);
     if (error !== 1'b0) begin
       fail($sformatf("%s: read of %h answered ERROR", label, addr));
     end else if ((data & mask) !== (expected & mask)) begin
@@ -468,7 +524,7 @@
     logic [31:0] id;
     reg_read(ID, id);
     lanes = int'(id[15:8]);
-    if (id[31:16] !== 16'h55E0 || id[7:0] !== 8'h01 || lanes < 3 || lanes > 10) begin
+    if (id[31:16] !== 16'h55E0 || id[7:0] !== ID_VERSION || lanes < 3 || lanes > 10) begin
       fail($sformatf("ID reads %h", id));
     end
   endtask
@@ -590,9 +646,15 @@
   // Cases
   // ==========================================================================
 
-  logic [31:0]  case_info   [8];
+  localparam int MAX_CASE_MAPS = 64;
+  localparam int MAX_MARKS     = 64;
+
+  logic [31:0]  case_info   [12];
   logic [47:0]  case_setup  [32];
   logic [255:0] case_kernel [KERNEL_LINES];
+  logic [55:0]  case_map    [MAX_CASE_MAPS];
+  logic [39:0]  case_mark   [MAX_MARKS];
+  string        case_dir;
   string        case_name;
   int           case_strips;
   int           case_frames;
@@ -601,13 +663,27 @@
   int           case_file_strips;
   int           case_setup_count;
   int           case_kernel_lines;
+  int           case_edit_count;
+  int           case_map_count;
+  int           case_mark_count;
+  longint       case_beats;
+
+  initial begin
+    if (!$value$plusargs("cases=%s", case_dir)) begin
+      case_dir = "build/realign/src/tests/cases";
+    end
+  end
 
   function automatic string case_file(input string name, input string kind);
-    return $sformatf("tests/cases/%s.%s.hex", name, kind);
+    return $sformatf("%s/%s.%s.hex", case_dir, name, kind);
   endfunction
 
+  // Cases with source edits have four more info words and three more files
   task automatic load_case(input string name);
     case_name = name;
+    foreach (case_info[n]) begin
+      case_info[n] = '0;
+    end
     $readmemh(case_file(name, "info"), case_info);
     case_strips       = int'(case_info[0]);
     case_frames       = int'(case_info[1]);
@@ -623,6 +699,20 @@
     end
     $readmemh(case_file(name, "setup"), case_setup, 0, case_setup_count - 1);
     $readmemh(case_file(name, "kernel"), case_kernel, 0, case_kernel_lines - 1);
+
+    case_edit_count = int'(case_info[8]);
+    case_map_count  = int'(case_info[9]);
+    case_mark_count = int'(case_info[10]);
+    case_beats      = longint'(case_info[11]);
+    if (case_edit_count > 0) begin
+      if (case_map_count < 1 || case_map_count > MAX_CASE_MAPS || case_mark_count < 1 || case_mark_count > MAX_MARKS
+          || case_beats < 1) begin
+        fail($sformatf("case %s: unreadable info of its edits", name));
+        finish_bench();
+      end
+      $readmemh(case_file(name, "frames"), case_map, 0, case_map_count - 1);
+      $readmemh(case_file(name, "marks"), case_mark, 0, case_mark_count - 1);
+    end
   endtask
 
   function automatic logic [31:0] setup_value(input logic [15:0] addr);
@@ -643,7 +733,7 @@
 
   task automatic write_kernel_line(input int line);
     logic [7:0] line_errors;
-    u_ahb.write_line(line, case_kernel[line], 8'hFF, line_errors);
+    bus_line_write(line, case_kernel[line], 8'hFF, line_errors);
     if (line_errors !== 8'h00) begin
       fail($sformatf("kernel line %0d: ERROR responses %b", line, line_errors));
     end
@@ -661,7 +751,7 @@
   // Lines written without the grant: every word ERROR
   task automatic refused_line(input int line, input logic [255:0] data, input string label);
     logic [7:0] line_errors;
-    u_ahb.write_line(line, data, 8'hFF, line_errors);
+    bus_line_write(line, data, 8'hFF, line_errors);
     if (line_errors !== 8'hFF) begin
       fail($sformatf("%s: line %0d without the grant answered %b", label, line, line_errors));
     end
@@ -685,7 +775,7 @@
     if (case_prng) begin
       u_source.use_prng(case_seed);
     end else begin
-      u_source.load_file("tests/cases/echo.input.hex", case_file_strips);
+      u_source.load_file($sformatf("%s/echo.input.hex", case_dir), case_file_strips);
     end
   endtask
 
@@ -745,6 +835,242 @@
   endtask
 
   // ==========================================================================
+  // Disturbed streams
+  // ==========================================================================
+
+  // Beats the model's writer marks, and the flags of a map
+  localparam int ABANDON = 1;
+  localparam int CLOSE   = 2;
+  localparam int REALIGN = 3;
+
+  localparam int MAP_CLOSED = 48;
+
+  localparam int MAX_PAUSES = 2 * MAX_MARKS;
+
+  // Cycles without a beat taken or a map beat sent before a stream counts
+  // as stalled: a full-size solve at defaults and the strip before it
+  localparam int STALL_CYCLES = ITEM_CYCLES / 3 * ISOLATED_STRIP_INTERVALS;
+
+  longint       pause_beat [MAX_PAUSES];
+  int           pause_count;
+  int           pause_next;
+  longint       checked_to;
+  int           count_base;
+
+  function automatic int mark_kind(input int n);
+    return int'(case_mark[n][39:32]);
+  endfunction
+
+  function automatic longint mark_beat(input int n);
+    return longint'(case_mark[n][31:0]);
+  endfunction
+
+  function automatic longint map_end(input int m);
+    return longint'(case_map[m][47:16]);
+  endfunction
+
+  function automatic int maps_before(input longint index);
+    int count;
+    count = 0;
+    for (int m = 0; m < case_map_count; m++) begin
+      count += map_end(m) < index;
+    end
+    return count;
+  endfunction
+
+  function automatic int errors_between(input longint first, input longint last);
+    int count;
+    count = 0;
+    for (int n = 0; n < case_mark_count; n++) begin
+      count += mark_kind(n) != REALIGN && mark_beat(n) >= first && mark_beat(n) < last;
+    end
+    return count;
+  endfunction
+
+  function automatic int first_mark(input int kind);
+    for (int n = 0; n < case_mark_count; n++) begin
+      if (mark_kind(n) == kind) begin
+        return n;
+      end
+    end
+    return -1;
+  endfunction
+
+  // The source stops after every marked beat and in the middle of every
+  // hunt that is longer than two beats. It does not stop between a beat that
+  // ends a frame and a tuser right after it, so that the next frame meets
+  // the banks and the store as busy as the closed frame left them. A tuser
+  // beat that ends a hunt and is itself out of place carries two marks.
+  function automatic void plan_pauses();
+    bit at_once;
+
+    pause_count = 0;
+    for (int n = 0; n < case_mark_count; n++) begin
+      at_once = mark_kind(n) != REALIGN && n + 1 < case_mark_count && mark_kind(n + 1) == REALIGN
+                && mark_beat(n + 1) == mark_beat(n) + 1;
+      if (!at_once && (pause_count == 0 || pause_beat[pause_count - 1] != mark_beat(n) + 1)) begin
+        pause_beat[pause_count++] = mark_beat(n) + 1;
+      end
+      if (mark_kind(n) != REALIGN && n + 1 < case_mark_count && mark_kind(n + 1) == REALIGN
+          && mark_beat(n + 1) - mark_beat(n) > 2) begin
+        pause_beat[pause_count++] = (mark_beat(n) + mark_beat(n + 1)) / 2 + 1;
+      end
+    end
+    pause_next = 0;
+    checked_to = 0;
+  endfunction
+
+  task automatic wait_accepted(input longint index, input string label);
+    longint last_beats;
+    longint last_cycle;
+
+    last_beats = u_source.accepted_beats;
+    last_cycle = cycle;
+    while (u_source.accepted_beats < index) begin
+      @(posedge clk);
+      if (u_source.accepted_beats != last_beats) begin
+        last_beats = u_source.accepted_beats;
+        last_cycle = cycle;
+      end else if (cycle - last_cycle > STALL_CYCLES) begin
+        fail($sformatf("%s: input stalled at beat %0d of %0d for %0d cycles", label, last_beats, index,
+                       STALL_CYCLES));
+        finish_bench();
+      end
+    end
+  endtask
+
+  task automatic wait_maps_stopped(input int maps, input string label);
+    int     last_received;
+    longint last_cycle;
+
+    last_received = u_sink.received;
+    last_cycle    = cycle;
+    while (u_sink.maps < maps) begin
+      @(posedge clk);
+      if (u_sink.received != last_received) begin
+        last_received = u_sink.received;
+        last_cycle    = cycle;
+      end else if (cycle - last_cycle > STALL_CYCLES) begin
+        fail($sformatf("%s: %0d of %0d maps, none more with the source stopped", label, u_sink.maps, maps));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // stream_error and its interrupt, then a clear; IRQ_ENABLE is 4
+  task automatic check_stream_error(input bit expected, input string label);
+    logic [31:0] status;
+
+    reg_read(STATUS, status);
+    if (status[STREAM_ERROR] !== expected) begin
+      fail($sformatf("%s: stream_error %b, expected %b", label, status[STREAM_ERROR], expected));
+    end
+    if (status[STREAM_ERROR] === 1'b1) begin
+      repeat (IRQ_HCLK) @(posedge hclk);
+      if (irq !== 1'b1) begin
+        fail($sformatf("%s: irq low with stream_error set and enabled", label));
+      end
+      reg_write(STATUS, 32'h1 << STREAM_ERROR);
+      repeat (IRQ_HCLK) @(posedge hclk);
+      if (irq !== 1'b0) begin
+        fail($sformatf("%s: irq high after stream_error was cleared", label));
+      end
+    end
+  endtask
+
+  // The source stops before beat `index`. stream_error must show exactly
+  // whether a beat out of place was taken since the last stop. A frame
+  // closed by the last beat must give its map, with frame_done, while the
+  // source is stopped.
+  task automatic stop_at(input longint index, input string label);
+    string where;
+    int    due;
+
+    where = $sformatf("%s, stop at beat %0d", label, index);
+    u_source.pause(index);
+    wait_accepted(index, where);
+    wait_core_cycles(4);
+    check_stream_error(errors_between(checked_to, index) > 0, where);
+    checked_to = index;
+
+    for (int n = 0; n < case_mark_count; n++) begin
+      if (mark_kind(n) == CLOSE && mark_beat(n) == index - 1) begin
+        due = maps_before(index);
+        wait_maps_stopped(due - 1, where);
+        reg_write(STATUS, 32'h1 << FRAME_DONE);
+        wait_maps_stopped(due, $sformatf("%s, map of the frame closed early", where));
+        reg_check(STATUS, 32'h1 << FRAME_DONE, 32'h1 << FRAME_DONE, $sformatf("%s, frame_done", where));
+        check_frame_count(count_base + due, where);
+      end
+    end
+  endtask
+
+  // The loaded case with its edits and the maps of the model's writer
+  task automatic play_start(input int ready_percent = 100, input int gap_percent = 0);
+    logic [31:0] data;
+    int          beats;
+
+    restart_source(case_frames, gap_percent);
+    u_source.load_edits(case_file(case_name, "edits"), case_edit_count);
+    if (!u_source.edits_readable()) begin
+      fail($sformatf("case %s: edits of unknown kind or out of order", case_name));
+    end
+    beats = 0;
+    u_sink.restart(8 * case_strips, ready_percent, 32'h7F4A7C15 ^ bench_state);
+    for (int m = 0; m < case_map_count; m++) begin
+      u_sink.expect_length(int'(case_map[m][15:0]), !case_map[m][MAP_CLOSED]);
+      beats += int'(case_map[m][15:0]);
+    end
+    u_sink.expect_file(case_file(case_name, "map"), beats);
+
+    reg_write(IRQ_ENABLE, 32'h1 << STREAM_ERROR);
+    reg_write(STATUS, (32'h1 << STREAM_ERROR) | (32'h1 << FRAME_DONE));
+    reg_read(FRAME_COUNT, data);
+    count_base = int'(data);
+    plan_pauses();
+    set_run(1'b1);
+    u_source.queue(case_frames * case_strips);
+  endtask
+
+  // Stops at every planned beat up to `limit`, then at `limit`. Planned
+  // stops the source has passed meanwhile are skipped. The stops run in one
+  // process, like the register accesses, so that they are built once.
+  bit     play_pending;
+  longint play_limit;
+  string  play_label;
+
+  initial begin
+    play_pending = 1'b0;
+    forever begin
+      wait (play_pending);
+      while (pause_next < pause_count && pause_beat[pause_next] <= play_limit) begin
+        if (pause_beat[pause_next] >= u_source.accepted_beats) begin
+          stop_at(pause_beat[pause_next], play_label);
+        end
+        pause_next++;
+      end
+      if (play_limit > checked_to) begin
+        stop_at(play_limit, play_label);
+      end
+      play_pending = 1'b0;
+    end
+  end
+
+  task automatic play_to(input longint limit, input string label);
+    play_limit   = limit;
+    play_label   = label;
+    play_pending = 1'b1;
+    wait (!play_pending);
+  endtask
+
+  task automatic play_rest(input string label);
+    play_to(case_beats, label);
+    wait_maps_stopped(case_map_count, label);
+    check_frame_count(count_base + case_map_count, label);
+    $display("%s: %0d beats, %0d maps by cycle %0d", label, case_beats, u_sink.maps, cycle);
+  endtask
+
+  // ==========================================================================
   // Run: workload
   // ==========================================================================
 
@@ -888,7 +1214,7 @@
     u_source.queue(2 * case_strips);
 
     repeat (SETTLE_HCLK) @(posedge hclk);
-    reg_check(ID, 32'hFFFF_00FF, 32'h55E0_0001, "ID during core reset");
+    reg_check(ID, 32'hFFFF_00FF, {16'h55E0, 8'h00, ID_VERSION}, "ID during core reset");
     u_ahb.read(FRAME_STRIPS, data, error);
     if (error !== 1'b1) begin
       fail("core-side read during core reset answered OKAY");
@@ -956,6 +1282,8 @@
     start_case(1, 0, 100);
     wait_isolated_map("after core reset");
     check_frame_count(1, "isolated frame");
+
+    reset_in_hunt("core reset in a hunt", 1'b0);
   endtask
 
   // Fabric reset in mid-traffic: the core keeps going
@@ -1030,6 +1358,23 @@
       fail($sformatf("whole line 100 under the grant after hresetn: responses %b", line_errors));
     end
     release_kernel_lock("after the staging reset");
+
+    // hresetn while the writer hunts and beats flow: the hunt goes on, so the
+    // beats without tuser after it are discarded without stream_error
+    configure_case("realign_hunt");
+    play_start();
+    play_to(200, "fabric reset in a hunt");
+    fork
+      play_rest("fabric reset in a hunt");
+      begin
+        wait_core_cycles(200);
+        fabric_reset_begin();
+        repeat (HRESETN_MIN_CYCLES - 1) @(posedge hclk);
+        fabric_reset_end();
+        $display("fabric reset in a hunt: released at beat %0d", u_source.accepted_beats);
+      end
+    join
+    stop_and_idle("fabric reset in a hunt");
   endtask
 
   // Both resets in mid-traffic, released in either order
@@ -1155,6 +1500,8 @@
     configure_case("basic");
     start_case(1, 0, 100);
     wait_maps(1, "after the reset sweep");
+
+    reset_in_hunt("shortest core reset in a hunt", 1'b1);
   endtask
 
   // ==========================================================================
@@ -1194,6 +1541,49 @@
 
     wait_maps(case_frames, "back-pressure");
     check_frame_count(case_frames, "back-pressure");
+
+    hold_in_hunt();
+  endtask
+
+  // m_axis_tready held low from the middle of a hunt until the input stream
+  // has stalled; every map must follow once it is released
+  task automatic hold_in_hunt();
+    string label;
+    int    close;
+    int    received;
+    int    stalled;
+
+    label = "m_axis_tready low in a hunt";
+    stop_and_idle(label);
+    configure_case("realign_hold");
+    play_start();
+    close = first_mark(CLOSE);
+    if (close < 0 || close + 1 >= case_mark_count || mark_kind(close + 1) != REALIGN) begin
+      fail($sformatf("%s: case %s has no hunt after a close", label, case_name));
+      return;
+    end
+    play_to(mark_beat(close) + 100, label);
+
+    u_sink.hold(1'b1);
+    received = u_sink.received;
+    u_source.pause(case_beats);
+    stalled = 0;
+    while (stalled < 4000 && u_source.accepted_beats < case_beats) begin
+      @(posedge clk);
+      stalled = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 ? stalled + 1 : 0;
+    end
+    if (stalled < 4000) begin
+      fail($sformatf("%s: the input stream did not stall", label));
+    end
+    $display("%s: input held at beat %0d, the hunt ended at beat %0d", label, u_source.accepted_beats,
+             mark_beat(close + 1));
+    if (u_sink.received != received) begin
+      fail($sformatf("%s: %0d map beats taken with m_axis_tready low", label, u_sink.received - received));
+    end
+
+    u_sink.hold(1'b0);
+    play_rest(label);
+    stop_and_idle(label);
   endtask
 
   // ==========================================================================
@@ -1237,6 +1627,143 @@
   endtask
 
   // ==========================================================================
+  // Run: realignment
+  // ==========================================================================
+
+  // CTRL.run falls in mid-frame before a beat out of place, which closes
+  // the frame and leaves the stream held. Then CTRL.run falls while the
+  // writer hunts after the next close. Either way STATUS.busy falls once the
+  // map is out, and the hunt goes on when run is set again.
+  task automatic run_fall_in_hunt();
+    string  label;
+    longint taken;
+    int     closes [$];
+
+    label = "CTRL.run falls before a close";
+    configure_case("realign_close");
+    play_start();
+    for (int n = 0; n + 1 < case_mark_count; n++) begin
+      if (mark_kind(n) == CLOSE && mark_kind(n + 1) == REALIGN && mark_beat(n + 1) - mark_beat(n) >= 400) begin
+        closes.push_back(n);
+      end
+    end
+    if (closes.size() != 2) begin
+      fail($sformatf("%s: case %s has %0d long hunts after a close", label, case_name, closes.size()));
+      return;
+    end
+
+    // The correlator frees the other bank first, so that only CTRL.run
+    // holds the stream after the close
+    play_to(mark_beat(closes[0]) - 50, label);
+    wait_core_cycles(4 * STRIP_BEATS);
+    set_run(1'b0);
+    u_source.pause(case_beats);
+    wait_status(32'h1 << BUSY, 32'h0, $sformatf("%s, busy", label));
+    wait_core_cycles(2000);
+    if (u_source.accepted_beats != mark_beat(closes[0]) + 1 || s_axis_tvalid !== 1'b1) begin
+      fail($sformatf("%s: %0d beats taken with CTRL.run 0, the close is beat %0d, s_axis_tvalid %b", label,
+                     u_source.accepted_beats, mark_beat(closes[0]), s_axis_tvalid));
+    end
+    check_frame_count(count_base + maps_before(u_source.accepted_beats), label);
+    check_stream_error(1'b1, label);
+    checked_to = u_source.accepted_beats;
+    while (pause_next < pause_count && pause_beat[pause_next] <= checked_to) begin
+      pause_next++;
+    end
+    set_run(1'b1);
+
+    label = "CTRL.run falls in a hunt";
+    play_to(mark_beat(closes[1]) + 200, label);
+    set_run(1'b0);
+    wait_status(32'h1 << BUSY, 32'h0, $sformatf("%s, busy", label));
+    taken = u_source.accepted_beats;
+    u_source.pause(case_beats);
+    wait_core_cycles(2000);
+    if (u_source.accepted_beats != taken || s_axis_tvalid !== 1'b1) begin
+      fail($sformatf("%s: %0d beats taken with CTRL.run 0, s_axis_tvalid %b", label,
+                     u_source.accepted_beats - taken, s_axis_tvalid));
+    end
+    reg_check(STATUS, (32'h1 << BUSY) | (32'h1 << STREAM_ERROR), 32'h0, $sformatf("%s, STATUS with run 0", label));
+
+    set_run(1'b1);
+    play_rest(label);
+    stop_and_idle(label);
+  endtask
+
+  // Disturbances in frames of 2 strips from power-up on, every class in
+  // frames of 3 strips and of 1 strip, the latter with gaps in both streams,
+  // then frames of 32 strips at one iteration
+  task automatic run_realign();
+    string names [4];
+    int    ready [4];
+    int    gaps  [4];
+
+    deadline_ns = 2.5e6;
+    names       = '{"realign_2", "realign_3", "realign_1", "realign_32"};
+    ready       = '{100, 100, 70, 100};
+    gaps        = '{0, 0, 30, 0};
+    bring_up();
+    read_lanes();
+    foreach (names[n]) begin
+      configure_case(names[n]);
+      play_start(ready[n], gaps[n]);
+      play_rest(names[n]);
+      stop_and_idle(names[n]);
+    end
+    run_fall_in_hunt();
+    $display("maps closed early: %0d beats, %0d of them unlike the model, which they need not follow",
+             u_sink.unspecified_beats, u_sink.unspecified_differ);
+  endtask
+
+  // A core reset while the writer hunts and beats flow, full length or the
+  // shortest. Before it, CTRL.run falls in the hunt after a frame abandoned
+  // at its first beat. The writer counts from beat 0 after the reset, so the
+  // first beat without tuser is out of place.
+  task automatic reset_in_hunt(input string label, input bit shortest);
+    logic [31:0] data;
+    logic        error;
+
+    stop_and_idle(label);
+    configure_case("realign_hunt");
+    play_start();
+    play_to(200, label);
+    set_run(1'b0);
+    wait_status(32'h1 << BUSY, 32'h0, $sformatf("%s, busy with CTRL.run 0", label));
+    set_run(1'b1);
+
+    u_source.pause(mark_beat(first_mark(REALIGN)) - 100);
+    wait_accepted(600, label);
+    if (shortest) begin
+      @(posedge clk);
+      #0.2;
+      rst_n = 1'b0;
+      #(RST_N_MIN_CYCLES * period_ns);
+      rst_n = 1'b1;
+    end else begin
+      core_reset_begin();
+      wait_core_cycles(RST_N_MIN_CYCLES + 3);
+      core_reset_end();
+    end
+    $display("%s at beat %0d of the hunt", label, u_source.accepted_beats);
+
+    // First fabric cycle after the release: ERROR or the reset value
+    @(posedge hclk);
+    u_ahb.read(STATUS, data, error, 1'b1);
+    if (!error && data !== 32'h0) begin
+      fail($sformatf("%s: first access after the reset reads STATUS %h", label, data));
+    end
+    wait_core_ready();
+    reg_check(STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, STATUS after it", label));
+
+    // The kernel survives the core reset
+    load_case("realign_hunt");
+    write_setup();
+    play_start();
+    play_rest($sformatf("%s, after it", label));
+    stop_and_idle(label);
+  endtask
+
+  // ==========================================================================
   // Run: test mode
   // ==========================================================================
 
@@ -1394,7 +1921,7 @@
       fail("byte read of ID answered OKAY");
     end
     reg_write_expect(ID, 32'h0, 1'b0, "write to ID");
-    reg_check(ID, 32'hFFFF_00FF, 32'h55E0_0001, "ID after a write");
+    reg_check(ID, 32'hFFFF_00FF, {16'h55E0, 8'h00, ID_VERSION}, "ID after a write");
     u_ahb.write_sized(FRAME_STRIPS, 32'd2, HALFWORD, error);
     if (error !== 1'b1) begin
       fail("halfword write to FRAME_STRIPS answered OKAY");
@@ -1625,8 +2152,8 @@
       "reset_min":     run_reset_min();
       "backpressure":  run_backpressure();
       "long_solve":    run_long_solve();
-      "pairs":         run_cases('{"pairs_a", "pairs_b", "pairs_c"});
-      "taps":          run_cases('{"taps_16", "taps_25"});
+      "pairs_taps":    run_cases('{"pairs_a", "pairs_b", "pairs_c", "taps_16", "taps_25"});
+      "realign":       run_realign();
       "test_mode":     run_test_mode();
       "ahb":           run_ahb();
       default:         fail($sformatf("unknown test %s", test));
diff -ruN a/tb/sse_tb_sink.sv b/tb/sse_tb_sink.sv
--- a/tb/sse_tb_sink.sv
+++ b/tb/sse_tb_sink.sv
@@ -24,6 +24,14 @@
   int          expected_count;
   int          map_beats;
 
+  // Maps of their own lengths, and whether their data is specified
+  int          map_length    [MAX_MAPS];
+  bit          map_specified [MAX_MAPS];
+  int          length_count;
+  int          position;
+  int          unspecified_beats;
+  int          unspecified_differ;
+
   int          ready_percent;
   logic [31:0] ready_state;
   bit          hold_low;
@@ -48,6 +56,10 @@
     tready          = 1'b0;
     expected_count  = 0;
     map_beats       = 8;
+    length_count    = 0;
+    position        = 0;
+    unspecified_beats  = 0;
+    unspecified_differ = 0;
     ready_percent   = 100;
     ready_state     = 32'h6A09E667;
     hold_low        = 1'b1;
@@ -92,6 +104,16 @@
     expected_count += beats;
   endtask
 
+  // Gives map `maps` its own length. The data of a map that is not
+  // specified is compared with the model and only counted.
+  task automatic expect_length(input int beats, input bit specified);
+    if (length_count < MAX_MAPS) begin
+      map_length[length_count]    = beats;
+      map_specified[length_count] = specified;
+    end
+    length_count++;
+  endtask
+
   // A new segment: nothing received, nothing expected
   task automatic restart(input int beats_in_map, input int percent, input logic [31:0] seed);
     expected_count = 0;
@@ -100,6 +122,8 @@
     ready_state    = seed;
     received       = 0;
     maps           = 0;
+    length_count   = 0;
+    position       = 0;
   endtask
 
   task automatic hold(input bit enable);
@@ -117,7 +141,8 @@
   always @(posedge clk) begin
     bit accepted;
     int index;
-    int position;
+    int length;
+    bit specified;
 
     accepted = tvalid && tready;
 
@@ -130,8 +155,9 @@
     end
 
     if (accepted) begin
-      index    = received;
-      position = map_beats > 0 ? index % map_beats : 0;
+      index     = received;
+      length    = maps < length_count && maps < MAX_MAPS ? map_length[maps] : map_beats;
+      specified = !(maps < length_count && maps < MAX_MAPS) || map_specified[maps];
 
       if (position == 0 && maps < MAX_MAPS) begin
         map_first_cycle[maps] = cycle;
@@ -142,29 +168,33 @@
           $display("ERROR: m_axis beat %0d beyond the %0d expected, cycle %0d", index, expected_count, cycle);
         end
         extra_beats++;
+      end else if (!specified) begin
+        unspecified_beats++;
+        unspecified_differ += tdata !== expected[index];
       end else if (tdata !== expected[index]) begin
         checked++;
         if (mismatches < MAX_REPORT) begin
-          $display("ERROR: map %0d beat %0d: got %h, expected %h", index / map_beats, position, tdata,
-                   expected[index]);
+          $display("ERROR: map %0d beat %0d: got %h, expected %h", maps, position, tdata, expected[index]);
         end
         mismatches++;
       end else begin
         checked++;
       end
 
-      if (tlast !== (position == map_beats - 1)) begin
+      if (tlast !== (position == length - 1)) begin
         if (framing_errors < MAX_REPORT) begin
-          $display("ERROR: map %0d beat %0d: tlast %b", index / map_beats, position, tlast);
+          $display("ERROR: map %0d beat %0d of %0d: tlast %b", maps, position, length, tlast);
         end
         framing_errors++;
       end
 
-      if (position == map_beats - 1) begin
+      position++;
+      if (position >= length) begin
         if (maps < MAX_MAPS) begin
           map_last_cycle[maps] = cycle;
         end
         maps++;
+        position = 0;
       end
       received++;
     end
diff -ruN a/tb/sse_tb_source.sv b/tb/sse_tb_source.sv
--- a/tb/sse_tb_source.sv
+++ b/tb/sse_tb_source.sv
@@ -19,6 +19,15 @@
   localparam int STRIP_BEATS = 1024;
   localparam int FILE_BEATS  = 4 * STRIP_BEATS;
   localparam int MAX_STRIPS  = 512;
+  localparam int MAX_EDITS   = 64;
+
+  // Edit kinds and the markers of an added beat
+  localparam int DROP        = 1;
+  localparam int EXTRA       = 2;
+  localparam int FLIP_TUSER  = 3;
+  localparam int FLIP_TLAST  = 4;
+
+  localparam logic [31:0] EXTRA_SAMPLE = 32'h3C3C_C3C3;
 
   logic [255:0] file_beats [FILE_BEATS];
 
@@ -37,6 +46,13 @@
   int          strip_count;
   int          beat;
 
+  logic [51:0] edits [MAX_EDITS];
+  int          edit_count;
+  int          edit_next;
+  longint      drop_end;
+  longint      pause_at;
+  bit          bus_strip_end;
+
   longint      first_cycle;
   longint      tlast_cycle [MAX_STRIPS];
   int          accepted_strips;
@@ -60,6 +76,11 @@
     queued_strips   = 0;
     strip_count     = 0;
     beat            = 0;
+    edit_count      = 0;
+    edit_next       = 0;
+    drop_end        = 0;
+    pause_at        = 64'h7FFF_FFFF_FFFF_FFFF;
+    bus_strip_end   = 1'b0;
     first_cycle     = 0;
     accepted_strips = 0;
     accepted_beats  = 0;
@@ -74,6 +95,18 @@
     return x;
   endfunction
 
+  function automatic int edit_kind(input int n);
+    return int'(edits[n][39:36]);
+  endfunction
+
+  function automatic longint edit_position(input int n);
+    return longint'(edits[n][31:0]);
+  endfunction
+
+  function automatic longint edit_length(input int n);
+    return longint'(edits[n][51:40]);
+  endfunction
+
   // ==========================================================================
   // Control
   // ==========================================================================
@@ -111,9 +144,43 @@
     beat            = 0;
     accepted_strips = 0;
     accepted_beats  = 0;
+    edit_count      = 0;
+    edit_next       = 0;
+    drop_end        = 0;
+    pause_at        = 64'h7FFF_FFFF_FFFF_FFFF;
     flush           = 1'b1;
   endtask
 
+  // Edits at nominal beat positions since the restart, sorted by position
+  // with added beats first: {beats dropped[11:0], kind[3:0], markers[3:0]
+  // (tlast, tuser), position}
+  task automatic load_edits(input string name, input int count);
+    $readmemh(name, edits, 0, count - 1);
+    edit_count = count;
+    edit_next  = 0;
+    drop_end   = 0;
+  endtask
+
+  // Known kinds in position order, added beats first at a position
+  function automatic bit edits_readable();
+    for (int n = 0; n < edit_count; n++) begin
+      if (edit_kind(n) < DROP || edit_kind(n) > FLIP_TLAST || (edit_kind(n) == DROP && edit_length(n) < 1)) begin
+        return 1'b0;
+      end
+      if (n > 0 && (edit_position(n) < edit_position(n - 1)
+                    || (edit_position(n) == edit_position(n - 1) && edit_kind(n) == EXTRA
+                        && edit_kind(n - 1) != EXTRA))) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Beats from index `index` of the stream on wait until the limit is raised
+  task automatic pause(input longint index);
+    pause_at = index;
+  endtask
+
   task automatic queue(input int strips);
     queued_strips += strips;
   endtask
@@ -143,8 +210,14 @@
   // ==========================================================================
 
   always @(posedge clk) begin
-    bit accepted;
-    bit gap;
+    bit           accepted;
+    bit           gap;
+    bit           found;
+    bit           dropped;
+    longint       position;
+    logic [255:0] data;
+    logic         user;
+    logic         last;
 
     accepted  = tvalid && tready;
     gap_state = xorshift(gap_state);
@@ -163,26 +236,59 @@
           first_cycle = cycle;
         end
         accepted_beats++;
-        if (beat == STRIP_BEATS - 1) begin
+        if (bus_strip_end) begin
           if (accepted_strips < MAX_STRIPS) begin
             tlast_cycle[accepted_strips] = cycle;
           end
           accepted_strips++;
         end
-        beat++;
-        if (beat == STRIP_BEATS) begin
-          beat = 0;
-          strip_count++;
-        end
       end
 
-      // A beat on the bus stays until it is taken
+      // A beat on the bus stays until it is taken. The nominal stream is
+      // walked past dropped beats, and an added beat goes before the nominal
+      // beat at its position.
       if (accepted || !tvalid) begin
-        if (strip_count < queued_strips && !gap) begin
-          tdata  <= next_beat();
+        found = 1'b0;
+        while (!found && strip_count < queued_strips && !gap && accepted_beats < pause_at) begin
+          position = longint'(strip_count) * STRIP_BEATS + beat;
+          if (edit_next < edit_count && edit_position(edit_next) == position && edit_kind(edit_next) == EXTRA) begin
+            data          = {8{EXTRA_SAMPLE}};
+            user          = edits[edit_next][32];
+            last          = edits[edit_next][33];
+            bus_strip_end = 1'b0;
+            found         = 1'b1;
+            edit_next++;
+          end else begin
+            data    = next_beat();
+            user    = beat == 0 && strip_count % frame_strips == 0;
+            last    = beat == STRIP_BEATS - 1 || beat == misplaced_tlast;
+            dropped = position < drop_end;
+            while (edit_next < edit_count && edit_position(edit_next) == position) begin
+              case (edit_kind(edit_next))
+                DROP: begin
+                  dropped  = 1'b1;
+                  drop_end = position + edit_length(edit_next);
+                end
+                FLIP_TUSER: user = !user;
+                FLIP_TLAST: last = !last;
+              endcase
+              edit_next++;
+            end
+            found         = !dropped;
+            bus_strip_end = beat == STRIP_BEATS - 1;
+            beat++;
+            if (beat == STRIP_BEATS) begin
+              beat = 0;
+              strip_count++;
+            end
+          end
+        end
+
+        if (found) begin
+          tdata  <= data;
           tvalid <= 1'b1;
-          tlast  <= beat == STRIP_BEATS - 1 || beat == misplaced_tlast;
-          tuser  <= beat == 0 && strip_count % frame_strips == 0;
+          tlast  <= last;
+          tuser  <= user;
         end else begin
           tvalid <= 1'b0;
           tlast  <= 1'b0;
