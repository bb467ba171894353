package clos_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 4;
  localparam int EGRESS_DEPTH = 6;

  // network shape
  localparam int TILES = 8;
  localparam int PORTS = 4;
  localparam int CLUSTERS = TILES * PORTS;
  localparam int FLIT_WIDTH = 80;
  localparam int LINK_WIDTH = FLIT_WIDTH + 1;

  // header fields
  localparam int DEST_LSB = 64;
  localparam int DEST_WIDTH = 5;
  localparam int EGRESS_LSB = DEST_LSB + 2;
  localparam int PORT_LSB = DEST_LSB;

  // scan
  localparam int TILE_CHAINS = 16;
  localparam int TOP_CHAINS = 13;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // register block
  localparam logic [15:0] ID_CODE = 16'h3232;

endpackage
