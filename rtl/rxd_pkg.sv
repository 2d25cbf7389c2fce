// Allium-RXD shared constants

package rxd_pkg;

  // Link formats
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 256;
  localparam int BEAT_WIDTH = 1024;
  localparam int SEGMENT_WIDTH = 512;

  // Segment class of configuration
  localparam logic [1:0] CLASS_CONFIG = 2'd3;

  // CRC-32
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;

endpackage
