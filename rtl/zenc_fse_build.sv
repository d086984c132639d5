// FSE table builder

module zenc_fse_build
  import zenc_tables_pkg::*;
#(
  parameter  int KIND = 0,
  localparam int NSYM = (KIND == 0) ? 36 : (KIND == 1) ? 32 : (KIND == 2) ? 53 : 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [NSYM*10-1:0] counts,
  input  logic [9:0]         total,
  input  logic               fse_enable,
  input  logic               repeat_enable,
  input  logic               prev_clear,
  output logic               done,
  output logic [1:0]         mode,
  output logic [19:0]        cost16,
  output logic [1:0]         table_sel,
  output logic [5:0]         rle_symbol,
  input  logic [1:0]         read_sel,
  output logic [2:0]         table_log,
  output logic [NSYM*8-1:0]  norm_flat,
  output logic [NSYM*7-1:0]  cumul_flat,
  output logic [64*7-1:0]    state_flat
);

  localparam int BANKS = (KIND == 3) ? 1 : 2;
  localparam bit PRICED = (KIND != 3);
  localparam logic [2:0] PRE_LOG = (KIND == 1) ? 3'd5 : 3'd6;
  localparam logic [5:0] LAST_SYMBOL = 6'(NSYM - 1);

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

  // Look up the predefined table
  function automatic logic [7:0] pre_norm(input logic [5:0] symbol);
    case (KIND)
      0: pre_norm = ll_pre_norm(symbol);
      1: pre_norm = of_pre_norm(symbol);
      2: pre_norm = ml_pre_norm(symbol);
      default: pre_norm = 8'd0;
    endcase
  endfunction

  function automatic logic [6:0] pre_cumul(input logic [5:0] symbol);
    case (KIND)
      0: pre_cumul = ll_pre_cumul(symbol);
      1: pre_cumul = of_pre_cumul(symbol);
      2: pre_cumul = ml_pre_cumul(symbol);
      default: pre_cumul = 7'd0;
    endcase
  endfunction

  function automatic logic [6:0] pre_state(input logic [5:0] index);
    case (KIND)
      0: pre_state = ll_pre_state(index);
      1: pre_state = of_pre_state(index);
      2: pre_state = ml_pre_state(index);
      default: pre_state = 7'd0;
    endcase
  endfunction

  // Price a symbol, taking -1 and 0 as 1
  function automatic logic [6:0] pre_cost(input logic [5:0] symbol);
    logic [7:0] norm;
    logic [6:0] index;
    norm = pre_norm(symbol);
    index = (norm[7] || norm == 8'd0) ? 7'd1 : norm[6:0];
    pre_cost = (PRE_LOG == 3'd5) ? 7'(fse_cost5(index)) : 7'(fse_cost6(index));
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

  phase_t     phase;
  logic [5:0] step;
  logic       write_bank;
  logic       prev_bank;

  // Find the present symbols
  logic [NSYM-1:0] present;
  logic [63:0]     present_any;
  logic [5:0]      present_low;
  logic [5:0]      present_high;
  logic [5:0]      present_count;

  always_comb begin
    for (int s = 0; s < NSYM; s++) begin
      present[s] = |counts[10*s +: 10];
    end
  end

  assign present_any = 64'(present);

  // Count them in two halves, then add
  always_ff @(posedge clk) begin
    logic [5:0] low;
    logic [5:0] high;
    low = '0;
    high = '0;
    for (int s = 0; s < NSYM / 2; s++) begin
      low = low + 6'(present[s]);
    end
    for (int s = NSYM / 2; s < NSYM; s++) begin
      high = high + 6'(present[s]);
    end
    present_low <= low;
    present_high <= high;
    present_count <= present_low + present_high;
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

  // Hold the tables
  logic [NSYM*6-1:0] norm_store [BANKS];
  logic [NSYM*6-1:0] cumul_store [BANKS];
  logic [64*6-1:0]   state_store [BANKS];
  logic [5:0]        norm_head;
  logic [NSYM*6-1:0] norm_prior;
  logic [NSYM*6-1:0] cumul_write;
  logic [NSYM*6-1:0] norm_read;
  logic [NSYM*6-1:0] cumul_read;
  logic [64*6-1:0]   state_read;
  logic              read_bank;

  // Select the bank being written, the previous one and the one read
  if (BANKS == 2) begin : g_two_banks
    assign norm_head = write_bank ? norm_store[1][5:0] : norm_store[0][5:0];
    assign cumul_write = write_bank ? cumul_store[1] : cumul_store[0];
    assign norm_prior = prev_bank ? norm_store[1] : norm_store[0];
    assign norm_read = read_bank ? norm_store[1] : norm_store[0];
    assign cumul_read = read_bank ? cumul_store[1] : cumul_store[0];
    assign state_read = read_bank ? state_store[1] : state_store[0];
  end else begin : g_one_bank
    assign norm_head = norm_store[0][5:0];
    assign cumul_write = cumul_store[0];
    assign norm_prior = norm_store[0];
    assign norm_read = norm_store[0];
    assign cumul_read = cumul_store[0];
    assign state_read = state_store[0];
  end

  // Issue a symbol: count and norm to price
  logic        symbol_issue;
  logic [5:0]  largest;
  logic [5:0]  adjust;
  logic [5:0]  adjust_norm;
  logic [5:0]  prior_norm;
  logic        e1_valid;
  logic [5:0]  e1_symbol;
  logic [9:0]  e1_count;
  logic [5:0]  e1_norm;
  logic [6:0]  e1_pre_cost;
  logic        e1_pre_zero;
  logic        e1_prior_zero;

  assign symbol_issue = (phase == NORMALIZE || phase == ADJUST || (PRICED && phase == SPREAD)) &&
                        step <= LAST_SYMBOL;
  assign adjust_norm = norm_head + ((step == largest) ? adjust : 6'd0);
  assign prior_norm = norm_prior[6*step +: 6];

  always_ff @(posedge clk) begin
    if (symbol_issue) begin
      e1_symbol <= step;
      e1_count <= counts[10*step +: 10];
      e1_norm <= (phase == ADJUST) ? adjust_norm : prior_norm;
      e1_pre_cost <= pre_cost(step);
      e1_pre_zero <= pre_norm(step) == 8'd0;
      e1_prior_zero <= prior_norm == 6'd0;
    end
  end

  // Form product rows, look up the cost
  logic        e2_valid;
  logic        e2_present;
  logic [9:0]  e2_count;
  logic [6:0]  e2_cost;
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
      e2_cost <= (phase == NORMALIZE) ? e1_pre_cost : bank_cost(e1_norm);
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
      end
    end else if (e1_valid && phase == SPREAD && e1_count != 10'd0) begin
      prior_bad <= prior_bad | e1_prior_zero;
    end
  end

  // Finish the normalized count and weighted cost
  logic        e3_valid;
  logic [5:0]  e2_quotient;
  logic [6:0]  e3_norm;
  logic [16:0] e3_cost;
  logic [6:0]  norm_sum;
  logic [19:0] pre_total;
  logic [19:0] prior_total;
  logic [19:0] fse_total;

  assign e2_quotient = 6'((e2_sum + e2_carry) >> 22);

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      e3_norm <= e2_present ? 7'd1 + {1'b0, e2_quotient} : 7'd0;
      e3_cost <= e2_count * e2_cost;
    end
  end

  // Sum the predefined, new and previous table costs in three passes
  always_ff @(posedge clk) begin
    if (phase == COUNT) begin
      pre_total <= '0;
      prior_total <= '0;
      fse_total <= '0;
    end else if (e3_valid && phase == NORMALIZE) begin
      pre_total <= pre_total + 20'(e3_cost);
    end else if (e3_valid && phase == ADJUST) begin
      fse_total <= fse_total + 20'(e3_cost);
    end else if (e3_valid && phase == SPREAD) begin
      prior_total <= prior_total + 20'(e3_cost);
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
  wire [BANKS-1:0]  shift_clk;
  logic             shift_enable;
  logic [5:0]       shift_norm;

  assign shift_enable = (phase == NORMALIZE) ? e3_valid : (phase == ADJUST && symbol_issue);
  assign shift_norm = (phase == NORMALIZE) ? e3_norm[5:0] : adjust_norm;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_shift
    logic              load;
    logic [NSYM*6-1:0] norm_bank;
    logic [NSYM*6-1:0] cumul_bank;

    assign load = shift_enable && 32'(write_bank) == b;

    zenc_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (shift_clk[b])
    );

    always_ff @(posedge shift_clk[b]) begin
      norm_bank <= {shift_norm, norm_bank[NSYM*6-1:6]};
      cumul_bank <= {running_cumul, cumul_bank[NSYM*6-1:6]};
    end

    assign norm_store[b] = norm_bank;
    assign cumul_store[b] = cumul_bank;
  end

  // Step the placement, 3*p mod 64 for position p
  logic [5:0]      spread_place;
  logic [NSYM-1:0] spread_hit;
  logic            s2_valid;
  logic [NSYM-1:0] s2_hit;
  logic [5:0]      s2_position;
  logic            s3_valid;
  logic [5:0]      s3_index;
  logic [5:0]      s3_position;

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      spread_place <= '0;
    end else if (phase == SPREAD) begin
      spread_place <= spread_place + 6'd3;
    end
  end

  // Find the owner of the placement: its first index is at or below it, the next symbol's is above it.
  // Read a next first index of 0 as 64, where it wrapped.
  always_comb begin
    for (int s = 0; s < NSYM; s++) begin
      logic [5:0] first;
      logic [5:0] next;
      first = cumul_write[6*s +: 6];
      next = (s == NSYM - 1) ? 6'd0 : cumul_write[6*(s+1) +: 6];
      spread_hit[s] = present[s] && first <= spread_place && (next == 6'd0 || spread_place < next);
    end
  end

  always_ff @(posedge clk) begin
    s2_hit <= spread_hit;
    s2_position <= step;
  end

  // Take the symbol's next state index from its cursor
  logic [NSYM*6-1:0] cursor;
  logic [5:0]        cursor_hit;
  logic              cursor_clk;

  always_comb begin
    cursor_hit = '0;
    for (int s = 0; s < NSYM; s++) begin
      cursor_hit = cursor_hit | (s2_hit[s] ? cursor[6*s +: 6] : 6'd0);
    end
  end

  zenc_clock_gate u_cursor_gate (
    .clk       (clk),
    .enable    (phase == LOAD || s2_valid),
    .scan_en   (scan_en),
    .gated_clk (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    for (int s = 0; s < NSYM; s++) begin
      if (phase == LOAD) begin
        cursor[6*s +: 6] <= cumul_write[6*s +: 6];
      end else if (s2_hit[s]) begin
        cursor[6*s +: 6] <= cursor_hit + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_index <= cursor_hit;
    s3_position <= s2_position;
  end

  // Write the state table
  wire [BANKS-1:0] state_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_state
    logic            load;
    logic [64*6-1:0] state_bank;

    assign load = s3_valid && 32'(write_bank) == b;

    zenc_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (state_clk[b])
    );

    always_ff @(posedge state_clk[b]) begin
      for (int i = 0; i < 64; i++) begin
        if (s3_index == 6'(i)) begin
          state_bank[6*i +: 6] <= s3_position;
        end
      end
    end

    assign state_store[b] = state_bank;
  end

  // Step through the build
  localparam logic [5:0] DECIDE_LAST = 6'd5;

  logic pipe_busy;
  logic decide_step;
  logic finish;

  assign pipe_busy = e1_valid || e2_valid || e3_valid;
  assign decide_step = phase == DECIDE && !s2_valid && !s3_valid;
  assign finish = decide_step && step == DECIDE_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      e1_valid <= symbol_issue;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      s2_valid <= phase == SPREAD;
      s3_valid <= s2_valid;
      case (phase)
        IDLE: begin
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
          if (step <= LAST_SYMBOL) begin
            step <= step + 6'd1;
          end else if (!pipe_busy) begin
            phase <= ADJUST;
            step <= '0;
          end
        end
        ADJUST: begin
          if (step <= LAST_SYMBOL) begin
            step <= step + 6'd1;
          end else if (!pipe_busy) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= SPREAD;
          step <= '0;
        end
        SPREAD: begin
          step <= step + 6'd1;
          if (step == 6'd63) begin
            phase <= DECIDE;
            step <= PRICED ? 6'd0 : DECIDE_LAST;
          end
        end
        DECIDE: begin
          if (decide_step) begin
            step <= step + 6'd1;
            if (finish) begin
              phase <= IDLE;
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Build into the bank the previous table does not use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (phase == IDLE && start) begin
      write_bank <= (BANKS == 2) && !prev_bank;
    end
  end

  // Remember the previous table
  logic       prev_valid;
  logic [1:0] prev_mode;
  logic [5:0] prev_symbol;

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
  logic [1:0]  best_mode;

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
        if (repeat_enable && prev_valid) begin
          if (prev_mode == MODE_RLE) begin
            offer_ok = present_count == 6'd1 && present_any[prev_symbol];
          end else if (prev_mode == MODE_PREDEFINED) begin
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
      option_ok <= 1'b0;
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

    assign prev_sel = (prev_mode == MODE_RLE) ? 2'd3 :
                      (prev_mode == MODE_PREDEFINED) ? 2'd2 : {1'b0, prev_bank};
    assign best_symbol = (best_mode == MODE_RLE) ? largest :
                         (best_mode == MODE_REPEAT && prev_mode == MODE_RLE) ? prev_symbol : 6'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
        mode <= MODE_PREDEFINED;
        cost16 <= '0;
        table_sel <= 2'd2;
        rle_symbol <= '0;
      end else begin
        done <= finish;
        if (finish) begin
          mode <= best_mode;
          cost16 <= best_cost;
          rle_symbol <= best_symbol;
          case (best_mode)
            MODE_RLE: table_sel <= 2'd3;
            MODE_PREDEFINED: table_sel <= 2'd2;
            MODE_FSE: table_sel <= {1'b0, write_bank};
            default: table_sel <= prev_sel;
          endcase
        end
      end
    end

    // Keep the bank of the last FSE table when cleared, because its block may still be encoding
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prev_bank <= 1'b0;
      end else if (finish && best_mode == MODE_FSE) begin
        prev_bank <= write_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prev_valid <= 1'b0;
        prev_mode <= MODE_PREDEFINED;
        prev_symbol <= '0;
      end else if (prev_clear) begin
        prev_valid <= 1'b0;
      end else if (finish && best_mode != MODE_REPEAT) begin
        prev_valid <= 1'b1;
        prev_mode <= best_mode;
        prev_symbol <= best_symbol;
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

    assign mode = MODE_PREDEFINED;
    assign cost16 = '0;
    assign table_sel = '0;
    assign rle_symbol = '0;
    assign prev_valid = 1'b0;
    assign prev_mode = MODE_PREDEFINED;
    assign prev_bank = 1'b0;
    assign prev_symbol = '0;
  end

  // Serve the selected table to the encoder
  logic read_predefined;

  assign read_bank = (BANKS == 2) && read_sel[0];
  assign read_predefined = PRICED && read_sel[1];
  assign table_log = read_predefined ? PRE_LOG : 3'd6;

  always_comb begin
    for (int s = 0; s < NSYM; s++) begin
      if (read_predefined) begin
        norm_flat[8*s +: 8] = pre_norm(6'(s));
        cumul_flat[7*s +: 7] = pre_cumul(6'(s));
      end else begin
        norm_flat[8*s +: 8] = {2'b00, norm_read[6*s +: 6]};
        cumul_flat[7*s +: 7] = {1'b0, cumul_read[6*s +: 6]};
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (read_predefined) begin
        state_flat[7*i +: 7] = pre_state(6'(i));
      end else begin
        state_flat[7*i +: 7] = {1'b1, state_read[6*i +: 6]};
      end
    end
  end

endmodule
