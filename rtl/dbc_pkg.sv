// Shared types and constants of the draw-batch coalescer.
package dbc_pkg;

  // BEAT CODES
  localparam logic [3:0] CODE_STATE = 4'h1;
  localparam logic [3:0] CODE_DRAW  = 4'h2;
  localparam logic [3:0] CODE_FLUSH = 4'h3;

  // SIZES
  localparam int BATCH_NUMBERS   = 256;
  localparam int STATE_SLOTS     = 128;
  localparam int PAYLOAD_SLOTS   = 128;
  localparam int SEQUENCE_PLACES = 512;
  localparam int PORT_COUNT      = 4;
  localparam int PORT_QUEUE_BEATS = 64;
  localparam int MAX_MERGED_COUNT = 4096;

  // RESOURCE-CLOSE THRESHOLDS
  localparam int AGE_DRAWS    = 64;             // draws after its first before a batch is aged
  localparam int BATCH_LOW    = 64;
  localparam int SEQUENCE_LOW = 64;
  localparam int PAYLOAD_LOW  = 16;
  localparam int STATE_LOW    = 16;

  // MERGE KINDS
  localparam logic [1:0] KIND_NONE     = 2'd0;
  localparam logic [1:0] KIND_INDEX    = 2'd1;
  localparam logic [1:0] KIND_INSTANCE = 2'd2;

  // DESCRIPTOR FIELDS
  localparam int DESC_TAG_LSB   = 96;
  localparam int DESC_STATE_BIT = 112;
  localparam int DESC_OI_BIT    = 113;
  localparam int DESC_KIND_LSB  = 114;

  // Close record, window to distributor
  typedef struct packed {
    logic [7:0]  batch;
    logic [5:0]  generation;
    logic [6:0]  state_slot;
    logic [47:0] hash;
    logic        order_independent;
    logic [6:0]  payload_slot;
    logic [15:0] index_count;
    logic [15:0] instance_count;
    logic [1:0]  kind;
  } close_record_t;

endpackage
