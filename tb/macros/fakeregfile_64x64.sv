// 64x64 register file model with separate read and write ports

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Register read data
  // A read of the word being written returns unknown masked bits, because
  // read-during-write is not defined for the macro. Both clocks are taken
  // as one clock here.
  always_ff @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (wen_in && waddr_in == raddr_in) begin
      rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
