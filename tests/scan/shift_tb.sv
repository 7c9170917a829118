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

  localparam int  INPUT_BITS       = 318;
  localparam int  OUTPUT_BITS      = 102;

  // The controller samples functional outputs against a shift_clk0 slot,
  // 4 ns before it, and the multicycle gives them the second slot after the
  // launch. Samples fall 4, 2 and 0 ns before the slot.
  localparam int  STROBE_CYCLES    = 2;
  localparam real STROBE_NS [3]    = '{4.0, 2.0, 0.0};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [GROUPS-1:0] shift_clk = '0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic              rst_n         = 1'b1;
  logic [255:0]      s_axis_tdata  = '0;
  logic              s_axis_tvalid = 1'b0;
  logic              s_axis_tlast  = 1'b0;
  logic              s_axis_tuser  = 1'b0;
  logic              m_axis_tready = 1'b0;
  logic              hresetn       = 1'b1;
  logic              hsel          = 1'b0;
  logic              hwrite        = 1'b0;
  logic              hready        = 1'b1;
  logic [15:0]       haddr         = '0;
  logic [1:0]        htrans        = '0;
  logic [2:0]        hsize         = '0;
  logic [31:0]       hwdata        = '0;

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
    .rst_n         (rst_n),
    .shift_clk0    (shift_clk[0]),
    .shift_clk1    (shift_clk[1]),
    .shift_clk2    (shift_clk[2]),
    .shift_clk3    (shift_clk[3]),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .hwrite        (hwrite),
    .hready        (hready),
    .haddr         (haddr),
    .htrans        (htrans),
    .hsize         (hsize),
    .hwdata        (hwdata),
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

  // Register behind each functional output: chain, position and the
  // inversion from the bit shifted in to the port
  wire  [OUTPUT_BITS-1:0] functional_outputs = {
    s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, hrdata, hreadyout, hresp, irq
  };
  string       output_name      [OUTPUT_BITS];
  int          output_chain     [OUTPUT_BITS];
  int          output_position  [OUTPUT_BITS];
  bit          output_inversion [OUTPUT_BITS];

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
  int edges [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_monitor
    always @(posedge shift_clk[group]) begin
      if (change_cycle == cycle_of($realtime)) begin
        $display("ERROR scan_en changed in cycle %0d, in which shift_clk%0d pulses at %0.1f ns",
                 change_cycle, group, $realtime);
        violations++;
      end
      pulse_cycle = cycle_of($realtime);
      edges[group]++;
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
  // Functional inputs
  // ==========================================================================

  // Check inputs_ignored. Every functional input takes a new random value
  // 1.25 ns after each group's slot, so every edge of every group meets a
  // value that changed 1.25 ns before it, later than the 4 ns input delay
  // allows. A path from a functional input into a chain then scrambles the
  // unload.
  bit random_inputs;
  int input_changes;

  task automatic randomize_inputs();
    rst_n = 1'($urandom);
    for (int word = 0; word < 8; word++) begin
      s_axis_tdata[32 * word +: 32] = $urandom;
    end
    {s_axis_tvalid, s_axis_tlast, s_axis_tuser, m_axis_tready} = 4'($urandom);
    {hresetn, hsel, hwrite, hready, htrans, hsize} = 9'($urandom);
    haddr  = 16'($urandom);
    hwdata = $urandom;
    input_changes++;
  endtask

  task automatic run_inputs();
    for (int cycle = 0; cycle < schedule.size(); cycle++) begin
      for (int group = 0; group < GROUPS; group++) begin
        #(cycle_start(cycle) + (group + 0.5) * STAGGER_NS - $realtime);
        randomize_inputs();
      end
    end
  endtask

  // ==========================================================================
  // Functional outputs
  // ==========================================================================

  // Check outputs_strobe. The bench, as the test controller, samples the
  // functional outputs only in the window of a shift_clk0 slot at least two
  // cycles after the last shift cycle, so a dead cycle always lies between.
  // Check outputs_loaded. At each sample every functional output equals the
  // register value that the load shifted into its flip-flop.
  int strobes;
  int output_samples;
  int strobe_violations;
  int output_misses;

  task automatic sample_outputs(real slot);
    int chain;
    int entered;
    bit expected;
    if (pulse_cycle > cycle_of(slot) - STROBE_CYCLES) begin
      $display("ERROR [outputs_strobe] functional outputs sampled at %0.1f ns for the slot of cycle %0d, after a shift edge in cycle %0d; the multicycle needs the slot %0d cycles after it",
               $realtime, cycle_of(slot), pulse_cycle, STROBE_CYCLES);
      strobe_violations++;
    end
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      chain    = output_chain[index];
      entered  = edges[chain / CHAINS_PER_GROUP] - 1 - output_position[index];
      expected = (entered < 0) ? 1'b0 : stream[chain][entered] ^ output_inversion[index];
      if (entered < 0 || functional_outputs[index] !== expected) begin
        output_misses++;
        if (output_misses <= 20) begin
          $display("ERROR [outputs_loaded] %s at %0.1f ns is %b, loaded %s (chain %0d flip-flop %0d)",
                   output_name[index], $realtime, functional_outputs[index],
                   (entered < 0) ? "nothing yet" : $sformatf("%b", expected), chain, output_position[index]);
        end
      end
    end
    output_samples++;
  endtask

  // A strobe follows every burst of shift cycles, at the first slot the
  // multicycle allows, or on request one cycle earlier.
  task automatic run_strobes(bit early);
    real slot;
    for (int cycle = STROBE_CYCLES; cycle <= schedule.size(); cycle++) begin
      if (schedule[cycle - STROBE_CYCLES] == SHIFT && schedule[cycle - STROBE_CYCLES + 1] != SHIFT) begin
        slot = cycle_start(early ? cycle - 1 : cycle);
        foreach (STROBE_NS[sample]) begin
          #(slot - STROBE_NS[sample] - $realtime);
          sample_outputs(slot);
        end
        strobes++;
      end
    end
  endtask

  // ==========================================================================
  // Shift clock and data of one group
  // ==========================================================================

  task automatic drive_scan_in(int group);
    for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
      bit value;
      value = bit'($urandom_range(1));
      stream[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  // After edge number shift, the last flip-flop holds the bit that entered
  // length - 1 edges earlier.
  task automatic check_scan_out(int group, int shift);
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
      drive_scan_in(group);
    end
    for (int cycle = 0; cycle < schedule.size(); cycle++) begin
      slot = cycle_start(cycle) + group * STAGGER_NS;
      #(slot - $realtime);
      if (schedule[cycle] == SHIFT) begin
        shift_clk[group] = 1'b1;
      end
      #(PORT_DELAY_NS);
      if (cycle + 1 < schedule.size() && schedule[cycle + 1] == SHIFT) begin
        drive_scan_in(group);
      end
      #(HIGH_NS - PORT_DELAY_NS);
      shift_clk[group] = 1'b0;
      #(PERIOD_NS - PORT_DELAY_NS - HIGH_NS);
      if (schedule[cycle] == SHIFT) begin
        check_scan_out(group, shift);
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

  // Position of each functional output in functional_outputs
  function automatic void name_outputs();
    string names [$] = '{"irq", "hresp", "hreadyout"};
    for (int bit_index = 0; bit_index < 32; bit_index++) names.push_back($sformatf("hrdata[%0d]", bit_index));
    names.push_back("m_axis_tlast");
    names.push_back("m_axis_tvalid");
    for (int bit_index = 0; bit_index < 64; bit_index++) names.push_back($sformatf("m_axis_tdata[%0d]", bit_index));
    names.push_back("s_axis_tready");
    foreach (names[index]) output_name[index] = names[index];
  endfunction

  function automatic void read_outputs(string file);
    int    fd;
    int    found [string];
    int    index [string];
    string name;
    int    chain;
    int    position;
    int    inversion;
    name_outputs();
    foreach (output_name[bit_index]) index[output_name[bit_index]] = bit_index;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $fatal(1, "output table %s not readable", file);
    end
    while ($fscanf(fd, "%s %d %d %d", name, chain, position, inversion) == 4) begin
      if (!index.exists(name) || found.exists(name) || chain < 0 || chain >= CHAINS
          || position < 0 || position >= length[chain]) begin
        $fatal(1, "output table %s: bad line for %s", file, name);
      end
      output_chain[index[name]]     = chain;
      output_position[index[name]]  = position;
      output_inversion[index[name]] = inversion[0];
      found[name] = 1;
    end
    $fclose(fd);
    if (found.num() != OUTPUT_BITS) begin
      $fatal(1, "output table %s has %0d of the %0d functional outputs", file, found.num(), OUTPUT_BITS);
    end
  endfunction

  initial begin
    string table_file;
    string outputs_file;
    string activity_file;
    int    seed;
    bit    violate;
    bit    early;
    bit    recording;
    bit    inputs_ok;
    bit    strobe_ok;
    bit    loaded_ok;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table: +chains=FILE");
    end
    if (!$value$plusargs("outputs=%s", outputs_file)) begin
      $fatal(1, "no output table: +outputs=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    violate       = $test$plusargs("violate_dead_cycle");
    early         = $test$plusargs("strobe_early");
    random_inputs = !$test$plusargs("steady_inputs");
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
    read_outputs(outputs_file);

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
      if (random_inputs) run_inputs();
      run_strobes(early);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < length[chain]) begin
        $display("ERROR chain %0d: only %0d bits compared", chain, compared[chain]);
        misses++;
      end
    end
    $display("shift: %0d chains, longest %0d, %0d bits compared on chain 0, %0d misses, %0d protocol violations",
             CHAINS, longest, compared[0], misses, violations);

    // Named checks for the shift multicycles
    inputs_ok = misses == 0 && input_changes == GROUPS * schedule.size();
    strobe_ok = strobe_violations == 0 && strobes == 2;
    loaded_ok = output_misses == 0 && strobes > 0 && output_samples == $size(STROBE_NS) * strobes;
    if (!random_inputs) begin
      $display("check inputs_ignored: NOT RUN, functional inputs steady");
    end else begin
      $display("check inputs_ignored: %s, %0d functional input bits random, %0d changes, %0d unload misses",
               inputs_ok ? "PASS" : "FAIL", INPUT_BITS, input_changes, misses);
    end
    $display("check outputs_strobe: %s, %0d strobes, %0d of %0d samples too soon after a shift edge",
             strobe_ok ? "PASS" : "FAIL", strobes, strobe_violations, output_samples);
    $display("check outputs_loaded: %s, %0d functional outputs in %0d samples, %0d misses",
             loaded_ok ? "PASS" : "FAIL", OUTPUT_BITS, output_samples, output_misses);

    if (misses != 0 || violations != 0 || !strobe_ok || !loaded_ok || (random_inputs && !inputs_ok)) begin
      $display("SHIFT FAIL");
      $fatal(1, "shift simulation failed");
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
