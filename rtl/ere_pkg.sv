// =============================================================================
// ere_pkg.sv: Vienne-ERE shared parameters and types
// =============================================================================

package ere_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES          = 4;
  localparam int CONTEXTS       = 64;
  localparam int CONTEXT_BITS   = 6;
  localparam int BEAT_BITS      = 512;
  localparam int CHUNK_BITS     = 128;
  localparam int POINTER_BITS   = 23;
  localparam int COUNT_BITS     = 14;
  localparam int SEQUENCE_BITS  = 5;
  localparam int BYTE_BITS      = 6;
  localparam int RECORD_BITS    = 64;

  localparam int FREE_DEPTH     = 32;
  localparam int STAGING_DEPTH  = 32;
  localparam int QUEUE_DEPTH    = 256;

  localparam int MACROS_CONTEXT    = 16;
  localparam int MACROS_FREELINE   = 4;
  localparam int MACROS_COMPLETION = 2;
  localparam int MACROS            = 22;

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  // ---------------------------------------------------------------------------
  // Fragment header fields (little-endian word in bytes 0 to 3 of a chunk)
  // ---------------------------------------------------------------------------
  localparam int HEADER_CONTEXT_LSB  = 0;
  localparam int HEADER_FIRST        = 6;
  localparam int HEADER_LAST         = 7;
  localparam int HEADER_SEQUENCE_LSB = 8;
  localparam int HEADER_SEQUENCE_MSB = 20;
  localparam int HEADER_LENGTH_LSB   = 12;
  localparam int HEADER_IDLE         = 31;

  // ---------------------------------------------------------------------------
  // CRC-32 (IEEE 802.3, reflected)
  // ---------------------------------------------------------------------------
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT           = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE        = 32'hDEBB_20E3;

  // ---------------------------------------------------------------------------
  // Lane descriptor, registered at the end of S1
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                     valid;
    logic                     start;
    logic                     stop;
    logic [CONTEXT_BITS-1:0]  context_id;
    logic                     first;
    logic                     last;
    logic [SEQUENCE_BITS-1:0] sequence_id;
    logic                     has_payload;
    logic [BYTE_BITS-1:0]     byte_first;
    logic [BYTE_BITS-1:0]     byte_last;
    logic [6:0]               byte_count;
    logic [1:0]               chunk_last;
  } lane_t;

  // ---------------------------------------------------------------------------
  // Context word, one per context in each of the 16 banks
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] next;
    logic [COUNT_BITS-1:0]   count;
    logic [3:0]              sequence_low;
  } context_word_t;

  // ---------------------------------------------------------------------------
  // Live-value table entry, one per context in flops
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0] live_lane;
    logic       open;
    logic       crc_error;
    logic       length_error;
    logic       sequence_error;
    logic       sequence_high;
  } table_entry_t;

  // ---------------------------------------------------------------------------
  // Line-write request, one per lane
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                    valid;
    logic [POINTER_BITS-1:0] line;
    logic [POINTER_BITS-1:0] next;
    logic [BYTE_BITS-1:0]    byte_first;
    logic [BYTE_BITS-1:0]    byte_last;
  } line_request_t;

  // ---------------------------------------------------------------------------
  // Completion record, as stored in the queue and sent on cq_data
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [16:0]             reserved;
    logic                    truncated;
    logic                    sequence_error;
    logic                    length_error;
    logic                    crc_error;
    logic [COUNT_BITS-1:0]   count;
    logic [POINTER_BITS-1:0] head;
    logic [CONTEXT_BITS-1:0] context_id;
  } record_t;

  // ---------------------------------------------------------------------------
  // Per-lane events of one beat, for the counters
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic piece;
    logic packet;
    logic drop;
    logic crc_error;
    logic sequence_error;
    logic truncation;
    logic saturation;
  } lane_events_t;

  // ---------------------------------------------------------------------------
  // BIST collar controls, broadcast by a march controller to its group
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       select;
    logic       read;
    logic [6:0] read_address;
    logic       write;
    logic [6:0] write_address;
    logic       write_value;
    logic       compare;
    logic       expect_value;
  } bist_control_t;

endpackage
