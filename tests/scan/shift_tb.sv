// ----------------------------------------------------------------------------
// shift_tb.sv : scan shift through every chain of the gate netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS           = 32;
  localparam int  GROUPS           = 4;
  localparam int  CHAINS_PER_GROUP = CHAINS / GROUPS;

  localparam real PERIOD_NS        = 10.0;
  localparam real STAGGER_NS       = 2.5;
  localparam real HIGH_NS          = 5.0;
  localparam real PORT_DELAY_NS    = 4.0;
  localparam real START_NS         = 20.0;

  // Shift cycles beyond the longest chain in each phase
  localparam int  EXTRA_SHIFTS     = 8;

  // Steady shift recorded for the shift IR drop, in shift cycles
  localparam int  ACTIVITY_SHIFTS  = 32;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [GROUPS-1:0] shift_clk = '0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               s_axis_tready;
  wire  [63:0]       m_axis_tdata;
  wire               m_axis_tvalid;
  wire               m_axis_tlast;
  wire  [31:0]       hrdata;
  wire               hreadyout;
  wire               hresp;
  wire               irq;

  sse dut (
    .clk           (1'b0),
    .hclk          (1'b0),
    .rst_n         (1'b1),
    .shift_clk0    (shift_clk[0]),
    .shift_clk1    (shift_clk[1]),
    .shift_clk2    (shift_clk[2]),
    .shift_clk3    (shift_clk[3]),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .hwrite        (1'b0),
    .hready        (1'b1),
    .haddr         (16'd0),
    .htrans        (2'd0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  logic [16:0] chain_table [CHAINS];
  int          length      [CHAINS];
  bit          inverted    [CHAINS];
  int          longest;

  // Bits shifted into each chain, in order
  bit          stream      [CHAINS][$];

  int          compared    [CHAINS];
  int          misses;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // One entry a 10 ns cycle: the shift clocks pulse, or the cycle is dead and
  // scan_en may change 4 ns after its start.
  typedef enum {SHIFT, DEAD, ENABLE_ON, ENABLE_OFF} cycle_kind_t;

  cycle_kind_t schedule [$];
  int          activity_start;

  function automatic real cycle_start(int cycle);
    return START_NS + cycle * PERIOD_NS;
  endfunction

  function automatic int cycle_of(realtime now);
    return (now < START_NS) ? -1 : int'($floor((now - START_NS) / PERIOD_NS));
  endfunction

  // ==========================================================================
  // Dead-cycle protocol monitor
  // ==========================================================================

  int pulse_cycle  = -1;
  int change_cycle = -1;
  int violations;

  for (genvar group = 0; group < GROUPS; group++) begin : g_monitor
    always @(posedge shift_clk[group]) begin
      if (change_cycle == cycle_of($realtime)) begin
        $display("ERROR scan_en changed in cycle %0d, in which shift_clk%0d pulses at %0.1f ns",
                 change_cycle, group, $realtime);
        violations++;
      end
      pulse_cycle = cycle_of($realtime);
    end
  end

  always @(scan_en) begin
    if ($realtime >= START_NS) begin
      if (pulse_cycle == cycle_of($realtime)) begin
        $display("ERROR scan_en changed at %0.1f ns, in cycle %0d, in which a shift clock pulses",
                 $realtime, pulse_cycle);
        violations++;
      end
      change_cycle = cycle_of($realtime);
    end
  end

  // ==========================================================================
  // Shift clock and data of one group
  // ==========================================================================

  task automatic drive_inputs(int group);
    for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
      bit value;
      value = bit'($urandom_range(1));
      stream[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  // After edge number shift, the last flip-flop holds the bit that entered
  // length - 1 edges earlier.
  task automatic check_outputs(int group, int shift);
    for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
      int entered;
      bit expected;
      entered = shift - length[chain] + 1;
      if (entered < 0) begin
        continue;
      end
      expected = stream[chain][entered] ^ inverted[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        misses++;
        if (misses <= 20) begin
          $display("ERROR chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
        end
      end
    end
  endtask

  task automatic run_group(int group);
    int  shift = 0;
    real slot;
    if (schedule[0] == SHIFT) begin
      #(cycle_start(0) + group * STAGGER_NS - (PERIOD_NS - PORT_DELAY_NS) - $realtime);
      drive_inputs(group);
    end
    for (int cycle = 0; cycle < schedule.size(); cycle++) begin
      slot = cycle_start(cycle) + group * STAGGER_NS;
      #(slot - $realtime);
      if (schedule[cycle] == SHIFT) begin
        shift_clk[group] = 1'b1;
      end
      #(PORT_DELAY_NS);
      if (cycle + 1 < schedule.size() && schedule[cycle + 1] == SHIFT) begin
        drive_inputs(group);
      end
      #(HIGH_NS - PORT_DELAY_NS);
      shift_clk[group] = 1'b0;
      #(PERIOD_NS - PORT_DELAY_NS - HIGH_NS);
      if (schedule[cycle] == SHIFT) begin
        check_outputs(group, shift);
        shift++;
      end
    end
  endtask

  task automatic run_enable();
    for (int cycle = 0; cycle < schedule.size(); cycle++) begin
      #(cycle_start(cycle) + PORT_DELAY_NS - $realtime);
      if (schedule[cycle] == ENABLE_ON) begin
        scan_en = 1'b1;
      end else if (schedule[cycle] == ENABLE_OFF) begin
        scan_en = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    string table_file;
    string activity_file;
    int    seed;
    bit    violate;
    bit    recording;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table: +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    violate = $test$plusargs("violate_dead_cycle");
    void'($urandom(seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 'x;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0) begin
        $fatal(1, "chain table %s has no entry for chain %0d", table_file, chain);
      end
      length[chain]   = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      longest         = (length[chain] > longest) ? length[chain] : longest;
    end

    // Load, scan_en low over two dead cycles, then unload while loading
    // again. A run for activity instead shifts on after the load and stops
    // at the end of the recorded window, so that the file holds a steady
    // shift of random data and nothing else.
    recording = $value$plusargs("activity=%s", activity_file);
    schedule.push_back(ENABLE_ON);
    repeat (longest + EXTRA_SHIFTS) schedule.push_back(SHIFT);
    activity_start = schedule.size();
    if (recording) begin
      repeat (ACTIVITY_SHIFTS + 1) schedule.push_back(SHIFT);
    end else begin
      schedule.push_back(ENABLE_OFF);
      schedule.push_back(DEAD);
      schedule.push_back(ENABLE_ON);
      repeat (longest + EXTRA_SHIFTS) schedule.push_back(SHIFT);
      schedule.push_back(DEAD);
    end

    // Broken protocol on request: scan_en falls 4.4 ns into the last load
    // cycle, between the edges of groups 1 and 2
    if (violate && !recording) begin
      schedule[longest + EXTRA_SHIFTS + 1] = DEAD;
      fork
        begin
          #(cycle_start(longest + EXTRA_SHIFTS) + 4.4 - $realtime);
          scan_en = 1'b0;
        end
      join_none
    end

    if (recording) begin
      fork
        begin
          #(cycle_start(activity_start) - $realtime);
          $dumpfile(activity_file);
          $dumpvars(0, dut);
          #(ACTIVITY_SHIFTS * PERIOD_NS);
          $dumpflush;
          $display("activity: %0d shift cycles from %0.1f ns to %0.1f ns in %s, %0d misses so far",
                   ACTIVITY_SHIFTS, cycle_start(activity_start), $realtime, activity_file, misses);
          if (misses != 0 || violations != 0) begin
            $display("SHIFT FAIL");
            $fatal(1, "shift simulation failed");
          end
          $display("SHIFT PASS");
          $finish;
        end
      join_none
    end

    fork
      run_group(0);
      run_group(1);
      run_group(2);
      run_group(3);
      run_enable();
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < length[chain]) begin
        $display("ERROR chain %0d: only %0d bits compared", chain, compared[chain]);
        misses++;
      end
    end
    $display("shift: %0d chains, longest %0d, %0d bits compared on chain 0, %0d misses, %0d protocol violations",
             CHAINS, longest, compared[0], misses, violations);
    if (misses != 0 || violations != 0) begin
      $display("SHIFT FAIL");
      $fatal(1, "shift simulation failed");
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
