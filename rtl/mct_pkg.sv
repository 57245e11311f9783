// Moquegua-MCT shared definitions

package mct_pkg;

  // sizes
  localparam int WAVEFRONTS = 128;
  localparam int WAVEFRONT_BITS = 7;
  localparam int LOAD_IDS = 512;
  localparam int LOAD_ID_BITS = 9;
  localparam int STORE_IDS = 128;
  localparam int STORE_ID_BITS = 7;
  localparam int AXI_ID_BITS = 9;
  localparam int ADDRESS_BITS = 48;
  localparam int LINE_BITS = 512;
  localparam int STROBE_BITS = 64;
  localparam int DEST_BITS = 16;
  localparam int EPOCHS = 4;
  localparam int EPOCH_BITS = 2;
  localparam int COUNTER_BITS = 10;
  localparam int QUOTA_BITS = 10;
  localparam int PARK_ENTRIES = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int BUFFER_LINES = 256;
  localparam int BUFFER_ROW_BITS = 8;
  localparam int CREDIT_BITS = 6;
  localparam int SLOT_FIELD_BITS = 6;

  // request opcodes
  localparam logic [2:0] OPCODE_LOAD = 3'd0;
  localparam logic [2:0] OPCODE_STORE = 3'd1;
  localparam logic [2:0] OPCODE_FENCE = 3'd2;
  localparam logic [2:0] OPCODE_RELEASE = 3'd3;
  localparam logic [2:0] OPCODE_ACQUIRE = 3'd4;

  // issue token kinds
  localparam logic [1:0] TOKEN_ACCESS = 2'd0;
  localparam logic [1:0] TOKEN_FENCE = 2'd1;
  localparam logic [1:0] TOKEN_RELEASE = 2'd2;

  // context entry, filling its 32-bit word
  // The slot field takes the last six free bits, which limits WAVEFRONT_SLOTS to 64.
  typedef struct packed {
    logic [SLOT_FIELD_BITS-1:0] slot;
    logic                       acquire;
    logic [EPOCH_BITS-1:0]      epoch;
    logic [WAVEFRONT_BITS-1:0]  wavefront;
    logic [DEST_BITS-1:0]       dest;
  } context_entry_t;

  // return buffer tag word, 33 bits used of 64
  typedef struct packed {
    logic [LOAD_ID_BITS-1:0]   load_id;
    logic                      error;
    logic [WAVEFRONT_BITS-1:0] wavefront;
    logic [DEST_BITS-1:0]      dest;
  } buffer_tag_t;

endpackage
