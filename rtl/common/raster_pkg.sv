package raster_pkg;

  // coverage lanes per edge unit, chosen from the first synthesis
  localparam int LANES = 8;

  localparam int PIXELS = 128;
  localparam int DELTA_BITS = 13;
  localparam int ROW_WORDS = 20;
  localparam int BAND_WORDS = 80;
  localparam int BAND_SLOTS = 25;
  localparam int TABLE_ENTRIES = 256;
  localparam int MIN_BAND_INTERVAL = 72;
  localparam int COVERAGE_MAX = 3968;

  // broadcast command kinds
  localparam logic [1:0] KIND_EDGE = 2'd0;
  localparam logic [1:0] KIND_BAND_END = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // packet types, stream word bits 62:59
  localparam logic [3:0] PACKET_STRIPE_START = 4'd0;
  localparam logic [3:0] PACKET_STRIPE_END = 4'd1;
  localparam logic [3:0] PACKET_BAND_MARKER = 4'd2;
  localparam logic [3:0] PACKET_DOSE = 4'd3;
  localparam logic [3:0] PACKET_THRESHOLD = 4'd4;
  localparam logic [3:0] PACKET_IRQ_MASK = 4'd5;
  localparam logic [3:0] PACKET_STATUS_CLEAR = 4'd6;

  // status bits
  localparam int STATUS_TABLE_OVERFLOW = 0;
  localparam int STATUS_SATURATED = 1;
  localparam int STATUS_LATE = 2;
  localparam int STATUS_CONFIG_DROPPED = 3;
  localparam int STATUS_BAD_PACKET = 4;
  localparam int STATUS_NO_STRIPE = 5;
  localparam int STATUS_LOCK_LOST = 6;
  localparam int STATUS_STRIPE_DONE = 7;
  localparam int STATUS_LOCK = 14;
  localparam int STATUS_BUSY = 15;

endpackage
