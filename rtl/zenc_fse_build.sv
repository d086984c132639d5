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

  // Predefined table of this kind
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

  // Price one predefined symbol, -1 and 0 taken as 1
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

  phase_t     phase;
  logic [5:0] step;
  logic       write_bank;

  // Present symbols
  logic [NSYM-1:0] present;
  logic [5:0]      present_low;
  logic [5:0]      present_high;
  logic [5:0]      present_count;

  always_comb begin
    for (int s = 0; s < NSYM; s++) begin
      present[s] = |counts[10*s +: 10];
    end
  end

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
  logic [10:0] divide_trial;
  logic        divide_borrow;
  logic [6:0]  free_slots;
  logic [27:0] scale;

  assign divide_shifted = {divide_rest, step == 6'd22};
  assign {divide_borrow, divide_trial} = {1'b0, divide_shifted} - {2'b00, total};
  assign free_slots = 7'd64 - {1'b0, present_count};

  // Multiply the free slots by the quotient as its bits arrive, high bit first
  always_ff @(posedge clk) begin
    if (phase == COUNT) begin
      divide_rest <= '0;
      scale <= '0;
    end else if (phase == DIVIDE) begin
      divide_rest <= divide_borrow ? divide_shifted[9:0] : divide_trial[9:0];
      scale <= {scale[26:0], 1'b0} + (divide_borrow ? 28'd0 : 28'(free_slots));
    end
  end

  // Table storage
  logic [NSYM*6-1:0] norm_store [BANKS];
  logic [NSYM*6-1:0] cumul_store [BANKS];
  logic [64*6-1:0]   state_store [BANKS];
  logic [NSYM*6-1:0] norm_write;
  logic [NSYM*6-1:0] norm_prior;
  logic [NSYM*6-1:0] cumul_write;
  logic [BANKS-1:0]  shift_clk;
  logic [BANKS-1:0]  state_clk;
  logic              shift_enable;
  logic [5:0]        shift_norm;

  // Symbol pipeline, stage 1
  logic        symbol_issue;
  logic [5:0]  largest;
  logic        e1_valid;
  logic [5:0]  e1_symbol;
  logic [9:0]  e1_count;
  logic [6:0]  e1_cost;
  logic        e1_pre_zero;
  logic        e1_prior_zero;
  logic [5:0]  adjust;
  logic [5:0]  adjust_head;
  logic [5:0]  adjust_norm;
  logic [5:0]  running_cumul;
  logic [5:0]  prior_norm;
  logic        prev_bank;

  assign symbol_issue = (phase == NORMALIZE || phase == ADJUST || (PRICED && phase == SPREAD)) &&
                        step <= LAST_SYMBOL;
  assign adjust_head = norm_write[5:0];
  assign adjust_norm = adjust_head + ((step == largest) ? adjust : 6'd0);
  assign prior_norm = norm_prior[6*step +: 6];

  always_ff @(posedge clk) begin
    if (symbol_issue) begin
      e1_symbol <= step;
      e1_count <= counts[10*step +: 10];
      e1_pre_zero <= pre_norm(step) == 8'd0;
      e1_prior_zero <= prior_norm == 6'd0;
      if (phase == NORMALIZE) begin
        e1_cost <= pre_cost(step);
      end else if (phase == ADJUST) begin
        e1_cost <= bank_cost(adjust_norm);
      end else begin
        e1_cost <= bank_cost(prior_norm);
      end
    end
  end

  // Symbol pipeline, stage 2
  logic        e2_valid;
  logic        e2_present;
  logic [27:0] e2_low;
  logic [22:0] e2_high;
  logic [16:0] e2_cost;
  logic [9:0]  largest_count;
  logic [5:0]  last_present;
  logic        pre_bad;
  logic        prior_bad;

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_present <= e1_count != 10'd0;
      e2_low <= 28'(e1_count[4:0] * scale);
      e2_high <= 23'(e1_count[9:5] * scale[22:0]);
      e2_cost <= e1_count * e1_cost;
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

  // Symbol pipeline, stage 3
  logic        e3_valid;
  logic [27:0] e2_product;
  logic [6:0]  e3_norm;
  logic [6:0]  norm_sum;
  logic [19:0] pre_total;
  logic [19:0] prior_total;
  logic [19:0] fse_total;

  assign e2_product = e2_low + {e2_high, 5'd0};

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      e3_norm <= e2_present ? 7'd1 + {1'b0, e2_product[27:22]} : 7'd0;
    end
  end

  // Sum the predefined, new and previous table costs in three passes
  always_ff @(posedge clk) begin
    if (phase == COUNT) begin
      pre_total <= '0;
      prior_total <= '0;
      fse_total <= '0;
    end else if (e2_valid && phase == NORMALIZE) begin
      pre_total <= pre_total + 20'(e2_cost);
    end else if (e2_valid && phase == ADJUST) begin
      fse_total <= fse_total + 20'(e2_cost);
    end else if (e2_valid && phase == SPREAD) begin
      prior_total <= prior_total + 20'(e2_cost);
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

  // Running first state index
  always_ff @(posedge clk) begin
    if (phase == NORMALIZE) begin
      running_cumul <= '0;
    end else if (phase == ADJUST && symbol_issue) begin
      running_cumul <= running_cumul + adjust_norm;
    end
  end

  // Shift the norms in, then rotate them once with the remainder added
  assign shift_enable = (phase == NORMALIZE) ? e3_valid : (phase == ADJUST && symbol_issue);
  assign shift_norm = (phase == NORMALIZE) ? e3_norm[5:0] : adjust_norm;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_shift
    zenc_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (shift_enable && 32'(write_bank) == b),
      .scan_en   (scan_en),
      .gated_clk (shift_clk[b])
    );

    logic [NSYM*6-1:0] norm_bank;
    logic [NSYM*6-1:0] cumul_bank;

    always_ff @(posedge shift_clk[b]) begin
      norm_bank <= {shift_norm, norm_bank[NSYM*6-1:6]};
      cumul_bank <= {running_cumul, cumul_bank[NSYM*6-1:6]};
    end

    assign norm_store[b] = norm_bank;
    assign cumul_store[b] = cumul_bank;
  end

  // Select the bank being written, the previous one and the one read
  logic [NSYM*6-1:0] norm_read;
  logic [NSYM*6-1:0] cumul_read;
  logic [64*6-1:0]   state_read;
  logic              read_bank;

  if (BANKS == 2) begin : g_two_banks
    assign norm_write = write_bank ? norm_store[1] : norm_store[0];
    assign cumul_write = write_bank ? cumul_store[1] : cumul_store[0];
    assign norm_prior = prev_bank ? norm_store[1] : norm_store[0];
    assign norm_read = read_bank ? norm_store[1] : norm_store[0];
    assign cumul_read = read_bank ? cumul_store[1] : cumul_store[0];
    assign state_read = read_bank ? state_store[1] : state_store[0];
  end else begin : g_one_bank
    assign norm_write = norm_store[0];
    assign cumul_write = cumul_store[0];
    assign norm_prior = norm_store[0];
    assign norm_read = norm_store[0];
    assign cumul_read = cumul_store[0];
    assign state_read = state_store[0];
  end

  // Spread: find the symbol of placement 3*p mod 64 for position p
  logic [5:0]      spread_place;
  logic [NSYM-1:0] spread_reach;
  logic [NSYM-1:0] spread_above;
  logic [NSYM-1:0] spread_hit;
  logic            s2_valid;
  logic [NSYM-1:0] s2_hit;
  logic [5:0]      s2_position;
  logic            s3_valid;
  logic [5:0]      s3_index;
  logic [5:0]      s3_position;

  assign spread_place = 6'(step * 6'd3);

  always_comb begin
    for (int s = 0; s < NSYM; s++) begin
      spread_reach[s] = present[s] && cumul_write[6*s +: 6] <= spread_place;
    end
  end

  // Mark every symbol that has a reaching symbol above it
  always_comb begin
    logic [NSYM-1:0] above;
    above = spread_reach >> 1;
    for (int distance = 1; distance < NSYM; distance = distance * 2) begin
      above = above | (above >> distance);
    end
    spread_above = above;
  end

  assign spread_hit = spread_reach & ~spread_above;

  always_ff @(posedge clk) begin
    if (phase == SPREAD) begin
      s2_hit <= spread_hit;
      s2_position <= step;
    end
  end

  // Next state index of the symbol, from its cursor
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
    if (s2_valid) begin
      s3_index <= cursor_hit;
      s3_position <= s2_position;
    end
  end

  // Write the state table
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_state
    zenc_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (s3_valid && 32'(write_bank) == b),
      .scan_en   (scan_en),
      .gated_clk (state_clk[b])
    );

    logic [64*6-1:0] state_bank;

    always_ff @(posedge state_clk[b]) begin
      for (int i = 0; i < 64; i++) begin
        if (s3_index == 6'(i)) begin
          state_bank[6*i +: 6] <= s3_position;
        end
      end
    end

    assign state_store[b] = state_bank;
  end

  // Sequence control
  logic spread_last;
  logic decide_last;

  assign spread_last = phase == SPREAD && step == 6'd63;
  assign decide_last = phase == DECIDE && step == 6'd3;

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
          end else if (!e1_valid && !e2_valid && !e3_valid) begin
            phase <= ADJUST;
            step <= '0;
          end
        end
        ADJUST: begin
          if (step <= LAST_SYMBOL) begin
            step <= step + 6'd1;
          end else if (!e1_valid && !e2_valid) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= SPREAD;
          step <= '0;
        end
        SPREAD: begin
          step <= step + 6'd1;
          if (spread_last) begin
            phase <= DECIDE;
            step <= PRICED ? 6'd0 : 6'd3;
          end
        end
        DECIDE: begin
          if (!s2_valid && !s3_valid) begin
            step <= step + 6'd1;
            if (decide_last) begin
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

  // Bank for this build: never the one the previous table lives in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (phase == IDLE && start) begin
      write_bank <= (BANKS == 2) ? !prev_bank : 1'b0;
    end
  end

  // Previous table
  logic       prev_valid;
  logic [1:0] prev_mode;
  logic [5:0] prev_symbol;

  // Mode choice in tie order: RLE, repeat, predefined, FSE
  logic        option_ok;
  logic [19:0] option_cost;
  logic [1:0]  option_mode;
  logic        best_valid;
  logic [19:0] best_cost;
  logic [1:0]  best_mode;
  logic [19:0] describe_cost;
  logic        decide_step;

  assign describe_cost = 20'd16 * (20'd4 + 20'd7 * (20'(last_present) + 20'd1));
  assign decide_step = phase == DECIDE && !s2_valid && !s3_valid;

  always_comb begin
    option_ok = 1'b0;
    option_cost = '0;
    option_mode = MODE_FSE;
    case (step[1:0])
      2'd0: begin
        option_ok = present_count == 6'd1;
        option_cost = 20'd128;
        option_mode = MODE_RLE;
      end
      2'd1: begin
        option_mode = MODE_REPEAT;
        if (repeat_enable && prev_valid) begin
          if (prev_mode == MODE_RLE) begin
            option_ok = present_count == 6'd1 && present[prev_symbol];
            option_cost = '0;
          end else if (prev_mode == MODE_PREDEFINED) begin
            option_ok = !pre_bad;
            option_cost = pre_total;
          end else begin
            option_ok = !prior_bad;
            option_cost = prior_total;
          end
        end
      end
      2'd2: begin
        option_ok = !pre_bad;
        option_cost = pre_total;
        option_mode = MODE_PREDEFINED;
      end
      default: begin
        option_ok = (fse_enable && present_count >= 6'd2) || !best_valid;
        option_cost = fse_total + describe_cost;
        option_mode = MODE_FSE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == SPREAD) begin
      best_valid <= 1'b0;
    end else if (decide_step && option_ok && (!best_valid || option_cost < best_cost)) begin
      best_valid <= 1'b1;
      best_cost <= option_cost;
      best_mode <= option_mode;
    end
  end

  // Results and previous-table state
  logic [1:0] prev_sel;

  assign prev_sel = (prev_mode == MODE_RLE) ? 2'd3 :
                    (prev_mode == MODE_PREDEFINED) ? 2'd2 : {1'b0, prev_bank};

  if (PRICED) begin : g_result
    logic       finish;
    logic [1:0] final_mode;
    logic [5:0] final_symbol;

    assign finish = decide_step && decide_last;

    always_comb begin
      final_mode = best_mode;
      final_symbol = '0;
      if (option_ok && (!best_valid || option_cost < best_cost)) begin
        final_mode = option_mode;
      end
      if (final_mode == MODE_RLE) begin
        final_symbol = largest;
      end else if (final_mode == MODE_REPEAT && prev_mode == MODE_RLE) begin
        final_symbol = prev_symbol;
      end
    end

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
          mode <= final_mode;
          cost16 <= (final_mode == option_mode) ? option_cost : best_cost;
          rle_symbol <= final_symbol;
          case (final_mode)
            MODE_RLE: table_sel <= 2'd3;
            MODE_PREDEFINED: table_sel <= 2'd2;
            MODE_FSE: table_sel <= {1'b0, write_bank};
            default: table_sel <= prev_sel;
          endcase
        end
      end
    end

    // Keep the bank of the last FSE table even when cleared, since its block may still encode
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prev_valid <= 1'b0;
        prev_mode <= MODE_PREDEFINED;
        prev_bank <= 1'b0;
        prev_symbol <= '0;
      end else if (prev_clear) begin
        prev_valid <= 1'b0;
      end else if (finish && final_mode != MODE_REPEAT) begin
        prev_valid <= 1'b1;
        prev_mode <= final_mode;
        prev_symbol <= final_symbol;
        if (final_mode == MODE_FSE) begin
          prev_bank <= write_bank;
        end
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
      end else begin
        done <= decide_step && decide_last;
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

  // Read side for the encoder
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
