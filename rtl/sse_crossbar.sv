// ----------------------------------------------------------------------------
// sse_crossbar.sv : round schedule, angle reads and lane operands
// ----------------------------------------------------------------------------

module sse_crossbar
  import sse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // Pair table
  input  logic [16*3-1:0]        pair_a,
  input  logic [16*3-1:0]        pair_b,

  // Angle banks from the writer
  input  logic [1:0]             bank_full,
  input  logic [4:0]             bank_strip0,
  input  logic [4:0]             bank_strip1,
  input  logic [1:0]             bank_frame_last,
  output logic [1:0]             bank_release,

  // Angle buffer reads
  output logic [7:0]             rd_en,
  output logic [7:0]             rd_bank,
  output logic [8*8-1:0]         rd_addr,
  input  logic [8*128-1:0]       rd_data,

  // Lanes
  output logic [LANES*96-1:0]    lane_op_a,
  output logic [LANES*96-1:0]    lane_op_b,
  output logic                   lane_valid,
  output logic                   lane_first,
  output logic [1:0]             lane_sample,

  // Result buffer
  output logic                   res_claim,
  output logic                   res_claim_bank,
  output logic [4:0]             res_claim_strip,
  output logic                   res_claim_frame_last,
  output logic [3:0]             res_lanes,
  input  logic [1:0]             res_bank_free
);

  // --------------------------------------------------------------------------
  // Rounding to 12 bits
  // --------------------------------------------------------------------------

  // min((x + 8) >>> 4, 2047) computed as (x >>> 4) + x[3], so bits 2:0 of x
  // are not needed. Only x >= 32760 saturates; that test is taken from the
  // input bits so that it runs beside the increment instead of after it.
  function automatic logic [11:0] round12(input logic [15:3] value);
    logic [11:0] sum;
    logic        saturate;
    sum      = value[15:4] + 12'(value[3]);
    saturate = ~value[15] & (&value[14:3]);
    if (saturate) begin
      round12 = 12'h7ff;
    end else begin
      round12 = sum;
    end
  endfunction

  function automatic logic [95:0] round_word(input logic [127:0] word);
    for (int s = 0; s < 4; s++) begin
      round_word[24*s +: 12]      = round12(word[32*s + 3 +: 13]);
      round_word[24*s + 12 +: 12] = round12(word[32*s + 19 +: 13]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Position of the next round
  // --------------------------------------------------------------------------

  logic       base_bank;
  logic [7:0] base_item;

  // --------------------------------------------------------------------------
  // Plan of the next round
  // --------------------------------------------------------------------------

  // The plan is recomputed from the base position every cycle and registered.
  // The base moves only when a round starts, and the next start comes at
  // least 64 cycles later, so the registered plan is always current.
  logic [2:0]       next_angle_a [LANES];
  logic [2:0]       next_angle_b [LANES];
  logic [LANES-1:0] next_segment;
  logic [LANES-1:0] next_wrap;
  logic [7:0]       next_mask0;
  logic [7:0]       next_mask1;

  for (genvar l = 0; l < LANES; l++) begin : g_plan
    logic [4:0] position;
    logic [3:0] pair;

    assign position        = {1'b0, base_item[3:0]} + 5'(l);
    assign pair            = position[3:0];
    assign next_segment[l] = position[4];
    assign next_wrap[l]    = position[4] & (base_item[7:4] == 4'hf);
    assign next_angle_a[l] = pair_a[3*pair +: 3];
    assign next_angle_b[l] = pair_b[3*pair +: 3];
  end

  always_comb begin
    next_mask0 = '0;
    next_mask1 = '0;
    for (int l = 0; l < LANES; l++) begin
      if (next_segment[l]) begin
        next_mask1[next_angle_a[l]] = 1'b1;
        next_mask1[next_angle_b[l]] = 1'b1;
      end else begin
        next_mask0[next_angle_a[l]] = 1'b1;
        next_mask0[next_angle_b[l]] = 1'b1;
      end
    end
  end

  logic [2:0]       plan_angle_a [LANES];
  logic [2:0]       plan_angle_b [LANES];
  logic [LANES-1:0] plan_segment;
  logic [LANES-1:0] plan_wrap;
  logic [7:0]       plan_mask0;
  logic [7:0]       plan_mask1;
  logic             plan_wraps;
  logic             plan_claim;
  logic             plan_release;
  logic [3:0]       plan_rest;

  always_ff @(posedge clk) begin
    plan_angle_a <= next_angle_a;
    plan_angle_b <= next_angle_b;
    plan_segment <= next_segment;
    plan_wrap    <= next_wrap;
    plan_mask0   <= next_mask0;
    plan_mask1   <= next_mask1;
    plan_wraps   <= next_wrap[LANES-1];
    plan_claim   <= (base_item == 8'd0);
    plan_release <= ({1'b0, base_item} + 9'(LANES) > 9'd255);
    plan_rest    <= 4'(9'd256 - {1'b0, base_item});
  end

  // --------------------------------------------------------------------------
  // Round start
  // --------------------------------------------------------------------------

  // A round that runs into the next strip takes that strip's items only if
  // its bank is already full, and then also waits for its result bank.
  // Otherwise the lanes past item 255 stay idle and the next round starts at
  // item 0 of that strip, so the last strip before a pause still finishes.
  logic       active;
  logic [5:0] phase;
  logic       round_end;
  logic       ready_base;
  logic       next_full;
  logic       ready_wrap;
  logic       start;
  logic       full_round;

  assign round_end  = active & (phase == 6'd63);
  assign ready_base = bank_full[base_bank] & (~plan_claim | res_bank_free[base_bank]);
  assign next_full  = bank_full[~base_bank];
  assign ready_wrap = ~plan_wraps | ~next_full | res_bank_free[~base_bank];
  assign start      = (~active | round_end) & ready_base & ready_wrap;
  assign full_round = ~plan_wraps | next_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      phase     <= '0;
      base_bank <= 1'b0;
      base_item <= '0;
    end else begin
      active <= start | (active & ~round_end);
      if (start) begin
        phase <= '0;
      end else if (active) begin
        phase <= phase + 6'd1;
      end
      if (start & full_round) begin
        base_item <= base_item + 8'(LANES);
        base_bank <= base_bank ^ plan_release;
      end else if (start) begin
        base_item <= '0;
        base_bank <= ~base_bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Current round
  // --------------------------------------------------------------------------

  logic [2:0]       round_angle_a [LANES];
  logic [2:0]       round_angle_b [LANES];
  logic [LANES-1:0] round_segment;
  logic [LANES-1:0] round_lane_active;
  logic             round_bank0;
  logic             round_bank1;
  logic [3:0]       round_patch0;
  logic [3:0]       round_patch1;
  logic [7:0]       round_mask0;
  logic [7:0]       round_mask1;
  logic             round_release;
  logic [3:0]       round_lanes;

  logic [7:0]       start_mask1;
  logic [3:0]       start_lanes;

  assign start_mask1 = full_round ? plan_mask1 : 8'h00;
  assign start_lanes = full_round ? 4'(LANES) : plan_rest;

  always_ff @(posedge clk) begin
    if (start) begin
      round_angle_a     <= plan_angle_a;
      round_angle_b     <= plan_angle_b;
      round_segment     <= plan_segment;
      round_lane_active <= ~plan_wrap | {LANES{full_round}};
      round_bank0       <= base_bank;
      round_bank1       <= base_bank ^ plan_wraps;
      round_patch0      <= base_item[7:4];
      round_patch1      <= base_item[7:4] + 4'd1;
      round_mask0       <= plan_mask0;
      round_mask1       <= start_mask1;
      round_release     <= plan_release;
      round_lanes       <= start_lanes;
    end
  end

  // --------------------------------------------------------------------------
  // Address register
  // --------------------------------------------------------------------------

  // Loaded from the next state, so that it holds the address of the phase
  // that the phase counter shows. Slot 0 of each four-cycle word period reads
  // the first patch of the round, slot 1 the second; word w of a patch sits
  // at row*32 + 2*patch + half with row = w/2, half = w%2.
  logic       active_next;
  logic [5:0] phase_next;
  logic       bank0_next;
  logic       bank1_next;
  logic [3:0] patch0_next;
  logic [3:0] patch1_next;
  logic [7:0] mask0_next;
  logic [7:0] mask1_next;
  logic [7:0] read_enable;
  logic       read_bank;
  logic [7:0] read_address;

  assign active_next = start | (active & ~round_end);
  assign phase_next  = start ? 6'd0 : phase + 6'd1;
  assign bank0_next  = start ? base_bank : round_bank0;
  assign bank1_next  = start ? (base_bank ^ plan_wraps) : round_bank1;
  assign patch0_next = start ? base_item[7:4] : round_patch0;
  assign patch1_next = start ? (base_item[7:4] + 4'd1) : round_patch1;
  assign mask0_next  = start ? plan_mask0 : round_mask0;
  assign mask1_next  = start ? start_mask1 : round_mask1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else if (active_next & (phase_next[1:0] == 2'd0)) begin
      read_enable <= mask0_next;
    end else if (active_next & (phase_next[1:0] == 2'd1)) begin
      read_enable <= mask1_next;
    end else begin
      read_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    read_bank    <= phase_next[0] ? bank1_next : bank0_next;
    read_address <= {phase_next[5:3], phase_next[0] ? patch1_next : patch0_next, phase_next[2]};
  end

  assign rd_en   = read_enable;
  assign rd_bank = {8{read_bank}};
  assign rd_addr = {8{read_address}};

  // --------------------------------------------------------------------------
  // Bank release
  // --------------------------------------------------------------------------

  // The round's last read of its first patch is at phase 60; the release
  // shows at phase 62, after the macro has taken that address.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_release <= '0;
    end else if (active & round_release & (phase == 6'd61)) begin
      bank_release <= round_bank0 ? 2'b10 : 2'b01;
    end else begin
      bank_release <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Result bank claim
  // --------------------------------------------------------------------------

  logic claim_bank;

  assign claim_bank = plan_claim ? base_bank : ~base_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_claim <= 1'b0;
    end else begin
      res_claim <= start & (plan_claim | (plan_wraps & full_round));
    end
  end

  always_ff @(posedge clk) begin
    res_claim_bank       <= claim_bank;
    res_claim_strip      <= claim_bank ? bank_strip1 : bank_strip0;
    res_claim_frame_last <= bank_frame_last[claim_bank];
  end

  // --------------------------------------------------------------------------
  // Rounded angle words
  // --------------------------------------------------------------------------

  // Each angle word is rounded once, ahead of the lane selects, so the
  // transport and operand registers carry 96-bit rounded words and the
  // operand stage is a plain copy.
  logic [95:0] angle_word [8];

  for (genvar a = 0; a < 8; a++) begin : g_round
    assign angle_word[a] = round_word(rd_data[128*a +: 128]);
  end

  // --------------------------------------------------------------------------
  // Transport and operand registers
  // --------------------------------------------------------------------------

  // The angle read registers hold the first patch's word in slot 2 and the
  // second patch's word in slot 3; each lane takes its two angles from them
  // into its transport register, and all lanes copy them on to the operand
  // registers in slot 0.
  logic operand_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_load <= 1'b0;
    end else begin
      operand_load <= active & (phase[1:0] == 2'd3);
    end
  end

  // A lane's transport load is decided one slot ahead and registered, so that
  // its clock gate takes the enable straight from a flop. No round starts in
  // slots 1 and 2, so that decision always holds for the next cycle. The
  // enable muxes stay behind the gates, because test_mode opens every gate
  // and the block still has to compute in test.
  for (genvar l = 0; l < LANES; l++) begin : g_operand
    logic        load_slot;
    logic        transport_load;
    logic        transport_clk;
    logic        operand_clk;
    logic [95:0] transport_a;
    logic [95:0] transport_b;
    logic [95:0] operand_a;
    logic [95:0] operand_b;

    // Transport
    assign load_slot = round_segment[l] ? (phase[1:0] == 2'd2) : (phase[1:0] == 2'd1);

    always_ff @(posedge clk) begin
      if (rst) begin
        transport_load <= 1'b0;
      end else begin
        transport_load <= active & round_lane_active[l] & load_slot;
      end
    end

    sse_clock_gate u_transport_gate (
      .clk         (clk),
      .enable      (transport_load),
      .test_enable (test_mode),
      .gated_clk   (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      if (transport_load) begin
        transport_a <= angle_word[round_angle_a[l]];
        transport_b <= angle_word[round_angle_b[l]];
      end
    end

    // Operand
    sse_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_load),
      .test_enable (test_mode),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      if (operand_load) begin
        operand_a <= transport_a;
        operand_b <= transport_b;
      end
    end

    assign lane_op_a[96*l +: 96] = operand_a;
    assign lane_op_b[96*l +: 96] = operand_b;
  end

  // --------------------------------------------------------------------------
  // Lane control
  // --------------------------------------------------------------------------

  // Five stages after the address register, in step with the operand
  // registers: word w of the round is used in phases 4w+5 to 4w+8.
  localparam int CONTROL_DEPTH = 5;

  logic [CONTROL_DEPTH-1:0] control_valid;
  logic [CONTROL_DEPTH-1:0] control_first;
  logic [CONTROL_DEPTH-1:0] control_last;
  logic [1:0]               control_sample [CONTROL_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      control_valid <= '0;
    end else begin
      control_valid <= {control_valid[CONTROL_DEPTH-2:0], active};
    end
  end

  always_ff @(posedge clk) begin
    control_first     <= {control_first[CONTROL_DEPTH-2:0], active & (phase == 6'd0)};
    control_last      <= {control_last[CONTROL_DEPTH-2:0], active & (phase == 6'd63)};
    control_sample[0] <= phase[1:0];
    for (int d = 1; d < CONTROL_DEPTH; d++) begin
      control_sample[d] <= control_sample[d-1];
    end
  end

  assign lane_valid  = control_valid[CONTROL_DEPTH-1];
  assign lane_first  = control_first[CONTROL_DEPTH-1];
  assign lane_sample = control_sample[CONTROL_DEPTH-1];

  // --------------------------------------------------------------------------
  // Lanes of the finished round
  // --------------------------------------------------------------------------

  // res_lanes changes with the round's last sample and holds for the next 64
  // cycles, while the result buffer writes that round's results.
  logic [3:0] closing_lanes;

  always_ff @(posedge clk) begin
    if (round_end) begin
      closing_lanes <= round_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_lanes <= '0;
    end else if (control_last[CONTROL_DEPTH-2]) begin
      res_lanes <= closing_lanes;
    end
  end

endmodule
