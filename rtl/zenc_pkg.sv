// Kilkee-ZENC package

package zenc_pkg;

  // Huffman encoder lanes
  parameter int HUF_LANES = 4;

  // APB register offsets
  localparam logic [11:0] APB_ID_OFFSET = 12'h000;
  localparam logic [11:0] APB_CTRL_OFFSET = 12'h004;
  localparam logic [11:0] APB_HUF_MIN_OFFSET = 12'h008;
  localparam logic [11:0] APB_DEPTH_THRESH_OFFSET = 12'h00C;
  localparam logic [11:0] APB_DEPTH_LEVEL_OFFSET = 12'h010;
  localparam logic [11:0] APB_STATUS_OFFSET = 12'h014;
  localparam logic [11:0] APB_BLOCKS_OFFSET = 12'h018;

  // APB register values after reset
  localparam logic [31:0] APB_ID_VALUE = 32'h5A45_0100;
  localparam logic [3:0] APB_CTRL_RESET = 4'hF;
  localparam logic [12:0] APB_HUF_MIN_RESET = 13'h0040;
  localparam logic [31:0] APB_DEPTH_THRESH_RESET = 32'hF0C0_8040;
  localparam logic [19:0] APB_DEPTH_LEVEL_RESET = 20'h148CF;

endpackage
