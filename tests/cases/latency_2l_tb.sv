`timescale 1ns/1ps

module latency_2l_tb;

  // RUN SETTINGS
  int    lanes = 2;
  int    record_bytes = 32;
  int    segment_bytes = 1024;
  int    segment_min = 0;        // with a gap, lengths are drawn from segment_min to segment_bytes
  int    gap = 0;                // idle cycles before a segment, drawn from 0 to gap
  int    connections = 4;
  string stall_on = "stash";     // stash, pay, or random on both
  int    stall_min = 1;
  int    stall_max = 8;
  int    offsets = 16;           // stall starts per stall length, one cycle apart
  int    warm_cycles = 64;
  int    after_cycles = 300;
  int    window = 24;
  int    limit = 11;
  int    seed = 1;

  localparam int KEY_BYTES = 16;

  // REGISTER MAP
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CONFIG     = 12'h004;
  localparam bit [11:0] REG_CMD_CONN   = 12'h010;
  localparam bit [11:0] REG_CMD_SEQ    = 12'h014;
  localparam bit [11:0] REG_CMD_TARGET = 12'h018;
  localparam bit [11:0] REG_CMD_OP     = 12'h01C;
  localparam bit [11:0] REG_CMD_STATUS = 12'h020;

  // CLOCKS
  logic clk_core = 0;
  logic hclk = 0;
  logic scan_clk = 0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  always #5.0 scan_clk = ~scan_clk;

  // DESIGN
  logic          rst_core_n = 0;
  logic          hresetn = 0;
  logic          scan_mode = 0;
  logic          scan_en = 0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          ing_tvalid = 0;
  logic          ing_tready;
  logic [511:0]  ing_tdata = '0;
  logic [63:0]   ing_tkeep = '0;
  logic          ing_tlast = 0;
  logic          ing_tfirst = 0;
  logic [7:0]    ing_conn = '0;
  logic [31:0]   ing_seq = '0;
  logic [15:0]   ing_len = '0;
  logic          stash_tvalid;
  logic          stash_tready = 1;
  logic [1023:0] stash_tdata;
  logic [127:0]  stash_tkeep;
  logic [15:0]   stash_tuser;
  logic          pay_tvalid;
  logic          pay_tready = 1;
  logic [511:0]  pay_tdata;
  logic [63:0]   pay_tkeep;
  logic          pay_tlast;
  logic [7:0]    pay_conn;
  logic [31:0]   pay_offset;
  logic          pay_unparsed;
  logic          ahb_hsel = 0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  aplite_hse dut (.*);

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR %s", message);
    end
  endfunction

  // REGISTER PORT
  task automatic ahb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
    @(posedge hclk);
    ahb_hsel   <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= addr;
    ahb_hwrite <= write;
    @(posedge hclk);
    ahb_hsel   <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    do @(posedge hclk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("ERROR response at %03h", addr));
    end
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    ahb_transfer(1, addr, value, unused);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] value);
    ahb_transfer(0, addr, '0, value);
  endtask

  task automatic init_connection(input bit [7:0] conn, input bit [31:0] seq);
    bit [31:0] status;
    reg_write(REG_CMD_CONN, 32'(conn));
    reg_write(REG_CMD_SEQ, seq);
    reg_write(REG_CMD_TARGET, 32'(conn) + 32'h40);
    reg_write(REG_CMD_OP, 32'd0);
    do reg_read(REG_CMD_STATUS, status); while (status[0]);
    if (status[6:4] != 3'd0) begin
      fail($sformatf("INIT of connection %0d ends with result %0d", conn, status[6:4]));
    end
  endtask

  // RECORD STREAMS
  // Every connection carries records of record_bytes bytes with a 16-byte key, and each
  // byte is a function of its record and offset, so a line can be checked from its sequence
  // number alone.
  bit [31:0] stream_start [];
  bit [31:0] stream_next [];

  function automatic bit [7:0] stream_byte(int conn, bit [31:0] seq);
    bit [31:0] distance = seq - stream_start[conn];
    int        record = int'(distance / record_bytes);
    int        offset = int'(distance % record_bytes);
    bit [31:0] length = 32'(record_bytes);
    if (offset < 4) begin
      return length[8 * (3 - offset) +: 8];
    end
    if (offset == 4) begin
      return 8'(KEY_BYTES);
    end
    return 8'(record * 13 + offset * 7 + conn * 29 + 1);
  endfunction

  // BEATS AND EXPECTED LINES
  // Each expected line names the beat that its latency counts from: the beat holding its
  // header byte 0, or for a header held split, the first beat of the completing segment.
  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         first;
    bit         last;
    bit [7:0]   conn;
    bit [31:0]  seq;
    bit [15:0]  len;
    int         gap;
    int         segment_first;
    int         segment_last;
  } beat_t;

  typedef struct {
    bit [31:0] seq;
    int        beat;
    bit        split;
  } expected_t;

  beat_t     beats [$];
  longint    take_edge [$];
  int        beat_phase [$];
  expected_t expected [][$];
  int        segments_made = 0;

  function automatic void make_segment();
    int        conn = segments_made % connections;
    bit [31:0] start = stream_next[conn];
    int        length = segment_min > 0 ? $urandom_range(segment_bytes, segment_min) : segment_bytes;
    int        count = (length + 63) / 64;
    int        first = beats.size();
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      int    bytes = (index == count - 1) ? length - 64 * index : 64;
      beat.data          = '0;
      beat.keep          = '0;
      beat.first         = index == 0;
      beat.last          = index == count - 1;
      beat.conn          = 8'(conn);
      beat.seq           = start;
      beat.len           = 16'(length);
      beat.gap           = index == 0 ? $urandom_range(gap) : 0;
      beat.segment_first = first;
      beat.segment_last  = first + count - 1;
      for (int b = 0; b < bytes; b++) begin
        beat.data[8 * b +: 8] = stream_byte(conn, start + 32'(64 * index + b));
        beat.keep[b]          = 1'b1;
      end
      beats.push_back(beat);
      take_edge.push_back(-1);
      beat_phase.push_back(-1);
    end

    // Lines whose header completes in this segment
    begin
      int held = int'((start - stream_start[conn]) % record_bytes);
      for (int header = -held; header + 15 < length; header += record_bytes) begin
        expected_t line;
        if (header + 15 < 0) begin
          continue;
        end
        line.seq   = start + 32'(header);
        line.split = header < 0;
        line.beat  = line.split ? first : first + header / 64;
        expected[conn].push_back(line);
      end
    end

    stream_next[conn] = start + 32'(length);
    segments_made++;
  endfunction

  // EDGE HISTORY
  longint edge_count = 0;
  longint last_low [$];         // the latest edge up to this one with a ready low

  // INGRESS DRIVER
  bit offer = 0;
  int next_beat = 0;            // beat on the port, or the next one to offer
  bit driver_idle = 1;

  function automatic void present(int index);
    beat_t beat = beats[index];
    ing_tvalid <= 1;
    ing_tdata  <= beat.data;
    ing_tkeep  <= beat.keep;
    ing_tfirst <= beat.first;
    ing_tlast  <= beat.last;
    ing_conn   <= beat.conn;
    ing_seq    <= beat.seq;
    ing_len    <= beat.len;
  endfunction

  // STALL SCHEDULE AND PHASE FIGURES
  int     phase = -1;

  typedef struct {
    int     stall;
    int     offset;
    int     checked;
    int     worst_checked;
    int     worst;
    int     over;
    longint over_take;          // latest beat, from the stall's end, whose line went over the limit
    longint over_leave;         // latest such line leaving, from the stall's end
    longint needed;             // window that would hold every line over the limit exempt
  } phase_t;

  phase_t phases [$];
  longint phase_stall_end [$];

  // LATENCY CHECK
  typedef struct {
    int        beat;
    bit [31:0] seq;
    longint    leave;
  } pending_t;

  pending_t pending [$];
  int       checked_total = 0;
  int       worst_total = 0;
  int       lines_seen = 0;

  // Every ready high at each edge from window edges before the beat to the line's edge
  function automatic bit condition_met(int beat, longint leave);
    return last_low[leave] < take_edge[beat] - window;
  endfunction

  function automatic void judge(int beat, bit [31:0] seq, longint leave);
    int     first = beats[beat].segment_first;
    int     last = beats[beat].segment_last;
    longint latency = leave - take_edge[beat];
    int     index = beat_phase[beat];
    if (take_edge[last] - take_edge[first] != longint'(last - first)) begin
      return;
    end
    if (index >= 0 && latency > limit && take_edge[beat] - last_low[leave] > phases[index].needed) begin
      phases[index].needed = take_edge[beat] - last_low[leave];
    end
    if (!condition_met(beat, leave)) begin
      return;
    end
    checked_total++;
    if (latency > worst_total) begin
      worst_total = int'(latency);
    end
    if (index >= 0) begin
      phases[index].checked++;
      if (latency > phases[index].worst_checked) begin
        phases[index].worst_checked = int'(latency);
      end
    end
    if (latency > limit) begin
      fail($sformatf("connection %0d line %08h left %0d cycles after its beat (edge %0d)",
                     beats[beat].conn, seq, latency, take_edge[beat]));
    end
  endfunction

  function automatic void judge_pending();
    pending_t waiting [$];
    foreach (pending[i]) begin
      int last = beats[pending[i].beat].segment_last;
      if (take_edge[last] < 0) begin
        waiting.push_back(pending[i]);
      end else begin
        judge(pending[i].beat, pending[i].seq, pending[i].leave);
      end
    end
    pending = waiting;
  endfunction

  // STASH MONITOR
  function automatic void check_line(bit [511:0] line, bit [7:0] target);
    bit [7:0]  conn = line[416 +: 8];
    bit [31:0] seq = line[384 +: 32];
    expected_t want;
    longint    latency;
    int        index;
    lines_seen++;
    if (conn >= connections || expected[conn].size() == 0) begin
      fail($sformatf("unexpected line of connection %0d at %08h", conn, seq));
      return;
    end
    want = expected[conn].pop_front();
    if (seq != want.seq) begin
      fail($sformatf("connection %0d line at %08h, expected %08h", conn, seq, want.seq));
      return;
    end
    for (int b = 0; b < 16; b++) begin
      if (line[256 + 8 * b +: 8] != stream_byte(conn, seq + 32'(b))) begin
        fail($sformatf("connection %0d line %08h header byte %0d differs", conn, seq, b));
      end
    end
    if (target != conn + 8'h40) begin
      fail($sformatf("connection %0d line %08h target %02h", conn, seq, target));
    end
    if (line[424 +: 8] != 8'(KEY_BYTES) || line[435] != want.split || (line[432 +: 8] & 8'h05) != 0) begin
      fail($sformatf("connection %0d line %08h key length %0d flags %02h", conn, seq, line[424 +: 8], line[432 +: 8]));
    end
    if (take_edge[want.beat] < 0) begin
      fail($sformatf("connection %0d line %08h left before its beat", conn, seq));
      return;
    end

    latency = edge_count - take_edge[want.beat];
    index   = beat_phase[want.beat];
    if (index >= 0) begin
      if (latency > phases[index].worst) begin
        phases[index].worst = int'(latency);
      end
      if (latency > limit) begin
        phases[index].over++;
        if (take_edge[want.beat] - phase_stall_end[index] > phases[index].over_take) begin
          phases[index].over_take = take_edge[want.beat] - phase_stall_end[index];
        end
        phases[index].over_leave = edge_count - phase_stall_end[index];
      end
    end
    pending.push_back('{beat: want.beat, seq: seq, leave: edge_count});
  endfunction

  // CLOCK EDGE
  event edge_done;

  always @(posedge clk_core) begin
    bit low;
    edge_count++;

    // Readies as sampled at this edge
    low = !ing_tready || !stash_tready || !pay_tready;
    last_low.push_back(low ? edge_count : last_low[edge_count - 1]);

    // Ingress
    if (ing_tvalid && ing_tready) begin
      take_edge[next_beat]  = edge_count;
      beat_phase[next_beat] = phase;
      next_beat++;
    end

    // Stash
    if (stash_tvalid && stash_tready) begin
      if (stash_tkeep[0]) check_line(stash_tdata[511:0], stash_tuser[7:0]);
      if (stash_tkeep[64]) check_line(stash_tdata[1023:512], stash_tuser[15:8]);
    end
    judge_pending();

    // Next beat, keeping each segment whole
    if (next_beat < beats.size() && beats[next_beat].first && beats[next_beat].gap > 0 && offer) begin
      beats[next_beat].gap--;
      ing_tvalid <= 0;
      driver_idle = 1;
    end else if (next_beat < beats.size() && (!beats[next_beat].first || offer)) begin
      present(next_beat);
      driver_idle = 0;
    end else begin
      ing_tvalid <= 0;
      driver_idle = 1;
    end
    if (offer && next_beat + 64 > beats.size()) begin
      make_segment();
    end
    -> edge_done;
  end

  // RUN
  initial begin
    bit [31:0] value;
    int        expected_lanes;
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("record=%d", record_bytes));
    void'($value$plusargs("segment=%d", segment_bytes));
    void'($value$plusargs("segment_min=%d", segment_min));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("stall_on=%s", stall_on));
    void'($value$plusargs("stall_min=%d", stall_min));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("after=%d", after_cycles));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    stream_start = new[connections];
    stream_next  = new[connections];
    expected     = new[connections];
    for (int c = 0; c < connections; c++) begin
      stream_start[c] = 32'h1000_0000 * (c + 1) + 32'(seed * 977 + c * 131);
      stream_next[c]  = stream_start[c];
    end
    last_low.push_back(0);

    // Resets
    #20;
    rst_core_n = 1;
    hresetn    = 1;
    repeat (8) @(posedge hclk);

    // Configuration
    reg_read(REG_ID, value);
    $display("NOTE id %08h", value);
    reg_read(REG_CONFIG, value);
    expected_lanes = lanes;
    lanes = int'(value[1:0]);
    if (lanes != expected_lanes) begin
      fail($sformatf("CONFIG reads %0d lanes, expected %0d", lanes, expected_lanes));
    end
    for (int c = 0; c < connections; c++) begin
      init_connection(8'(c), stream_start[c]);
    end
    $display("NOTE lanes %0d, records of %0d bytes in segments of %0d to %0d with gaps of 0 to %0d, stalls on %s, window %0d, limit %0d",
             lanes, record_bytes, segment_min > 0 ? segment_min : segment_bytes, segment_bytes, gap, stall_on, window, limit);

    // Stalls
    for (int stall = stall_min; stall <= stall_max; stall++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        automatic phase_t figures = '{stall: stall, offset: offset, checked: 0, worst_checked: 0, worst: 0,
                                      over: 0, over_take: -(longint'(1) << 40), over_leave: 0, needed: 0};
        phases.push_back(figures);
        phase_stall_end.push_back(longint'(1) << 40);
        phase = phases.size() - 1;
        offer = 1;
        repeat (warm_cycles + offset) @(edge_done);
        for (int cycle = 0; cycle < stall; cycle++) begin
          stash_tready <= stall_on == "pay" || (stall_on == "random" && $urandom_range(1));
          pay_tready   <= stall_on == "stash" || (stall_on == "random" && $urandom_range(1));
          @(edge_done);
        end
        stash_tready <= 1;
        pay_tready   <= 1;
        phase_stall_end[phase] = edge_count;
        repeat (after_cycles) @(edge_done);
        offer = 0;
        wait (driver_idle);
        repeat (40) @(edge_done);
      end
    end
    phase = -1;
    repeat (40) @(edge_done);

    // Report
    for (int c = 0; c < connections; c++) begin
      for (int i = 0; i < expected[c].size(); i++) begin
        if (take_edge[expected[c][i].beat] >= 0) begin
          fail($sformatf("connection %0d line %08h never left", c, expected[c][i].seq));
        end
      end
    end
    for (int stall = stall_min; stall <= stall_max; stall++) begin
      automatic phase_t total = '{stall: stall, offset: 0, checked: 0, worst_checked: 0, worst: 0, over: 0,
                                  over_take: -(longint'(1) << 40), over_leave: 0, needed: 0};
      foreach (phases[i]) begin
        if (phases[i].stall != stall) continue;
        total.checked += phases[i].checked;
        total.over    += phases[i].over;
        total.worst_checked = phases[i].worst_checked > total.worst_checked ? phases[i].worst_checked : total.worst_checked;
        total.worst         = phases[i].worst > total.worst ? phases[i].worst : total.worst;
        if (phases[i].over > 0) begin
          total.over_take  = phases[i].over_take > total.over_take ? phases[i].over_take : total.over_take;
          total.over_leave = phases[i].over_leave > total.over_leave ? phases[i].over_leave : total.over_leave;
        end
        total.needed = phases[i].needed > total.needed ? phases[i].needed : total.needed;
      end
      if (total.over == 0) begin
        $display("FIGURE stall %0d lines checked %0d worst checked %0d worst %0d over the limit 0",
                 stall, total.checked, total.worst_checked, total.worst);
      end else begin
        $display("FIGURE stall %0d lines checked %0d worst checked %0d worst %0d over the limit %0d, last beat %0d and last line %0d edges after the stall, window needed %0d",
                 stall, total.checked, total.worst_checked, total.worst, total.over, total.over_take, total.over_leave,
                 total.needed);
      end
    end
    $display("SUMMARY lines %0d checked %0d worst %0d", lines_seen, checked_total, worst_total);
    if (checked_total == 0) begin
      fail("no line was checked");
    end
    if (failures != 0) begin
      $display("BENCH FAIL (%0d errors)", failures);
      $error("latency bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
