// Kilkee-ZENC top

module kilkee_zenc
  import zenc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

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

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int LANES = HUF_LANES;
  localparam int PASSES = 4 / HUF_LANES;
  localparam int WRITERS = HUF_LANES + 2;
  localparam int SEQ_WRITER = HUF_LANES + 1;

  // Refuse a lane count that does not divide the four streams
  // Three lanes would leave one lane two streams, 2,048 cycles of encode.
  if (HUF_LANES != 2 && HUF_LANES != 4) begin : g_lane_count_check
    $error("HUF_LANES is %0d; it must be 2 or 4", HUF_LANES);
  end

  // Set states
  localparam logic [2:0] SET_FREE = 3'd0;
  localparam logic [2:0] SET_INTAKE = 3'd1;
  localparam logic [2:0] SET_BUILD_WAIT = 3'd2;
  localparam logic [2:0] SET_BUILD = 3'd3;
  localparam logic [2:0] SET_ENCODE_WAIT = 3'd4;
  localparam logic [2:0] SET_ENCODE = 3'd5;
  localparam logic [2:0] SET_DRAIN = 3'd6;

  // Block and literal modes
  localparam logic [1:0] BLOCK_RAW = 2'd0;
  localparam logic [1:0] BLOCK_COMPRESSED = 2'd2;
  localparam logic [1:0] LITERAL_RAW = 2'd0;
  localparam logic [1:0] LITERAL_NEW = 2'd2;
  localparam logic [1:0] LITERAL_REPEAT = 2'd3;

  logic         core_reset_n;
  logic         apb_reset_n;

  // Configuration
  logic         huf_enable;
  logic         huf_repeat_enable;
  logic         fse_enable;
  logic         seq_repeat_enable;
  logic [12:0]  huf_min;
  logic [31:0]  depth_thresh;
  logic [19:0]  depth_level;

  // Intake
  logic         intake_grant;
  logic         config_loaded;
  logic         grant_now;
  logic         grant_set;
  logic         intake_buf;
  logic         lb_write_in;
  logic [7:0]   lb_addr_in;
  logic [127:0] lb_wdata_in;
  logic         sb_write_in;
  logic [7:0]   sb_addr_in;
  logic [127:0] sb_wdata_in;
  logic         blk_done;
  logic         blk_declined;
  logic         blk_error;
  logic [12:0]  blk_lit_count;
  logic [9:0]   blk_seq_count;
  logic         blk_last;
  logic [7:0]   blk_seq_words;
  logic [14:0]  blk_extra_bits;
  logic [12:0]  blk_match_sum;
  logic         hist_ready;
  logic         hist_pending;
  logic [1:0]   dump_tail;
  logic         dump_valid;
  logic [5:0]   dump_addr;
  logic [255:0] dump_data;
  logic [359:0] ll_hist;
  logic [319:0] of_hist;
  logic [529:0] ml_hist;
  logic [7:0]   last_ratio;

  // Set bookkeeping
  logic [2:0]   set_state [2];
  logic [12:0]  set_lit_count [2];
  logic [9:0]   set_seq_count [2];
  logic         set_last [2];
  logic [7:0]   set_seq_words [2];
  logic [14:0]  set_extra_bits [2];
  logic [12:0]  set_match_sum [2];
  logic         build_queue [2];
  logic [1:0]   build_queue_count;
  logic         build_next;

  // Build
  logic         build_start;
  logic         build_busy;
  logic         build_set;
  logic         built;
  logic         huf_free;
  logic         huf_start;
  logic [12:0]  huf_lit_count;
  logic         huf_done;
  logic [8:0]   huf_present_count;
  logic [7:0]   huf_rle_byte;
  logic         huf_new_valid;
  logic [16:0]  huf_new_bits;
  logic [7:0]   huf_desc_len;
  logic         huf_repeat_ok;
  logic [16:0]  huf_repeat_bits;
  logic         huf_commit_new;
  logic         huf_prev_clear;
  logic         cost_done;
  logic [1:0]   cost_block_type;
  logic [1:0]   cost_literal_mode;
  logic [3:0]   cost_tag;
  logic [3:0]   cost_assumed_tag;
  logic         cost_new_valid;
  logic [7:0]   cost_rle_byte;
  logic [1:0]   cost_ll_mode;
  logic [1:0]   cost_ll_sel;
  logic [5:0]   cost_ll_rle;
  logic [1:0]   cost_of_mode;
  logic [1:0]   cost_of_sel;
  logic [5:0]   cost_of_rle;
  logic [1:0]   cost_ml_mode;
  logic [1:0]   cost_ml_sel;
  logic [5:0]   cost_ml_rle;
  logic [7:0]   cost_cap;
  logic [7:0]   cost_seq_words;
  logic         cost_last;
  logic [12:0]  cost_lit_count;
  logic [9:0]   cost_seq_count;
  logic         cost_buf;

  // FSE table read side
  logic [1:0]   ll_read_sel;
  logic [1:0]   of_read_sel;
  logic [1:0]   ml_read_sel;
  logic [2:0]   ll_table_log;
  logic [2:0]   of_table_log;
  logic [2:0]   ml_table_log;
  logic [287:0] ll_norm_flat;
  logic [255:0] of_norm_flat;
  logic [423:0] ml_norm_flat;
  logic [251:0] ll_cumul_flat;
  logic [223:0] of_cumul_flat;
  logic [370:0] ml_cumul_flat;
  logic [447:0] ll_state_flat;
  logic [447:0] of_state_flat;
  logic [447:0] ml_state_flat;

  // Encode
  logic         encode_start;
  logic         encode_busy;
  logic         encode_finish;
  logic [1:0]   next_block_type;
  logic [1:0]   next_literal_mode;
  logic         next_load;
  logic         run_set;
  logic [1:0]   run_block_type;
  logic [1:0]   run_literal_mode;
  logic         run_last;
  logic [12:0]  run_lit_count;
  logic [9:0]   run_seq_count;
  logic [7:0]   run_seq_words;
  logic [7:0]   run_cap;
  logic [7:0]   run_rle_byte;
  logic [7:0]   run_desc_len;
  logic [1:0]   run_ll_mode;
  logic [1:0]   run_ll_sel;
  logic [5:0]   run_ll_rle;
  logic [1:0]   run_of_mode;
  logic [1:0]   run_of_sel;
  logic [5:0]   run_of_rle;
  logic [1:0]   run_ml_mode;
  logic [1:0]   run_ml_sel;
  logic [5:0]   run_ml_rle;
  logic [7:0]   run_seq_base;
  logic         run_huffman;
  logic         load_start;
  logic         load_busy;
  logic         load_done;
  logic         huf_release;
  logic         seq_start;
  logic         seq_busy;
  logic         seq_done;
  logic [12:0]  seq_section_len;
  logic         lanes_pending;
  logic         lanes_start;
  logic         lanes_busy;
  logic         overflow_seen;
  logic         decoder_valid;
  logic [3:0]   loaded_tag;
  logic         loaded_by_build;
  logic [12:0]  segment;
  logic [12:0]  stream_first [4];
  logic [12:0]  stream_length [4];
  logic [7:0]   stream_base [4];
  logic [12:0]  stream_result [4];

  // Huffman lanes
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_overflow;
  logic [LANES-1:0] lane_active;
  logic [1:0]       lane_pass [LANES];
  logic [12:0]      lane_result [LANES];
  logic [LANES-1:0] lane_lb_req;
  logic [7:0]       lane_lb_addr [LANES];
  logic [LANES-1:0] lane_lb_grant;
  logic [LANES-1:0] lane_code_read;
  logic [7:0]       lane_code_addr [LANES];
  logic [31:0]      lane_code_rdata [LANES];
  logic [LANES-1:0] lane_ob_req;
  logic [7:0]       lane_ob_addr [LANES];
  logic [127:0]     lane_ob_data [LANES];
  logic [LANES-1:0] lane_ob_grant;

  // Code copies
  logic         code_write;
  logic [7:0]   code_addr;
  logic [31:0]  code_wdata;

  // Output buffer
  logic [WRITERS-1:0] ob_req;
  logic [7:0]         ob_req_addr [WRITERS];
  logic [127:0]       ob_req_data [WRITERS];
  logic [WRITERS-1:0] ob_grant;
  logic [WRITERS-1:0] ob_priority;
  logic               huf_ob_req;
  logic [7:0]         huf_ob_addr;
  logic [127:0]       huf_ob_data;
  logic               seq_ob_req;
  logic [7:0]         seq_ob_addr;
  logic [127:0]       seq_ob_data;
  logic               ob_enable;
  logic               ob_write;
  logic [7:0]         ob_address;
  logic [127:0]       ob_write_data;
  logic [127:0]       ob_rdata;

  // Literal and sequence buffers
  logic [LANES-1:0]   lb_priority;
  logic               lane_lb_read;
  logic [7:0]         lane_lb_address;
  logic               lb_enable [2];
  logic               lb_write [2];
  logic [7:0]         lb_address [2];
  logic [127:0]       lb_rdata [2];
  logic [127:0]       lb_read_data;
  logic               sb_read;
  logic [7:0]         sb_addr;
  logic               sb_enable [2];
  logic               sb_write [2];
  logic [7:0]         sb_address [2];
  logic [127:0]       sb_rdata [2];

  // Drain
  logic         drain_start;
  logic         drain_busy;
  logic         drain_done;
  logic         drain_set;
  logic         drain_holds_lb;
  logic [1:0]   drain_block_type;
  logic [1:0]   drain_literal_mode;
  logic         out_ob_read;
  logic [7:0]   out_ob_addr;
  logic         out_lb_read;
  logic [7:0]   out_lb_addr;

  // Synchronize the resets
  zenc_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_reset_n)
  );

  zenc_reset_sync u_apb_reset_sync (
    .clk          (apb_pclk),
    .reset_n      (apb_presetn),
    .scan_mode    (scan_mode),
    .sync_reset_n (apb_reset_n)
  );

  // Registers and crossings
  zenc_apb u_apb (
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_reset_n       (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .huf_enable        (huf_enable),
    .huf_repeat_enable (huf_repeat_enable),
    .fse_enable        (fse_enable),
    .seq_repeat_enable (seq_repeat_enable),
    .huf_min           (huf_min),
    .depth_thresh      (depth_thresh),
    .depth_level       (depth_level),
    .error_set         (blk_done && blk_error),
    .block_emitted     (drain_done),
    .block_declined    (blk_done && blk_declined),
    .last_ratio        (last_ratio),
    .config_loaded     (config_loaded)
  );

  // Leave the chains to the flow
  assign scan_out = '0;

  // Intake
  zenc_input u_input (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_n_port     (rst_n),
    .scan_en        (scan_en),
    .lit_valid      (lit_valid),
    .lit_ready      (lit_ready),
    .lit_data       (lit_data),
    .lit_bytes      (lit_bytes),
    .lit_last       (lit_last),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_data       (seq_data),
    .seq_last       (seq_last),
    .mf_valid       (mf_valid),
    .mf_raw         (mf_raw),
    .mf_depth       (mf_depth),
    .depth_thresh   (depth_thresh),
    .depth_level    (depth_level),
    .last_ratio     (last_ratio),
    .intake_grant   (intake_grant),
    .lb_write       (lb_write_in),
    .lb_addr        (lb_addr_in),
    .lb_wdata       (lb_wdata_in),
    .sb_write       (sb_write_in),
    .sb_addr        (sb_addr_in),
    .sb_wdata       (sb_wdata_in),
    .blk_done       (blk_done),
    .blk_declined   (blk_declined),
    .blk_error      (blk_error),
    .blk_lit_count  (blk_lit_count),
    .blk_seq_count  (blk_seq_count),
    .blk_last       (blk_last),
    .blk_seq_words  (blk_seq_words),
    .blk_extra_bits (blk_extra_bits),
    .blk_match_sum  (blk_match_sum),
    .hist_ready     (hist_ready),
    .dump_valid     (dump_valid),
    .dump_addr      (dump_addr),
    .dump_data      (dump_data),
    .hist_copy      (build_start),
    .ll_hist        (ll_hist),
    .of_hist        (of_hist),
    .ml_hist        (ml_hist)
  );

  // Hold the lanes for the accepted block until its build has read them
  // The flag falls two cycles after the last dump address, so the dump's
  // clearing write of that word is done before the next count.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hist_pending <= 1'b0;
      dump_tail <= '0;
    end else begin
      dump_tail <= {dump_tail[0], dump_valid && dump_addr == 6'd63};
      if (blk_done && !blk_declined) begin
        hist_pending <= 1'b1;
      end else if (dump_tail[1]) begin
        hist_pending <= 1'b0;
      end
    end
  end

  // Grant the intake a free set, once the settings of the register bank have
  // reached the core after its reset
  assign grant_now = !intake_grant && config_loaded && hist_ready && !hist_pending && !blk_done
                     && (set_state[0] == SET_FREE || set_state[1] == SET_FREE);
  assign grant_set = set_state[0] != SET_FREE;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      intake_grant <= 1'b0;
      intake_buf <= 1'b0;
    end else if (grant_now) begin
      intake_grant <= 1'b1;
      intake_buf <= grant_set;
    end else if (blk_done) begin
      intake_grant <= 1'b0;
    end
  end

  // Track each set through the stages
  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        set_state[set] <= SET_FREE;
      end else begin
        case (set_state[set])
          SET_FREE: begin
            if (grant_now && grant_set == set[0]) begin
              set_state[set] <= SET_INTAKE;
            end
          end
          SET_INTAKE: begin
            if (blk_done && intake_buf == set[0]) begin
              set_state[set] <= blk_declined ? SET_FREE : SET_BUILD_WAIT;
            end
          end
          SET_BUILD_WAIT: begin
            if (build_start && build_next == set[0]) begin
              set_state[set] <= SET_BUILD;
            end
          end
          SET_BUILD: begin
            if (cost_done && build_set == set[0]) begin
              set_state[set] <= SET_ENCODE_WAIT;
            end
          end
          SET_ENCODE_WAIT: begin
            if (encode_start && cost_buf == set[0]) begin
              set_state[set] <= SET_ENCODE;
            end
          end
          SET_ENCODE: begin
            if (encode_finish && run_set == set[0]) begin
              set_state[set] <= drain_holds_lb ? SET_DRAIN : SET_FREE;
            end
          end
          SET_DRAIN: begin
            if (drain_done && drain_set == set[0]) begin
              set_state[set] <= SET_FREE;
            end
          end
          default: begin
            set_state[set] <= SET_FREE;
          end
        endcase
      end
    end

    // Keep the intake descriptor
    always_ff @(posedge clk) begin
      if (blk_done && intake_buf == set[0]) begin
        set_lit_count[set] <= blk_lit_count;
        set_seq_count[set] <= blk_seq_count;
        set_last[set] <= blk_last;
        set_seq_words[set] <= blk_seq_words;
        set_extra_bits[set] <= blk_extra_bits;
        set_match_sum[set] <= blk_match_sum;
      end
    end
  end

  // Queue accepted blocks for the build in arrival order
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      build_queue_count <= '0;
      build_queue[0] <= 1'b0;
      build_queue[1] <= 1'b0;
    end else begin
      case ({blk_done && !blk_declined, build_start})
        2'b10: begin
          build_queue[build_queue_count[0]] <= intake_buf;
          build_queue_count <= build_queue_count + 2'd1;
        end
        2'b01: begin
          build_queue[0] <= build_queue[1];
          build_queue_count <= build_queue_count - 2'd1;
        end
        2'b11: begin
          build_queue[0] <= build_queue_count == 2'd1 ? intake_buf : build_queue[1];
          build_queue[1] <= intake_buf;
        end
        default: begin
        end
      endcase
    end
  end

  assign build_next = build_queue[0];

  // Start a build once the previous block's encode has taken its code
  assign build_start = !build_busy && huf_free && build_queue_count != '0 && !built;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      build_busy <= 1'b0;
      build_set <= 1'b0;
      huf_free <= 1'b1;
      built <= 1'b0;
    end else begin
      if (build_start) begin
        build_busy <= 1'b1;
        build_set <= build_next;
        huf_free <= 1'b0;
      end else if (cost_done) begin
        build_busy <= 1'b0;
      end
      if (load_done || huf_release) begin
        huf_free <= 1'b1;
      end
      if (cost_done) begin
        built <= 1'b1;
      end else if (encode_start) begin
        built <= 1'b0;
      end
    end
  end

  // Build stage
  zenc_cost u_cost (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .start             (build_start),
    .blk_buf           (build_next),
    .blk_lit_count     (set_lit_count[build_next]),
    .blk_seq_count     (set_seq_count[build_next]),
    .blk_last          (set_last[build_next]),
    .blk_seq_words     (set_seq_words[build_next]),
    .blk_extra_bits    (set_extra_bits[build_next]),
    .blk_match_sum     (set_match_sum[build_next]),
    .huf_enable        (huf_enable),
    .huf_repeat_enable (huf_repeat_enable),
    .huf_min           (huf_min),
    .fse_enable        (fse_enable),
    .seq_repeat_enable (seq_repeat_enable),
    .ll_hist           (ll_hist),
    .of_hist           (of_hist),
    .ml_hist           (ml_hist),
    .huf_start         (huf_start),
    .huf_lit_count     (huf_lit_count),
    .huf_done          (huf_done),
    .huf_present_count (huf_present_count),
    .huf_rle_byte      (huf_rle_byte),
    .huf_new_valid     (huf_new_valid),
    .huf_new_bits      (huf_new_bits),
    .huf_desc_len      (huf_desc_len),
    .huf_repeat_ok     (huf_repeat_ok),
    .huf_repeat_bits   (huf_repeat_bits),
    .huf_commit_new    (huf_commit_new),
    .huf_prev_clear    (huf_prev_clear),
    .ll_read_sel       (ll_read_sel),
    .ll_table_log      (ll_table_log),
    .ll_norm_flat      (ll_norm_flat),
    .ll_cumul_flat     (ll_cumul_flat),
    .ll_state_flat     (ll_state_flat),
    .of_read_sel       (of_read_sel),
    .of_table_log      (of_table_log),
    .of_norm_flat      (of_norm_flat),
    .of_cumul_flat     (of_cumul_flat),
    .of_state_flat     (of_state_flat),
    .ml_read_sel       (ml_read_sel),
    .ml_table_log      (ml_table_log),
    .ml_norm_flat      (ml_norm_flat),
    .ml_cumul_flat     (ml_cumul_flat),
    .ml_state_flat     (ml_state_flat),
    .done              (cost_done),
    .enc_block_type    (cost_block_type),
    .enc_literal_mode  (cost_literal_mode),
    .enc_tag           (cost_tag),
    .enc_assumed_tag   (cost_assumed_tag),
    .enc_new_valid     (cost_new_valid),
    .enc_rle_byte      (cost_rle_byte),
    .enc_ll_mode       (cost_ll_mode),
    .enc_ll_table_sel  (cost_ll_sel),
    .enc_ll_rle_symbol (cost_ll_rle),
    .enc_of_mode       (cost_of_mode),
    .enc_of_table_sel  (cost_of_sel),
    .enc_of_rle_symbol (cost_of_rle),
    .enc_ml_mode       (cost_ml_mode),
    .enc_ml_table_sel  (cost_ml_sel),
    .enc_ml_rle_symbol (cost_ml_rle),
    .enc_cap           (cost_cap),
    .enc_seq_words     (cost_seq_words),
    .enc_last          (cost_last),
    .enc_lit_count     (cost_lit_count),
    .enc_seq_count     (cost_seq_count),
    .enc_buf           (cost_buf),
    .last_ratio        (last_ratio)
  );

  // Huffman code builder
  zenc_huf_build u_huf_build (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (huf_start),
    .lit_count     (huf_lit_count),
    .done          (huf_done),
    .dump_valid    (dump_valid),
    .dump_addr     (dump_addr),
    .dump_data     (dump_data),
    .present_count (huf_present_count),
    .rle_byte      (huf_rle_byte),
    .new_valid     (huf_new_valid),
    .new_bits      (huf_new_bits),
    .desc_len      (huf_desc_len),
    .repeat_ok     (huf_repeat_ok),
    .repeat_bits   (huf_repeat_bits),
    .commit_new    (huf_commit_new),
    .prev_clear    (huf_prev_clear),
    .load_start    (load_start),
    .build_release (huf_release),
    .load_done     (load_done),
    .code_write    (code_write),
    .code_addr     (code_addr),
    .code_wdata    (code_wdata),
    .ob_req        (huf_ob_req),
    .ob_req_addr   (huf_ob_addr),
    .ob_req_data   (huf_ob_data),
    .ob_grant      (ob_grant[0])
  );

  // Check a repeat table against the one the decoder holds
  always_comb begin
    next_block_type = cost_block_type;
    next_literal_mode = cost_literal_mode;
    if (cost_literal_mode == LITERAL_REPEAT
        && !(decoder_valid && loaded_by_build && loaded_tag == cost_assumed_tag)) begin
      if (cost_new_valid) begin
        next_literal_mode = LITERAL_NEW;
      end else begin
        next_literal_mode = LITERAL_RAW;
        if (cost_seq_count == '0) begin
          next_block_type = BLOCK_RAW;
        end
      end
    end
  end

  assign next_load = next_block_type == BLOCK_COMPRESSED && next_literal_mode == LITERAL_NEW;

  // Encode a built block once the output buffer is free
  assign encode_start = built && !encode_busy && !drain_busy && !drain_start;
  assign load_start = encode_start && next_load;
  assign huf_release = encode_start && !next_load;

  // Start the sequence encoder from the registered descriptor
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      seq_start <= 1'b0;
    end else begin
      seq_start <= encode_start && next_block_type == BLOCK_COMPRESSED;
    end
  end

  // Take the descriptor into the encode stage
  always_ff @(posedge clk) begin
    if (encode_start) begin
      run_set <= cost_buf;
      run_block_type <= next_block_type;
      run_literal_mode <= next_literal_mode;
      run_last <= cost_last;
      run_lit_count <= cost_lit_count;
      run_seq_count <= cost_seq_count;
      run_seq_words <= cost_seq_words;
      run_cap <= cost_cap;
      run_rle_byte <= cost_rle_byte;
      run_desc_len <= huf_desc_len;
      run_ll_mode <= cost_ll_mode;
      run_ll_sel <= cost_ll_sel;
      run_ll_rle <= cost_ll_rle;
      run_of_mode <= cost_of_mode;
      run_of_sel <= cost_of_sel;
      run_of_rle <= cost_of_rle;
      run_ml_mode <= cost_ml_mode;
      run_ml_sel <= cost_ml_sel;
      run_ml_rle <= cost_ml_rle;
      run_seq_base <= 8'd0 - cost_seq_words;
      segment <= (cost_lit_count + 13'd3) >> 2;
    end
  end

  assign run_huffman = run_block_type == BLOCK_COMPRESSED && run_literal_mode[1];

  // Lay out the four streams
  always_ff @(posedge clk) begin
    stream_first[0] <= '0;
    stream_first[1] <= segment;
    stream_first[2] <= segment << 1;
    stream_first[3] <= segment + (segment << 1);
    stream_length[0] <= segment;
    stream_length[1] <= segment;
    stream_length[2] <= segment;
    stream_length[3] <= run_lit_count - segment - (segment << 1);
    stream_base[0] <= 8'd8;
    stream_base[1] <= 8'd8 + run_cap;
    stream_base[2] <= 8'd8 + (run_cap << 1);
    stream_base[3] <= 8'd8 + run_cap + (run_cap << 1);
  end

  // Run the encode stage
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      encode_busy <= 1'b0;
      load_busy <= 1'b0;
      seq_busy <= 1'b0;
      lanes_pending <= 1'b0;
      decoder_valid <= 1'b0;
      loaded_tag <= '0;
      loaded_by_build <= 1'b0;
    end else if (encode_start) begin
      encode_busy <= 1'b1;
      load_busy <= next_load;
      seq_busy <= next_block_type == BLOCK_COMPRESSED;
      lanes_pending <= next_block_type == BLOCK_COMPRESSED && next_literal_mode[1];
      if (next_load) begin
        loaded_tag <= cost_tag;
        // Mark a table loaded in place of a repeat: no build chose it, and
        // its tag can equal an older build's once the tag wraps
        loaded_by_build <= cost_literal_mode == LITERAL_NEW;
        decoder_valid <= 1'b0;
      end
    end else if (encode_busy) begin
      if (load_done) begin
        load_busy <= 1'b0;
      end
      if (seq_done) begin
        seq_busy <= 1'b0;
      end
      if (lanes_start) begin
        lanes_pending <= 1'b0;
      end
      if (encode_finish) begin
        encode_busy <= 1'b0;
        if (run_huffman && run_literal_mode == LITERAL_NEW && !overflow_seen) begin
          decoder_valid <= 1'b1;
        end
        if (run_last) begin
          decoder_valid <= 1'b0;
        end
      end
    end
  end

  // Start the lanes once the code copies hold the table
  // The stream layout registers settle two cycles after the encode start.
  logic [1:0] layout_age;

  always_ff @(posedge clk) begin
    if (!core_reset_n || encode_start) begin
      layout_age <= '0;
    end else if (layout_age != 2'd3) begin
      layout_age <= layout_age + 2'd1;
    end
  end

  assign lanes_start = encode_busy && lanes_pending && !load_busy && layout_age == 2'd3;
  assign lanes_busy = |lane_active;
  assign encode_finish = encode_busy && !load_busy && !seq_busy && !lanes_pending && !lanes_busy
                         && layout_age == 2'd3;

  always_ff @(posedge clk) begin
    if (!core_reset_n || encode_start) begin
      overflow_seen <= 1'b0;
    end else if (|(lane_done & lane_overflow)) begin
      overflow_seen <= 1'b1;
    end
  end

  // Huffman lanes, each taking the streams lane, lane + LANES, ...
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] stream;
    logic       next_pass;

    assign stream = lane_pass[lane] * 2'(LANES) + 2'(lane);

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        lane_active[lane] <= 1'b0;
        lane_pass[lane] <= '0;
      end else if (lanes_start) begin
        lane_active[lane] <= 1'b1;
      end else if (lane_done[lane]) begin
        // Step to the next stream when a pass ends, so that the start of the
        // next pass, and of the next block's first, reads that stream's layout
        if (lane_pass[lane] == 2'(PASSES - 1)) begin
          lane_active[lane] <= 1'b0;
          lane_pass[lane] <= '0;
        end else begin
          lane_pass[lane] <= lane_pass[lane] + 2'd1;
        end
      end
    end

    // Start the next pass one cycle after the lane finishes the last
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        next_pass <= 1'b0;
      end else begin
        next_pass <= lane_done[lane] && lane_pass[lane] != 2'(PASSES - 1);
      end
    end

    assign lane_start[lane] = lanes_start || next_pass;

    // Keep each stream's length for the drain
    always_ff @(posedge clk) begin
      if (lane_done[lane]) begin
        stream_result[stream] <= lane_result[lane];
      end
    end

    zenc_huf_lane u_lane (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .start         (lane_start[lane]),
      .stream_first  (stream_first[stream]),
      .stream_length (stream_length[stream]),
      .region_base   (stream_base[stream]),
      .region_words  (run_cap),
      .lb_req        (lane_lb_req[lane]),
      .lb_req_addr   (lane_lb_addr[lane]),
      .lb_grant      (lane_lb_grant[lane]),
      .lb_rdata      (lb_read_data),
      .code_read     (lane_code_read[lane]),
      .code_addr     (lane_code_addr[lane]),
      .code_rdata    (lane_code_rdata[lane]),
      .ob_req        (lane_ob_req[lane]),
      .ob_req_addr   (lane_ob_addr[lane]),
      .ob_req_data   (lane_ob_data[lane]),
      .ob_grant      (lane_ob_grant[lane]),
      .done          (lane_done[lane]),
      .result_length (lane_result[lane]),
      .overflow      (lane_overflow[lane])
    );

    // Own code copy, written by the load
    zenc_sram_1rw #(
      .WORDS (256),
      .WIDTH (32)
    ) u_code (
      .clk        (clk),
      .enable     (code_write || lane_code_read[lane]),
      .write      (code_write),
      .address    (code_write ? code_addr : lane_code_addr[lane]),
      .write_data (code_wdata),
      .read_data  (lane_code_rdata[lane])
    );

    assign ob_req[lane + 1] = lane_ob_req[lane];
    assign ob_req_addr[lane + 1] = lane_ob_addr[lane];
    assign ob_req_data[lane + 1] = lane_ob_data[lane];
    assign lane_ob_grant[lane] = ob_grant[lane + 1];
  end

  // Sequence section
  zenc_seq_enc u_seq_enc (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (seq_start),
    .seq_count     (run_seq_count),
    .ll_mode       (run_ll_mode),
    .ll_table_sel  (run_ll_sel),
    .ll_rle_symbol (run_ll_rle),
    .of_mode       (run_of_mode),
    .of_table_sel  (run_of_sel),
    .of_rle_symbol (run_of_rle),
    .ml_mode       (run_ml_mode),
    .ml_table_sel  (run_ml_sel),
    .ml_rle_symbol (run_ml_rle),
    .ll_read_sel   (ll_read_sel),
    .ll_table_log  (ll_table_log),
    .ll_norm_flat  (ll_norm_flat),
    .ll_cumul_flat (ll_cumul_flat),
    .ll_state_flat (ll_state_flat),
    .of_read_sel   (of_read_sel),
    .of_table_log  (of_table_log),
    .of_norm_flat  (of_norm_flat),
    .of_cumul_flat (of_cumul_flat),
    .of_state_flat (of_state_flat),
    .ml_read_sel   (ml_read_sel),
    .ml_table_log  (ml_table_log),
    .ml_norm_flat  (ml_norm_flat),
    .ml_cumul_flat (ml_cumul_flat),
    .ml_state_flat (ml_state_flat),
    .region_base   (run_seq_base),
    .sb_read       (sb_read),
    .sb_addr       (sb_addr),
    .sb_rdata      (sb_rdata[run_set]),
    .ob_req        (seq_ob_req),
    .ob_req_addr   (seq_ob_addr),
    .ob_req_data   (seq_ob_data),
    .ob_grant      (ob_grant[SEQ_WRITER]),
    .done          (seq_done),
    .section_len   (seq_section_len)
  );

  assign ob_req[0] = huf_ob_req;
  assign ob_req_addr[0] = huf_ob_addr;
  assign ob_req_data[0] = huf_ob_data;
  assign ob_req[SEQ_WRITER] = seq_ob_req;
  assign ob_req_addr[SEQ_WRITER] = seq_ob_addr;
  assign ob_req_data[SEQ_WRITER] = seq_ob_data;

  // Grant one output-buffer write a cycle, in turn
  function automatic logic [WRITERS-1:0] ob_pick(input logic [WRITERS-1:0] requests,
                                                 input logic [WRITERS-1:0] first);
    logic [2*WRITERS-1:0] doubled;
    logic [2*WRITERS-1:0] chosen;
    doubled = {requests, requests};
    chosen = doubled & ~(doubled - {{WRITERS{1'b0}}, first});
    return chosen[WRITERS-1:0] | chosen[2*WRITERS-1:WRITERS];
  endfunction

  assign ob_grant = drain_busy ? '0 : ob_pick(ob_req, ob_priority);

  // Rotate the priority past the granted writer
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ob_priority <= WRITERS'(1);
    end else if (ob_grant != '0) begin
      ob_priority <= {ob_grant[WRITERS-2:0], ob_grant[WRITERS-1]};
    end
  end

  // Pick the granted writer's word
  always_comb begin
    ob_address = out_ob_addr;
    ob_write_data = ob_req_data[0];
    for (int writer = 0; writer < WRITERS; writer++) begin
      if (ob_grant[writer]) begin
        ob_address = ob_req_addr[writer];
        ob_write_data = ob_req_data[writer];
      end
    end
  end

  assign ob_write = ob_grant != '0;
  assign ob_enable = ob_write || out_ob_read;

  zenc_sram_1rw #(
    .WORDS (256),
    .WIDTH (128)
  ) u_out_buf (
    .clk        (clk),
    .enable     (ob_enable),
    .write      (ob_write),
    .address    (ob_address),
    .write_data (ob_write_data),
    .read_data  (ob_rdata)
  );

  // Grant one literal-buffer read a cycle to the lanes, in turn
  function automatic logic [LANES-1:0] lb_pick(input logic [LANES-1:0] requests,
                                               input logic [LANES-1:0] first);
    logic [2*LANES-1:0] doubled;
    logic [2*LANES-1:0] chosen;
    doubled = {requests, requests};
    chosen = doubled & ~(doubled - {{LANES{1'b0}}, first});
    return chosen[LANES-1:0] | chosen[2*LANES-1:LANES];
  endfunction

  assign lane_lb_grant = lb_pick(lane_lb_req, lb_priority);
  assign lane_lb_read = lane_lb_grant != '0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lb_priority <= LANES'(1);
    end else if (lane_lb_grant != '0) begin
      lb_priority <= {lane_lb_grant[LANES-2:0], lane_lb_grant[LANES-1]};
    end
  end

  always_comb begin
    lane_lb_address = lane_lb_addr[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_lb_grant[lane]) begin
        lane_lb_address = lane_lb_addr[lane];
      end
    end
  end

  // Steer each buffer set's ports to the stage that owns it
  for (genvar set = 0; set < 2; set++) begin : g_buffers
    always_comb begin
      lb_write[set] = 1'b0;
      lb_enable[set] = 1'b0;
      lb_address[set] = lane_lb_address;
      if (intake_grant && intake_buf == set[0]) begin
        lb_write[set] = lb_write_in;
        lb_enable[set] = lb_write_in;
        lb_address[set] = lb_addr_in;
      end else if (drain_busy && drain_set == set[0]) begin
        lb_enable[set] = out_lb_read;
        lb_address[set] = out_lb_addr;
      end else if (encode_busy && run_set == set[0]) begin
        lb_enable[set] = lane_lb_read;
      end
    end

    always_comb begin
      sb_write[set] = 1'b0;
      sb_enable[set] = 1'b0;
      sb_address[set] = sb_addr;
      if (intake_grant && intake_buf == set[0]) begin
        sb_write[set] = sb_write_in;
        sb_enable[set] = sb_write_in;
        sb_address[set] = sb_addr_in;
      end else if (encode_busy && run_set == set[0]) begin
        sb_enable[set] = sb_read;
      end
    end
  end

  zenc_sram_1rw #(
    .WORDS (256),
    .WIDTH (128)
  ) u_lit_buf0 (
    .clk        (clk),
    .enable     (lb_enable[0]),
    .write      (lb_write[0]),
    .address    (lb_address[0]),
    .write_data (lb_wdata_in),
    .read_data  (lb_rdata[0])
  );

  zenc_sram_1rw #(
    .WORDS (256),
    .WIDTH (128)
  ) u_lit_buf1 (
    .clk        (clk),
    .enable     (lb_enable[1]),
    .write      (lb_write[1]),
    .address    (lb_address[1]),
    .write_data (lb_wdata_in),
    .read_data  (lb_rdata[1])
  );

  zenc_sram_1rw #(
    .WORDS (256),
    .WIDTH (128)
  ) u_seq_buf0 (
    .clk        (clk),
    .enable     (sb_enable[0]),
    .write      (sb_write[0]),
    .address    (sb_address[0]),
    .write_data (sb_wdata_in),
    .read_data  (sb_rdata[0])
  );

  zenc_sram_1rw #(
    .WORDS (256),
    .WIDTH (128)
  ) u_seq_buf1 (
    .clk        (clk),
    .enable     (sb_enable[1]),
    .write      (sb_write[1]),
    .address    (sb_address[1]),
    .write_data (sb_wdata_in),
    .read_data  (sb_rdata[1])
  );

  assign lb_read_data = lb_rdata[drain_busy ? drain_set : run_set];

  // Hand the block to the drain
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      drain_start <= 1'b0;
      drain_busy <= 1'b0;
      drain_set <= 1'b0;
      drain_block_type <= '0;
      drain_literal_mode <= '0;
    end else begin
      drain_start <= encode_finish;
      if (encode_finish) begin
        drain_busy <= 1'b1;
        drain_set <= run_set;
        drain_block_type <= (overflow_seen && run_seq_count == '0) ? BLOCK_RAW : run_block_type;
        drain_literal_mode <= overflow_seen ? LITERAL_RAW : run_literal_mode;
      end else if (drain_done) begin
        drain_busy <= 1'b0;
      end
    end
  end

  assign drain_holds_lb = (run_block_type == BLOCK_RAW)
                          || (overflow_seen && run_seq_count == '0)
                          || (run_block_type == BLOCK_COMPRESSED
                              && (overflow_seen || run_literal_mode == LITERAL_RAW));

  zenc_out u_out (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .rst_n_port   (rst_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_bytes    (out_bytes),
    .out_last     (out_last),
    .start        (drain_start),
    .block_type   (drain_block_type),
    .literal_mode (drain_literal_mode),
    .last         (run_last),
    .lit_count    (run_lit_count),
    .rle_byte     (run_rle_byte),
    .tree_len     (run_desc_len),
    .stream_len0  (stream_result[0]),
    .stream_len1  (stream_result[1]),
    .stream_len2  (stream_result[2]),
    .stream_len3  (stream_result[3]),
    .stream_base0 (stream_base[0]),
    .stream_base1 (stream_base[1]),
    .stream_base2 (stream_base[2]),
    .stream_base3 (stream_base[3]),
    .seq_len      (seq_section_len),
    .seq_base     (run_seq_base),
    .ob_read      (out_ob_read),
    .ob_addr      (out_ob_addr),
    .ob_rdata     (ob_rdata),
    .lb_read      (out_lb_read),
    .lb_addr      (out_lb_addr),
    .lb_rdata     (lb_read_data),
    .done         (drain_done)
  );

endmodule
