// Unit testbench of the back half.

module back_tb;

  import hse_pkg::*;

  parameter int RECORD_LANES  = 2;
  parameter int RANDOM_PASSES = 40000;
  parameter int RATE_SEGMENTS = 600;

  // The front half loads S2 three edges after the header's beat, which leaves 8 of the 11.
  localparam int LATENCY_LIMIT = 8;
  localparam int STALL_LIMIT   = 2000;

  // DUT
  logic             clk;
  logic             rst_n;
  logic             parse_valid;
  logic             parse_loaded;
  beat_t            parse_beat;
  lane_t            parse_lane [RECORD_LANES];
  split_t           parse_split;
  notice_t          parse_notice;
  logic             pipe_en;
  logic [1:0]       key_split_count;
  logic             stash_tvalid;
  logic             stash_tready;
  logic [1023:0]    stash_tdata;
  logic [127:0]     stash_tkeep;
  logic [15:0]      stash_tuser;
  logic             pay_tvalid;
  logic             pay_tready;
  logic [511:0]     pay_tdata;
  logic [63:0]      pay_tkeep;
  logic             pay_tlast;
  logic [7:0]       pay_conn;
  logic [31:0]      pay_offset;
  logic             pay_unparsed;

  hse_back #(
    .RECORD_LANES (RECORD_LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .parse_valid     (parse_valid),
    .parse_beat      (parse_beat),
    .parse_lane      (parse_lane),
    .parse_split     (parse_split),
    .parse_notice    (parse_notice),
    .parse_loaded    (parse_loaded),
    .pipe_en         (pipe_en),
    .key_split_count (key_split_count),
    .stash_tvalid    (stash_tvalid),
    .stash_tready    (stash_tready),
    .stash_tdata     (stash_tdata),
    .stash_tkeep     (stash_tkeep),
    .stash_tuser     (stash_tuser),
    .pay_tvalid      (pay_tvalid),
    .pay_tready      (pay_tready),
    .pay_tdata       (pay_tdata),
    .pay_tkeep       (pay_tkeep),
    .pay_tlast       (pay_tlast),
    .pay_conn        (pay_conn),
    .pay_offset      (pay_offset),
    .pay_unparsed    (pay_unparsed)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // EXPECTED TRAFFIC
  typedef struct {
    logic [511:0] line;
    logic [7:0]   target;
    int           beat;
    longint       loaded;
    logic         rate;
  } line_entry_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [7:0]   conn;
    logic [31:0]  offset;
    logic         unparsed;
  } pay_entry_t;

  line_entry_t expected_lines [$];
  pay_entry_t  expected_beats [$];
  longint      beat_sent [int];

  int     errors;
  longint cycle;
  int     lines_checked;
  int     beats_checked;
  int     lines_made;
  int     beats_made;
  int     phase;               // 0 reset, 1 random, 2 line rate, 3 drain
  int     rate_stalls;
  longint worst_latency [2];
  int     idle_cycles;
  int     two_line_beats;
  int     flag_count [4];
  int     key_split_total;
  int     stall_cycles;

  function automatic logic [7:0] window_byte(input logic [1023:0] window, input int index);
    return window[8*index +: 8];
  endfunction

  // A line as the stash line table lays it out, byte by byte.
  function automatic logic [511:0] line_bytes(input logic [255:0] key, input logic [127:0] header,
                                              input logic [31:0] seq, input logic [7:0] conn,
                                              input logic [7:0] key_len, input logic [7:0] flags,
                                              input logic [7:0] present);
    logic [511:0] line;
    line = '0;
    for (int i = 0; i < 32; i++) begin
      line[8*i +: 8] = key[8*i +: 8];
    end
    for (int i = 0; i < 16; i++) begin
      line[8*(32+i) +: 8] = header[8*i +: 8];
    end
    for (int i = 0; i < 4; i++) begin
      line[8*(48+i) +: 8] = seq[8*i +: 8];
    end
    line[8*52 +: 8] = conn;
    line[8*53 +: 8] = key_len;
    line[8*54 +: 8] = flags;
    line[8*55 +: 8] = present;
    return line;
  endfunction

  // Key bytes from key_start, cut at K and at the segment end.
  function automatic logic [511:0] record_line(input logic [127:0] header, input logic [1023:0] window,
                                               input int key_start, input int bytes_to_end,
                                               input logic [31:0] seq, input logic [7:0] conn,
                                               input logic malformed, input logic header_split);
    int           key_len;
    int           room;
    int           present;
    logic [255:0] key;
    logic [7:0]   flags;
    key_len = int'(header[39:32]);
    room    = bytes_to_end - key_start;
    if (room < 0) room = 0;
    present = key_len < room ? key_len : room;
    if (present > 32) present = 32;
    if (malformed) present = 0;
    key = '0;
    for (int j = 0; j < present; j++) begin
      key[8*j +: 8] = window_byte(window, key_start + j);
    end
    flags = '0;
    flags[FLAG_KEY_SPLIT]    = !malformed && present < key_len;
    flags[FLAG_MALFORMED]    = malformed;
    flags[FLAG_HEADER_SPLIT] = header_split;
    return line_bytes(key, header, seq, conn, 8'(key_len), flags, 8'(present));
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  // PASS GENERATOR
  beat_t  last_beat;
  logic   have_beat;
  int     beat_number;
  int     rate_segment;
  int     rate_beats_left;
  int     rate_beat_index;
  int     random_left;

  task automatic make_pass(input int lanes_wanted, input int want_split, input int want_notice,
                           input logic repeat_beat);
    beat_t   beat;
    lane_t   lane [RECORD_LANES];
    split_t  split;
    notice_t notice;
    int      segment_end;
    int      offset;
    int      key_start;
    logic [127:0] header;
    logic [7:0]   key_len;

    if (repeat_beat) begin
      beat = last_beat;
      beat.first_pass = 1'b0;
    end else begin
      beat = '0;
      beat.first_pass = 1'b1;
      beat.last       = $urandom_range(0, 3) == 32'd0;
      beat.unparsed   = $urandom_range(0, 7) == 0;
      beat.conn       = 8'($urandom);
      beat.target     = 8'($urandom);
      beat.seq        = random_word();
      beat.keep       = {random_word(), random_word()};
      segment_end = $urandom_range(0, 1) == 32'd1 ? 127 : $urandom_range(1, 126);
      beat.bytes_to_end = 7'(segment_end);
      for (int i = 0; i < 32; i++) begin
        beat.window[32*i +: 32] = random_word();
      end
      if (segment_end < 127) begin
        for (int i = segment_end; i < 128; i++) begin
          beat.window[8*i +: 8] = 8'h00;
        end
      end
      beat_number++;
    end
    segment_end = int'(beat.bytes_to_end);

    // Split record
    split = '0;
    if (want_split != 0) begin
      split.valid     = 1'b1;
      split.count     = 4'($urandom_range(16 - (segment_end < 15 ? segment_end : 15), 15));
      split.bytes     = 120'({random_word(), random_word(), random_word(), random_word()});
      split.seq       = random_word();
      split.malformed = $urandom_range(0, 9) == 0;
      key_len = 8'($urandom_range(0, 40));
      if (split.count > 4) begin
        split.bytes[32 +: 8] = key_len;
      end else begin
        beat.window[8*(4 - int'(split.count)) +: 8] = key_len;
      end
    end

    // Notice
    notice = '0;
    if (want_notice != 0 && !split.valid) begin
      notice.valid = 1'b1;
      notice.seq   = random_word();
    end

    // Lanes, in stream order
    offset = $urandom_range(0, 20);
    for (int i = 0; i < RECORD_LANES; i++) begin
      lane[i] = '0;
      if (i < lanes_wanted && offset + 16 <= segment_end && offset <= 63) begin
        lane[i].valid     = 1'b1;
        lane[i].offset    = 6'(offset);
        lane[i].seq       = beat.seq + 32'(offset);
        lane[i].malformed = $urandom_range(0, 9) == 0;
        beat.window[8*(offset + 4) +: 8] = 8'($urandom_range(0, 40));
        offset = offset + $urandom_range(1, 40);
      end
    end

    // The tracker marks a record with K above 32 as malformed.
    if (split.valid) begin
      header = '0;
      for (int i = 0; i < 16; i++) begin
        header[8*i +: 8] = i < int'(split.count) ? split.bytes[8*i +: 8]
                                                 : window_byte(beat.window, i - int'(split.count));
      end
      if (header[39:32] > 8'd32) split.malformed = 1'b1;
    end
    for (int i = 0; i < RECORD_LANES; i++) begin
      if (lane[i].valid && window_byte(beat.window, int'(lane[i].offset) + 4) > 8'd32) begin
        lane[i].malformed = 1'b1;
      end
    end

    // Expected lines: split, lanes, notice
    if (split.valid) begin
      key_start = 16 - int'(split.count);
      expected_lines.push_back('{record_line(header, beat.window, key_start, segment_end, split.seq,
                                             beat.conn, split.malformed, 1'b1),
                                 beat.target, beat_number, cycle, phase == 2});
      lines_made++;
    end
    for (int i = 0; i < RECORD_LANES; i++) begin
      if (lane[i].valid) begin
        header = beat.window[8*int'(lane[i].offset) +: 128];
        expected_lines.push_back('{record_line(header, beat.window, int'(lane[i].offset) + 16, segment_end,
                                               lane[i].seq, beat.conn, lane[i].malformed, 1'b0),
                                   beat.target, beat_number, cycle, phase == 2});
        lines_made++;
      end
    end
    if (notice.valid) begin
      expected_lines.push_back('{line_bytes('0, '0, notice.seq, beat.conn, 8'd0, 8'd1, 8'd0),
                                 beat.target, beat_number, cycle, phase == 2});
      lines_made++;
    end
    if (beat.first_pass) begin
      expected_beats.push_back('{beat.window[511:0], beat.keep, beat.last, beat.conn, beat.seq,
                                 beat.unparsed});
      beats_made++;
    end

    parse_valid  <= 1'b1;
    parse_beat   <= beat;
    parse_lane   <= lane;
    parse_split  <= split;
    parse_notice <= notice;
    last_beat        = beat;
    have_beat = 1'b1;
  endtask

  task automatic make_bubble();
    parse_valid  <= 1'b0;
    parse_split  <= '0;
    parse_notice <= '0;
    for (int i = 0; i < RECORD_LANES; i++) begin
      parse_lane[i] <= '0;
    end
  endtask

  // Passes of 32-byte records in segments of several beats: a held header and all lanes
  // in the first beat, all lanes in the middle, one fewer in the last.
  task automatic make_rate_pass();
    if (rate_beats_left == 0) begin
      rate_beats_left = $urandom_range(1, 23);
      rate_beat_index = 0;
      rate_segment++;
    end
    if (rate_beat_index == 0) begin
      make_pass(rate_beats_left == 1 ? RECORD_LANES - 1 : RECORD_LANES, 1, 0, 1'b0);
    end else if (rate_beats_left == 1) begin
      make_pass(RECORD_LANES - 1, 0, 0, 1'b0);
    end else begin
      make_pass(RECORD_LANES, 0, 0, 1'b0);
    end
    rate_beat_index++;
    rate_beats_left--;
  endtask

  // READY PATTERNS
  int stash_percent;
  int pay_percent;

  function automatic int pick_percent();
    case ($urandom_range(0, 5))
      0:       return 100;
      1:       return 95;
      2:       return 70;
      3:       return 40;
      4:       return 10;
      default: return 0;
    endcase
  endfunction

  // PORT CHECKS
  logic          stash_held;
  logic [1023:0] stash_held_data;
  logic [127:0]  stash_held_keep;
  logic [15:0]   stash_held_user;
  logic          pay_held;
  logic [511:0]  pay_held_data;

  task automatic check_line(input logic [511:0] line, input logic [7:0] target);
    line_entry_t want;
    longint      latency;
    if (expected_lines.size() == 0) begin
      $error("cycle %0d: unexpected stash line", cycle);
      errors++;
      return;
    end
    want = expected_lines.pop_front();
    if (line !== want.line || target !== want.target) begin
      $error("cycle %0d: stash line %0d differs\n  got  %h t%h\n  want %h t%h", cycle,
             lines_checked, line, target, want.line, want.target);
      errors++;
    end
    if (!beat_sent.exists(want.beat)) begin
      $error("cycle %0d: line of beat %0d left before its payload beat", cycle, want.beat);
      errors++;
    end
    latency = cycle - want.loaded;
    if (latency > worst_latency[want.rate]) worst_latency[want.rate] = latency;
    if (want.rate && latency > longint'(LATENCY_LIMIT)) begin
      $error("cycle %0d: line latency %0d above %0d", cycle, latency, LATENCY_LIMIT);
      errors++;
    end
    for (int f = 0; f < 4; f++) begin
      if (want.line[8*54 + f]) flag_count[f]++;
    end
    lines_checked++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n) begin
      // AXI4-Stream: a beat once offered stays unchanged until taken.
      if (stash_held && (!stash_tvalid || stash_tdata !== stash_held_data
                         || stash_tkeep !== stash_held_keep || stash_tuser !== stash_held_user)) begin
        $error("cycle %0d: stash beat changed before it was taken", cycle);
        errors++;
      end
      if (pay_held && (!pay_tvalid || pay_tdata !== pay_held_data)) begin
        $error("cycle %0d: payload beat changed before it was taken", cycle);
        errors++;
      end

      // Payload first, so that a line leaving at the same edge as its beat passes.
      if (pay_tvalid && pay_tready) begin
        pay_entry_t want;
        if (expected_beats.size() == 0) begin
          $error("cycle %0d: unexpected payload beat", cycle);
          errors++;
        end else begin
          want = expected_beats.pop_front();
          if (pay_tdata !== want.data || pay_tkeep !== want.keep || pay_tlast !== want.last
              || pay_conn !== want.conn || pay_offset !== want.offset
              || pay_unparsed !== want.unparsed) begin
            $error("cycle %0d: payload beat %0d differs", cycle, beats_checked);
            errors++;
          end
          beats_checked++;
          beat_sent[beats_checked] = cycle;
        end
      end

      if (stash_tvalid && stash_tready) begin
        if (stash_tkeep[63:0] !== '1) begin
          $error("cycle %0d: stash beat without line 0", cycle);
          errors++;
        end
        check_line(stash_tdata[511:0], stash_tuser[7:0]);
        if (stash_tkeep[127:64] === '1) begin
          two_line_beats++;
          check_line(stash_tdata[1023:512], stash_tuser[15:8]);
        end else if (stash_tkeep[127:64] !== '0 || stash_tdata[1023:512] !== '0
                     || stash_tuser[15:8] !== '0) begin
          $error("cycle %0d: one-line stash beat with upper bits set", cycle);
          errors++;
        end
      end

      stash_held      <= stash_tvalid && !stash_tready;
      stash_held_data <= stash_tdata;
      stash_held_keep <= stash_tkeep;
      stash_held_user <= stash_tuser;
      pay_held        <= pay_tvalid && !pay_tready;
      pay_held_data   <= pay_tdata;

      if (stash_tvalid && stash_tready || pay_tvalid && pay_tready) begin
        idle_cycles <= 0;
      end else begin
        idle_cycles <= idle_cycles + 1;
      end
      if (idle_cycles > STALL_LIMIT) begin
        $fatal(1, "cycle %0d: no transfer for %0d cycles, %0d lines and %0d payload beats waiting",
               cycle, idle_cycles, expected_lines.size(), expected_beats.size());
      end
    end

    // Front half model: the S2 register loads only while pipe_en is high.
    key_split_total <= key_split_total + int'(key_split_count);
    parse_loaded    <= rst_n && pipe_en;
    if (rst_n && pipe_en) begin
      case (phase)
        1: begin
          if (random_left == 0) begin
            make_bubble();
          end else if ($urandom_range(0, 4) == 0) begin
            make_bubble();
          end else begin
            random_left--;
            make_pass($urandom_range(0, RECORD_LANES),
                      $urandom_range(0, 2) == 0 ? 1 : 0,
                      $urandom_range(0, 9) == 0 ? 1 : 0,
                      have_beat && $urandom_range(0, 6) == 0);
          end
        end
        2: begin
          if (rate_segment < RATE_SEGMENTS || rate_beats_left != 0) begin
            make_rate_pass();
          end else begin
            make_bubble();
          end
        end
        default: make_bubble();
      endcase
    end
    if (phase == 2 && rst_n && !pipe_en) rate_stalls <= rate_stalls + 1;
    if (rst_n && !pipe_en) stall_cycles <= stall_cycles + 1;

    // Ready patterns change every 64 cycles outside the line-rate phase.
    if (phase == 2) begin
      stash_tready <= 1'b1;
      pay_tready   <= 1'b1;
    end else begin
      if (cycle % 64 == 0) begin
        stash_percent = pick_percent();
        pay_percent   = pick_percent();
        if (phase == 3) begin
          stash_percent = 100;
          pay_percent   = 100;
        end
      end
      stash_tready <= $urandom_range(1, 100) <= stash_percent;
      pay_tready   <= $urandom_range(1, 100) <= pay_percent;
    end
  end

  // SEQUENCE
  initial begin
    errors           = 0;
    cycle            = 0;
    lines_checked    = 0;
    beats_checked    = 0;
    lines_made       = 0;
    beats_made       = 0;
    beat_number      = 0;
    rate_segment     = 0;
    rate_beats_left  = 0;
    rate_beat_index  = 0;
    rate_stalls      = 0;
    idle_cycles      = 0;
    two_line_beats   = 0;
    stall_cycles     = 0;
    for (int f = 0; f < 4; f++) flag_count[f] = 0;
    key_split_total  = 0;
    parse_loaded     = 1'b0;
    random_left      = RANDOM_PASSES;
    have_beat = 1'b0;
    stash_percent    = 100;
    pay_percent      = 100;
    stash_held       = 1'b0;
    pay_held         = 1'b0;
    worst_latency[0] = 0;
    worst_latency[1] = 0;
    phase        = 0;
    rst_n        = 1'b0;
    stash_tready = 1'b0;
    pay_tready   = 1'b0;
    parse_valid  = 1'b0;
    parse_beat   = '0;
    parse_split  = '0;
    parse_notice = '0;
    for (int i = 0; i < RECORD_LANES; i++) begin
      parse_lane[i] = '0;
    end

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    phase = 1;

    wait (random_left == 0);
    phase = 3;
    wait (expected_lines.size() == 0 && expected_beats.size() == 0);
    repeat (20) @(posedge clk);
    phase = 2;
    wait (rate_segment >= RATE_SEGMENTS && rate_beats_left == 0);
    phase = 3;
    wait (expected_lines.size() == 0 && expected_beats.size() == 0);
    repeat (20) @(posedge clk);

    if (expected_lines.size() != 0 || expected_beats.size() != 0) begin
      $error("%0d lines and %0d payload beats never left", expected_lines.size(),
             expected_beats.size());
      errors++;
    end
    if (lines_checked == 0 || beats_checked == 0 || lines_checked != lines_made
        || beats_checked != beats_made) begin
      $error("checked %0d of %0d lines and %0d of %0d payload beats", lines_checked, lines_made,
             beats_checked, beats_made);
      errors++;
    end
    if (key_split_total != flag_count[1]) begin
      $error("KEY_SPLIT count %0d, but %0d lines had the flag", key_split_total, flag_count[1]);
      errors++;
    end
    if (rate_stalls != 0) begin
      $error("pipe_en fell %0d times at line rate", rate_stalls);
      errors++;
    end

    $display("lanes %0d: %0d lines, %0d payload beats checked", RECORD_LANES, lines_checked,
             beats_checked);
    $display("%0d two-line beats, %0d cycles with pipe_en low", two_line_beats, stall_cycles);
    $display("flags: %0d NOTICE, %0d KEY_SPLIT, %0d MALFORMED, %0d HEADER_SPLIT", flag_count[0],
             flag_count[1], flag_count[2], flag_count[3]);
    $display("worst latency from S2, random %0d, line rate %0d (limit %0d)", worst_latency[0],
             worst_latency[1], LATENCY_LIMIT);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
