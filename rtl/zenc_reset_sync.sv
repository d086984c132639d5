// Reset synchronizer

module zenc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic reset_stage1;
  logic reset_stage2;

  // Assert at once and release on the second edge
  // These two flops are the only ones with an asynchronous reset, and they
  // stay out of the scan chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Bypass the stages in scan mode
  assign sync_reset_n = scan_mode ? reset_n : reset_stage2;

endmodule
