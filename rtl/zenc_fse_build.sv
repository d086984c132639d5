// FSE table builder

module zenc_fse_build
  import zenc_tables_pkg::*;
#(
  parameter  int KIND = 0,
  parameter  int TABLES = 1,
  localparam int KIND_LAST = KIND + TABLES - 1,
  localparam int NSYM = ((KIND <= 0 && KIND_LAST >= 0) ? 36 : 0) +
                        ((KIND <= 1 && KIND_LAST >= 1) ? 32 : 0) +
                        ((KIND <= 2 && KIND_LAST >= 2) ? 53 : 0) +
                        ((KIND <= 3 && KIND_LAST >= 3) ? 12 : 0)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [NSYM*10-1:0]    counts,
  input  logic [9:0]            total,
  input  logic                  fse_enable,
  input  logic                  repeat_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  prev_clear,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  done,
  output logic [TABLES*2-1:0]   mode,
  output logic [TABLES*20-1:0]  cost16,
  output logic [TABLES*2-1:0]   table_sel,
  output logic [TABLES*6-1:0]   rle_symbol,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TABLES*2-1:0]   read_sel,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TABLES*3-1:0]   table_log,
  output logic [NSYM*8-1:0]     norm_flat,
  output logic [NSYM*7-1:0]     cumul_flat,
  output logic [TABLES*448-1:0] state_flat
);

  localparam int BANKS = (KIND == 3) ? 1 : 2;
  localparam bit PRICED = (KIND != 3);
  localparam int WIDEST = (KIND <= 2 && KIND_LAST >= 2) ? 53 :
                          (KIND <= 0 && KIND_LAST >= 0) ? 36 :
                          (KIND <= 1 && KIND_LAST >= 1) ? 32 : 12;

  localparam logic [1:0] MODE_PREDEFINED = 2'd0;
  localparam logic [1:0] MODE_RLE = 2'd1;
  localparam logic [1:0] MODE_FSE = 2'd2;
  localparam logic [1:0] MODE_REPEAT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    DIVIDE,
    NORMALIZE,
    ADJUST,
    LOAD,
    SPREAD,
    DECIDE
  } phase_t;

  // Size the tables
  function automatic int kind_symbols(input int kind);
    case (kind)
      0: return 36;
      1: return 32;
      2: return 53;
      default: return 12;
    endcase
  endfunction

  function automatic int table_offset(input int table_number);
    int offset;
    offset = 0;
    for (int i = 0; i < table_number; i++) begin
      offset = offset + kind_symbols(KIND + i);
    end
    return offset;
  endfunction

  // Look up the predefined tables
  function automatic logic [7:0] pre_norm(input int kind, input logic [5:0] symbol);
    case (kind)
      0: pre_norm = ll_pre_norm(symbol);
      1: pre_norm = of_pre_norm(symbol);
      2: pre_norm = ml_pre_norm(symbol);
      default: pre_norm = 8'd0;
    endcase
  endfunction

  function automatic logic [6:0] pre_cumul(input int kind, input logic [5:0] symbol);
    case (kind)
      0: pre_cumul = ll_pre_cumul(symbol);
      1: pre_cumul = of_pre_cumul(symbol);
      2: pre_cumul = ml_pre_cumul(symbol);
      default: pre_cumul = 7'd0;
    endcase
  endfunction

  function automatic logic [6:0] pre_state(input int kind, input logic [5:0] index);
    case (kind)
      0: pre_state = ll_pre_state(index);
      1: pre_state = of_pre_state(index);
      2: pre_state = ml_pre_state(index);
      default: pre_state = 7'd0;
    endcase
  endfunction

  // Price a predefined symbol, taking -1 and 0 as 1
  function automatic logic [6:0] pre_cost(input int kind, input logic [5:0] symbol);
    logic [7:0] norm;
    logic [6:0] index;
    norm = pre_norm(kind, symbol);
    index = (norm[7] || norm == 8'd0) ? 7'd1 : norm[6:0];
    pre_cost = (kind == 1) ? 7'(fse_cost5(index)) : 7'(fse_cost6(index));
  endfunction

  function automatic logic [6:0] bank_cost(input logic [5:0] norm);
    bank_cost = 7'(fse_cost6({1'b0, (norm == 6'd0) ? 6'd1 : norm}));
  endfunction

  // Reduce three rows to two
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] sum;
    logic [27:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Multiply count by scale into sum and carry rows, modulo 2^28
  function automatic logic [55:0] product_rows(input logic [9:0] count, input logic [27:0] scale);
    logic [27:0] row [10];
    logic [27:0] level1 [7];
    logic [27:0] level2 [5];
    logic [27:0] level3 [4];
    logic [27:0] level4 [3];
    for (int i = 0; i < 10; i++) begin
      row[i] = count[i] ? scale << i : 28'd0;
    end
    {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
    {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
    level1[6] = row[9];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // Mark the bits that have a set bit below them, in log depth
  function automatic logic [63:0] set_below(input logic [63:0] value);
    logic [63:0] below;
    below = value << 1;
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return below;
  endfunction

  phase_t     phase;
  logic [5:0] step;
  logic [1:0] table_index;
  logic       write_bank;
  logic       table_last;
  logic [5:0] last_symbol;

  // Remember the previous table of each kind
  logic       prev_valid [TABLES];
  logic [1:0] prev_mode [TABLES];
  logic [5:0] prev_symbol [TABLES];
  logic       prev_bank [TABLES];
  logic       table_prev_valid;
  logic [1:0] table_prev_mode;
  logic [5:0] table_prev_symbol;
  logic       table_prev_bank;

  always_comb begin
    table_prev_valid = 1'b0;
    table_prev_mode = MODE_PREDEFINED;
    table_prev_symbol = '0;
    table_prev_bank = 1'b0;
    last_symbol = '0;
    for (int t = 0; t < TABLES; t++) begin
      if (table_index == 2'(t)) begin
        table_prev_valid = prev_valid[t];
        table_prev_mode = prev_mode[t];
        table_prev_symbol = prev_symbol[t];
        table_prev_bank = prev_bank[t];
        last_symbol = 6'(kind_symbols(KIND + t) - 1);
      end
    end
  end

  assign table_last = table_index == 2'(TABLES - 1);

  // Build into the bank the previous table does not use
  assign write_bank = (BANKS == 2) && !table_prev_bank;

  // Find the present symbols of the table being built
  logic [NSYM-1:0]   present_all;
  logic [WIDEST-1:0] present;
  logic [63:0]       present_any;
  logic [5:0]        present_low;
  logic [5:0]        present_high;
  logic [5:0]        present_count;
  logic [WIDEST-1:0] table_present [TABLES];
  logic [6:0]        table_base [TABLES];

  always_comb begin
    for (int g = 0; g < NSYM; g++) begin
      present_all[g] = |counts[10*g +: 10];
    end
    present = '0;
    for (int t = 0; t < TABLES; t++) begin
      if (table_index == 2'(t)) begin
        present = table_present[t];
      end
    end
  end

  assign present_any = 64'(present);

  // Count them in two halves, then add
  always_ff @(posedge clk) begin
    logic [5:0] low;
    logic [5:0] high;
    low = '0;
    high = '0;
    for (int s = 0; s < WIDEST / 2; s++) begin
      low = low + 6'(present[s]);
    end
    for (int s = WIDEST / 2; s < WIDEST; s++) begin
      high = high + 6'(present[s]);
    end
    present_low <= low;
    present_high <= high;
    present_count <= present_low + present_high;
  end

  // Select the count of the issued symbol
  logic [6:0] count_base;
  logic [6:0] count_index;
  logic [9:0] step_count;

  always_comb begin
    count_base = '0;
    for (int t = 0; t < TABLES; t++) begin
      if (table_index == 2'(t)) begin
        count_base = table_base[t];
      end
    end
  end

  assign count_index = count_base + {1'b0, step};

  always_comb begin
    step_count = '0;
    for (int g = 0; g < NSYM; g++) begin
      if (count_index == 7'(g)) begin
        step_count = counts[10*g +: 10];
      end
    end
  end

  // Divide 2^22 by the total, one quotient bit a cycle
  logic [9:0]  divide_rest;
  logic [10:0] divide_shifted;
  logic [9:0]  divide_trial;
  logic        divide_borrow;
  logic        quotient_valid;
  logic        quotient_bit;
  logic [6:0]  free_slots;
  logic [27:0] scale;

  assign divide_shifted = {divide_rest, step == 6'd22};
  assign divide_borrow = divide_shifted < {1'b0, total};
  assign divide_trial = 10'(divide_shifted - {1'b0, total});
  assign free_slots = 7'd64 - {1'b0, present_count};

  always_ff @(posedge clk) begin
    quotient_valid <= phase == DIVIDE;
    quotient_bit <= !divide_borrow;
    if (phase == COUNT) begin
      divide_rest <= '0;
    end else if (phase == DIVIDE) begin
      divide_rest <= divide_borrow ? divide_shifted[9:0] : divide_trial;
    end
  end

  // Multiply the free slots by the quotient as its bits arrive, high bit first
  always_ff @(posedge clk) begin
    if (phase == COUNT) begin
      scale <= '0;
    end else if (quotient_valid) begin
      scale <= {scale[26:0], 1'b0} + (quotient_bit ? 28'(free_slots) : 28'd0);
    end
  end

  // Read the stored norms: the head of the bank being written, and one symbol of either bank
  logic [5:0] head_norm [TABLES];
  logic [5:0] lookup_norm [TABLES];
  logic [5:0] table_head;
  logic [5:0] table_lookup;
  logic [5:0] lookup_symbol;

  always_comb begin
    table_head = '0;
    table_lookup = '0;
    for (int t = 0; t < TABLES; t++) begin
      if (table_index == 2'(t)) begin
        table_head = head_norm[t];
        table_lookup = lookup_norm[t];
      end
    end
  end

  // Issue a symbol: count, new norm and the costs to price
  logic        symbol_issue;
  logic [5:0]  largest;
  logic [5:0]  adjust;
  logic [5:0]  adjust_norm;
  logic        e1_valid;
  logic [5:0]  e1_symbol;
  logic [9:0]  e1_count;
  logic [6:0]  e1_cost;
  logic [5:0]  e1_prior_norm;
  logic        e1_pre_zero;
  logic [6:0]  issue_pre_cost;
  logic        issue_pre_zero;

  assign symbol_issue = (phase == NORMALIZE || phase == ADJUST) && step <= last_symbol;
  assign adjust_norm = table_head + ((step == largest) ? adjust : 6'd0);

  always_comb begin
    issue_pre_cost = '0;
    issue_pre_zero = 1'b0;
    for (int t = 0; t < TABLES; t++) begin
      if (table_index == 2'(t)) begin
        issue_pre_cost = pre_cost(KIND + t, step);
        issue_pre_zero = pre_norm(KIND + t, step) == 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_issue) begin
      e1_symbol <= step;
      e1_count <= step_count;
      e1_cost <= (phase == ADJUST) ? bank_cost(adjust_norm) : issue_pre_cost;
      e1_prior_norm <= table_lookup;
      e1_pre_zero <= issue_pre_zero;
    end
  end

  // Form product rows
  logic        e2_valid;
  logic        e2_present;
  logic [9:0]  e2_count;
  logic [6:0]  e2_cost;
  logic [6:0]  e2_prior_cost;
  logic [27:0] e2_sum;
  logic [27:0] e2_carry;
  logic [9:0]  largest_count;
  logic [5:0]  last_present;
  logic        pre_bad;
  logic        prior_bad;

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_present <= e1_count != 10'd0;
      e2_count <= e1_count;
      e2_cost <= e1_cost;
      e2_prior_cost <= bank_cost(e1_prior_norm);
      {e2_sum, e2_carry} <= product_rows(e1_count, scale);
    end
  end

  // Track largest, last and unusable symbols
  always_ff @(posedge clk) begin
    if (phase == COUNT) begin
      largest <= '0;
      largest_count <= '0;
      last_present <= '0;
      pre_bad <= 1'b0;
      prior_bad <= 1'b0;
    end else if (e1_valid && phase == NORMALIZE) begin
      if (e1_count > largest_count) begin
        largest <= e1_symbol;
        largest_count <= e1_count;
      end
      if (e1_count != 10'd0) begin
        last_present <= e1_symbol;
        pre_bad <= pre_bad | e1_pre_zero;
        prior_bad <= prior_bad | (e1_prior_norm == 6'd0);
      end
    end
  end

  // Finish the normalized count and weighted costs
  logic        e3_valid;
  logic [5:0]  e2_quotient;
  logic [6:0]  e3_norm;
  logic [16:0] e3_cost;
  logic [16:0] e3_prior_cost;
  logic [6:0]  norm_sum;
  logic [19:0] pre_total;
  logic [19:0] prior_total;
  logic [19:0] fse_total;

  assign e2_quotient = 6'((e2_sum + e2_carry) >> 22);

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      e3_norm <= e2_present ? 7'd1 + {1'b0, e2_quotient} : 7'd0;
      e3_cost <= e2_count * e2_cost;
      e3_prior_cost <= e2_count * e2_prior_cost;
    end
  end

  // Sum the predefined and previous table costs in the first pass, the new one in the second
  always_ff @(posedge clk) begin
    if (phase == COUNT) begin
      pre_total <= '0;
      prior_total <= '0;
      fse_total <= '0;
    end else if (e3_valid && phase == NORMALIZE) begin
      pre_total <= pre_total + 20'(e3_cost);
      prior_total <= prior_total + 20'(e3_prior_cost);
    end else if (e3_valid && phase == ADJUST) begin
      fse_total <= fse_total + 20'(e3_cost);
    end
  end

  // Sum the normalized counts
  always_ff @(posedge clk) begin
    if (phase == COUNT) begin
      norm_sum <= '0;
    end else if (e3_valid && phase == NORMALIZE) begin
      norm_sum <= norm_sum + e3_norm;
    end
  end

  assign adjust = 6'(7'd64 - norm_sum);

  // Accumulate the first state indices
  logic [5:0] running_cumul;

  always_ff @(posedge clk) begin
    if (phase == NORMALIZE) begin
      running_cumul <= '0;
    end else if (phase == ADJUST && symbol_issue) begin
      running_cumul <= running_cumul + adjust_norm;
    end
  end

  // Shift the norms in, then rotate them once with the remainder added
  logic       shift_enable;
  logic [5:0] shift_norm;

  assign shift_enable = (phase == NORMALIZE) ? e3_valid : (phase == ADJUST && symbol_issue);
  assign shift_norm = (phase == NORMALIZE) ? e3_norm[5:0] : adjust_norm;

  // Walk the present symbols in order, each with its range of placement slots
  logic [WIDEST-1:0] walk_left;
  logic [WIDEST-1:0] walk_lowest;
  logic [5:0]        walk_next;
  logic              walk_valid;
  logic              walk_step;
  logic [6:0]        walk_first;
  logic [6:0]        walk_count;
  logic              slot_valid;
  logic [5:0]        slot_first;
  logic [6:0]        slot_end;
  logic [6:0]        slot_count;
  logic              slot_take;
  logic              slot_load;

  always_comb begin
    walk_lowest = walk_left & ~WIDEST'(set_below(64'(walk_left)));
    walk_next = '0;
    for (int s = 0; s < WIDEST; s++) begin
      if (walk_lowest[s]) begin
        walk_next = walk_next | 6'(s);
      end
    end
  end

  // Read a stored norm of 0 as 64, which only a single present symbol reaches
  assign walk_count = (table_lookup == 6'd0) ? 7'd64 : {1'b0, table_lookup};
  assign slot_load = phase == SPREAD && walk_valid && (slot_take || !slot_valid);
  assign walk_step = phase == SPREAD && (slot_load || !walk_valid);

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      walk_left <= present;
      walk_valid <= 1'b0;
    end else if (walk_step) begin
      walk_left <= walk_left & ~walk_lowest;
      walk_valid <= walk_left != '0;
    end
  end

  // Follow the issued symbol while normalizing, then the walk, so the lookup starts from a flop
  always_ff @(posedge clk) begin
    if (phase == DIVIDE) begin
      lookup_symbol <= '0;
    end else if (phase == NORMALIZE && symbol_issue) begin
      lookup_symbol <= step + 6'd1;
    end else if (walk_step) begin
      lookup_symbol <= walk_next;
    end
  end

  // Hand the next slot range to the placement
  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      walk_first <= '0;
      slot_valid <= 1'b0;
    end else if (slot_load) begin
      walk_first <= walk_first + walk_count;
      slot_valid <= 1'b1;
      slot_first <= walk_first[5:0];
      slot_end <= walk_first + walk_count;
      slot_count <= walk_count;
    end else if (slot_take) begin
      slot_valid <= 1'b0;
    end
  end

  // Place the slots: slot 43*p mod 64 lands on position p, so position p holds slot 3*p mod 64.
  // Keep the positions of one symbol as a mask and emit them in rising order, which is the
  // order of its state indices.
  logic [63:0] slot_range;
  logic [63:0] slot_mask;
  logic [63:0] spread_mask;
  logic [63:0] spread_below;
  logic [63:0] spread_lowest;
  logic [63:0] spread_rest;
  logic        spread_emit;
  logic [6:0]  spread_left;
  logic [6:0]  spread_count;
  logic        s3_valid;
  logic [5:0]  s3_position;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      slot_range[k] = 7'(k) >= {1'b0, slot_first} && 7'(k) < slot_end;
    end
    for (int p = 0; p < 64; p++) begin
      slot_mask[p] = slot_range[(3 * p) % 64];
    end
  end

  assign spread_below = set_below(spread_mask);
  assign spread_lowest = spread_mask & ~spread_below;
  assign spread_rest = spread_mask & spread_below;
  assign spread_emit = phase == SPREAD && spread_left != 7'd0;
  assign slot_take = phase == SPREAD && slot_valid && spread_left <= 7'd1;

  // Count the positions left in the mask, so that the take does not wait for the mask search
  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      spread_mask <= '0;
      spread_left <= '0;
      spread_count <= '0;
    end else if (phase == SPREAD) begin
      if (slot_take) begin
        spread_mask <= slot_mask;
        spread_left <= slot_count;
      end else begin
        spread_mask <= spread_rest;
        spread_left <= spread_left - 7'(spread_emit);
      end
      if (spread_emit) begin
        spread_count <= spread_count + 7'd1;
      end
    end
  end

  // Encode the emitted position for the state table
  always_ff @(posedge clk) begin
    logic [5:0] position;
    position = '0;
    for (int p = 0; p < 64; p++) begin
      if (spread_lowest[p]) begin
        position = position | 6'(p);
      end
    end
    s3_position <= position;
  end

  // Hold the tables, each bank a shift register behind its own clock gate
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    localparam int SYMBOLS = kind_symbols(KIND + t);
    localparam int OFFSET = table_offset(t);
    localparam int TABLE_KIND = KIND + t;
    localparam logic [2:0] PRE_LOG = (TABLE_KIND == 1) ? 3'd5 : 3'd6;

    logic [SYMBOLS*6-1:0] norm_store [BANKS];
    logic [SYMBOLS*6-1:0] cumul_store [BANKS];
    logic [64*6-1:0]      state_store [BANKS];
    logic                 building;

    assign building = table_index == 2'(t);
    assign table_present[t] = WIDEST'(present_all[OFFSET +: SYMBOLS]);
    assign table_base[t] = 7'(OFFSET);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic                 shift_load;
      logic                 shift_clock;
      logic                 state_load;
      logic                 state_clock;
      logic [SYMBOLS*6-1:0] norm_bank;
      logic [SYMBOLS*6-1:0] cumul_bank;
      logic [64*6-1:0]      state_bank;

      assign shift_load = shift_enable && building && write_bank == 1'(b);
      assign state_load = s3_valid && building && write_bank == 1'(b);

      zenc_clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (shift_load),
        .scan_en   (scan_en),
        .gated_clk (shift_clock)
      );

      always_ff @(posedge shift_clock) begin
        norm_bank <= {shift_norm, norm_bank[SYMBOLS*6-1:6]};
        cumul_bank <= {running_cumul, cumul_bank[SYMBOLS*6-1:6]};
      end

      // Fill the state table in index order
      zenc_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (state_load),
        .scan_en   (scan_en),
        .gated_clk (state_clock)
      );

      always_ff @(posedge state_clock) begin
        state_bank <= {s3_position, state_bank[64*6-1:6]};
      end

      assign norm_store[b] = norm_bank;
      assign cumul_store[b] = cumul_bank;
      assign state_store[b] = state_bank;
    end

    // Select the bank being written, the one looked up and the one read
    logic [5:0]           norm_head;
    logic [5:0]           bank_lookup [BANKS];
    logic [SYMBOLS*6-1:0] norm_read;
    logic [SYMBOLS*6-1:0] cumul_read;
    logic [64*6-1:0]      state_read;
    logic                 read_predefined;

    if (BANKS == 2) begin : g_two_banks
      logic lookup_bank;
      logic read_bank;

      assign lookup_bank = (phase == NORMALIZE) ? table_prev_bank : write_bank;
      assign read_bank = read_sel[2*t];
      assign norm_head = write_bank ? norm_store[1][5:0] : norm_store[0][5:0];
      assign lookup_norm[t] = lookup_bank ? bank_lookup[1] : bank_lookup[0];
      assign norm_read = read_bank ? norm_store[1] : norm_store[0];
      assign cumul_read = read_bank ? cumul_store[1] : cumul_store[0];
      assign state_read = read_bank ? state_store[1] : state_store[0];
    end else begin : g_one_bank
      assign norm_head = norm_store[0][5:0];
      assign lookup_norm[t] = bank_lookup[0];
      assign norm_read = norm_store[0];
      assign cumul_read = cumul_store[0];
      assign state_read = state_store[0];
    end

    assign head_norm[t] = norm_head;

    // Look up both banks, then select, so the bank choice comes late
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        bank_lookup[b] = '0;
        for (int s = 0; s < SYMBOLS; s++) begin
          if (lookup_symbol == 6'(s)) begin
            bank_lookup[b] = norm_store[b][6*s +: 6];
          end
        end
      end
    end

    // Serve the selected table to the encoder
    logic [SYMBOLS*8-1:0] read_norm;
    logic [SYMBOLS*7-1:0] read_cumul;
    logic [64*7-1:0]      read_state;

    assign read_predefined = PRICED && read_sel[2*t+1];

    always_comb begin
      for (int s = 0; s < SYMBOLS; s++) begin
        if (read_predefined) begin
          read_norm[8*s +: 8] = pre_norm(TABLE_KIND, 6'(s));
          read_cumul[7*s +: 7] = pre_cumul(TABLE_KIND, 6'(s));
        end else begin
          read_norm[8*s +: 8] = {2'b00, norm_read[6*s +: 6]};
          read_cumul[7*s +: 7] = {1'b0, cumul_read[6*s +: 6]};
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (read_predefined) begin
          read_state[7*i +: 7] = pre_state(TABLE_KIND, 6'(i));
        end else begin
          read_state[7*i +: 7] = {1'b1, state_read[6*i +: 6]};
        end
      end
    end

    assign table_log[3*t +: 3] = read_predefined ? PRE_LOG : 3'd6;
    assign norm_flat[8*OFFSET +: 8*SYMBOLS] = read_norm;
    assign cumul_flat[7*OFFSET +: 7*SYMBOLS] = read_cumul;
    assign state_flat[448*t +: 448] = read_state;
  end

  // Step through the build, one table after the other
  localparam logic [5:0] DECIDE_LAST = 6'd5;

  logic pipe_busy;
  logic decide_step;
  logic finish;

  assign pipe_busy = e1_valid || e2_valid || e3_valid;
  assign decide_step = phase == DECIDE;
  assign finish = decide_step && step == DECIDE_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      table_index <= '0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      e1_valid <= symbol_issue;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      s3_valid <= spread_emit;
      case (phase)
        IDLE: begin
          table_index <= '0;
          if (start) begin
            phase <= COUNT;
          end
        end
        COUNT: begin
          phase <= DIVIDE;
          step <= 6'd22;
        end
        DIVIDE: begin
          if (step == 6'd0) begin
            phase <= NORMALIZE;
          end else begin
            step <= step - 6'd1;
          end
        end
        NORMALIZE: begin
          if (step <= last_symbol) begin
            step <= step + 6'd1;
          end else if (!pipe_busy) begin
            phase <= ADJUST;
            step <= '0;
          end
        end
        ADJUST: begin
          if (step <= last_symbol) begin
            step <= step + 6'd1;
          end else if (!pipe_busy) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= SPREAD;
        end
        SPREAD: begin
          if (spread_count == 7'd64 && !s3_valid) begin
            phase <= DECIDE;
            step <= PRICED ? 6'd0 : DECIDE_LAST;
          end
        end
        DECIDE: begin
          step <= step + 6'd1;
          if (finish && table_last) begin
            phase <= IDLE;
          end else if (finish) begin
            phase <= COUNT;
            table_index <= table_index + 2'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Add the description estimate to the new table cost
  logic [19:0] fse_cost;

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      fse_cost <= fse_total + 20'd16 * (20'd4 + 20'd7 * (20'(last_present) + 20'd1));
    end
  end

  // Offer the modes in tie order, one a cycle: RLE, repeat, predefined, FSE
  logic        offer_ok;
  logic [19:0] offer_cost;
  logic [1:0]  offer_mode;
  logic        option_ok;
  logic        option_fse;
  logic [19:0] option_cost;
  logic [1:0]  option_mode;
  logic        best_valid;
  logic [19:0] best_cost;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  best_mode;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    offer_ok = 1'b0;
    offer_cost = '0;
    offer_mode = MODE_FSE;
    case (step[1:0])
      2'd0: begin
        offer_ok = present_count == 6'd1;
        offer_cost = 20'd128;
        offer_mode = MODE_RLE;
      end
      2'd1: begin
        offer_mode = MODE_REPEAT;
        if (repeat_enable && table_prev_valid) begin
          if (table_prev_mode == MODE_RLE) begin
            offer_ok = present_count == 6'd1 && present_any[table_prev_symbol];
          end else if (table_prev_mode == MODE_PREDEFINED) begin
            offer_ok = !pre_bad;
            offer_cost = pre_total;
          end else begin
            offer_ok = !prior_bad;
            offer_cost = prior_total;
          end
        end
      end
      2'd2: begin
        offer_ok = !pre_bad;
        offer_cost = pre_total;
        offer_mode = MODE_PREDEFINED;
      end
      default: begin
        offer_ok = fse_enable && present_count >= 6'd2;
        offer_cost = fse_cost;
        offer_mode = MODE_FSE;
      end
    endcase
  end

  // Keep the lower cost, with FSE as the fallback when nothing else is possible
  always_ff @(posedge clk) begin
    if (phase == SPREAD) begin
      // Clear every flag that the first decision step reads
      option_ok <= 1'b0;
      option_fse <= 1'b0;
      best_valid <= 1'b0;
    end else if (decide_step) begin
      option_ok <= offer_ok && step <= 6'd3;
      option_fse <= step == 6'd3;
      option_cost <= offer_cost;
      option_mode <= offer_mode;
      if ((option_ok || (option_fse && !best_valid)) && (!best_valid || option_cost < best_cost)) begin
        best_valid <= 1'b1;
        best_cost <= option_cost;
        best_mode <= option_mode;
      end
    end
  end

  // Publish the result, update the previous table
  if (PRICED) begin : g_result
    logic [1:0] prev_sel;
    logic [5:0] best_symbol;

    assign prev_sel = (table_prev_mode == MODE_RLE) ? 2'd3 :
                      (table_prev_mode == MODE_PREDEFINED) ? 2'd2 : {1'b0, table_prev_bank};
    assign best_symbol = (best_mode == MODE_RLE) ? largest :
                         (best_mode == MODE_REPEAT && table_prev_mode == MODE_RLE) ? table_prev_symbol : 6'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
        mode <= {TABLES{MODE_PREDEFINED}};
        cost16 <= '0;
        table_sel <= {TABLES{2'd2}};
        rle_symbol <= '0;
      end else begin
        done <= finish && table_last;
        for (int t = 0; t < TABLES; t++) begin
          if (finish && table_index == 2'(t)) begin
            mode[2*t +: 2] <= best_mode;
            cost16[20*t +: 20] <= best_cost;
            rle_symbol[6*t +: 6] <= best_symbol;
            case (best_mode)
              MODE_RLE: table_sel[2*t +: 2] <= 2'd3;
              MODE_PREDEFINED: table_sel[2*t +: 2] <= 2'd2;
              MODE_FSE: table_sel[2*t +: 2] <= {1'b0, write_bank};
              default: table_sel[2*t +: 2] <= prev_sel;
            endcase
          end
        end
      end
    end

    // Keep the bank of the last FSE table when cleared, because its block may still be encoding
    always_ff @(posedge clk) begin
      for (int t = 0; t < TABLES; t++) begin
        if (!rst_n) begin
          prev_bank[t] <= 1'b0;
        end else if (finish && table_index == 2'(t) && best_mode == MODE_FSE) begin
          prev_bank[t] <= write_bank;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int t = 0; t < TABLES; t++) begin
        if (!rst_n) begin
          prev_valid[t] <= 1'b0;
          prev_mode[t] <= MODE_PREDEFINED;
          prev_symbol[t] <= '0;
        end else if (prev_clear) begin
          prev_valid[t] <= 1'b0;
        end else if (finish && table_index == 2'(t) && best_mode != MODE_REPEAT) begin
          prev_valid[t] <= 1'b1;
          prev_mode[t] <= best_mode;
          prev_symbol[t] <= best_symbol;
        end
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
      end else begin
        done <= finish;
      end
    end

    assign mode = '0;
    assign cost16 = '0;
    assign table_sel = '0;
    assign rle_symbol = '0;

    for (genvar t = 0; t < TABLES; t++) begin : g_none
      assign prev_valid[t] = 1'b0;
      assign prev_mode[t] = MODE_PREDEFINED;
      assign prev_bank[t] = 1'b0;
      assign prev_symbol[t] = '0;
    end
  end

endmodule
