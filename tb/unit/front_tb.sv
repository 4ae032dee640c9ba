// Unit testbench of the front half against the reference tracking model.
module front_tb
  import hse_pkg::*;
  import front_model_pkg::*;
#(
  parameter int RECORD_LANES = 2
);

  localparam int CONNS_USED = 8;

  // DUT
  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     ing_tvalid;
  logic                     ing_tready;
  logic [511:0]             ing_tdata;
  logic [63:0]              ing_tkeep;
  logic                     ing_tlast;
  logic                     ing_tfirst;
  logic [7:0]               ing_conn;
  logic [31:0]              ing_seq;
  logic [15:0]              ing_len;
  logic                     pipe_en;
  logic                     parse_valid;
  beat_t                    parse_beat;
  lane_t                    parse_lane [RECORD_LANES];
  split_t                   parse_split;
  notice_t                  parse_notice;
  logic [COUNTERS-1:0][1:0] count_inc;
  logic                     cmd_valid;
  cmd_op_t                  cmd_op;
  logic [7:0]               cmd_conn;
  logic [31:0]              cmd_seq;
  logic [7:0]               cmd_target;
  logic                     cmd_done;
  cmd_result_t              cmd_result;
  logic [31:0]              cmd_expected;
  entry_t                   cmd_entry;
  logic                     cmd_entry_valid;

  always #500 clk = !clk;

  hse_front #(
    .RECORD_LANES (RECORD_LANES)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_n),
    .test_enable     (1'b0),
    .ing_tvalid      (ing_tvalid),
    .ing_tready      (ing_tready),
    .ing_tdata       (ing_tdata),
    .ing_tkeep       (ing_tkeep),
    .ing_tlast       (ing_tlast),
    .ing_tfirst      (ing_tfirst),
    .ing_conn        (ing_conn),
    .ing_seq         (ing_seq),
    .ing_len         (ing_len),
    .pipe_en         (pipe_en),
    .parse_valid     (parse_valid),
    .parse_beat      (parse_beat),
    .parse_lane      (parse_lane),
    .parse_split     (parse_split),
    .parse_notice    (parse_notice),
    .count_inc       (count_inc),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_conn        (cmd_conn),
    .cmd_seq         (cmd_seq),
    .cmd_target      (cmd_target),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .cmd_expected    (cmd_expected),
    .cmd_entry       (cmd_entry),
    .cmd_entry_valid (cmd_entry_valid)
  );

  // TEST SETTINGS
  string  test_name;
  int     errors;
  int     gap_percent;        // chance of an idle ingress cycle before a beat
  int     hold_percent;       // chance of pipe_en low
  int     hold_period;        // pipe_en low every so many cycles (0 off)
  longint cycle;

  tracker_model model;
  bit           verbose;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL %0s cycle %0d: %0s", test_name, cycle, message);
  endfunction

  // STREAMS
  // Each connection has a byte stream of records from its base sequence.
  byte unsigned stream [CONNS_USED][$];
  bit [31:0]    starts [CONNS_USED][$];
  bit [31:0]    base [CONNS_USED];
  bit [31:0]    sent_to [CONNS_USED];
  int           conn_id [CONNS_USED];

  function automatic void add_records(int index, int count, int min_length, int max_length, int bad_percent);
    for (int r = 0; r < count; r++) begin
      int length;
      int key;
      length = $urandom_range(max_length, min_length);
      key    = $urandom_range((length - 16 > 32) ? 32 : length - 16, 0);
      starts[index].push_back(base[index] + 32'(stream[index].size()));
      for (int i = 0; i < length; i++) begin
        byte unsigned value;
        value = 8'($urandom);
        if (i == 0) value = 8'(length >> 24);
        if (i == 1) value = 8'(length >> 16);
        if (i == 2) value = 8'(length >> 8);
        if (i == 3) value = 8'(length);
        if (i == 4) value = 8'(key);
        if (i == 4 && $urandom_range(99, 0) < bad_percent) value = 8'd40;
        stream[index].push_back(value);
      end
    end
  endfunction

  function automatic byte unsigned stream_byte(int index, bit [31:0] seq);
    int position;
    position = int'(seq - base[index]);
    if (position >= 0 && position < stream[index].size()) return stream[index][position];
    return 8'($urandom);
  endfunction

  // SEGMENT QUEUE
  typedef struct {
    bit           command;
    int           op;
    int           conn;
    bit [31:0]    seq;
    int           length;
    bit [7:0]     target;
    bit           stray;
    byte unsigned data[];
  } item_t;

  item_t items [$];
  item_t taken [$];

  function automatic void add_segment(int index, bit [31:0] seq, int length);
    item_t item;
    item.command = 0;
    item.stray   = 0;
    item.conn    = conn_id[index];
    item.seq     = seq;
    item.length  = length;
    item.data    = new[length];
    for (int i = 0; i < length; i++) item.data[i] = stream_byte(index, seq + 32'(i));
    items.push_back(item);
  endfunction

  function automatic void add_next(int index, int length);
    add_segment(index, sent_to[index], length);
    sent_to[index] += 32'(length);
  endfunction

  function automatic void add_stray();
    item_t item;
    item.command = 0;
    item.stray   = 1;
    item.conn    = 3;
    item.seq     = 32'($urandom);
    item.length  = 64;
    item.data    = new[64];
    items.push_back(item);
  endfunction

  function automatic void add_command(int op, int conn, bit [31:0] seq, bit [7:0] target);
    item_t item;
    item.command = 1;
    item.op      = op;
    item.conn    = conn;
    item.seq     = seq;
    item.target  = target;
    items.push_back(item);
  endfunction

  // INGRESS AND COMMAND DRIVER
  // Inputs change at the falling edge, outputs are sampled there too.
  bit     command_busy;
  bit     command_rest;               // the request stays low for a cycle between commands
  item_t  command_item;
  int     beat_of_item;
  bit     driving;
  bit     ready_seen;
  item_t  current;

  task automatic drive_beat(item_t item, int beat);
    int remaining;
    remaining  = item.length - 64 * beat;
    ing_tvalid = 1'b1;
    ing_tfirst = item.stray ? 1'b0 : (beat == 0);
    ing_tlast  = remaining <= 64;
    ing_conn   = 8'(item.conn);
    ing_seq    = item.seq;
    ing_len    = 16'(item.length);
    ing_tkeep  = (remaining >= 64) ? '1 : ((64'd1 << remaining) - 64'd1);
    for (int i = 0; i < 64; i++) begin
      ing_tdata[8*i +: 8] = (i < remaining) ? item.data[64 * beat + i] : 8'($urandom);
    end
  endtask

  task automatic idle_port();
    ing_tvalid = 1'b0;
    ing_tdata  = {16{32'($urandom)}};
  endtask

  // MONITOR STATE
  item_t   monitor_segment;
  int      monitor_beat;
  int      monitor_beats;
  bit      monitor_parsed;
  longint  observed [COUNTERS];
  int      passes;
  int      cover_repeat;
  int      stalls;
  int      beats_taken;
  longint  last_taken_cycle;
  int      cover_bypass;
  int      cover_forward_write;
  int      cover_forward_taken;
  int      cover_hold;
  int      cover_join_keep;
  int      cover_small_split;
  bit [15:0] cover_split_count;
  int      last_pass_cycle;
  bit      hold_last;

  function automatic void check_line(line_kind_t kind, bit [31:0] seq, bit malformed, int count, bit [119:0] bytes);
    model_line_t expect_line;
    if (model.lines.size() == 0) begin
      fail($sformatf("unexpected line kind %0d seq %h", kind, seq));
      return;
    end
    expect_line = model.lines.pop_front();
    if (expect_line.kind != kind || expect_line.seq != seq || expect_line.malformed != malformed
        || (kind == LINE_SPLIT && (expect_line.count != count || expect_line.bytes != bytes))) begin
      fail($sformatf("line kind %0d seq %h bad %0d count %0d, expected kind %0d seq %h bad %0d count %0d",
                     kind, seq, malformed, count, expect_line.kind, expect_line.seq,
                     expect_line.malformed, expect_line.count));
    end
  endfunction

  task automatic monitor_pass();
    beat_t beat;
    beat = parse_beat;
    passes++;
    last_pass_cycle = int'(cycle);

    if (beat.first_pass) begin
      int remaining;
      if (monitor_beat == 0) begin
        if (taken.size() == 0) begin
          fail("pass without a segment");
          return;
        end
        monitor_segment = taken.pop_front();
        monitor_beats   = (monitor_segment.length + 63) / 64;
        monitor_parsed  = model.segment(monitor_segment.conn, monitor_segment.seq,
                                        monitor_segment.length, monitor_segment.data);
      end
      remaining = monitor_segment.length - 64 * monitor_beat;
      if (beat.conn != 8'(monitor_segment.conn)) fail("beat conn");
      if (beat.seq != monitor_segment.seq + 32'(64 * monitor_beat)) fail("beat seq");
      if (beat.last != (monitor_beat == monitor_beats - 1)) fail("beat last");
      if (beat.unparsed != !monitor_parsed) fail($sformatf("beat unparsed %0d", beat.unparsed));
      if (beat.bytes_to_end != 7'((remaining > 127) ? 127 : remaining)) fail("bytes_to_end");
      if (monitor_parsed && beat.target != model.conns[monitor_segment.conn].target) fail("target");
      for (int i = 0; i < 128; i++) begin
        byte unsigned want;
        want = (i < remaining && i < 127) ? monitor_segment.data[64 * monitor_beat + i] : 8'd0;
        if (i < 127 && beat.window[8*i +: 8] != want) begin
          fail($sformatf("window byte %0d is %h, expected %h", i, beat.window[8*i +: 8], want));
          break;
        end
      end
      monitor_beat = beat.last ? 0 : monitor_beat + 1;
    end else if (monitor_beat == 0 && !beat.last) begin
      fail("repeated pass out of place");
    end

    if (!beat.first_pass) cover_repeat++;
    if (parse_split.valid) begin
      cover_split_count[parse_split.count] = 1'b1;
      if (parse_split.count < 4) cover_small_split++;
      check_line(LINE_SPLIT, parse_split.seq, parse_split.malformed, int'(parse_split.count), parse_split.bytes);
    end
    for (int lane = 0; lane < RECORD_LANES; lane++) begin
      if (parse_lane[lane].valid) begin
        if (lane > 0 && !parse_lane[lane - 1].valid) fail("lane order");
        if (parse_lane[lane].seq != beat.seq + 32'(parse_lane[lane].offset)) fail("lane seq and offset");
        check_line(LINE_RECORD, parse_lane[lane].seq, parse_lane[lane].malformed, 0, '0);
      end
    end
    if (parse_notice.valid) begin
      if (parse_split.valid || parse_lane[0].valid) fail("notice shares a pass");
      check_line(LINE_NOTICE, parse_notice.seq, 1'b0, 0, '0);
    end
  endtask

  task automatic check_command();
    bit [31:0]  want_expected;
    bit [255:0] want_entry;
    bit [255:0] mask;
    bit         want_valid;
    bit         written;
    int         want_result;
    mask        = model.entry_mask(command_item.conn);
    written     = model.conns[command_item.conn].written;
    want_result = model.command(command_item.op, command_item.conn, command_item.seq, command_item.target,
                                want_expected, want_entry, want_valid);
    if (int'(cmd_result) != want_result) fail($sformatf("command %0d result %0d, expected %0d", command_item.op, cmd_result, want_result));
    if ((command_item.op == 1 || command_item.op == 3) && written
        && cmd_expected != want_expected) fail("command expected");
    if (command_item.op == 3) begin
      if (cmd_entry_valid != want_valid) fail("entry valid");
      if (written && ((cmd_entry ^ want_entry) & mask) != '0) begin
        fail($sformatf("entry of conn %0d\n  got  %h\n  want %h", command_item.conn, cmd_entry, want_entry));
      end
    end
  endtask

  // CLOCK-BY-CLOCK PROCESS
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // results of the rising edge just passed
      for (int n = 0; n < COUNTERS; n++) observed[n] += longint'(count_inc[n]);
      if (verbose) $display("%0d ready %0d valid %0d first %0d last %0d conn %0d pipe %0d parse %0d cmd %0d/%0d block %0d s1 %0d s2 %0d",
                            cycle, ing_tready, ing_tvalid, ing_tfirst, ing_tlast, ing_conn, pipe_en, parse_valid, cmd_valid, cmd_done,
                            u_dut.cmd_block, u_dut.s1_valid, u_dut.s2_valid);
      if (hold_last && parse_valid) monitor_pass();
      if (u_dut.u_conn_table.read_pending && u_dut.move_s2 && u_dut.u_conn_table.forward_s1) cover_bypass++;
      if (u_dut.u_conn_table.read_pending && u_dut.u_conn_table.forward_s2) cover_forward_write++;
      if (u_dut.u_conn_table.read_pending && u_dut.u_conn_table.forward_write) cover_forward_taken++;
      if (u_dut.u_conn_table.read_pending && !u_dut.move_s2) cover_hold++;
      if (u_dut.u_tracker.join_pass && u_dut.u_tracker.join_keep && u_dut.pipe_en) cover_join_keep++;
      command_rest = 1'b0;
      if (cmd_done) begin
        if (!command_busy) fail("cmd_done without a command");
        check_command();
        cmd_valid    = 1'b0;
        command_busy = 0;
        command_rest = 1'b1;
      end

      // ingress handshake of the rising edge just passed
      if (driving && ing_tvalid && !ready_seen && !command_busy) stalls++;
      if (driving && ing_tvalid && ready_seen) beats_taken++;
      if (driving && ing_tvalid && ready_seen) begin
        last_taken_cycle = cycle;
        if (beat_of_item == 0 && !current.stray) taken.push_back(current);
        if (current.stray) model.counters[CNT_DISCARDED]++;
        if (64 * (beat_of_item + 1) >= current.length) begin
          driving = 0;
        end else begin
          beat_of_item++;
        end
      end

      // next item
      if (!driving && items.size() != 0) begin
        if (items[0].command) begin
          if (!command_busy && !command_rest) begin
            command_item = items.pop_front();
            command_busy = 1;
            cmd_valid    = 1'b1;
            cmd_op       = cmd_op_t'(command_item.op);
            cmd_conn     = 8'(command_item.conn);
            cmd_seq      = command_item.seq;
            cmd_target   = command_item.target;
          end
        end else begin
          current      = items.pop_front();
          beat_of_item = 0;
          driving      = 1;
        end
      end

      if (driving && !(ing_tvalid && !ready_seen) && $urandom_range(99, 0) < gap_percent) begin
        idle_port();
      end else if (driving) begin
        drive_beat(current, beat_of_item);
      end else begin
        idle_port();
      end

      pipe_en = !((hold_period != 0 && (cycle % hold_period) == 0) || ($urandom_range(99, 0) < hold_percent));
      hold_last  = pipe_en;
      ready_seen = ing_tready;
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(negedge clk);
      if (items.size() == 0 && !driving && !command_busy && taken.size() == 0 && monitor_beat == 0) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic run_command(int op, int conn, bit [31:0] seq, bit [7:0] target);
    add_command(op, conn, seq, target);
    wait_idle();
  endtask

  task automatic setup_conns();
    for (int i = 0; i < CONNS_USED; i++) begin
      add_command(0, conn_id[i], base[i], 8'(conn_id[i] ^ 8'h5a));
      sent_to[i] = base[i];
    end
    wait_idle();
  endtask

  task automatic finish_test();
    hold_percent = 0;
    hold_period  = 0;
    wait_idle();
    for (int i = 0; i < CONNS_USED; i++) add_command(3, conn_id[i], 0, 0);
    wait_idle();
    if (model.lines.size() != 0) fail($sformatf("%0d lines never came, first seq %h", model.lines.size(), model.lines[0].seq));
    for (int n = 0; n < COUNTERS; n++) begin
      if (observed[n] != model.counters[n]) fail($sformatf("counter %0d is %0d, expected %0d", n, observed[n], model.counters[n]));
    end
  endtask

  // TESTS
  function automatic bit [31:0] next_start(int index, bit [31:0] at);
    for (int i = 0; i < starts[index].size(); i++) begin
      if (!ahead(at, starts[index][i])) return starts[index][i];
    end
    return at;
  endfunction

  // Puts a connection back on a record boundary once the model shows it in
  // resync, then carries on from its expected sequence.
  task automatic recover(int index);
    bit [31:0] boundary;
    wait_idle();
    if (model.conns[conn_id[index]].resync) begin
      boundary = next_start(index, model.conns[conn_id[index]].expected);
      run_command(1, conn_id[index], boundary, 0);
      sent_to[index] = model.conns[conn_id[index]].expected;
    end
  endtask

  task automatic test_r1();
    for (int i = 0; i < CONNS_USED; i++) add_records(i, 600, 16, 120, 0);
    for (int round = 0; round < 30; round++) begin
      for (int between = 0; between <= 4; between++) begin
        add_next(0, $urandom_range(64, 1));
        for (int k = 0; k < between; k++) add_next(1 + k, (k == 2) ? $urandom_range(200, 1) : $urandom_range(64, 1));
      end
      add_next(0, $urandom_range(150, 1));
    end
  endtask

  task automatic test_r2();
    int periods [5] = '{2, 3, 4, 5, 7};
    for (int i = 0; i < CONNS_USED; i++) add_records(i, 800, 16, 80, 0);
    foreach (periods[p]) begin
      hold_period = periods[p];
      for (int round = 0; round < 40; round++) begin
        add_next(0, $urandom_range(64, 1));
        add_next(1, $urandom_range(64, 1));
        if (round % 3 == 0) add_next(2, $urandom_range(64, 1));
        if (round % 4 == 0) add_next(0, $urandom_range(64, 1));
      end
      wait_idle();
    end
    hold_period  = 0;
    hold_percent = 40;
    for (int round = 0; round < 150; round++) add_next($urandom_range(2, 0), $urandom_range(130, 1));
  endtask

  task automatic test_r4();
    for (int i = 0; i < CONNS_USED; i++) add_records(i, 500, 40, 67, 0);
    gap_percent = 50;
    for (int round = 0; round < 120; round++) begin
      add_next($urandom_range(3, 0), $urandom_range(400, 65));
      if (round % 10 == 0) add_stray();
    end
  endtask

  task automatic test_multipass();
    for (int i = 0; i < CONNS_USED; i++) add_records(i, 1500, 16, 40, 0);
    gap_percent  = 10;
    hold_percent = 20;
    for (int round = 0; round < 120; round++) add_next($urandom_range(3, 0), $urandom_range(500, 1));
  endtask

  task automatic test_split();
    add_records(0, 1500, 20, 90, 0);
    for (int i = 1; i < CONNS_USED; i++) add_records(i, 300, 16, 100, 0);
    hold_percent = 10;
    for (int r = 1; r < starts[0].size() - 4; r += 2) begin
      bit [31:0] cut;
      int        held;
      int        choice;
      held = $urandom_range(15, 1);
      cut  = starts[0][r] + 32'(held);
      if (!ahead(cut, sent_to[0])) continue;
      add_next(0, int'(cut - sent_to[0]));
      choice = $urandom_range(4, 0);
      if (choice == 0 && sent_to[0] - base[0] > 100) begin
        add_segment(0, sent_to[0] - 32'($urandom_range(100, 20)), $urandom_range(20, 1));
      end else if (choice == 1) begin
        add_segment(0, sent_to[0] + 32'd2, 4);
        add_next(0, $urandom_range(40, 8));
      end else if (choice == 2) begin
        add_next(0, $urandom_range(16 - held, 1));
        add_next(1, $urandom_range(64, 1));
      end else if (choice == 3) begin
        add_next(1, $urandom_range(64, 1));
        add_next(3, $urandom_range(64, 1));
      end
    end
  endtask

  task automatic test_join();
    add_records(0, 3000, 20, 200, 0);
    for (int i = 1; i < CONNS_USED; i++) add_records(i, 300, 16, 100, 0);
    for (int round = 0; round < 60; round++) begin
      bit [31:0] from;
      int        gap;
      int        width;
      int        choice;
      add_next(0, $urandom_range(300, 1));
      from   = sent_to[0];
      gap    = $urandom_range(250, 1);
      width  = $urandom_range(250, 1);
      choice = $urandom_range(4, 0);
      if (choice == 3) begin
        bit [31:0] cut;
        cut = next_start(0, from + 32'(gap)) + 32'($urandom_range(15, 1));
        add_segment(0, cut, width);
        add_next(1, $urandom_range(64, 1));
        add_segment(0, from, int'(cut - from));
      end else begin
        add_segment(0, from + 32'(gap), width);
        if (choice == 1) add_segment(0, from + 32'(gap + width), $urandom_range(50, 1));
        if (choice == 2) add_segment(0, from + 32'(gap + width + 5), 10);
        add_next(1, $urandom_range(64, 1));
        add_segment(0, from, (choice == 4) ? gap + width + 7 : gap);
      end
      recover(0);
      wait_idle();
      sent_to[0] = model.conns[conn_id[0]].expected;
    end
  endtask

  task automatic test_commands();
    for (int i = 0; i < CONNS_USED; i++) add_records(i, 800, 16, 150, 0);
    hold_percent = 10;
    gap_percent  = 10;
    for (int round = 0; round < 80; round++) begin
      int index;
      index = $urandom_range(3, 0);
      add_next(index, $urandom_range(300, 1));
      add_next($urandom_range(3, 0), $urandom_range(100, 1));
      case (round % 8)
        0: add_command(3, conn_id[$urandom_range(7, 0)], 0, 0);
        1: add_command(1, conn_id[index], sent_to[index] - 32'd100, 0);
        2: add_command(1, conn_id[index], sent_to[index] + 32'h0100_0000, 0);
        3: add_command(1, 250, 0, 0);
        4: begin
          add_command(2, conn_id[4], 0, 0);
          add_next(4, $urandom_range(200, 1));
          add_command(3, conn_id[4], 0, 0);
          sent_to[4] = next_start(4, sent_to[4] + 32'd1);
          add_command(0, conn_id[4], sent_to[4], 8'h44);
        end
        5: add_command(3, 251, 0, 0);
        default: ;
      endcase
      if (round % 16 == 15) begin
        for (int i = 0; i < 4; i++) recover(i);
      end
    end
  endtask

  task automatic test_random();
    for (int i = 0; i < CONNS_USED; i++) add_records(i, 2500, 16, 300, 1);
    gap_percent  = 15;
    hold_percent = 15;
    for (int round = 0; round < 400; round++) begin
      int index;
      int choice;
      index  = $urandom_range(CONNS_USED - 1, 0);
      choice = $urandom_range(19, 0);
      if (choice == 0 && sent_to[index] - base[index] > 300) begin
        add_segment(index, sent_to[index] - 32'($urandom_range(300, 1)), $urandom_range(300, 1));
      end else if (choice == 1) begin
        int length;
        length = $urandom_range(200, 1);
        add_segment(index, sent_to[index] + 32'(length), $urandom_range(200, 1));
        add_next(index, length);
      end else if (choice == 2) begin
        add_stray();
      end else if (choice == 3) begin
        add_command(3, conn_id[index], 0, 0);
      end else begin
        add_next(index, $urandom_range(600, 1));
      end
      if (round % 50 == 49) begin
        for (int i = 0; i < CONNS_USED; i++) recover(i);
      end
    end
  endtask

  // Each pass resolves RECORD_LANES record starts of a beat, and every
  // further pass costs the port one cycle.
  function automatic int extra_passes(int index, bit [31:0] seq, int length);
    int extra;
    extra = 0;
    for (int beat = 0; 64 * beat < length; beat++) begin
      bit [31:0] from;
      bit [31:0] span;
      int        found;
      from  = seq + 32'(64 * beat);
      span  = 32'((length - 64 * beat > 64) ? 64 : length - 64 * beat);
      found = 0;
      foreach (starts[index][i]) begin
        if (starts[index][i] - from < span) found++;
      end
      if (found > RECORD_LANES) extra += (found + RECORD_LANES - 1) / RECORD_LANES - 1;
    end
    return extra;
  endfunction

  // Records of 32 to 64 bytes, both outputs ready and no ingress gaps. Two
  // lanes take every beat at once, and one lane waits once for each beat
  // with two record starts.
  task automatic test_rate();
    int expected_waits;
    int expected_beats;
    int start_stalls;
    int start_beats;
    int waits;
    int beats;
    int cycles;
    longint first_cycle;
    for (int i = 0; i < CONNS_USED; i++) add_records(i, 1500, 32, 64, 0);
    expected_waits = 0;
    expected_beats = 0;
    start_stalls   = stalls;
    start_beats    = beats_taken;

    // The stream ends in segments too short for two starts, so that the
    // extra passes of the beats still in the block fall while the port is
    // offered a beat and show as waits.
    for (int round = 0; round < 316; round++) begin
      int index;
      int length;
      index  = (round < 100) ? 0 : $urandom_range(CONNS_USED - 1, 0);
      if (round >= 300) length = $urandom_range(31, 1);
      else if (round % 5 == 0) length = 1448;
      else length = $urandom_range(300, 1);
      expected_waits += extra_passes(index, sent_to[index], length);
      expected_beats += (length + 63) / 64;
      add_next(index, length);
    end

    wait (beats_taken != start_beats);
    first_cycle = last_taken_cycle;
    wait_idle();
    waits  = stalls - start_stalls;
    beats  = beats_taken - start_beats;
    cycles = int'(last_taken_cycle - first_cycle) + 1;
    if (beats != expected_beats) fail($sformatf("%0d beats taken, expected %0d", beats, expected_beats));
    if (waits != expected_waits) fail($sformatf("ingress waited %0d cycles, expected %0d", waits, expected_waits));
    if (cycles != expected_beats + expected_waits) begin
      fail($sformatf("%0d beats took %0d cycles, expected %0d", beats, cycles, expected_beats + expected_waits));
    end
    $display("RATE %0d beats in %0d cycles, expected %0d waits at %0d lane(s)", beats, cycles, expected_waits, RECORD_LANES);
  endtask

  task automatic run_test(string name);
    setup_conns();
    case (name)
      "r1":        test_r1();
      "r2":        test_r2();
      "r4":        test_r4();
      "multipass": test_multipass();
      "split":     test_split();
      "join":      test_join();
      "commands":  test_commands();
      "rate":      test_rate();
      default:     test_random();
    endcase
  endtask

  initial begin
    model        = new();
    errors       = 0;
    cycle        = 0;
    gap_percent  = 0;
    hold_percent = 0;
    hold_period  = 0;
    hold_last    = 1'b0;
    ready_seen   = 1'b0;
    driving      = 0;
    command_busy = 0;
    monitor_beat = 0;
    passes       = 0;
    stalls       = 0;
    beats_taken  = 0;
    last_taken_cycle = 0;
    cover_repeat = 0;
    cover_bypass = 0;
    cover_forward_write = 0;
    cover_forward_taken = 0;
    cover_hold          = 0;
    cover_join_keep     = 0;
    cover_small_split   = 0;
    cover_split_count   = '0;
    rst_n        = 1'b0;
    pipe_en      = 1'b0;
    cmd_valid    = 1'b0;
    cmd_op       = CMD_INIT;
    cmd_conn     = '0;
    cmd_seq      = '0;
    cmd_target   = '0;
    idle_port();
    ing_tfirst = 1'b0;
    ing_tlast  = 1'b0;
    ing_tkeep  = '0;
    ing_conn   = '0;
    ing_seq    = '0;
    ing_len    = '0;
    foreach (observed[n]) observed[n] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    verbose = $test$plusargs("verbose");
    conn_id = '{5, 9, 12, 130, 77, 133, 200, 64};
    for (int i = 0; i < CONNS_USED; i++) begin
      base[i] = (i % 3 == 0) ? 32'hFFFF_F000 + 32'($urandom_range(4095, 0)) : 32'($urandom);
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    run_test(test_name);
    finish_test();
    if (errors == 0 && passes > 0) begin
      $display("PASS %0s: %0d passes, %0d cycles, %0d records", test_name, passes, cycle, model.counters[CNT_RECORDS]);
      $display("COVER %0s: repeats %0d bypass %0d forward %0d/%0d hold %0d notices %0d joins %0d splits %0d short %0d counts %b",
               test_name, cover_repeat, cover_bypass, cover_forward_write, cover_forward_taken, cover_hold,
               model.counters[CNT_NOTICES], cover_join_keep, model.counters[CNT_RECORDS] == 0 ? 0 : $countones(cover_split_count),
               cover_small_split, cover_split_count);
    end else begin
      $display("FAIL %0s: %0d errors, %0d passes", test_name, errors, passes);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL %0s: timeout", test_name);
    $fatal(1);
  end

endmodule
