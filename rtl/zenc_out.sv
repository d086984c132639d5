// Block drain and output aligner

module zenc_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_port,
  input  logic         scan_en,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,

  input  logic         start,
  input  logic [1:0]   block_type,
  input  logic [1:0]   literal_mode,
  input  logic         last,
  input  logic [12:0]  lit_count,
  input  logic [7:0]   rle_byte,
  input  logic [7:0]   tree_len,
  input  logic [12:0]  stream_len0,
  input  logic [12:0]  stream_len1,
  input  logic [12:0]  stream_len2,
  input  logic [12:0]  stream_len3,
  input  logic [7:0]   stream_base0,
  input  logic [7:0]   stream_base1,
  input  logic [7:0]   stream_base2,
  input  logic [7:0]   stream_base3,
  input  logic [12:0]  seq_len,
  input  logic [7:0]   seq_base,

  output logic         ob_read,
  output logic [7:0]   ob_addr,
  input  logic [127:0] ob_rdata,
  output logic         lb_read,
  output logic [7:0]   lb_addr,
  input  logic [127:0] lb_rdata,

  output logic         done
);

  localparam int PIECES = 9;
  localparam int PIECE_PREFIX = 0;
  localparam int PIECE_LITERALS = 1;
  localparam int PIECE_TREE = 2;
  localparam int PIECE_JUMP = 3;
  localparam int PIECE_STREAM0 = 4;
  localparam int PIECE_SEQUENCES = 8;

  localparam logic [2:0] SOURCE_PREFIX = 3'd0;
  localparam logic [2:0] SOURCE_JUMP = 3'd1;
  localparam logic [2:0] SOURCE_ZERO = 3'd2;
  localparam logic [2:0] SOURCE_OB = 3'd3;
  localparam logic [2:0] SOURCE_LB = 3'd4;

  // Find the first piece after one that has bytes
  function automatic logic [3:0] next_piece(input logic [PIECES-1:0] present, input logic [3:0] current);
    next_piece = 4'(PIECES);
    for (int index = PIECES - 1; index >= 0; index--) begin
      if (present[index] && (4'(index) > current)) begin
        next_piece = 4'(index);
      end
    end
  endfunction

  // Descriptor
  logic         descriptor_clk;
  logic [1:0]   block_type_q;
  logic [1:0]   literal_mode_q;
  logic         last_q;
  logic [12:0]  lit_count_q;
  logic [7:0]   rle_byte_q;
  logic [7:0]   tree_len_q;
  logic [12:0]  stream_len_q [4];
  logic [7:0]   stream_base_q [4];
  logic [12:0]  seq_len_q;
  logic [7:0]   seq_base_q;

  // Headers
  logic [1:0]   prepare_step;
  logic         compressed;
  logic         huffman;
  logic [14:0]  body_part0;
  logic [14:0]  body_part1;
  logic [15:0]  body_len;
  logic [15:0]  literal_section_len;
  logic [16:0]  block_size;
  logic [23:0]  block_header;
  logic [63:0]  prefix_data;
  logic [4:0]   prefix_len;
  logic [47:0]  jump_data;

  // Pieces
  logic [12:0]       piece_len [PIECES];
  logic [7:0]        piece_base [PIECES];
  logic [2:0]        piece_source [PIECES];
  logic [PIECES-1:0] piece_present;
  logic [3:0]        final_piece;
  logic [3:0]        following_piece;

  // Fetch
  logic         fetch_active;
  logic [3:0]   piece;
  logic [12:0]  remaining;
  logic [7:0]   address;
  logic         issue;
  logic         piece_end;
  logic [4:0]   issue_bytes;
  logic         issue_last;
  logic [2:0]   issue_source;
  logic         fetch_valid;
  logic [2:0]   fetch_source;
  logic [4:0]   fetch_bytes;
  logic         fetch_last;
  logic [127:0] fetch_data;
  logic [127:0] fetch_mask;

  // Chunk queue
  logic [127:0] queue_data [2];
  logic [4:0]   queue_bytes [2];
  logic         queue_last [2];
  logic         queue_clk;
  logic [1:0]   queue_count;
  logic         queue_read;
  logic         queue_write;
  logic         queue_pop;

  // Aligner
  logic         align_clk;
  logic [127:0] align_data;
  logic [3:0]   align_fill;
  logic         flush_pending;
  logic         can_emit;
  logic         step;
  logic [127:0] head_data;
  logic [4:0]   head_bytes;
  logic         head_last;
  logic [5:0]   total;
  logic [255:0] shifted;
  logic [255:0] combined;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic         beat_last;

  // Output stage
  logic         load;
  logic         skid_valid;
  logic         skid_clk;
  logic [127:0] skid_data;
  logic [4:0]   skid_bytes;
  logic         skid_last;
  logic         out_valid_q;
  logic         done_q;

  // Latch the block descriptor
  zenc_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    block_type_q <= block_type;
    literal_mode_q <= literal_mode;
    last_q <= last;
    lit_count_q <= lit_count;
    rle_byte_q <= rle_byte;
    tree_len_q <= tree_len;
    stream_len_q[0] <= stream_len0;
    stream_len_q[1] <= stream_len1;
    stream_len_q[2] <= stream_len2;
    stream_len_q[3] <= stream_len3;
    stream_base_q[0] <= stream_base0;
    stream_base_q[1] <= stream_base1;
    stream_base_q[2] <= stream_base2;
    stream_base_q[3] <= stream_base3;
    seq_len_q <= seq_len;
    seq_base_q <= seq_base;
  end

  assign compressed = block_type_q == 2'd2;
  assign huffman = compressed && literal_mode_q[1];

  // Sum the section sizes over three cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_step <= '0;
    end else if (start) begin
      prepare_step <= 2'd1;
    end else if (prepare_step != 2'd0) begin
      prepare_step <= prepare_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_step == 2'd1) begin
      body_part0 <= ((literal_mode_q == 2'd2) ? {7'd0, tree_len_q} : 15'd0)
                    + {2'd0, stream_len_q[0]} + {2'd0, stream_len_q[1]};
      body_part1 <= 15'd6 + {2'd0, stream_len_q[2]} + {2'd0, stream_len_q[3]};
    end
    if (prepare_step == 2'd2) begin
      body_len <= {1'b0, body_part0} + {1'b0, body_part1};
    end
  end

  always_comb begin
    case (literal_mode_q)
      2'd0:    literal_section_len = 16'd3 + {3'd0, lit_count_q};
      2'd1:    literal_section_len = 16'd4;
      default: literal_section_len = 16'd4 + body_len;
    endcase
  end

  // Register the block size as fetching starts, two cycles before the header is used
  always_ff @(posedge clk) begin
    if (prepare_step == 2'd3) begin
      block_size <= compressed ? ({1'b0, literal_section_len} + {4'd0, seq_len_q}) : {4'd0, lit_count_q};
    end
  end

  // Build the header bytes
  assign block_header = {4'd0, block_size, block_type_q, last_q};

  always_comb begin
    prefix_data = {40'd0, block_header};
    prefix_len = 5'd3;
    if (block_type_q == 2'd1) begin
      prefix_data = {32'd0, rle_byte_q, block_header};
      prefix_len = 5'd4;
    end else if (compressed) begin
      case (literal_mode_q)
        2'd0: begin
          prefix_data = {16'd0, 7'd0, lit_count_q, 2'b11, 2'b00, block_header};
          prefix_len = 5'd6;
        end
        2'd1: begin
          prefix_data = {8'd0, rle_byte_q, 7'd0, lit_count_q, 2'b11, 2'b01, block_header};
          prefix_len = 5'd7;
        end
        default: begin
          prefix_data = {8'd0, body_len[13:0], 1'b0, lit_count_q, 2'b10, literal_mode_q, block_header};
          prefix_len = 5'd7;
        end
      endcase
    end
  end

  assign jump_data = {3'd0, stream_len_q[2], 3'd0, stream_len_q[1], 3'd0, stream_len_q[0]};

  // List the pieces in output order
  always_comb begin
    piece_len[PIECE_PREFIX] = {8'd0, prefix_len};
    piece_base[PIECE_PREFIX] = 8'd0;
    piece_source[PIECE_PREFIX] = SOURCE_PREFIX;
    piece_len[PIECE_LITERALS] = ((block_type_q == 2'd0) || (compressed && (literal_mode_q == 2'd0)))
                                ? lit_count_q : 13'd0;
    piece_base[PIECE_LITERALS] = 8'd0;
    piece_source[PIECE_LITERALS] = SOURCE_LB;
    piece_len[PIECE_TREE] = (compressed && (literal_mode_q == 2'd2)) ? {5'd0, tree_len_q} : 13'd0;
    piece_base[PIECE_TREE] = 8'd0;
    piece_source[PIECE_TREE] = SOURCE_OB;
    piece_len[PIECE_JUMP] = huffman ? 13'd6 : 13'd0;
    piece_base[PIECE_JUMP] = 8'd0;
    piece_source[PIECE_JUMP] = SOURCE_JUMP;
    for (int stream = 0; stream < 4; stream++) begin
      piece_len[PIECE_STREAM0 + stream] = huffman ? stream_len_q[stream] : 13'd0;
      piece_base[PIECE_STREAM0 + stream] = stream_base_q[stream];
      piece_source[PIECE_STREAM0 + stream] = SOURCE_OB;
    end
    // Send the empty sequence section from flops, since it is the single byte 0
    piece_len[PIECE_SEQUENCES] = compressed ? seq_len_q : 13'd0;
    piece_base[PIECE_SEQUENCES] = seq_base_q;
    piece_source[PIECE_SEQUENCES] = (seq_len_q == 13'd1) ? SOURCE_ZERO : SOURCE_OB;
  end

  for (genvar index = 0; index < PIECES; index++) begin : g_present
    assign piece_present[index] = piece_len[index] != 13'd0;
  end

  always_comb begin
    final_piece = 4'd0;
    for (int index = 1; index < PIECES; index++) begin
      if (piece_present[index]) begin
        final_piece = 4'(index);
      end
    end
  end

  assign following_piece = next_piece(piece_present, piece);

  // Issue one chunk a cycle while the queue has room
  assign issue = fetch_active && ((queue_count + {1'b0, fetch_valid} - {1'b0, queue_pop}) < 2'd2);
  assign piece_end = remaining <= 13'd16;
  assign issue_bytes = piece_end ? remaining[4:0] : 5'd16;
  assign issue_last = piece_end && (piece == final_piece);
  assign issue_source = piece_source[piece];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      piece <= '0;
      remaining <= '0;
      address <= '0;
    end else if (prepare_step == 2'd3) begin
      fetch_active <= 1'b1;
      piece <= 4'(PIECE_PREFIX);
      remaining <= piece_len[PIECE_PREFIX];
      address <= piece_base[PIECE_PREFIX];
    end else if (issue) begin
      if (issue_last) begin
        fetch_active <= 1'b0;
      end else if (piece_end) begin
        piece <= following_piece;
        remaining <= piece_len[following_piece];
        address <= piece_base[following_piece];
      end else begin
        remaining <= remaining - 13'd16;
        address <= address + 8'd1;
      end
    end
  end

  assign ob_read = issue && (issue_source == SOURCE_OB);
  assign ob_addr = address;
  assign lb_read = issue && (issue_source == SOURCE_LB);
  assign lb_addr = address;

  // Take the chunk data the cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_source <= issue_source;
      fetch_bytes <= issue_bytes;
      fetch_last <= issue_last;
    end
  end

  always_comb begin
    case (fetch_source)
      SOURCE_PREFIX: fetch_data = {64'd0, prefix_data};
      SOURCE_JUMP:   fetch_data = {80'd0, jump_data};
      SOURCE_OB:     fetch_data = ob_rdata;
      SOURCE_LB:     fetch_data = lb_rdata;
      default:       fetch_data = '0;
    endcase
  end

  for (genvar index = 0; index < 16; index++) begin : g_mask
    assign fetch_mask[8*index +: 8] = (5'(index) < fetch_bytes) ? 8'hFF : 8'h00;
  end

  // Queue the masked chunks
  zenc_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data[queue_write] <= fetch_data & fetch_mask;
    queue_bytes[queue_write] <= fetch_bytes;
    queue_last[queue_write] <= fetch_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, fetch_valid} - {1'b0, queue_pop};
      if (fetch_valid) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  // Step the aligner when the output side has room
  assign can_emit = !skid_valid;
  assign step = can_emit && (flush_pending || (queue_count != 2'd0));
  assign queue_pop = step && !flush_pending;

  assign head_data = queue_data[queue_read];
  assign head_bytes = queue_bytes[queue_read];
  assign head_last = queue_last[queue_read];

  assign total = {2'd0, align_fill} + {1'b0, head_bytes};
  assign shifted = {128'd0, head_data} << {align_fill, 3'd0};
  assign combined = {128'd0, align_data} | shifted;

  always_comb begin
    beat_valid = 1'b0;
    beat_data = combined[127:0];
    beat_bytes = 5'd16;
    beat_last = 1'b0;
    if (step) begin
      if (flush_pending) begin
        beat_valid = 1'b1;
        beat_data = align_data;
        beat_bytes = {1'b0, align_fill};
        beat_last = 1'b1;
      end else if (head_last && (total <= 6'd16)) begin
        beat_valid = 1'b1;
        beat_bytes = total[4:0];
        beat_last = 1'b1;
      end else if (total >= 6'd16) begin
        beat_valid = 1'b1;
      end
    end
  end

  zenc_clock_gate u_align_gate (
    .clk       (clk),
    .enable    (step || start),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  // Keep the bytes that did not fill a beat
  always_ff @(posedge align_clk) begin
    if (start || beat_last) begin
      align_data <= '0;
    end else if (beat_valid) begin
      align_data <= combined[255:128];
    end else begin
      align_data <= combined[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_fill <= '0;
      flush_pending <= 1'b0;
    end else if (start) begin
      align_fill <= '0;
      flush_pending <= 1'b0;
    end else if (step) begin
      if (beat_last) begin
        align_fill <= '0;
        flush_pending <= 1'b0;
      end else begin
        align_fill <= total[3:0];
        flush_pending <= head_last;
      end
    end
  end

  // Load the output register whenever the port takes a word
  // out_ready drives this load enable without a register in between, as the one
  // exception to the port rule, so that the drain can send a word every cycle.
  assign load = out_ready || !out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      out_valid_q <= skid_valid || beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : beat_data;
      out_bytes <= skid_valid ? skid_bytes : beat_bytes;
      out_last <= skid_valid ? skid_last : beat_last;
    end
  end

  // Copy every beat into the skid register, which counts only while the port stalls
  zenc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_bytes <= beat_bytes;
    skid_last <= beat_last;
  end

  // Signal the end once the last word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= out_valid_q && out_ready && out_last;
    end
  end

  assign out_valid = out_valid_q && rst_n_port;
  assign done = done_q;

endmodule
