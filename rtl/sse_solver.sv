// ----------------------------------------------------------------------------
// sse_solver.sv : right-hand side and conjugate-gradient solver
// ----------------------------------------------------------------------------

module sse_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         frame_ready,
  input  logic [5:0]   frame_rows,
  output logic         frame_taken,
  output logic         rd_en,
  output logic [12:0]  rd_slot,
  input  logic [38:0]  rd_data,

  input  logic         kernel_we,
  input  logic [7:0]   kernel_line,
  input  logic [255:0] kernel_data,
  output logic         kernel_idle,
  input  logic         kernel_lock,

  input  logic [7:0]   iterations,
  input  logic [4:0]   forward_taps,
  input  logic [4:0]   normal_taps,
  input  logic [18:0]  mag_threshold,

  output logic         map_valid,
  output logic [5:0]   map_rows,
  input  logic         map_sent,
  input  logic         x_rd_en,
  input  logic [6:0]   x_rd_addr,
  output logic [63:0]  x_rd_data,
  output logic [7:0]   x_exponent,

  output logic         frame_done,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Sequencer states and pass kinds
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_IDLE,
    S_LAUNCH,
    S_FIRST,
    S_ISSUE,
    S_DRAIN,
    S_REDUCE,
    S_DIVIDE,
    S_SETUP,
    S_WAIT_MAP,
    S_FINISH
  } phase_t;

  typedef enum logic [3:0] {
    P_FIRST,
    P_NORMAL,
    P_RENORM,
    P_RR,
    P_PQ,
    P_XUPD,
    P_RUPD,
    P_PUPD,
    P_CLEAR
  } pass_t;

  localparam logic [4:0]  GATHER_DRAIN    = 5'd11;
  localparam logic [4:0]  PASS_DRAIN      = 5'd8;
  localparam logic [1:0]  NORMAL_PAGE     = 2'b01;
  localparam logic [7:0]  Q_BASE          = 8'd128;
  localparam logic [5:0]  INDEX_UNSHIFTED = 6'd15;

  phase_t             phase;
  pass_t              pass;
  logic               second;
  logic [13:0]        timer;

  // Solve parameters
  logic [5:0]         rows;
  logic [4:0]         last_row;
  logic [7:0]         words;
  logic [7:0]         iteration_limit;
  logic [4:0]         forward_count;
  logic [4:0]         normal_count;
  logic [18:0]        threshold;
  logic [7:0]         iteration;
  logic               x_written;

  // Vector exponents and scalars
  logic signed [15:0] exp_x;
  logic signed [15:0] exp_r;
  logic signed [15:0] exp_p;
  logic signed [15:0] exp_q;
  logic signed [15:0] exp_rr;
  logic signed [15:0] exp_rr_new;
  logic signed [15:0] exp_scale;
  logic signed [15:0] exp_term;
  logic signed [15:0] exp_common;
  logic signed [15:0] exp_base;
  logic signed [15:0] exp_vector;
  logic [39:0]        rr_value;
  logic [39:0]        rr_new_value;
  logic signed [40:0] dot_value;
  logic signed [40:0] dot_low;
  logic signed [40:0] dot_high;
  logic signed [15:0] scale_mantissa;
  logic               beta_step;
  logic               base_zero;
  pass_t              next_pass;

  // Alignment and normalization controls
  logic [4:0]         base_left;
  logic [3:0]         base_right;
  logic [3:0]         term_left;
  logic [4:0]         term_right;
  logic [5:0]         norm_index;
  logic [38:0]        magnitude_or;
  logic [5:0]         table_top;
  logic [5:0]         group_table [0:127];

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic logic [5:0] top_bit(input logic [38:0] value);
    top_bit = '0;
    for (int i = 0; i < 39; i++) begin
      if (value[i]) begin
        top_bit = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic [38:0] magnitude(input logic [39:0] value);
    magnitude = value[38:0] ^ {39{value[39]}};
  endfunction

  function automatic logic [63:0] shift_cells(input logic [63:0] word, input logic [3:0] amount);
    for (int n = 0; n < 4; n++) begin
      shift_cells[16*n +: 16] = 16'($signed(word[16*n +: 16]) >>> amount);
    end
  endfunction

  function automatic logic signed [15:0] larger(input logic signed [15:0] a, input logic signed [15:0] b);
    larger = (a > b) ? a : b;
  endfunction

  function automatic logic signed [15:0] smaller(input logic signed [15:0] a, input logic signed [15:0] b);
    smaller = (a < b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic         kernel_ce;
  logic         kernel_write;
  logic [7:0]   kernel_addr;
  logic [255:0] kernel_wdata;
  logic [255:0] kernel_rdata;

  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic [63:0]  even_wdata;
  logic [63:0]  even_rdata;

  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [63:0]  odd_wdata;
  logic [63:0]  odd_rdata;

  logic         res_ce;
  logic         res_we;
  logic [7:0]   res_addr;
  logic [63:0]  res_wdata;
  logic [63:0]  res_rdata;

  logic         x_ce;
  logic         x_we;
  logic [7:0]   x_addr;
  logic [63:0]  x_wdata;
  logic [63:0]  x_rdata;

  sse_sram_256x256 u_kernel (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (kernel_ce),
    .we      (kernel_write),
    .addr    (kernel_addr),
    .wdata   (kernel_wdata),
    .rdata   (kernel_rdata)
  );

  // Direction vector and measurement ring, even words
  sse_sram_256x64 u_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (even_ce),
    .we      (even_we),
    .addr    (even_addr),
    .wdata   (even_wdata),
    .rdata   (even_rdata)
  );

  // Direction vector and measurement ring, odd words
  sse_sram_256x64 u_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (odd_ce),
    .we      (odd_we),
    .addr    (odd_addr),
    .wdata   (odd_wdata),
    .rdata   (odd_rdata)
  );

  // Residual, and the right-hand side before normalization
  sse_sram_256x64 u_residual (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (res_ce),
    .we      (res_we),
    .addr    (res_addr),
    .wdata   (res_wdata),
    .rdata   (res_rdata)
  );

  // Solution in words 0..127, normal product in words 128..255
  sse_sram_256x64 u_solution (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (x_ce),
    .we      (x_we),
    .addr    (x_addr),
    .wdata   (x_wdata),
    .rdata   (x_rdata)
  );

  assign x_rd_data = x_rdata;

  // --------------------------------------------------------------------------
  // First pass schedule: one reader slot and one gather item a cycle
  // --------------------------------------------------------------------------

  logic [5:0]  step;
  logic [2:0]  step_ring;
  logic [8:0]  slot;
  logic        gather_busy;
  logic [4:0]  gather_row;
  logic [2:0]  gather_ring;
  logic [1:0]  gather_group;
  logic [3:0]  gather_pair;
  logic [4:0]  gather_tap;
  logic        read_now;
  logic        bubble;
  logic        bubble_next;
  logic        gather_now;
  logic        item_last_tap;
  logic        item_last_pair;
  logic        item_row_end;
  logic        reader_finishing;
  logic        gather_finishing;
  logic        step_end;
  logic        normal_mode;
  logic [4:0]  tap_count;

  assign normal_mode      = (pass == P_NORMAL);
  assign tap_count        = normal_mode ? normal_count : forward_count;
  assign read_now         = (phase == S_FIRST) && (step < 6'(rows)) && !slot[8];
  assign bubble_next      = read_now && (slot[5:4] == 2'b11);
  assign gather_now       = ((phase == S_FIRST) && gather_busy && !bubble)
                         || ((phase == S_ISSUE) && normal_mode);
  assign item_last_tap    = (gather_tap == tap_count - 5'd1);
  assign item_last_pair   = normal_mode || (gather_pair == 4'd15);
  assign item_row_end     = item_last_tap && item_last_pair && (gather_group == 2'd3);
  assign reader_finishing = !read_now ? ((step >= 6'(rows)) || slot[8]) : (slot == 9'd255);
  assign gather_finishing = !gather_busy || (gather_now && item_row_end);
  assign step_end         = reader_finishing && gather_finishing;

  // --------------------------------------------------------------------------
  // Measurement reader and transposer
  // --------------------------------------------------------------------------

  logic              read_valid [1:4];
  logic [2:0]        read_ring  [1:4];
  logic [7:0]        read_slot  [1:4];
  logic [38:0]       read_data;
  logic signed [15:0] phase_word;
  logic [15:0]       transposer [0:2][0:15];
  logic              ring_write;
  logic              ring_even;
  logic [7:0]        ring_addr;
  logic [63:0]       ring_word;

  always_ff @(posedge clk) begin
    rd_en   <= read_now;
    rd_slot <= {step[4:0], slot[7:0]};
  end

  // The store's read data comes straight from its macros, so it is
  // registered here before any logic.
  always_ff @(posedge clk) begin
    read_data <= rd_data;
  end

  // A column-3 read issued in cycle c writes the ring in cycle c+5, so the
  // gather leaves cycle c+1 empty for it. The empty cycle of a row's last
  // read can fall into the next step.
  always_ff @(posedge clk) begin
    if (rst) begin
      bubble <= 1'b0;
    end else begin
      bubble <= bubble_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
      read_valid[3] <= 1'b0;
      read_valid[4] <= 1'b0;
    end else begin
      read_valid[1] <= read_now;
      read_valid[2] <= read_valid[1];
      read_valid[3] <= read_valid[2];
      read_valid[4] <= read_valid[3];
    end
    read_ring[1] <= step_ring;
    read_slot[1] <= slot[7:0];
    read_ring[2] <= read_ring[1];
    read_slot[2] <= read_slot[1];
    read_ring[3] <= read_ring[2];
    read_slot[3] <= read_slot[2];
    read_ring[4] <= read_ring[3];
    read_slot[4] <= read_slot[3];
  end

  // Phases below the magnitude threshold enter as zero
  assign phase_word = (read_data[38:20] >= threshold) ? 16'($signed(read_data[19:0]) >>> 4) : 16'sd0;

  // A patch column that is a multiple of four plus three completes a ring word
  assign ring_write = read_valid[4] && (read_slot[4][5:4] == 2'b11);
  assign ring_even  = !read_slot[4][6];
  assign ring_addr  = {read_ring[4], 5'd0} + {3'd0, read_slot[4][3:0], read_slot[4][7]};
  assign ring_word  = {phase_word,
                       transposer[2][read_slot[4][3:0]],
                       transposer[1][read_slot[4][3:0]],
                       transposer[0][read_slot[4][3:0]]};

  always_ff @(posedge clk) begin
    if (read_valid[4] && !ring_write) begin
      transposer[read_slot[4][5:4]][read_slot[4][3:0]] <= phase_word;
    end
  end

  // --------------------------------------------------------------------------
  // Gather front end: kernel tap, source address, operand window
  // --------------------------------------------------------------------------

  logic              tap_valid   [1:2];
  logic [4:0]        tap_row     [1:2];
  logic [2:0]        tap_ring    [1:2];
  logic [1:0]        tap_group   [1:2];
  logic [3:0]        tap_pair    [1:2];
  logic [2:0]        tap_entry   [1:2];
  logic              tap_first   [1:2];
  logic              tap_last    [1:2];

  logic              addr_valid;
  logic [4:0]        addr_row;
  logic [2:0]        addr_ring;
  logic [1:0]        addr_group;
  logic [3:0]        addr_pair;
  logic              addr_first;
  logic              addr_last;
  logic signed [15:0] addr_coef;
  logic signed [3:0] addr_dq;
  logic signed [2:0] addr_dr;
  logic [26:0]       tap_word;
  logic [3:0]        addr_skip;

  logic              win_valid   [4:5];
  logic              win_first   [4:5];
  logic              win_last    [4:5];
  logic [6:0]        win_word    [4:5];
  logic              win_low_even[4:5];
  logic [1:0]        win_offset  [4:5];
  logic [3:0]        win_mask    [4:5];
  logic signed [15:0] win_coef   [4:5];

  // Source position of the four output cells
  logic signed [6:0] source_row;
  logic              row_inside;
  logic signed [3:0] ring_slot;
  logic signed [6:0] source_col;
  logic [2:0]        low_group;
  logic [1:0]        even_half;
  logic [1:0]        odd_half;
  logic [7:0]        row_base;
  logic [7:0]        even_gather_addr;
  logic [7:0]        odd_gather_addr;
  logic [3:0]        cell_mask;

  assign tap_word   = kernel_rdata[32*tap_entry[2] +: 27];
  assign source_row = 7'(signed'({2'b00, addr_row})) - 7'(addr_dr);
  assign row_inside = (addr_dr >= -3'sd2) && (addr_dr <= 3'sd2)
                   && (source_row >= 7'sd0) && (source_row < 7'(signed'({1'b0, rows})));
  assign source_col = 7'(signed'({3'b000, addr_group, 2'b00})) - 7'(addr_dq);
  assign low_group  = source_col[4:2];
  assign even_half  = low_group[0] ? low_group[2:1] + 2'd1 : low_group[2:1];
  assign odd_half   = low_group[2:1];

  always_comb begin
    ring_slot = 4'(signed'({1'b0, addr_ring})) - 4'(addr_dr);
    if (ring_slot < 4'sd0) begin
      ring_slot = ring_slot + 4'sd6;
    end else if (ring_slot > 4'sd5) begin
      ring_slot = ring_slot - 4'sd6;
    end

    if (normal_mode) begin
      row_base = {2'b00, source_row[4:0], 1'b0};
    end else begin
      row_base = {ring_slot[2:0], 5'd0} + {3'd0, addr_pair, 1'b0};
    end

    even_gather_addr = row_base + {6'd0, even_half};
    odd_gather_addr  = row_base + {6'd0, odd_half};

    for (int m = 0; m < 4; m++) begin
      cell_mask[m] = row_inside && !addr_skip[m]
                  && (source_col + 7'(m) >= 7'sd0) && (source_col + 7'(m) <= 7'sd15);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid[1] <= 1'b0;
      tap_valid[2] <= 1'b0;
      addr_valid   <= 1'b0;
      win_valid[4] <= 1'b0;
      win_valid[5] <= 1'b0;
    end else begin
      tap_valid[1] <= gather_now;
      tap_valid[2] <= tap_valid[1];
      addr_valid   <= tap_valid[2];
      win_valid[4] <= addr_valid;
      win_valid[5] <= win_valid[4];
    end

    // Kernel read
    tap_row[1]   <= gather_row;
    tap_ring[1]  <= gather_ring;
    tap_group[1] <= gather_group;
    tap_pair[1]  <= gather_pair;
    tap_entry[1] <= gather_tap[2:0];
    tap_first[1] <= (gather_pair == 4'd0) && (gather_tap == 5'd0);
    tap_last[1]  <= item_last_tap && item_last_pair;
    tap_row[2]   <= tap_row[1];
    tap_ring[2]  <= tap_ring[1];
    tap_group[2] <= tap_group[1];
    tap_pair[2]  <= tap_pair[1];
    tap_entry[2] <= tap_entry[1];
    tap_first[2] <= tap_first[1];
    tap_last[2]  <= tap_last[1];

    // Tap entry
    addr_row   <= tap_row[2];
    addr_ring  <= tap_ring[2];
    addr_group <= tap_group[2];
    addr_pair  <= tap_pair[2];
    addr_first <= tap_first[2];
    addr_last  <= tap_last[2];
    addr_coef  <= tap_word[15:0];
    addr_dq    <= tap_word[19:16];
    addr_dr    <= tap_word[22:20];
    addr_skip  <= tap_word[26:23];

    // Vector read
    win_first[4]    <= addr_first;
    win_last[4]     <= addr_last;
    win_word[4]     <= {addr_row, addr_group};
    win_low_even[4] <= !low_group[0];
    win_offset[4]   <= source_col[1:0];
    win_mask[4]     <= cell_mask;
    win_coef[4]     <= addr_coef;
    win_first[5]    <= win_first[4];
    win_last[5]     <= win_last[4];
    win_word[5]     <= win_word[4];
    win_low_even[5] <= win_low_even[4];
    win_offset[5]   <= win_offset[4];
    win_mask[5]     <= win_mask[4];
    win_coef[5]     <= win_coef[4];
  end

  // Four consecutive cells out of two adjacent words
  logic [127:0] window_pair;
  logic [63:0]  window_cells;

  assign window_pair  = win_low_even[5] ? {odd_rdata, even_rdata} : {even_rdata, odd_rdata};
  assign window_cells = window_pair[16*win_offset[5] +: 64];

  // --------------------------------------------------------------------------
  // Vector pass front end
  // --------------------------------------------------------------------------

  logic       pass_now;
  logic [6:0] pass_word;
  logic       pass_valid [1:2];
  logic [6:0] pass_index [1:2];
  logic [3:0] pass_shift;
  logic [5:0] table_entry;
  logic [5:0] table_gap;

  assign pass_now    = (phase == S_ISSUE) && !normal_mode && (second ? !timer[0] : 1'b1)
                    && (pass != P_RENORM || !timer[0]);
  assign pass_word   = (second || pass == P_RENORM) ? timer[7:1] : timer[6:0];
  assign table_entry = group_table[pass_index[1]];
  assign table_gap   = table_top - table_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid[1] <= 1'b0;
      pass_valid[2] <= 1'b0;
    end else begin
      pass_valid[1] <= pass_now;
      pass_valid[2] <= pass_valid[1];
    end
    pass_index[1] <= pass_word;
    pass_index[2] <= pass_index[1];
    pass_shift    <= (table_gap > 6'd15) ? 4'd15 : table_gap[3:0];
  end

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------

  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic [6:0]  op_word;
  logic [63:0] op_a;
  logic [63:0] op_b;
  logic [63:0] op_base;
  logic [63:0] direction_word;
  logic [63:0] window_masked;
  logic        add_mode;
  logic        pass_writes;

  assign direction_word = pass_index[2][0] ? odd_rdata : even_rdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      window_masked[16*m +: 16] = win_mask[5][m] ? window_cells[16*m +: 16] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= win_valid[5] || pass_valid[2];
    end
    op_word <= win_valid[5] ? win_word[5] : pass_index[2];

    if (win_valid[5]) begin
      op_first <= win_first[5];
      op_last  <= win_last[5];
      op_a     <= window_masked;
      op_b     <= {4{win_coef[5]}};
      op_base  <= '0;
    end else if (pass_valid[2]) begin
      op_first <= (pass_index[2] == 7'd0);
      op_last  <= add_mode;
      op_a     <= '0;
      op_b     <= '0;
      op_base  <= '0;
      case (pass)
        P_RENORM: begin
          op_base <= shift_cells(res_rdata, pass_shift);
        end
        P_RR: begin
          op_a <= res_rdata;
          op_b <= res_rdata;
        end
        P_PQ: begin
          op_a <= direction_word;
          op_b <= shift_cells(x_rdata, pass_shift);
        end
        P_XUPD: begin
          op_a    <= direction_word;
          op_b    <= {4{scale_mantissa}};
          op_base <= x_written ? x_rdata : 64'd0;
        end
        P_RUPD: begin
          op_a    <= shift_cells(x_rdata, pass_shift);
          op_b    <= {4{scale_mantissa}};
          op_base <= res_rdata;
        end
        P_PUPD: begin
          op_a    <= direction_word;
          op_b    <= {4{scale_mantissa}};
          op_base <= res_rdata;
        end
        default: begin
        end
      endcase
    end else begin
      op_first <= 1'b0;
      op_last  <= 1'b0;
      op_a     <= '0;
      op_b     <= '0;
      op_base  <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply-accumulate lanes
  // --------------------------------------------------------------------------

  logic              mac_valid [1:3];
  logic              mac_first [1:2];
  logic              mac_last  [1:3];
  logic [6:0]        mac_word  [1:3];
  logic signed [39:0] acc [0:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_valid[1] <= 1'b0;
      mac_valid[2] <= 1'b0;
      mac_valid[3] <= 1'b0;
    end else begin
      mac_valid[1] <= op_valid;
      mac_valid[2] <= mac_valid[1];
      mac_valid[3] <= mac_valid[2];
    end
    mac_first[1] <= op_first;
    mac_first[2] <= mac_first[1];
    mac_last[1]  <= op_last;
    mac_last[2]  <= mac_last[1];
    mac_last[3]  <= mac_last[2];
    mac_word[1]  <= op_word;
    mac_word[2]  <= mac_word[1];
    mac_word[3]  <= mac_word[2];
  end

  for (genvar m = 0; m < 4; m++) begin : g_mac
    sse_solver_mac u_mac (
      .clk        (clk),
      .op_a       (op_a[16*m +: 16]),
      .op_b       (op_b[16*m +: 16]),
      .base       (op_base[16*m +: 16]),
      .base_left  (base_left),
      .base_right (base_right),
      .term_left  (term_left),
      .term_right (term_right),
      .add_mode   (add_mode),
      .first      (mac_first[2]),
      .acc        (acc[m])
    );
  end

  // --------------------------------------------------------------------------
  // Result exponent and normalization
  // --------------------------------------------------------------------------

  logic               result_valid;
  logic [6:0]         result_word;
  logic [39:0]        result [0:3];
  logic [5:0]         result_top;
  logic [38:0]        group_magnitude;
  logic               result_capture;
  logic [5:0]         write_index;
  logic [63:0]        write_word;
  logic               write_valid;
  logic [6:0]         write_addr;
  logic [54:0]        wide [0:3];

  assign result_capture  = mac_valid[3] && mac_last[3];
  assign group_magnitude = magnitude(acc[0]) | magnitude(acc[1]) | magnitude(acc[2]) | magnitude(acc[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_capture;
    end
    result_word <= mac_word[3];
    result_top  <= top_bit(group_magnitude);
    for (int m = 0; m < 4; m++) begin
      result[m] <= acc[m];
    end
  end

  always_comb begin
    if (pass == P_FIRST || pass == P_NORMAL) begin
      write_index = result_top;
    end else if (second) begin
      write_index = norm_index;
    end else begin
      write_index = INDEX_UNSHIFTED;
    end
    for (int m = 0; m < 4; m++) begin
      wide[m]                 = {result[m], 15'd0};
      write_word[16*m +: 16]  = 16'(wide[m] >> write_index);
    end
  end

  assign pass_writes = (pass == P_FIRST) || (pass == P_NORMAL) || (pass == P_RENORM)
                    || (pass == P_CLEAR) || second;
  assign write_valid = result_valid && pass_writes;
  assign write_addr  = result_word;

  always_ff @(posedge clk) begin
    if (result_valid && (pass == P_FIRST || pass == P_NORMAL)) begin
      group_table[result_word] <= result_top;
    end
  end

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------

  logic reads_direction;
  logic reads_residual;
  logic reads_solution;
  logic writes_direction;
  logic writes_residual;
  logic writes_solution;
  logic [7:0] solution_read_addr;
  logic [7:0] solution_write_addr;

  assign reads_direction  = pass_now && (pass == P_PQ || pass == P_XUPD || pass == P_PUPD);
  assign reads_residual   = pass_now && (pass == P_RENORM || pass == P_RR || pass == P_RUPD || pass == P_PUPD);
  assign reads_solution   = pass_now && (pass == P_PQ || pass == P_XUPD || pass == P_RUPD);
  assign writes_direction = write_valid && (pass == P_RENORM || pass == P_PUPD);
  assign writes_residual  = write_valid && (pass == P_FIRST || pass == P_RENORM || pass == P_RUPD);
  assign writes_solution  = write_valid && (pass == P_NORMAL || pass == P_XUPD || pass == P_CLEAR);

  assign solution_read_addr  = (pass == P_XUPD) ? {1'b0, pass_word} : Q_BASE + {1'b0, pass_word};
  assign solution_write_addr = (pass == P_NORMAL) ? Q_BASE + {1'b0, write_addr} : {1'b0, write_addr};

  // The ring write lands on the cycle that the gather left empty for it
  always_ff @(posedge clk) begin
    even_we    <= 1'b0;
    even_ce    <= 1'b0;
    even_addr  <= '0;
    even_wdata <= write_word;
    odd_we     <= 1'b0;
    odd_ce     <= 1'b0;
    odd_addr   <= '0;
    odd_wdata  <= write_word;

    if (writes_direction) begin
      even_ce   <= !write_addr[0];
      even_we   <= !write_addr[0];
      even_addr <= {2'b00, write_addr[6:1]};
      odd_ce    <= write_addr[0];
      odd_we    <= write_addr[0];
      odd_addr  <= {2'b00, write_addr[6:1]};
    end else if (ring_write) begin
      even_ce    <= ring_even;
      even_we    <= ring_even;
      even_addr  <= ring_addr;
      even_wdata <= ring_word;
      odd_ce     <= !ring_even;
      odd_we     <= !ring_even;
      odd_addr   <= ring_addr;
      odd_wdata  <= ring_word;
    end else if (addr_valid) begin
      even_ce   <= 1'b1;
      even_addr <= even_gather_addr;
      odd_ce    <= 1'b1;
      odd_addr  <= odd_gather_addr;
    end else if (reads_direction) begin
      even_ce   <= !pass_word[0];
      even_addr <= {2'b00, pass_word[6:1]};
      odd_ce    <= pass_word[0];
      odd_addr  <= {2'b00, pass_word[6:1]};
    end
  end

  always_ff @(posedge clk) begin
    res_wdata <= write_word;
    if (writes_residual) begin
      res_ce   <= 1'b1;
      res_we   <= 1'b1;
      res_addr <= {1'b0, write_addr};
    end else begin
      res_ce   <= reads_residual;
      res_we   <= 1'b0;
      res_addr <= {1'b0, pass_word};
    end
  end

  // The output stream owns the solution memory while a map waits in it
  always_ff @(posedge clk) begin
    x_wdata <= write_word;
    if (map_valid) begin
      x_ce   <= x_rd_en;
      x_we   <= 1'b0;
      x_addr <= {1'b0, x_rd_addr};
    end else if (writes_solution) begin
      x_ce   <= 1'b1;
      x_we   <= 1'b1;
      x_addr <= solution_write_addr;
    end else begin
      x_ce   <= reads_solution;
      x_we   <= 1'b0;
      x_addr <= solution_read_addr;
    end
  end

  // Kernel lines are written only while the solver is idle
  logic       kernel_accept;
  logic [3:0] word_class;

  assign kernel_accept = kernel_we && (phase == S_IDLE);

  // Normal tap list of the word's position class
  assign word_class = {gather_row == last_row, gather_row == 5'd0, gather_group == 2'd3, gather_group == 2'd0};

  always_ff @(posedge clk) begin
    kernel_ce    <= kernel_accept || gather_now;
    kernel_write <= kernel_accept;
    kernel_wdata <= kernel_data;
    if (kernel_accept) begin
      kernel_addr <= kernel_line;
    end else if (normal_mode) begin
      kernel_addr <= {NORMAL_PAGE, word_class, gather_tap[4:3]};
    end else begin
      kernel_addr <= {2'b00, gather_pair, gather_tap[4:3]};
    end
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  logic              divide_start;
  logic              divide_done;
  logic [15:0]       quotient;
  logic signed [6:0] quotient_scale;

  assign divide_start = (phase == S_DIVIDE) && (timer == 14'd0);

  sse_solver_divider u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (divide_start),
    .numerator   (beta_step ? rr_new_value : rr_value),
    .denominator (beta_step ? rr_value : dot_value[39:0]),
    .done        (divide_done),
    .quotient    (quotient),
    .scale       (quotient_scale)
  );

  // --------------------------------------------------------------------------
  // Solve settings
  // --------------------------------------------------------------------------

  // The settings load in every idle cycle, so the values of the start cycle
  // are the ones kept. Their enable is the kernel_idle flop alone, which
  // keeps frame_ready and the state decode off this fan-out.
  always_ff @(posedge clk) begin
    if (kernel_idle) begin
      rows            <= frame_rows;
      last_row        <= 5'(frame_rows - 6'd1);
      words           <= {frame_rows, 2'b00};
      iteration_limit <= iterations;
      forward_count   <= (forward_taps == 5'd0) ? 5'd1 : forward_taps;
      normal_count    <= (normal_taps == 5'd0) ? 5'd1 : normal_taps;
      threshold       <= mag_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [13:0]        issue_cycles;
  logic [4:0]         drain_cycles;
  logic signed [15:0] common_next;
  logic signed [15:0] base_shift;
  logic signed [15:0] term_shift;
  logic               last_iteration;

  assign base_shift     = exp_base - exp_common;
  assign term_shift     = exp_term - exp_common;
  assign last_iteration = (iteration == iteration_limit);

  always_comb begin
    if (pass == P_NORMAL) begin
      issue_cycles = 14'(words) * 14'(normal_count);
    end else if (second || pass == P_RENORM) begin
      issue_cycles = {5'd0, words, 1'b0};
    end else begin
      issue_cycles = {6'd0, words};
    end
    drain_cycles = (pass == P_FIRST || pass == P_NORMAL) ? GATHER_DRAIN : PASS_DRAIN;

    if (base_zero) begin
      common_next = exp_term - 16'sd8;
    end else begin
      common_next = larger(larger(smaller(exp_base, exp_term), exp_base - 16'sd23), exp_term - 16'sd8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= S_IDLE;
      pass            <= P_FIRST;
      add_mode        <= 1'b0;
      next_pass       <= P_FIRST;
      second          <= 1'b0;
      timer           <= '0;
      frame_taken     <= 1'b0;
      frame_done      <= 1'b0;
      map_valid       <= 1'b0;
      map_rows        <= '0;
      x_exponent      <= '0;
      busy            <= 1'b0;
      kernel_idle     <= 1'b1;
      step            <= '0;
      step_ring       <= '0;
      slot            <= '0;
      gather_busy     <= 1'b0;
      gather_row      <= '0;
      gather_ring     <= '0;
      gather_group    <= '0;
      gather_pair     <= '0;
      gather_tap      <= '0;
      iteration       <= '0;
      x_written       <= 1'b0;
      beta_step       <= 1'b0;
      base_zero       <= 1'b0;
      base_left       <= '0;
      base_right      <= '0;
      term_left       <= '0;
      term_right      <= '0;
      norm_index      <= INDEX_UNSHIFTED;
      magnitude_or    <= '0;
      table_top       <= '0;
    end else begin
      frame_taken <= 1'b0;
      frame_done  <= 1'b0;
      timer       <= timer + 14'd1;

      if (map_sent) begin
        map_valid <= 1'b0;
      end

      if (result_capture) begin
        magnitude_or <= magnitude_or | group_magnitude;
      end

      // Gather item counters
      if (gather_now) begin
        gather_tap <= gather_tap + 5'd1;
        if (item_last_tap) begin
          gather_tap  <= '0;
          gather_pair <= gather_pair + 4'd1;
          if (item_last_pair) begin
            gather_pair  <= '0;
            gather_group <= gather_group + 2'd1;
            if (gather_group == 2'd3) begin
              gather_row  <= gather_row + 5'd1;
              gather_ring <= (gather_ring == 3'd5) ? 3'd0 : gather_ring + 3'd1;
            end
          end
        end
      end

      case (phase)
        S_IDLE: begin
          if (frame_ready && !kernel_we && !kernel_lock) begin
            frame_taken     <= 1'b1;
            busy            <= 1'b1;
            kernel_idle     <= 1'b0;
            iteration       <= 8'd0;
            x_written       <= 1'b0;
            next_pass       <= P_FIRST;
            phase           <= S_LAUNCH;
          end
        end

        // One cycle to set up every pass
        S_LAUNCH: begin
          pass         <= next_pass;
          add_mode     <= (next_pass == P_RENORM) || (next_pass == P_XUPD) || (next_pass == P_RUPD)
                       || (next_pass == P_PUPD) || (next_pass == P_CLEAR);
          timer        <= '0;
          magnitude_or <= '0;
          step         <= '0;
          step_ring    <= '0;
          slot         <= '0;
          gather_busy  <= 1'b0;
          gather_row   <= '0;
          gather_ring  <= '0;
          gather_group <= '0;
          gather_pair  <= '0;
          gather_tap   <= '0;
          if (next_pass != P_XUPD && next_pass != P_RUPD && next_pass != P_PUPD) begin
            second     <= 1'b0;
            base_left  <= '0;
            base_right <= '0;
            term_left  <= '0;
            term_right <= '0;
          end
          phase <= (next_pass == P_FIRST) ? S_FIRST : S_ISSUE;
        end

        // Reader rows run three steps ahead of the gathered rows
        S_FIRST: begin
          if (step_end) begin
            step        <= step + 6'd1;
            step_ring   <= (step_ring == 3'd5) ? 3'd0 : step_ring + 3'd1;
            slot        <= '0;
            gather_busy <= (step >= 6'd2) && (step < 6'(rows) + 6'd2);
            if (step == 6'(rows) + 6'd2) begin
              timer <= '0;
              phase <= S_DRAIN;
            end
          end else begin
            if (read_now) begin
              slot <= slot + 9'd1;
            end
            if (gather_now && item_row_end) begin
              gather_busy <= 1'b0;
            end
          end
        end

        S_ISSUE: begin
          if (normal_mode ? (gather_now && item_row_end && gather_row == 5'(rows - 6'd1))
                          : (timer == issue_cycles - 14'd1)) begin
            timer <= '0;
            phase <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (timer == 14'(drain_cycles) - 14'd1) begin
            timer <= '0;
            case (pass)
              P_FIRST: begin
                table_top <= top_bit(magnitude_or);
                exp_r     <= 16'(signed'({10'd0, top_bit(magnitude_or)})) - 16'sd11;
                exp_p     <= 16'(signed'({10'd0, top_bit(magnitude_or)})) - 16'sd11;
                next_pass <= P_RENORM;
                phase     <= S_LAUNCH;
              end
              P_RENORM: begin
                beta_step <= 1'b0;
                next_pass <= P_RR;
                phase     <= S_LAUNCH;
              end
              P_NORMAL: begin
                table_top <= top_bit(magnitude_or);
                exp_q     <= exp_p + 16'(signed'({10'd0, top_bit(magnitude_or)})) - 16'sd15;
                next_pass <= P_PQ;
                phase     <= S_LAUNCH;
              end
              P_RR, P_PQ: begin
                phase <= S_REDUCE;
              end
              P_XUPD, P_RUPD, P_PUPD: begin
                if (!second) begin
                  norm_index <= top_bit(magnitude_or);
                  second     <= 1'b1;
                  next_pass  <= pass;
                  phase      <= S_LAUNCH;
                end else if (pass == P_XUPD) begin
                  exp_x     <= exp_common + 16'(signed'({10'd0, norm_index})) - 16'sd15;
                  x_written <= 1'b1;
                  if (last_iteration) begin
                    phase <= S_FINISH;
                  end else begin
                    exp_base   <= exp_r;
                    exp_vector <= exp_q;
                    base_zero  <= 1'b0;
                    scale_mantissa <= -scale_mantissa;
                    next_pass  <= P_RUPD;
                    phase      <= S_SETUP;
                  end
                end else if (pass == P_RUPD) begin
                  exp_r     <= exp_common + 16'(signed'({10'd0, norm_index})) - 16'sd15;
                  beta_step <= 1'b1;
                  next_pass <= P_RR;
                  phase     <= S_LAUNCH;
                end else begin
                  exp_p     <= exp_common + 16'(signed'({10'd0, norm_index})) - 16'sd15;
                  rr_value  <= rr_new_value;
                  exp_rr    <= exp_rr_new;
                  iteration <= iteration + 8'd1;
                  beta_step <= 1'b0;
                  next_pass <= P_NORMAL;
                  phase     <= S_LAUNCH;
                end
              end
              default: begin
                exp_x <= '0;
                phase <= S_FINISH;
              end
            endcase
          end
        end

        // Four partial sums into one dot product, then the stop tests
        S_REDUCE: begin
          if (timer == 14'd0) begin
            dot_low  <= 41'(acc[0]) + 41'(acc[1]);
            dot_high <= 41'(acc[2]) + 41'(acc[3]);
          end else if (timer == 14'd1) begin
            dot_value <= dot_low + dot_high;
          end else begin
            timer <= '0;
            if (pass == P_PQ) begin
              if (dot_value <= 41'sd0) begin
                next_pass <= P_CLEAR;
                phase     <= x_written ? S_FINISH : S_LAUNCH;
              end else begin
                phase <= S_DIVIDE;
              end
            end else if (!beta_step) begin
              rr_value  <= dot_value[39:0];
              exp_rr    <= exp_r <<< 1;
              iteration <= 8'd1;
              next_pass <= (dot_value == 41'sd0 || iteration_limit == 8'd0) ? P_CLEAR : P_NORMAL;
              phase     <= map_valid ? S_WAIT_MAP : S_LAUNCH;
            end else if (dot_value == 41'sd0) begin
              phase <= S_FINISH;
            end else begin
              rr_new_value <= dot_value[39:0];
              exp_rr_new   <= exp_r <<< 1;
              phase        <= S_DIVIDE;
            end
          end
        end

        S_WAIT_MAP: begin
          if (!map_valid) begin
            phase <= S_LAUNCH;
          end
        end

        S_DIVIDE: begin
          if (divide_done) begin
            timer          <= '0;
            scale_mantissa <= quotient;
            exp_base       <= beta_step ? exp_r : exp_x;
            exp_vector     <= exp_p;
            base_zero      <= !beta_step && !x_written;
            next_pass      <= beta_step ? P_PUPD : P_XUPD;
            phase          <= S_SETUP;
            if (beta_step) begin
              exp_scale <= exp_rr_new - exp_rr + 16'(quotient_scale);
            end else begin
              exp_scale <= exp_rr - exp_p - exp_q + 16'(quotient_scale);
            end
          end
        end

        // Common exponent and the two alignment shifts
        S_SETUP: begin
          if (timer == 14'd0) begin
            exp_term <= exp_scale + exp_vector;
          end else if (timer == 14'd1) begin
            exp_common <= common_next;
          end else begin
            // A zero base carries no exponent, so its shifts are forced to zero
            base_left  <= (base_zero || base_shift <= 16'sd0) ? 5'd0 : base_shift[4:0];
            base_right <= (base_zero || base_shift >= 16'sd0) ? 4'd0
                        : (base_shift < -16'sd15) ? 4'd15 : 4'(-base_shift);
            term_left  <= (term_shift > 16'sd0) ? term_shift[3:0] : 4'd0;
            term_right <= (term_shift >= 16'sd0) ? 5'd0
                        : (term_shift < -16'sd31) ? 5'd31 : 5'(-term_shift);
            second     <= 1'b0;
            phase      <= S_LAUNCH;
          end
        end

        S_FINISH: begin
          map_valid   <= 1'b1;
          map_rows    <= rows;
          x_exponent  <= (exp_x > 16'sd127) ? 8'sd127 : (exp_x < -16'sd128) ? -8'sd128 : exp_x[7:0];
          frame_done  <= 1'b1;
          busy        <= 1'b0;
          kernel_idle <= 1'b1;
          phase       <= S_IDLE;
        end

        default: begin
          phase <= S_IDLE;
        end
      endcase
    end
  end

endmodule
