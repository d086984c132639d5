// Four-state reset check

`timescale 1ns/1ps

module zenc_xcheck_tb;

  // Case storage
  localparam int MaxBlocks = 64;
  localparam int MaxSteps = 128;
  localparam int MaxLiteralWords = 4096;
  localparam int MaxSequenceWords = 4096;
  localparam int MaxOutputWords = 4096;

  // Cycle limits
  localparam int SettleCycles = 3;
  localparam int BlockLimit = 30000;
  localparam int PollLimit = 200;
  localparam int RunLimit = 200000;
  localparam int ReportLimit = 10;
  localparam int ErrorLimit = 100;

  logic         clk;
  logic         rst_n;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         lit_valid;
  logic         lit_ready;
  logic [127:0] lit_data;
  logic [4:0]   lit_bytes;
  logic         lit_last;
  logic         seq_valid;
  logic         seq_ready;
  logic [63:0]  seq_data;
  logic         seq_last;
  logic         mf_valid;
  logic         mf_raw;
  logic [3:0]   mf_depth;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic         out_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  // Blocks of the case
  int           block_total;
  logic         block_last [MaxBlocks];
  logic         block_declined [MaxBlocks];
  logic [15:0]  block_mask [MaxBlocks];
  int           block_literal_first [MaxBlocks];
  int           block_literal_count [MaxBlocks];
  int           block_sequence_first [MaxBlocks];
  int           block_sequence_count [MaxBlocks];
  int           block_output_end [MaxBlocks];
  logic [63:0]  block_descriptor [MaxBlocks];
  string        block_title [MaxBlocks];

  int           literal_total;
  logic [4:0]   literal_bytes [MaxLiteralWords];
  logic         literal_last [MaxLiteralWords];
  logic [127:0] literal_word [MaxLiteralWords];
  int           sequence_total;
  logic [63:0]  sequence_word [MaxSequenceWords];
  int           output_total;
  logic [4:0]   output_bytes [MaxOutputWords];
  logic         output_last [MaxOutputWords];
  logic [127:0] output_word [MaxOutputWords];

  // Steps of the case: B block, F flush, Q read, U poll, W write
  int           step_total;
  byte          step_kind [MaxSteps];
  logic [31:0]  step_a [MaxSteps];
  logic [31:0]  step_b [MaxSteps];
  logic [31:0]  step_c [MaxSteps];
  logic [31:0]  step_d [MaxSteps];

  // Run state
  int           cycle;
  int           release_cycle;
  int           unknowns;
  int           errors;
  int           sideband_seen;
  int           output_seen;
  int           blocks_sent;
  logic         checking;
  string        case_path;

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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (17'bx),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #0.625 clk = !clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #5.3 apb_pclk = !apb_pclk;
  end

  // Report one error
  task automatic error(input string why);
    errors = errors + 1;
    if (errors <= ReportLimit) begin
      $display("xcheck: cycle %0d: %s", cycle - release_cycle, why);
    end

    // Stop early, since unknowns that spread can keep a netlist run going to the cycle limit
    if (errors >= ErrorLimit) begin
      $display("XCHECK FAIL: stopped at %0d errors, %0d of them unknown outputs", errors, unknowns);
      $finish;
    end
  endtask

  // Read the case file
  // Queue one step of the case
  task automatic add_step(input byte kind, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                          input logic [31:0] d);
    step_kind[step_total] = kind;
    step_a[step_total] = a;
    step_b[step_total] = b;
    step_c[step_total] = c;
    step_d[step_total] = d;
    step_total = step_total + 1;
  endtask

  task automatic load_case(input string path);
    int     handle;
    int     fields;
    int     line_number;
    int     current;
    string  line;
    string  title;
    longint a, b, c, d, e, f, g, h;
    logic [127:0] wide;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("XCHECK FAIL: cannot open %s", path);
      $finish;
    end
    block_total = 0;
    literal_total = 0;
    sequence_total = 0;
    output_total = 0;
    step_total = 0;
    line_number = 0;
    current = -1;
    title = "";
    while ($fgets(line, handle) > 0) begin
      line_number = line_number + 1;
      fields = -1;
      if (line.len() < 2) begin
        continue;
      end

      // Keep a block's title from the comment line ahead of it
      if (line[0] == "#") begin
        if (line.len() > 9 && line.substr(0, 7) == "# block ") begin
          title = line.substr(2, line.len() - 2);
        end
        continue;
      end

      case (line[0])
        "B": begin
          fields = ($sscanf(line, "B %d %d %d %d %d %h %h %h", a, b, c, d, e, f, g, h) == 8) ? -1 : 0;
          current = block_total;
          block_total = block_total + 1;
          block_last[current] = b != 0;
          block_declined[current] = c != 0;
          block_mask[current] = 16'(g);
          block_literal_first[current] = literal_total;
          block_literal_count[current] = 0;
          block_sequence_first[current] = sequence_total;
          block_sequence_count[current] = 0;
          block_descriptor[current] = '0;
          block_title[current] = title;
          title = "";
          add_step("B", current, 0, 0, 0);
        end
        "L": begin
          fields = ($sscanf(line, "L %h %d %h", a, b, wide) == 3 && current >= 0) ? -1 : 0;
          literal_bytes[literal_total] = 5'(a);
          literal_last[literal_total] = b != 0;
          literal_word[literal_total] = wide;
          literal_total = literal_total + 1;
          block_literal_count[current] = block_literal_count[current] + 1;
        end
        "S": begin
          fields = ($sscanf(line, "S %h", wide) == 1 && current >= 0) ? -1 : 0;
          sequence_word[sequence_total] = wide[63:0];
          sequence_total = sequence_total + 1;
          block_sequence_count[current] = block_sequence_count[current] + 1;
        end
        "D": begin
          fields = ($sscanf(line, "D %h", wide) == 1 && current >= 0) ? -1 : 0;
          block_descriptor[current] = wide[63:0];
        end
        "O": begin
          fields = ($sscanf(line, "O %h %d %h", a, b, wide) == 3 && current >= 0) ? -1 : 0;
          output_bytes[output_total] = 5'(a);
          output_last[output_total] = b != 0;
          output_word[output_total] = wide;
          output_total = output_total + 1;
        end
        "E": begin
          block_output_end[current] = output_total;
        end
        "R", "M", "N", "H": begin
        end
        "F": begin
          add_step("F", 0, 0, 0, 0);
        end
        "Q": begin
          fields = ($sscanf(line, "Q %h %h %h %d", a, b, c, d) == 4) ? -1 : 0;
          add_step("Q", 32'(a), 32'(b), 32'(c), 32'(d));
        end
        "U": begin
          fields = ($sscanf(line, "U %h %h %h", a, b, c) == 3) ? -1 : 0;
          add_step("U", 32'(a), 32'(b), 32'(c), 0);
        end
        "W": begin
          fields = ($sscanf(line, "W %h %h %d", a, b, c) == 3) ? -1 : 0;
          add_step("W", 32'(a), 32'(b), 32'(c), 0);
        end
        default: begin
          fields = 0;
        end
      endcase
      if (fields != -1) begin
        $display("XCHECK FAIL: %s:%0d unreadable: %s", path, line_number, line);
        $finish;
      end
    end
    $fclose(handle);
    $display("xcheck: %s holds %0d blocks, %0d literal words, %0d sequence words, %0d output words",
             path, block_total, literal_total, sequence_total, output_total);
  endtask

  // Check every output at every core edge once the reset has acted
  // In the RTL, Icarus takes the else branch of an if whose condition is unknown, so an unreset
  // flop that only a condition reads shows no unknown there. The same bench on the mux netlist
  // of scripts/xcheck_netlist.tcl carries such an unknown to the outputs.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (^{lit_ready, seq_ready, mf_valid, mf_raw, mf_depth, out_valid, out_last, out_bytes,
            apb_pready, apb_pslverr, scan_out} === 1'bx) begin
        unknowns = unknowns + 1;
        error($sformatf("unknown control output: lit_ready %b seq_ready %b mf_valid %b mf_raw %b mf_depth %b out_valid %b out_last %b out_bytes %b apb_pready %b apb_pslverr %b scan_out %b",
                        lit_ready, seq_ready, mf_valid, mf_raw, mf_depth, out_valid, out_last, out_bytes,
                        apb_pready, apb_pslverr, scan_out));
      end
      if (out_valid === 1'b1 && ^out_data === 1'bx) begin
        unknowns = unknowns + 1;
        error($sformatf("unknown out_data %h", out_data));
      end
    end
  end

  // Check each sideband word against its block
  always @(posedge clk) begin
    if (checking && mf_valid === 1'b1) begin
      if (sideband_seen >= blocks_sent) begin
        error("sideband word without a block");
      end else begin
        if (mf_raw !== block_declined[sideband_seen]) begin
          error($sformatf("block %0d: mf_raw %b, the model expects %b", sideband_seen, mf_raw,
                          block_declined[sideband_seen]));
        end
        if (!$isunknown(mf_depth) && !block_mask[sideband_seen][mf_depth]) begin
          error($sformatf("block %0d: mf_depth %0d outside the model's mask %04h", sideband_seen, mf_depth,
                          block_mask[sideband_seen]));
        end
        $display("xcheck: block %0d sideband word at cycle %0d: raw %b depth %0d", sideband_seen,
                 cycle - release_cycle, mf_raw, mf_depth);
      end
      sideband_seen <= sideband_seen + 1;
    end
  end

  // Compare each output word with the model
  always @(posedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (output_seen >= output_total) begin
        error("output word beyond the model's");
      end else begin
        if (out_bytes !== output_bytes[output_seen] || out_last !== output_last[output_seen]
            || !same_bytes(out_data, output_word[output_seen], output_bytes[output_seen])) begin
          error($sformatf("output word %0d: bytes %0d last %b data %h, the model gives bytes %0d last %b data %h",
                          output_seen, out_bytes, out_last, out_data, output_bytes[output_seen],
                          output_last[output_seen], output_word[output_seen]));
        end
      end
      output_seen <= output_seen + 1;
    end
  end

  function automatic bit same_bytes(input logic [127:0] seen, input logic [127:0] expected, input logic [4:0] count);
    for (int k = 0; k < 16; k++) begin
      if (k < count && seen[8*k +: 8] !== expected[8*k +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Check the read data of every APB read as it completes
  always @(posedge apb_pclk) begin
    if (checking && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1) begin
      if (^apb_prdata === 1'bx) begin
        unknowns = unknowns + 1;
        error($sformatf("unknown apb_prdata %h on a read of %03h", apb_prdata, apb_paddr));
      end
    end
  end

  // Hold out_ready low one cycle in five, so the output stage also stalls
  always @(posedge clk) begin
    if (checking) begin
      out_ready <= (cycle % 5) != 4;
    end
  end

  // Fail the run when it stops moving
  initial begin
    #1;
    wait (checking);
    repeat (RunLimit) @(posedge clk);
    $display("XCHECK FAIL: no verdict within %0d cycles of the reset release", RunLimit);
    $finish;
  end

  // Drive one stream of a block
  task automatic send_literals(input int block);
    for (int k = 0; k < block_literal_count[block]; k++) begin
      lit_valid <= 1'b1;
      lit_data <= literal_word[block_literal_first[block] + k];
      lit_bytes <= literal_bytes[block_literal_first[block] + k];
      lit_last <= literal_last[block_literal_first[block] + k];
      @(posedge clk);
      while (lit_ready !== 1'b1) begin
        @(posedge clk);
      end
    end
    lit_valid <= 1'b0;
    lit_data <= 'x;
    lit_bytes <= 'x;
    lit_last <= 1'bx;
  endtask

  task automatic send_sequences(input int block);
    for (int k = 0; k <= block_sequence_count[block]; k++) begin
      seq_valid <= 1'b1;
      if (k < block_sequence_count[block]) begin
        seq_data <= sequence_word[block_sequence_first[block] + k];
        seq_last <= 1'b0;
      end else begin
        seq_data <= block_descriptor[block];
        seq_last <= 1'b1;
      end
      @(posedge clk);
      while (seq_ready !== 1'b1) begin
        @(posedge clk);
      end
    end
    seq_valid <= 1'b0;
    seq_data <= 'x;
    seq_last <= 1'bx;
  endtask

  // Send one block and wait for its sideband word
  task automatic send_block(input int block);
    int start;
    int waited;
    start = cycle;
    $display("xcheck: sending %s", block_title[block]);
    blocks_sent = block + 1;
    fork
      send_literals(block);
      send_sequences(block);
    join
    waited = 0;
    while (sideband_seen <= block && waited < BlockLimit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (sideband_seen <= block) begin
      error($sformatf("block %0d: no sideband word within %0d cycles", block, BlockLimit));
    end
    $display("xcheck: block %0d taken in %0d cycles", block, cycle - start);
  endtask

  // Wait for every output word of the blocks sent
  task automatic flush();
    int expected;
    int waited;
    expected = blocks_sent > 0 ? block_output_end[blocks_sent - 1] : 0;
    waited = 0;
    while (output_seen < expected && waited < BlockLimit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (output_seen < expected) begin
      error($sformatf("%0d of %0d output words within %0d cycles", output_seen, expected, BlockLimit));
    end else begin
      $display("xcheck: all %0d output words out by cycle %0d", expected, cycle - release_cycle);
    end
  endtask

  // One APB transfer
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 'x;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge apb_pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  // Read once and compare, or poll until equal
  task automatic apb_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input logic slverr_expected, input bit poll);
    logic [31:0] rdata;
    logic        slverr;
    int          reads;
    reads = 0;
    do begin
      apb_transfer(1'b0, address, '0, rdata, slverr);
      reads = reads + 1;
    end while (poll && (rdata & mask) !== value && reads < PollLimit);
    if ((rdata & mask) !== value || slverr !== slverr_expected) begin
      error($sformatf("read of %03h gives %h error %b after %0d reads, the model expects %h under mask %h",
                      address, rdata, slverr, reads, value, mask));
    end else begin
      $display("xcheck: read of %03h gives %h after %0d reads", address, rdata, reads);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/xcheck_modes.vec";
    end
    cycle = 0;
    release_cycle = 0;
    unknowns = 0;
    errors = 0;
    sideband_seen = 0;
    output_seen = 0;
    blocks_sent = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    lit_valid = 1'bx;
    lit_data = 'x;
    lit_bytes = 'x;
    lit_last = 1'bx;
    seq_valid = 1'bx;
    seq_data = 'x;
    seq_last = 1'bx;
    out_ready = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    load_case(case_path);

    // Hold both resets with unknown inputs
    $display("xcheck: resets asserted, inputs unknown");
    repeat (8) @(posedge clk);
    lit_valid = 1'b0;
    seq_valid = 1'b0;
    out_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    release_cycle = cycle;
    $display("xcheck: resets released");

    // Check from the third core edge after release, once the reset synchronizer has settled
    repeat (SettleCycles) @(posedge clk);
    checking = 1'b1;

    // Run the steps in order
    for (int s = 0; s < step_total; s++) begin
      case (step_kind[s])
        "B": send_block(step_a[s]);
        "F": flush();
        "Q": apb_read(step_a[s][11:0], step_b[s], step_c[s], step_d[s][0], 1'b0);
        "U": apb_read(step_a[s][11:0], step_b[s], step_c[s], 1'b0, 1'b1);
        "W": begin
          logic [31:0] rdata;
          logic        slverr;
          apb_transfer(1'b1, step_a[s][11:0], step_b[s], rdata, slverr);
          if (slverr !== step_c[s][0]) begin
            error($sformatf("write of %03h gives error %b", step_a[s][11:0], slverr));
          end
        end
        default: error("unknown step");
      endcase
    end

    // Watch for stray words after the last block
    flush();
    repeat (200) @(posedge clk);
    if (sideband_seen != block_total) begin
      error($sformatf("%0d sideband words for %0d blocks", sideband_seen, block_total));
    end
    if (output_seen != output_total) begin
      error($sformatf("%0d output words, the model gives %0d", output_seen, output_total));
    end
    if (errors == 0) begin
      $display("xcheck: %0d blocks, %0d output words, no unknown output in %0d cycles after release",
               block_total, output_seen, cycle - release_cycle);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors, %0d of them unknown outputs", errors, unknowns);
    end
    $finish;
  end

endmodule
