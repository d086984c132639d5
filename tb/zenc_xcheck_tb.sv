// Four-state reset check

`timescale 1ns/1ps

module zenc_xcheck_tb;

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
  integer       cycle;
  integer       errors;
  integer       beats;
  logic         checking;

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

  // Check the control outputs at every core edge once the reset has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (^{lit_ready, seq_ready, mf_valid, out_valid, out_last, apb_pready, apb_pslverr, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("xcheck: cycle %0d unknown control output: lit_ready %b seq_ready %b mf_valid %b out_valid %b out_last %b apb_pready %b apb_pslverr %b",
                   cycle, lit_ready, seq_ready, mf_valid, out_valid, out_last, apb_pready, apb_pslverr);
        end
      end
      if (mf_valid === 1'b1 && ^{mf_raw, mf_depth} === 1'bx) begin
        errors = errors + 1;
        $display("xcheck: cycle %0d unknown sideband word", cycle);
      end
      if (out_valid === 1'b1) begin
        beats = beats + 1;
        if (^out_bytes === 1'bx) begin
          errors = errors + 1;
          $display("xcheck: cycle %0d unknown out_bytes", cycle);
        end
      end
    end
  end

  // Offer one literal word and one descriptor
  task automatic send_block;
    @(negedge clk);
    lit_valid = 1'b1;
    lit_data = {16{8'h61}} ^ 128'h0123456789abcdef0011223344556677;
    lit_bytes = 5'd16;
    lit_last = 1'b1;
    seq_valid = 1'b1;
    seq_data = 64'd1;
    seq_last = 1'b1;
    while (lit_valid || seq_valid) begin
      @(posedge clk);
      #0.1;
      if (lit_valid && lit_ready) begin
        lit_valid = 1'b0;
        lit_data = 'x;
      end
      if (seq_valid && seq_ready) begin
        seq_valid = 1'b0;
        seq_data = 'x;
      end
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    beats = 0;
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
    $display("xcheck: resets released");

    // Check from the third core edge after release
    repeat (3) @(posedge clk);
    checking = 1'b1;
    repeat (200) @(posedge clk);
    $display("xcheck: idle for 200 cycles, sending one block");
    send_block();
    repeat (3000) @(posedge clk);
    if (beats == 0) begin
      errors = errors + 1;
      $display("xcheck: the block produced no output");
    end
    if (errors == 0) begin
      $display("xcheck: %0d output beats, no unknown control output", beats);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
