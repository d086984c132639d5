// Huffman stream lane

module zenc_huf_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [12:0]  stream_first,
  input  logic [12:0]  stream_length,
  input  logic [7:0]   region_base,
  input  logic [7:0]   region_words,

  output logic         lb_req,
  output logic [7:0]   lb_req_addr,
  input  logic         lb_grant,
  input  logic [127:0] lb_rdata,

  output logic         code_read,
  output logic [7:0]   code_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  code_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         ob_req,
  output logic [7:0]   ob_req_addr,
  output logic [127:0] ob_req_data,
  input  logic         ob_grant,

  output logic         done,
  output logic [12:0]  result_length,
  output logic         overflow
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_RUN,
    STATE_FLUSH,
    STATE_DRAIN
  } state_t;

  state_t state;

  // Stream position
  logic [12:0] first_index;
  logic [12:0] symbols_left;
  logic [11:0] position;
  logic [11:0] last_index;

  // Literal word fetch
  logic         fetch_active;
  logic [7:0]   fetch_addr;
  logic [7:0]   fetch_stop;
  logic         word_arriving;
  logic [1:0]   word_count;
  logic         word_write_ptr;
  logic         word_read_ptr;
  logic [127:0] word_slot0;
  logic [127:0] word_slot1;
  logic         slot0_clk;
  logic         slot1_clk;
  logic [127:0] head_word;
  logic [7:0]   head_byte;
  logic         pop_word;

  // Code lookup queue
  logic        issue;
  logic        code_room;
  logic        code_arriving;
  logic [1:0]  code_count;
  logic [1:0]  code_write_ptr;
  logic [1:0]  code_read_ptr;
  logic [14:0] code_entry0;
  logic [14:0] code_entry1;
  logic [14:0] code_entry2;
  logic [14:0] code_head;

  // Bit packer
  logic        pack_stall;
  logic        take_code;
  logic        take_mark;
  logic        flush_now;
  logic [3:0]  pack_length;
  logic [10:0] code_mask;
  logic [10:0] pack_code;
  logic [14:0] bit_buffer;
  logic [3:0]  bit_count;
  logic [25:0] packed_bits;
  logic [4:0]  pack_sum;
  logic        emit;
  logic        complete;
  logic [2:0]  half_index;
  logic [8:0]  words_done;
  logic        complete_last;
  logic [1:0]  tail_bytes;

  // Word assembly and OB queue
  logic [127:0] assembly;
  logic [7:0]   half_clk;
  logic         assembly_full;
  logic         move;
  logic         keep_word;
  logic         pending_clk;
  logic [127:0] pending_word;
  logic         pending_valid;
  logic [7:0]   pending_addr;
  logic [7:0]   region_next;
  logic [7:0]   region_left;

  // Step through the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start)
            state <= STATE_SETUP;
        end
        STATE_SETUP: begin
          state <= STATE_RUN;
        end
        STATE_RUN: begin
          if (take_mark)
            state <= STATE_FLUSH;
        end
        STATE_FLUSH: begin
          if (flush_now)
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (!assembly_full && !pending_valid) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Latch the stream and walk it backward
  assign last_index = 12'(first_index + symbols_left - 13'd1);

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start) begin
      first_index <= stream_first;
      symbols_left <= stream_length;
    end else if (state == STATE_SETUP) begin
      position <= last_index;
    end else if (issue) begin
      position <= position - 12'd1;
      symbols_left <= symbols_left - 13'd1;
    end
  end

  // Fetch literal words from the last one down
  assign lb_req = fetch_active && (word_count == 2'd0 || (word_count == 2'd1 && !word_arriving));
  assign lb_req_addr = fetch_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      word_arriving <= 1'b0;
    end else begin
      word_arriving <= lb_req && lb_grant;
      if (state == STATE_SETUP)
        fetch_active <= symbols_left != 13'd0;
      else if (lb_req && lb_grant && fetch_addr == fetch_stop)
        fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      fetch_addr <= last_index[11:4];
      fetch_stop <= first_index[11:4];
    end else if (lb_req && lb_grant) begin
      fetch_addr <= fetch_addr - 8'd1;
    end
  end

  // Hold two literal words
  zenc_clock_gate u_slot0_gate (
    .clk       (clk),
    .enable    (word_arriving && !word_write_ptr),
    .scan_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  zenc_clock_gate u_slot1_gate (
    .clk       (clk),
    .enable    (word_arriving && word_write_ptr),
    .scan_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    word_slot0 <= lb_rdata;
  end

  always_ff @(posedge slot1_clk) begin
    word_slot1 <= lb_rdata;
  end

  assign pop_word = issue && (position[3:0] == 4'd0 || symbols_left == 13'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      word_write_ptr <= 1'b0;
      word_read_ptr <= 1'b0;
    end else begin
      word_count <= word_count + {1'b0, word_arriving} - {1'b0, pop_word};
      if (word_arriving)
        word_write_ptr <= !word_write_ptr;
      if (pop_word)
        word_read_ptr <= !word_read_ptr;
    end
  end

  // Select the symbol and look up its code
  assign head_word = word_read_ptr ? word_slot1 : word_slot0;
  assign head_byte = head_word[{position[3:0], 3'b000} +: 8];

  assign code_room = !code_count[1] || (code_count == 2'd2 && !code_arriving);
  assign issue = state == STATE_RUN && symbols_left != 13'd0 && word_count != 2'd0 && code_room;
  assign code_read = issue;
  assign code_addr = head_byte;

  // Queue looked-up codes, three deep, so that issue needs no packer feedback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_arriving <= 1'b0;
      code_count <= 2'd0;
      code_write_ptr <= 2'd0;
      code_read_ptr <= 2'd0;
    end else begin
      code_arriving <= issue;
      code_count <= code_count + {1'b0, code_arriving} - {1'b0, take_code};
      if (code_arriving)
        code_write_ptr <= code_write_ptr == 2'd2 ? 2'd0 : code_write_ptr + 2'd1;
      if (take_code)
        code_read_ptr <= code_read_ptr == 2'd2 ? 2'd0 : code_read_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (code_arriving && code_write_ptr == 2'd0)
      code_entry0 <= code_rdata[14:0];
    if (code_arriving && code_write_ptr == 2'd1)
      code_entry1 <= code_rdata[14:0];
    if (code_arriving && code_write_ptr == 2'd2)
      code_entry2 <= code_rdata[14:0];
  end

  always_comb begin
    case (code_read_ptr)
      2'd0: code_head = code_entry0;
      2'd1: code_head = code_entry1;
      default: code_head = code_entry2;
    endcase
  end

  // Pack codes from bit 0 upward, then the end mark
  assign pack_stall = assembly_full && pending_valid;
  assign take_code = state == STATE_RUN && code_count != 2'd0 && !pack_stall;
  assign take_mark = state == STATE_RUN && symbols_left == 13'd0 && !code_arriving
                     && code_count == 2'd0 && !pack_stall;
  assign flush_now = state == STATE_FLUSH && !pack_stall;

  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++)
      code_mask[bit_index] = bit_index < code_head[14:11];
  end

  assign pack_length = take_code ? code_head[14:11] : {3'b000, take_mark};
  assign pack_code = take_code ? (code_head[10:0] & code_mask) : {10'd0, take_mark};
  assign packed_bits = {11'd0, bit_buffer} | ({15'd0, pack_code} << bit_count);
  assign pack_sum = {1'b0, bit_count} + {1'b0, pack_length};

  assign emit = (state == STATE_RUN && pack_sum[4]) || (flush_now && bit_count != 4'd0);
  assign complete = (emit && half_index == 3'd7)
                    || (flush_now && (bit_count != 4'd0 || half_index != 3'd0));

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      bit_buffer <= 15'd0;
      bit_count <= 4'd0;
      half_index <= 3'd0;
      words_done <= 9'd0;
      complete_last <= 1'b0;
    end else if (flush_now) begin
      bit_buffer <= 15'd0;
      bit_count <= 4'd0;
      half_index <= 3'd0;
    end else if (state == STATE_RUN) begin
      if (emit) begin
        bit_buffer <= {5'd0, packed_bits[25:16]};
        half_index <= half_index + 3'd1;
      end else begin
        bit_buffer <= packed_bits[14:0];
      end
      bit_count <= pack_sum[3:0];
      complete_last <= complete;
      if (complete_last)
        words_done <= words_done + 9'd1;
    end
  end

  // Fill the word a halfword at a time
  for (genvar half = 0; half < 8; half++) begin : g_half
    logic        half_enable;
    logic        half_clock;
    logic [15:0] half_word;

    assign half_enable = emit && half_index == 3'(half);

    zenc_clock_gate u_half_gate (
      .clk       (clk),
      .enable    (half_enable),
      .scan_en   (scan_en),
      .gated_clk (half_clock)
    );

    assign half_clk[half] = half_clock;

    always_ff @(posedge half_clock) begin
      half_word <= packed_bits[15:0];
    end

    assign assembly[16 * half +: 16] = half_word;
  end

  // Move complete words to the OB queue, dropping those past the region
  assign move = assembly_full && !pending_valid;
  assign keep_word = move && region_left != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      pending_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      assembly_full <= complete || (assembly_full && !move);
      pending_valid <= keep_word || (pending_valid && !ob_grant);
      if (state == STATE_IDLE && start)
        overflow <= 1'b0;
      else if (move && region_left == 8'd0)
        overflow <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start) begin
      region_next <= region_base;
      region_left <= region_words;
    end else if (keep_word) begin
      pending_addr <= region_next;
      region_next <= region_next + 8'd1;
      region_left <= region_left - 8'd1;
    end
  end

  zenc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (keep_word),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= assembly;
  end

  assign ob_req = pending_valid;
  assign ob_req_addr = pending_addr;
  assign ob_req_data = pending_word;

  // Count whole words, halfwords and the bytes of the last partial halfword
  // The word count lags one cycle behind the packer to keep the increment off the packing path.
  assign tail_bytes = bit_count == 4'd0 ? 2'd0 : (bit_count > 4'd8 ? 2'd2 : 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_length <= 13'd0;
    else if (flush_now)
      result_length <= {words_done, 4'd0} + {8'd0, complete_last, 4'd0} + {9'd0, half_index, 1'b0}
                       + {11'd0, tail_bytes};
  end

endmodule
