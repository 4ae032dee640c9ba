// Reference model of the sequence tracking rules, segment by segment.
package front_model_pkg;
  import hse_pkg::COUNTERS;
  import hse_pkg::CNT_SEGMENTS;
  import hse_pkg::CNT_RECORDS;
  import hse_pkg::CNT_AHEAD;
  import hse_pkg::CNT_DUPLICATES;
  import hse_pkg::CNT_RESYNCS;
  import hse_pkg::CNT_MALFORMED;
  import hse_pkg::CNT_NOTICES;
  import hse_pkg::CNT_NO_CONN;

  typedef enum int {
    LINE_RECORD,
    LINE_SPLIT,
    LINE_NOTICE
  } line_kind_t;

  typedef struct {
    line_kind_t kind;
    bit [31:0]  seq;
    bit         malformed;
    int         count;        // header bytes held, for a split line
    bit [119:0] bytes;        // held bytes, header byte 0 in [7:0]
  } model_line_t;

  typedef struct {
    bit          valid;
    bit          written;     // the table row has been written by INIT
    bit [31:0]   expected;
    bit [23:0]   bytes_left;
    bit [31:0]   range_start;
    bit [31:0]   range_end;
    bit          range_valid;
    bit          resync;
    bit [7:0]    target;
    byte unsigned held[$];
  } conn_t;

  function automatic bit ahead(bit [31:0] a, bit [31:0] b);
    bit [31:0] distance;
    distance = a - b;
    return (distance != 0) && !distance[31];
  endfunction

  function automatic bit at_or_ahead(bit [31:0] a, bit [31:0] b);
    return (a == b) || ahead(a, b);
  endfunction

  class tracker_model;
    conn_t   conns [256];
    longint  counters [COUNTERS];
    model_line_t   lines [$];

    function new();
      foreach (counters[i]) counters[i] = 0;
    endfunction

    function automatic void enter_resync(int conn);
      conns[conn].resync      = 1;
      conns[conn].range_valid = 0;
      conns[conn].held.delete();
      counters[CNT_RESYNCS]++;
    endfunction

    // Judges a complete header. Returns the record length.
    function automatic bit judge(byte unsigned header[16], output longint length);
      bit [31:0] value;
      int        key;
      value  = {header[0], header[1], header[2], header[3]};
      key    = header[4];
      length = value;
      return (value >= 32'h0100_0000) || (key > 32) || (value < 32'(16 + key));
    endfunction

    function automatic void add_record(bit [31:0] seq, bit malformed);
      model_line_t line;
      line.kind      = LINE_RECORD;
      line.seq       = seq;
      line.malformed = malformed;
      line.count     = 0;
      line.bytes     = '0;
      lines.push_back(line);
      counters[CNT_RECORDS]++;
      if (malformed) counters[CNT_MALFORMED]++;
    endfunction

    // One segment as the engine sees it. Returns 1 when it is parsed.
    function automatic bit segment(int conn, bit [31:0] seq, int length, byte unsigned data[]);
      bit [31:0] segment_end;
      conn_t     c;
      segment_end = seq + 32'(length);
      c = conns[conn];
      counters[CNT_SEGMENTS]++;

      if (!c.valid) begin
        counters[CNT_NO_CONN]++;
        return 0;
      end

      if (c.resync) begin
        if (ahead(segment_end, c.expected)) conns[conn].expected = segment_end;
        conns[conn].range_valid = 0;
        return 0;
      end

      if (seq != c.expected) begin
        if (ahead(seq, c.expected)) begin
          counters[CNT_AHEAD]++;
          if (!c.range_valid) begin
            conns[conn].range_start = seq;
            conns[conn].range_end   = segment_end;
            conns[conn].range_valid = 1;
          end else if (!ahead(seq, c.range_end) && !ahead(c.range_start, segment_end)) begin
            if (!ahead(seq, c.range_start)) conns[conn].range_start = seq;
            if (ahead(segment_end, c.range_end)) conns[conn].range_end = segment_end;
          end else begin
            bit [31:0] furthest;
            furthest = ahead(segment_end, c.expected) ? segment_end : c.expected;
            if (ahead(c.range_end, furthest)) furthest = c.range_end;
            conns[conn].expected = furthest;
            enter_resync(conn);
          end
        end else if (!ahead(segment_end, c.expected)) begin
          counters[CNT_DUPLICATES]++;
        end else begin
          conns[conn].expected = segment_end;
          if (conns[conn].range_valid && ahead(conns[conn].range_end, segment_end)) conns[conn].expected = conns[conn].range_end;
          enter_resync(conn);
        end
        return 0;
      end

      parse(conn, seq, length, data);
      return 1;
    endfunction

    function automatic void parse(int conn, bit [31:0] seq, int length, byte unsigned data[]);
      longint position;
      bit     stopped;
      bit [31:0] segment_end;
      segment_end = seq + 32'(length);
      conns[conn].expected = segment_end;
      stopped = 0;

      // held header
      if (conns[conn].held.size() != 0) begin
        int held_count;
        held_count = conns[conn].held.size();
        if (held_count + length < 16) begin
          for (int i = 0; i < length; i++) conns[conn].held.push_back(data[i]);
          position = length;
        end else begin
          byte unsigned header[16];
          longint       record_length;
          model_line_t        line;
          bit           bad;
          for (int i = 0; i < 16; i++) header[i] = (i < held_count) ? conns[conn].held[i] : data[i - held_count];
          bad = judge(header, record_length);
          line.kind      = LINE_SPLIT;
          line.seq       = seq - 32'(held_count);
          line.malformed = bad;
          line.count     = held_count;
          line.bytes     = '0;
          for (int i = 0; i < held_count; i++) line.bytes[8*i +: 8] = header[i];
          lines.push_back(line);
          counters[CNT_RECORDS]++;
          conns[conn].held.delete();
          if (bad) begin
            counters[CNT_MALFORMED]++;
            if (conns[conn].range_valid && ahead(conns[conn].range_end, segment_end)) conns[conn].expected = conns[conn].range_end;
            enter_resync(conn);
            return;
          end
          position = record_length - held_count;
        end
      end else begin
        position = conns[conn].bytes_left;
      end

      // records
      while (conns[conn].held.size() == 0 && position < length) begin
        if (position + 16 > length) begin
          for (longint i = position; i < length; i++) conns[conn].held.push_back(data[i]);
        end else begin
          byte unsigned header[16];
          longint       record_length;
          bit           bad;
          for (int i = 0; i < 16; i++) header[i] = data[position + i];
          bad = judge(header, record_length);
          add_record(seq + 32'(position), bad);
          if (bad) begin
            if (conns[conn].range_valid && ahead(conns[conn].range_end, segment_end)) conns[conn].expected = conns[conn].range_end;
            enter_resync(conn);
            stopped = 1;
            break;
          end
          position += record_length;
        end
      end
      if (stopped) return;
      if (conns[conn].held.size() == 0) conns[conn].bytes_left = 24'(position - length);

      // range join
      if (conns[conn].range_valid && at_or_ahead(segment_end, conns[conn].range_start)) begin
        if (at_or_ahead(segment_end, conns[conn].range_end)) begin
          conns[conn].range_valid = 0;
        end else begin
          bit [31:0] gap;
          gap = conns[conn].range_end - segment_end;
          if (conns[conn].held.size() == 0 && gap < 32'h0100_0000 && conns[conn].bytes_left >= gap[23:0]) begin
            conns[conn].expected    = conns[conn].range_end;
            conns[conn].bytes_left  = conns[conn].bytes_left - gap[23:0];
            conns[conn].range_valid = 0;
          end else begin
            model_line_t line;
            line.kind      = LINE_NOTICE;
            line.seq       = (conns[conn].held.size() != 0) ? segment_end - 32'(conns[conn].held.size())
                                                            : segment_end + 32'(conns[conn].bytes_left);
            line.malformed = 0;
            line.count     = 0;
            line.bytes     = '0;
            lines.push_back(line);
            counters[CNT_NOTICES]++;
            conns[conn].expected = conns[conn].range_end;
            enter_resync(conn);
          end
        end
      end
    endfunction

    // COMMANDS
    // Returns the result code; expected and the entry as READ shows it.
    function automatic int command(int op, int conn, bit [31:0] seq, bit [7:0] target,
                                   output bit [31:0] expected, output bit [255:0] entry,
                                   output bit entry_valid);
      conn_t c;
      int    result;
      c           = conns[conn];
      entry       = entry_of(conn);
      entry_valid = c.valid;
      expected    = c.expected;
      result      = 0;
      case (op)
        0: begin
          conns[conn].valid       = 1;
          conns[conn].written     = 1;
          conns[conn].expected    = seq;
          conns[conn].bytes_left  = 0;
          conns[conn].range_start = 0;
          conns[conn].range_end   = 0;
          conns[conn].range_valid = 0;
          conns[conn].resync      = 0;
          conns[conn].target      = target;
          conns[conn].held.delete();
          expected = seq;
        end
        1: begin
          if (!c.valid) begin
            result = 2;
          end else if ((seq - c.expected) < 32'h0100_0000) begin
            conns[conn].bytes_left  = 24'(seq - c.expected);
            conns[conn].resync      = 0;
            conns[conn].range_valid = 0;
            conns[conn].held.delete();
          end else begin
            result = 1;
          end
        end
        2: conns[conn].valid = 0;
        default: result = c.valid ? 0 : 2;
      endcase
      return result;
    endfunction

    function automatic bit [255:0] entry_of(int conn);
      bit [255:0] entry;
      conn_t      c;
      c = conns[conn];
      entry            = '0;
      entry[31:0]      = c.expected;
      entry[55:32]     = c.bytes_left;
      entry[87:56]     = c.range_start;
      entry[119:88]    = c.range_end;
      entry[127:120]   = c.target;
      entry[128]       = c.resync;
      entry[129]       = c.range_valid;
      entry[135:132]   = 4'(c.held.size());
      foreach (c.held[i]) entry[136 + 8*i +: 8] = c.held[i];
      return entry;
    endfunction

    // Fields that the specification leaves open are not compared: bytes
    // left while a header is held or in resync, and the range bounds when
    // no range is held.
    function automatic bit [255:0] entry_mask(int conn);
      bit [255:0] mask;
      conn_t      c;
      c = conns[conn];
      mask = '1;
      if (c.held.size() != 0 || c.resync) mask[55:32] = '0;
      if (!c.range_valid) mask[119:56] = '0;
      return mask;
    endfunction

  endclass

endpackage
