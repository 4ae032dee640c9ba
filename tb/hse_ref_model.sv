package hse_ref_model_pkg;

  // COUNTERS
  localparam int COUNTERS       = 10;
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

  // COMMANDS AND RESULTS
  localparam bit [1:0] OP_INIT    = 2'd0;
  localparam bit [1:0] OP_RESYNC  = 2'd1;
  localparam bit [1:0] OP_DISABLE = 2'd2;
  localparam bit [1:0] OP_READ    = 2'd3;

  localparam bit [2:0] RESULT_DONE    = 3'd0;
  localparam bit [2:0] RESULT_REFUSED = 3'd1;
  localparam bit [2:0] RESULT_NO_CONN = 3'd2;
  localparam bit [2:0] RESULT_ABORTED = 3'd3;

  // LINE FLAGS
  localparam bit [7:0] FLAG_NOTICE       = 8'h01;
  localparam bit [7:0] FLAG_KEY_SPLIT    = 8'h02;
  localparam bit [7:0] FLAG_MALFORMED    = 8'h04;
  localparam bit [7:0] FLAG_HEADER_SPLIT = 8'h08;

  // TRANSACTIONS
  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    bit         first;
    bit [7:0]   conn;
    bit [31:0]  seq;
    bit [15:0]  len;
  } ingress_beat_t;

  typedef struct {
    bit [511:0] data;
    bit [7:0]   target;
    int         header_tag;     // beat holding header byte 0, -1 for a notice
    int         latency_tag;    // beat the latency bound counts from, -1 where none applies
    int         length;         // record length, 0 for a notice or a malformed record
    bit         crosses;        // the record runs over a segment edge
    bit         end_then_split; // its held header began in the beat where the record before it ended
    bit         split_then_end; // its header was held split and it ends in the completing segment's first beat
  } line_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    bit [7:0]   conn;
    bit [31:0]  offset;
    bit         unparsed;
    int         tag;
  } payload_t;

  typedef struct {
    bit [2:0]   result;
    bit [31:0]  expected;
    bit         expected_known;
    bit         entry_valid;
    bit [255:0] entry;
    bit [255:0] entry_care;
  } command_result_t;

  typedef struct {
    bit [31:0]  expected;
    bit [23:0]  bytes_left;
    bit [31:0]  range_start;
    bit [31:0]  range_end;
    bit [7:0]   target;
    bit         resync;
    bit         range_valid;
    bit [3:0]   split_count;
    bit [119:0] split_bytes;    // held header byte i in [8i+7:8i]
    int         split_tag;      // beat that held the split header's byte 0
    int         split_offset;   // offset of that byte in its beat
    bit         known;          // contents defined since INIT
    bit         left_known;     // bytes left defined, clear from entering resync until RESYNC
  } entry_t;

  // SEQUENCE ARITHMETIC (modulo 2^32)
  function automatic bit is_ahead(bit [31:0] a, bit [31:0] b);
    bit [31:0] distance = a - b;
    return distance != 0 && distance < 32'h8000_0000;
  endfunction

  function automatic bit at_or_ahead(bit [31:0] a, bit [31:0] b);
    return a == b || is_ahead(a, b);
  endfunction

  // LINE LAYOUT
  function automatic bit [511:0] record_line(bit [127:0] header, bit [255:0] key, int key_present,
                                             bit [31:0] seq, bit [7:0] conn, bit [7:0] flags);
    bit [511:0] line = '0;
    for (int i = 0; i < key_present; i++) begin
      line[8*i +: 8] = key[8*i +: 8];
    end
    line[256 +: 128] = header;
    line[384 +: 32]  = seq;
    line[416 +: 8]   = conn;
    line[424 +: 8]   = header[39:32];
    line[432 +: 8]   = flags;
    line[440 +: 8]   = 8'(key_present);
    return line;
  endfunction

  function automatic bit [511:0] notice_line(bit [31:0] seq, bit [7:0] conn);
    bit [511:0] line = '0;
    line[384 +: 32] = seq;
    line[416 +: 8]  = conn;
    line[432 +: 8]  = FLAG_NOTICE;
    return line;
  endfunction

  class hse_ref_model;

    // CONNECTION STATE
    entry_t          entry [256];
    bit              valid [256];
    longint unsigned count [COUNTERS];

    // EXPECTED OUTPUT
    line_t           lines [$];
    payload_t        beats [$];

    // SEGMENT IN PROGRESS
    bit              in_segment;
    bit [7:0]        segment_conn;
    bit [31:0]       segment_seq;
    int              segment_length;
    int              segment_beats;
    int              segment_beat;
    bit              segment_parsed;
    byte unsigned    segment_bytes [$];
    int              segment_tags [$];
    int              next_start;     // segment offset of the next record, negative while a held header completes
    bit              completing;     // a held header is being completed
    bit              stopped;        // a malformed record ended parsing

    function new();
      foreach (entry[i]) begin
        entry[i] = '{default: 0};
      end
      reset_core();
    endfunction

    function hse_ref_model copy();
      hse_ref_model twin = new this;
      return twin;
    endfunction

    // CORE RESET
    // The table keeps its contents through a core reset, but a segment cut by the
    // reset may or may not have written it, so every entry is treated as unknown.
    function void reset_core();
      foreach (valid[i]) begin
        valid[i] = 0;
        entry[i].known = 0;
      end
      foreach (count[i]) begin
        count[i] = 0;
      end
      lines.delete();
      beats.delete();
      in_segment = 0;
      segment_bytes.delete();
      segment_tags.delete();
    endfunction

    function bit starts_segment(bit first);
      return !in_segment && first;
    endfunction

    // INGRESS
    function void take_beat(ingress_beat_t beat, int tag);
      payload_t payload;

      if (!in_segment) begin
        if (!beat.first) begin
          count[CNT_DISCARDED]++;
          return;
        end
        begin_segment(beat);
      end

      payload.data     = beat.data;
      payload.keep     = beat.keep;
      payload.last     = beat.last;
      payload.conn     = segment_conn;
      payload.offset   = segment_seq + 32'(64 * segment_beat);
      payload.unparsed = !segment_parsed;
      payload.tag      = tag;
      beats.push_back(payload);
      segment_tags.push_back(tag);

      if (segment_parsed) begin
        for (int i = 0; i < 64 && segment_bytes.size() < segment_length; i++) begin
          segment_bytes.push_back(beat.data[8*i +: 8]);
        end
        parse_available();
      end

      segment_beat++;
      if (segment_beat == segment_beats) begin
        end_segment();
      end
    endfunction

    // SEGMENT CLASSIFICATION
    local function void begin_segment(ingress_beat_t beat);
      bit [31:0] segment_end;

      in_segment = 1;
      segment_conn   = beat.conn;
      segment_seq    = beat.seq;
      segment_length    = beat.len;
      segment_beats  = (segment_length + 63) / 64;
      segment_beat   = 0;
      segment_parsed = 0;
      segment_bytes.delete();
      segment_tags.delete();
      stopped    = 0;
      completing = 0;
      count[CNT_SEGMENTS]++;

      segment_end = segment_seq + 32'(segment_length);

      if (!valid[segment_conn]) begin
        count[CNT_NO_CONN]++;
      end else if (entry[segment_conn].resync) begin
        if (is_ahead(segment_end, entry[segment_conn].expected)) begin
          entry[segment_conn].expected = segment_end;
        end
        entry[segment_conn].range_valid = 0;
      end else if (segment_seq == entry[segment_conn].expected) begin
        segment_parsed = 1;
        if (entry[segment_conn].split_count != 0) begin
          completing = 1;
          next_start = -int'(entry[segment_conn].split_count);
        end else begin
          next_start = int'(entry[segment_conn].bytes_left);
        end
      end else if (is_ahead(segment_seq, entry[segment_conn].expected)) begin
        count[CNT_AHEAD]++;
        place_ahead(segment_seq, segment_end);
      end else if (!is_ahead(segment_end, entry[segment_conn].expected)) begin
        count[CNT_DUPLICATES]++;
      end else begin
        enter_resync(past_range(segment_end));
      end
    endfunction

    // The range's bytes have already passed, so resync starts beyond them.
    local function bit [31:0] past_range(bit [31:0] segment_end);
      if (entry[segment_conn].range_valid && is_ahead(entry[segment_conn].range_end, segment_end)) begin
        return entry[segment_conn].range_end;
      end
      return segment_end;
    endfunction

    local function void place_ahead(bit [31:0] ahead_start, bit [31:0] ahead_end);
      entry_t state = entry[segment_conn];

      if (!state.range_valid) begin
        state.range_valid = 1;
        state.range_start = ahead_start;
        state.range_end   = ahead_end;
      end else if (!is_ahead(ahead_start, state.range_end) && !is_ahead(state.range_start, ahead_end)) begin
        if (is_ahead(state.range_start, ahead_start)) begin
          state.range_start = ahead_start;
        end
        if (is_ahead(ahead_end, state.range_end)) begin
          state.range_end = ahead_end;
        end
      end else begin
        // A second range that neither overlaps nor touches cannot be held. Resync
        // then starts from the furthest of X, E and R1.
        bit [31:0] furthest = ahead_end;
        if (is_ahead(state.range_end, furthest)) begin
          furthest = state.range_end;
        end
        entry[segment_conn] = state;
        enter_resync(furthest);
        return;
      end
      entry[segment_conn] = state;
    endfunction

    local function void enter_resync(bit [31:0] expected);
      entry_t state = entry[segment_conn];

      state.resync      = 1;
      state.expected    = expected;
      state.range_valid = 0;
      state.split_count = 0;
      state.left_known  = 0;
      entry[segment_conn] = state;
      count[CNT_RESYNCS]++;
    endfunction

    // RECORD WALK
    local function void parse_available();
      int available = segment_bytes.size();

      while (!stopped) begin
        bit [127:0] header;
        int         header_at;
        int         header_tag;
        int         held;
        bit [31:0]  length;
        int         key_length;
        int         key_end;
        bit         malformed;

        if (completing) begin
          held = entry[segment_conn].split_count;
          if (segment_length < 16 - held || available < 16 - held) begin
            break;
          end
          header = '0;
          for (int i = 0; i < held; i++) begin
            header[8*i +: 8] = entry[segment_conn].split_bytes[8*i +: 8];
          end
          for (int i = held; i < 16; i++) begin
            header[8*i +: 8] = segment_bytes[i - held];
          end
          header_tag = entry[segment_conn].split_tag;
        end else begin
          held = 0;
          if (next_start >= segment_length || next_start + 16 > segment_length || available < next_start + 16) begin
            break;
          end
          for (int i = 0; i < 16; i++) begin
            header[8*i +: 8] = segment_bytes[next_start + i];
          end
          header_tag = segment_tags[next_start / 64];
        end
        header_at = next_start;

        length     = {header[7:0], header[15:8], header[23:16], header[31:24]};
        key_length = int'(header[39:32]);
        malformed  = length >= 32'h0100_0000 || key_length > 32 || length < 32'(16 + key_length);

        if (malformed) begin
          emit_record(header, '0, 0, header_at, 0, malformed, held != 0, header_tag);
          stopped = 1;
          break;
        end

        key_end = header_at + 16 + key_length;
        if (key_end > segment_length) begin
          key_end = segment_length;
        end
        if (available < key_end) begin
          break;
        end

        begin
          bit [255:0] key = '0;
          int         present = key_end - (header_at + 16);
          for (int i = 0; i < present; i++) begin
            key[8*i +: 8] = segment_bytes[header_at + 16 + i];
          end
          emit_record(header, key, present, header_at, int'(length), 0, held != 0, header_tag);
        end

        completing = 0;
        next_start = header_at + int'(length);
      end
    endfunction

    local function void emit_record(bit [127:0] header, bit [255:0] key, int present, int header_at, int length,
                                    bit malformed, bit was_split, int header_tag);
      line_t     line;
      bit [7:0]  flags = '0;
      bit [31:0] seq = segment_seq + 32'(header_at);

      if (malformed) begin
        flags |= FLAG_MALFORMED;
        count[CNT_MALFORMED]++;
      end else if (present < int'(header[39:32])) begin
        flags |= FLAG_KEY_SPLIT;
        count[CNT_KEY_SPLIT]++;
      end
      if (was_split) begin
        flags |= FLAG_HEADER_SPLIT;
      end
      count[CNT_RECORDS]++;

      line.data        = record_line(header, key, present, seq, segment_conn, flags);
      line.target      = entry[segment_conn].target;
      line.header_tag  = header_tag;
      line.latency_tag = was_split ? segment_tags[0] : header_tag;
      line.length         = length;
      line.crosses        = length > 0 && (was_split || header_at + length > segment_length);
      line.end_then_split = length > 0 && was_split && entry[segment_conn].split_offset > 0;
      line.split_then_end = length > 0 && was_split && header_at + length <= 64 && header_at + length <= segment_length;
      lines.push_back(line);
    endfunction

    // SEGMENT END
    local function void end_segment();
      bit [31:0] segment_end = segment_seq + 32'(segment_length);

      in_segment = 0;
      if (!segment_parsed) begin
        return;
      end

      if (stopped) begin
        enter_resync(past_range(segment_end));
        return;
      end

      begin
        entry_t state = entry[segment_conn];

        if (completing) begin
          for (int i = 0; i < segment_length; i++) begin
            state.split_bytes[8*(int'(state.split_count) + i) +: 8] = segment_bytes[i];
          end
          state.split_count += 4'(segment_length);
        end else if (next_start < segment_length) begin
          state.split_count = 4'(segment_length - next_start);
          state.split_bytes = '0;
          for (int i = next_start; i < segment_length; i++) begin
            state.split_bytes[8*(i - next_start) +: 8] = segment_bytes[i];
          end
          state.split_tag    = segment_tags[next_start / 64];
          state.split_offset = next_start % 64;
        end else begin
          state.split_count = 0;
          state.bytes_left  = 24'(next_start - segment_length);
        end
        state.expected = segment_end;

        // Range join
        if (state.range_valid && at_or_ahead(segment_end, state.range_start)) begin
          bit [31:0] skipped = state.range_end - segment_end;
          state.range_valid = 0;
          if (!at_or_ahead(segment_end, state.range_end)) begin
            if (state.split_count == 0 && 32'(state.bytes_left) >= skipped) begin
              state.expected   = state.range_end;
              state.bytes_left = state.bytes_left - 24'(skipped);
            end else begin
              bit [31:0] notice_seq = state.split_count == 0 ? segment_end + 32'(state.bytes_left)
                                                             : segment_end - 32'(state.split_count);
              line_t     line;
              line.data        = notice_line(notice_seq, segment_conn);
              line.target      = state.target;
              line.header_tag  = -1;
              line.latency_tag = -1;
              lines.push_back(line);
              count[CNT_NOTICES]++;
              count[CNT_RESYNCS]++;
              state.split_count = 0;
              state.resync      = 1;
              state.left_known  = 0;
              state.expected    = state.range_end;
            end
          end
        end
        entry[segment_conn] = state;
      end
    endfunction

    // COMMANDS
    function command_result_t command(bit [1:0] op, bit [7:0] conn, bit [31:0] seq, bit [7:0] target);
      command_result_t outcome = '{default: 0};

      outcome.result = RESULT_DONE;
      case (op)
        OP_INIT: begin
          entry_t state = '{default: 0};
          state.expected   = seq;
          state.target     = target;
          state.known      = 1;
          state.left_known = 1;
          entry[conn] = state;
          valid[conn] = 1;
        end
        OP_RESYNC: begin
          if (!valid[conn]) begin
            outcome.result = RESULT_NO_CONN;
          end else begin
            bit [31:0] distance = seq - entry[conn].expected;
            if (distance < 32'h0100_0000) begin
              entry[conn].bytes_left  = 24'(distance);
              entry[conn].resync      = 0;
              entry[conn].range_valid = 0;
              entry[conn].split_count = 0;
              entry[conn].left_known  = 1;
            end else begin
              outcome.result = RESULT_REFUSED;
            end
          end
        end
        OP_DISABLE: begin
          valid[conn] = 0;
        end
        default: begin
          outcome.result      = valid[conn] ? RESULT_DONE : RESULT_NO_CONN;
          outcome.entry_valid = valid[conn];
          entry_image(conn, outcome.entry, outcome.entry_care);
        end
      endcase
      outcome.expected       = entry[conn].expected;
      outcome.expected_known = entry[conn].known;
      return outcome;
    endfunction

    // ENTRY AS READ BACK
    function void entry_image(bit [7:0] conn, output bit [255:0] image, output bit [255:0] care);
      entry_t state = entry[conn];

      image = '0;
      care  = '0;
      if (!state.known) begin
        return;
      end

      image[31:0]    = state.expected;
      image[55:32]   = state.bytes_left;
      image[87:56]   = state.range_start;
      image[119:88]  = state.range_end;
      image[127:120] = state.target;
      image[128]     = state.resync;
      image[129]     = state.range_valid;
      image[135:132] = state.split_count;
      for (int i = 0; i < int'(state.split_count); i++) begin
        image[136 + 8*i +: 8] = state.split_bytes[8*i +: 8];
      end

      care[31:0]    = '1;
      care[127:120] = '1;
      care[135:128] = '1;
      if (state.left_known && state.split_count == 0) begin
        care[55:32] = '1;
      end
      if (state.range_valid) begin
        care[119:56] = '1;
      end
      for (int i = 0; i < int'(state.split_count); i++) begin
        care[136 + 8*i +: 8] = '1;
      end
    endfunction

  endclass

  // REGISTER PORT ERROR FLAG
  // STATUS bit 4, stepped once for each hclk edge with what that edge saw: a refused
  // transfer whose address phase ended there, and a STATUS write whose data phase ended
  // there. The set wins where both fall on one edge.
  localparam bit [31:0] STATUS_ERROR_SEEN = 32'h10;

  class hse_error_flag;
    bit seen;

    function void register_reset();
      seen = 0;
    endfunction

    function void hclk_edge(bit refused, bit status_write, bit [31:0] status_data);
      if (refused) begin
        seen = 1;
      end else if (status_write && (status_data & STATUS_ERROR_SEEN) != 0) begin
        seen = 0;
      end
    endfunction

    function bit [31:0] status_bits();
      return seen ? STATUS_ERROR_SEEN : 32'h0;
    endfunction

  endclass

endpackage
