// Kilkee-ZENC top-level testbench

module zenc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Limits
  localparam longint StallLimit = 40000;
  localparam longint CycleLimit = 3000000;
  localparam int PollLimit = 300;
  localparam int WaitStateLimit = 12;
  localparam int ReleaseLowCycles = 3;
  localparam real ApbHalfPeriod = 5.003;

  // Drive inputs this long after an edge, since Verilator may let a write at the edge reach the flops
  localparam real Skew = 0.1;
  localparam real ApbSkew = 1.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;

  // Literal and sequence streams
  logic         lit_valid = 1'b0;
  logic         lit_ready;
  logic [127:0] lit_data = '0;
  logic [4:0]   lit_bytes = '0;
  logic         lit_last = 1'b0;
  logic         seq_valid = 1'b0;
  logic         seq_ready;
  logic [63:0]  seq_data = '0;
  logic         seq_last = 1'b0;

  // Sideband and output stream
  logic         mf_valid;
  logic         mf_raw;
  logic [3:0]   mf_depth;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic         out_last;

  // APB
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Scan, held off
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  kilkee_zenc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .lit_valid   (lit_valid),
    .lit_ready   (lit_ready),
    .lit_data    (lit_data),
    .lit_bytes   (lit_bytes),
    .lit_last    (lit_last),
    .seq_valid   (seq_valid),
    .seq_ready   (seq_ready),
    .seq_data    (seq_data),
    .seq_last    (seq_last),
    .mf_valid    (mf_valid),
    .mf_raw      (mf_raw),
    .mf_depth    (mf_depth),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_bytes   (out_bytes),
    .out_last    (out_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case contents
  string        test;
  real          period = 1.25;
  real          base_period = 1.25;
  byte          item_kind [$];
  longint       item_a [$];
  longint       item_b [$];
  longint       item_c [$];
  longint       item_d [$];
  longint       item_e [$];
  string        item_name [$];

  int           blk_index [$];
  bit           blk_last [$];
  bit           blk_declined [$];
  int           blk_cut [$];
  int           blk_latency_bound [$];
  int           blk_latency_model [$];
  int           blk_span [$];
  int           blk_build [$];
  longint       blk_sideband [$];
  longint       blk_accepted [$];
  int           blk_depth [$];
  logic [15:0]  blk_mask [$];
  logic [15:0]  blk_strict [$];
  int           blk_lit_first [$];
  int           blk_lit_count [$];
  int           blk_seq_first [$];
  int           blk_seq_count [$];
  logic [63:0]  blk_descriptor [$];
  int           blk_out_first [$];
  int           blk_out_count [$];

  logic [127:0] lit_word [$];
  logic [4:0]   lit_count [$];
  bit           lit_end [$];
  logic [63:0]  seq_word [$];
  logic [127:0] out_word [$];
  logic [4:0]   out_count [$];
  bit           out_end [$];

  // Run state
  longint       cycle = 0;
  longint       pclk_cycle = 0;
  longint       last_progress = 0;
  longint       apb_release_pclk = -100;
  string        doing = "starting";
  int           core_epoch = 0;
  bit           core_resetting = 1'b0;
  bit           apb_resetting = 1'b0;
  int           since_release = 0;
  int           pace = 0;
  int           out_percent = 100;
  int           source_percent = 100;
  logic [31:0]  out_random = 32'h1;
  logic [31:0]  source_random = 32'h1;
  bit           cut_reached = 1'b0;
  bit           failed = 1'b0;

  int           expect_word [$];
  int           expect_block [$];
  int           sideband_block [$];
  longint       last_beat_cycle [$];
  int           beat_in_block = 0;
  longint       first_beat_cycle = 0;
  longint       previous_beat_cycle = -10;
  longint       consecutive_beats = 0;
  longint       beats_checked = 0;
  int           blocks_sent = 0;
  int           blocks_out = 0;
  int           sidebands = 0;
  int           strict_sidebands = 0;
  int           builds_timed = 0;
  int           core_resets = 0;
  int           apb_resets = 0;
  int           apb_accesses = 0;
  int           apb_waits = 0;
  bit           held_valid = 1'b0;
  bit           lit_ready_seen = 1'b0;
  bit           seq_ready_seen = 1'b0;
  logic [127:0] held_data;
  logic [4:0]   held_bytes;
  logic         held_last;

  // Report the first failure only; $finish lets the current time step run on
  task automatic fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0d] %s: %s", cycle, test, doing);
      $display("BENCH FAIL %s", why);
    end
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Read the case file
  task automatic load_case(input string path);
    int    handle;
    int    fields;
    int    current;
    int    pending_cut;
    int    pending_bound;
    int    pending_model;
    int    pending_span;
    int    pending_build;
    int    line_number;
    string line;
    string word;
    longint a, b, c, d, e, f, g, h;
    logic [127:0] wide;
    logic [63:0]  narrow;

    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    current = -1;
    pending_cut = -1;
    pending_bound = 0;
    pending_model = 0;
    pending_span = 0;
    pending_build = 0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() < 1 || line[0] == "#" || line[0] == "\n") continue;
      fields = 0;
      case (line[0])
        "B": begin
          fields = $sscanf(line, "B %d %d %d %d %d %h %h %h", a, b, c, d, e, f, g, h);
          if (fields != 8) fail($sformatf("%s:%0d unreadable", path, line_number));
          blk_index.push_back(int'(a));
          blk_last.push_back(b != 0);
          blk_declined.push_back(c != 0);
          blk_cut.push_back(pending_cut);
          blk_latency_bound.push_back(pending_bound);
          blk_latency_model.push_back(pending_model);
          blk_span.push_back(pending_span);
          blk_build.push_back(pending_build);
          blk_sideband.push_back(-1);
          blk_accepted.push_back(0);
          blk_depth.push_back(int'(f));
          blk_mask.push_back(16'(g));
          blk_strict.push_back(16'(h));
          blk_lit_first.push_back(lit_word.size());
          blk_lit_count.push_back(0);
          blk_seq_first.push_back(seq_word.size());
          blk_seq_count.push_back(0);
          blk_descriptor.push_back('0);
          blk_out_first.push_back(out_word.size());
          blk_out_count.push_back(0);
          current = blk_index.size() - 1;
          pending_cut = -1;
          pending_bound = 0;
          pending_model = 0;
          pending_span = 0;
          pending_build = 0;
          item_kind.push_back("B");
          item_a.push_back(current);
          item_b.push_back(0);
          item_c.push_back(0);
          item_d.push_back(0);
          item_e.push_back(0);
          item_name.push_back("");
          fields = -1;
        end
        "L": begin
          fields = $sscanf(line, "L %h %d %h", a, b, wide);
          if (fields != 3 || current < 0) fail($sformatf("%s:%0d unreadable", path, line_number));
          lit_count.push_back(5'(a));
          lit_end.push_back(b != 0);
          lit_word.push_back(wide);
          blk_lit_count[current] = blk_lit_count[current] + 1;
          fields = -1;
        end
        "S": begin
          fields = $sscanf(line, "S %h", narrow);
          if (fields != 1 || current < 0) fail($sformatf("%s:%0d unreadable", path, line_number));
          seq_word.push_back(narrow);
          blk_seq_count[current] = blk_seq_count[current] + 1;
          fields = -1;
        end
        "D": begin
          fields = $sscanf(line, "D %h", narrow);
          if (fields != 1 || current < 0) fail($sformatf("%s:%0d unreadable", path, line_number));
          blk_descriptor[current] = narrow;
          fields = -1;
        end
        "O": begin
          fields = $sscanf(line, "O %h %d %h", a, b, wide);
          if (fields != 3 || current < 0) fail($sformatf("%s:%0d unreadable", path, line_number));
          out_count.push_back(5'(a));
          out_end.push_back(b != 0);
          out_word.push_back(wide);
          blk_out_count[current] = blk_out_count[current] + 1;
          fields = -1;
        end
        "R", "E", "H": fields = -1;
        "C": begin
          fields = $sscanf(line, "C %d", a);
          pending_cut = int'(a);
          fields = (fields == 1) ? -1 : 0;
        end
        "N": begin
          fields = $sscanf(line, "N %d %d", a, b);
          pending_bound = int'(a);
          pending_model = int'(b);
          fields = (fields == 2) ? -1 : 0;
        end
        "M": begin
          fields = $sscanf(line, "M %d %d", a, b);
          pending_span = int'(a);
          pending_build = int'(b);
          fields = (fields == 2 && a > b) ? -1 : 0;
        end
        "X": begin
          word = "";
          void'($sscanf(line, "X %s", word));
          a = 0;
          b = 0;
          c = 0;
          d = 0;
          e = 0;
          if (word == "core" && $sscanf(line, "X core %d %d %d", a, b, c) == 3) begin
            item_kind.push_back("K");
          end else if (word == "apb" && $sscanf(line, "X apb %d %d %h %h %h", a, b, c, d, e) == 5) begin
            item_kind.push_back("A");
          end else begin
            fail($sformatf("%s:%0d unreadable", path, line_number));
          end
          item_a.push_back(a);
          item_b.push_back(b);
          item_c.push_back(c);
          item_d.push_back(d);
          item_e.push_back(e);
          item_name.push_back("");
          fields = -1;
        end
        "W", "I", "Q", "U", "P", "T", "Y", "V", "F", "G", "J": begin
          a = 0;
          b = 0;
          c = 0;
          d = 0;
          if (line[0] == "W") fields = ($sscanf(line, "W %h %h %d", a, b, c) == 3) ? -1 : 0;
          if (line[0] == "I") fields = ($sscanf(line, "I %h %h %d", a, b, c) == 3) ? -1 : 0;
          if (line[0] == "Q") fields = ($sscanf(line, "Q %h %h %h %d", a, b, c, d) == 4) ? -1 : 0;
          if (line[0] == "U") fields = ($sscanf(line, "U %h %h %h", a, b, c) == 3) ? -1 : 0;
          if (line[0] == "P") fields = ($sscanf(line, "P %d", a) == 1) ? -1 : 0;
          if (line[0] == "T") fields = ($sscanf(line, "T %d", a) == 1) ? -1 : 0;
          if (line[0] == "Y") fields = ($sscanf(line, "Y %d %d", a, b) == 2) ? -1 : 0;
          if (line[0] == "V") fields = ($sscanf(line, "V %d %d", a, b) == 2) ? -1 : 0;
          if (line[0] == "F") fields = -1;
          if (line[0] == "J") fields = ($sscanf(line, "J %h %d %h %h", a, b, c, d) == 4) ? -1 : 0;
          if (line[0] == "G") fields = ($sscanf(line, "G %d", a) == 1) ? -1 : 0;
          item_kind.push_back(line[0]);
          item_a.push_back(a);
          item_b.push_back(b);
          item_c.push_back(c);
          item_d.push_back(d);
          item_e.push_back(0);
          item_name.push_back("");
        end
        "Z": begin
          fields = $sscanf(line, "Z %s %d %d %d %d", word, a, b, c, d);
          fields = (fields == 5) ? -1 : 0;
          item_kind.push_back("Z");
          item_a.push_back(a);
          item_b.push_back(b);
          item_c.push_back(c);
          item_d.push_back(d);
          item_e.push_back(0);
          item_name.push_back(word);
        end
        default: fields = 0;
      endcase
      if (fields != -1) fail($sformatf("%s:%0d unreadable: %s", path, line_number, line));
    end
    $fclose(handle);

    // Check the block records against their counts
    foreach (blk_index[index]) begin
      if (blk_lit_count[index] < 1) fail($sformatf("block %0d has no literal word", blk_index[index]));
      if (!lit_end[blk_lit_first[index] + blk_lit_count[index] - 1]) begin
        fail($sformatf("block %0d does not end its literals", blk_index[index]));
      end
      if (!blk_declined[index] && blk_cut[index] < 0 && blk_out_count[index] < 1) begin
        fail($sformatf("block %0d has no expected output", blk_index[index]));
      end
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.25;
    base_period = period;
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    #3.37;
    forever #(ApbHalfPeriod) apb_pclk = ~apb_pclk;
  end

  // Count cycles and drive out_ready
  always @(posedge clk) begin
    cycle = cycle + 1;
    #Skew;
    out_random = xorshift(out_random);
    source_random = xorshift(source_random);
    if (out_percent >= 100) begin
      out_ready = 1'b1;
    end else begin
      out_ready = (out_random % 100) < out_percent;
    end
  end

  always @(posedge apb_pclk) begin
    pclk_cycle = pclk_cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > StallLimit) fail($sformatf("watchdog: no progress for %0d cycles", StallLimit));
    if (cycle > CycleLimit) fail("watchdog: cycle limit");
  end

  // Check the core-side ports
  always @(posedge clk) begin
    logic [127:0] mask;
    int           word;
    int           block;

    if (!rst_n) begin
      since_release = 0;
      held_valid = 1'b0;
      lit_ready_seen = 1'b0;
      seq_ready_seen = 1'b0;
      if (lit_ready || seq_ready || out_valid || mf_valid) begin
        fail($sformatf("stream handshake open while rst_n is low (lit_ready %b seq_ready %b out_valid %b mf_valid %b)",
                       lit_ready, seq_ready, out_valid, mf_valid));
      end
    end else begin
      if (since_release < 2 && (lit_ready || seq_ready)) begin
        fail($sformatf("intake ready at edge %0d after the release of rst_n", since_release + 1));
      end
      if (lit_ready && !lit_ready_seen) begin
        $display("zenc_tb: lit_ready rose at edge %0d after the release of rst_n", since_release + 1);
        lit_ready_seen = 1'b1;
      end
      if (seq_ready && !seq_ready_seen) begin
        $display("zenc_tb: seq_ready rose at edge %0d after the release of rst_n", since_release + 1);
        seq_ready_seen = 1'b1;
      end
      if (since_release < 100000) since_release = since_release + 1;

      // Output held while stalled
      if (held_valid) begin
        if (!out_valid || out_data != held_data || out_bytes != held_bytes || out_last != held_last) begin
          fail("output word changed while out_ready was low");
        end
      end
      held_valid = out_valid && !out_ready;
      held_data = out_data;
      held_bytes = out_bytes;
      held_last = out_last;

      // Output beat against the model
      if (out_valid && out_ready) begin
        last_progress = cycle;
        if (expect_word.size() == 0) fail("output beat with no block expected");
        word = expect_word.pop_front();
        block = expect_block.pop_front();
        mask = (out_count[word] >= 16) ? '1 : ((128'd1 << (8 * out_count[word])) - 128'd1);
        if (out_bytes != out_count[word] || out_last != out_end[word] || ((out_data ^ out_word[word]) & mask) != '0) begin
          $display("[%0d] block %0d beat %0d: expected bytes %0d last %0d data %032h", cycle, blk_index[block],
                   beat_in_block, out_count[word], out_end[word], out_word[word] & mask);
          $display("[%0d] block %0d beat %0d: got      bytes %0d last %0d data %032h", cycle, blk_index[block],
                   beat_in_block, out_bytes, out_last, out_data & mask);
          fail($sformatf("output of block %0d differs at beat %0d", blk_index[block], beat_in_block));
        end
        beats_checked++;
        if (previous_beat_cycle == cycle - 1) consecutive_beats++;
        previous_beat_cycle = cycle;
        if (beat_in_block == 0) begin
          first_beat_cycle = cycle;

          // Time the build of a block that entered an empty pipeline
          // The build starts the cycle after the sideband word, and the cycles from its end to
          // the first output word are fixed for the blocks that carry a span.
          if (blk_span[block] > 0) begin
            if (blk_sideband[block] < 0) fail($sformatf("block %0d: first output word before its sideband word", blk_index[block]));
            $display("zenc_tb: block %0d build %0d cycles, cycle model %0d", blk_index[block],
                     cycle - blk_sideband[block] - (blk_span[block] - blk_build[block]), blk_build[block]);
            if (cycle - blk_sideband[block] != blk_span[block]) begin
              fail($sformatf("block %0d: build took %0d cycles, the cycle model gives %0d", blk_index[block],
                             cycle - blk_sideband[block] - (blk_span[block] - blk_build[block]), blk_build[block]));
            end
            builds_timed++;
            blk_span[block] = -blk_span[block];
          end
        end
        beat_in_block = beat_in_block + 1;
        if (out_last) begin
          $display("[%0d] block %0d output matches the model (%0d beats in %0d cycles)", cycle, blk_index[block],
                   beat_in_block, cycle - first_beat_cycle + 1);
          last_beat_cycle.push_back(cycle);
          beat_in_block = 0;
          blocks_out++;

          // Hold a lone block's latency to the cycle model
          if (blk_latency_bound[block] > 0) begin
            $display("zenc_tb: block %0d latency %0d cycles, cycle model %0d, bound %0d", blk_index[block],
                     cycle - blk_accepted[block], blk_latency_model[block], blk_latency_bound[block]);
            if (cycle - blk_accepted[block] > blk_latency_bound[block]) begin
              fail($sformatf("block %0d took %0d cycles from its last input word to its last output word, above the bound of %0d",
                             blk_index[block], cycle - blk_accepted[block], blk_latency_bound[block]));
            end
          end
        end
      end

      // Sideband word
      if (mf_valid) begin
        last_progress = cycle;
        if (sideband_block.size() == 0) fail("sideband word with no block waiting for it");
        block = sideband_block.pop_front();
        sidebands++;
        blk_sideband[block] = cycle;
        $display("[%0d] block %0d sideband word: mf_raw %0d mf_depth %0d", cycle, blk_index[block], mf_raw, mf_depth);
        if (mf_raw != blk_declined[block]) begin
          fail($sformatf("block %0d: mf_raw %0d, expected %0d", blk_index[block], mf_raw, blk_declined[block]));
        end
        if (!blk_mask[block][mf_depth]) begin
          fail($sformatf("block %0d: mf_depth %0d, expected one of mask %04h (model %0d)", blk_index[block],
                         mf_depth, blk_mask[block], blk_depth[block]));
        end

        // Pin the depth once every earlier block has drained, since its pricing has then finished
        if (expect_block.size() == 0 || expect_block[0] == block) begin
          strict_sidebands++;
          if (!blk_strict[block][mf_depth]) begin
            fail($sformatf("block %0d: mf_depth %0d after the previous block drained, expected one of mask %04h",
                           blk_index[block], mf_depth, blk_strict[block]));
          end
        end
      end
    end
  end

  // Check the APB side while it is in reset
  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_pready) fail("apb_pready high while apb_presetn is low");
  end

  // Stream drivers
  task automatic idle_cycle(input int epoch, output bit aborted);
    @(posedge clk);
    #Skew;
    aborted = (core_epoch != epoch);
  endtask

  task automatic drive_literals(input int block, input longint start, input int epoch);
    int count;
    int first;
    bit aborted;
    bit accepted;
    count = blk_lit_count[block];
    first = blk_lit_first[block];
    for (int index = 0; index < count; index++) begin
      while (pace > 0 && cycle < start + (longint'(index + 1) * pace) / count) begin
        idle_cycle(epoch, aborted);
        if (aborted) return;
      end
      while (source_percent < 100 && (source_random % 100) >= source_percent) begin
        idle_cycle(epoch, aborted);
        if (aborted) return;
      end
      lit_valid = 1'b1;
      lit_data = lit_word[first + index];
      lit_bytes = lit_count[first + index];
      lit_last = lit_end[first + index];
      if (blk_cut[block] == index) begin
        cut_reached = 1'b1;
        return;
      end
      do begin
        @(posedge clk);
        accepted = lit_ready;
        #Skew;
        if (core_epoch != epoch) return;
      end while (!accepted);
      last_progress = cycle;
      lit_valid = 1'b0;
      lit_last = 1'b0;
    end
  endtask

  task automatic drive_sequences(input int block, input longint start, input int epoch);
    int count;
    int first;
    bit aborted;
    bit accepted;
    count = blk_seq_count[block] + ((blk_cut[block] < 0) ? 1 : 0);
    first = blk_seq_first[block];
    for (int index = 0; index < count; index++) begin
      while (pace > 0 && cycle < start + (longint'(index + 1) * pace) / count) begin
        idle_cycle(epoch, aborted);
        if (aborted) return;
      end
      while (source_percent < 100 && (source_random % 100) >= source_percent) begin
        idle_cycle(epoch, aborted);
        if (aborted) return;
      end
      seq_valid = 1'b1;
      if (index < blk_seq_count[block]) begin
        seq_data = seq_word[first + index];
        seq_last = 1'b0;
      end else begin
        seq_data = blk_descriptor[block];
        seq_last = 1'b1;
      end
      do begin
        @(posedge clk);
        accepted = seq_ready;
        #Skew;
        if (core_epoch != epoch) return;
      end while (!accepted);
      last_progress = cycle;
      seq_valid = 1'b0;
      seq_last = 1'b0;
    end
  endtask

  task automatic send_block(input int block);
    longint start;
    int     epoch;
    wait (!core_resetting && rst_n);
    #Skew;
    doing = $sformatf("sending block %0d", blk_index[block]);
    epoch = core_epoch;
    start = cycle;
    if (blk_cut[block] >= 0) begin
      cut_reached = 1'b0;
      fork
        drive_literals(block, start, epoch);
        drive_sequences(block, start, epoch);
      join_none
      wait (cut_reached);
      $display("[%0d] block %0d offered its word %0d; the core reset cuts it here", cycle, blk_index[block],
               blk_cut[block]);
      return;
    end
    if (!blk_declined[block]) begin
      for (int index = 0; index < blk_out_count[block]; index++) begin
        expect_word.push_back(blk_out_first[block] + index);
        expect_block.push_back(block);
      end
    end
    sideband_block.push_back(block);
    fork
      drive_literals(block, start, epoch);
      drive_sequences(block, start, epoch);
    join
    blk_accepted[block] = cycle;
    doing = $sformatf("waiting for the sideband word of block %0d", blk_index[block]);
    while (core_epoch == epoch && sideband_block.size() != 0) @(posedge clk);
    blocks_sent++;
    $display("[%0d] block %0d sent in %0d cycles: %0d literal words, %0d sequences, %s", cycle, blk_index[block],
             cycle - start, blk_lit_count[block], blk_seq_count[block],
             blk_declined[block] ? "declined" : "accepted");
  endtask

  // Core reset
  task automatic assert_core_reset(input int trigger, input int delay);
    int dropped;
    wait (!core_resetting);
    doing = "waiting to assert rst_n";
    if (trigger != 0) begin
      do @(posedge clk); while (!(out_valid && out_ready));
    end
    repeat (delay) @(posedge clk);
    @(posedge clk);
    #(period * 0.68);
    dropped = expect_word.size();
    rst_n = 1'b0;
    core_resetting = 1'b1;
    core_epoch++;
    core_resets++;
    last_progress = cycle;
    #0.01;
    if (lit_ready || seq_ready || out_valid || mf_valid) begin
      fail("stream handshake still open just after rst_n fell");
    end
    expect_word.delete();
    expect_block.delete();
    sideband_block.delete();
    beat_in_block = 0;
    $display("[%0d] rst_n asserted with lit_valid %b seq_valid %b; %0d expected beats dropped", cycle, lit_valid,
             seq_valid, dropped);
  endtask

  task automatic release_core_reset(input int hold);
    repeat (hold) @(posedge clk);
    #(period * 0.3);
    lit_valid = 1'b0;
    lit_last = 1'b0;
    seq_valid = 1'b0;
    seq_last = 1'b0;
    rst_n = 1'b1;
    core_resetting = 1'b0;
    last_progress = cycle;
    $display("[%0d] rst_n released", cycle);
  endtask

  // APB transfers
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit now, output logic [31:0] rdata, output bit error);
    int waits;
    bit ready;
    if (!now) begin
      @(posedge apb_pclk);
      #ApbSkew;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #ApbSkew;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      #ApbSkew;
      if (ready) break;
      waits++;
      if (waits > WaitStateLimit) fail($sformatf("apb_pready stayed low for address %03h", address));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_waits = waits;
    apb_accesses++;
    last_progress = cycle;
    if (waits > 0 && pclk_cycle - apb_release_pclk > WaitStateLimit) begin
      fail($sformatf("%0d wait states on address %03h", waits, address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expect_value,
                           input bit expect_error, input bit now);
    logic [31:0] rdata;
    bit          error;
    apb_transfer(1'b0, address, '0, now, rdata, error);
    if (error != expect_error || (rdata & mask) != expect_value) begin
      fail($sformatf("APB read %03h gave %08h error %0d, expected %08h under mask %08h error %0d", address, rdata,
                     error, expect_value, mask, expect_error));
    end
  endtask

  // APB reset, alone, while traffic goes on
  task automatic apb_reset(input int delay, input int hold, input logic [11:0] address, input logic [31:0] mask,
                           input logic [31:0] expect_value);
    logic [31:0] rdata;
    bit          error;
    repeat (delay) @(posedge clk);
    @(posedge apb_pclk);
    #3.7;
    apb_presetn = 1'b0;
    apb_resets++;
    #0.01;
    if (apb_pready) fail("apb_pready high just after apb_presetn fell");
    $display("[%0d] apb_presetn asserted", cycle);
    // Release within the same APB cycle for a negative hold, so no apb_pclk edge sees the pulse
    if (hold < 0) begin
      #2.4;
    end else begin
      repeat (hold) @(posedge clk);
      @(posedge apb_pclk);
      #6.1;
    end
    apb_presetn = 1'b1;
    apb_release_pclk = pclk_cycle;
    if (mask == '0) begin
      $display("[%0d] apb_presetn released; writing %03h in the first cycle", cycle, address);
      apb_transfer(1'b1, address, expect_value, 1'b1, rdata, error);
      if (error) fail($sformatf("APB write %03h in the first cycle after reset: pslverr", address));
    end else begin
      $display("[%0d] apb_presetn released; reading %03h in the first cycle", cycle, address);
      apb_check(address, mask, expect_value, 1'b0, 1'b1);
    end
    $display("[%0d] first access after the APB reset took %0d wait states", cycle, apb_waits);

    // Require apb_pready low through the setup cycle and the release of the two-flop synchronizer
    if (apb_waits + 1 < ReleaseLowCycles) begin
      fail($sformatf("apb_pready low for %0d cycles after apb_presetn rose, expected at least %0d", apb_waits + 1,
                     ReleaseLowCycles));
    end
    apb_resetting = 1'b0;
  endtask

  // Run one item of the case
  task automatic run_item(input int index);
    logic [31:0] rdata;
    bit          error;
    int          polls;
    longint      count;
    real         interval;
    case (item_kind[index])
      "B": send_block(int'(item_a[index]));
      "K": begin
        assert_core_reset(int'(item_c[index]), int'(item_a[index]));
        fork
          release_core_reset(int'(item_b[index]));
        join_none
      end
      "A": begin
        wait (!apb_resetting);
        apb_resetting = 1'b1;
        fork
          apb_reset(int'(item_a[index]), int'(item_b[index]), 12'(item_c[index]), 32'(item_d[index]),
                    32'(item_e[index]));
        join_none
      end
      "W", "I": begin
        wait (!apb_resetting);
        doing = $sformatf("APB write %03h", item_a[index]);
        // I starts its setup phase in the cycle after the transfer before it completed
        apb_transfer(1'b1, 12'(item_a[index]), 32'(item_b[index]), item_kind[index] == "I", rdata, error);
        if (error != (item_c[index] != 0)) begin
          fail($sformatf("APB write %03h: pslverr %0d, expected %0d", item_a[index], error, item_c[index]));
        end
      end
      "Q": begin
        wait (!apb_resetting);
        doing = $sformatf("APB read %03h", item_a[index]);
        apb_check(12'(item_a[index]), 32'(item_b[index]), 32'(item_c[index]), item_d[index] != 0, 1'b0);
      end
      "U": begin
        wait (!apb_resetting);
        doing = $sformatf("polling %03h for %08h under mask %08h", item_a[index], item_c[index], item_b[index]);
        polls = 0;
        forever begin
          apb_transfer(1'b0, 12'(item_a[index]), '0, 1'b0, rdata, error);
          if (!error && (rdata & 32'(item_b[index])) == 32'(item_c[index])) break;
          polls++;
          if (polls > PollLimit) begin
            fail($sformatf("APB %03h read %08h, never %08h under mask %08h", item_a[index], rdata, item_c[index],
                           item_b[index]));
          end
          repeat (2) @(posedge apb_pclk);
        end
        $display("[%0d] APB %03h shows %08h under mask %08h", cycle, item_a[index], item_c[index], item_b[index]);
      end
      "P": begin
        doing = "pausing";
        repeat (item_a[index]) begin
          @(posedge clk);
          last_progress = cycle;
        end
      end
      "F": begin
        doing = "waiting for the expected output";
        wait (!core_resetting);
        while (expect_word.size() != 0 || sideband_block.size() != 0) @(posedge clk);
      end
      "T": pace = int'(item_a[index]);
      "J": begin
        wait (!apb_resetting);
        doing = $sformatf("reading %03h back to back", item_a[index]);
        count = 0;
        polls = 0;
        repeat (item_b[index]) begin
          apb_transfer(1'b0, 12'(item_a[index]), '0, 1'b1, rdata, error);
          if (rdata == 32'(item_d[index])) begin
            count++;
          end else if (rdata != 32'(item_c[index]) || count != 0) begin
            fail($sformatf("APB %03h read %08h in a run that may show only %08h and then %08h", item_a[index],
                           rdata, item_c[index], item_d[index]));
          end else begin
            polls++;
          end
        end
        if (count == 0) fail($sformatf("APB %03h never read %08h in %0d reads", item_a[index], item_d[index], item_b[index]));
        $display("[%0d] APB %03h read %08h %0d times, then %08h %0d times", cycle, item_a[index], item_c[index], polls,
                 item_d[index], count);
      end
      "G": begin
        period = (item_a[index] == 0) ? base_period : real'(item_a[index]) / 1000.0;
        $display("[%0d] clk period now %0.3f ns", cycle, period);
      end
      "Y": begin
        out_percent = int'(item_a[index]);
        out_random = 32'(item_b[index]) | 32'h1;
      end
      "V": begin
        source_percent = int'(item_a[index]);
        source_random = 32'(item_b[index]) | 32'h1;
      end
      "Z": begin
        count = last_beat_cycle.size();
        if (count < item_a[index] + 2) fail($sformatf("%0d blocks are too few for %s", count, item_name[index]));
        interval = real'(last_beat_cycle[count - 1] - last_beat_cycle[item_a[index]]) / real'(count - 1 - item_a[index]);
        $display("FIGURE %s %0d", item_name[index], longint'(interval));
        if (item_name[index] == "block_interval") $display("FIGURE lanes %0d", zenc_pkg::HUF_LANES);
        $display("zenc_tb: %s %0.1f cycles, cycle model %0d, bound %0d", item_name[index], interval, item_c[index],
                 item_b[index]);
        if (item_d[index] != zenc_pkg::HUF_LANES) begin
          fail($sformatf("the bound of %s assumes %0d lanes; regenerate the cases", item_name[index], item_d[index]));
        end
        if (interval > real'(item_b[index])) begin
          fail($sformatf("%s of %0.1f cycles exceeds the bound of %0d", item_name[index], interval, item_b[index]));
        end
      end
      default: fail("unknown item");
    endcase
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test=NAME given");
    end
    load_case({"tests/cases/", test, ".vec"});
    $display("zenc_tb: test %s, %0d blocks, %0d expected output words, clk %0.3f ns", test, blk_index.size(),
             out_word.size(), period);

    // Release both resets at odd phases
    repeat (12) @(posedge clk);
    @(posedge apb_pclk);
    #2.3;
    apb_presetn = 1'b1;
    apb_release_pclk = pclk_cycle;
    repeat (3) @(posedge clk);
    #(period * 0.4);
    rst_n = 1'b1;
    last_progress = cycle;

    foreach (item_kind[index]) begin
      run_item(index);
    end

    // Drain and watch for stray words
    doing = "waiting for the last expected output";
    wait (!core_resetting && !apb_resetting);
    while (expect_word.size() != 0 || sideband_block.size() != 0) @(posedge clk);
    doing = "watching for stray output";
    repeat (500) @(posedge clk);
    if (beats_checked > 20 && consecutive_beats == 0) fail("the output never sent words in consecutive cycles");
    foreach (blk_span[index]) begin
      if (blk_span[index] > 0 && !blk_declined[index]) fail($sformatf("block %0d: build not timed", blk_index[index]));
    end
    $display("zenc_tb: %0d blocks sent, %0d sideband words (%0d with the depth pinned), %0d blocks and %0d beats matched, %0d builds timed, %0d core and %0d APB resets, %0d APB transfers",
             blocks_sent, sidebands, strict_sidebands, blocks_out, beats_checked, builds_timed, core_resets,
             apb_resets, apb_accesses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
