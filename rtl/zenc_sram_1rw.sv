// Single-port SRAM wrapper

module zenc_sram_1rw #(
  parameter int WORDS = 256,
  parameter int WIDTH = 128
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  // Select the macro for the size
  // Synthesis would drop a macro whose read data is unused, so each one is
  // marked to keep.
  if (WORDS == 256 && WIDTH == 128) begin : g_256x128
    (* keep *)
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (WORDS == 256 && WIDTH == 32) begin : g_256x32
    (* keep *)
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_no_macro
    // Stop elaboration on a size that has no macro
    zenc_sram_size_not_supported u_macro ();
  end

endmodule
