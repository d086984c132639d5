// Block intake

module zenc_input
  import zenc_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_port,
  input  logic         scan_en,

  input  logic         lit_valid,
  output logic         lit_ready,
  input  logic [127:0] lit_data,
  input  logic [4:0]   lit_bytes,
  input  logic         lit_last,

  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [63:0]  seq_data,
  input  logic         seq_last,

  output logic         mf_valid,
  output logic         mf_raw,
  output logic [3:0]   mf_depth,

  input  logic [31:0]  depth_thresh,
  input  logic [19:0]  depth_level,
  input  logic [7:0]   last_ratio,

  input  logic         intake_grant,
  input  logic         intake_buf,

  output logic         lb_write,
  output logic [7:0]   lb_addr,
  output logic [127:0] lb_wdata,
  output logic         sb_write,
  output logic [7:0]   sb_addr,
  output logic [127:0] sb_wdata,

  output logic         blk_done,
  output logic         blk_declined,
  output logic         blk_error,
  output logic [12:0]  blk_lit_count,
  output logic [9:0]   blk_seq_count,
  output logic         blk_last,
  output logic [7:0]   blk_seq_words,
  output logic [14:0]  blk_extra_bits,
  output logic [12:0]  blk_match_sum,

  output logic         hist_ready,
  input  logic         dump_valid,
  input  logic [5:0]   dump_addr,
  output logic [255:0] dump_data,

  input  logic         build_bank,
  output logic [359:0] ll_hist,
  output logic [319:0] of_hist,
  output logic [529:0] ml_hist
);

  localparam int LIT_ENTRY = 134;
  localparam int SEQ_ENTRY = 65;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACTIVE,
    STATE_CHECK,
    STATE_DECIDE
  } state_t;

  // Code functions

  function automatic logic [3:0] highbit16(input logic [15:0] value);
    highbit16 = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        highbit16 = 4'(bit_index);
      end
    end
  endfunction

  function automatic logic [4:0] highbit32(input logic [31:0] value);
    highbit32 = 5'd0;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        highbit32 = 5'(bit_index);
      end
    end
  endfunction

  function automatic logic [5:0] literal_length_code(input logic [15:0] length);
    if (length < 16'd16) begin
      literal_length_code = {2'b00, length[3:0]};
    end else if (length < 16'd64) begin
      case (length[5:3])
        3'b010:  literal_length_code = 6'd16 + {4'd0, length[2:1]};
        3'b011:  literal_length_code = length[2] ? 6'd21 : 6'd20;
        3'b100:  literal_length_code = 6'd22;
        3'b101:  literal_length_code = 6'd23;
        default: literal_length_code = 6'd24;
      endcase
    end else begin
      literal_length_code = 6'd19 + {2'b00, highbit16(length)};
    end
  endfunction

  function automatic logic [5:0] match_length_code(input logic [15:0] length);
    logic [15:0] base;
    base = length - 16'd3;
    if (base < 16'd32) begin
      match_length_code = {1'b0, base[4:0]};
    end else if (base < 16'd128) begin
      case (base[6:3])
        4'b0100: match_length_code = 6'd32 + {4'd0, base[2:1]};
        4'b0101: match_length_code = base[2] ? 6'd37 : 6'd36;
        4'b0110: match_length_code = 6'd38;
        4'b0111: match_length_code = 6'd39;
        4'b1000, 4'b1001: match_length_code = 6'd40;
        4'b1010, 4'b1011: match_length_code = 6'd41;
        default: match_length_code = 6'd42;
      endcase
    end else begin
      match_length_code = 6'd36 + {2'b00, highbit16(base)};
    end
  endfunction

  state_t       state;
  logic         settle;
  logic         block_start;
  logic         block_bank;
  logic         lit_ended;
  logic         seq_ended;
  logic         lit_open_next;
  logic         seq_open_next;
  logic         drained;

  // Literal port and skid buffer
  logic [LIT_ENTRY-1:0] lit_port_entry;
  logic                 lit_port_valid;
  logic                 lit_port_ready;
  logic                 lit_port_take;
  logic [LIT_ENTRY-1:0] lit_skid [2];
  logic [1:0]           lit_skid_count;
  logic [1:0]           lit_skid_count_next;
  logic                 lit_skid_read;
  logic                 lit_skid_write;
  logic                 lit_head_valid;
  logic [LIT_ENTRY-1:0] lit_head;
  logic                 lit_accept;
  logic                 lit_pop;
  logic                 lit_push;
  logic                 lit_ready_q;
  logic                 lit_skid_clk;

  // Sequence port and skid buffer
  logic [SEQ_ENTRY-1:0] seq_port_entry;
  logic                 seq_port_valid;
  logic                 seq_port_ready;
  logic                 seq_port_take;
  logic [SEQ_ENTRY-1:0] seq_skid [2];
  logic [1:0]           seq_skid_count;
  logic [1:0]           seq_skid_count_next;
  logic                 seq_skid_read;
  logic                 seq_skid_write;
  logic                 seq_head_valid;
  logic [SEQ_ENTRY-1:0] seq_head;
  logic                 seq_accept;
  logic                 seq_pop;
  logic                 seq_push;
  logic                 seq_ready_q;
  logic                 seq_skid_clk;

  // Literal distribution
  logic [127:0] dist_word;
  logic [15:0]  dist_mask;
  logic [1:0]   dist_phase;
  logic         dist_busy;
  logic         dist_clk;
  logic [8:0]   lit_word_index;
  logic         lit_stored;
  logic [4:0]   lit_word_bytes;
  logic [15:0]  lit_word_mask;
  logic [12:0]  lit_count;
  logic         lit_over;
  logic         lb_write_q;
  logic [7:0]   lb_addr_q;

  // Lanes
  logic [3:0]   lane_ready;
  logic [3:0]   lane_idle;
  logic         lane_clear_q;

  // Sequence pairing and code pipeline
  logic [9:0]   seq_count;
  logic         seq_over;
  logic         seq_clk;
  logic         sb_write_q;
  logic [7:0]   sb_addr_q;
  logic [127:0] sb_word;
  logic         s1_valid;
  logic [15:0]  s1_literal_length;
  logic [15:0]  s1_match_length;
  logic [31:0]  s1_offset_value;
  logic [5:0]   s1_ll_code;
  logic [5:0]   s1_ml_code;
  logic [4:0]   s1_of_code;
  logic         s1_bad;
  logic         s2_clk;
  logic         s2_valid;
  logic [5:0]   s2_ll_code;
  logic [5:0]   s2_ml_code;
  logic [4:0]   s2_of_code;
  logic [5:0]   s2_extra;
  logic [15:0]  s2_literal_length;
  logic [15:0]  s2_match_length;
  logic         s2_bad;

  // Block sums
  logic [14:0]  extra_sum;
  logic [15:0]  bound_sum;
  logic [12:0]  literal_sum;
  logic         literal_sum_over;
  logic [12:0]  match_sum;
  logic         match_sum_over;
  logic         seq_bad;
  logic [16:0]  literal_sum_next;
  logic [16:0]  match_sum_next;
  logic         block_last;

  // Code histogram banks
  logic [9:0]   ll_bank0 [36];
  logic [9:0]   ll_bank1 [36];
  logic [9:0]   ml_bank0 [53];
  logic [9:0]   ml_bank1 [53];
  logic [9:0]   of_bank0 [32];
  logic [9:0]   of_bank1 [32];
  logic [9:0]   ll_read;
  logic [9:0]   ml_read;
  logic [9:0]   of_read;
  logic [9:0]   ll_increment;
  logic [9:0]   ml_increment;
  logic [9:0]   of_increment;
  logic         s3_clk;
  logic         s3_valid;
  logic [5:0]   s3_ll_code;
  logic [5:0]   s3_ml_code;
  logic [4:0]   s3_of_code;
  logic [9:0]   s3_ll_read;
  logic [9:0]   s3_ml_read;
  logic [9:0]   s3_of_read;
  logic [5:0]   s3_extra;
  logic         s3_ll_hit;
  logic         s3_ml_hit;
  logic         s3_of_hit;
  logic [9:0]   ll_written;
  logic [9:0]   ml_written;
  logic [9:0]   of_written;
  logic         bank0_update;
  logic         bank1_update;
  logic         bank0_clear;
  logic         bank1_clear;
  logic         bank0_clk;
  logic         bank1_clk;

  // Decision
  logic [13:0]  check_bound_size;
  logic [13:0]  check_source;
  logic         check_literal_lengths;
  logic [7:0]   check_words;
  logic         has_sequences;
  logic         malformed;
  logic         declined;
  logic [2:0]   depth_index;
  logic         blk_done_q;
  logic         mf_valid_q;

  // Capture the literal port
  always_ff @(posedge clk) begin
    lit_port_entry <= {lit_last, lit_bytes, lit_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_port_valid <= 1'b0;
      lit_port_ready <= 1'b0;
    end else begin
      lit_port_valid <= lit_valid;
      lit_port_ready <= lit_ready_q;
    end
  end

  assign lit_port_take = lit_port_valid && lit_port_ready;

  // Hold literal words that are not taken at once
  assign lit_head_valid = (lit_skid_count != 2'd0) || lit_port_take;
  assign lit_head = (lit_skid_count != 2'd0) ? lit_skid[lit_skid_read] : lit_port_entry;
  assign lit_pop = lit_head_valid && lit_accept;
  assign lit_push = lit_port_take && !((lit_skid_count == 2'd0) && lit_pop);

  always_comb begin
    lit_skid_count_next = lit_skid_count;
    if (lit_push && !(lit_pop && (lit_skid_count != 2'd0))) begin
      lit_skid_count_next = lit_skid_count + 2'd1;
    end else if (!lit_push && lit_pop && (lit_skid_count != 2'd0)) begin
      lit_skid_count_next = lit_skid_count - 2'd1;
    end
  end

  zenc_clock_gate u_lit_skid_gate (
    .clk       (clk),
    .enable    (lit_push),
    .scan_en   (scan_en),
    .gated_clk (lit_skid_clk)
  );

  always_ff @(posedge lit_skid_clk) begin
    lit_skid[lit_skid_write] <= lit_port_entry;
  end

  // Raise ready only while the skid buffer is empty
  // Ready comes from a flop and a taken word reaches the skid buffer a cycle
  // after the port register, so two words can still arrive after ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_skid_count <= '0;
      lit_skid_read <= 1'b0;
      lit_skid_write <= 1'b0;
      lit_ready_q <= 1'b0;
    end else begin
      lit_skid_count <= lit_skid_count_next;
      if (lit_pop && (lit_skid_count != 2'd0)) begin
        lit_skid_read <= !lit_skid_read;
      end
      if (lit_push) begin
        lit_skid_write <= !lit_skid_write;
      end
      lit_ready_q <= (lit_skid_count_next == 2'd0) && lit_open_next && intake_grant;
    end
  end

  assign lit_ready = lit_ready_q && rst_n_port;

  // Capture the sequence port
  always_ff @(posedge clk) begin
    seq_port_entry <= {seq_last, seq_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_port_valid <= 1'b0;
      seq_port_ready <= 1'b0;
    end else begin
      seq_port_valid <= seq_valid;
      seq_port_ready <= seq_ready_q;
    end
  end

  assign seq_port_take = seq_port_valid && seq_port_ready;

  // Hold sequence words that are not taken at once
  assign seq_head_valid = (seq_skid_count != 2'd0) || seq_port_take;
  assign seq_head = (seq_skid_count != 2'd0) ? seq_skid[seq_skid_read] : seq_port_entry;
  assign seq_pop = seq_head_valid && seq_accept;
  assign seq_push = seq_port_take && !((seq_skid_count == 2'd0) && seq_pop);

  always_comb begin
    seq_skid_count_next = seq_skid_count;
    if (seq_push && !(seq_pop && (seq_skid_count != 2'd0))) begin
      seq_skid_count_next = seq_skid_count + 2'd1;
    end else if (!seq_push && seq_pop && (seq_skid_count != 2'd0)) begin
      seq_skid_count_next = seq_skid_count - 2'd1;
    end
  end

  zenc_clock_gate u_seq_skid_gate (
    .clk       (clk),
    .enable    (seq_push),
    .scan_en   (scan_en),
    .gated_clk (seq_skid_clk)
  );

  always_ff @(posedge seq_skid_clk) begin
    seq_skid[seq_skid_write] <= seq_port_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_skid_count <= '0;
      seq_skid_read <= 1'b0;
      seq_skid_write <= 1'b0;
      seq_ready_q <= 1'b0;
    end else begin
      seq_skid_count <= seq_skid_count_next;
      if (seq_pop && (seq_skid_count != 2'd0)) begin
        seq_skid_read <= !seq_skid_read;
      end
      if (seq_push) begin
        seq_skid_write <= !seq_skid_write;
      end
      seq_ready_q <= (seq_skid_count_next == 2'd0) && seq_open_next && intake_grant;
    end
  end

  assign seq_ready = seq_ready_q && rst_n_port;

  // Run the block state
  assign block_start = (state == STATE_IDLE) && !settle && intake_grant && hist_ready;
  assign drained = lit_ended && seq_ended && !dist_busy && !s1_valid && !s2_valid && !s3_valid && (&lane_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      settle <= 1'b0;
      block_bank <= 1'b0;
      lit_ended <= 1'b0;
      seq_ended <= 1'b0;
    end else begin
      settle <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (block_start) begin
            state <= STATE_ACTIVE;
            block_bank <= intake_buf;
            lit_ended <= 1'b0;
            seq_ended <= 1'b0;
          end
        end
        STATE_ACTIVE: begin
          if (lit_pop && lit_head[LIT_ENTRY-1]) begin
            lit_ended <= 1'b1;
          end
          if (seq_pop && seq_head[SEQ_ENTRY-1]) begin
            seq_ended <= 1'b1;
          end
          if (drained) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          state <= STATE_DECIDE;
        end
        default: begin
          state <= STATE_IDLE;
          settle <= 1'b1;
        end
      endcase
    end
  end

  // Open the streams for the next cycle
  assign lit_open_next = ((state == STATE_ACTIVE) && !lit_ended && !(lit_pop && lit_head[LIT_ENTRY-1]))
                         || block_start;
  assign seq_open_next = ((state == STATE_ACTIVE) && !seq_ended && !(seq_pop && seq_head[SEQ_ENTRY-1]))
                         || block_start;

  // Take a sequence word every cycle, a literal word once the lanes finish the last
  assign seq_accept = (state == STATE_ACTIVE) && !seq_ended;
  assign lit_accept = (state == STATE_ACTIVE) && !lit_ended && (!dist_busy || (dist_phase == 2'd3));

  assign lit_stored = !lit_word_index[8];

  // Count 16 bytes in every word but the last, and at most 16 in the last
  assign lit_word_bytes[4] = !lit_head[LIT_ENTRY-1] || lit_head[LIT_ENTRY-2];
  assign lit_word_bytes[3:0] = lit_head[LIT_ENTRY-3 -: 4] & {4{lit_head[LIT_ENTRY-1] && !lit_head[LIT_ENTRY-2]}};
  assign lit_word_mask = ~(16'hFFFF << lit_word_bytes);

  // Count literal words and bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_word_index <= '0;
      lit_count <= '0;
      lit_over <= 1'b0;
      lb_write_q <= 1'b0;
    end else begin
      lb_write_q <= lit_pop && lit_stored;
      if (block_start) begin
        lit_word_index <= '0;
        lit_count <= '0;
        lit_over <= 1'b0;
      end else if (lit_pop) begin
        if (lit_stored) begin
          lit_word_index <= lit_word_index + 9'd1;
          lit_count <= lit_count + {8'd0, lit_word_bytes};
        end else begin
          lit_over <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lit_pop) begin
      lb_addr_q <= lit_word_index[7:0];
    end
  end

  // Hand four bytes a cycle to the lanes
  zenc_clock_gate u_dist_gate (
    .clk       (clk),
    .enable    (lit_pop || dist_busy),
    .scan_en   (scan_en),
    .gated_clk (dist_clk)
  );

  always_ff @(posedge dist_clk) begin
    if (lit_pop) begin
      dist_word <= lit_head[127:0];
    end else begin
      dist_word <= {32'd0, dist_word[127:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_busy <= 1'b0;
      dist_phase <= '0;
      dist_mask <= '0;
    end else if (lit_pop) begin
      dist_busy <= 1'b1;
      dist_phase <= '0;
      dist_mask <= lit_stored ? lit_word_mask : 16'd0;
    end else if (dist_busy) begin
      dist_phase <= dist_phase + 2'd1;
      dist_mask <= {4'd0, dist_mask[15:4]};
      if (dist_phase == 2'd3) begin
        dist_busy <= 1'b0;
      end
    end
  end

  assign lb_write = lb_write_q;
  assign lb_addr = lb_addr_q;
  assign lb_wdata = dist_word;

  // Histogram lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    zenc_hist_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .clear       (lane_clear_q),
      .count_valid (dist_mask[lane]),
      .count_byte  (dist_word[8*lane +: 8]),
      .dump_valid  (dump_valid),
      .dump_addr   (dump_addr),
      .dump_data   (dump_data[64*lane +: 64]),
      .ready       (lane_ready[lane]),
      .idle        (lane_idle[lane])
    );
  end

  assign hist_ready = (&lane_ready) && (&lane_idle);

  // Pair sequences into buffer words
  zenc_clock_gate u_seq_gate (
    .clk       (clk),
    .enable    (seq_pop),
    .scan_en   (scan_en),
    .gated_clk (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (seq_head[SEQ_ENTRY-1]) begin
      sb_word[127:64] <= 64'd0;
      sb_addr_q <= seq_count[8:1];
    end else if (!seq_count[9]) begin
      s1_literal_length <= seq_head[15:0];
      s1_match_length <= seq_head[31:16];
      s1_offset_value <= seq_head[63:32];
      sb_addr_q <= seq_count[8:1];
      if (seq_count[0]) begin
        sb_word[127:64] <= seq_head[63:0];
      end else begin
        sb_word[63:0] <= seq_head[63:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_count <= '0;
      seq_over <= 1'b0;
      sb_write_q <= 1'b0;
      s1_valid <= 1'b0;
      block_last <= 1'b0;
    end else begin
      sb_write_q <= seq_pop && seq_count[0];
      s1_valid <= seq_pop && !seq_head[SEQ_ENTRY-1] && !seq_count[9];
      if (block_start) begin
        seq_count <= '0;
        seq_over <= 1'b0;
      end else if (seq_pop) begin
        if (seq_head[SEQ_ENTRY-1]) begin
          block_last <= seq_head[0];
        end else if (seq_count[9]) begin
          seq_over <= 1'b1;
        end else begin
          seq_count <= seq_count + 10'd1;
        end
      end
    end
  end

  assign sb_write = sb_write_q;
  assign sb_addr = sb_addr_q;
  assign sb_wdata = sb_word;

  // Find the codes of a sequence
  assign s1_ll_code = literal_length_code(s1_literal_length);
  assign s1_ml_code = match_length_code(s1_match_length);
  assign s1_of_code = highbit32(s1_offset_value);
  assign s1_bad = (s1_match_length < 16'd3) || (s1_offset_value == 32'd0);

  zenc_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_ll_code <= s1_ll_code;
    s2_ml_code <= s1_ml_code;
    s2_of_code <= s1_of_code;
    s2_literal_length <= s1_literal_length;
    s2_match_length <= s1_match_length;
    s2_bad <= s1_bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Sum the bound, the extra bits and the lengths
  assign s2_extra = {1'b0, ll_extra_bits(s2_ll_code)} + {1'b0, ml_extra_bits(s2_ml_code)} + {1'b0, s2_of_code};
  assign literal_sum_next = {4'd0, literal_sum} + {1'b0, s2_literal_length};
  assign match_sum_next = {4'd0, match_sum} + {1'b0, s2_match_length};

  always_ff @(posedge clk) begin
    if (block_start) begin
      extra_sum <= '0;
      bound_sum <= '0;
    end else if (s3_valid) begin
      extra_sum <= extra_sum + {9'd0, s3_extra};
      bound_sum <= bound_sum + {10'd0, s3_extra} + 16'd18;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      literal_sum <= '0;
      literal_sum_over <= 1'b0;
      match_sum <= '0;
      match_sum_over <= 1'b0;
      seq_bad <= 1'b0;
    end else if (s2_valid) begin
      literal_sum <= literal_sum_next[12:0];
      match_sum <= match_sum_next[12:0];
      if (literal_sum_next[16:13] != 4'd0) begin
        literal_sum_over <= 1'b1;
      end
      if (match_sum_next[16:13] != 4'd0) begin
        match_sum_over <= 1'b1;
      end
      if (s2_bad) begin
        seq_bad <= 1'b1;
      end
    end
  end

  // Read the bins of the three codes
  assign ll_read = block_bank ? ll_bank1[s2_ll_code] : ll_bank0[s2_ll_code];
  assign ml_read = block_bank ? ml_bank1[s2_ml_code] : ml_bank0[s2_ml_code];
  assign of_read = block_bank ? of_bank1[s2_of_code] : of_bank0[s2_of_code];

  zenc_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid || s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  // Register each read for the increment in the next cycle
  // A read of the bin that the previous sequence writes in the same cycle misses
  // that count, so a hit takes the written value instead.
  always_ff @(posedge s3_clk) begin
    if (s2_valid) begin
      s3_ll_code <= s2_ll_code;
      s3_ml_code <= s2_ml_code;
      s3_of_code <= s2_of_code;
      s3_ll_read <= ll_read;
      s3_ml_read <= ml_read;
      s3_of_read <= of_read;
      s3_extra <= s2_extra;
      s3_ll_hit <= s3_valid && (s3_ll_code == s2_ll_code);
      s3_ml_hit <= s3_valid && (s3_ml_code == s2_ml_code);
      s3_of_hit <= s3_valid && (s3_of_code == s2_of_code);
    end
    if (s3_valid) begin
      ll_written <= ll_increment;
      ml_written <= ml_increment;
      of_written <= of_increment;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // Count the codes in the block's bank
  assign ll_increment = (s3_ll_hit ? ll_written : s3_ll_read) + 10'd1;
  assign ml_increment = (s3_ml_hit ? ml_written : s3_ml_read) + 10'd1;
  assign of_increment = (s3_of_hit ? of_written : s3_of_read) + 10'd1;

  assign bank0_clear = block_start && !intake_buf;
  assign bank1_clear = block_start && intake_buf;
  assign bank0_update = s3_valid && !block_bank;
  assign bank1_update = s3_valid && block_bank;

  zenc_clock_gate u_bank0_gate (
    .clk       (clk),
    .enable    (bank0_clear || bank0_update),
    .scan_en   (scan_en),
    .gated_clk (bank0_clk)
  );

  zenc_clock_gate u_bank1_gate (
    .clk       (clk),
    .enable    (bank1_clear || bank1_update),
    .scan_en   (scan_en),
    .gated_clk (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    for (int symbol = 0; symbol < 36; symbol++) begin
      if (bank0_clear) begin
        ll_bank0[symbol] <= '0;
      end else if (bank0_update && (s3_ll_code == 6'(symbol))) begin
        ll_bank0[symbol] <= ll_increment;
      end
    end
    for (int symbol = 0; symbol < 53; symbol++) begin
      if (bank0_clear) begin
        ml_bank0[symbol] <= '0;
      end else if (bank0_update && (s3_ml_code == 6'(symbol))) begin
        ml_bank0[symbol] <= ml_increment;
      end
    end
    for (int symbol = 0; symbol < 32; symbol++) begin
      if (bank0_clear) begin
        of_bank0[symbol] <= '0;
      end else if (bank0_update && (s3_of_code == 5'(symbol))) begin
        of_bank0[symbol] <= of_increment;
      end
    end
  end

  always_ff @(posedge bank1_clk) begin
    for (int symbol = 0; symbol < 36; symbol++) begin
      if (bank1_clear) begin
        ll_bank1[symbol] <= '0;
      end else if (bank1_update && (s3_ll_code == 6'(symbol))) begin
        ll_bank1[symbol] <= ll_increment;
      end
    end
    for (int symbol = 0; symbol < 53; symbol++) begin
      if (bank1_clear) begin
        ml_bank1[symbol] <= '0;
      end else if (bank1_update && (s3_ml_code == 6'(symbol))) begin
        ml_bank1[symbol] <= ml_increment;
      end
    end
    for (int symbol = 0; symbol < 32; symbol++) begin
      if (bank1_clear) begin
        of_bank1[symbol] <= '0;
      end else if (bank1_update && (s3_of_code == 5'(symbol))) begin
        of_bank1[symbol] <= of_increment;
      end
    end
  end

  // Present the bank that the build asks for
  for (genvar symbol = 0; symbol < 36; symbol++) begin : g_ll_hist
    assign ll_hist[10*symbol +: 10] = build_bank ? ll_bank1[symbol] : ll_bank0[symbol];
  end

  for (genvar symbol = 0; symbol < 53; symbol++) begin : g_ml_hist
    assign ml_hist[10*symbol +: 10] = build_bank ? ml_bank1[symbol] : ml_bank0[symbol];
  end

  for (genvar symbol = 0; symbol < 32; symbol++) begin : g_of_hist
    assign of_hist[10*symbol +: 10] = build_bank ? of_bank1[symbol] : of_bank0[symbol];
  end

  // Check the block
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      check_bound_size <= 14'd132 + {1'b0, bound_sum[15:3]};
      check_source <= {1'b0, lit_count} + {1'b0, match_sum};
      check_literal_lengths <= literal_sum_over || (literal_sum > lit_count);
      check_words <= 8'd9 + bound_sum[14:7];
    end
  end

  assign has_sequences = seq_count != 10'd0;
  assign malformed = lit_over || seq_over || seq_bad || check_literal_lengths || match_sum_over
                     || (check_source > 14'd4096);
  // Decline on the bound alone
  // A well-formed block that passes the bound never needs more than 244 words.
  // That would take a bound of 3,905 bytes and so matches of 3,908 bytes or
  // more, which leave too few literal and match-length extra bits to reach it.
  assign declined = malformed || (has_sequences && (check_bound_size > {1'b0, match_sum}));

  // Pick the depth from the ratio of the last priced block
  always_comb begin
    depth_index = 3'd0;
    for (int level = 0; level < 4; level++) begin
      if (last_ratio >= depth_thresh[8*level +: 8]) begin
        depth_index = depth_index + 3'd1;
      end
    end
  end

  // Report the block
  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE) begin
      blk_declined <= declined;
      blk_error <= malformed;
      blk_lit_count <= lit_count;
      blk_seq_count <= seq_count;
      blk_last <= block_last;
      blk_seq_words <= has_sequences ? check_words : 8'd1;
      blk_extra_bits <= extra_sum;
      blk_match_sum <= match_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_raw <= 1'b0;
      mf_depth <= '0;
    end else if (state == STATE_DECIDE) begin
      mf_raw <= declined;
      mf_depth <= depth_level[4*depth_index +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_done_q <= 1'b0;
      mf_valid_q <= 1'b0;
      lane_clear_q <= 1'b0;
    end else begin
      blk_done_q <= state == STATE_DECIDE;
      mf_valid_q <= state == STATE_DECIDE;
      lane_clear_q <= (state == STATE_DECIDE) && declined;
    end
  end

  assign blk_done = blk_done_q;
  assign mf_valid = mf_valid_q && rst_n_port;

endmodule
