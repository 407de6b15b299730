package quagga_pkg;

  // times
  localparam int COARSE_BITS = 12;
  localparam int FINE_BITS = 5;
  localparam int TIME_BITS = 17;
  localparam int RECORD_BITS = 25;

  // matcher and pairing bounds
  localparam int DISORDER_CYCLES = 96;
  localparam int PAIR_TIMEOUT_CYCLES = 20;
  localparam int EVENT_AGE_LIMIT = 768;
  localparam int RETIRE_MARGIN = 4;
  localparam int SLICE_CYCLES = 256;

  // queues
  localparam int TRIGGER_FIFO_DEPTH = 8;
  localparam int MATCH_FIFO_DEPTH = 4;

  // frame word codes in [3:0]
  localparam logic [3:0] HEADER_CODE = 4'b1001;
  localparam logic [3:0] TRAILER_CODE = 4'b1011;

endpackage
