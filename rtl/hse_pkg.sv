// Types and sizes shared by the Aplite-HSE units.
package hse_pkg;

  // FRAMING
  localparam int BEAT_BYTES  = 64;
  localparam int HDR_BYTES   = 16;
  localparam int KEY_BYTES   = 32;
  localparam int SPLIT_BYTES = 15;

  // CONNECTION TABLE ENTRY (256 bits, expected sequence in the low word)
  typedef struct packed {
    logic [119:0] split_bytes;   // header bytes held across a segment edge, header byte 0 in [7:0]
    logic [3:0]   split_count;
    logic [1:0]   spare;
    logic         range_valid;
    logic         resync;
    logic [7:0]   target;
    logic [31:0]  range_end;
    logic [31:0]  range_start;
    logic [23:0]  bytes_left;
    logic [31:0]  expected;
  } entry_t;

  // COMMANDS
  typedef enum logic [1:0] {
    CMD_INIT    = 2'd0,
    CMD_RESYNC  = 2'd1,
    CMD_DISABLE = 2'd2,
    CMD_READ    = 2'd3
  } cmd_op_t;

  typedef enum logic [2:0] {
    RESULT_DONE    = 3'd0,
    RESULT_REFUSED = 3'd1,
    RESULT_NO_CONN = 3'd2,
    RESULT_ABORTED = 3'd3
  } cmd_result_t;

  // TRACKER OUTPUT, ONE BEAT PASS
  typedef struct packed {
    logic        valid;
    logic [5:0]  offset;         // header byte 0 within the beat
    logic [31:0] seq;            // sequence number of header byte 0
    logic        malformed;
  } lane_t;

  typedef struct packed {
    logic         valid;         // a header held in the entry completes in this beat
    logic [3:0]   count;         // header bytes held, 1 to 15
    logic [119:0] bytes;         // header byte 0 in [7:0], zero past count
    logic [31:0]  seq;
    logic         malformed;
  } split_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] seq;            // first record boundary inside the skipped range
  } notice_t;

  typedef struct packed {
    logic          first_pass;   // the payload beat leaves on this pass
    logic          last;
    logic          unparsed;
    logic [7:0]    conn;
    logic [7:0]    target;
    logic [31:0]   seq;          // sequence number of beat byte 0
    logic [63:0]   keep;
    logic [6:0]    bytes_to_end; // from beat byte 0 to the segment end, at most 127
    logic [1023:0] window;       // this beat, then the next beat of the segment; zero past the segment end
  } beat_t;

  // STASH LINE (64 bytes, key in bytes 0 to 31)
  typedef struct packed {
    logic [63:0]  zero;
    logic [7:0]   key_present;
    logic [7:0]   flags;
    logic [7:0]   key_len;
    logic [7:0]   conn;
    logic [31:0]  seq;
    logic [127:0] header;
    logic [255:0] key;
  } line_t;

  localparam int FLAG_NOTICE       = 0;
  localparam int FLAG_KEY_SPLIT    = 1;
  localparam int FLAG_MALFORMED    = 2;
  localparam int FLAG_HEADER_SPLIT = 3;

  // EVENT COUNTERS
  localparam int COUNTERS = 10;
  localparam int TRACKER_COUNTERS = 9;    // counted in the tracker; KEY_SPLIT is counted behind it
  localparam int CNT_SEGMENTS   = 0;
  localparam int CNT_RECORDS    = 1;
  localparam int CNT_AHEAD      = 2;
  localparam int CNT_DUPLICATES = 3;
  localparam int CNT_RESYNCS    = 4;
  localparam int CNT_MALFORMED  = 5;
  localparam int CNT_NOTICES    = 6;
  localparam int CNT_DISCARDED  = 7;
  localparam int CNT_NO_CONN    = 8;
  localparam int CNT_KEY_SPLIT  = 9;

endpackage
