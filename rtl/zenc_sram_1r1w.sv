// Two-port register file wrapper

module zenc_sram_1r1w #(
  parameter int WORDS = 64,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Select the macro for the size
  // Synthesis would drop a macro whose read data is unused, so each one is
  // marked to keep.
  if (WORDS == 64 && WIDTH == 64) begin : g_64x64
    (* keep *)
    fakeregfile_64x64 u_macro (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_address),
      .raddr_in  (read_address),
      .wdata_in  (write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .rdata_out (read_data)
    );
  end else begin : g_no_macro
    // Stop elaboration on a size that has no macro
    zenc_sram_size_not_supported u_macro ();
  end

endmodule
