package palatka_pkg;

  // sizing
  localparam int BOTTOM_LANES = 2;

  // scan chains per shift group
  localparam int TOP_CHAINS = 19;
  localparam int DEMATCH_CHAINS = 19;
  localparam int TOP_SCAN_PORTS = TOP_CHAINS + 4 * DEMATCH_CHAINS;

  // frame
  localparam int FRAME_BEATS = 64;
  localparam int FRAME_BLOCKS = 256;
  localparam int PAYLOAD_BITS_RESET = 1452;
  localparam int PAYLOAD_BITS_MAX = 1984;

  // ring
  localparam int RING_NODE_LATENCY = 16;
  localparam int RING_PACKET_BEATS = 7;

  // register ids
  localparam logic [63:0] TOP_ID = 64'h0000_0000_5053_4430;
  localparam logic [63:0] DEMATCH_ID = 64'h0000_0000_5053_4431;

endpackage
