// Literal histogram lane

module zenc_hist_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        count_valid,
  input  logic [7:0]  count_byte,
  input  logic        dump_valid,
  input  logic [5:0]  dump_addr,
  output logic [63:0] dump_data,
  output logic        ready,
  output logic        idle
);

  logic        sweeping;
  logic [5:0]  sweep_addr;
  logic        issue;
  logic [5:0]  issue_addr;
  logic        update_valid;
  logic        update_dump;
  logic [1:0]  update_bin;
  logic [5:0]  update_addr;
  logic        update_hit;
  logic [63:0] read_word;
  logic [63:0] current_word;
  logic [15:0] bin_count;
  logic [63:0] next_word;
  logic [63:0] written_word;
  logic        written_clk;
  logic        memory_write;
  logic [5:0]  memory_write_addr;
  logic [63:0] memory_write_data;

  // Sweep all words to zero after reset or a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (clear) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 6'd1;
      if (sweep_addr == 6'd63) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Issue a read for a dump or a count
  assign issue = !sweeping && !clear && (dump_valid || count_valid);
  assign issue_addr = dump_valid ? dump_addr : count_byte[7:2];

  // Track the update stage
  // A read issued while the update stage writes the same word must not use the
  // macro's read data, because the macro leaves read-during-write undefined.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    update_dump <= dump_valid;
    update_bin <= count_byte[1:0];
    update_addr <= issue_addr;
    update_hit <= update_valid && (update_addr == issue_addr);
  end

  // Take the word from the bypass on a hit
  assign current_word = update_hit ? written_word : read_word;

  // Increment one bin, or clear the word on a dump or a sweep
  assign bin_count = current_word[16*update_bin +: 16] + 16'd1;

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      if (update_dump || sweeping) begin
        next_word[16*bin +: 16] = 16'd0;
      end else if (update_bin == 2'(bin)) begin
        next_word[16*bin +: 16] = bin_count;
      end else begin
        next_word[16*bin +: 16] = current_word[16*bin +: 16];
      end
    end
  end

  assign dump_data = current_word;

  // Keep the last written word for the bypass
  zenc_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_word <= next_word;
  end

  // Select the write: sweep or update
  assign memory_write = sweeping || update_valid;
  assign memory_write_addr = sweeping ? sweep_addr : update_addr;
  assign memory_write_data = next_word;

  zenc_sram_1r1w #(.WORDS(64), .WIDTH(64)) u_hist (
    .clk           (clk),
    .write_enable  (memory_write),
    .write_address (memory_write_addr),
    .write_data    (memory_write_data),
    .read_enable   (issue),
    .read_address  (issue_addr),
    .read_data     (read_word)
  );

  assign ready = !sweeping;
  assign idle = !update_valid;

endmodule
