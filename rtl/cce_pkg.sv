package cce_pkg;

  // sizing parameter, part of the stream format
  localparam int HISTORY_ENTRIES = 8;
  localparam int ENTRY_BITS = 4;

  // strip
  localparam int SLICES = 8;
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 4;

  // south-band register stages between the shared logic and every slice
  localparam int BUS_STAGES = 4;

  // size-code link credits, one per entry of the coalescer's input queue
  localparam int SC_CREDITS = 4;

  // queues of the slice
  localparam int STAGING_BEATS = 128;
  localparam int OUT_QUEUE_BEATS = 20;
  localparam int CODE_QUEUE_CODES = 5;

  // encoding kinds of the size code
  localparam logic [1:0] KIND_RAW = 2'd0;
  localparam logic [1:0] KIND_DELTA = 2'd1;
  localparam logic [1:0] KIND_PRED = 2'd2;
  localparam logic [1:0] KIND_RESTART = 2'd3;

  // identification
  localparam logic [31:0] JTAG_IDCODE = 32'h1CCE_0001;
  localparam logic [7:0] ID_BLOCK = 8'hCC;
  localparam logic [7:0] ID_REVISION = 8'h01;

endpackage
