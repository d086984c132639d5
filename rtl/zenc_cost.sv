// Build-stage cost estimator

module zenc_cost (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         blk_buf,
  input  logic [12:0]  blk_lit_count,
  input  logic [9:0]   blk_seq_count,
  input  logic         blk_last,
  input  logic [7:0]   blk_seq_words,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]  blk_extra_bits,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  blk_match_sum,

  input  logic         huf_enable,
  input  logic         huf_repeat_enable,
  input  logic [12:0]  huf_min,
  input  logic         fse_enable,
  input  logic         seq_repeat_enable,

  input  logic [359:0] ll_hist,
  input  logic [319:0] of_hist,
  input  logic [529:0] ml_hist,

  output logic         huf_start,
  output logic [12:0]  huf_lit_count,
  input  logic         huf_done,
  input  logic [8:0]   huf_present_count,
  input  logic [7:0]   huf_rle_byte,
  input  logic         huf_new_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  huf_new_bits,
  input  logic [7:0]   huf_desc_len,
  input  logic         huf_repeat_ok,
  input  logic [16:0]  huf_repeat_bits,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         huf_commit_new,
  output logic         huf_prev_clear,

  input  logic [1:0]   ll_read_sel,
  output logic [2:0]   ll_table_log,
  output logic [287:0] ll_norm_flat,
  output logic [251:0] ll_cumul_flat,
  output logic [447:0] ll_state_flat,
  input  logic [1:0]   of_read_sel,
  output logic [2:0]   of_table_log,
  output logic [255:0] of_norm_flat,
  output logic [223:0] of_cumul_flat,
  output logic [447:0] of_state_flat,
  input  logic [1:0]   ml_read_sel,
  output logic [2:0]   ml_table_log,
  output logic [423:0] ml_norm_flat,
  output logic [370:0] ml_cumul_flat,
  output logic [447:0] ml_state_flat,

  output logic         done,
  output logic [1:0]   enc_block_type,
  output logic [1:0]   enc_literal_mode,
  output logic [3:0]   enc_tag,
  output logic [3:0]   enc_assumed_tag,
  output logic         enc_new_valid,
  output logic [7:0]   enc_rle_byte,
  output logic [1:0]   enc_ll_mode,
  output logic [1:0]   enc_ll_table_sel,
  output logic [5:0]   enc_ll_rle_symbol,
  output logic [1:0]   enc_of_mode,
  output logic [1:0]   enc_of_table_sel,
  output logic [5:0]   enc_of_rle_symbol,
  output logic [1:0]   enc_ml_mode,
  output logic [1:0]   enc_ml_table_sel,
  output logic [5:0]   enc_ml_rle_symbol,
  output logic [7:0]   enc_cap,
  output logic [7:0]   enc_seq_words,
  output logic         enc_last,
  output logic [12:0]  enc_lit_count,
  output logic [9:0]   enc_seq_count,
  output logic         enc_buf,
  output logic [7:0]   last_ratio
);

  localparam logic [1:0] LIT_RAW = 2'd0;
  localparam logic [1:0] LIT_RLE = 2'd1;
  localparam logic [1:0] LIT_HUF_NEW = 2'd2;
  localparam logic [1:0] LIT_HUF_REPEAT = 2'd3;

  localparam logic [1:0] BLOCK_RAW = 2'd0;
  localparam logic [1:0] BLOCK_RLE = 2'd1;
  localparam logic [1:0] BLOCK_COMPRESSED = 2'd2;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_PRICE,
    STATE_MARGIN,
    STATE_PAIR,
    STATE_PICK,
    STATE_TOTAL,
    STATE_SCALE,
    STATE_DIVIDE,
    STATE_FINISH
  } state_t;

  state_t state;

  // Block and configuration
  logic        block_clk;
  logic        block_buf;
  logic [12:0] lit_count;
  logic [9:0]  seq_count;
  logic        block_last;
  logic [7:0]  seq_words;
  logic [11:0] extra_bytes;
  logic [12:0] match_sum;
  logic        cfg_huf_enable;
  logic        cfg_huf_repeat_enable;
  logic [12:0] cfg_huf_min;
  logic        cfg_fse_enable;
  logic        cfg_seq_repeat_enable;
  logic        has_sequences;

  // Builder hand-shake
  logic          fse_start;
  logic [1209:0] fse_counts;
  logic          fse_done;
  logic          fse_seen;
  logic          huf_seen;
  logic [1:0]    fse_mode [3];
  logic [19:0]   fse_cost16 [3];
  logic [1:0]    fse_table_sel [3];
  logic [5:0]    fse_rle_symbol [3];

  // Literal prices
  logic        price_clk;
  logic [12:0] raw_estimate;
  logic [15:0] new_estimate;
  logic [15:0] new_limit;
  logic [15:0] repeat_estimate;
  logic [15:0] repeat_limit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] cost_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] cost_bytes;
  logic        rle_allowed;
  logic        new_allowed;
  logic        repeat_allowed;

  // Choice
  logic        new_fits;
  logic        repeat_fits;
  logic [17:0] sequence_term;
  logic [1:0]  first_mode;
  logic [12:0] first_value;
  logic        second_valid;
  logic [1:0]  second_mode;
  logic [15:0] second_value;
  logic [1:0]  literal_mode;
  logic [15:0] literal_estimate;
  logic [1:0]  block_type;
  logic [17:0] estimate;

  // Ratio
  logic [12:0] source_size;
  logic        saturate;
  logic [12:0] remainder;
  logic [13:0] remainder_shifted;
  logic [7:0]  quotient;
  logic [2:0]  divide_step;

  // History
  logic [3:0] build_count;
  logic [3:0] previous_tag;
  logic       result_clk;

  // Step through the build
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start)
            state <= STATE_LAUNCH;
        end
        STATE_LAUNCH: begin
          state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          if (huf_seen && fse_seen)
            state <= STATE_PRICE;
        end
        STATE_PRICE: begin
          state <= STATE_MARGIN;
        end
        STATE_MARGIN: begin
          state <= STATE_PAIR;
        end
        STATE_PAIR: begin
          state <= STATE_PICK;
        end
        STATE_PICK: begin
          state <= STATE_TOTAL;
        end
        STATE_TOTAL: begin
          state <= STATE_SCALE;
        end
        STATE_SCALE: begin
          state <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          if (divide_step == 3'd7)
            state <= STATE_FINISH;
        end
        STATE_FINISH: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Latch the block and the configuration
  zenc_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (state == STATE_IDLE && start),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_buf <= blk_buf;
    lit_count <= blk_lit_count;
    seq_count <= blk_seq_count;
    block_last <= blk_last;
    seq_words <= blk_seq_words;
    extra_bytes <= blk_extra_bits[14:3];
    match_sum <= blk_match_sum;
    cfg_huf_enable <= huf_enable;
    cfg_huf_repeat_enable <= huf_repeat_enable;
    cfg_huf_min <= huf_min;
    cfg_fse_enable <= fse_enable;
    cfg_seq_repeat_enable <= seq_repeat_enable;
  end

  assign has_sequences = seq_count != 10'd0;

  // Start the builders, the tables only for a block with sequences
  assign huf_start = state == STATE_LAUNCH;
  assign huf_lit_count = lit_count;
  assign fse_start = state == STATE_LAUNCH && has_sequences;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      huf_seen <= 1'b0;
      fse_seen <= 1'b0;
    end else if (state == STATE_LAUNCH) begin
      huf_seen <= 1'b0;
      fse_seen <= !has_sequences;
    end else if (state == STATE_WAIT) begin
      huf_seen <= huf_seen || huf_done;
      fse_seen <= fse_seen || fse_done;
    end
  end

  // Sequence tables, built one after another by one engine
  logic [5:0]    fse_mode_flat;
  logic [59:0]   fse_cost_flat;
  logic [5:0]    fse_table_sel_flat;
  logic [17:0]   fse_rle_symbol_flat;
  logic [5:0]    fse_read_sel;
  logic [8:0]    fse_table_log;
  logic [967:0]  fse_norm_flat;
  logic [846:0]  fse_cumul_flat;
  logic [1343:0] fse_state_flat;

  zenc_fse_build #(
    .KIND   (0),
    .TABLES (3)
  ) u_fse (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (fse_start),
    .counts        (fse_counts),
    .total         (seq_count),
    .fse_enable    (cfg_fse_enable),
    .repeat_enable (cfg_seq_repeat_enable),
    .prev_clear    (huf_prev_clear),
    .done          (fse_done),
    .mode          (fse_mode_flat),
    .cost16        (fse_cost_flat),
    .table_sel     (fse_table_sel_flat),
    .rle_symbol    (fse_rle_symbol_flat),
    .read_sel      (fse_read_sel),
    .table_log     (fse_table_log),
    .norm_flat     (fse_norm_flat),
    .cumul_flat    (fse_cumul_flat),
    .state_flat    (fse_state_flat)
  );

  assign fse_counts = {ml_hist, of_hist, ll_hist};
  assign fse_read_sel = {ml_read_sel, of_read_sel, ll_read_sel};
  assign ll_table_log = fse_table_log[2:0];
  assign of_table_log = fse_table_log[5:3];
  assign ml_table_log = fse_table_log[8:6];
  assign ll_norm_flat = fse_norm_flat[287:0];
  assign of_norm_flat = fse_norm_flat[543:288];
  assign ml_norm_flat = fse_norm_flat[967:544];
  assign ll_cumul_flat = fse_cumul_flat[251:0];
  assign of_cumul_flat = fse_cumul_flat[475:252];
  assign ml_cumul_flat = fse_cumul_flat[846:476];
  assign ll_state_flat = fse_state_flat[447:0];
  assign of_state_flat = fse_state_flat[895:448];
  assign ml_state_flat = fse_state_flat[1343:896];

  for (genvar t = 0; t < 3; t++) begin : g_fse_result
    assign fse_mode[t] = fse_mode_flat[2*t +: 2];
    assign fse_cost16[t] = fse_cost_flat[20*t +: 20];
    assign fse_table_sel[t] = fse_table_sel_flat[2*t +: 2];
    assign fse_rle_symbol[t] = fse_rle_symbol_flat[6*t +: 6];
  end

  // Price the literal modes and sum the table costs
  zenc_clock_gate u_price_gate (
    .clk       (clk),
    .enable    (state == STATE_PRICE),
    .scan_en   (scan_en),
    .gated_clk (price_clk)
  );

  assign cost_total = {2'd0, fse_cost16[0]} + {2'd0, fse_cost16[1]} + {2'd0, fse_cost16[2]};

  always_ff @(posedge price_clk) begin
    raw_estimate <= lit_count + 13'd3;
    new_estimate <= 16'd14 + {8'd0, huf_desc_len} + {2'd0, huf_new_bits[16:3]};
    new_limit <= 16'd75 + {8'd0, huf_desc_len} + {2'd0, huf_new_bits[16:3]};
    repeat_estimate <= 16'd14 + {2'd0, huf_repeat_bits[16:3]};
    repeat_limit <= 16'd75 + {2'd0, huf_repeat_bits[16:3]};
    cost_bytes <= cost_total[21:7];
    source_size <= lit_count + match_sum;
    rle_allowed <= huf_present_count == 9'd1;
    new_allowed <= cfg_huf_enable && lit_count >= 13'd16 && lit_count >= cfg_huf_min
                   && huf_present_count >= 9'd2 && huf_new_valid;
    repeat_allowed <= cfg_huf_enable && lit_count >= 13'd16 && lit_count >= cfg_huf_min
                      && huf_present_count >= 9'd2 && cfg_huf_repeat_enable && huf_repeat_ok;
  end

  // Keep 64 bytes of margin under raw literals: estimate + 64 < 3 + size
  always_ff @(posedge clk) begin
    if (state == STATE_MARGIN) begin
      new_fits <= new_allowed && new_limit < {3'd0, lit_count};
      repeat_fits <= repeat_allowed && repeat_limit < {3'd0, lit_count};
      sequence_term <= (seq_count < 10'd128 ? 18'd8 : 18'd9) + {3'd0, cost_bytes}
                       + {6'd0, extra_bytes};
      if (rle_allowed && raw_estimate > 13'd4) begin
        first_mode <= LIT_RLE;
        first_value <= 13'd4;
      end else begin
        first_mode <= LIT_RAW;
        first_value <= raw_estimate;
      end
    end
  end

  // Choose between the Huffman modes, repeat first on a tie
  always_ff @(posedge clk) begin
    if (state == STATE_PAIR) begin
      second_valid <= new_fits || repeat_fits;
      if (repeat_fits && (!new_fits || repeat_estimate <= new_estimate)) begin
        second_mode <= LIT_HUF_REPEAT;
        second_value <= repeat_estimate;
      end else begin
        second_mode <= LIT_HUF_NEW;
        second_value <= new_estimate;
      end
    end
  end

  // Take a Huffman mode only when strictly cheaper
  always_ff @(posedge clk) begin
    if (state == STATE_PICK) begin
      if (second_valid && second_value < {3'd0, first_value}) begin
        literal_mode <= second_mode;
        literal_estimate <= second_value;
      end else begin
        literal_mode <= first_mode;
        literal_estimate <= {3'd0, first_value};
      end
    end
  end

  // Estimate the block and its type
  always_ff @(posedge clk) begin
    if (state == STATE_TOTAL) begin
      if (has_sequences) begin
        block_type <= BLOCK_COMPRESSED;
        estimate <= {2'd0, literal_estimate} + sequence_term;
      end else if (literal_mode == LIT_HUF_NEW || literal_mode == LIT_HUF_REPEAT) begin
        block_type <= BLOCK_COMPRESSED;
        estimate <= {2'd0, literal_estimate} + 18'd4;
      end else begin
        block_type <= literal_mode == LIT_RLE ? BLOCK_RLE : BLOCK_RAW;
        estimate <= {2'd0, literal_estimate};
      end
    end
  end

  assign huf_commit_new = state == STATE_TOTAL && literal_mode == LIT_HUF_NEW;

  // Clear the repeat history one cycle after the commit, so that the last block's
  // new table never survives it.
  assign huf_prev_clear = state == STATE_SCALE && block_last;

  // Divide estimate * 256 by the source size, one quotient bit a cycle
  assign remainder_shifted = {remainder, 1'b0};

  always_ff @(posedge clk) begin
    if (state == STATE_SCALE) begin
      saturate <= source_size == 13'd0 || estimate >= {5'd0, source_size};
      remainder <= estimate[12:0];
      divide_step <= 3'd0;
    end else if (state == STATE_DIVIDE) begin
      divide_step <= divide_step + 3'd1;
      if (remainder_shifted >= {1'b0, source_size}) begin
        remainder <= 13'(remainder_shifted - {1'b0, source_size});
        quotient <= {quotient[6:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[12:0];
        quotient <= {quotient[6:0], 1'b0};
      end
    end
  end

  // Publish the encode descriptor
  zenc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (state == STATE_FINISH || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      enc_block_type <= BLOCK_RAW;
      enc_literal_mode <= LIT_RAW;
      enc_tag <= 4'd0;
      enc_assumed_tag <= 4'd0;
      enc_new_valid <= 1'b0;
      enc_rle_byte <= 8'd0;
      enc_ll_mode <= 2'd0;
      enc_ll_table_sel <= 2'd0;
      enc_ll_rle_symbol <= 6'd0;
      enc_of_mode <= 2'd0;
      enc_of_table_sel <= 2'd0;
      enc_of_rle_symbol <= 6'd0;
      enc_ml_mode <= 2'd0;
      enc_ml_table_sel <= 2'd0;
      enc_ml_rle_symbol <= 6'd0;
      enc_cap <= 8'd0;
      enc_seq_words <= 8'd0;
      enc_last <= 1'b0;
      enc_lit_count <= 13'd0;
      enc_seq_count <= 10'd0;
      enc_buf <= 1'b0;
      last_ratio <= 8'd0;
    end else begin
      enc_block_type <= block_type;
      enc_literal_mode <= literal_mode;
      enc_tag <= build_count;
      enc_assumed_tag <= previous_tag;
      enc_new_valid <= new_allowed;
      enc_rle_byte <= huf_rle_byte;
      enc_ll_mode <= has_sequences ? fse_mode[0] : 2'd0;
      enc_ll_table_sel <= has_sequences ? fse_table_sel[0] : 2'd0;
      enc_ll_rle_symbol <= has_sequences ? fse_rle_symbol[0] : 6'd0;
      enc_of_mode <= has_sequences ? fse_mode[1] : 2'd0;
      enc_of_table_sel <= has_sequences ? fse_table_sel[1] : 2'd0;
      enc_of_rle_symbol <= has_sequences ? fse_rle_symbol[1] : 6'd0;
      enc_ml_mode <= has_sequences ? fse_mode[2] : 2'd0;
      enc_ml_table_sel <= has_sequences ? fse_table_sel[2] : 2'd0;
      enc_ml_rle_symbol <= has_sequences ? fse_rle_symbol[2] : 6'd0;
      enc_cap <= {2'd0, 6'((8'd248 - seq_words) >> 2)};
      enc_seq_words <= seq_words;
      enc_last <= block_last;
      enc_lit_count <= lit_count;
      enc_seq_count <= seq_count;
      enc_buf <= block_buf;
      last_ratio <= saturate ? 8'd255 : quotient;
    end
  end

  // Count builds and remember the last new table's tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_count <= 4'd0;
      previous_tag <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= state == STATE_FINISH;
      if (state == STATE_FINISH) begin
        build_count <= build_count + 4'd1;
        if (literal_mode == LIT_HUF_NEW)
          previous_tag <= build_count;
      end
    end
  end

endmodule
