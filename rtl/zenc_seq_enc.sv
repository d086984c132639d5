// Sequence section encoder

module zenc_seq_enc
  import zenc_tables_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           start,
  input  logic [9:0]     seq_count,
  input  logic [1:0]     ll_mode,
  input  logic [1:0]     ll_table_sel,
  input  logic [5:0]     ll_rle_symbol,
  input  logic [1:0]     of_mode,
  input  logic [1:0]     of_table_sel,
  input  logic [5:0]     of_rle_symbol,
  input  logic [1:0]     ml_mode,
  input  logic [1:0]     ml_table_sel,
  input  logic [5:0]     ml_rle_symbol,
  output logic [1:0]     ll_read_sel,
  input  logic [2:0]     ll_table_log,
  input  logic [36*8-1:0] ll_norm_flat,
  input  logic [36*7-1:0] ll_cumul_flat,
  input  logic [64*7-1:0] ll_state_flat,
  output logic [1:0]     of_read_sel,
  input  logic [2:0]     of_table_log,
  input  logic [32*8-1:0] of_norm_flat,
  input  logic [32*7-1:0] of_cumul_flat,
  input  logic [64*7-1:0] of_state_flat,
  output logic [1:0]     ml_read_sel,
  input  logic [2:0]     ml_table_log,
  input  logic [53*8-1:0] ml_norm_flat,
  input  logic [53*7-1:0] ml_cumul_flat,
  input  logic [64*7-1:0] ml_state_flat,
  input  logic [7:0]     region_base,
  output logic           sb_read,
  output logic [7:0]     sb_addr,
  input  logic [127:0]   sb_rdata,
  output logic           ob_req,
  output logic [7:0]     ob_req_addr,
  output logic [127:0]   ob_req_data,
  input  logic           ob_grant,
  output logic           done,
  output logic [12:0]    section_len
);

  localparam logic [1:0] MODE_RLE = 2'd1;
  localparam logic [1:0] MODE_FSE = 2'd2;

  // Index the tables
  localparam int LL = 0;
  localparam int OF = 1;
  localparam int ML = 2;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DESCRIBE,
    STREAM,
    FINAL
  } phase_t;

  // Map a literal length to its code
  function automatic logic [5:0] ll_code(input logic [15:0] length);
    logic [5:0] code;
    code = 6'd16;
    if (length < 16'd16) begin
      code = length[5:0];
    end else if (length < 16'd64) begin
      code = 6'd16 + 6'(length >= 16'd18) + 6'(length >= 16'd20) + 6'(length >= 16'd22) +
             6'(length >= 16'd24) + 6'(length >= 16'd28) + 6'(length >= 16'd32) +
             6'(length >= 16'd40) + 6'(length >= 16'd48);
    end else begin
      for (int b = 6; b < 16; b++) begin
        if (length[b]) begin
          code = 6'(b + 19);
        end
      end
    end
    return code;
  endfunction

  // Map a match length minus 3 to its code
  function automatic logic [5:0] ml_code(input logic [15:0] base);
    logic [5:0] code;
    code = 6'd32;
    if (base < 16'd32) begin
      code = base[5:0];
    end else if (base < 16'd128) begin
      code = 6'd32 + 6'(base >= 16'd34) + 6'(base >= 16'd36) + 6'(base >= 16'd38) +
             6'(base >= 16'd40) + 6'(base >= 16'd44) + 6'(base >= 16'd48) +
             6'(base >= 16'd56) + 6'(base >= 16'd64) + 6'(base >= 16'd80) + 6'(base >= 16'd96);
    end else begin
      for (int b = 7; b < 16; b++) begin
        if (base[b]) begin
          code = 6'(b + 36);
        end
      end
    end
    return code;
  endfunction

  function automatic logic [4:0] high_bit(input logic [31:0] value);
    logic [4:0] position;
    position = '0;
    for (int b = 1; b < 32; b++) begin
      if (value[b]) begin
        position = 5'(b);
      end
    end
    return position;
  endfunction

  function automatic logic [31:0] low_mask(input logic [4:0] width);
    return (32'd1 << width) - 32'd1;
  endfunction

  phase_t     phase;
  logic       advance;
  logic       stall;
  logic       pipe_clk;
  logic       loop_clk;

  // Latch the block descriptor
  logic [9:0] count;
  logic [1:0] modes [3];
  logic [1:0] sels [3];
  logic [5:0] rle_symbols [3];
  logic [2:0] logs [3];
  logic [7:0] base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sels[LL] <= 2'd2;
      sels[OF] <= 2'd2;
      sels[ML] <= 2'd2;
    end else if (phase == IDLE && start) begin
      sels[LL] <= ll_table_sel;
      sels[OF] <= of_table_sel;
      sels[ML] <= ml_table_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      count <= seq_count;
      modes[LL] <= ll_mode;
      modes[OF] <= of_mode;
      modes[ML] <= ml_mode;
      rle_symbols[LL] <= ll_rle_symbol;
      rle_symbols[OF] <= of_rle_symbol;
      rle_symbols[ML] <= ml_rle_symbol;
      base <= region_base;
    end
  end

  assign ll_read_sel = sels[LL];
  assign of_read_sel = sels[OF];
  assign ml_read_sel = sels[ML];
  assign logs[LL] = (sels[LL] == 2'd3) ? 3'd0 : ll_table_log;
  assign logs[OF] = (sels[OF] == 2'd3) ? 3'd0 : of_table_log;
  assign logs[ML] = (sels[ML] == 2'd3) ? 3'd0 : ml_table_log;

  // Widen the tables to one size
  logic [53*8-1:0] norm_in [3];
  logic [53*7-1:0] cumul_in [3];
  logic [64*7-1:0] state_in [3];

  assign norm_in[LL] = {(17*8)'(0), ll_norm_flat};
  assign norm_in[OF] = {(21*8)'(0), of_norm_flat};
  assign norm_in[ML] = ml_norm_flat;
  assign cumul_in[LL] = {(17*7)'(0), ll_cumul_flat};
  assign cumul_in[OF] = {(21*7)'(0), of_cumul_flat};
  assign cumul_in[ML] = ml_cumul_flat;
  assign state_in[LL] = ll_state_flat;
  assign state_in[OF] = of_state_flat;
  assign state_in[ML] = ml_state_flat;

  // Stall while the word waits
  logic         word_load;
  logic [127:0] word_data;
  logic         word_clk;
  logic [7:0]   word_index;

  assign stall = ob_req && !ob_grant;
  assign advance = !stall;

  // Fetch sequence words backward into a two-word queue
  logic [7:0]   fetch_word;
  logic [8:0]   fetch_left;
  logic         fetch_pending;
  logic [1:0]   queue_count;
  logic         queue_write;
  logic         queue_read;
  logic [127:0] queue_word [2];
  wire [1:0]    queue_clk;
  logic         queue_pop;

  assign sb_read = phase != IDLE && fetch_left != 9'd0 && 3'(queue_count) + 3'(fetch_pending) <= 3'd1;
  assign sb_addr = fetch_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_left <= '0;
      fetch_pending <= 1'b0;
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      fetch_pending <= sb_read;
      queue_count <= queue_count + 2'(fetch_pending) - 2'(queue_pop);
      if (fetch_pending) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      if (phase == IDLE && start) begin
        fetch_left <= (seq_count == 10'd0) ? 9'd0 : 9'(10'(seq_count - 10'd1) >> 1) + 9'd1;
        queue_count <= '0;
        queue_write <= 1'b0;
        queue_read <= 1'b0;
      end else if (sb_read) begin
        fetch_left <= fetch_left - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      fetch_word <= 8'(10'(seq_count - 10'd1) >> 1);
    end else if (sb_read) begin
      fetch_word <= fetch_word - 8'd1;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic         load;
    logic [127:0] word;

    assign load = fetch_pending && 32'(queue_write) == entry;

    zenc_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      word <= sb_rdata;
    end

    assign queue_word[entry] = word;
  end

  // Pick one sequence a cycle, upper half first, then the flush token
  logic [9:0]   pick_left;
  logic         pick_half;
  logic         flush_sent;
  logic         pick_sequence;
  logic         pick_flush;
  logic [127:0] head_word;

  assign head_word = queue_read ? queue_word[1] : queue_word[0];
  assign pick_sequence = phase == STREAM && advance && pick_left != 10'd0 && queue_count != 2'd0;
  assign pick_flush = phase == STREAM && advance && pick_left == 10'd0 && !flush_sent && count != 10'd0;
  assign queue_pop = pick_sequence && !pick_half;

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      pick_left <= seq_count;
      pick_half <= !seq_count[0];
      flush_sent <= 1'b0;
    end else if (pick_sequence) begin
      pick_left <= pick_left - 10'd1;
      pick_half <= !pick_half;
    end else if (pick_flush) begin
      flush_sent <= 1'b1;
    end
  end

  // Hold the pipeline until the grant
  zenc_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance && phase != IDLE),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Advance the stage valid bits
  logic d_valid;
  logic c_valid;
  logic x_valid;
  logic t_valid;
  logic l_valid;
  logic p_valid;
  logic pk_valid;
  logic pk_next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || phase == IDLE) begin
      d_valid <= 1'b0;
      c_valid <= 1'b0;
      x_valid <= 1'b0;
      t_valid <= 1'b0;
      l_valid <= 1'b0;
      p_valid <= 1'b0;
      pk_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= pick_sequence || pick_flush;
      c_valid <= d_valid;
      x_valid <= c_valid;
      t_valid <= x_valid;
      l_valid <= t_valid;
      p_valid <= l_valid;
      pk_valid <= pk_next_valid;
    end
  end

  // Register the picked sequence
  logic        d_first;
  logic        d_flush;
  logic [63:0] d_sequence;

  always_ff @(posedge pipe_clk) begin
    d_first <= pick_left == count;
    d_flush <= pick_flush;
    d_sequence <= pick_half ? head_word[127:64] : head_word[63:0];
  end

  // Derive the codes
  logic        c_first;
  logic        c_flush;
  logic [5:0]  c_code [3];
  logic [15:0] c_literal;
  logic [15:0] c_match;
  logic [30:0] c_offset;
  logic [15:0] d_match;

  assign d_match = d_sequence[31:16] - 16'd3;

  always_ff @(posedge pipe_clk) begin
    c_first <= d_first;
    c_flush <= d_flush;
    c_code[LL] <= ll_code(d_sequence[15:0]);
    c_code[ML] <= ml_code(d_match);
    c_code[OF] <= {1'b0, high_bit(d_sequence[63:32])};
    c_literal <= d_sequence[15:0];
    c_match <= d_match;
    c_offset <= d_sequence[62:32];
  end

  // Look up the norms: the codes while streaming, the described symbol before
  logic [5:0] describe_symbol;
  logic [5:0] lookup_index [3];
  logic [7:0] lookup_norm [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      lookup_index[t] = (phase == STREAM) ? c_code[t] : describe_symbol;
      lookup_norm[t] = norm_in[t][8*lookup_index[t] +: 8];
    end
  end

  // Mask extra bits, fetch table entries
  logic        x_first;
  logic        x_flush;
  logic [4:0]  x_literal_bits;
  logic [4:0]  x_match_bits;
  logic [4:0]  x_offset_bits;
  logic [15:0] x_literal;
  logic [15:0] x_match;
  logic [30:0] x_offset;
  logic [7:0]  x_norm [3];
  logic [6:0]  x_cumul [3];
  logic [4:0]  c_literal_bits;
  logic [4:0]  c_match_bits;

  assign c_literal_bits = ll_extra_bits(c_code[LL]);
  assign c_match_bits = ml_extra_bits(c_code[ML]);

  always_ff @(posedge pipe_clk) begin
    x_first <= c_first;
    x_flush <= c_flush;
    x_literal_bits <= c_literal_bits;
    x_match_bits <= c_match_bits;
    x_offset_bits <= c_code[OF][4:0];
    x_literal <= c_literal & 16'(low_mask(c_literal_bits));
    x_match <= c_match & 16'(low_mask(c_match_bits));
    x_offset <= c_offset & 31'(low_mask(c_code[OF][4:0]));
    for (int t = 0; t < 3; t++) begin
      x_norm[t] <= lookup_norm[t];
      x_cumul[t] <= cumul_in[t][7*c_code[t] +: 7];
    end
  end

  // Derive the transforms a cycle ahead
  logic        t_first;
  logic        t_flush;
  logic [2:0]  t_shift [3];
  logic [2:0]  t_lower_shift [3];
  logic [7:0]  t_least [3];
  logic [5:0]  t_delta [3];
  logic [62:0] t_extra;
  logic [5:0]  t_extra_bits;

  always_ff @(posedge pipe_clk) begin
    t_first <= x_first;
    t_flush <= x_flush;
    for (int t = 0; t < 3; t++) begin
      logic [5:0] norm;
      logic [2:0] below;
      logic [2:0] most;
      norm = x_norm[t][7] ? 6'd1 : x_norm[t][5:0];
      below = 3'(high_bit(32'(norm - 6'd1)));
      most = logs[t] - below;
      t_lower_shift[t] <= most - 3'd1;
      if (x_first) begin
        t_shift[t] <= 3'd7;
        t_least[t] <= '0;
        t_delta[t] <= x_cumul[t][5:0];
      end else begin
        t_shift[t] <= most;
        t_least[t] <= 8'({2'b00, norm} << most);
        t_delta[t] <= x_cumul[t][5:0] - norm;
      end
    end
    t_extra <= 63'(x_literal) | (63'(x_match) << x_literal_bits) |
               (63'(x_offset) << (6'(x_literal_bits) + 6'(x_match_bits)));
    t_extra_bits <= 6'(x_literal_bits) + 6'(x_match_bits) + 6'(x_offset_bits);
  end

  // Step the state loop: form both candidate indices, let the compare pick one for the table read.
  // Take the upper candidate outright on the first step, so an unknown state after reset never selects.
  logic [6:0] state [3];
  logic [6:0] state_next [3];
  logic [2:0] state_bits [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic [5:0] upper;
      logic [5:0] lower;
      logic [5:0] upper_index;
      logic [5:0] lower_index;
      logic [5:0] state_index;
      logic       take_upper;
      upper = 6'(state[t] >> t_shift[t]);
      lower = 6'(state[t] >> t_lower_shift[t]);
      upper_index = upper + t_delta[t];
      lower_index = lower + t_delta[t];
      take_upper = t_first || {1'b0, state[t]} >= t_least[t];
      state_index = take_upper ? upper_index : lower_index;
      state_next[t] = state_in[t][7*state_index +: 7];
      state_bits[t] = take_upper ? t_shift[t] : t_lower_shift[t];
    end
  end

  zenc_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (advance && t_valid && !t_flush),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    for (int t = 0; t < 3; t++) begin
      state[t] <= state_next[t];
    end
  end

  // Capture the state bits
  logic        l_flush;
  logic [6:0]  l_value [3];
  logic [2:0]  l_bits [3];
  logic [62:0] l_extra;
  logic [5:0]  l_extra_bits;

  always_ff @(posedge pipe_clk) begin
    l_flush <= t_flush;
    l_extra <= t_extra;
    l_extra_bits <= t_extra_bits;
    for (int t = 0; t < 3; t++) begin
      l_value[t] <= state[t];
      if (sels[t] == 2'd3 || (t_first && !t_flush)) begin
        l_bits[t] <= '0;
      end else if (t_flush) begin
        l_bits[t] <= logs[t];
      end else begin
        l_bits[t] <= state_bits[t];
      end
    end
  end

  // Order the state fields: OF, ML, LL for a sequence, but ML, OF, LL at the flush
  logic        p_flush;
  logic [17:0] p_states;
  logic [4:0]  p_state_bits;
  logic [62:0] p_extra;
  logic [6:0]  p_extra_bits;

  always_ff @(posedge pipe_clk) begin
    logic [5:0] first_value;
    logic [5:0] second_value;
    logic [5:0] third_value;
    logic [2:0] first_bits;
    logic [2:0] second_bits;
    first_bits = l_flush ? l_bits[ML] : l_bits[OF];
    second_bits = l_flush ? l_bits[OF] : l_bits[ML];
    first_value = (l_flush ? l_value[ML][5:0] : l_value[OF][5:0]) & 6'(low_mask(5'(first_bits)));
    second_value = (l_flush ? l_value[OF][5:0] : l_value[ML][5:0]) & 6'(low_mask(5'(second_bits)));
    third_value = l_value[LL][5:0] & 6'(low_mask(5'(l_bits[LL])));
    p_flush <= l_flush;
    p_states <= 18'(first_value) | (18'(second_value) << first_bits) |
                (18'(third_value) << (5'(first_bits) + 5'(second_bits)));
    p_state_bits <= 5'(first_bits) + 5'(second_bits) + 5'(l_bits[LL]);
    p_extra <= l_flush ? 63'd1 : l_extra;
    p_extra_bits <= l_flush ? 7'd1 : 7'(l_extra_bits);
  end

  // Describe the tables in order LL, OF, ML
  logic [1:0]      describe_kind;
  logic            describe_busy;
  logic            describe_start;
  logic            describe_next;
  logic            describe_byte;
  logic [7:0]      describe_count;
  logic            chunk_valid;
  logic            chunk_ready;
  logic [15:0]     chunk_data;
  logic [4:0]      chunk_bits;
  logic            describe_done;
  logic [1:0]      kind_mode;

  assign kind_mode = modes[describe_kind];
  assign describe_start = phase == DESCRIBE && !describe_busy && kind_mode == MODE_FSE;
  assign describe_byte = phase == DESCRIBE && !describe_busy && kind_mode == MODE_RLE && advance;
  assign describe_next = phase == DESCRIBE &&
                         (describe_busy ? describe_done : (kind_mode != MODE_FSE && (kind_mode != MODE_RLE || advance)));
  assign chunk_ready = describe_busy && advance;

  // Pass six bits of each count, since only FSE-mode tables are described and they never hold -1
  assign describe_count = {2'b00, lookup_norm[describe_kind][5:0]};

  zenc_fse_ncount #(.NSYM(53)) u_ncount (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (describe_start),
    .count_symbol (describe_symbol),
    .count_value  (describe_count),
    .chunk_valid  (chunk_valid),
    .chunk_ready  (chunk_ready),
    .chunk_data   (chunk_data),
    .chunk_bits   (chunk_bits),
    .done         (describe_done)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      describe_busy <= 1'b0;
      describe_kind <= '0;
    end else if (phase == HEADER) begin
      describe_busy <= 1'b0;
      describe_kind <= '0;
    end else if (describe_start) begin
      describe_busy <= 1'b1;
    end else if (describe_next) begin
      describe_busy <= 1'b0;
      describe_kind <= describe_kind + 2'd1;
    end
  end

  // Select the packer input
  logic [80:0] pk_data;
  logic [6:0]  pk_bits;
  logic        pk_last;
  logic [80:0] header_data;
  logic [6:0]  header_bits;
  logic [7:0]  modes_byte;

  assign modes_byte = {modes[LL], modes[OF], modes[ML], 2'b00};

  always_comb begin
    header_data = '0;
    if (count == 10'd0) begin
      header_bits = 7'd8;
    end else if (count < 10'd128) begin
      header_data[15:0] = {modes_byte, count[7:0]};
      header_bits = 7'd16;
    end else begin
      header_data[23:0] = {modes_byte, count[7:0], 6'b100000, count[9:8]};
      header_bits = 7'd24;
    end
  end

  always_comb begin
    case (phase)
      HEADER: pk_next_valid = 1'b1;
      DESCRIBE: pk_next_valid = describe_byte || (chunk_valid && chunk_ready);
      STREAM: pk_next_valid = p_valid;
      default: pk_next_valid = 1'b0;
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    pk_last <= 1'b0;
    if (phase == HEADER) begin
      pk_data <= header_data;
      pk_bits <= header_bits;
      pk_last <= count == 10'd0;
    end else if (phase == DESCRIBE) begin
      pk_data <= describe_busy ? 81'(chunk_data) : 81'(rle_symbols[describe_kind]);
      pk_bits <= describe_busy ? 7'(chunk_bits) : 7'd8;
    end else begin
      pk_data <= 81'(p_states) | (81'(p_extra) << p_state_bits);
      pk_bits <= 7'(p_state_bits) + p_extra_bits;
      pk_last <= p_flush;
    end
  end

  // Pack little-endian into 128-bit words
  logic [127:0] pack;
  logic [6:0]   pack_fill;
  logic [15:0]  total_bits;
  logic [208:0] pack_wide;
  logic [7:0]   pack_sum;
  logic [7:0]   pack_end;
  logic         pack_take;
  logic         last_taken;

  assign pack_take = advance && pk_valid;
  assign pack_wide = 209'(pack) | (209'(pk_data) << pack_fill);
  assign pack_sum = 8'(pack_fill) + 8'(pk_bits);
  assign pack_end = pk_last ? ((pack_sum + 8'd7) & 8'hF8) : pack_sum;
  assign last_taken = pack_take && pk_last;

  always_ff @(posedge pipe_clk) begin
    if (pack_take) begin
      pack <= pack_end[7] ? 128'(pack_wide[208:128]) : pack_wide[127:0];
    end else if (phase == HEADER || phase == FINAL) begin
      pack <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (phase == IDLE && start)) begin
      pack_fill <= '0;
      total_bits <= '0;
    end else if (pack_take) begin
      pack_fill <= pack_end[6:0];
      total_bits <= total_bits + 16'(pack_end) - 16'(pack_fill);
    end else if (phase == FINAL && advance) begin
      pack_fill <= '0;
    end
  end

  // Write full words, then the partial last one
  assign word_load = (pack_take && pack_end[7]) || (phase == FINAL && advance && pack_fill != 7'd0);
  assign word_data = (phase == FINAL) ? pack : pack_wide[127:0];

  zenc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ob_req_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_req <= 1'b0;
      word_index <= '0;
    end else begin
      if (word_load) begin
        ob_req <= 1'b1;
        word_index <= word_index + 8'd1;
      end else if (ob_grant) begin
        ob_req <= 1'b0;
      end
      if (phase == IDLE && start) begin
        word_index <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      ob_req_addr <= base + word_index;
    end
  end

  // Step through the section
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      section_len <= '0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= HEADER;
          end
        end
        HEADER: begin
          if (advance && count == 10'd0) begin
            phase <= STREAM;
          end else if (advance) begin
            phase <= DESCRIBE;
          end
        end
        DESCRIBE: begin
          if (describe_next && describe_kind == 2'd2) begin
            phase <= STREAM;
          end
        end
        STREAM: begin
          if (last_taken) begin
            phase <= FINAL;
          end
        end
        default: begin
          if (pack_fill == 7'd0 && !ob_req) begin
            phase <= IDLE;
            done <= 1'b1;
            section_len <= total_bits[15:3];
          end
        end
      endcase
    end
  end

endmodule
