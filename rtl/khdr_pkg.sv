package khdr_pkg;

  // sizing
  localparam int COPY_QUEUE_DEPTH = 48;
  localparam int NUM_PIPES = 8;
  localparam int PIPE_WIDTH = 3;

  // datapath
  localparam int DATA_WIDTH = 256;
  localparam int BEAT_BYTES = 32;
  localparam int EMPTY_WIDTH = 5;
  localparam int POINTER_WIDTH = 24;
  localparam int LENGTH_WIDTH = 14;
  localparam int NEIGHBOR_WIDTH = 6;
  localparam int LABEL_WIDTH = 28;
  localparam int LABEL_LSB = 228;

  // handles and counts
  localparam int HOME_WIDTH = 3;
  localparam int INDEX_WIDTH = 7;
  localparam int HANDLE_WIDTH = HOME_WIDTH + INDEX_WIDTH;
  localparam int HANDLES_PER_HOME = 128;
  localparam int AMOUNT_WIDTH = 12;
  localparam int MAX_COPIES = 4095;
  localparam int COUNT_WIDTH = 13;

  // header store
  localparam int SLOTS = 256;
  localparam int SLOT_WIDTH = 8;

  // link buffers, counted in entries; the co_ and pf_ links carry one
  // operation or free a cycle, and their credits come back six cycles after
  // use, so they hold eight
  localparam int GRANT_FIFO_DEPTH = 4;
  localparam int DECREMENT_BUFFER_DEPTH = 4;
  localparam int OPERATION_BUFFER_DEPTH = 8;
  localparam int FREE_FIFO_DEPTH = 8;

  // scan
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int ALL_SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_PIPES * PART_SCAN_CHAINS;

  // ingress kinds
  localparam logic [1:0] KIND_BEAT0 = 2'd0;
  localparam logic [1:0] KIND_BEAT1 = 2'd1;
  localparam logic [1:0] KIND_COPY = 2'd2;

  // ring frame
  localparam int RING_WIDTH = 64;
  localparam int RING_HOP_MSB = 63;
  localparam int RING_HOP_LSB = 60;
  localparam int RING_WRITE_BIT = 59;
  localparam int RING_STATUS_MSB = 58;
  localparam int RING_STATUS_LSB = 57;
  localparam int RING_ADDRESS_MSB = 47;
  localparam int RING_ADDRESS_LSB = 40;
  localparam int RING_DATA_MSB = 31;
  localparam int RING_DATA_LSB = 0;
  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_RESET_ERROR = 2'd2;
  localparam logic [1:0] STATUS_ADDRESS_ERROR = 2'd3;

  // top station registers
  localparam logic [7:0] TOP_REG_PACKETS = 8'h00;
  localparam logic [7:0] TOP_REG_COPIES = 8'h01;
  localparam logic [7:0] TOP_REG_DISCARDS = 8'h02;
  localparam logic [7:0] TOP_REG_FREES = 8'h03;
  localparam logic [7:0] TOP_REG_INGRESS_ERRORS = 8'h04;
  localparam logic [7:0] TOP_REG_ID = 8'h05;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4B484452;
  localparam logic [7:0] TOP_REG_REVISION = 8'h06;

  // partition station registers
  localparam logic [7:0] PART_REG_LABEL_LAST = 8'h3F;
  localparam logic [7:0] PART_REG_SENT = 8'h40;
  localparam logic [7:0] PART_REG_DISCARDED = 8'h41;
  localparam logic [7:0] PART_REG_MISMATCHES = 8'h42;
  localparam logic [7:0] PART_REG_FREES = 8'h43;
  localparam logic [7:0] PART_REG_REVISION = 8'h44;

  // release 1.4, metal revision 0
  localparam logic [31:0] REVISION_VALUE = 32'h00010400;

endpackage
