// Huffman table builder

module zenc_huf_build (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Build
  input  logic         start,
  input  logic [12:0]  lit_count,
  output logic         done,
  output logic         dump_valid,
  output logic [5:0]   dump_addr,
  input  logic [255:0] dump_data,

  // Build results
  output logic [8:0]   present_count,
  output logic [7:0]   rle_byte,
  output logic         new_valid,
  output logic [16:0]  new_bits,
  output logic [7:0]   desc_len,
  output logic         repeat_ok,
  output logic [16:0]  repeat_bits,

  // Previous lengths
  input  logic         commit_new,
  input  logic         prev_clear,

  // Load
  input  logic         load_start,
  input  logic         build_release,
  output logic         load_done,
  output logic         code_write,
  output logic [7:0]   code_addr,
  output logic [31:0]  code_wdata,
  output logic         ob_req,
  output logic [7:0]   ob_req_addr,
  output logic [127:0] ob_req_data,
  input  logic         ob_grant
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FILL,
    SHAPE,
    DESCRIBE,
    HOLD,
    LOAD
  } phase_t;

  typedef enum logic [3:0] {
    TABLE_WAIT,
    HEADER_START,
    HEADER,
    STREAM,
    FLUSH,
    FLUSH_PAD,
    LAST_HALF,
    LAST_PAIR,
    LAST_WORD,
    DIRECT,
    LENGTH,
    FINISH
  } step_t;

  // State operations of the weight stream
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_INIT = 2'd1;
  localparam logic [1:0] OP_ENCODE = 2'd2;

  phase_t phase;
  step_t  step;

  // Largest k with (weight >> k) >= total, as a one-hot share 2^k of the 2^11 code space
  function automatic logic [10:0] share_of(input logic [22:0] weight, input logic [12:0] total);
    logic [10:0] reach;
    reach[0] = 1'b1;
    for (int k = 1; k < 11; k++) begin
      reach[k] = (weight >> k) >= {10'd0, total};
    end
    share_of = reach & ~(reach >> 1);
  endfunction

  // Build-wide registers
  logic [12:0] total;
  logic        repeat_valid;
  logic        previous_valid;
  logic [11:0] kraft;
  logic [7:0]  last_symbol;
  logic [10:0] slack;
  logic [7:0]  weight_total;
  logic        fse_path;
  logic        direct_path;

  assign weight_total = last_symbol;

  // Histogram read
  logic              read_pending;
  logic [6:0]        read_addr;
  logic              hold_valid;
  logic              count_valid;
  logic              hold_clk;
  logic [15:0][12:0] dump_hold;
  logic [3:0][12:0]  lane_sum;

  assign dump_valid = phase == READ && !read_addr[6];
  assign dump_addr = read_addr[5:0];

  zenc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // Keep 13 bits of each bin, since a block has at most 4,096 literals
  always_ff @(posedge hold_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bin = 0; bin < 4; bin++) begin
        dump_hold[4 * lane + bin] <= dump_data[64 * lane + 16 * bin +: 13];
      end
    end
  end

  // Add the four lanes of each bin
  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      lane_sum[bin] = dump_hold[bin] + dump_hold[4 + bin] + dump_hold[8 + bin] + dump_hold[12 + bin];
    end
  end

  // Count array: shifted in four a cycle, walked four at a time, then reused for the description bytes
  logic [8:0]         fill_index;
  logic               fill_issue;
  logic               group_shift;
  logic               desc_push;
  logic [31:0]        desc_word;
  logic               ob_shift;
  logic               count_shift;
  logic [3:0][12:0]   count_tail;
  logic [255:0][12:0] count_array;
  logic [255:0][12:0] count_store;
  logic [255:0][12:0] count_next;

  assign fill_issue = phase == FILL && !fill_index[8];
  assign group_shift = fill_issue && fill_index[1:0] == 2'd3;
  assign count_shift = hold_valid || group_shift || desc_push || ob_shift;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      count_tail[entry] = (phase == READ) ? lane_sum[entry] : {5'd0, desc_word[8 * entry +: 8]};
    end
  end

  // Invert the whole array on every shift, so odd groups of four hold inverted counts: the
  // QN-output flops of the library then chain with no inverter between stages
  assign count_next = ~{count_tail, count_store[255:4]};

  for (genvar entry = 0; entry < 256; entry++) begin : g_polarity
    if ((entry / 4) % 2 == 1) begin : g_odd
      assign count_array[entry] = ~count_store[entry];
    end else begin : g_even
      assign count_array[entry] = count_store[entry];
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_count
    logic              gated_clk;
    logic [31:0][12:0] segment;

    zenc_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_shift),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      segment <= count_next[32 * g +: 32];
    end

    assign count_store[32 * g +: 32] = segment;
  end

  // Previous lengths, rotated with the count array and copied from the new lengths
  logic [255:0][3:0] previous_array;
  logic [255:0][3:0] previous_rotate;
  logic [255:0][3:0] length_array;

  assign previous_rotate = {previous_array[3:0], previous_array[255:4]};

  // Copy a cycle after the commit, from a flop per segment
  for (genvar g = 0; g < 4; g++) begin : g_previous
    logic             gated_clk;
    logic             copy;
    logic [63:0][3:0] segment;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= commit_new;
      end
    end

    zenc_clock_gate u_gate (
      .clk       (clk),
      .enable    (copy || group_shift),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      segment <= copy ? length_array[64 * g +: 64] : previous_rotate[64 * g +: 64];
    end

    assign previous_array[64 * g +: 64] = segment;
  end

  // Pick stage: the walked symbol's count and previous length
  logic        pick_valid;
  logic [12:0] pick_count;
  logic [3:0]  pick_previous;
  logic [7:0]  pick_symbol;

  always_ff @(posedge clk) begin
    pick_count <= count_array[fill_index[1:0]];
    pick_previous <= repeat_valid ? previous_array[fill_index[1:0]] : 4'd0;
    pick_symbol <= fill_index[7:0];
  end

  // Scale stage: 7 x count, the reserved share in units of 256
  logic             scaled_valid;
  logic [3:0][15:0] scaled_value;
  logic [3:0]       scaled_present;
  logic [3:0][12:0] scaled_input;
  logic [12:0]      scaled_count;
  logic [3:0]       scaled_previous;
  logic [7:0]       scaled_symbol;

  always_comb begin
    scaled_input[0] = (phase == FILL) ? pick_count : count_array[252];
    for (int lane = 1; lane < 4; lane++) begin
      scaled_input[lane] = count_array[252 + lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      scaled_value[lane] <= ({3'd0, scaled_input[lane]} << 3) - {3'd0, scaled_input[lane]};
      scaled_present[lane] <= scaled_input[lane] != 13'd0;
    end
    scaled_count <= pick_count;
    scaled_previous <= pick_previous;
    scaled_symbol <= pick_symbol;
  end

  // Weight stage: total + 1792 x count
  logic             weight_valid;
  logic [3:0][22:0] weight_value;
  logic [3:0]       weight_present;
  logic [12:0]      weight_count;
  logic [3:0]       weight_previous;
  logic [7:0]       weight_symbol;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      weight_value[lane] <= {15'(scaled_value[lane] + {11'd0, total[12:8]}), total[7:0]};
    end
    weight_present <= scaled_present;
    weight_count <= scaled_count;
    weight_previous <= scaled_previous;
    weight_symbol <= scaled_symbol;
  end

  // Share stage
  logic             share_valid;
  logic [3:0][10:0] share_value;
  logic [3:0]       share_present;
  logic [12:0]      share_count;
  logic [3:0]       share_previous;
  logic [7:0]       share_symbol;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      share_value[lane] <= weight_present[lane] ? share_of(weight_value[lane], total) : 11'd0;
    end
    share_present <= weight_present;
    share_count <= weight_count;
    share_previous <= weight_previous;
    share_symbol <= weight_symbol;
  end

  // Sum the Kraft shares, count present symbols and find the last one
  logic [5:0]  share_group;
  logic [11:0] share_total;
  logic [2:0]  share_found;
  logic [1:0]  share_top;

  assign share_total = {1'b0, share_value[0]} + {1'b0, share_value[1]} + {1'b0, share_value[2]} + {1'b0, share_value[3]};
  assign share_found = 3'(share_present[0]) + 3'(share_present[1]) + 3'(share_present[2]) + 3'(share_present[3]);
  assign share_top = share_present[3] ? 2'd3 : share_present[2] ? 2'd2 : share_present[1] ? 2'd1 : 2'd0;

  // Add the group's shares into the Kraft sum a cycle later
  logic        kraft_valid;
  logic [11:0] kraft_part;

  always_ff @(posedge clk) begin
    kraft_part <= share_total;
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      kraft <= '0;
    end else if (phase == READ && kraft_valid) begin
      kraft <= kraft + kraft_part;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      share_group <= '0;
      last_symbol <= '0;
    end else if (phase == READ && share_valid) begin
      share_group <= share_group + 6'd1;
      if (share_present != 4'd0) begin
        last_symbol <= {share_group, share_top};
      end
    end
  end

  // Fill the Kraft slack, one symbol a cycle in symbol order
  logic        fill_step;
  logic [10:0] fill_reach;
  logic [10:0] fill_top;
  logic [3:0]  fill_length;
  logic [3:0]  new_length;

  assign fill_step = phase == FILL && share_valid;
  assign fill_reach = slack + share_value[0];

  always_comb begin
    fill_top = '0;
    fill_length = '0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (fill_reach[bit_index]) begin
        fill_top = 11'd1 << bit_index;
        fill_length = 4'(11 - bit_index);
      end
    end
  end

  assign new_length = share_present[0] ? fill_length : 4'd0;

  always_ff @(posedge clk) begin
    if (phase == READ) begin
      slack <= 11'(12'd2048 - kraft);
    end else if (fill_step && share_present[0]) begin
      slack <= fill_reach & ~fill_top;
    end
  end

  // Length array: filled at the tail, then walked downward two a cycle
  logic              length_reverse;
  logic [255:0][3:0] length_forward;
  logic [255:0][3:0] length_backward;

  assign length_forward = {new_length, length_array[255:1]};
  assign length_backward = {length_array[253:0], length_array[255:254]};

  // Select the shift direction from a flop per segment, since each select drives 256 muxes
  for (genvar g = 0; g < 4; g++) begin : g_length
    logic             gated_clk;
    logic             filling;
    logic [63:0][3:0] segment;

    always_ff @(posedge clk) begin
      filling <= phase == FILL;
    end

    zenc_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_step || length_reverse),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      segment <= filling ? length_forward[64 * g +: 64] : length_backward[64 * g +: 64];
    end

    assign length_array[64 * g +: 64] = segment;
  end

  // Step stage
  logic        step_valid;
  logic [12:0] step_count;
  logic [3:0]  step_previous;
  logic        step_present;
  logic [7:0]  step_symbol;
  logic [3:0]  step_length;

  always_ff @(posedge clk) begin
    step_count <= share_count;
    step_previous <= share_previous;
    step_present <= share_present[0];
    step_symbol <= share_symbol;
    step_length <= new_length;
  end

  // Gather the length histogram, the longest length and the last symbol's length
  logic [11:1][7:0] length_count;
  logic [3:0]       last_length;
  logic [3:0]       max_length;
  logic             repeat_miss;

  always_ff @(posedge clk) begin
    if (phase == READ) begin
      length_count <= '0;
      last_length <= '0;
      max_length <= '0;
      repeat_miss <= 1'b0;
    end else if (step_valid && step_present) begin
      if (step_symbol == last_symbol) begin
        last_length <= step_length;
      end else begin
        for (int length = 1; length < 12; length++) begin
          if (step_length == 4'(length)) begin
            length_count[length] <= length_count[length] + 8'd1;
          end
        end
      end
      if (step_length > max_length) begin
        max_length <= step_length;
      end
      if (step_previous == 4'd0) begin
        repeat_miss <= 1'b1;
      end
    end
  end

  // Price the new and previous lengths, two length bits at a time
  logic        price_valid;
  logic [14:0] new_price_low;
  logic [14:0] new_price_high;
  logic [14:0] repeat_price_low;
  logic [14:0] repeat_price_high;
  logic        product_valid;
  logic [16:0] new_product;
  logic [16:0] repeat_product;

  always_ff @(posedge clk) begin
    new_price_low <= 15'(step_count * step_length[1:0]);
    new_price_high <= 15'(step_count * step_length[3:2]);
    repeat_price_low <= 15'(step_count * step_previous[1:0]);
    repeat_price_high <= 15'(step_count * step_previous[3:2]);
    new_product <= {2'b00, new_price_low} + {new_price_high, 2'b00};
    repeat_product <= {2'b00, repeat_price_low} + {repeat_price_high, 2'b00};
  end

  // Accumulate in two halves, the upper half a cycle behind with the carry
  logic       sum_valid;
  logic [8:0] new_low;
  logic       new_carry;
  logic [7:0] new_upper;
  logic [7:0] new_high;
  logic [8:0] repeat_low;
  logic       repeat_carry;
  logic [7:0] repeat_upper;
  logic [7:0] repeat_high;

  always_ff @(posedge clk) begin
    if (!rst_n || (phase == IDLE && start)) begin
      new_low <= '0;
      new_carry <= 1'b0;
      new_high <= '0;
      repeat_low <= '0;
      repeat_carry <= 1'b0;
      repeat_high <= '0;
    end else begin
      if (product_valid) begin
        {new_carry, new_low} <= {1'b0, new_low} + {1'b0, new_product[8:0]};
        {repeat_carry, repeat_low} <= {1'b0, repeat_low} + {1'b0, repeat_product[8:0]};
      end
      if (sum_valid) begin
        new_high <= new_high + new_upper + {7'd0, new_carry};
        repeat_high <= repeat_high + repeat_upper + {7'd0, repeat_carry};
      end
    end
  end

  always_ff @(posedge clk) begin
    new_upper <= new_product[16:9];
    repeat_upper <= repeat_product[16:9];
  end

  assign new_bits = {new_high, new_low};
  assign repeat_bits = {repeat_high, repeat_low};

  // Weight histogram: length counts reversed, then shifted down until the longest length is weight 1
  logic [11:0][7:0] weight_bins;
  logic [3:0]       shape_shift;
  logic             shape_first;
  logic             shape_ready;
  logic [3:0]       distinct_count;
  logic             fse_choice;

  assign shape_ready = phase == SHAPE && !shape_first && shape_shift == 4'd0;
  assign fse_choice = weight_total >= 8'd3 && distinct_count >= 4'd2;

  always_comb begin
    distinct_count = '0;
    for (int bin = 0; bin < 12; bin++) begin
      distinct_count = distinct_count + 4'(weight_bins[bin] != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SHAPE && shape_first) begin
      weight_bins[0] <= last_symbol + 8'd1 - present_count[7:0];
      for (int bin = 1; bin < 12; bin++) begin
        weight_bins[bin] <= length_count[12 - bin];
      end
      shape_shift <= 4'd11 - max_length;
    end else if (phase == SHAPE && shape_shift != 4'd0) begin
      weight_bins[11:1] <= {8'd0, weight_bins[11:2]};
      shape_shift <= shape_shift - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fse_path <= 1'b0;
      direct_path <= 1'b0;
    end else if (shape_ready) begin
      fse_path <= fse_choice;
      direct_path <= !fse_choice && weight_total <= 8'd128;
    end
  end

  // Weight table
  logic             table_start;
  logic             table_done;
  logic [2:0]       table_log;
  logic [12*8-1:0]  table_norm;
  logic [12*7-1:0]  table_cumul;
  logic [64*7-1:0]  table_state;
  logic [12*10-1:0] table_counts;

  always_comb begin
    for (int bin = 0; bin < 12; bin++) begin
      table_counts[10 * bin +: 10] = {2'b00, weight_bins[bin]};
    end
  end

  zenc_fse_build #(
    .KIND (3)
  ) u_weight_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (table_start),
    .counts        (table_counts),
    .total         ({2'b00, weight_total}),
    .fse_enable    (1'b1),
    .repeat_enable (1'b0),
    .prev_clear    (1'b0),
    .done          (table_done),
    .mode          (),
    .cost16        (),
    .table_sel     (),
    .rle_symbol    (),
    .read_sel      (2'd0),
    .table_log     (table_log),
    .norm_flat     (table_norm),
    .cumul_flat    (table_cumul),
    .state_flat    (table_state)
  );

  // Table description, padded to a byte by the writer
  logic        header_start;
  logic        header_valid;
  logic [15:0] header_data;
  logic [4:0]  header_bits;
  logic        header_done;
  logic [5:0]  header_symbol;

  zenc_fse_ncount #(
    .NSYM (12)
  ) u_weight_header (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (header_start),
    .count_symbol (header_symbol),
    .count_value  (table_norm[8*header_symbol +: 8]),
    .chunk_valid  (header_valid),
    .chunk_ready  (1'b1),
    .chunk_data   (header_data),
    .chunk_bits   (header_bits),
    .done         (header_done)
  );

  // Walk the length pairs downward: first to the pair of the last weight, then through the stream
  logic [6:0] pair;
  logic [6:0] first_pair;
  logic       rotate_issue;
  logic       stream_issue;
  logic       stream_issued;

  assign first_pair = 7'((weight_total - 8'd1) >> 1);
  assign rotate_issue = phase == DESCRIBE && pair > first_pair && !stream_issued;
  assign stream_issue = phase == DESCRIBE && step == STREAM && pair <= first_pair && !stream_issued;

  // Walk the lengths again for the load, one symbol a cycle from the top
  logic [8:0] load_index;
  logic       load_issue;

  assign load_issue = phase == LOAD && !load_index[8];
  assign length_reverse = rotate_issue || stream_issue || (load_issue && load_index[0]);

  // Weights of the head pair, odd symbol first
  logic [3:0] odd_length;
  logic [3:0] even_length;
  logic [7:0] odd_symbol;
  logic [7:0] even_symbol;
  logic [3:0] odd_weight;
  logic [3:0] even_weight;
  logic [1:0] odd_op;
  logic [1:0] even_op;

  assign odd_length = length_array[255];
  assign even_length = length_array[254];
  assign odd_symbol = {pair, 1'b1};
  assign even_symbol = {pair, 1'b0};
  assign odd_weight = (odd_length == 4'd0 || odd_symbol >= weight_total) ? 4'd0 : max_length + 4'd1 - odd_length;
  assign even_weight = (even_length == 4'd0) ? 4'd0 : max_length + 4'd1 - even_length;

  // Classify each weight: the highest of its parity starts its state, the rest are encoded
  always_comb begin
    odd_op = OP_NONE;
    even_op = OP_NONE;
    if (fse_path) begin
      if (odd_symbol < weight_total) begin
        odd_op = ({1'b0, odd_symbol} + 9'd2 >= {1'b0, weight_total}) ? OP_INIT : OP_ENCODE;
      end
      even_op = ({1'b0, even_symbol} + 9'd2 >= {1'b0, weight_total}) ? OP_INIT : OP_ENCODE;
    end
  end

  // Stream stage 1
  logic       w1_valid;
  logic [3:0] w1_odd_weight;
  logic [3:0] w1_even_weight;
  logic [1:0] w1_odd_op;
  logic [1:0] w1_even_op;
  logic       w1_bottom;

  always_ff @(posedge clk) begin
    w1_odd_weight <= odd_weight;
    w1_even_weight <= even_weight;
    w1_odd_op <= odd_op;
    w1_even_op <= even_op;
    w1_bottom <= pair == 7'd0;
  end

  // Keep the first two weights for the direct form
  logic [3:0] first_weight;
  logic [3:0] second_weight;

  always_ff @(posedge clk) begin
    if (w1_valid && w1_bottom) begin
      first_weight <= w1_even_weight;
      second_weight <= w1_odd_weight;
    end
  end

  // Read the state table at shifted + delta: the low three index bits pick a column in all eight
  // rows while the row index, with the carry, is still being added, and the row is picked last
  function automatic logic [5:0] table_next(input logic [5:0] shifted, input logic [5:0] delta, input logic [64*7-1:0] positions);
    logic [3:0]      lower;
    logic [2:0]      upper;
    logic [7:0][5:0] column;
    lower = {1'b0, shifted[2:0]} + {1'b0, delta[2:0]};
    upper = shifted[5:3] + delta[5:3] + {2'b00, lower[3]};
    for (int row = 0; row < 8; row++) begin
      column[row] = positions[7 * (8 * row + 32'(lower[2:0])) +: 6];
    end
    table_next = column[upper];
  endfunction

  // Stream lanes: lane 0 runs the odd weights (second state), lane 1 the even weights (first state)
  logic            w2_valid;
  logic [1:0][3:0] w1_weight;
  logic [1:0][1:0] w1_op;
  logic [1:0][5:0] state;
  logic [1:0][2:0] emit_bits;
  logic [1:0][5:0] emit_value;

  assign w1_weight = {w1_even_weight, w1_odd_weight};
  assign w1_op = {w1_even_op, w1_odd_op};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0] weight;
    logic [6:0] norm;
    logic [5:0] cumul;
    logic [6:0] norm_less;
    logic [2:0] bits;
    logic [6:0] least;
    logic [1:0] op_q;
    logic       init_q;
    logic [2:0] bits_q;
    logic [2:0] bits_less_q;
    logic [6:0] full_select_q;
    logic [6:0] less_select_q;
    logic [6:0] least_q;
    logic [5:0] delta_q;
    logic [5:0] state_q;
    logic       state_below;
    logic [5:0] shifted_full;
    logic [5:0] shifted_less;
    logic [5:0] next_full;
    logic [5:0] next_less;
    logic [5:0] state_next;

    assign weight = w1_weight[lane];

    // Look up the symbol transform one cycle ahead of the state loop
    always_comb begin
      norm = '0;
      cumul = '0;
      for (int symbol = 0; symbol < 12; symbol++) begin
        if (weight == 4'(symbol)) begin
          norm = table_norm[8 * symbol +: 7];
          cumul = table_cumul[7 * symbol +: 6];
        end
      end
      norm_less = norm - 7'd1;
      bits = table_log;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (norm_less[bit_index]) begin
          bits = table_log - 3'(bit_index);
        end
      end
      least = 7'(({1'b0, norm} << bits) - 8'd64);
    end

    always_ff @(posedge clk) begin
      op_q <= w1_op[lane];
      init_q <= w1_op[lane] == OP_INIT;
      bits_q <= bits;
      bits_less_q <= bits - 3'd1;
      for (int shift = 0; shift < 7; shift++) begin
        full_select_q[shift] <= w1_op[lane] != OP_INIT && bits == 3'(shift);
        less_select_q[shift] <= bits == 3'(shift + 1);
      end
      least_q <= least;
      delta_q <= (w1_op[lane] == OP_INIT) ? cumul : cumul - norm[5:0];
    end

    // Select the shifted state; a start uses no state, so its index is the first state index alone.
    // States are 64 + position, so only the position is kept and read.
    always_comb begin
      shifted_full = '0;
      shifted_less = '0;
      for (int shift = 0; shift < 7; shift++) begin
        shifted_full = shifted_full | (full_select_q[shift] ? 6'({1'b1, state_q} >> shift) : 6'd0);
        shifted_less = shifted_less | (less_select_q[shift] ? 6'({1'b1, state_q} >> shift) : 6'd0);
      end
    end

    // Close the state loop: both candidate next states in parallel, the compare picks one
    assign next_full = table_next(shifted_full, delta_q, table_state);
    assign next_less = table_next(shifted_less, delta_q, table_state);
    assign state_below = {1'b0, state_q} < least_q;
    assign state_next = (state_below && !init_q) ? next_less : next_full;
    assign emit_bits[lane] = (op_q != OP_ENCODE) ? 3'd0 : state_below ? bits_less_q : bits_q;
    assign emit_value[lane] = state_q & ~(6'h3F << emit_bits[lane]);
    assign state[lane] = state_q;

    always_ff @(posedge clk) begin
      if (w2_valid && op_q != OP_NONE) begin
        state_q <= state_next;
      end
    end
  end

  // Stream stage 3: odd state's bits first
  logic        w3_valid;
  logic [11:0] w3_data;
  logic [3:0]  w3_bits;

  always_ff @(posedge clk) begin
    w3_data <= {6'd0, emit_value[0]} | ({6'd0, emit_value[1]} << emit_bits[0]);
    w3_bits <= {1'b0, emit_bits[0]} + {1'b0, emit_bits[1]};
  end

  // Final states, odd then even, and the end mark
  logic [12:0] flush_data;
  logic [4:0]  flush_bits;
  logic [5:0]  flush_mask;

  assign flush_mask = ~(6'h3F << table_log);
  assign flush_data = {7'd0, state[0] & flush_mask} | ({7'd0, state[1] & flush_mask} << table_log) | (13'd1 << {table_log, 1'b0});
  assign flush_bits = {1'b0, table_log, 1'b1};

  // Bit packer input
  logic        pack_valid;
  logic [15:0] pack_data;
  logic [4:0]  pack_bits;
  logic        pack_pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_pad <= 1'b0;
    end else begin
      pack_valid <= (step == HEADER && header_valid) || (w3_valid && fse_path) || step == FLUSH;
      pack_pad <= step == FLUSH_PAD;
    end
  end

  always_ff @(posedge clk) begin
    if (step == HEADER) begin
      pack_data <= header_data;
      pack_bits <= header_bits;
    end else if (step == FLUSH) begin
      pack_data <= {3'd0, flush_data};
      pack_bits <= flush_bits;
    end else begin
      pack_data <= {4'd0, w3_data};
      pack_bits <= {1'b0, w3_bits};
    end
  end

  // Pack little-endian bits into halfwords; byte 0 is kept for the length
  logic [31:0] pack_acc;
  logic [4:0]  pack_count;
  logic [6:0]  pack_ptr;
  logic [31:0] pack_merged;
  logic [5:0]  pack_sum;
  logic [5:0]  pack_total;
  logic        pack_write;

  assign pack_merged = pack_acc | (pack_valid ? {16'd0, pack_data} << pack_count : 32'd0);
  assign pack_sum = {1'b0, pack_count} + (pack_valid ? {1'b0, pack_bits} : 6'd0);
  assign pack_total = pack_pad ? (pack_sum + 6'd7) & 6'h38 : pack_sum;
  assign pack_write = pack_total[4] || pack_total[5];

  always_ff @(posedge clk) begin
    if (phase == SHAPE) begin
      pack_acc <= '0;
      pack_count <= 5'd8;
      pack_ptr <= '0;
    end else if (pack_write) begin
      pack_acc <= pack_merged >> 16;
      pack_count <= 5'(pack_total - 6'd16);
      pack_ptr <= pack_ptr + 7'd1;
    end else begin
      pack_acc <= pack_merged;
      pack_count <= pack_total[4:0];
    end
  end

  // Register each packed halfword, then pair them into description words, 128 bytes at most
  logic        final_half;
  logic        half_valid;
  logic [15:0] half_data;
  logic        half_pending;
  logic [15:0] half_low;

  assign final_half = step == LAST_HALF && !pack_valid && !pack_pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= phase == DESCRIBE && (pack_write || (final_half && pack_count != 5'd0)) && !pack_ptr[6];
    end
  end

  always_ff @(posedge clk) begin
    half_data <= pack_write ? pack_merged[15:0] : pack_acc[15:0];
  end

  always_ff @(posedge clk) begin
    if (phase == SHAPE) begin
      half_pending <= 1'b0;
    end else if (half_valid) begin
      half_pending <= !half_pending;
      half_low <= half_data;
    end else if (step == LAST_WORD) begin
      half_pending <= 1'b0;
    end
  end

  // Direct form: byte i >= 1 is the first weight over the second, or over 0 past the last weight
  logic [7:0]      desc_bytes;
  logic [4:0]      direct_index;
  logic [31:0]     direct_word;
  logic [3:0][7:0] direct_byte;

  assign desc_bytes = fse_path ? {pack_ptr, 1'b0} + 8'(pack_count != 5'd0) : 8'(first_pair) + 8'd2;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      logic [7:0] index;
      index = {1'b0, direct_index, 2'(entry)};
      direct_byte[entry] = '0;
      if (index != 8'd0 && index < desc_bytes) begin
        direct_byte[entry] = {first_weight, ({index, 1'b0} - 9'd1 < {1'b0, weight_total}) ? second_weight : 4'd0};
      end
    end
  end

  assign direct_word = direct_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_push <= 1'b0;
    end else begin
      desc_push <= (half_valid && half_pending) || (step == LAST_WORD && half_pending) || step == DIRECT;
    end
  end

  always_ff @(posedge clk) begin
    if (step == DIRECT) begin
      desc_word <= direct_word;
    end else if (half_valid) begin
      desc_word <= {half_data, half_low};
    end else begin
      desc_word <= {16'd0, half_low};
    end
  end

  // Count array shifts since the description started; 64 bring its first word to the bottom
  logic [6:0] desc_shifts;
  logic [7:0] length_byte;

  always_ff @(posedge clk) begin
    if (phase == SHAPE) begin
      desc_shifts <= '0;
    end else if (desc_push || ob_shift) begin
      desc_shifts <= desc_shifts + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step == LENGTH) begin
      length_byte <= fse_path ? desc_bytes - 8'd1 : weight_total + 8'd127;
    end
  end

  // Canonical code ends per length, longest length first, one length every two cycles
  logic [3:0]        code_level;
  logic              code_second;
  logic [7:0]        level_count;
  logic [8:0]        code_count;
  logic [11:0]       code_value;
  logic [11:0]       code_sum;
  logic [11:1][11:0] code_end;
  logic              load_valid;
  logic [3:0]        load_length;
  logic [7:0]        load_symbol;
  logic [11:0]       load_end;
  logic [11:0]       load_code;

  always_comb begin
    level_count = '0;
    load_end = '0;
    for (int length = 1; length < 12; length++) begin
      if (code_level == 4'(length)) begin
        level_count = length_count[length];
      end
      if (load_length == 4'(length)) begin
        load_end = code_end[length];
      end
    end
  end

  assign code_sum = code_value + {3'd0, code_count};
  assign load_code = load_end - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_level <= '0;
      code_second <= 1'b0;
    end else if (phase == SHAPE && shape_first) begin
      code_level <= 4'd11;
      code_second <= 1'b0;
      code_value <= '0;
    end else if (code_level != 4'd0 && !code_second) begin
      code_count <= {1'b0, level_count} + 9'(code_level == last_length);
      code_second <= 1'b1;
    end else if (code_level != 4'd0) begin
      for (int length = 1; length < 12; length++) begin
        if (code_level == 4'(length)) begin
          code_end[length] <= code_sum;
        end
      end
      code_value <= code_sum >> 1;
      code_level <= code_level - 4'd1;
      code_second <= 1'b0;
    end else if (load_valid) begin
      for (int length = 1; length < 12; length++) begin
        if (load_length == 4'(length)) begin
          code_end[length] <= load_code;
        end
      end
    end
  end

  // Load: code words from the top symbol down
  always_ff @(posedge clk) begin
    load_length <= load_index[0] ? length_array[254] : length_array[255];
    load_symbol <= ~load_index[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_write <= 1'b0;
    end else begin
      code_write <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_addr <= load_symbol;
    code_wdata <= (load_length == 4'd0) ? 32'd0 : {17'd0, load_length, load_code[10:0]};
  end

  // Load: description words from the bottom of the count array, four shifts apart
  logic [3:0] ob_words;
  logic [2:0] ob_word;
  logic       ob_last;
  logic       ob_busy;
  logic       ob_aligned;

  assign ob_words = 4'(({1'b0, desc_len} + 9'd15) >> 4);
  assign ob_last = 4'(ob_word) + 4'd1 == ob_words;
  assign ob_aligned = desc_shifts == {2'b10, ob_word, 2'b00};
  assign ob_shift = phase == LOAD && ob_busy && !ob_req && !ob_aligned;
  assign ob_req_addr = {5'd0, ob_word};

  for (genvar entry = 1; entry < 16; entry++) begin : g_window
    assign ob_req_data[8 * entry +: 8] = count_array[entry][7:0];
  end

  assign ob_req_data[7:0] = (ob_word == 3'd0) ? length_byte : count_array[0][7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_req <= 1'b0;
      ob_busy <= 1'b0;
      ob_word <= '0;
    end else if (phase == HOLD && load_start) begin
      ob_busy <= 1'b1;
      ob_word <= '0;
    end else if (ob_req && ob_grant) begin
      ob_req <= 1'b0;
      ob_word <= ob_word + 3'd1;
      if (ob_last) begin
        ob_busy <= 1'b0;
      end
    end else if (phase == LOAD && ob_busy && ob_aligned) begin
      ob_req <= 1'b1;
    end
  end

  // Previous-length state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (prev_clear) begin
      previous_valid <= 1'b0;
    end else if (commit_new) begin
      previous_valid <= 1'b1;
    end
  end

  // Sequence control
  logic read_drained;
  logic fill_drained;
  logic stream_drained;

  assign read_drained = read_addr[6] && !read_pending && !hold_valid && !count_valid && !scaled_valid && !weight_valid && !share_valid && !kraft_valid;
  assign fill_drained = fill_index[8] && !pick_valid && !scaled_valid && !weight_valid && !share_valid && !step_valid && !price_valid && !product_valid && !sum_valid;
  assign stream_drained = stream_issued && !w1_valid && !w2_valid && !w3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= TABLE_WAIT;
      done <= 1'b0;
      load_done <= 1'b0;
      read_addr <= '0;
      fill_index <= '0;
      load_index <= '0;
      direct_index <= '0;
      pair <= '0;
      stream_issued <= 1'b0;
      shape_first <= 1'b0;
      table_start <= 1'b0;
      header_start <= 1'b0;
      read_pending <= 1'b0;
      hold_valid <= 1'b0;
      count_valid <= 1'b0;
      pick_valid <= 1'b0;
      scaled_valid <= 1'b0;
      weight_valid <= 1'b0;
      share_valid <= 1'b0;
      kraft_valid <= 1'b0;
      step_valid <= 1'b0;
      price_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
      w3_valid <= 1'b0;
      load_valid <= 1'b0;
      total <= '0;
      repeat_valid <= 1'b0;
      present_count <= '0;
      rle_byte <= '0;
      new_valid <= 1'b0;
      desc_len <= '0;
      repeat_ok <= 1'b0;
    end else begin
      done <= 1'b0;
      load_done <= 1'b0;
      table_start <= 1'b0;
      header_start <= 1'b0;
      read_pending <= dump_valid;
      hold_valid <= read_pending;
      count_valid <= hold_valid;
      pick_valid <= fill_issue;
      scaled_valid <= count_valid || pick_valid;
      weight_valid <= scaled_valid;
      share_valid <= weight_valid;
      kraft_valid <= share_valid;
      step_valid <= fill_step;
      price_valid <= step_valid;
      product_valid <= price_valid;
      sum_valid <= product_valid;
      w1_valid <= stream_issue;
      w2_valid <= w1_valid;
      w3_valid <= w2_valid;
      load_valid <= load_issue;
      if (phase == READ && share_valid) begin
        present_count <= present_count + {6'd0, share_found};
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= READ;
            read_addr <= '0;
            total <= lit_count;
            repeat_valid <= previous_valid;
            present_count <= '0;
            new_valid <= 1'b0;
            desc_len <= '0;
            repeat_ok <= 1'b0;
          end
        end
        READ: begin
          if (!read_addr[6]) begin
            read_addr <= read_addr + 7'd1;
          end
          if (read_drained) begin
            rle_byte <= last_symbol;
            fill_index <= '0;
            if (present_count > 9'd1) begin
              phase <= FILL;
            end else begin
              phase <= HOLD;
              done <= 1'b1;
            end
          end
        end
        FILL: begin
          if (!fill_index[8]) begin
            fill_index <= fill_index + 9'd1;
          end
          if (fill_drained) begin
            phase <= SHAPE;
            shape_first <= 1'b1;
            repeat_ok <= repeat_valid && !repeat_miss;
          end
        end
        SHAPE: begin
          shape_first <= 1'b0;
          if (shape_ready) begin
            phase <= DESCRIBE;
            pair <= 7'd127;
            stream_issued <= 1'b0;
            direct_index <= '0;
            step <= TABLE_WAIT;
            table_start <= fse_choice;
          end
        end
        DESCRIBE: begin
          if (rotate_issue || stream_issue) begin
            pair <= pair - 7'd1;
          end
          if (stream_issue && pair == 7'd0) begin
            stream_issued <= 1'b1;
          end
          case (step)
            TABLE_WAIT: begin
              if (!fse_path) begin
                step <= STREAM;
              end else if (table_done) begin
                step <= HEADER_START;
              end
            end
            HEADER_START: begin
              header_start <= 1'b1;
              step <= HEADER;
            end
            HEADER: begin
              if (header_done) begin
                step <= STREAM;
              end
            end
            STREAM: begin
              if (stream_drained && fse_path) begin
                step <= FLUSH;
              end else if (stream_drained && direct_path) begin
                step <= DIRECT;
              end else if (stream_drained) begin
                step <= FINISH;
              end
            end
            FLUSH: begin
              step <= FLUSH_PAD;
            end
            FLUSH_PAD: begin
              step <= LAST_HALF;
            end
            LAST_HALF: begin
              if (final_half) begin
                step <= LAST_PAIR;
              end
            end
            LAST_PAIR: begin
              step <= LAST_WORD;
            end
            LAST_WORD: begin
              step <= LENGTH;
            end
            DIRECT: begin
              direct_index <= direct_index + 5'd1;
              if ({direct_index, 2'b00} + 7'd4 >= {1'b0, first_pair} + 7'd2) begin
                step <= LENGTH;
              end
            end
            LENGTH: begin
              step <= FINISH;
            end
            default: begin
              phase <= HOLD;
              done <= 1'b1;
              step <= TABLE_WAIT;
              if (fse_path) begin
                new_valid <= desc_bytes <= 8'd128;
                desc_len <= (desc_bytes <= 8'd128) ? desc_bytes : 8'd0;
              end else begin
                new_valid <= direct_path;
                desc_len <= direct_path ? desc_bytes : 8'd0;
              end
            end
          endcase
        end
        HOLD: begin
          if (load_start) begin
            phase <= LOAD;
            load_index <= '0;
          end else if (build_release) begin
            phase <= IDLE;
          end
        end
        LOAD: begin
          if (!load_index[8]) begin
            load_index <= load_index + 9'd1;
          end
          if (load_index[8] && !load_valid && !code_write && !ob_busy) begin
            phase <= IDLE;
            load_done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
