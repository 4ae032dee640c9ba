`timescale 1ns/1ps

module aplite_hse_tb;
  import hse_ref_model_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 1.0;
  real   hclk_ns = 2.0;
  real   run_hclk_ns = 2.0;          // hclk period of the run, restored for each test
  real   crossing_hclk_ns = 2.2;     // hclk period of the crossings test
  real   scan_ns = 10.0;
  real   hclk_phase_ns = 0.37;
  real   hclk_shift_ns = 0.0;    // added once to the next hclk half period
  real   watchdog_us = 80.0;
  int    lanes = 2;
  bit    clocks_on = 0;

  // REGISTER MAP
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CONFIG       = 12'h004;
  localparam bit [11:0] REG_CONTROL      = 12'h008;
  localparam bit [11:0] REG_STATUS       = 12'h00C;
  localparam bit [11:0] REG_CMD_CONN     = 12'h010;
  localparam bit [11:0] REG_CMD_SEQ      = 12'h014;
  localparam bit [11:0] REG_CMD_TARGET   = 12'h018;
  localparam bit [11:0] REG_CMD_OP       = 12'h01C;
  localparam bit [11:0] REG_CMD_STATUS   = 12'h020;
  localparam bit [11:0] REG_CMD_EXPECTED = 12'h024;
  localparam bit [11:0] REG_ENTRY_VALID  = 12'h028;
  localparam bit [11:0] REG_ENTRY0       = 12'h040;
  localparam bit [11:0] REG_COUNT0       = 12'h100;
  localparam bit [31:0] ID_VALUE         = 32'h4853_4503;

  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_CUT   = 2;
  localparam int AHB_ANY   = 3;

  localparam int NO_DEADLINE = 32'h7fff_ffff;
  localparam int LATENCY_LIMIT = 11;
  localparam int SNAPSHOT_LEAD = 9;    // hclk cycles from the ingress release to the CONTROL write
  localparam int SNAPSHOT_LOOK = 8;    // clk_core edges kept on each side of edge 0

  // CLOCKS
  logic clk_core = 0;
  logic hclk = 0;
  logic scan_clk = 0;

  // Every delay is rounded to whole picoseconds, as the simulator would round it, so
  // that the bench knows exactly where the edges of both clocks fall ahead of time.
  // clk_core rises core_low_ps after each falling edge; an odd period in picoseconds
  // (909) puts the spare picosecond in the high phase, so the period itself is exact.
  longint core_period_ps = 1000;
  longint core_low_ps = 500;
  longint hclk_last_ps = -1000000;    // last hclk edge
  longint hclk_next_ps = 0;           // next hclk edge

  initial begin
    wait (clocks_on);
    forever begin
      #(real'(core_low_ps) / 1000.0);
      clk_core = 1;
      #(real'(core_period_ps - core_low_ps) / 1000.0);
      clk_core = 0;
    end
  end

  initial begin
    wait (clocks_on);
    #(real'(picoseconds(hclk_phase_ns)) / 1000.0);
    forever begin
      longint half;
      half          = picoseconds(hclk_ns / 2.0 + hclk_shift_ns);
      hclk_shift_ns = 0.0;
      hclk_next_ps  = now_ps() + half;
      #(real'(half) / 1000.0);
      hclk_last_ps = hclk_next_ps;
      hclk = ~hclk;
    end
  end

  initial begin
    wait (clocks_on);
    forever #(scan_ns / 2.0) scan_clk = ~scan_clk;
  end

  // CLOCK EDGES
  function automatic longint picoseconds(real ns);
    return longint'(ns * 1000.0);
  endfunction

  function automatic longint now_ps();
    return picoseconds($realtime);
  endfunction

  function automatic real core_period_ns();
    return real'(core_period_ps) / 1000.0;
  endfunction

  function automatic longint hclk_half_ps();
    return picoseconds(hclk_ns / 2.0);
  endfunction

  // Distance from a time to the nearest point of first + k x spacing
  function automatic longint grid_distance_ps(longint t, longint first, longint spacing);
    longint offset = (t - first) % spacing;
    if (offset < 0) begin
      offset += spacing;
    end
    return offset < spacing - offset ? offset : spacing - offset;
  endfunction

  function automatic longint core_edge_distance_ps(longint t);
    longint to_rise = grid_distance_ps(t, core_low_ps, core_period_ps);
    longint to_fall = grid_distance_ps(t, 0, core_period_ps);
    return to_rise < to_fall ? to_rise : to_fall;
  endfunction

  function automatic longint core_fall_distance_ps(longint t);
    return grid_distance_ps(t, 0, core_period_ps);
  endfunction

  // clk_core rising edges strictly before t, which is the cycle count that the core
  // monitor holds at t when no clk_core edge falls at t itself
  function automatic longint core_rises_before(longint t);
    return t <= core_low_ps ? 0 : (t - core_low_ps - 1) / core_period_ps + 1;
  endfunction

  // Edge k of hclk from now on (0 is the next), with any pending shift applied
  function automatic longint hclk_edge_ps(int k);
    if (k == 0) begin
      return hclk_next_ps;
    end
    return hclk_next_ps + picoseconds(hclk_ns / 2.0 + hclk_shift_ns) + longint'(k - 1) * hclk_half_ps();
  endfunction

  // The count-th rising (or falling) hclk edge after the first one later than t
  function automatic longint hclk_edge_after(longint t, bit rising, int count = 0);
    int k = 0;
    while (hclk_edge_ps(k) <= t || ((k % 2 == 0) == (hclk == 0)) != rising) begin
      k++;
    end
    return hclk_edge_ps(k + 2 * count);
  endfunction

  function automatic longint hclk_edge_distance_ps(longint t);
    longint after_next = hclk_edge_ps(1);
    if (t <= hclk_next_ps) begin
      return t - hclk_last_ps < hclk_next_ps - t ? t - hclk_last_ps : hclk_next_ps - t;
    end
    if (t <= after_next) begin
      return t - hclk_next_ps < after_next - t ? t - hclk_next_ps : after_next - t;
    end
    return grid_distance_ps(t, after_next, hclk_half_ps());
  endfunction

  function automatic longint edge_margin_ps();
    return picoseconds(period_ns / 20.0);
  endfunction

  function automatic bit clear_of_edges(longint t);
    return core_edge_distance_ps(t) >= edge_margin_ps() && hclk_edge_distance_ps(t) >= edge_margin_ps();
  endfunction

  function automatic longint greatest_divisor(longint a, longint b);
    while (b != 0) begin
      longint rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Shortest time after which all three clocks repeat
  function automatic longint common_period_ps();
    longint common = core_period_ps;
    longint hclk_period = 2 * hclk_half_ps();
    longint scan_period = picoseconds(scan_ns);
    common = common / greatest_divisor(common, hclk_period) * hclk_period;
    return common / greatest_divisor(common, scan_period) * scan_period;
  endfunction

  longint hclk_rises = 0;

  always @(posedge hclk) begin
    hclk_rises++;
  end

  // DESIGN
  logic          rst_core_n = 1;    // both fall at time zero
  logic          hresetn = 1;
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
  logic          stash_tready = 0;
  logic [1023:0] stash_tdata;
  logic [127:0]  stash_tkeep;
  logic [15:0]   stash_tuser;
  logic          pay_tvalid;
  logic          pay_tready = 0;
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
  logic [2:0]    ahb_hsize = '0;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  aplite_hse dut (.*);

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h1;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic void seed_random(int value);
    random_state = {32'(value) * 32'h9e37_79b9 + 32'h1234_5678, 32'h8765_4321 ^ 32'(value)};
    repeat (8) void'(random32());
  endfunction

  // A test given +NAME_seed=N draws from a stream of its own. The run's stream is
  // returned, for the test to put back when it ends.
  function automatic bit [63:0] own_stream(string name);
    bit [63:0] run_state = random_state;
    int        value;
    if ($value$plusargs({name, "_seed=%d"}, value)) begin
      seed_random(value);
    end
    return run_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  always @(posedge scan_clk) begin
    scan_in <= 16'(random32());
  end

  // ERRORS AND TOTALS
  int     errors = 0;
  longint cycle = 0;
  longint beats_in = 0;
  longint payload_out = 0;
  longint lines_out = 0;
  longint notices_out = 0;
  int     commands_done = 0;
  int     snapshots_done = 0;
  int     core_resets = 0;
  int     ahb_resets = 0;
  int     latency_checked = 0;
  int     latency_worst = 0;
  int     latency_all_worst = 0;
  int     checked_crossing = 0;     // lines of 64 bytes and longer held to the bound
  int     checked_split = 0;
  int     checked_end_split = 0;
  int     checked_split_end = 0;
  bit     latency_cases_wanted = 0;
  int     snapshot_timing_checked = 0;
  int     snapshot_timing_late = 0;
  bit     snapshot_timing_wanted = 0;
  int     candidates_peak = 1;
  int     key_split_lines = 0;
  int     key_split_back_to_back = 0;    // from beats taken at consecutive edges
  int     key_split_same_beat = 0;       // with the line of a held header from the same beat
  int     key_split_held_header = 0;     // HEADER_SPLIT and KEY_SPLIT on one line
  int     key_split_pairs = 0;           // two KEY_SPLIT lines in one stash beat
  int     key_split_moving = 0;          // snapshot trials with KEY_SPLIT moving at edges -3 to 0
  bit     key_split_wanted = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (errors == 25) begin
      $display("further errors are counted but not printed");
    end
  endfunction

  // INGRESS LOG
  // Every beat taken gets a tag, its position in this log. The model reads the log
  // lazily, as the outputs show how far the design has gone.
  ingress_beat_t taken [$];
  int            taken_base = 0;
  int            log_keep_from = -1;    // tag kept in the log while a snapshot is judged
  longint        take_cycle [$];
  int            take_item [$];
  int            take_index [$];
  bit            take_last [$];
  bit            ing_ready_history [$];

  function automatic int log_end();
    return taken_base + taken.size();
  endfunction

  // REFERENCE CANDIDATES
  // A command may be applied before or after a segment of its connection that meets it,
  // so the bench keeps one model for each order still consistent with the outputs.
  typedef struct {
    int        id;
    bit [1:0]  op;
    bit [7:0]  conn;
    bit [31:0] seq;
    bit [7:0]  target;
    int        deadline;   // tag from which the command is known to be applied
    bit        optional;   // a register reset may have dropped it
  } pending_t;

  // Candidates whose only difference is in the counters are merged, keeping the
  // other counts as shifts from this one.
  typedef struct {
    longint delta [COUNTERS];
  } count_shift_t;

  typedef longint unsigned count_vector_t [COUNTERS];

  class candidate;
    hse_ref_model    model;
    int              pos;
    pending_t        pending [$];
    command_result_t results [int];
    count_shift_t    shifts [$];

    function candidate copy();
      candidate twin = new;
      twin.model   = model.copy();
      twin.pos     = pos;
      twin.pending = pending;
      twin.results = results;
      twin.shifts  = shifts;
      return twin;
    endfunction

    // Counter vectors covered
    function void count_options(ref count_vector_t options [$]);
      count_vector_t base;
      foreach (base[n]) begin
        base[n] = model.count[n];
      end
      options.push_back(base);
      foreach (shifts[k]) begin
        count_vector_t shifted;
        foreach (shifted[n]) begin
          shifted[n] = model.count[n] + 64'(shifts[k].delta[n]);
        end
        options.push_back(shifted);
      end
    endfunction

    function bit has_pending(int id);
      foreach (pending[i]) begin
        if (pending[i].id == id) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  candidate candidates [$];

  function automatic void fresh_candidates();
    candidate first = new;
    first.model = new;
    first.pos   = log_end();
    candidates.delete();
    candidates.push_back(first);
  endfunction

  function automatic void apply_first(candidate current);
    pending_t request = current.pending.pop_front();
    current.results[request.id] = current.model.command(request.op, request.conn, request.seq, request.target);
  endfunction

  // Commands whose deadline has passed are applied (or dropped, where a register reset
  // may have lost them). A command can never fall inside a segment of its own connection.
  function automatic void settle(candidate start, ref candidate out [$]);
    candidate work [$];
    work.push_back(start);
    while (work.size() > 0) begin
      candidate current = work.pop_back();
      if (current.pending.size() == 0 || current.pending[0].deadline > current.pos) begin
        out.push_back(current);
        continue;
      end
      if (current.model.in_segment && current.model.segment_conn == current.pending[0].conn) begin
        if (current.pending[0].optional) begin
          void'(current.pending.pop_front());
          work.push_back(current);
        end
        continue;
      end
      if (current.pending[0].optional) begin
        candidate dropped = current.copy();
        void'(dropped.pending.pop_front());
        work.push_back(dropped);
      end
      apply_first(current);
      work.push_back(current);
    end
  endfunction

  function automatic void step(candidate current, ref candidate out [$]);
    ingress_beat_t beat = taken[current.pos - taken_base];
    candidate      ready [$];

    if (current.pending.size() == 0) begin
      ready.push_back(current);
    end else begin
      candidate settled [$];
      settle(current, settled);
      foreach (settled[i]) begin
        candidate base = settled[i];
        ready.push_back(base);
        if (base.model.starts_segment(beat.first)) begin
          for (int j = 0; j < base.pending.size(); j++) begin
            if (base.pending[j].conn == beat.conn) begin
              candidate early = base.copy();
              for (int k = 0; k <= j; k++) begin
                apply_first(early);
              end
              ready.push_back(early);
            end
          end
        end
      end
    end

    foreach (ready[i]) begin
      ready[i].model.take_beat(beat, ready[i].pos);
      ready[i].pos++;
      out.push_back(ready[i]);
    end
  endfunction

  function automatic void adopt(candidate done [$], string where);
    if (done.size() == 0) begin
      fail($sformatf("no order of commands and segments explains the outputs (%s)", where));
      fresh_candidates();
      return;
    end
    candidates = done;
    if (candidates.size() > candidates_peak) begin
      candidates_peak = candidates.size();
    end
    if (candidates.size() > 4) begin
      dedupe();
    end
    if (candidates.size() > 256) begin
      candidate first = candidates[0];
      fail($sformatf("%0d reference candidates left open", candidates.size()));
      candidates.delete();
      candidates.push_back(first);
    end
  endfunction

  // Goal 0 stops at an expected payload beat, 1 at an expected line, 2 at the log end.
  function automatic void advance(int goal);
    candidate work [$] = candidates;
    candidate done [$];
    while (work.size() > 0) begin
      candidate current = work.pop_back();
      if ((goal == 0 && current.model.beats.size() > 0) || (goal == 1 && current.model.lines.size() > 0)) begin
        done.push_back(current);
      end else if (current.pos >= log_end()) begin
        if (goal == 2) begin
          settle(current, done);
        end else begin
          done.push_back(current);
        end
      end else begin
        candidate next [$];
        step(current, next);
        foreach (next[i]) begin
          work.push_back(next[i]);
        end
      end
    end
    adopt(done, "reading the ingress log");
  endfunction

  // The command is applied by now: every beat taken from here on follows it.
  function automatic void resolve_command(int id);
    candidate work [$];
    candidate done [$];
    foreach (candidates[i]) begin
      int position = -1;
      foreach (candidates[i].pending[j]) begin
        if (candidates[i].pending[j].id == id) begin
          position = j;
        end
      end
      for (int j = 0; j <= position; j++) begin
        if (candidates[i].pending[j].deadline > log_end()) begin
          candidates[i].pending[j].deadline = log_end();
        end
      end
    end
    work = candidates;
    while (work.size() > 0) begin
      candidate current = work.pop_back();
      if (!current.has_pending(id)) begin
        done.push_back(current);
      end else if (current.pos >= log_end()) begin
        candidate settled [$];
        settle(current, settled);
        foreach (settled[i]) begin
          done.push_back(settled[i]);
        end
      end else begin
        candidate next [$];
        step(current, next);
        foreach (next[i]) begin
          work.push_back(next[i]);
        end
      end
    end
    adopt(done, $sformatf("placing command %0d", id));
  endfunction

  function automatic void forget_result(int id);
    foreach (candidates[i]) begin
      candidates[i].results.delete(id);
    end
  endfunction

  function automatic void add_pending(int id, bit [1:0] op, bit [7:0] conn, bit [31:0] seq, bit [7:0] target);
    pending_t request;
    request.id       = id;
    request.op       = op;
    request.conn     = conn;
    request.seq      = seq;
    request.target   = target;
    request.deadline = NO_DEADLINE;
    request.optional = 0;
    foreach (candidates[i]) begin
      candidates[i].pending.push_back(request);
    end
  endfunction

  // SIGNATURES
  function automatic bit [63:0] mix(bit [63:0] hash, bit [63:0] value);
    return (hash ^ value) * 64'h0000_0100_0000_01b3 + 64'h9e37_79b9_7f4a_7c15;
  endfunction

  function automatic bit [63:0] signature(candidate current);
    bit [63:0] hash = mix(64'h1, 64'(current.pos));
    hse_ref_model reference = current.model;

    foreach (current.pending[i]) begin
      hash = mix(hash, 64'(current.pending[i].id));
    end
    foreach (current.results[id]) begin
      hash = mix(hash, {32'(id), 29'(0), current.results[id].result});
      hash = mix(hash, 64'(current.results[id].expected));
      for (int i = 0; i < 4; i++) begin
        hash = mix(hash, current.results[id].entry[64*i +: 64] & current.results[id].entry_care[64*i +: 64]);
      end
    end
    for (int i = 0; i < 256; i++) begin
      entry_t state = reference.entry[i];
      hash = mix(hash, {state.expected, 7'(0), reference.valid[i], state.bytes_left});
      hash = mix(hash, {state.range_start, state.range_end});
      hash = mix(hash, {48'(0), state.target, state.resync, state.range_valid, state.split_count, state.known, state.left_known});
      hash = mix(hash, state.split_bytes[63:0]);
      hash = mix(hash, 64'(state.split_bytes[119:64]));
    end
    hash = mix(hash, {reference.in_segment, reference.segment_parsed, reference.completing, reference.stopped, 4'(0), reference.segment_conn, reference.segment_seq, 16'(reference.segment_beat)});
    hash = mix(hash, {32'(reference.next_start), 32'(reference.segment_bytes.size())});
    foreach (reference.lines[i]) begin
      for (int j = 0; j < 8; j++) begin
        hash = mix(hash, reference.lines[i].data[64*j +: 64]);
      end
      hash = mix(hash, 64'(reference.lines[i].target));
    end
    foreach (reference.beats[i]) begin
      hash = mix(hash, {reference.beats[i].tag, 31'(0), reference.beats[i].unparsed});
    end
    return hash;
  endfunction

  function automatic void dedupe();
    candidate  kept [$];
    bit [63:0] seen [$];
    foreach (candidates[i]) begin
      bit [63:0] hash = signature(candidates[i]);
      int        found = -1;
      foreach (seen[j]) begin
        if (seen[j] == hash) begin
          found = j;
        end
      end
      if (found < 0) begin
        seen.push_back(hash);
        kept.push_back(candidates[i]);
      end else begin
        merge_counts(kept[found], candidates[i]);
      end
    end
    candidates = kept;
  endfunction

  function automatic void merge_counts(candidate into, candidate other);
    count_vector_t options [$];
    other.count_options(options);
    foreach (options[k]) begin
      count_shift_t shift;
      bit           zero = 1;
      bit           known = 0;
      foreach (shift.delta[n]) begin
        shift.delta[n] = longint'(options[k][n] - into.model.count[n]);
        zero &= shift.delta[n] == 0;
      end
      foreach (into.shifts[j]) begin
        bit same = 1;
        foreach (shift.delta[n]) begin
          same &= into.shifts[j].delta[n] == shift.delta[n];
        end
        known |= same;
      end
      if (!zero && !known) begin
        into.shifts.push_back(shift);
      end
    end
  endfunction

  // SCOREBOARD
  int     payload_tag = -1;    // tag of the last payload beat that left
  longint out_ready_low_cycle = -1000;
  longint core_release_cycle = -1000;
  bit     command_window = 0;
  longint command_window_end = -1000;
  bit     rate_check = 0;

  function automatic string payload_text(payload_t beat);
    return $sformatf("conn %0d offset %08h keep %016h last %0d unparsed %0d", beat.conn, beat.offset, beat.keep, beat.last,
                     beat.unparsed);
  endfunction

  function automatic string line_text(bit [511:0] line, bit [7:0] target);
    return $sformatf("seq %08h conn %0d K %0d flags %02h present %0d target %02h len %08h",
                     line[384 +: 32], line[416 +: 8], line[424 +: 8], line[432 +: 8], line[440 +: 8], target,
                     {line[263:256], line[271:264], line[279:272], line[287:280]});
  endfunction

  function automatic string first_difference(bit [511:0] got, bit [511:0] want);
    for (int i = 0; i < 64; i++) begin
      if (got[8*i +: 8] != want[8*i +: 8]) begin
        return $sformatf("byte %0d is %02h, expected %02h", i, got[8*i +: 8], want[8*i +: 8]);
      end
    end
    return "no byte differs";
  endfunction

  function automatic bit [511:0] kept_bytes(bit [63:0] keep);
    bit [511:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[8*i +: 8] = {8{keep[i]}};
    end
    return mask;
  endfunction

  function automatic void check_payload();
    payload_t got;
    candidate keep [$];

    got.data     = pay_tdata;
    got.keep     = pay_tkeep;
    got.last     = pay_tlast;
    got.conn     = pay_conn;
    got.offset   = pay_offset;
    got.unparsed = pay_unparsed;
    payload_out++;

    // Bytes whose keep bit is low carry no data, so they are not compared.
    advance(0);
    foreach (candidates[i]) begin
      if (candidates[i].model.beats.size() > 0) begin
        payload_t want = candidates[i].model.beats[0];
        if (((want.data ^ got.data) & kept_bytes(want.keep)) == '0 && want.keep == got.keep && want.last == got.last &&
            want.conn == got.conn && want.offset == got.offset && want.unparsed == got.unparsed) begin
          keep.push_back(candidates[i]);
        end
      end
    end

    if (keep.size() == 0) begin
      if (candidates[0].model.beats.size() == 0) begin
        fail($sformatf("payload beat with none expected: %s", payload_text(got)));
      end else begin
        payload_t want = candidates[0].model.beats[0];
        fail($sformatf("payload beat %s, expected %s%s", payload_text(got), payload_text(want),
                       $sformatf(", data %s", first_difference(got.data & kept_bytes(want.keep),
                                                               want.data & kept_bytes(want.keep)))));
      end
      foreach (candidates[i]) begin
        if (candidates[i].model.beats.size() > 0) begin
          void'(candidates[i].model.beats.pop_front());
        end
      end
      return;
    end

    payload_tag = keep[0].model.beats[0].tag;
    foreach (keep[i]) begin
      void'(keep[i].model.beats.pop_front());
    end
    adopt(keep, "payload");
  endfunction

  function automatic void check_line(bit [511:0] data, bit [7:0] target);
    candidate keep [$];
    line_t    matched;

    lines_out++;
    advance(1);
    foreach (candidates[i]) begin
      if (candidates[i].model.lines.size() > 0 && candidates[i].model.lines[0].data == data &&
          candidates[i].model.lines[0].target == target) begin
        keep.push_back(candidates[i]);
      end
    end

    if (keep.size() == 0) begin
      if (candidates[0].model.lines.size() == 0) begin
        fail($sformatf("stash line with none expected: %s", line_text(data, target)));
      end else begin
        line_t want = candidates[0].model.lines[0];
        fail($sformatf("stash line %s, expected %s, %s", line_text(data, target), line_text(want.data, want.target),
                       first_difference(data, want.data)));
      end
      foreach (candidates[i]) begin
        if (candidates[i].model.lines.size() > 0) begin
          void'(candidates[i].model.lines.pop_front());
        end
      end
      return;
    end

    matched = keep[0].model.lines[0];
    foreach (keep[i]) begin
      void'(keep[i].model.lines.pop_front());
    end
    adopt(keep, "stash line");

    if (data[432 +: 8] == FLAG_NOTICE) begin
      notices_out++;
    end
    count_key_split(matched);
    if (matched.header_tag >= 0 && matched.header_tag > payload_tag) begin
      fail($sformatf("stash line %s left before the payload beat holding its header", line_text(data, target)));
    end
    check_latency(matched);
  endfunction

  // KEY_SPLIT CASES
  int       previous_line_tag = -1;
  bit [7:0] previous_line_flags = 0;
  longint   previous_key_split_edge = -10;

  function automatic void count_key_split(line_t line);
    bit [7:0] flags = line.data[432 +: 8];
    bit       key_split = (flags & FLAG_KEY_SPLIT) != 0;

    if (line.latency_tag >= 0 && line.latency_tag == previous_line_tag &&
        (key_split || (previous_line_flags & FLAG_KEY_SPLIT) != 0) &&
        ((flags | previous_line_flags) & FLAG_HEADER_SPLIT) != 0) begin
      key_split_same_beat++;
    end
    if (key_split) begin
      key_split_lines++;
      if ((flags & FLAG_HEADER_SPLIT) != 0) begin
        key_split_held_header++;
      end
      if (line.latency_tag >= 0) begin
        if (take_cycle[line.latency_tag] == previous_key_split_edge + 1) begin
          key_split_back_to_back++;
        end
        previous_key_split_edge = take_cycle[line.latency_tag];
      end
    end
    previous_line_tag   = line.latency_tag;
    previous_line_flags = flags;
  endfunction

  // LATENCY BOUND
  // A line leaves at most 11 cycles after the edge that took the beat holding its header
  // byte 0 (for a header held split, the first beat of the segment that completes it),
  // when the segment's beats arrive back to back and ing_tready, stash_tready and
  // pay_tready have all been high from 24 cycles before that beat until the line leaves.
  // Whether the segment's later beats come back to back is known only at its last beat,
  // so a line whose segment is still open waits in latency_open.
  typedef struct {
    int     first_tag;
    longint start;
    longint leave;
    line_t  line;
  } latency_item_t;

  latency_item_t latency_open [$];

  function automatic void check_latency(line_t line);
    latency_item_t item;

    if (line.latency_tag < 0) begin
      return;
    end
    item.start = take_cycle[line.latency_tag];
    item.leave = cycle;
    item.line  = line;
    if (int'(cycle - item.start) > latency_all_worst) begin
      latency_all_worst = int'(cycle - item.start);
    end

    // Readies over the window
    if (item.start - 24 < 1 || out_ready_low_cycle >= item.start - 24) begin
      return;
    end
    for (longint c = item.start - 24; c <= cycle; c++) begin
      if (!ing_ready_history[c - 1]) begin
        return;
      end
    end

    item.first_tag = line.latency_tag - take_index[line.latency_tag];
    if (item.first_tag < 0) begin
      return;
    end
    latency_open.push_back(item);
    judge_latency();
  endfunction

  // 1: every beat of the segment came back to back, 0: not, -1: the segment is still open
  function automatic int back_to_back(int first_tag);
    for (int tag = first_tag; tag < take_cycle.size(); tag++) begin
      if (take_item[tag] != take_item[first_tag] || take_cycle[tag] != take_cycle[first_tag] + (tag - first_tag)) begin
        return 0;
      end
      if (take_last[tag]) begin
        return 1;
      end
    end
    return -1;
  endfunction

  function automatic void judge_latency();
    latency_item_t waiting [$];
    foreach (latency_open[i]) begin
      latency_item_t item = latency_open[i];
      int            verdict = back_to_back(item.first_tag);
      longint        latency = item.leave - item.start;
      if (verdict < 0) begin
        waiting.push_back(item);
        continue;
      end
      if (verdict == 0) begin
        continue;
      end
      latency_checked++;
      if (latency > latency_worst) begin
        latency_worst = int'(latency);
      end
      if (item.line.length >= 64) begin
        checked_crossing  += item.line.crosses;
        checked_split     += (item.line.data[432 +: 8] & FLAG_HEADER_SPLIT) != 0;
        checked_end_split += item.line.end_then_split;
        checked_split_end += item.line.split_then_end;
      end
      latency_bound : assert (latency <= LATENCY_LIMIT)
      else fail($sformatf("stash line %s left %0d cycles after its beat", line_text(item.line.data, item.line.target),
                          latency));
    end
    latency_open = waiting;
  endfunction

  // End of run
  function automatic void check_drained();
    candidate clean [$];
    advance(2);
    foreach (candidates[i]) begin
      if (candidates[i].model.lines.size() == 0 && candidates[i].model.beats.size() == 0) begin
        clean.push_back(candidates[i]);
      end
    end
    if (clean.size() == 0) begin
      if (candidates[0].model.beats.size() > 0) begin
        fail($sformatf("%0d payload beats never left, first %s", candidates[0].model.beats.size(),
                       payload_text(candidates[0].model.beats[0])));
      end
      if (candidates[0].model.lines.size() > 0) begin
        fail($sformatf("%0d stash lines never left, first %s", candidates[0].model.lines.size(),
                       line_text(candidates[0].model.lines[0].data, candidates[0].model.lines[0].target)));
      end
      foreach (candidates[i]) begin
        candidates[i].model.lines.delete();
        candidates[i].model.beats.delete();
      end
    end else begin
      candidates = clean;
    end
  endfunction

  function automatic void trim_log();
    int oldest = log_end();
    foreach (candidates[i]) begin
      if (candidates[i].pos < oldest) begin
        oldest = candidates[i].pos;
      end
    end
    if (log_keep_from >= 0 && log_keep_from < oldest) begin
      oldest = log_keep_from;
    end
    while (taken_base < oldest) begin
      void'(taken.pop_front());
      taken_base++;
    end
  endfunction

  // INGRESS DRIVER
  class segment_item;
    int           serial;
    bit [7:0]     conn;
    bit [31:0]    seq;
    int           length;
    int           beats;
    byte unsigned bytes [];
    int           gap [];
    bit           first_flag [];
  endclass

  segment_item send_queue [$];
  segment_item current_item;
  bit          driving = 0;     // current_item is being sent
  int          current_beat = 0;
  int          gap_left = 0;
  bit          drive_taken = 0;
  bit          drive_hold = 0;
  int          segment_serial = 0;
  int          queue_depth = 4;
  int          last_conn_tag [256];
  int          queued_for_conn [256];

  always @(negedge clk_core) begin
    if (drive_taken) begin
      drive_taken = 0;
      current_beat++;
      if (current_beat == current_item.beats) begin
        queued_for_conn[current_item.conn]--;
        driving = 0;
      end else begin
        gap_left = current_item.gap[current_beat];
      end
    end

    if (!driving && send_queue.size() > 0 && !drive_hold) begin
      driving      = 1;
      current_item = send_queue.pop_front();
      current_beat = 0;
      gap_left     = current_item.gap[0];
    end

    if (driving && gap_left == 0) begin
      int         base;
      bit [511:0] data;
      int         count;
      base  = current_beat * 64;
      data  = random512();
      count = current_item.length - base;
      if (count > 64) begin
        count = 64;
      end
      for (int i = 0; i < count; i++) begin
        data[8*i +: 8] = current_item.bytes[base + i];
      end
      ing_tvalid = 1;
      ing_tdata  = data;
      ing_tkeep  = count == 64 ? '1 : (64'h1 << count) - 1;
      ing_tlast  = current_beat == current_item.beats - 1;
      ing_tfirst = current_item.first_flag[current_beat];
      ing_conn   = current_item.conn;
      ing_seq    = current_item.seq;
      ing_len    = 16'(current_item.length);
    end else begin
      if (driving) begin
        gap_left--;
      end
      ing_tvalid = 0;
      ing_tdata  = random512();
      ing_tkeep  = {random32(), random32()};
      ing_tlast  = chance(50);
      ing_tfirst = chance(50);
      ing_conn   = 8'(random32());
      ing_seq    = random32();
      ing_len    = 16'(random32());
    end
  end

  // OUTPUT READY
  int     stash_ready_percent = 100;
  int     pay_ready_percent = 100;
  longint drop_start = -1;
  longint drop_stop = -1;
  int     drop_which = 0;    // bit 0 stash, bit 1 payload

  always @(negedge clk_core) begin
    bit dropping;
    dropping     = cycle + 1 >= drop_start && cycle + 1 < drop_stop;
    stash_tready = chance(stash_ready_percent) && !(dropping && drop_which[0]);
    pay_tready   = chance(pay_ready_percent) && !(dropping && drop_which[1]);
  end

  // CORE MONITOR
  int            core_reset_edges = 0;
  int            core_reset_checks = 0;    // clk_core edges checked in a core reset
  int            output_idle = 0;
  bit            stash_stalled = 0;
  bit            pay_stalled = 0;
  logic [1167:0] stash_held;
  logic [617:0]  pay_held;
  longint        window_first = -1;
  longint        window_last = -1;
  longint        window_beats = 0;
  bit            window_open = 0;

  always @(posedge clk_core) begin
    cycle++;
    output_idle = stash_tvalid || pay_tvalid ? 0 : output_idle + 1;
    ing_ready_history.push_back(ing_tready);
    if (!stash_tready || !pay_tready) begin
      out_ready_low_cycle = cycle;
    end

    if (!rst_core_n) begin
      core_reset_edges++;
      if (ing_tready) begin
        fail("ing_tready is high while rst_core_n is low");
      end
      reset_output_checks();
      if (core_reset_edges == 1) begin
        flush_core();
      end
      stash_stalled = 0;
      pay_stalled   = 0;
      drive_taken   = 0;
    end else begin
      if (core_reset_edges > 0) begin
        core_reset_edges   = 0;
        core_release_cycle = cycle;
      end
      stability_checks();
      output_checks();
      ready_checks();
      log_ingress();
      if (latency_open.size() > 0) begin
        judge_latency();
      end
    end

    stash_stalled = rst_core_n && stash_tvalid && !stash_tready;
    pay_stalled   = rst_core_n && pay_tvalid && !pay_tready;
    stash_held    = {stash_tdata, stash_tkeep, stash_tuser};
    pay_held      = {pay_tdata, pay_tkeep, pay_tlast, pay_conn, pay_offset, pay_unparsed};
  end

  // Every edge of a core reset, the first included, must find both valids low, so
  // nothing is transferred there.
  function automatic void reset_output_checks();
    core_reset_checks++;
    if (stash_tvalid && stash_tready) begin
      fail($sformatf("stash beat transferred at clk_core edge %0d of a core reset", core_reset_edges));
    end else if (stash_tvalid) begin
      fail($sformatf("stash_tvalid is high at clk_core edge %0d of a core reset", core_reset_edges));
    end
    if (pay_tvalid && pay_tready) begin
      fail($sformatf("payload beat transferred at clk_core edge %0d of a core reset", core_reset_edges));
    end else if (pay_tvalid) begin
      fail($sformatf("pay_tvalid is high at clk_core edge %0d of a core reset", core_reset_edges));
    end
  endfunction

  function automatic void stability_checks();
    if (stash_stalled) begin
      if (!stash_tvalid) begin
        fail("stash_tvalid fell before the beat was taken");
      end else if ({stash_tdata, stash_tkeep, stash_tuser} != stash_held) begin
        fail("stash beat changed while stash_tready was low");
      end
    end
    if (pay_stalled) begin
      if (!pay_tvalid) begin
        fail("pay_tvalid fell before the beat was taken");
      end else if ({pay_tdata, pay_tkeep, pay_tlast, pay_conn, pay_offset, pay_unparsed} != pay_held) begin
        fail("payload beat changed while pay_tready was low");
      end
    end
  endfunction

  function automatic void output_checks();
    if (pay_tvalid && pay_tready) begin
      check_payload();
    end
    if (stash_tvalid) begin
      bit two = stash_tkeep[127:64] == '1;
      if (stash_tkeep[63:0] != '1) begin
        fail($sformatf("stash beat without line 0: tkeep %032h", stash_tkeep));
      end
      if (!two && stash_tkeep[127:64] != '0) begin
        fail($sformatf("stash tkeep for line 1 is partial: %016h", stash_tkeep[127:64]));
      end
      if (!two && (stash_tdata[1023:512] != '0 || stash_tuser[15:8] != '0)) begin
        fail("stash beat with one line has upper data or target bits set");
      end
      if (stash_tready) begin
        if (two && (stash_tdata[432 +: 8] & FLAG_KEY_SPLIT) != 0 && (stash_tdata[944 +: 8] & FLAG_KEY_SPLIT) != 0) begin
          key_split_pairs++;
        end
        check_line(stash_tdata[511:0], stash_tuser[7:0]);
        if (two) begin
          check_line(stash_tdata[1023:512], stash_tuser[15:8]);
        end
      end
    end
  endfunction

  function automatic void ready_checks();
    longint since = cycle - core_release_cycle;
    if (since == 4 && !ing_tready) begin
      fail("ing_tready did not rise within 4 cycles of the core reset release");
    end
    if (rate_check && !ing_tready && since > 24 && cycle - out_ready_low_cycle > 24 && !command_window &&
        cycle - command_window_end > 24) begin
      fail("ing_tready fell with both outputs ready and records of line-rate size");
    end
  endfunction

  function automatic void log_ingress();
    if (ing_tvalid && ing_tready) begin
      ingress_beat_t beat;
      beat.data  = ing_tdata;
      beat.keep  = ing_tkeep;
      beat.last  = ing_tlast;
      beat.first = ing_tfirst;
      beat.conn  = ing_conn;
      beat.seq   = ing_seq;
      beat.len   = ing_len;
      last_conn_tag[ing_conn] = log_end();
      taken.push_back(beat);
      take_cycle.push_back(cycle);
      take_item.push_back(current_item.serial);
      take_index.push_back(current_beat);
      take_last.push_back(ing_tlast);
      drive_taken = 1;
      beats_in++;
      if (window_open) begin
        if (window_first < 0) begin
          window_first = cycle;
        end
        window_last = cycle;
        window_beats++;
      end
      if (taken.size() > 4096) begin
        trim_log();
      end
    end else begin
      drive_taken = 0;
    end
  endfunction

  // CORE RESET OF THE MODEL
  // Outputs not yet transferred are lost and every connection becomes invalid. A command
  // still open may have been applied before the reset or cut by it.
  int        inflight_id = -1;
  bit [7:0]  reset_results [int];

  function automatic void flush_core();
    candidate first = new;
    if (inflight_id >= 0 && !reset_results.exists(inflight_id)) begin
      bit [7:0] allowed = 8'(1) << RESULT_ABORTED;
      foreach (candidates[i]) begin
        if (candidates[i].results.exists(inflight_id)) begin
          allowed[candidates[i].results[inflight_id].result] = 1;
        end else if (candidates[i].has_pending(inflight_id)) begin
          hse_ref_model trial = candidates[i].model.copy();
          foreach (candidates[i].pending[j]) begin
            command_result_t outcome = trial.command(candidates[i].pending[j].op, candidates[i].pending[j].conn,
                                               candidates[i].pending[j].seq, candidates[i].pending[j].target);
            if (candidates[i].pending[j].id == inflight_id) begin
              allowed[outcome.result] = 1;
            end
          end
        end
      end
      reset_results[inflight_id] = allowed;
    end
    first.model = candidates[0].model.copy();
    first.model.reset_core();
    taken_base = log_end();
    taken.delete();
    first.pos = log_end();
    candidates.delete();
    candidates.push_back(first);
    core_resets++;
  endfunction

  // AHB MASTER
  // The procedures write the bus_ copies, and this process puts them on the bus a
  // quarter cycle after each falling edge. The simulator does not re-evaluate logic
  // behind a signal that only a class method writes, so no design input is written there.
  int          ahb_live_edges = 0;   // hclk edges since the register reset ended
  bit          ahb_lock = 0;
  int          ahb_epoch = 0;
  bit          ahb_noise = 1;
  longint      data_end_cycle = 0;    // last clk_core rising edge before the hclk edge ending a data phase
  bit [9:0]    command_tenths = '0;   // tenths of a clk_core cycle at which CMD_OP writes ended
  logic        other_phase = 0;
  logic        other_hready = 1;
  logic        bus_hsel = 0;
  logic [11:0] bus_haddr = '0;
  logic [1:0]  bus_htrans = '0;
  logic        bus_hwrite = 0;
  logic [2:0]  bus_hsize = '0;
  logic [2:0]  bus_hburst = '0;
  logic [3:0]  bus_hprot = '0;
  logic [31:0] bus_hwdata = '0;
  logic        bus_other_phase = 0;
  logic        bus_other_hready = 1;

  assign ahb_hready = other_phase ? other_hready : ahb_hreadyout;

  always @(negedge hclk) begin
    #(hclk_ns / 4.0);
    ahb_hsel     = bus_hsel;
    ahb_haddr    = bus_haddr;
    ahb_htrans   = bus_htrans;
    ahb_hwrite   = bus_hwrite;
    ahb_hsize    = bus_hsize;
    ahb_hburst   = bus_hburst;
    ahb_hprot    = bus_hprot;
    ahb_hwdata   = bus_hwdata;
    other_phase  = bus_other_phase;
    other_hready = bus_other_hready;
  end

  // RESET PULSES
  function automatic real longest(real a, real b);
    return a > b ? a : b;
  endfunction

  // The shortest reset covers 16 clk_core cycles and 8 hclk cycles.
  function automatic real minimum_reset_ns();
    return longest(16.0 * period_ns, 8.0 * hclk_ns);
  endfunction

  real  core_fall_ns = -1.0e9;
  real  core_rise_ns = -1.0e9;
  real  ahb_fall_ns = -1.0e9;
  event core_reset_start;
  event ahb_reset_start;
  real  core_reset_ns = 16.0;
  real  ahb_reset_ns = 16.0;

  always @(core_reset_start) begin
    rst_core_n   = 0;
    core_fall_ns = $realtime;
    #(core_reset_ns);
    rst_core_n   = 1;
    core_rise_ns = $realtime;
  end

  always @(ahb_reset_start) begin
    hresetn     = 0;
    ahb_fall_ns = $realtime;
    #(ahb_reset_ns);
    hresetn = 1;
  end

  // Both resets low and both readies low, as at time zero
  event restart_start;

  always @(restart_start) begin
    rst_core_n   = 0;
    hresetn      = 0;
    stash_tready = 0;
    pay_tready   = 0;
    core_fall_ns = $realtime;
    ahb_fall_ns  = $realtime;
  end

  function automatic void drive_address(bit write, bit [11:0] addr);
    bus_hsel   = 1;
    bus_htrans = 2'b10;
    bus_haddr  = {addr[11:2], 2'(random32())};
    bus_hwrite = write;
    bus_hsize  = 3'(random32());
    bus_hburst = 3'(random32());
    bus_hprot  = 4'(random32());
  endfunction

  function automatic void drive_idle();
    bus_hsel   = chance(50);
    bus_htrans = 2'b00;
    bus_haddr  = chance(50) ? REG_CMD_OP : 12'(random32());
    bus_hwrite = chance(50);
    bus_hsize  = 3'(random32());
    bus_hburst = 3'(random32());
    bus_hprot  = 4'(random32());
  endfunction

  // One transfer of a back-to-back sequence
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
  } bus_step_t;

  function automatic bus_step_t write_step(bit [11:0] addr, bit [31:0] data);
    bus_step_t step = '{write: 1, addr: addr, data: data};
    return step;
  endfunction

  function automatic bus_step_t read_step(bit [11:0] addr);
    bus_step_t step = '{write: 0, addr: addr, data: '0};
    return step;
  endfunction

  function automatic string status_text(int status);
    case (status)
      AHB_OKAY:  return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_CUT:   return "cut by reset";
      default:   return "any";
    endcase
  endfunction

  // AHB MONITOR
  bit ahb_data_phase = 0;
  bit ahb_error_first = 0;
  int ahb_reset_edges = 0;
  int ahb_reset_checks = 0;    // hclk edges checked in a register reset

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_edges++;
      ahb_reset_checks++;
      ahb_live_edges  = 0;
      ahb_data_phase  = 0;
      ahb_error_first = 0;
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("AHB slave not idle at hclk edge %0d of a register reset: hreadyout %0d hresp %0d",
                       ahb_reset_edges, ahb_hreadyout, ahb_hresp));
      end
    end else begin
      bit ended;
      ended           = 1;
      ahb_reset_edges = 0;
      ahb_live_edges++;
      if (ahb_error_first) begin
        if (!ahb_hreadyout || !ahb_hresp) begin
          fail("ERROR response without its second cycle");
        end
        ahb_error_first = 0;
      end else if (ahb_data_phase) begin
        if (!ahb_hreadyout) begin
          if (!ahb_hresp) begin
            fail("AHB wait state");
          end
          ahb_error_first = 1;
          ended = 0;
        end else if (ahb_hresp) begin
          fail("ERROR response of one cycle");
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("AHB slave idle with hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      end
      if (ended) begin
        ahb_data_phase = ahb_hready && ahb_hsel && ahb_htrans[1];
      end
    end
  end

  // ERROR FLAG MONITOR
  // The model of STATUS bit 4 runs one hclk edge behind the bus, because a refused
  // address phase shows only at the next edge, in the first cycle of its ERROR. Every
  // STATUS read of every test is checked here.
  hse_error_flag error_flag = new;
  int            flag_live_edges = 0;
  bit            flag_address = 0;       // an address phase ended at the last edge
  bit            flag_write = 0;
  bit [11:0]     flag_addr = '0;
  bit            flag_clear = 0;         // a STATUS write's data phase ended at the last edge
  bit [31:0]     flag_clear_data = '0;
  int            status_reads = 0;
  int            status_reads_set = 0;
  int            status_writes = 0;
  int            refusals_seen = 0;
  int            flag_clears = 0;        // clearing writes that found the flag set
  int            flag_set_and_clear = 0; // a refusal and a clearing write at one edge
  bit            flag_cases_wanted = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      flag_live_edges = 0;
      flag_address    = 0;
      flag_clear      = 0;
      error_flag.register_reset();
    end else begin
      bit refused;
      bit was_set;
      flag_live_edges++;

      // Finish the last edge
      refused = flag_address && !ahb_hreadyout && ahb_hresp;
      if (refused) begin
        refusals_seen++;
        if (!flag_write || (flag_addr[11:2] != REG_CMD_OP[11:2] && flag_addr[11:2] != REG_CONTROL[11:2])) begin
          fail($sformatf("ERROR response to a %s of %03h", flag_write ? "write" : "read", flag_addr));
        end
      end
      was_set = error_flag.seen;
      error_flag.hclk_edge(refused, flag_clear, flag_clear_data);
      if (was_set && !refused && flag_clear && (flag_clear_data & STATUS_ERROR_SEEN) != 0) begin
        flag_clears++;
      end
      if (refused && flag_clear && (flag_clear_data & STATUS_ERROR_SEEN) != 0) begin
        flag_set_and_clear++;
      end

      // Data phases ending at this edge
      flag_clear = 0;
      if (flag_address && flag_addr[11:2] == REG_STATUS[11:2] && ahb_hreadyout && !ahb_hresp) begin
        if (flag_write) begin
          status_writes++;
          flag_clear      = 1;
          flag_clear_data = ahb_hwdata;
        end else begin
          status_reads++;
          status_reads_set += int'(error_flag.seen);
          if ((ahb_hrdata & STATUS_ERROR_SEEN) != error_flag.status_bits()) begin
            fail($sformatf("STATUS reads %08h, ERROR_SEEN expected %0d", ahb_hrdata, error_flag.seen));
          end
          if (ahb_hrdata[31:5] != 0) begin
            fail($sformatf("STATUS reads %08h, bits 31:5 set", ahb_hrdata));
          end
        end
      end

      // Address phase ending at this edge, from the third edge after the release
      flag_address = flag_live_edges >= 3 && ahb_hready && ahb_hsel && ahb_htrans[1];
      flag_write   = ahb_hwrite;
      flag_addr    = ahb_haddr;
    end
  end

  // RESET WINDOWS SEEN FROM HCLK
  // 0: the register side sees the core running, 2: it sees the core in reset, 1: either.
  // A release passes two clk_core edges and then two hclk edges before the register side
  // sees it, and a transfer is judged up to two hclk cycles after its address phase.
  function automatic int core_reset_view();
    real now = $realtime;
    if (!rst_core_n && now - core_fall_ns >= 4.0 * hclk_ns) begin
      return 2;
    end
    if (rst_core_n && now - core_rise_ns >= longest(7.0 * hclk_ns, 3.0 * period_ns + 5.0 * hclk_ns)) begin
      return 0;
    end
    return 1;
  endfunction

  // REGISTER RESET OF THE MODEL
  // Results of commands cut by a register reset are never read back, so they are
  // dropped from every candidate, or the candidates would never merge again.
  bit cut_ids [int];

  function automatic void mark_optional();
    foreach (candidates[i]) begin
      foreach (candidates[i].pending[j]) begin
        candidates[i].pending[j].optional = 1;
        cut_ids[candidates[i].pending[j].id] = 1;
      end
    end
    inflight_id = -1;
  endfunction

  // COMMANDS
  int command_serial = 0;
  int refused_percent = 0;    // accepted starts followed by a refused one

  // SNAPSHOTS
  longint unsigned snapshot [COUNTERS];
  longint          snapshot_edge = 0;    // edge 0 of the last CONTROL write
  real             snapshot_asked_ns = -1.0e9;
  bit              snapshot_every_beat = 0;

  function automatic string counters_text(longint unsigned values [COUNTERS]);
    string text = "";
    foreach (values[n]) begin
      text = {text, $sformatf(" %0d", values[n])};
    end
    return text;
  endfunction

  // SENDERS (one byte stream per connection)
  class sender;
    bit [7:0]     conn;
    bit [7:0]     target;
    bit [31:0]    base;
    byte unsigned bytes [$];
    int           starts [$];
    bit           good [$];
    int           next;
    int           min_length = 32;
    int           max_length = 300;
    int           short_percent = 0;
    int           malformed_percent = 0;
    bit           beat_offsets = 0;     // record starts at offsets 40 to 63 of a beat
    bit           fixed_32 = 0;
    int           next_kind = 0;       // malformed kind of the next record, 0 for a random one
    int           key_shortest = 0;
    bit           paused = 0;
  endclass

  sender senders [$];

  function automatic int smaller(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic void add_record(sender source);
    int        start = source.bytes.size();
    int        length;
    int        key_length;
    int        kind = 0;
    bit [31:0] header_length;

    if (source.next_kind != 0) begin
      kind        = source.next_kind;
      source.next_kind = 0;
    end else if (source.malformed_percent > 0 && chance(source.malformed_percent)) begin
      kind = pick(1, 3);
    end
    if (source.fixed_32) begin
      length = 32;
    end else if (source.beat_offsets) begin
      length = 64 + pick(40, 63) - start % 64;
    end else if (source.short_percent > 0 && chance(source.short_percent)) begin
      length = pick(16, 31);
    end else begin
      length = pick(source.min_length, source.max_length);
    end
    key_length    = pick(0, smaller(32, length - 16));
    if (source.key_shortest > 0) begin
      key_length = pick(smaller(source.key_shortest, length - 16), smaller(32, length - 16));
    end
    header_length = 32'(length);

    case (kind)
      1: header_length = {8'(pick(1, 255)), 24'(random32())};
      2: key_length = pick(33, 255);
      3: begin
        key_length    = pick(1, 32);
        header_length = 32'(pick(0, 15 + key_length));
      end
      default: ;
    endcase

    source.starts.push_back(start);
    source.good.push_back(kind == 0);
    source.bytes.push_back(header_length[31:24]);
    source.bytes.push_back(header_length[23:16]);
    source.bytes.push_back(header_length[15:8]);
    source.bytes.push_back(header_length[7:0]);
    source.bytes.push_back(8'(key_length));
    for (int i = 5; i < length; i++) begin
      source.bytes.push_back(8'(random32()));
    end
  endfunction

  function automatic void grow(sender source, int upto);
    while (source.bytes.size() < upto) begin
      add_record(source);
    end
  endfunction

  // Next well-formed record
  function automatic int next_boundary(sender source, int from);
    grow(source, from + 1);
    for (int i = 0; ; i++) begin
      if (i == source.starts.size()) begin
        add_record(source);
      end
      if (source.starts[i] >= from && source.good[i]) begin
        return source.starts[i];
      end
    end
  endfunction

  // Next record of any kind
  function automatic int record_after(sender source, int from);
    grow(source, from + 1);
    for (int i = 0; ; i++) begin
      if (i == source.starts.size()) begin
        add_record(source);
      end
      if (source.starts[i] > from) begin
        return source.starts[i];
      end
    end
  endfunction

  function automatic sender new_sender(bit [7:0] conn, bit [31:0] base);
    sender source = new;
    source.conn   = conn;
    source.target = 8'(random32());
    source.base   = base;
    source.next   = 0;
    return source;
  endfunction

  int gap_percent = 0;
  int gap_longest = 1;
  int stray_first_percent = 0;
  int key_cut_percent = 0;

  function automatic segment_item make_segment(sender source, int from, int length);
    segment_item item = new;
    grow(source, from + length);
    item.conn   = source.conn;
    item.seq    = source.base + 32'(from);
    item.length = length;
    item.beats  = (length + 63) / 64;
    item.bytes  = new[length];
    for (int i = 0; i < length; i++) begin
      item.bytes[i] = source.bytes[from + i];
    end
    item.gap        = new[item.beats];
    item.first_flag = new[item.beats];
    for (int b = 0; b < item.beats; b++) begin
      item.gap[b]        = gap_percent > 0 && chance(gap_percent) ? pick(1, gap_longest) : 0;
      item.first_flag[b] = b == 0 || (stray_first_percent > 0 && chance(stray_first_percent));
    end
    return item;
  endfunction

  function automatic int oldest_position();
    int oldest = log_end();
    foreach (candidates[i]) begin
      if (candidates[i].pos < oldest) begin
        oldest = candidates[i].pos;
      end
    end
    return oldest;
  endfunction

  function automatic sender add_sender(bit [7:0] conn);
    bit [31:0] base = chance(25) ? 32'hffff_f000 + random32() % 32'h1000 : random32();
    sender     source = new_sender(conn, base);
    senders.push_back(source);
    return source;
  endfunction

  function automatic bit [7:0] unused_conn();
    bit [7:0] conn;
    bit       taken_already;
    do begin
      conn          = 8'(random32());
      taken_already = 0;
      foreach (senders[i]) begin
        taken_already |= senders[i].conn == conn;
      end
    end while (taken_already);
    return conn;
  endfunction

  function automatic bit [31:0] model_expected(bit [7:0] conn);
    return candidates[0].model.entry[conn].expected;
  endfunction

  function automatic bit model_resync(bit [7:0] conn);
    return candidates[0].model.valid[conn] && candidates[0].model.entry[conn].resync;
  endfunction

  // SEGMENT SIZES
  // With some chance a segment ends inside the next record's length field, header or key.
  function automatic int segment_length(sender source, int longest);
    int choice;
    if (key_cut_percent > 0 && chance(key_cut_percent)) begin
      int cut = key_cut(source);
      if (cut - source.next <= longest) begin
        return cut - source.next;
      end
    end
    choice = pick(0, 99);
    if (choice < 25) begin
      int record = record_after(source, source.next);
      int cut;
      case (pick(0, 2))
        0: cut = record + pick(1, 3);
        1: cut = record + pick(4, 15);
        default: cut = record + 16 + pick(0, 31);
      endcase
      if (cut - source.next <= longest) begin
        return cut - source.next;
      end
    end
    if (choice < 45) begin
      return pick(1, 24);
    end
    if (choice < 75) begin
      return pick(25, 256);
    end
    return pick(257, longest);
  endfunction

  // A cut inside the key of one of the next three records, or now and then inside a header
  function automatic int key_cut(sender source);
    int record = record_after(source, source.next);
    int key_length;
    repeat (pick(0, 2)) begin
      record = record_after(source, record);
    end
    key_length = int'(source.bytes[record + 4]);
    if (key_length < 2 || chance(20)) begin
      return record + pick(1, 15);
    end
    return record + 16 + pick(1, key_length - 1);
  endfunction

  function automatic void retire(sender gone [$]);
    sender kept [$];
    foreach (senders[i]) begin
      bit found = 0;
      foreach (gone[j]) begin
        found |= senders[i] == gone[j];
      end
      if (!found) begin
        kept.push_back(senders[i]);
      end
    end
    senders = kept;
  endfunction

  // Active connection, or -1
  function automatic int pick_sender();
    int active [$];
    foreach (senders[i]) begin
      if (!senders[i].paused) begin
        active.push_back(i);
      end
    end
    if (active.size() == 0) begin
      return -1;
    end
    return active[pick(0, active.size() - 1)];
  endfunction

  // FINISH
  function automatic void finish_run();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d beats in, %0d payload beats and %0d lines out (%0d notices), %0d commands, %0d snapshots, %0d core and %0d register resets",
             test_name, seed, cycle, beats_in, payload_out, lines_out, notices_out, commands_done, snapshots_done,
             core_resets, ahb_resets);
    $display("SUMMARY at most %0d reference candidates; %0d errors", candidates_peak, errors);
    $display("NOTE latency checked %0d worst %0d all_worst %0d", latency_checked, latency_worst, latency_all_worst);
    $display("NOTE latency cases crossing %0d split %0d end_then_split %0d split_then_end %0d", checked_crossing,
             checked_split, checked_end_split, checked_split_end);
    if (latency_cases_wanted && (checked_crossing == 0 || checked_split == 0 || checked_end_split == 0 ||
                                 checked_split_end == 0)) begin
      fail("a case of the latency bound was never checked");
    end
    if (key_split_wanted) begin
      $display("NOTE key_split lines %0d back_to_back %0d same_beat %0d held_header %0d pairs %0d moving %0d",
               key_split_lines, key_split_back_to_back, key_split_same_beat, key_split_held_header, key_split_pairs,
               key_split_moving);
      if (key_split_back_to_back == 0 || key_split_same_beat == 0 || key_split_held_header == 0 ||
          key_split_pairs == 0 || key_split_moving == 0) begin
        fail("a KEY_SPLIT case was never checked");
      end
    end
    if (snapshot_timing_wanted) begin
      $display("NOTE snapshot timing checked %0d late %0d", snapshot_timing_checked, snapshot_timing_late);
      if (snapshot_timing_checked == 0) begin
        fail("no snapshot timing check was made");
      end
    end
    $display("NOTE error flag: %0d STATUS reads, %0d with it set; %0d STATUS writes, %0d refusals, %0d clears, %0d set and clear at one edge",
             status_reads, status_reads_set, status_writes, refusals_seen, flag_clears, flag_set_and_clear);
    if (flag_cases_wanted && (status_reads_set == 0 || status_reads_set == status_reads || refusals_seen == 0 ||
                              flag_clears == 0 || flag_set_and_clear == 0)) begin
      fail("an ERROR_SEEN case was never reached");
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  initial begin
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // TESTS
  bit traffic_stop = 0;
  bit traffic_running = 0;
  int traffic_longest = 1500;

  function automatic void line_rate_senders(int count, int shortest, int longest);
    repeat (count) begin
      sender source = add_sender(unused_conn());
      source.min_length = lanes == 1 ? 64 : shortest;
      source.max_length = longest;
    end
  endfunction

  // OUT OF ORDER
  function automatic sender fixed_sender(int length, bit [31:0] base);
    sender source = new_sender(unused_conn(), base);
    source.min_length = length;
    source.max_length = length;
    senders.push_back(source);
    return source;
  endfunction

  // Case reached
  function automatic void expect_count(int counter, longint unsigned previous, string what);
    if (candidates[0].model.count[counter] == previous) begin
      fail($sformatf("out-of-order case did not happen: %s", what));
    end
  endfunction

  // MODEL SELF-TEST
  int selftest_tag = 0;

  function automatic void put_record(ref byte unsigned stream [$], input int length, input int key_length);
    bit [31:0] value = 32'(length);
    stream.push_back(value[31:24]);
    stream.push_back(value[23:16]);
    stream.push_back(value[15:8]);
    stream.push_back(value[7:0]);
    stream.push_back(8'(key_length));
    for (int i = 5; i < 16; i++) begin
      stream.push_back(8'(8'ha0 + i));
    end
    for (int i = 16; i < length; i++) begin
      stream.push_back(i < 16 + key_length ? 8'(8'h40 + i - 16) : 8'hee);
    end
  endfunction

  function automatic void feed(hse_ref_model model, bit [7:0] conn, bit [31:0] seq, byte unsigned stream [$],
                               int from, int to);
    int length = to - from;
    for (int b = 0; b * 64 < length; b++) begin
      ingress_beat_t beat;
      int            count = length - 64 * b > 64 ? 64 : length - 64 * b;
      beat.data  = '0;
      for (int i = 0; i < count; i++) begin
        beat.data[8*i +: 8] = stream[from + 64 * b + i];
      end
      beat.keep  = count == 64 ? '1 : (64'h1 << count) - 1;
      beat.last  = 64 * (b + 1) >= length;
      beat.first = b == 0;
      beat.conn  = conn;
      beat.seq   = seq + 32'(from);
      beat.len   = 16'(length);
      model.take_beat(beat, selftest_tag++);
    end
  endfunction

  function automatic void expect_value(string what, longint got, longint want);
    if (got != want) begin
      fail($sformatf("self-test: %s is %0d (%0h), expected %0d (%0h)", what, got, got, want, want));
    end
  endfunction

  function automatic void expect_line(hse_ref_model model, string what, bit [31:0] seq, bit [7:0] conn, int key_length,
                                      bit [7:0] flags, int present, bit [7:0] target);
    line_t line;
    if (model.lines.size() == 0) begin
      fail($sformatf("self-test: %s missing", what));
      return;
    end
    line = model.lines.pop_front();
    expect_value({what, " seq"}, line.data[384 +: 32], seq);
    expect_value({what, " conn"}, line.data[416 +: 8], conn);
    expect_value({what, " key length"}, line.data[424 +: 8], key_length);
    expect_value({what, " flags"}, line.data[432 +: 8], flags);
    expect_value({what, " key bytes present"}, line.data[440 +: 8], present);
    expect_value({what, " target"}, line.target, target);
    expect_value({what, " tail"}, line.data[448 +: 64], 0);
    for (int i = 0; i < 32; i++) begin
      expect_value($sformatf("%s key byte %0d", what, i), line.data[8*i +: 8],
                   flags == FLAG_NOTICE || i >= present ? 0 : 8'h40 + i);
    end
    if (flags != FLAG_NOTICE) begin
      expect_value({what, " header byte 4"}, line.data[288 +: 8], key_length);
      expect_value({what, " header byte 15"}, line.data[376 +: 8], 8'haf);
    end else begin
      expect_value({what, " header"}, line.data[256 +: 128] != 0, 0);
    end
  endfunction

  function automatic void expect_counts(hse_ref_model model, string what, longint unsigned want [COUNTERS]);
    foreach (want[n]) begin
      expect_value($sformatf("%s counter %0d", what, n), model.count[n], want[n]);
    end
  endfunction

  function automatic void expect_entry(hse_ref_model model, string what, bit [7:0] conn, bit [31:0] expected,
                                       int bytes_left, bit resync, int held);
    command_result_t outcome = model.command(OP_READ, conn, 0, 0);
    expect_value({what, " READ result"}, outcome.result, RESULT_DONE);
    expect_value({what, " expected sequence"}, outcome.entry[31:0], expected);
    expect_value({what, " resync"}, outcome.entry[128], resync);
    expect_value({what, " range valid"}, outcome.entry[129], 0);
    if (held >= 0) begin
      expect_value({what, " held bytes"}, outcome.entry[135:132], held);
    end
    if (bytes_left >= 0) begin
      expect_value({what, " bytes left"}, outcome.entry[55:32], bytes_left);
      expect_value({what, " bytes left checked"}, outcome.entry_care[55:32], 24'hff_ffff);
    end
  endfunction

  // PROCEDURES
  // Timed procedures live in one class so that each is compiled once rather than
  // inlined at every call.
  class procedures;

    // AHB TRANSFERS
    task automatic ahb_take();
      while (ahb_lock) begin
        @(negedge hclk);
      end
      ahb_lock = 1;
    endtask

    task automatic ahb_give();
      ahb_lock = 0;
    endtask

    // The register port leaves reset at the third hclk edge after hresetn rises, and an
    // address phase presented now ends at the next edge.
    task automatic wait_register_port();
      while (!hresetn || ahb_live_edges < 2) begin
        @(negedge hclk);
      end
    endtask

    task automatic ahb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                output bit [31:0] rdata, output int status);
      int epoch;

      rdata  = '0;
      status = AHB_CUT;
      wait_register_port();
      epoch = ahb_epoch;

      // Another slave's transfer with wait states can sit in front of ours, so the
      // address phase is presented while ahb_hready is low.
      @(negedge hclk);
      if (ahb_noise && chance(15)) begin
        int waits = pick(0, 2);
        bus_hsel   = 0;
        bus_htrans = 2'b10;
        bus_haddr  = chance(50) ? REG_CMD_OP : 12'(random32());
        bus_hwrite = chance(50);
        @(posedge hclk);
        @(negedge hclk);
        bus_other_phase  = 1;
        bus_other_hready = waits == 0;
        drive_address(write, addr);
        while (waits > 0) begin
          @(posedge hclk);
          @(negedge hclk);
          waits--;
          bus_other_hready = waits == 0;
        end
      end else begin
        if (ahb_noise && chance(15)) begin
          drive_idle();
          @(posedge hclk);
          @(negedge hclk);
        end
        drive_address(write, addr);
      end
      @(posedge hclk);

      @(negedge hclk);
      bus_other_phase  = 0;
      bus_other_hready = 1;
      drive_idle();
      bus_hwdata = write ? wdata : random32();
      @(posedge hclk);
      data_end_cycle = core_rises_before(now_ps());
      if (write && addr[11:2] == REG_CMD_OP[11:2]) begin
        command_tenths[10 * ((now_ps() - core_low_ps) % core_period_ps) / core_period_ps] = 1;
      end
      if (ahb_hreadyout) begin
        status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        rdata  = ahb_hrdata;
      end else begin
        int guard = 0;
        do begin
          @(posedge hclk);
          guard++;
        end while (!ahb_hreadyout && guard < 8);
        status = AHB_ERROR;
      end
      if (epoch != ahb_epoch) begin
        status = AHB_CUT;
      end
    endtask

    task automatic ahb_read_burst(input bit [11:0] addresses [$], output bit [31:0] values [$], output int status);
      int epoch;
      values.delete();
      status = AHB_CUT;
      wait_register_port();
      epoch = ahb_epoch;
      @(negedge hclk);
      drive_address(0, addresses[0]);
      status = AHB_OKAY;
      for (int i = 0; i < addresses.size(); i++) begin
        @(posedge hclk);
        if (i > 0) begin
          values.push_back(ahb_hrdata);
          if (!ahb_hreadyout || ahb_hresp) begin
            status = AHB_ERROR;
          end
        end
        @(negedge hclk);
        if (i + 1 < addresses.size()) begin
          drive_address(0, addresses[i + 1]);
        end else begin
          drive_idle();
        end
      end
      @(posedge hclk);
      values.push_back(ahb_hrdata);
      if (!ahb_hreadyout || ahb_hresp) begin
        status = AHB_ERROR;
      end
      if (epoch != ahb_epoch) begin
        status = AHB_CUT;
      end
    endtask

    // A read right behind a write to the same register must see the new value.
    task automatic ahb_write_read(input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                                  output int status);
      @(negedge hclk);
      drive_address(1, addr);
      @(posedge hclk);
      @(negedge hclk);
      drive_address(0, addr);
      bus_hwdata = wdata;
      @(posedge hclk);
      status = ahb_hreadyout && !ahb_hresp ? AHB_OKAY : AHB_ERROR;
      @(negedge hclk);
      drive_idle();
      bus_hwdata = random32();
      @(posedge hclk);
      rdata = ahb_hrdata;
      if (!ahb_hreadyout || ahb_hresp) begin
        status = AHB_ERROR;
      end
    endtask

    // Each address phase ends with the data phase of the transfer before it. An ERROR
    // holds the next address on the bus until the response's second cycle.
    task automatic ahb_steps(input bus_step_t steps [$], output bit [31:0] values [$], output int statuses [$]);
      int epoch;
      int next = 0;
      int active = -1;
      int guard = 0;

      values.delete();
      statuses.delete();
      wait_register_port();
      epoch = ahb_epoch;
      @(negedge hclk);
      drive_address(steps[0].write, steps[0].addr);
      while ((next < steps.size() || active >= 0) && guard < 4 * steps.size() + 4) begin
        bit moved;
        @(posedge hclk);
        guard++;
        moved = ahb_hready;
        if (moved) begin
          if (active >= 0) begin
            values.push_back(ahb_hrdata);
            statuses.push_back(ahb_hresp ? AHB_ERROR : AHB_OKAY);
          end
          active = next < steps.size() ? next : -1;
          next++;
        end
        if (active < 0 && next >= steps.size()) begin
          break;
        end
        @(negedge hclk);
        if (moved) begin
          if (next < steps.size()) begin
            drive_address(steps[next].write, steps[next].addr);
          end else begin
            drive_idle();
          end
          bus_hwdata = steps[active].write ? steps[active].data : random32();
        end
      end
      while (statuses.size() < steps.size()) begin
        values.push_back('0);
        statuses.push_back(AHB_ERROR);
      end
      if (epoch != ahb_epoch) begin
        foreach (statuses[i]) begin
          statuses[i] = AHB_CUT;
        end
      end
    endtask

    task automatic reg_write(input bit [11:0] addr, input bit [31:0] value, input int expect_status = AHB_OKAY,
                             output int status);
      bit [31:0] unused;
      ahb_transfer(1, addr, value, unused, status);
      if (status != AHB_CUT && expect_status != AHB_ANY && status != expect_status) begin
        fail($sformatf("write of %08h to %03h: %s, expected %s", value, addr, status_text(status), status_text(expect_status)));
      end
    endtask

    task automatic reg_read(input bit [11:0] addr, output bit [31:0] value, output int status);
      ahb_transfer(0, addr, '0, value, status);
      if (status == AHB_ERROR) begin
        fail($sformatf("read of %03h got ERROR", addr));
      end
    endtask

    task automatic reg_expect(input bit [11:0] addr, input bit [31:0] want, input bit [31:0] mask = '1);
      bit [31:0] value;
      int        status;
      reg_read(addr, value, status);
      if (status == AHB_OKAY && ((value ^ want) & mask) != 0) begin
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, value, want, mask));
      end
    endtask

    // RESETS
    // Reset edges are kept a twentieth of a clk_core period or more away from every clock
    // edge, where the order of a reset and a clock in one time step would be a race. Each
    // possible end of the pulse is checked as well as its start, because unless hclk is a
    // whole multiple of clk_core the two ends meet hclk at different phases.
    task automatic safe_moment(real lengths [$]);
      real fraction;
      @(negedge clk_core);
      while (!pulse_fits(lengths)) begin
        @(negedge clk_core);
      end
      do begin
        fraction = real'(pick(2, 9)) * 0.05;
      end while (!pulse_clear(fraction * period_ns, lengths));
      #(fraction * period_ns);
    endtask

    function automatic bit pulse_clear(real delay_ns, real lengths [$]);
      longint start = now_ps() + picoseconds(delay_ns);
      bit     clear = clear_of_edges(start);
      foreach (lengths[i]) begin
        clear &= clear_of_edges(start + picoseconds(lengths[i]));
      end
      return clear;
    endfunction

    // Some start after this falling clk_core edge keeps the pulse clear
    function automatic bit pulse_fits(real lengths [$]);
      for (int k = 2; k <= 9; k++) begin
        if (pulse_clear(real'(k) * 0.05 * period_ns, lengths)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    task automatic core_reset_pulse(real length_ns);
      safe_moment('{length_ns});
      core_reset_ns = length_ns;
      -> core_reset_start;
      #(length_ns + 0.001);
    endtask

    // A register reset cuts the AHB transfer in flight. Any command not yet known to be
    // applied becomes optional until the core side has seen the reset.
    task automatic ahb_reset_pulse(real length_ns);
      safe_moment('{length_ns});
      ahb_reset_ns = length_ns;
      -> ahb_reset_start;
      ahb_epoch++;
      ahb_resets++;
      bus_other_phase  = 0;
      bus_other_hready = 1;
      bus_hsel     = 0;
      bus_htrans   = 2'b00;
      mark_optional();
      #(length_ns + 0.001);
      settle_optional();
    endtask

    // Once the core side has seen the register reset, a command is applied or gone.
    task automatic settle_optional();
      repeat (8) @(posedge clk_core);
      foreach (candidates[i]) begin
        foreach (candidates[i].pending[j]) begin
          if (candidates[i].pending[j].optional && candidates[i].pending[j].deadline > log_end()) begin
            candidates[i].pending[j].deadline = log_end();
          end
        end
      end
      foreach (cut_ids[id]) begin
        resolve_command(id);
        forget_result(id);
      end
      cut_ids.delete();
    endtask

    // COMMANDS
    task automatic run_command(input bit [1:0] op, input bit [7:0] conn, input bit [31:0] seq, input bit [7:0] target,
                               output int result);
      int        status;
      int        view;
      int        id;
      bit [31:0] value;

      result = -1;
      ahb_take();
      reg_write(REG_CMD_CONN, 32'(conn), AHB_OKAY, status);
      if (status != AHB_CUT) begin
        reg_write(REG_CMD_SEQ, seq, AHB_OKAY, status);
      end
      if (status != AHB_CUT) begin
        reg_write(REG_CMD_TARGET, 32'(target), AHB_OKAY, status);
      end
      if (status == AHB_CUT) begin
        ahb_give();
        return;
      end

      command_window = 1;
      ahb_transfer(1, REG_CMD_OP, 32'(op), value, status);
      view = core_reset_view();
      if (status == AHB_CUT) begin
        // The register reset may or may not have let the write through, and the result
        // is never read.
        id = ++command_serial;
        if (rst_core_n) begin
          add_pending(id, op, conn, seq, target);
          foreach (candidates[i]) begin
            candidates[i].pending[candidates[i].pending.size() - 1].optional = 1;
          end
        end
        cut_ids[id] = 1;
        finish_command(-1);
        return;
      end
      if (status == AHB_ERROR) begin
        if (view == 0) begin
          fail($sformatf("CMD_OP write got ERROR with the core running and no command busy"));
        end
        finish_command(-1);
        return;
      end
      if (view == 2) begin
        fail("CMD_OP write got OKAY while the core domain was in reset");
      end

      id = ++command_serial;
      if (!rst_core_n) begin
        reset_results[id] = 8'(1) << RESULT_ABORTED;
      end else begin
        add_pending(id, op, conn, seq, target);
        inflight_id = id;
      end

      // Second start while busy
      if (rst_core_n && refused_percent > 0 && chance(refused_percent)) begin
        bit noise = ahb_noise;
        ahb_noise = 0;
        reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
        ahb_noise = noise;
        if (status == AHB_CUT) begin
          cut_ids[id] = 1;
          finish_command(-1);
          return;
        end
      end

      // Wait until applied
      begin
        int polls = 0;
        do begin
          ahb_transfer(0, REG_CMD_STATUS, '0, value, status);
          polls++;
        end while (status == AHB_OKAY && value[0] && polls < 400);
        if (status == AHB_CUT) begin
          cut_ids[id] = 1;
          finish_command(-1);
          return;
        end
        if (value[0]) begin
          fail($sformatf("command %0d (op %0d conn %0d) still busy after %0d polls", id, op, conn, polls));
          inflight_id = -1;
          finish_command(-1);
          return;
        end
      end
      if (!reset_results.exists(id)) begin
        resolve_command(id);
      end
      result = int'(value[6:4]);
      if (value[31:7] != 0 || value[3:1] != 0) begin
        fail($sformatf("CMD_STATUS reads %08h", value));
      end

      if (reset_results.exists(id)) begin
        if (!reset_results[id][value[6:4]]) begin
          fail($sformatf("command %0d cut by a core reset ended with result %0d", id, value[6:4]));
        end
      end else begin
        check_result(id, op, value[6:4]);
      end
      inflight_id = -1;
      commands_done++;
      finish_command(result);
    endtask

    task automatic finish_command(int result);
      command_window     = 0;
      command_window_end = cycle;
      bus_other_phase        = 0;
      ahb_give();
    endtask

    task automatic check_result(int id, bit [1:0] op, bit [2:0] result);
      candidate  keep [$];
      bit [31:0] expected_reg = '0;
      bit [31:0] valid_reg = '0;
      bit [31:0] entry_regs [$];
      int        status = AHB_OKAY;

      if (op == OP_READ) begin
        bit [11:0] addresses [$];
        addresses.push_back(REG_CMD_EXPECTED);
        addresses.push_back(REG_ENTRY_VALID);
        for (int i = 0; i < 8; i++) begin
          addresses.push_back(REG_ENTRY0 + 12'(4 * i));
        end
        ahb_read_burst(addresses, entry_regs, status);
        if (status == AHB_ERROR) begin
          fail("entry read got ERROR");
        end
        expected_reg = entry_regs[0];
        valid_reg    = entry_regs[1];
      end else begin
        ahb_transfer(0, REG_CMD_EXPECTED, '0, expected_reg, status);
      end
      if (status == AHB_CUT || reset_results.exists(id)) begin
        forget_result(id);
        return;
      end

      foreach (candidates[i]) begin
        command_result_t outcome = candidates[i].results[id];
        bit              good = outcome.result == result;
        if (outcome.expected_known) begin
          good &= expected_reg == outcome.expected;
        end
        if (op == OP_READ) begin
          bit [255:0] entry;
          for (int w = 0; w < 8; w++) begin
            entry[32*w +: 32] = entry_regs[2 + w];
          end
          good &= valid_reg == 32'(outcome.entry_valid);
          good &= ((entry ^ outcome.entry) & outcome.entry_care) == '0;
        end
        if (good) begin
          keep.push_back(candidates[i]);
        end
      end

      if (keep.size() == 0) begin
        command_result_t outcome = candidates[0].results[id];
        string           detail = "";
        if (op == OP_READ) begin
          bit [255:0] entry;
          for (int w = 0; w < 8; w++) begin
            entry[32*w +: 32] = entry_regs[2 + w];
          end
          detail = $sformatf(", valid %0d expected %0d; entry %064h, expected %064h under care %064h", valid_reg,
                             outcome.entry_valid, entry, outcome.entry, outcome.entry_care);
        end
        fail($sformatf("command %0d (op %0d) result %0d, expected %0d; CMD_EXPECTED %08h, expected %08h%s", id, op,
                       result, outcome.result, expected_reg, outcome.expected, detail));
        keep = candidates;
      end
      foreach (keep[i]) begin
        keep[i].results.delete(id);
      end
      adopt(keep, "command result");
    endtask

    // SNAPSHOTS
    task automatic take_snapshot(output bit ok);
      int        status;
      int        view;
      bit [31:0] value;
      bit [11:0] addresses [$];
      bit [31:0] values [$];

      ok = 0;
      ahb_take();
      reg_write(REG_CONTROL, 32'h1, AHB_ANY, status);
      snapshot_edge = data_end_cycle;
      view = core_reset_view();
      if (status == AHB_CUT) begin
        ahb_give();
        return;
      end
      if (status == AHB_ERROR) begin
        if (view == 0) begin
          fail("CONTROL write got ERROR with the core running and no snapshot busy");
        end
        ahb_give();
        return;
      end
      if (view == 2) begin
        fail("CONTROL write got OKAY while the core domain was in reset");
      end
      snapshot_asked_ns = $realtime;

      // Second snapshot start while busy
      if (rst_core_n && refused_percent > 0 && chance(refused_percent)) begin
        bit noise = ahb_noise;
        ahb_noise = 0;
        reg_write(REG_CONTROL, random32(), AHB_ERROR, status);
        ahb_noise = noise;
        if (status == AHB_CUT) begin
          ahb_give();
          return;
        end
      end

      begin
        int polls = 0;
        do begin
          ahb_transfer(0, REG_STATUS, '0, value, status);
          polls++;
        end while (status == AHB_OKAY && value[2] && polls < 200);
        if (status != AHB_OKAY) begin
          ahb_give();
          return;
        end
        if (value[2]) begin
          fail("snapshot still busy after 200 polls");
          ahb_give();
          return;
        end
      end
      if (!value[3]) begin
        if (core_reset_view() == 0 && $realtime - core_fall_ns > 100.0 * hclk_ns) begin
          fail("snapshot ended without snapshot valid and no core reset near");
        end
        ahb_give();
        return;
      end

      for (int n = 0; n < COUNTERS; n++) begin
        addresses.push_back(REG_COUNT0 + 12'(8 * n));
        addresses.push_back(REG_COUNT0 + 12'(8 * n + 4));
      end
      ahb_read_burst(addresses, values, status);
      ahb_give();
      if (status != AHB_OKAY) begin
        return;
      end
      for (int n = 0; n < COUNTERS; n++) begin
        if (values[2 * n + 1][31:16] != 0) begin
          fail($sformatf("COUNT%0d_HI reads %08h", n, values[2 * n + 1]));
        end
        snapshot[n] = {values[2 * n + 1][15:0], values[2 * n]};
      end
      snapshots_done++;
      ok = 1;
    endtask

    // Counters at a quiet point
    task automatic check_counters_quiet();
      bit       ok;
      candidate keep [$];
      take_snapshot(ok);
      if (!ok) begin
        fail("no counter snapshot at a quiet point");
        return;
      end
      advance(2);
      foreach (candidates[i]) begin
        count_vector_t options [$];
        candidates[i].count_options(options);
        foreach (options[k]) begin
          bit same = 1;
          foreach (snapshot[n]) begin
            same &= snapshot[n] == options[k][n];
          end
          if (same) begin
            foreach (snapshot[n]) begin
              candidates[i].model.count[n] = options[k][n];
            end
            candidates[i].shifts.delete();
            keep.push_back(candidates[i]);
            break;
          end
        end
      end
      if (keep.size() == 0) begin
        fail($sformatf("counters read%s, expected%s", counters_text(snapshot), counters_text(candidates[0].model.count)));
        return;
      end
      adopt(keep, "counters");
    endtask

    // During traffic each counter must lie between the model's count when the snapshot was
    // asked for and its count over every beat taken before the snapshot was seen.
    task automatic check_counters_busy();
      bit              ok;
      longint unsigned low [COUNTERS];
      longint unsigned high [COUNTERS];
      int              resets_before = core_resets;

      foreach (low[n]) begin
        low[n] = candidates[0].model.count[n];
      end
      foreach (candidates[i]) begin
        count_vector_t options [$];
        candidates[i].count_options(options);
        foreach (options[k]) begin
          foreach (low[n]) begin
            if (options[k][n] < low[n]) begin
              low[n] = options[k][n];
            end
          end
        end
      end
      take_snapshot(ok);
      if (!ok || core_resets != resets_before) begin
        return;
      end
      foreach (high[n]) begin
        high[n] = 0;
      end
      foreach (candidates[i]) begin
        candidate trial = candidates[i].copy();
        candidate saved [$] = candidates;
        candidates.delete();
        candidates.push_back(trial);
        advance(2);
        foreach (candidates[k]) begin
          count_vector_t options [$];
          candidates[k].count_options(options);
          foreach (options[j]) begin
            foreach (high[n]) begin
              if (options[j][n] > high[n]) begin
                high[n] = options[j][n];
              end
            end
          end
        end
        candidates = saved;
      end
      foreach (snapshot[n]) begin
        if (snapshot[n] < low[n] || snapshot[n] > high[n]) begin
          fail($sformatf("counter %0d reads %0d during traffic, outside %0d to %0d", n, snapshot[n], low[n], high[n]));
        end
      end
    endtask

    // SNAPSHOT TIMING
    // One connection of 64-byte records, one record to a beat, keeps RECORDS moving at every
    // clk_core edge around a CONTROL write, with first beats and a discarded beat placed at
    // chosen edges from edge 0. Each trial first moves hclk so that the rising edge that ends
    // the write's data phase falls a set fraction of a cycle after a clk_core rising edge.
    // Unless hclk is a whole multiple of clk_core, its other edges fall at other fractions.
    // With key_split set, every record has a 32-byte key, the stream is cut 30 bytes into a
    // record and every beat is a segment of its own, so that each beat ends inside a key and
    // KEY_SPLIT moves at every edge as well. A longer segment is avoided there because its
    // records would straddle beats, and the interface does not say which of the two beats
    // such a record's count belongs to.
    task automatic snapshot_timing(bit key_split = 0);
      real   phases [6] = '{0.04, 0.2, 0.35, 0.62, 0.8, 0.96};
      sender probe = add_sender(unused_conn());
      probe.min_length = 64;
      probe.max_length = 64;
      probe.key_shortest = key_split ? 32 : 0;
      init_sender(probe);
      if (key_split) begin
        send_next(probe, 30);
      end
      ahb_noise   = 0;
      queue_depth = 64;
      snapshot_every_beat = key_split;
      foreach (phases[i]) begin
        snapshot_trial(probe, phases[i], 1, 0);
        snapshot_trial(probe, phases[i], 0, i % 4 - 1);
      end
      snapshot_every_beat = 0;
      queue_depth = 4;
      ahb_noise   = 1;
    endtask

    // With every_edge set, a segment starts at each edge from edge -6 to edge 10. Otherwise
    // segments start at edges offset and offset + 2, with a discarded beat between them.
    task automatic snapshot_trial(sender probe, real phase, bit every_edge, int offset);
      candidate        base;
      int              kind [];    // per beat: 0 inside a segment, 1 first beat, 2 discarded
      int              at_write;
      bit              ok;
      longint          write_edge;
      longint unsigned history [2 * SNAPSHOT_LOOK + 1][COUNTERS];
      longint          phase_edge;    // rising hclk edge after which the half period is stretched
      longint          release_edge;  // rising clk_core edge at which the beats are let go
      real             shift_ns;

      settle_outputs(16);
      advance(2);
      if (candidates.size() != 1 || candidates[0].pos != log_end() || candidates[0].pending.size() != 0) begin
        fail($sformatf("snapshot timing trial started with %0d reference candidates", candidates.size()));
        return;
      end
      base          = candidates[0].copy();
      log_keep_from = base.pos;

      // Clock plan
      // The write's data phase ends SNAPSHOT_LEAD + 2 hclk cycles after the rising hclk edge
      // that follows the stretched half period. The first beat leaves at the first falling
      // clk_core edge after that hclk edge and is taken at the next rising one.
      begin
        longint period = core_period_ps;
        longint hclk_period = 2 * hclk_half_ps();
        longint hclk_rise;
        longint write_end;
        longint first_fall;
        real    fraction;
        phase_edge = hclk_edge_after(now_ps(), 1);
        write_end  = phase_edge + hclk_period * (SNAPSHOT_LEAD + 3);
        fraction   = phase - real'((write_end - core_low_ps) % period) / real'(period);
        if (fraction < 0.05) begin
          fraction += 1.0;
        end
        shift_ns     = fraction * core_period_ns();
        hclk_rise    = phase_edge + hclk_half_ps() + picoseconds(hclk_ns / 2.0 + shift_ns);
        write_end    = hclk_rise + hclk_period * (SNAPSHOT_LEAD + 2);
        first_fall   = (hclk_rise / period + 1) * period;
        release_edge = first_fall - (period - core_low_ps);
        at_write     = int'(core_rises_before(write_end) - core_rises_before(first_fall + core_low_ps) - 1);
      end

      // Beat plan
      kind     = new[at_write + SNAPSHOT_LOOK + 12];
      kind[0]  = 1;
      if (every_edge) begin
        for (int k = -6; k <= 10; k++) begin
          kind[at_write + k] = 1;
        end
      end else begin
        kind[at_write + offset]     = 1;
        kind[at_write + offset + 1] = 2;
        kind[at_write + offset + 2] = 1;
      end
      if (snapshot_every_beat) begin
        foreach (kind[k]) begin
          if (kind[k] == 0) begin
            kind[k] = 1;
          end
        end
      end
      if (queue_depth < kind.size()) begin
        queue_depth = kind.size();
      end
      drive_hold = 1;
      for (int k = 0; k < kind.size(); k++) begin
        int length = 1;
        if (kind[k] == 2) begin
          segment_item stray = make_segment(probe, probe.next, 64);
          stray.first_flag[0] = 0;
          send(stray);
          continue;
        end
        while (k + length < kind.size() && kind[k + length] == 0) begin
          length++;
        end
        send_next(probe, 64 * length);
        k += length - 1;
      end

      // The driver reads drive_hold at falling clk_core edges, so the release is made at a
      // rising one, never in the time step of a falling edge.
      fork
        begin
          while (now_ps() < release_edge) begin
            @(posedge clk_core);
          end
          drive_hold = 0;
        end
      join_none

      // hclk phase
      while (now_ps() < phase_edge) begin
        @(posedge hclk);
      end
      #(hclk_ns / 4.0);
      hclk_shift_ns = shift_ns;
      @(posedge hclk);
      repeat (SNAPSHOT_LEAD) @(posedge hclk);
      take_snapshot(ok);
      write_edge = snapshot_edge;
      wait_ingress_idle();
      if (!ok) begin
        fail("no snapshot in a snapshot timing trial");
        log_keep_from = -1;
        return;
      end

      // Placement
      if (log_end() - base.pos != kind.size()) begin
        fail($sformatf("snapshot timing trial took %0d beats, sent %0d", log_end() - base.pos, kind.size()));
        log_keep_from = -1;
        return;
      end
      for (int k = 0; k < kind.size(); k++) begin
        if (take_cycle[base.pos + k] != write_edge - at_write + k) begin
          fail($sformatf("snapshot timing trial at phase %0.2f: beat %0d taken at edge %0d, planned at edge %0d", phase, k,
                         take_cycle[base.pos + k] - write_edge, k - at_write));
          log_keep_from = -1;
          return;
        end
      end
      if (out_ready_low_cycle >= take_cycle[base.pos]) begin
        fail("an output was not ready during a snapshot timing trial");
      end

      // Reference counts after each edge around edge 0
      begin
        hse_ref_model replay = base.model.copy();
        int           tag = base.pos;
        for (int i = 0; i <= 2 * SNAPSHOT_LOOK; i++) begin
          while (tag < log_end() && take_cycle[tag] <= write_edge - SNAPSHOT_LOOK + i) begin
            replay.take_beat(taken[tag - taken_base], tag);
            tag++;
          end
          foreach (history[i][n]) begin
            history[i][n] = replay.count[n];
          end
        end
      end
      log_keep_from = -1;
      if (history[SNAPSHOT_LOOK - 3][CNT_KEY_SPLIT] < history[SNAPSHOT_LOOK - 2][CNT_KEY_SPLIT] &&
          history[SNAPSHOT_LOOK - 2][CNT_KEY_SPLIT] < history[SNAPSHOT_LOOK - 1][CNT_KEY_SPLIT] &&
          history[SNAPSHOT_LOOK - 1][CNT_KEY_SPLIT] < history[SNAPSHOT_LOOK][CNT_KEY_SPLIT]) begin
        key_split_moving++;
      end
      judge_snapshot(base, history, phase);
    endtask

    // SEGMENTS and DISCARDED must hold the beats taken up to edge 0 and the other eight those
    // taken up to edge -2, or all ten one edge later where the request's synchronizer
    // resolved late.
    task automatic judge_snapshot(candidate base, longint unsigned history [2 * SNAPSHOT_LOOK + 1][COUNTERS],
                                  real phase);
      count_vector_t options [$];
      bit            reported = 0;
      base.count_options(options);
      for (int late = 0; late <= 1; late++) begin
        foreach (options[k]) begin
          bit same = 1;
          foreach (snapshot[n]) begin
            int     boundary = snapshot_boundary(n) + late;
            longint shift = longint'(options[k][n] - base.model.count[n]);
            same &= snapshot[n] == history[SNAPSHOT_LOOK + boundary][n] + 64'(shift);
          end
          if (same) begin
            snapshot_timing_checked++;
            snapshot_timing_late += late;
            return;
          end
        end
      end
      snapshot_timing_checked++;
      foreach (snapshot[n]) begin
        int boundary = snapshot_boundary(n);
        if (snapshot[n] != history[SNAPSHOT_LOOK + boundary][n] && snapshot[n] != history[SNAPSHOT_LOOK + boundary + 1][n]) begin
          reported = 1;
          fail($sformatf("snapshot at phase %0.2f: %s copy %0d, expected %0d (edge %0d) or %0d (edge %0d); the copy is the count at %s",
                         phase, counter_name(n), snapshot[n], history[SNAPSHOT_LOOK + boundary][n], boundary,
                         history[SNAPSHOT_LOOK + boundary + 1][n], boundary + 1, matching_edges(history, n)));
        end
      end
      if (!reported) begin
        fail($sformatf("snapshot at phase %0.2f is not the count at one edge: SEGMENTS at %s, RECORDS at %s", phase,
                       matching_edges(history, CNT_SEGMENTS), matching_edges(history, CNT_RECORDS)));
      end
    endtask

    function automatic int snapshot_boundary(int n);
      return n == CNT_SEGMENTS || n == CNT_DISCARDED ? 0 : -2;
    endfunction

    // Edges around edge 0 at which the reference count equals the copy
    function automatic string matching_edges(longint unsigned history [2 * SNAPSHOT_LOOK + 1][COUNTERS], int n);
      string text = "";
      for (int i = 0; i <= 2 * SNAPSHOT_LOOK; i++) begin
        if (history[i][n] == snapshot[n]) begin
          text = {text, text == "" ? "" : " ", $sformatf("%0d", i - SNAPSHOT_LOOK)};
        end
      end
      return text == "" ? $sformatf("no edge within %0d", SNAPSHOT_LOOK) : {"edge ", text};
    endfunction

    function automatic string counter_name(int n);
      string names [COUNTERS] = '{"SEGMENTS", "RECORDS", "AHEAD", "DUPLICATES", "RESYNCS", "MALFORMED", "NOTICES",
                                  "DISCARDED", "NO_CONN", "KEY_SPLIT"};
      return names[n];
    endfunction

    // TRAFFIC
    task automatic send(segment_item item);
      while (send_queue.size() >= queue_depth) begin
        @(negedge clk_core);
      end
      item.serial = ++segment_serial;
      queued_for_conn[item.conn]++;
      send_queue.push_back(item);
    endtask

    task automatic send_range(sender source, int from, int to);
      send(make_segment(source, from, to - from));
    endtask

    task automatic send_next(sender source, int length);
      segment_item item = make_segment(source, source.next, length);
      source.next += length;
      send(item);
    endtask

    task automatic wait_ingress_idle();
      while (send_queue.size() > 0 || driving) begin
        @(negedge clk_core);
      end
    endtask

    // Every beat of a connection sent so far has been read by the model. The model reads
    // the log only as outputs appear, except when the design has gone quiet with no
    // command open, where nothing more can come out of the beats already taken.
    task automatic wait_processed(bit [7:0] conn);
      int guard = 0;
      while ((queued_for_conn[conn] > 0 || oldest_position() <= last_conn_tag[conn]) && guard < 20000) begin
        @(negedge clk_core);
        guard++;
        if (queued_for_conn[conn] == 0 && output_idle >= 64 && !command_window && inflight_id < 0) begin
          advance(2);
        end
      end
      if (guard >= 20000) begin
        fail($sformatf("connection %0d not processed after 20000 cycles", conn));
      end
    endtask

    // The connection's own traffic is held until INIT is applied. A segment at CMD_SEQ
    // taken ahead of INIT would leave the expected sequence behind for good.
    task automatic init_sender(sender source);
      int result;
      bit paused = source.paused;
      source.paused = 1;
      run_command(OP_INIT, source.conn, source.base + 32'(source.next), source.target, result);
      source.paused = paused;
      if (result != RESULT_DONE) begin
        fail($sformatf("INIT of connection %0d gave result %0d", source.conn, result));
      end
    endtask


    // Serving core
    task automatic serve_connection(sender source);
      int        result;
      int        offset;
      bit [31:0] expected;

      source.paused = 1;
      wait_processed(source.conn);
      if (!model_resync(source.conn)) begin
        source.paused = 0;
        return;
      end
      expected = model_expected(source.conn);
      offset   = int'(expected - source.base);
      source.next   = offset;
      run_command(OP_RESYNC, source.conn, source.base + 32'(next_boundary(source, offset)), 0, result);
      source.paused = 0;
    endtask

    task automatic serve_all();
      foreach (senders[i]) begin
        if (model_resync(senders[i].conn)) begin
          serve_connection(senders[i]);
        end
      end
    endtask

    // Restart at the next record
    task automatic restart_sender(sender source);
      source.next = next_boundary(source, source.next);
      init_sender(source);
    endtask

    // Random in-order traffic
    task automatic random_traffic(int beats, int longest, int serve_every = 24);
      int sent = 0;
      int segments = 0;
      while (sent < beats) begin
        int which = pick_sender();
        int length;
        if (which < 0) begin
          @(negedge clk_core);
          continue;
        end
        length = segment_length(senders[which], longest);
        send_next(senders[which], length);
        sent += (length + 63) / 64;
        segments++;
        if (serve_every > 0 && segments % serve_every == 0) begin
          serve_all();
        end
      end
    endtask

    // Header in three segments
    task automatic three_part_header(sender source);
      int record = record_after(source, source.next);
      if (record - source.next > 1500) begin
        return;
      end
      if (record > source.next) begin
        send_next(source, record - source.next);
      end
      send_next(source, pick(1, 6));
      send_next(source, pick(1, 6));
      send_next(source, pick(20, 120));
    endtask

    // DRAIN
    task automatic drain();
      int quiet = 0;
      int guard = 0;
      wait_ingress_idle();
      stash_ready_percent = 100;
      pay_ready_percent   = 100;
      while (quiet < 64 && guard < 20000) begin
        @(posedge clk_core);
        guard++;
        quiet = stash_tvalid || pay_tvalid ? 0 : quiet + 1;
      end
      if (guard >= 20000) begin
        fail("outputs did not drain");
      end
      check_drained();
    endtask

    // START
    // Both resets are low from time zero. The pulses start one clock later, once the
    // reset processes wait on their events.
    task automatic power_on(real length_ns);
      real ends [$];
      for (int k = 0; k <= 3; k++) begin
        ends.push_back(length_ns + real'(k) * period_ns);
      end
      safe_moment(ends);
      core_reset_ns = length_ns;
      ahb_reset_ns  = length_ns + real'(pick(0, 3)) * period_ns;
      -> core_reset_start;
      -> ahb_reset_start;
      #(ahb_reset_ns + 0.001);
      repeat (6) @(posedge hclk);
    endtask

    task automatic read_config();
      bit [31:0] value;
      int        status;
      reg_expect(REG_ID, ID_VALUE);
      reg_read(REG_CONFIG, value, status);
      if ((value[1:0] != 2'd1 && value[1:0] != 2'd2) || value[31:2] != 0) begin
        fail($sformatf("CONFIG reads %08h", value));
      end else begin
        lanes = int'(value[1:0]);
      end
    endtask

    // TEST STEPS
    task automatic background_traffic();
      traffic_running = 1;
      while (!traffic_stop) begin
        int which = pick_sender();
        if (which < 0) begin
          @(negedge clk_core);
        end else begin
          send_next(senders[which], segment_length(senders[which], traffic_longest));
        end
      end
      traffic_running = 0;
    endtask

    task automatic start_traffic();
      traffic_stop = 0;
      fork
        background_traffic();
      join_none
      while (!traffic_running) begin
        @(negedge clk_core);
      end
    endtask

    task automatic stop_traffic();
      traffic_stop = 1;
      while (traffic_running) begin
        @(negedge clk_core);
      end
      wait_ingress_idle();
    endtask

    task automatic restart_all();
      foreach (senders[i]) begin
        restart_sender(senders[i]);
      end
    endtask

    task automatic settle_outputs(int cycles);
      int quiet = 0;
      while (quiet < cycles) begin
        @(posedge clk_core);
        quiet = stash_tvalid || pay_tvalid ? 0 : quiet + 1;
      end
    endtask

    task automatic init_all();
      foreach (senders[i]) begin
        init_sender(senders[i]);
      end
    endtask

    // TESTS
    // Workload
    // 24 connections of fixed-size records in 1448-byte segments, offered at line rate.
    task automatic line_rate_workload(int record_length, string figure);
      int segments = 180;
      power_on(minimum_reset_ns() + 4.0 * period_ns);
      read_config();
      repeat (24) begin
        sender source = add_sender(unused_conn());
        source.min_length = record_length;
        source.max_length = record_length;
      end
      init_all();
      ahb_noise   = 0;
      rate_check  = record_length >= 64 || lanes == 2;
      queue_depth = 3;

      fork
        begin
          sender order [$];
          for (int n = 0; n < segments; n++) begin
            if (order.size() == 0) begin
              order = senders;
              order.shuffle();
            end
            send_next(order.pop_front(), 1448);
          end
        end
        begin
          wait (beats_in >= 64);
          window_open = 1;
        end
      join
      wait_ingress_idle();
      window_open = 0;
      drain();
      check_counters_quiet();
      if (window_beats > 0) begin
        real window_ns = real'(window_last - window_first + 1) * core_period_ns();
        $display("FIGURE %s %0.1f", figure, real'(window_beats) * 512.0 / window_ns);
      end else begin
        fail("no beat was taken in the measuring window");
      end
      $display("NOTE lanes %0d", lanes);
    endtask

    task automatic test_workload();
      latency_cases_wanted = 1;
      line_rate_workload(64, "ingress_gbps");
    endtask

    task automatic test_records32();
      line_rate_workload(32, "short_ingress_gbps");
      $display("FIGURE short_latency_cycles %0d", latency_all_worst);
    endtask

    // Mixed records and splits
    task automatic test_mixed();
      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();
      repeat (12) begin
        sender source = add_sender(unused_conn());
        source.min_length        = 32;
        source.max_length        = 300;
        source.short_percent     = 20;
        source.malformed_percent = 3;
      end
      init_all();
      stray_first_percent = 10;
      for (int round = 0; round < 10; round++) begin
        random_traffic(450, 1500);
        three_part_header(senders[pick(0, senders.size() - 1)]);
        if (round == 2) begin
          check_counters_busy();
        end
      end

      // Each malformed kind, whole and split
      for (int kind = 1; kind <= 3; kind++) begin
        serve_all();
        for (int i = 0; i < 2; i++) begin
          sender source = senders[i];
          int    record;
          source.next_kind = kind;
          grow(source, source.bytes.size() + 1);
          record = source.starts[source.starts.size() - 1];
          if (i == 0) begin
            send_next(source, record - source.next + 100);
          end else begin
            send_next(source, record - source.next + 7);
            send_next(source, 100);
          end
        end
      end
      serve_all();
      drain();
      check_counters_quiet();
      if (candidates[0].model.count[CNT_MALFORMED] < 6) begin
        fail($sformatf("only %0d malformed records reached the design", candidates[0].model.count[CNT_MALFORMED]));
      end
    endtask

    // Gaps with late record starts
    task automatic test_gaps();
      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();
      repeat (6) begin
        sender source = add_sender(unused_conn());
        source.beat_offsets = lanes == 2;
        source.min_length   = 64;
        source.max_length   = 128;
      end
      init_all();
      gap_percent = 30;
      gap_longest = 3;
      rate_check  = 1;
      for (int n = 0; n < 450; n++) begin
        sender source = senders[pick(0, senders.size() - 1)];
        send_next(source, chance(20) ? 64 : 64 * pick(2, 12));
      end
      drain();
      check_counters_quiet();
    endtask

    // Back-pressure
    task automatic test_backpressure();
      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();
      line_rate_senders(8, 32, 200);
      init_all();
      traffic_longest = 600;
      start_traffic();
      for (int phase = 0; phase < 14; phase++) begin
        stash_ready_percent = pick(30, 95);
        pay_ready_percent   = pick(30, 95);
        repeat (250) @(negedge clk_core);
      end
      check_counters_busy();
      stop_traffic();
      stash_ready_percent = 100;
      pay_ready_percent   = 100;
      settle_outputs(32);

      // Two connections in one-beat segments W, X, W, X, with a ready dropped at an
      // offset of -3 to 10 cycles from X's first beat.
      for (int which = 1; which <= 3; which++) begin
        for (int offset = -3; offset <= 10; offset++) begin
          for (int width = 1; width <= 2; width++) begin
            sender  w = senders[pick(0, 3)];
            sender  x = senders[pick(4, 7)];
            longint release_cycle;
            drive_hold = 1;
            send_next(w, pick(1, 64));
            send_next(x, pick(1, 64));
            send_next(w, pick(1, 64));
            send_next(x, pick(1, 64));
            @(posedge clk_core);
            release_cycle = cycle;
            drop_which    = which;
            drop_start    = release_cycle + 2 + offset;
            drop_stop     = drop_start + width;
            drive_hold    = 0;
            wait_ingress_idle();
            settle_outputs(16);
          end
        end
      end
      drop_start = -1;
      drop_stop  = -1;

      // Line buffer kept full by 32-byte records
      foreach (senders[i]) begin
        senders[i].next     = next_boundary(senders[i], senders[i].next);
        senders[i].fixed_32 = lanes == 2;
        init_sender(senders[i]);
      end
      for (int phase = 0; phase < 6; phase++) begin
        stash_ready_percent = pick(40, 90);
        pay_ready_percent   = pick(70, 100);
        repeat (8) send_next(senders[pick(0, senders.size() - 1)], 1448);
      end
      drain();
      check_counters_quiet();
    endtask

    // Same connection back to back
    task automatic test_sameconn();
      latency_cases_wanted = 1;
      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();
      line_rate_senders(8, 32, 160);
      init_all();
      rate_check = 1;
      for (int n = 0; n < 700; n++) begin
        sender a = senders[pick(0, senders.size() - 1)];
        int    between = pick(0, 4);
        send_next(a, chance(70) ? pick(1, 128) : pick(129, 400));
        repeat (between) begin
          sender other;
          do begin
            other = senders[pick(0, senders.size() - 1)];
          end while (other == a);
          send_next(other, pick(1, 128));
        end
        send_next(a, pick(1, 128));
      end
      wait_ingress_idle();
      rate_check = 0;
      stash_ready_percent = 80;
      pay_ready_percent   = 80;
      for (int n = 0; n < 150; n++) begin
        sender a = senders[pick(0, senders.size() - 1)];
        send_next(a, pick(1, 100));
        repeat (pick(0, 4)) send_next(senders[pick(0, senders.size() - 1)], pick(1, 100));
      end
      drain();
      check_counters_quiet();
    endtask

    task automatic read_entry(sender source);
      int result;
      wait_processed(source.conn);
      run_command(OP_READ, source.conn, 0, 0, result);
    endtask

    task automatic resync_at(sender source, int offset, int want);
      int result;
      wait_processed(source.conn);
      run_command(OP_RESYNC, source.conn, source.base + 32'(offset), 0, result);
      if (result != want) begin
        fail($sformatf("RESYNC of connection %0d at offset %0d gave %0d, expected %0d", source.conn, offset, result, want));
      end
    endtask

    task automatic test_ooo();
      sender           source;
      longint unsigned notices;
      longint unsigned resyncs;

      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();

      // Ahead, duplicate, notice, overlap
      source = fixed_sender(100, random32());
      init_sender(source);
      notices = candidates[0].model.count[CNT_NOTICES];
      send_range(source, 0, 300);
      send_range(source, 500, 700);
      send_range(source, 100, 200);
      send_range(source, 300, 500);
      read_entry(source);
      expect_count(CNT_NOTICES, notices, "notice at a join");
      resync_at(source, 600, RESULT_REFUSED);
      resync_at(source, 700, RESULT_DONE);
      send_range(source, 700, 1000);
      resyncs = candidates[0].model.count[CNT_RESYNCS];
      send_range(source, 900, 1100);
      read_entry(source);
      expect_count(CNT_RESYNCS, resyncs, "overlapping segment");
      resync_at(source, 1100, RESULT_DONE);
      send_range(source, 1100, 1300);
      send_range(source, 1200, 1300);
      send_range(source, 1300, 1500);

      // Covered join across the wrap
      source = fixed_sender(400, 32'hffff_ff00);
      init_sender(source);
      send_range(source, 0, 150);
      send_range(source, 200, 350);
      send_range(source, 150, 200);
      read_entry(source);
      send_range(source, 350, 900);
      read_entry(source);

      // Range grown from pieces, joined inside a record
      source = fixed_sender(1000, random32());
      init_sender(source);
      send_range(source, 0, 100);
      send_range(source, 300, 400);
      send_range(source, 400, 500);
      send_range(source, 250, 320);
      read_entry(source);
      send_range(source, 100, 250);
      send_range(source, 500, 1200);
      read_entry(source);

      // Header held at the join
      source = fixed_sender(100, random32());
      init_sender(source);
      notices = candidates[0].model.count[CNT_NOTICES];
      send_range(source, 205, 400);
      send_range(source, 0, 205);
      read_entry(source);
      expect_count(CNT_NOTICES, notices, "notice for a header held at a join");
      resync_at(source, 400, RESULT_DONE);
      send_range(source, 400, 600);

      // Second range, then resync following the stream
      source = fixed_sender(100, random32());
      init_sender(source);
      resyncs = candidates[0].model.count[CNT_RESYNCS];
      send_range(source, 0, 100);
      send_range(source, 300, 400);
      send_range(source, 600, 700);
      read_entry(source);
      expect_count(CNT_RESYNCS, resyncs, "second disjoint range");
      send_range(source, 800, 900);
      send_range(source, 200, 300);
      send_range(source, 850, 950);
      read_entry(source);
      send_range(source, 950, 1000);
      resync_at(source, 900, RESULT_REFUSED);
      resync_at(source, 1000 + (1 << 24), RESULT_REFUSED);
      resync_at(source, 1000, RESULT_DONE);
      send_range(source, 1000, 1300);

      // RESYNC ahead, inside a record
      source = fixed_sender(100, random32());
      init_sender(source);
      send_range(source, 0, 250);
      send_range(source, 200, 260);
      read_entry(source);
      resync_at(source, 300, RESULT_DONE);
      send_range(source, 260, 500);

      // RESYNC across the wrap
      source = fixed_sender(100, 32'hffff_ffc0);
      init_sender(source);
      resync_at(source, 100, RESULT_DONE);
      send_range(source, 0, 400);
      read_entry(source);
      source = fixed_sender(100, 32'hffff_ffc0);
      source.next = 100;
      init_sender(source);
      resync_at(source, 40, RESULT_REFUSED);
      send_range(source, 100, 300);

      // Split length field with segments between its parts
      source = fixed_sender(150, random32());
      init_sender(source);
      send_range(source, 0, 152);
      send_range(source, 20, 100);
      send_range(source, 200, 260);
      send_range(source, 152, 200);
      read_entry(source);
      send_range(source, 260, 600);
      source = fixed_sender(150, 32'hffff_ff80);
      init_sender(source);
      send_range(source, 0, 152);
      send_range(source, 160, 220);
      send_range(source, 152, 160);
      read_entry(source);
      send_range(source, 220, 500);

      // Range passed by one segment
      source = fixed_sender(100, random32());
      init_sender(source);
      send_range(source, 0, 100);
      send_range(source, 150, 250);
      send_range(source, 100, 300);
      read_entry(source);

      wait_ingress_idle();
      settle_outputs(32);
      check_counters_quiet();
      ooo_soak(4, 700);
      drain();
      check_counters_quiet();
    endtask

    // Out-of-order soak
    task automatic ooo_soak(int connections, int segments);
      sender soak [$];
      repeat (connections) begin
        sender source = add_sender(unused_conn());
        source.min_length = 32;
        source.max_length = 250;
        init_sender(source);
        soak.push_back(source);
      end
      for (int n = 0; n < segments; n++) begin
        int    k = pick(0, connections - 1);
        sender source = soak[k];
        int    length = pick(1, 300);
        int    choice = pick(0, 99);
        if (choice < 12 && source.next > 0) begin
          int from = pick(0, source.next - 1);
          send_range(source, from, from + pick(1, source.next - from));
        end else if (choice < 17 && source.next > 0) begin
          int from = pick(source.next > 200 ? source.next - 200 : 0, source.next - 1);
          int to = source.next + pick(1, 100);
          send_range(source, from, to);
          source.next = to;
        end else if (choice < 32) begin
          int skip = pick(1, 200);
          send_range(source, source.next + skip, source.next + skip + length);
          send_range(source, source.next, source.next + skip);
          source.next += skip + length;
        end else begin
          send_next(source, length);
        end
        if (n % 20 == 19) begin
          foreach (soak[i]) begin
            if (model_resync(soak[i].conn)) begin
              serve_connection(soak[i]);
            end
          end
        end
      end
      foreach (soak[i]) begin
        serve_connection(soak[i]);
      end
    endtask

    task automatic test_regs();
      bit [31:0] value;
      bit [31:0] readback;
      int        status;
      int        result;
      sender     source;
      bit [11:0] read_only [$] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_CMD_STATUS, REG_CMD_EXPECTED, REG_ENTRY_VALID,
                                   REG_ENTRY0, 12'h05C, REG_COUNT0, 12'h104, 12'h140, 12'h144,
                                   12'h148, 12'h14C};
      bit [11:0] unmapped [$] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC, 12'h150, 12'h154, 12'h200, 12'h7FC, 12'hFFC};

      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();

      // Values after reset
      reg_expect(REG_CONTROL, 0);
      reg_expect(REG_STATUS, 0);
      check_cleared_registers();

      // Read-write registers
      repeat (4) begin
        value = random32();
        reg_write(REG_CMD_CONN, value, AHB_OKAY, status);
        reg_expect(REG_CMD_CONN, value & 32'hff);
        value = random32();
        reg_write(REG_CMD_SEQ, value, AHB_OKAY, status);
        reg_expect(REG_CMD_SEQ, value);
        value = random32();
        reg_write(REG_CMD_TARGET, value, AHB_OKAY, status);
        reg_expect(REG_CMD_TARGET, value & 32'hff);
      end
      value = random32();
      ahb_write_read(REG_CMD_SEQ, value, readback, status);
      if (status != AHB_OKAY || readback != value) begin
        fail($sformatf("read right behind a write of CMD_SEQ gave %08h, expected %08h", readback, value));
      end
      ahb_write_read(REG_CMD_CONN, 32'h5a, readback, status);
      if (status != AHB_OKAY || readback != 32'h5a) begin
        fail($sformatf("read right behind a write of CMD_CONN gave %08h", readback));
      end

      // Read-only and unmapped addresses
      foreach (read_only[i]) begin
        bit [31:0] previous;
        reg_read(read_only[i], previous, status);
        reg_write(read_only[i], random32(), AHB_OKAY, status);
        reg_expect(read_only[i], previous);
      end
      foreach (unmapped[i]) begin
        reg_expect(unmapped[i], 0);
        reg_write(unmapped[i], random32(), AHB_OKAY, status);
        reg_expect(unmapped[i], 0);
      end
      reg_write(REG_CONTROL, 32'hffff_fffe, AHB_OKAY, status);
      reg_expect(REG_STATUS, 0);

      // Commands on a quiet design
      source = add_sender(unused_conn());
      init_sender(source);
      read_entry(source);
      resync_at(source, 0, RESULT_DONE);
      resync_at(source, 1 << 24, RESULT_REFUSED);
      resync_at(source, -5, RESULT_REFUSED);
      resync_at(source, (1 << 24) - 1, RESULT_DONE);
      run_command(OP_DISABLE, source.conn, 0, 0, result);
      run_command(OP_READ, source.conn, 0, 0, result);
      if (result != RESULT_NO_CONN) begin
        fail($sformatf("READ of a disabled connection gave %0d", result));
      end
      resync_at(source, 0, RESULT_NO_CONN);
      run_command(OP_READ, 8'(source.conn + 1), 0, 0, result);
      init_sender(source);

      // Starts while busy
      error_while_busy(source);
      long_busy(source);

      // Snapshot edge, then counters and commands in traffic
      check_counters_quiet();
      snapshot_timing_wanted = 1;
      snapshot_timing();
      check_counters_quiet();
      repeat (3) begin
        sender t = add_sender(unused_conn());
        t.min_length = 32;
        t.max_length = 200;
        init_sender(t);
      end
      traffic_longest = 300;
      start_traffic();
      commands_in_traffic(36);
      repeat (4) check_counters_busy();
      first_beat_while_pending();
      commands_in_traffic(12);
      stop_traffic();
      serve_all();
      drain();
      check_counters_quiet();
    endtask

    task automatic error_while_busy(sender source);
      bit [31:0] value;
      int        status;
      int        id;

      ahb_take();
      ahb_noise = 0;
      reg_write(REG_CMD_CONN, 32'(source.conn), AHB_OKAY, status);
      reg_write(REG_CMD_SEQ, 0, AHB_OKAY, status);
      command_window = 1;
      reg_write(REG_CMD_OP, 32'(OP_READ), AHB_OKAY, status);
      id = ++command_serial;
      add_pending(id, OP_READ, source.conn, 0, 0);
      inflight_id = id;
      reg_write(REG_CMD_OP, 32'(OP_DISABLE), AHB_ERROR, status);
      do begin
        reg_read(REG_CMD_STATUS, value, status);
      end while (value[0]);
      resolve_command(id);
      check_result(id, OP_READ, value[6:4]);
      inflight_id = -1;
      commands_done++;

      reg_write(REG_CONTROL, 32'h1, AHB_OKAY, status);
      reg_write(REG_CONTROL, 32'h1, AHB_ERROR, status);
      reg_write(REG_CONTROL, 32'h0, AHB_ERROR, status);
      do begin
        reg_read(REG_STATUS, value, status);
      end while (value[2]);
      if (!value[3]) begin
        fail("snapshot not valid after it finished");
      end
      ahb_noise = 1;
      finish_command(0);
    endtask

    // Command held busy by a segment
    task automatic long_busy(sender source);
      segment_item item;
      bit [31:0]   value;
      int          status;
      int          id;
      sender       other = add_sender(unused_conn());

      init_sender(other);
      item = make_segment(other, other.next, 150);
      item.gap[1] = 300;
      other.next += 150;
      send(item);
      repeat (8) @(posedge clk_core);

      ahb_take();
      reg_write(REG_CMD_CONN, 32'(source.conn), AHB_OKAY, status);
      reg_write(REG_CMD_SEQ, 32'h1234_5678, AHB_OKAY, status);
      reg_write(REG_CMD_TARGET, 32'h66, AHB_OKAY, status);
      command_window = 1;
      reg_write(REG_CMD_OP, 32'(OP_READ), AHB_OKAY, status);
      id = ++command_serial;
      add_pending(id, OP_READ, source.conn, 32'h1234_5678, 8'h66);
      inflight_id = id;
      reg_expect(REG_STATUS, 32'h2, 32'h3);
      reg_expect(REG_CMD_STATUS, 32'h1, 32'h1);
      reg_write(REG_CMD_OP, 32'(OP_INIT), AHB_ERROR, status);
      reg_write(REG_CMD_CONN, 32'(source.conn + 1), AHB_OKAY, status);
      reg_write(REG_CMD_SEQ, 32'h0bad_0bad, AHB_OKAY, status);
      reg_write(REG_CMD_TARGET, 32'h99, AHB_OKAY, status);
      reg_expect(REG_CMD_CONN, 32'(source.conn));
      reg_expect(REG_CMD_SEQ, 32'h1234_5678);
      reg_expect(REG_CMD_TARGET, 32'h66);
      reg_expect(REG_CMD_STATUS, 32'h1, 32'h1);
      do begin
        reg_read(REG_CMD_STATUS, value, status);
      end while (value[0]);
      resolve_command(id);
      check_result(id, OP_READ, value[6:4]);
      inflight_id = -1;
      commands_done++;
      finish_command(0);
      wait_ingress_idle();
    endtask

    // Commands meeting traffic
    task automatic commands_in_traffic(int count);
      repeat (count) begin
        sender source = senders[pick(0, senders.size() - 1)];
        int    result;
        repeat (pick(0, 40)) @(negedge clk_core);
        case (pick(0, 4))
          0: begin
            source.next = next_boundary(source, source.next);
            init_sender(source);
          end
          1: begin
            int boundary = next_boundary(source, source.next);
            run_command(OP_RESYNC, source.conn, source.base + 32'(boundary), 0, result);
          end
          2: begin
            run_command(OP_DISABLE, source.conn, 0, 0, result);
            repeat (pick(10, 80)) @(negedge clk_core);
            source.next = next_boundary(source, source.next);
            init_sender(source);
          end
          default: run_command(OP_READ, source.conn, 0, 0, result);
        endcase
      end
    endtask

    // First beat while a command is pending
    task automatic first_beat_while_pending();
      repeat (6) begin
        sender source = senders[pick(0, senders.size() - 1)];
        int    result;
        stop_traffic();
        drive_hold = 1;
        send_next(source, pick(1, 200));
        fork
          run_command(OP_READ, source.conn, 0, 0, result);
          begin
            while (!command_window) begin
              @(negedge clk_core);
            end
            @(posedge hclk);
            @(posedge hclk);
            @(posedge hclk);

            // Off the driver's clk_core edge
            if (core_fall_distance_ps(now_ps()) < edge_margin_ps()) begin
              #(period_ns / 10.0);
            end
            drive_hold = 0;
          end
        join
        drive_hold = 0;
        start_traffic();
      end
    endtask

    task automatic command_then_reset(sender source, bit [1:0] op, int quarters, bit core, bit registers);
      int  result;
      real stamp = $realtime;
      fork
        begin
          bit paused = source.paused;
          if (op == OP_INIT) begin
            source.next = next_boundary(source, source.next);
            source.paused = 1;
          end
          run_command(op, source.conn, source.base + 32'(source.next), source.target, result);
          source.paused = paused;
        end
        begin
          while (!command_window) begin
            @(negedge clk_core);
          end
          #(real'(quarters) * hclk_ns / 4.0 + real'(pick(0, 9)) * 0.1 * period_ns);
          fork
            if (core) core_reset_pulse(minimum_reset_ns());
            if (registers) ahb_reset_pulse(minimum_reset_ns());
          join
        end
      join
    endtask

    task automatic check_cleared_registers();
      bit [11:0] addresses [$];
      bit [31:0] values [$];
      int        status;
      addresses = '{REG_CMD_CONN, REG_CMD_SEQ, REG_CMD_TARGET, REG_CMD_STATUS, REG_CMD_EXPECTED, REG_ENTRY_VALID};
      for (int i = 0; i < 8; i++) begin
        addresses.push_back(REG_ENTRY0 + 12'(4 * i));
      end
      for (int i = 0; i < 2 * COUNTERS; i++) begin
        addresses.push_back(REG_COUNT0 + 12'(4 * i));
      end
      ahb_take();
      ahb_read_burst(addresses, values, status);
      ahb_give();
      if (status == AHB_OKAY) begin
        foreach (addresses[i]) begin
          if (values[i] != 0) begin
            fail($sformatf("register %03h reads %08h after a register reset", addresses[i], values[i]));
          end
        end
      end
      reg_expect(REG_STATUS, 0, 32'he);
    endtask

    // Transfers whose address phase ends at the first or second hclk edge after the
    // register reset are ignored, and the one ending at the third is answered. The pulse
    // runs between falling hclk edges, the farthest from the rising ones. Of the next eight,
    // the first edge from which both ends of the pulse are clear of clk_core edges is taken,
    // or else the next one, as happens where the two clocks hold a fixed phase.
    task automatic access_at_register_release();
      bit [31:0] early = random32() | 32'h1;
      bit [31:0] late = random32() | 32'h1;
      int        cycles = 9;
      longint    start;
      while (real'(cycles) * hclk_ns < minimum_reset_ns()) begin
        cycles++;
      end
      ahb_take();
      start = hclk_edge_after(now_ps(), 0);
      for (int k = 0; k < 8; k++) begin
        longint fall = hclk_edge_after(now_ps(), 0, k);
        if (core_edge_distance_ps(fall) >= edge_margin_ps() &&
            core_edge_distance_ps(fall + picoseconds(real'(cycles) * hclk_ns)) >= edge_margin_ps()) begin
          start = fall;
          break;
        end
      end
      while (now_ps() < start) begin
        @(negedge hclk);
      end
      ahb_reset_ns = real'(cycles) * hclk_ns;
      -> ahb_reset_start;
      ahb_epoch++;
      ahb_resets++;
      mark_optional();
      repeat (cycles) @(negedge hclk);
      drive_address(1, REG_CMD_CONN);
      @(posedge hclk);
      @(negedge hclk);
      bus_hwdata = early;
      drive_address(1, REG_CMD_TARGET);
      @(posedge hclk);
      @(negedge hclk);
      bus_hwdata = early;
      drive_address(1, REG_CMD_SEQ);
      @(posedge hclk);
      @(negedge hclk);
      bus_hwdata = late;
      drive_idle();
      @(posedge hclk);
      ahb_give();
      settle_optional();
      reg_expect(REG_CMD_CONN, 0);
      reg_expect(REG_CMD_TARGET, 0);
      reg_expect(REG_CMD_SEQ, late);
    endtask

    // Access as the core reset ends
    task automatic first_access_after_core_reset();
      bit [31:0] value;
      int        status;
      int        result;
      fork
        core_reset_pulse(minimum_reset_ns());
        begin
          wait (!rst_core_n);
          wait (rst_core_n);
          ahb_take();
          ahb_noise = 0;
          reg_read(REG_STATUS, value, status);
          ahb_noise = 1;
          ahb_give();
          run_command(OP_READ, senders[0].conn, 0, 0, result);
        end
      join
    endtask

    task automatic test_reset_core();
      bit [31:0] value;
      int        status;
      bit        ok;

      power_on(minimum_reset_ns());
      read_config();
      line_rate_senders(6, 32, 300);
      init_all();
      start_traffic();

      // Core reset across a command
      for (int step = 0; step < 24; step++) begin
        sender source = senders[step % senders.size()];
        command_then_reset(source, 2'(step % 4), step, 1, 0);
        repeat (pick(5, 30)) @(negedge clk_core);
        stop_traffic();
        restart_all();
        start_traffic();
        repeat (pick(50, 150)) @(negedge clk_core);
      end

      // Core reset inside a segment
      for (int n = 0; n < 3; n++) begin
        sender source = senders[n];
        stop_traffic();
        send_next(source, 1400);
        wait (driving && current_beat >= 4 + n);
        core_reset_pulse(minimum_reset_ns() + real'(n) * period_ns);
        wait_ingress_idle();
        restart_all();
        start_traffic();
        repeat (100) @(negedge clk_core);
      end

      // Accesses during the core reset
      fork
        core_reset_pulse(longest(30.0 * hclk_ns, minimum_reset_ns()));
        begin
          int result;
          #(6.0 * hclk_ns);
          reg_expect(REG_STATUS, 1, 1);
          run_command(OP_READ, senders[0].conn, 0, 0, result);
          take_snapshot(ok);
        end
      join
      repeat (20) @(negedge clk_core);
      while (core_reset_view() != 0) begin
        @(negedge clk_core);
      end
      reg_expect(REG_STATUS, 0, 1);

      // Snapshot cut by a core reset
      fork
        take_snapshot(ok);
        begin
          while (command_window || !ahb_lock) begin
            @(negedge clk_core);
          end
          #(real'(pick(2, 8)) * hclk_ns / 2.0);
          core_reset_pulse(minimum_reset_ns());
        end
      join
      if (!ok) begin
        reg_expect(REG_STATUS, 0, 32'hc);
        reg_expect(REG_COUNT0, 0);
        reg_expect(REG_COUNT0 + 12'h4, 0);
      end

      // Access after the release
      first_access_after_core_reset();
      stop_traffic();
      restart_all();
      start_traffic();
      repeat (300) @(negedge clk_core);
      stop_traffic();
      drain();
      check_counters_quiet();
    endtask

    task automatic test_reset_ahb();
      bit ok;
      power_on(minimum_reset_ns());
      read_config();
      line_rate_senders(6, 32, 300);
      init_all();
      start_traffic();

      // Register reset across a command
      for (int step = 0; step < 24; step++) begin
        sender source = senders[step % senders.size()];
        int    result;
        command_then_reset(source, 2'(step % 4), step, 0, 1);
        check_cleared_registers();
        run_command(OP_READ, source.conn, 0, 0, result);
        if (result == RESULT_NO_CONN) begin
          source.next = next_boundary(source, source.next);
          init_sender(source);
        end
        serve_all();
        repeat (pick(20, 80)) @(negedge clk_core);
      end

      // Traffic, snapshot and release access
      ahb_reset_pulse(minimum_reset_ns());
      fork
        take_snapshot(ok);
        begin
          while (!ahb_lock) begin
            @(negedge clk_core);
          end
          #(real'(pick(6, 14)) * hclk_ns / 2.0);
          ahb_reset_pulse(minimum_reset_ns());
        end
      join
      check_cleared_registers();
      access_at_register_release();
      take_snapshot(ok);
      stop_traffic();
      drain();
      check_counters_quiet();
    endtask

    task automatic test_reset_both();
      bit ok;
      power_on(minimum_reset_ns());
      read_config();
      line_rate_senders(6, 32, 300);
      init_all();
      start_traffic();
      for (int step = 0; step < 12; step++) begin
        sender source = senders[step % senders.size()];
        case (step % 3)
          0: command_then_reset(source, 2'(step % 4), step, 1, 1);
          1: fork
            core_reset_pulse(minimum_reset_ns());
            begin
              #(real'(pick(1, 9)) * period_ns);
              ahb_reset_pulse(minimum_reset_ns());
            end
          join
          default: fork
            ahb_reset_pulse(minimum_reset_ns());
            begin
              #(real'(pick(1, 9)) * period_ns);
              core_reset_pulse(minimum_reset_ns());
            end
            take_snapshot(ok);
          join
        endcase
        check_cleared_registers();
        stop_traffic();
        restart_all();
        start_traffic();
        repeat (pick(60, 200)) @(negedge clk_core);
      end
      first_access_after_core_reset();
      access_at_register_release();
      stop_traffic();
      restart_all();
      start_traffic();
      repeat (200) @(negedge clk_core);
      stop_traffic();
      drain();
      check_counters_quiet();
    endtask

    // POWER-UP
    // Both resets are low and both receivers ready from time zero, so a valid left high
    // by the start state would be taken at the first edge. Address phases are offered
    // while hresetn is low, and the port must stay ready with OKAY.
    task automatic test_power_up(bit followed);
      bit [63:0] run_state = own_stream("power_up");
      bit        from_zero = now_ps() == 0;
      longint    start = 0;
      longint    core_release;
      longint    ahb_release;
      int        core_checked = core_reset_checks;
      int        ahb_checked = ahb_reset_checks;
      longint    core_edges;
      longint    ahb_edges = 0;
      int        core_seen;
      int        ahb_seen;
      int        phases = 0;
      int        later = 0;
      real       none [$];

      stash_ready_percent = 100;
      pay_ready_percent   = 100;

      // Releases 20 to 28 ns after the start, clear of both clocks' edges. hclk's edges
      // are known from its first falling clk_core edge on.
      if (from_zero) begin
        @(negedge clk_core);
        ahb_edges = hclk_rises;    // rising hclk edges since time zero
      end else begin
        safe_moment(none);
        start = now_ps();
        ahb_epoch++;
        ahb_resets++;
        mark_optional();
      end
      core_release  = release_time(start);
      ahb_release   = release_time(start);
      core_reset_ns = real'(core_release - now_ps()) / 1000.0;
      ahb_reset_ns  = real'(ahb_release - now_ps()) / 1000.0;
      core_edges    = core_rises_before(core_release) - core_rises_before(start);
      while (hclk_edge_after(now_ps(), 1, later) < ahb_release) begin
        later++;
      end
      ahb_edges += later;
      -> core_reset_start;
      -> ahb_reset_start;

      // Address phases into the register reset
      ahb_take();
      forever begin
        @(negedge hclk);
        if (now_ps() + 4 * hclk_half_ps() >= ahb_release) begin
          break;
        end
        drive_address(chance(50), chance(50) ? REG_CMD_OP : (chance(50) ? REG_CONTROL : 12'(random32())));
        bus_hwdata = random32();
        phases++;
      end
      bus_hsel   = 0;
      bus_htrans = 2'b00;
      ahb_give();

      // Every edge inside each reset is checked, the first included
      while (!rst_core_n || !hresetn) begin
        @(negedge clk_core);
      end
      core_seen = core_reset_checks - core_checked;
      ahb_seen  = ahb_reset_checks - ahb_checked;
      if (core_seen != core_edges || core_edges < 16) begin
        fail($sformatf("power-up reset: %0d of %0d clk_core edges checked", core_seen, core_edges));
      end
      if (ahb_seen != ahb_edges || ahb_edges < 8) begin
        fail($sformatf("power-up reset: %0d of %0d hclk edges checked", ahb_seen, ahb_edges));
      end
      if (!from_zero) begin
        settle_optional();
      end

      repeat (6) @(posedge hclk);
      read_config();

      // Nothing is offered, so nothing may leave
      repeat (64) begin
        @(posedge clk_core);
        if (stash_tvalid || pay_tvalid) begin
          fail("an output is valid after the power-up reset with no beat offered");
          break;
        end
      end
      $display("NOTE power_up: lanes %0d, %0d clk_core and %0d hclk edges checked in reset, %0d address phases in it, releases at %0.3f and %0.3f ns",
               lanes, core_seen, ahb_seen, phases, real'(core_release) / 1000.0, real'(ahb_release) / 1000.0);

      // A test chained after this one starts as if from time zero. The clocks are brought
      // to a common falling clk_core edge, and a twentieth of a cycle later, before any
      // other edge, the run's random stream is put back and both resets and readies go low.
      if (followed && from_zero) begin
        longint common = common_period_ps();
        longint handover = (now_ps() / common + 1) * common + edge_margin_ps();
        #(real'(handover - now_ps()) / 1000.0);
        bus_hsel         = 0;
        bus_haddr        = '0;
        bus_htrans       = '0;
        bus_hwrite       = 0;
        bus_hsize        = '0;
        bus_hburst       = '0;
        bus_hprot        = '0;
        bus_hwdata       = '0;
        bus_other_phase  = 0;
        bus_other_hready = 1;
        -> restart_start;
      end
      random_state = run_state;
    endtask

    function automatic longint release_time(longint start);
      longint moment;
      do begin
        moment = start + picoseconds(20.0) + 10 * longint'(pick(0, 800));
      end while (!clear_of_edges(moment));
      return moment;
    endfunction

    // CORE RESET AMID TRAFFIC
    // Three connections run with each ready either high or stalling at random. Each core
    // reset falls between two clk_core edges while a stash or payload beat waits on its
    // port, and every third one waits for both. Neither may be transferred at the next
    // edge, and the reference model drops both.
    task automatic test_reset_mid_transfer();
      bit [63:0] run_state = own_stream("reset_mid_transfer");
      int        resets = 0;
      int        both = 0;
      int        ready = 0;    // a waiting beat's receiver ready at the next edge

      power_on(minimum_reset_ns());
      read_config();
      line_rate_senders(3, 32, 300);
      init_all();
      start_traffic();
      for (int step = 0; step < 30; step++) begin
        real length = minimum_reset_ns() + real'(pick(0, 4)) * period_ns;
        bit  want_both = step % 3 == 0;
        bit  found = 0;
        real fraction;

        stash_ready_percent = chance(50) ? 100 : pick(20, 80);
        pay_ready_percent   = chance(50) ? 100 : pick(20, 80);
        repeat (pick(20, 120)) @(negedge clk_core);

        // A falling clk_core edge with the beats waiting and room for the pulse
        for (int guard = 0; guard < 2000 && !found; guard++) begin
          bit waiting;
          @(negedge clk_core);
          waiting = want_both && guard < 500 ? stash_tvalid && pay_tvalid : stash_tvalid || pay_tvalid;
          found   = waiting && pulse_fits('{length});
        end
        if (!found) begin
          continue;
        end
        do begin
          fraction = real'(pick(2, 9)) * 0.05;
        end while (!pulse_clear(fraction * period_ns, '{length}));
        #(fraction * period_ns);

        resets++;
        both  += stash_tvalid && pay_tvalid;
        ready += (stash_tvalid && stash_tready) || (pay_tvalid && pay_tready);
        core_reset_ns = length;
        -> core_reset_start;
        #(length + 0.001);

        stop_traffic();
        restart_all();
        start_traffic();
      end
      stop_traffic();
      drain();
      check_counters_quiet();
      $display("NOTE reset_mid_transfer: %0d core resets with a beat waiting, %0d with both waiting, %0d with a receiver ready",
               resets, both, ready);
      if (resets < 24 || both < 8) begin
        fail($sformatf("only %0d core resets with a beat waiting and %0d with both", resets, both));
      end
      random_state = run_state;
    endtask

    // KEY_SPLIT
    // Every one-beat segment ends inside a 32-byte key, so each beat makes one KEY_SPLIT line.
    // With stalls, the stash port drops ready now and then, and the lines that wait leave two
    // to a stash beat.
    task automatic key_split_burst(int segments, bit stalls);
      sender burst [$];
      repeat (8) begin
        sender source = add_sender(unused_conn());
        source.min_length   = 64;
        source.max_length   = 64;
        source.key_shortest = 32;
        init_sender(source);
        send_next(source, 30);
        burst.push_back(source);
      end
      wait_ingress_idle();
      settle_outputs(16);

      queue_depth = 16;
      rate_check  = !stalls;
      for (int n = 0; n < segments; n++) begin
        if (stalls && n % 20 == 10) begin
          drop_which = 1;
          drop_start = cycle + pick(2, 6);
          drop_stop  = drop_start + pick(2, 6);
        end
        send_next(burst[n % burst.size()], 64);
      end
      wait_ingress_idle();
      rate_check  = 0;
      queue_depth = 4;
      drop_start  = -1;
      drop_stop   = -1;
      drain();
      check_counters_quiet();
      retire(burst);
    endtask

    // A held header is completed by a one-beat segment that ends inside the next record's key,
    // so the beat makes a HEADER_SPLIT line and a KEY_SPLIT line, or the completing segment ends
    // inside the held record's own key. The completing segments of six connections are sent
    // back to back.
    task automatic key_split_held_headers(int rounds);
      sender group [$];
      int    held_at [6];
      repeat (6) begin
        sender source = add_sender(unused_conn());
        source.min_length   = 24;
        source.max_length   = 40;
        source.key_shortest = 8;
        init_sender(source);
        group.push_back(source);
      end
      queue_depth = 16;
      for (int round = 0; round < rounds; round++) begin
        foreach (group[i]) begin
          held_at[i] = record_after(group[i], group[i].next);
          send_next(group[i], held_at[i] + pick(1, 15) - group[i].next);
        end
        wait_ingress_idle();
        drive_hold = 1;
        foreach (group[i]) begin
          sender source = group[i];
          int    cut;
          if ((i + round) % 2 == 0) begin
            int record = record_after(source, held_at[i]);
            int key_length = int'(source.bytes[record + 4]);
            int room = source.next + 64 - (record + 16);
            cut = record + 16 + pick(1, room >= 1 ? smaller(key_length - 1, room) : key_length - 1);
          end else begin
            cut = held_at[i] + 16 + pick(1, int'(source.bytes[held_at[i] + 4]) - 1);
          end
          send_next(source, cut - source.next);
        end
        @(negedge clk_core);
        drive_hold = 0;
      end
      wait_ingress_idle();
      queue_depth = 4;
      drain();
      check_counters_quiet();
      retire(group);
    endtask

    // Each reset alone and both together, each landing during a snapshot, in traffic whose
    // segments mostly end inside keys.
    task automatic key_split_resets();
      int kinds_in_snapshot [3] = '{0, 0, 0};
      repeat (5) begin
        sender source = add_sender(unused_conn());
        source.min_length   = 40;
        source.max_length   = 160;
        source.key_shortest = 4;
        init_sender(source);
      end
      key_cut_percent = 70;
      traffic_longest = 400;
      start_traffic();
      repeat (200) @(negedge clk_core);
      check_counters_busy();

      for (int step = 0; step < 12; step++) begin
        int  kind = step % 3;    // 0 core, 1 register, 2 both
        real delay = real'(2 + 4 * (step / 3) + pick(0, 3)) * hclk_ns / 2.0;
        real lock_ns = 0.0;
        real finished_ns = 0.0;
        bit  ok;
        fork
          begin
            take_snapshot(ok);
            finished_ns = $realtime;
          end
          begin
            while (!ahb_lock) begin
              @(negedge clk_core);
            end
            lock_ns = $realtime;
            #(delay);
            fork
              if (kind != 1) core_reset_pulse(minimum_reset_ns());
              if (kind != 0) begin
                #(real'(pick(0, 3)) * period_ns);
                ahb_reset_pulse(minimum_reset_ns());
              end
            join
          end
        join
        if ((kind == 1 || (core_fall_ns > snapshot_asked_ns && core_fall_ns < finished_ns)) &&
            (kind == 0 || (ahb_fall_ns > snapshot_asked_ns && ahb_fall_ns < finished_ns)) && snapshot_asked_ns > lock_ns) begin
          kinds_in_snapshot[kind]++;
        end
        if (kind != 0) begin
          check_cleared_registers();
        end
        stop_traffic();
        if (kind != 1) begin
          restart_all();
        end
        drain();
        check_counters_quiet();
        start_traffic();
        repeat (pick(60, 160)) @(negedge clk_core);
      end

      first_access_after_core_reset();
      access_at_register_release();
      stop_traffic();
      restart_all();
      start_traffic();
      repeat (300) @(negedge clk_core);
      check_counters_busy();
      stop_traffic();
      drain();
      check_counters_quiet();
      key_cut_percent = 0;
      $display("NOTE key_split resets in a snapshot: core %0d register %0d both %0d", kinds_in_snapshot[0],
               kinds_in_snapshot[1], kinds_in_snapshot[2]);
      foreach (kinds_in_snapshot[k]) begin
        if (kinds_in_snapshot[k] == 0) begin
          fail($sformatf("no reset of kind %0d landed during a snapshot", k));
        end
      end
    endtask

    // STALLED SNAPSHOTS
    // Every line of the burst is a KEY_SPLIT line, so a snapshot taken while the
    // stash port stalls must show RECORDS and KEY_SPLIT moved by the same amount.
    task automatic key_split_stall_snapshots(int segments);
      sender burst [$];
      bit    ok;
      bit    sending = 1;
      longint base_difference;
      int    checked = 0;
      int    unequal = 0;
      repeat (8) begin
        sender source = add_sender(unused_conn());
        source.min_length   = 64;
        source.max_length   = 64;
        source.key_shortest = 32;
        init_sender(source);
        send_next(source, 30);
        burst.push_back(source);
      end
      wait_ingress_idle();
      settle_outputs(16);
      check_counters_quiet();
      base_difference = longint'(snapshot[CNT_RECORDS]) - longint'(snapshot[CNT_KEY_SPLIT]);
      queue_depth = 16;
      stash_ready_percent = 35;
      fork
        begin
          for (int n = 0; n < segments; n++) begin
            send_next(burst[n % burst.size()], 64);
          end
          wait_ingress_idle();
          sending = 0;
        end
        begin
          while (sending) begin
            take_snapshot(ok);
            if (ok) begin
              checked++;
              if (longint'(snapshot[CNT_RECORDS]) - longint'(snapshot[CNT_KEY_SPLIT]) != base_difference) begin
                unequal++;
                fail($sformatf("stalled snapshot: RECORDS %0d KEY_SPLIT %0d, difference %0d, expected %0d",
                               snapshot[CNT_RECORDS], snapshot[CNT_KEY_SPLIT],
                               longint'(snapshot[CNT_RECORDS]) - longint'(snapshot[CNT_KEY_SPLIT]), base_difference));
              end
            end
          end
        end
      join
      $display("NOTE stall probe: %0d snapshots checked, %0d with RECORDS and KEY_SPLIT apart", checked, unequal);
      if (checked < 10) begin
        fail("stall probe: fewer than 10 snapshots");
      end
      stash_ready_percent = 100;
      queue_depth = 4;
      drain();
      check_counters_quiet();
      retire(burst);
    endtask

    task automatic test_key_split_stall();
      power_on(minimum_reset_ns());
      read_config();
      // A snapshot takes a number of hclk cycles, so the burst is sized in them.
      key_split_stall_snapshots(int'(300.0 * hclk_ns / period_ns));
    endtask

    task automatic test_key_split();
      key_split_wanted       = 1;
      snapshot_timing_wanted = 1;
      power_on(minimum_reset_ns());
      read_config();
      key_split_burst(240, 0);
      key_split_burst(240, 1);
      key_split_held_headers(30);
      snapshot_timing(1);
      check_counters_quiet();
      key_split_resets();
    endtask

    // ERROR_SEEN
    task automatic expect_flag(bit set, string what);
      bit [31:0] value;
      int        status;
      reg_read(REG_STATUS, value, status);
      if (status == AHB_OKAY && value[4] != set) begin
        fail($sformatf("%s: STATUS reads %08h, ERROR_SEEN expected %0d", what, value, set));
      end
    endtask

    function automatic void expect_statuses(string what, int statuses [$], int want [$]);
      foreach (want[i]) begin
        if (statuses[i] != want[i]) begin
          fail($sformatf("%s: transfer %0d got %s, expected %s", what, i, status_text(statuses[i]),
                         status_text(want[i])));
        end
      end
    endfunction

    task automatic wait_snapshot_done();
      bit [31:0] value;
      int        status;
      int        polls = 0;
      do begin
        reg_read(REG_STATUS, value, status);
        polls++;
      end while (status == AHB_OKAY && value[2] && polls < 200);
      if (value[2]) begin
        fail("snapshot still busy after 200 polls");
      end
    endtask

    // Only bit 4 of a STATUS write is read, so the other bits must read as before.
    task automatic status_write(bit [31:0] data);
      bit [31:0] previous;
      bit [31:0] current;
      bit [31:0] want;
      int        status;
      reg_read(REG_STATUS, previous, status);
      reg_write(REG_STATUS, data, AHB_OKAY, status);
      reg_read(REG_STATUS, current, status);
      want = data[4] ? previous & ~STATUS_ERROR_SEEN : previous;
      if (current != want) begin
        fail($sformatf("STATUS reads %08h before and %08h after a write of %08h, expected %08h", previous, current, data,
                       want));
      end
    endtask

    // A READ command, and a second CMD_OP while it is busy. With behind_clear the
    // refused write follows a clearing STATUS write back to back.
    task automatic busy_command_refused(bit behind_clear);
      sender     source = senders[pick(0, senders.size() - 1)];
      bus_step_t steps [$];
      bit [31:0] values [$];
      int        statuses [$];
      bit [31:0] value;
      int        status;
      int        polls = 0;
      int        id;

      ahb_take();
      ahb_noise = 0;
      reg_write(REG_CMD_CONN, 32'(source.conn), AHB_OKAY, status);
      command_window = 1;
      reg_write(REG_CMD_OP, 32'(OP_READ), AHB_OKAY, status);
      id = ++command_serial;
      add_pending(id, OP_READ, source.conn, 0, 0);
      inflight_id = id;
      if (behind_clear) begin
        steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), write_step(REG_CMD_OP, random32())};
        ahb_steps(steps, values, statuses);
        expect_statuses("clearing write and CMD_OP while busy", statuses, '{AHB_OKAY, AHB_ERROR});
      end else begin
        reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
      end
      do begin
        reg_read(REG_CMD_STATUS, value, status);
        polls++;
      end while (value[0] && polls < 400);
      resolve_command(id);
      check_result(id, OP_READ, value[6:4]);
      inflight_id = -1;
      commands_done++;
      ahb_noise = 1;
      finish_command(0);
    endtask

    // A snapshot, and a second CONTROL write while it is busy
    task automatic busy_snapshot_refused(bit behind_clear);
      bus_step_t steps [$];
      bit [31:0] values [$];
      int        statuses [$];
      int        status;

      ahb_take();
      ahb_noise = 0;
      reg_write(REG_CONTROL, random32() | 32'h1, AHB_OKAY, status);
      if (behind_clear) begin
        steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), write_step(REG_CONTROL, random32())};
        ahb_steps(steps, values, statuses);
        expect_statuses("clearing write and CONTROL while busy", statuses, '{AHB_OKAY, AHB_ERROR});
      end else begin
        reg_write(REG_CONTROL, random32(), AHB_ERROR, status);
      end
      wait_snapshot_done();
      ahb_noise = 1;
      ahb_give();
    endtask

    // Refusals while the register side sees the core domain in reset
    task automatic refusals_in_core_reset();
      bus_step_t steps [$];
      bit [31:0] values [$];
      int        statuses [$];
      int        status;

      while (core_reset_view() != 2) begin
        @(negedge hclk);
      end
      ahb_take();
      ahb_noise = 0;
      reg_expect(REG_STATUS, 32'h1, 32'h1);
      status_write(32'hffff_ffff);

      reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
      expect_flag(1, "CMD_OP in core reset");
      status_write(32'hffff_ffef);
      status_write(random32() | STATUS_ERROR_SEEN);
      reg_write(REG_CONTROL, random32(), AHB_ERROR, status);
      expect_flag(1, "CONTROL in core reset");
      status_write(random32() | STATUS_ERROR_SEEN);

      // Set and clear at one edge
      steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), write_step(REG_CMD_OP, random32()),
                read_step(REG_STATUS)};
      ahb_steps(steps, values, statuses);
      expect_statuses("clearing write and CMD_OP in core reset", statuses, '{AHB_OKAY, AHB_ERROR, AHB_OKAY});
      if (values[2][4] != 1 || values[2][0] != 1) begin
        fail($sformatf("STATUS reads %08h after a refused CMD_OP behind a clearing write", values[2]));
      end
      steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), write_step(REG_CONTROL, random32()),
                read_step(REG_STATUS)};
      ahb_steps(steps, values, statuses);
      expect_statuses("clearing write and CONTROL in core reset", statuses, '{AHB_OKAY, AHB_ERROR, AHB_OKAY});
      if (values[2][4] != 1) begin
        fail($sformatf("STATUS reads %08h after a refused CONTROL behind a clearing write", values[2]));
      end

      // Clear right behind a refusal, and a read right behind the clear
      steps = '{write_step(REG_CONTROL, random32()), read_step(REG_STATUS),
                write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), read_step(REG_STATUS)};
      ahb_steps(steps, values, statuses);
      expect_statuses("refusal, read, clear and read", statuses, '{AHB_ERROR, AHB_OKAY, AHB_OKAY, AHB_OKAY});
      if (values[1][4] != 1 || values[3][4] != 0 || values[3][0] != 1) begin
        fail($sformatf("STATUS reads %08h after the refusal and %08h right behind the clear", values[1], values[3]));
      end

      // Left set for the reset to keep
      reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
      if (core_reset_view() != 2) begin
        fail("the core reset ended before its refusals were made");
      end
      ahb_noise = 1;
      ahb_give();
    endtask

    task automatic test_error_seen();
      bus_step_t steps [$];
      bit [31:0] values [$];
      int        statuses [$];
      int        status;

      flag_cases_wanted = 1;
      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();
      reg_expect(REG_STATUS, 0);
      status_write(32'hffff_ffff);
      status_write(32'hffff_ffef);

      line_rate_senders(4, 32, 300);
      init_all();
      start_traffic();

      // Refused while busy, and held
      busy_command_refused(0);
      expect_flag(1, "CMD_OP while busy");
      read_config();
      check_counters_busy();
      busy_snapshot_refused(0);
      commands_in_traffic(3);
      expect_flag(1, "after other accesses");
      status_write(random32() & ~STATUS_ERROR_SEEN);
      status_write(32'hffff_ffef);
      expect_flag(1, "after STATUS writes without bit 4");
      status_write(random32() | STATUS_ERROR_SEEN);
      expect_flag(0, "after a clearing write");
      busy_snapshot_refused(0);
      expect_flag(1, "CONTROL while a snapshot is busy");

      // Read right behind the clearing write
      steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), read_step(REG_STATUS)};
      ahb_steps(steps, values, statuses);
      expect_statuses("clearing write and read", statuses, '{AHB_OKAY, AHB_OKAY});
      if (values[1][4] != 0) begin
        fail($sformatf("STATUS reads %08h right behind the clearing write", values[1]));
      end

      // Set and clear at one edge, with the flag clear and then set
      busy_command_refused(1);
      expect_flag(1, "refused CMD_OP behind a clearing write");
      busy_snapshot_refused(1);
      expect_flag(1, "refused CONTROL behind a clearing write");

      // Core domain in reset
      fork
        core_reset_pulse(150.0 * hclk_ns);
        refusals_in_core_reset();
      join
      expect_flag(1, "after a long core reset");
      stop_traffic();
      restart_all();
      start_traffic();

      // Each reset alone in traffic, with the flag set and clear
      for (int step = 0; step < 4; step++) begin
        bit set = step % 2 == 0;
        if (set) begin
          busy_snapshot_refused(step / 2);
        end else begin
          status_write(32'hffff_ffff);
        end
        repeat (pick(20, 100)) @(negedge clk_core);
        if (step < 2) begin
          core_reset_pulse(minimum_reset_ns());
          expect_flag(set, "first access after a core reset");
          repeat (20) @(negedge clk_core);
          expect_flag(set, "after a core reset");
          stop_traffic();
          restart_all();
          start_traffic();
        end else begin
          ahb_reset_pulse(minimum_reset_ns());
          expect_flag(0, "first access after a register reset");
          check_cleared_registers();
          expect_flag(0, "after a register reset");
        end
      end

      stop_traffic();
      serve_all();
      drain();
      check_counters_quiet();
    endtask

    // Register traffic
    // STATUS writes with random data, reads right behind them, and refused snapshot
    // starts with a random STATUS write in front.
    task automatic register_traffic(int count);
      bus_step_t steps [$];
      bit [31:0] values [$];
      int        statuses [$];
      bit [31:0] value;
      int        status;
      repeat (count) begin
        repeat (pick(0, 40)) @(negedge hclk);
        ahb_take();
        case (pick(0, 4))
          0: reg_write(REG_STATUS, random32(), AHB_OKAY, status);
          1: reg_read(REG_STATUS, value, status);
          2: begin
            steps = '{write_step(REG_STATUS, random32()), read_step(REG_STATUS)};
            ahb_steps(steps, values, statuses);
            expect_statuses("STATUS write and read", statuses, '{AHB_OKAY, AHB_OKAY});
          end
          default: begin
            ahb_noise = 0;
            reg_write(REG_CONTROL, random32() | 32'h1, AHB_OKAY, status);
            steps = '{write_step(REG_STATUS, random32()), write_step(REG_CONTROL, random32())};
            ahb_steps(steps, values, statuses);
            expect_statuses("STATUS write and CONTROL while busy", statuses, '{AHB_OKAY, AHB_ERROR});
            ahb_noise = 1;
            wait_snapshot_done();
          end
        endcase
        ahb_give();
      end
    endtask

    // Everything at once
    task automatic test_random();
      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();
      repeat (6) begin
        sender source = add_sender(unused_conn());
        source.min_length        = 32;
        source.max_length        = 400;
        source.short_percent     = 10;
        source.malformed_percent = 2;
      end
      init_all();
      gap_percent         = 10;
      gap_longest         = 4;
      stray_first_percent = 5;
      stash_ready_percent = 85;
      pay_ready_percent   = 85;
      traffic_longest     = 900;
      refused_percent     = 30;
      flag_cases_wanted   = 1;
      start_traffic();
      fork
        for (int round = 0; round < 8; round++) begin
          commands_in_traffic(5);
          serve_all();
        end
        register_traffic(40);
      join
      check_counters_busy();
      stop_traffic();
      ooo_soak(3, 400);
      serve_all();
      drain();
      check_counters_quiet();
    endtask

    // CROSSINGS
    // hclk runs at a period that is not a whole multiple of clk_core's, so its edges meet
    // clk_core at a phase that moves from one hclk cycle to the next. Register traffic,
    // commands, snapshots and each reset then cross between the clocks at many phases.
    task automatic test_crossings();
      int commands_before = commands_done;
      int phases = 0;

      hclk_ns                = crossing_hclk_ns;
      snapshot_timing_wanted = 1;
      command_tenths         = '0;
      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
      read_config();
      reg_expect(REG_STATUS, 0);
      check_cleared_registers();
      line_rate_senders(6, 32, 300);
      init_all();

      // Snapshot edge at set phases
      snapshot_timing();
      check_counters_quiet();

      // Commands, snapshots and register traffic
      traffic_longest = 600;
      refused_percent = 30;
      start_traffic();
      fork
        begin
          commands_in_traffic(24);
          serve_all();
        end
        register_traffic(16);
        repeat (3) check_counters_busy();
      join
      first_beat_while_pending();

      // Each reset alone and both together across a command
      for (int step = 0; step < 12; step++) begin
        sender source = senders[step % senders.size()];
        int    kind = step % 3;    // 0 core, 1 register, 2 both
        int    result;
        command_then_reset(source, 2'(step % 4), 2 * step + pick(0, 1), kind != 1, kind != 0);
        if (kind != 0) begin
          check_cleared_registers();
        end
        if (kind == 1) begin
          run_command(OP_READ, source.conn, 0, 0, result);
          if (result == RESULT_NO_CONN) begin
            source.next = next_boundary(source, source.next);
            init_sender(source);
          end
          serve_all();
        end else begin
          stop_traffic();
          restart_all();
          start_traffic();
        end
        repeat (pick(40, 120)) @(negedge clk_core);
      end

      // Snapshot cut by each reset
      for (int kind = 0; kind < 2; kind++) begin
        bit  ok;
        real asked = snapshot_asked_ns;
        fork
          take_snapshot(ok);
          begin
            while (command_window || !ahb_lock) begin
              @(negedge clk_core);
            end
            #(real'(pick(2, 12)) * hclk_ns / 2.0);
            if (kind == 0) begin
              core_reset_pulse(minimum_reset_ns());
            end else begin
              ahb_reset_pulse(minimum_reset_ns());
            end
          end
        join
        if (kind == 0) begin
          // A CONTROL write refused in the reset leaves the last copy valid.
          if (!ok && snapshot_asked_ns != asked) begin
            reg_expect(REG_STATUS, 0, 32'hc);
            reg_expect(REG_COUNT0, 0);
          end
          stop_traffic();
          restart_all();
          start_traffic();
        end else begin
          check_cleared_registers();
        end
      end

      // Access right after each reset
      first_access_after_core_reset();
      stop_traffic();
      restart_all();
      start_traffic();
      access_at_register_release();
      repeat (200) @(negedge clk_core);
      check_counters_busy();
      stop_traffic();
      serve_all();
      drain();
      check_counters_quiet();

      // Phases reached
      foreach (command_tenths[i]) begin
        phases += int'(command_tenths[i]);
      end
      $display("NOTE crossings: hclk %0.3f ns, %0d commands, CMD_OP writes ended in %0d tenths of the clk_core cycle",
               hclk_ns, commands_done - commands_before, phases);
      if (phases < 4) begin
        fail("the phase of hclk against clk_core did not move");
      end
    endtask

    // MODEL SELF-TEST
    task automatic model_selftest();
      hse_ref_model    model;
      byte unsigned    stream [$];
      command_result_t outcome;

      // Header and key split over edges
      model = new;
      stream.delete();
      put_record(stream, 40, 8);
      put_record(stream, 48, 20);
      put_record(stream, 64, 32);
      put_record(stream, 40, 0);
      void'(model.command(OP_INIT, 3, 1000, 8'h21));
      feed(model, 3, 1000, stream, 0, 50);
      expect_line(model, "record at 1000", 1000, 3, 8, 0, 8, 8'h21);
      expect_entry(model, "after a header split", 3, 1050, -1, 0, 10);
      feed(model, 3, 1000, stream, 50, 90);
      expect_line(model, "record at 1040", 1040, 3, 20, FLAG_HEADER_SPLIT, 20, 8'h21);
      feed(model, 3, 1000, stream, 90, 110);
      expect_line(model, "record at 1088", 1088, 3, 32, FLAG_HEADER_SPLIT | FLAG_KEY_SPLIT, 6, 8'h21);
      expect_entry(model, "after a key split", 3, 1110, 42, 0, 0);
      expect_value("payload beats", model.beats.size(), 3);
      expect_value("offset of the third segment", model.beats[2].offset, 1090);
      expect_counts(model, "split records", '{3, 3, 0, 0, 0, 0, 0, 0, 0, 1});

      // Join with a notice
      model = new;
      stream.delete();
      repeat (8) put_record(stream, 100, 4);
      void'(model.command(OP_INIT, 5, 2000, 8'h33));
      feed(model, 5, 2000, stream, 130, 300);
      expect_value("ahead segment unparsed", model.beats[0].unparsed, 1);
      feed(model, 5, 2000, stream, 0, 130);
      expect_line(model, "record at 2000", 2000, 5, 4, 0, 4, 8'h33);
      expect_line(model, "record at 2100", 2100, 5, 4, 0, 4, 8'h33);
      expect_line(model, "notice", 2200, 5, 0, FLAG_NOTICE, 0, 8'h33);
      expect_entry(model, "after a notice", 5, 2300, -1, 1, 0);
      expect_counts(model, "notice", '{2, 2, 1, 0, 1, 0, 1, 0, 0, 0});

      // RESYNC window
      outcome = model.command(OP_RESYNC, 5, 2200, 0);
      expect_value("RESYNC behind", outcome.result, RESULT_REFUSED);
      expect_value("RESYNC behind gives X", outcome.expected, 2300);
      outcome = model.command(OP_RESYNC, 5, 2300 + (1 << 24), 0);
      expect_value("RESYNC 2^24 ahead", outcome.result, RESULT_REFUSED);
      outcome = model.command(OP_RESYNC, 5, 2300, 0);
      expect_value("RESYNC at X", outcome.result, RESULT_DONE);
      expect_entry(model, "after RESYNC at X", 5, 2300, 0, 0, 0);
      outcome = model.command(OP_RESYNC, 5, 2300 + (1 << 24) - 1, 0);
      expect_value("RESYNC at the window edge", outcome.result, RESULT_DONE);
      expect_entry(model, "after RESYNC at the window edge", 5, 2300, (1 << 24) - 1, 0, 0);
      void'(model.command(OP_INIT, 7, 32'hffff_fff0, 0));
      outcome = model.command(OP_RESYNC, 7, 32'h10, 0);
      expect_value("RESYNC across the wrap", outcome.result, RESULT_DONE);
      expect_entry(model, "after RESYNC across the wrap", 7, 32'hffff_fff0, 32, 0, 0);
      void'(model.command(OP_INIT, 7, 32'h10, 0));
      outcome = model.command(OP_RESYNC, 7, 32'hffff_fff0, 0);
      expect_value("RESYNC behind across the wrap", outcome.result, RESULT_REFUSED);
      outcome = model.command(OP_RESYNC, 9, 0, 0);
      expect_value("RESYNC of an unknown connection", outcome.result, RESULT_NO_CONN);
      outcome = model.command(OP_READ, 9, 0, 0);
      expect_value("READ of an unknown connection", outcome.result, RESULT_NO_CONN);
      expect_value("READ of an unknown connection, valid", outcome.entry_valid, 0);

      // Covered join
      model = new;
      stream.delete();
      put_record(stream, 1000, 0);
      put_record(stream, 1000, 0);
      void'(model.command(OP_INIT, 6, 3000, 8'h44));
      feed(model, 6, 3000, stream, 0, 100);
      feed(model, 6, 3000, stream, 300, 500);
      feed(model, 6, 3000, stream, 100, 300);
      expect_entry(model, "after a covered join", 6, 3500, 500, 0, 0);
      feed(model, 6, 3000, stream, 500, 1100);
      expect_line(model, "record at 3000", 3000, 6, 0, 0, 0, 8'h44);
      expect_line(model, "record at 4000", 4000, 6, 0, 0, 0, 8'h44);
      feed(model, 6, 3000, stream, 1000, 1100);
      feed(model, 6, 3000, stream, 1050, 1150);
      expect_entry(model, "after an overlap", 6, 4150, -1, 1, 0);
      expect_counts(model, "covered join", '{6, 2, 1, 1, 1, 0, 0, 0, 0, 0});

      // Malformed kinds
      model = new;
      for (int kind = 0; kind < 4; kind++) begin
        bit [31:0] lengths [4] = '{32'h0100_0010, 100, 20, 10};
        int        keys [4] = '{4, 40, 8, 0};
        stream.delete();
        put_record(stream, 64, 0);
        stream[0] = lengths[kind][31:24];
        stream[1] = lengths[kind][23:16];
        stream[2] = lengths[kind][15:8];
        stream[3] = lengths[kind][7:0];
        stream[4] = 8'(keys[kind]);
        void'(model.command(OP_INIT, 8'(10 + kind), 0, 8'h55));
        if (kind == 3) begin
          feed(model, 8'(10 + kind), 0, stream, 0, 5);
          feed(model, 8'(10 + kind), 0, stream, 5, 64);
        end else begin
          feed(model, 8'(10 + kind), 0, stream, 0, 64);
        end
        if (model.lines.size() != 0) begin
          line_t line = model.lines[0];
          expect_value($sformatf("malformed %0d flags", kind), line.data[432 +: 8],
                       kind == 3 ? FLAG_MALFORMED | FLAG_HEADER_SPLIT : FLAG_MALFORMED);
          expect_value($sformatf("malformed %0d key length", kind), line.data[424 +: 8], keys[kind]);
          expect_value($sformatf("malformed %0d key bytes present", kind), line.data[440 +: 8], 0);
          expect_value($sformatf("malformed %0d key", kind), line.data[255:0] != 0, 0);
          expect_value($sformatf("malformed %0d header byte 0", kind), line.data[263:256], stream[0]);
          void'(model.lines.pop_front());
        end else begin
          fail($sformatf("self-test: malformed record %0d made no line", kind));
        end
        expect_entry(model, $sformatf("after malformed %0d", kind), 8'(10 + kind), 64, -1, 1, 0);
      end
      expect_counts(model, "malformed", '{5, 4, 0, 0, 4, 4, 0, 0, 0, 0});

      // Stray beat and three-part header
      model = new;
      stream.delete();
      put_record(stream, 40, 10);
      put_record(stream, 40, 10);
      put_record(stream, 40, 10);
      begin
        ingress_beat_t stray = '{default: 0};
        model.take_beat(stray, selftest_tag++);
        expect_value("stray beat payload", model.beats.size(), 0);
      end
      void'(model.command(OP_INIT, 8, 5000, 8'h66));
      feed(model, 8, 5000, stream, 0, 5);
      expect_entry(model, "after one part", 8, 5005, -1, 0, 5);
      outcome = model.command(OP_READ, 8, 0, 0);
      expect_value("held byte 3", outcome.entry[167:160], 40);
      feed(model, 8, 5000, stream, 5, 10);
      expect_entry(model, "after two parts", 8, 5010, -1, 0, 10);
      feed(model, 8, 5000, stream, 10, 60);
      expect_line(model, "three-part header", 5000, 8, 10, FLAG_HEADER_SPLIT, 10, 8'h66);
      expect_line(model, "record at 5040", 5040, 8, 10, FLAG_KEY_SPLIT, 4, 8'h66);
      expect_counts(model, "three parts", '{3, 2, 0, 0, 0, 0, 0, 1, 0, 1});

      // Second range
      model = new;
      stream.delete();
      repeat (7) put_record(stream, 100, 4);
      void'(model.command(OP_INIT, 14, 0, 0));
      feed(model, 14, 0, stream, 200, 300);
      feed(model, 14, 0, stream, 500, 600);
      expect_entry(model, "after a second range", 14, 600, -1, 1, 0);
      expect_counts(model, "second range", '{2, 0, 2, 0, 1, 0, 0, 0, 0, 0});

      // Error flag
      begin
        hse_error_flag flag = new;
        flag.hclk_edge(1, 0, 0);
        expect_value("flag set by a refusal", flag.seen, 1);
        flag.hclk_edge(0, 1, 32'hffff_ffef);
        expect_value("flag kept by a write without bit 4", flag.seen, 1);
        flag.hclk_edge(1, 1, 32'h10);
        expect_value("refusal and clear at one edge", flag.seen, 1);
        flag.hclk_edge(0, 1, 32'h10);
        expect_value("flag cleared", flag.seen, 0);
        flag.hclk_edge(1, 0, 0);
        flag.register_reset();
        expect_value("flag after the register reset", flag.seen, 0);
      end

      $display("SUMMARY model self-test: %0d errors", errors);
    endtask

    // DISPATCH
    // Several tests can share a run (+test=random,key_split). Each later one starts from
    // its own power-on with the bench settings back at their defaults.
    task automatic run_test();
      string names [$];
      int    from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) begin
          bench_defaults();
        end
        run_one(names[i], i + 1 < names.size());
      end
    endtask

    task automatic bench_defaults();
      senders.delete();
      gap_percent         = 0;
      gap_longest         = 1;
      key_cut_percent     = 0;
      stray_first_percent = 0;
      stash_ready_percent = 100;
      pay_ready_percent   = 100;
      traffic_longest     = 1500;
      queue_depth         = 4;
      rate_check          = 0;
      ahb_noise           = 1;
      refused_percent     = 0;
      drop_start          = -1;
      drop_stop           = -1;
      hclk_ns             = run_hclk_ns;
    endtask

    task automatic run_one(string name, bit followed);
      case (name)
        "selftest":     model_selftest();
        "workload":     test_workload();
        "records32":    test_records32();
        "mixed":        test_mixed();
        "gaps":         test_gaps();
        "backpressure": test_backpressure();
        "sameconn":     test_sameconn();
        "ooo":          test_ooo();
        "regs":         test_regs();
        "reset_core":   test_reset_core();
        "reset_ahb":    test_reset_ahb();
        "reset_both":   test_reset_both();
        "random":       test_random();
        "key_split":    test_key_split();
        "key_split_stall": test_key_split_stall();
        "error_seen":   test_error_seen();
        "crossings":    test_crossings();
        "power_up":     test_power_up(followed);
        "reset_mid_transfer": test_reset_mid_transfer();
        default:        fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  procedures run = new;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);
    hclk_ns          = 2.0 * period_ns;
    scan_ns          = 10.0 * period_ns;
    crossing_hclk_ns = 2.2 * period_ns;
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("scan_ns=%f", scan_ns));
    void'($value$plusargs("crossing_hclk_ns=%f", crossing_hclk_ns));
    run_hclk_ns  = hclk_ns;
    core_period_ps = picoseconds(period_ns);
    core_low_ps    = core_period_ps / 2;
    // First hclk edges apart from clk_core edges
    hclk_phase_ns = period_ns * (real'(pick(1, 4)) * 0.1 + 0.03 + real'(pick(0, 1)) * 0.5);
    foreach (last_conn_tag[i]) begin
      last_conn_tag[i]   = -1;
      queued_for_conn[i] = 0;
    end
    fresh_candidates();
    watchdog_us = test_name == "reset_core" ? 150.0 : 80.0;

    // Both resets fall at time zero, after the design has settled, rather than start
    // low. Without that edge the simulator never applies the synchronizers'
    // asynchronous clear, and from a random start state the core's internal reset can
    // be seen inactive at the first clock edge.
    rst_core_n <= 0;
    hresetn    <= 0;

    // Receivers ready from time zero for a run that starts with the power-up test
    if (test_name == "power_up" || (test_name.len() > 9 && test_name.substr(0, 8) == "power_up,")) begin
      stash_tready = 1;
      pay_tready   = 1;
    end
    clocks_on = 1;
    run.run_test();
    finish_run();
  end

endmodule
