// Sequence tracking, record boundary walk and commands of stage S2.
module hse_tracker
  import hse_pkg::*;
#(
  parameter int RECORD_LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     pipe_en,

  // PIPELINE CONTROL
  input  logic                     s0_valid,
  input  logic                     s0_first,
  input  logic                     s1_last,
  input  logic [7:0]               s1_conn,
  output logic                     s1_valid,
  output logic                     s2_valid,
  output logic                     take_s1,
  output logic                     move_s2,

  // S2 BEAT
  input  logic                     s2_first,
  input  logic                     s2_last,
  input  logic [7:0]               s2_conn,
  input  logic [31:0]              s2_seq,
  input  logic [31:0]              s2_end,
  input  logic [6:0]               s2_bytes_to_end,
  input  logic [6:0]               s2_span,
  input  logic [63:0]              s2_keep,
  input  logic [1023:0]            s2_window,
  input  logic [63:0][5:0]         s2_next_offset,
  input  logic [63:0]              s2_next_in_beat,
  input  logic [63:0]              s2_header_whole,
  input  logic [63:0]              s2_malformed,
  input  logic [63:0][23:0]        s2_rest,
  input  logic [119:0]             s2_tail,
  input  logic [2:0][23:0]         s2_split_start,
  input  logic [2:0]               s2_split_near,

  // CONNECTION TABLE
  input  entry_t                   s2_entry,
  input  logic                     s2_bypass,
  input  entry_t                   read_entry,
  input  logic                     write_busy,
  output logic                     cmd_read,
  output logic                     write_load,
  output logic [7:0]               write_conn,
  output entry_t                   write_entry,

  // COMMANDS
  input  logic                     cmd_valid,
  input  cmd_op_t                  cmd_op,
  input  logic [7:0]               cmd_conn,
  input  logic [31:0]              cmd_seq,
  input  logic [7:0]               cmd_target,
  output logic                     cmd_block,
  output logic                     cmd_done,
  output cmd_result_t              cmd_result,
  output logic [31:0]              cmd_expected,
  output entry_t                   cmd_entry,
  output logic                     cmd_entry_valid,

  // S2 OUTPUT REGISTER
  output logic                     parse_valid,
  output beat_t                    parse_beat,
  output lane_t                    parse_lane [RECORD_LANES],
  output split_t                   parse_split,
  output notice_t                  parse_notice,

  // COUNTERS
  input  logic                     count_segment,
  input  logic                     count_discard,
  output logic [TRACKER_COUNTERS-1:0][1:0] count_inc,
  output logic                     parse_loaded
);

  function automatic logic ahead(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] distance;
    distance = a - b;
    return (distance != 32'd0) && !distance[31];
  endfunction

  // Held header bytes sit right-aligned in the table (last held byte in
  // bits 119:112), so that a segment end can store them without a shift by
  // the record offset. Lines and READ get them left-aligned.
  function automatic logic [119:0] left_align(input logic [119:0] tail, input logic [3:0] count);
    logic [119:0] aligned;
    for (int i = 0; i < 15; i++) begin
      if (i < int'(count)) begin
        aligned[8*i +: 8] = tail[8*(15 - int'(count) + i) +: 8];
      end else begin
        aligned[8*i +: 8] = 8'd0;
      end
    end
    return aligned;
  endfunction

  // LOOP REGISTERS
  entry_t update_entry;
  logic   update_order;                 // segment in order
  logic   update_walk;                  // later passes of the segment may find records
  logic   update_unparsed;
  logic   repeat_pass;                  // this pass repeats the beat of the last pass
  logic   join_pass;                    // this pass joins the out-of-order range
  logic   conn_known;

  // STATE SOURCE
  // The table read stands in only for the first beat of a segment whose
  // connection was not in S1 when the read was issued.
  entry_t state;
  logic   decide;

  assign decide = s2_first && !repeat_pass;
  assign state  = (!s2_first || repeat_pass || s2_bypass) ? update_entry : s2_entry;

  // SEQUENCE CASE
  logic in_order;
  logic start_ahead;
  logic end_ahead;
  logic tracking;
  logic case_order;
  logic case_ahead;
  logic case_duplicate;
  logic case_overlap;

  assign in_order       = s2_seq == state.expected;
  assign start_ahead    = ahead(s2_seq, state.expected);
  assign end_ahead      = ahead(s2_end, state.expected);
  assign tracking       = conn_known && !state.resync;
  assign case_order     = tracking && in_order;
  assign case_ahead     = tracking && !in_order && start_ahead;
  assign case_duplicate = tracking && !in_order && !start_ahead && !end_ahead;
  assign case_overlap   = tracking && !in_order && !start_ahead && end_ahead;

  // OUT-OF-ORDER RANGE
  logic        range_touch;
  logic        range_reached;
  logic        range_covered;
  logic [31:0] range_start_next;
  logic [31:0] range_end_next;
  logic [31:0] furthest_end;
  logic [31:0] furthest;
  logic [31:0] resync_end;                 // the range's bytes have passed, so resync starts past them

  assign range_touch      = !ahead(s2_seq, state.range_end) && !ahead(state.range_start, s2_end);
  assign range_start_next = (state.range_valid && ahead(s2_seq, state.range_start)) ? state.range_start : s2_seq;
  assign range_end_next   = (state.range_valid && !ahead(s2_end, state.range_end)) ? state.range_end : s2_end;
  assign furthest_end     = end_ahead ? s2_end : state.expected;
  assign furthest         = ahead(state.range_end, furthest_end) ? state.range_end : furthest_end;
  assign range_reached    = state.range_valid && !ahead(state.range_start, s2_end);
  assign range_covered    = !ahead(state.range_end, s2_end);
  assign resync_end       = (state.range_valid && ahead(state.range_end, s2_end)) ? state.range_end : s2_end;

  // HELD HEADER
  logic [3:0]   held;
  logic         has_held;
  logic         held_whole;
  logic [4:0][7:0] split_header;
  logic [31:0]  split_length;
  logic         split_bad;
  logic         split_line;
  logic [119:0] split_merged;
  logic [7:0]   tail_13;
  logic [7:0]   tail_14;

  assign held       = state.split_count;
  assign has_held   = held != 4'd0;
  assign held_whole = ({4'd0, held} + {1'b0, s2_bytes_to_end}) >= 8'd16;
  assign tail_13    = state.split_bytes[104 +: 8];
  assign tail_14    = state.split_bytes[112 +: 8];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      if (j < int'(held)) begin
        split_header[j] = state.split_bytes[8*(15 - int'(held) + j) +: 8];
      end else begin
        split_header[j] = s2_window[8*(j - int'(held)) +: 8];
      end
    end
  end

  assign split_length = {split_header[0], split_header[1], split_header[2], split_header[3]};
  assign split_bad    = (split_length[31:24] != 8'd0) || (split_header[4] > 8'd32)
                        || (split_length[23:0] < (24'd16 + {16'd0, split_header[4]}));
  assign split_line   = decide && case_order && has_held && held_whole;
  assign split_merged = (s2_bytes_to_end[6:4] != 3'd0) ? s2_tail
                        : ((state.split_bytes >> (8 * s2_bytes_to_end[3:0])) | s2_tail);

  // FIRST RECORD START
  // A held header of four bytes or more has given its length already, and
  // bytes left then holds that length less the held count. With one to three
  // held, the length is finished from the held bytes of the entry and the
  // first bytes of the new beat, which the window has already reduced by the
  // held count. Only a byte test of the held part stays in the loop.
  logic        small_held;
  logic [5:0]  small_offset;
  logic        small_near;
  logic [23:0] small_full;
  logic [5:0]  start_offset;
  logic        start_near;
  logic [23:0] start_full;
  logic        start_in;
  logic        walk_on;

  always_comb begin
    unique case (held[1:0])
      2'd2: begin
        small_offset = s2_split_start[1][5:0];
        small_near   = s2_split_near[1] && (tail_14 == 8'd0);
        small_full   = {tail_14, 16'd0} + s2_split_start[1];
      end
      2'd3: begin
        small_offset = s2_split_start[2][5:0];
        small_near   = s2_split_near[2] && (tail_13 == 8'd0) && (tail_14 == 8'd0);
        small_full   = {tail_13, tail_14, 8'd0} + s2_split_start[2];
      end
      default: begin
        small_offset = s2_split_start[0][5:0];
        small_near   = s2_split_near[0];
        small_full   = s2_split_start[0];
      end
    endcase
  end

  assign small_held   = decide && has_held && (held[3:2] == 2'd0);
  assign start_offset = small_held ? small_offset : state.bytes_left[5:0];
  assign start_near   = small_held ? small_near : (state.bytes_left[23:6] == 18'd0);
  assign start_full   = small_held ? small_full : state.bytes_left;
  assign start_in     = start_near && ({1'b0, start_offset} < s2_span);
  assign walk_on      = decide ? (case_order && (!has_held || (held_whole && !split_bad))) : update_walk;

  // BOUNDARY WALK
  logic [5:0]  offset_0;
  logic        start_0;
  logic        lane_0;
  logic        cut_0;
  logic        start_1;
  logic [5:0]  offset_1;
  logic        lane_1;
  logic        more;
  logic        walk_bad;
  logic        cut;
  logic [3:0]  cut_offset;
  logic [23:0] left_none;
  logic [23:0] left_next;

  assign offset_0  = start_offset;
  assign start_0   = walk_on && start_in;
  assign lane_0    = start_0 && s2_header_whole[offset_0];
  assign cut_0     = start_0 && !s2_header_whole[offset_0];
  assign start_1   = lane_0 && !s2_malformed[offset_0] && s2_next_in_beat[offset_0];
  assign offset_1  = s2_next_offset[offset_0];
  assign left_none = start_full - {17'd0, s2_span};

  if (RECORD_LANES == 2) begin : g_two_lanes
    logic cut_1;

    assign lane_1     = start_1 && s2_header_whole[offset_1];
    assign cut_1      = start_1 && !s2_header_whole[offset_1];
    assign more       = lane_1 && !s2_malformed[offset_1] && s2_next_in_beat[offset_1];
    assign walk_bad   = (lane_0 && s2_malformed[offset_0]) || (lane_1 && s2_malformed[offset_1]);
    assign cut        = cut_0 || cut_1;
    assign cut_offset = cut_1 ? offset_1[3:0] : offset_0[3:0];
    assign left_next  = more    ? {18'd0, s2_next_offset[offset_1]}
                      : start_1 ? s2_rest[offset_1]
                      : start_0 ? s2_rest[offset_0]
                      : left_none;
  end else begin : g_one_lane
    assign lane_1     = 1'b0;
    assign more       = start_1;
    assign walk_bad   = lane_0 && s2_malformed[offset_0];
    assign cut        = cut_0;
    assign cut_offset = offset_0[3:0];
    assign left_next  = start_1 ? {18'd0, offset_1}
                      : start_0 ? s2_rest[offset_0]
                      : left_none;
  end

  // PASS OUTCOME
  // A join that stops short of the range end is done in a pass of its own,
  // which keeps the compare and subtract of bytes left out of the walk.
  logic        parse_pass;
  logic        record_bad;
  logic        join_needed;
  logic        repass;
  logic        leave;
  logic        final_write;
  logic [31:0] join_gap;
  logic        join_keep;
  logic        notice;

  assign parse_pass  = decide ? case_order : (update_order && !join_pass);
  assign record_bad  = walk_bad || (split_line && split_bad);
  assign join_needed = s2_last && !more && parse_pass && !state.resync && !record_bad
                       && range_reached && !range_covered;
  assign repass      = s2_valid && (more || join_needed);
  assign leave       = s2_valid && pipe_en;
  assign final_write = leave && s2_last && !more && !join_needed;
  assign join_gap    = state.range_end - s2_end;
  assign join_keep   = !has_held && (join_gap[31:24] == 8'd0) && (state.bytes_left >= join_gap[23:0]);
  assign notice      = join_pass && !join_keep;

  // NEXT STATE
  entry_t next_entry;

  always_comb begin
    next_entry = state;

    if (decide && case_overlap) begin
      next_entry.resync      = 1'b1;
      next_entry.expected    = resync_end;
      next_entry.range_valid = 1'b0;
      next_entry.split_count = 4'd0;
    end

    if (decide && conn_known && state.resync) begin
      if (end_ahead) begin
        next_entry.expected = s2_end;
      end
      next_entry.range_valid = 1'b0;
    end

    if (decide && case_ahead) begin
      if (state.range_valid && !range_touch) begin
        next_entry.resync      = 1'b1;
        next_entry.expected    = furthest;
        next_entry.range_valid = 1'b0;
        next_entry.split_count = 4'd0;
      end else begin
        next_entry.range_start = range_start_next;
        next_entry.range_end   = range_end_next;
        next_entry.range_valid = 1'b1;
      end
    end

    if (parse_pass) begin
      if (decide) begin
        next_entry.expected = s2_end;
      end
      next_entry.bytes_left = left_next;
      if (decide && has_held) begin
        if (held_whole) begin
          next_entry.split_count = 4'd0;
        end else begin
          next_entry.split_count = held + s2_bytes_to_end[3:0];
          next_entry.split_bytes = split_merged;
        end
      end
      if (cut) begin
        next_entry.split_count = s2_bytes_to_end[3:0] - cut_offset;
        next_entry.split_bytes = s2_tail;
      end
      if (record_bad) begin
        next_entry.resync      = 1'b1;
        next_entry.expected    = resync_end;
        next_entry.range_valid = 1'b0;
        next_entry.split_count = 4'd0;
      end
      if (s2_last && !more && range_reached && range_covered) begin
        next_entry.range_valid = 1'b0;
      end
    end

    if (join_pass) begin
      next_entry.expected    = state.range_end;
      next_entry.range_valid = 1'b0;
      if (join_keep) begin
        next_entry.bytes_left = state.bytes_left - join_gap[23:0];
      end else begin
        next_entry.resync      = 1'b1;
        next_entry.split_count = 4'd0;
      end
    end
  end

  // PIPELINE CONTROL
  logic advance;
  logic s0_go;
  logic s1_moves;

  assign advance  = pipe_en && !repass;
  assign s0_go    = s0_valid && !(s0_first && cmd_block);
  assign s1_moves = s1_valid && (s1_last || s0_valid);
  assign take_s1  = advance && s0_go && (!s1_valid || s1_moves);
  assign move_s2  = advance && s1_moves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      repeat_pass <= 1'b0;
      join_pass   <= 1'b0;
    end else if (pipe_en) begin
      s1_valid    <= take_s1 || (s1_valid && !move_s2);
      s2_valid    <= repass || move_s2;
      repeat_pass <= repass;
      join_pass   <= s2_valid && join_needed;
    end
  end

  // CONNECTION VALID BITS
  logic [255:0] conn_valid;
  logic         apply;
  logic         apply_init;
  logic         apply_disable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conn_valid <= '0;
    end else if (apply_init) begin
      conn_valid[cmd_conn] <= 1'b1;
    end else if (apply_disable) begin
      conn_valid[cmd_conn] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_s2) begin
      conn_known <= conn_valid[s1_conn];
    end
  end

  // UPDATE REGISTER
  logic update_clk;

  hse_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (leave),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_entry    <= next_entry;
    update_order    <= decide ? case_order : update_order;
    update_walk     <= parse_pass && walk_on && !record_bad && !cut && !join_needed;
    update_unparsed <= decide ? !case_order : update_unparsed;
  end

  // COMMANDS
  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_WAIT,
    CMD_APPLY,
    CMD_CLOSE
  } cmd_state_t;

  cmd_state_t  cmd_state;
  logic        drained;
  logic        read_known;
  logic [31:0] resync_gap;
  logic        resync_fits;
  logic        apply_write;
  entry_t      init_entry;
  entry_t      resync_entry;
  entry_t      read_view;
  cmd_result_t apply_result;

  assign drained    = !s1_valid && !s2_valid && !write_busy;
  assign cmd_block  = (cmd_state == CMD_WAIT) || (cmd_state == CMD_APPLY);
  assign cmd_read   = (cmd_state == CMD_WAIT) && cmd_valid && drained;
  assign apply      = (cmd_state == CMD_APPLY) && cmd_valid;
  assign read_known = conn_valid[cmd_conn];
  assign resync_gap = cmd_seq - read_entry.expected;
  assign resync_fits = resync_gap[31:24] == 8'd0;

  assign apply_init    = apply && (cmd_op == CMD_INIT);
  assign apply_disable = apply && (cmd_op == CMD_DISABLE);
  assign apply_write   = apply_init || (apply && (cmd_op == CMD_RESYNC) && read_known && resync_fits);

  always_comb begin
    init_entry          = '0;
    init_entry.expected = cmd_seq;
    init_entry.target   = cmd_target;

    resync_entry             = read_entry;
    resync_entry.bytes_left  = resync_gap[23:0];
    resync_entry.resync      = 1'b0;
    resync_entry.range_valid = 1'b0;
    resync_entry.split_count = 4'd0;
    resync_entry.spare       = 2'd0;

    unique case (cmd_op)
      CMD_RESYNC: apply_result = !read_known ? RESULT_NO_CONN : resync_fits ? RESULT_DONE : RESULT_REFUSED;
      CMD_READ:   apply_result = read_known ? RESULT_DONE : RESULT_NO_CONN;
      default:    apply_result = RESULT_DONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_state <= CMD_IDLE;
      cmd_done  <= 1'b0;
    end else begin
      cmd_done <= apply;
      unique case (cmd_state)
        CMD_IDLE:  cmd_state <= cmd_valid ? CMD_WAIT : CMD_IDLE;
        CMD_WAIT:  cmd_state <= !cmd_valid ? CMD_IDLE : drained ? CMD_APPLY : CMD_WAIT;
        CMD_APPLY: cmd_state <= cmd_valid ? CMD_CLOSE : CMD_IDLE;
        default:   cmd_state <= cmd_valid ? CMD_CLOSE : CMD_IDLE;
      endcase
    end
  end

  always_comb begin
    read_view             = read_entry;
    read_view.spare       = 2'd0;
    read_view.split_bytes = left_align(read_entry.split_bytes, read_entry.split_count);
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      cmd_result      <= apply_result;
      cmd_expected    <= apply_init ? cmd_seq : read_entry.expected;
      cmd_entry       <= read_view;
      cmd_entry_valid <= read_known;
    end
  end

  // TABLE WRITE
  assign write_load  = final_write || apply_write;
  assign write_conn  = apply_write ? cmd_conn : s2_conn;
  assign write_entry = apply_init ? init_entry : apply_write ? resync_entry : next_entry;

  // S2 OUTPUT REGISTER
  logic                           output_clk;
  logic                           split_valid;
  logic                           notice_valid;
  logic [RECORD_LANES-1:0]        lane_valid;
  logic [3:0]                     split_count;
  logic [119:0]                   split_bytes;
  logic [31:0]                    split_seq;
  logic                           split_malformed;
  logic [31:0]                    notice_seq;
  logic [RECORD_LANES-1:0][5:0]   lane_offset_q;
  logic [RECORD_LANES-1:0][31:0]  lane_seq_q;
  logic [RECORD_LANES-1:0]        lane_malformed_q;
  logic [1:0][5:0]                lane_offset;
  logic [1:0]                     lane_found;

  assign lane_offset = {offset_1, offset_0};
  assign lane_found  = {lane_1, lane_0};

  hse_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid  <= 1'b0;
      split_valid  <= 1'b0;
      notice_valid <= 1'b0;
      lane_valid   <= '0;
    end else if (pipe_en) begin
      parse_valid  <= s2_valid;
      split_valid  <= s2_valid && split_line;
      notice_valid <= s2_valid && notice;
      for (int lane = 0; lane < RECORD_LANES; lane++) begin
        lane_valid[lane] <= s2_valid && lane_found[lane];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    parse_beat.first_pass   <= !repeat_pass;
    parse_beat.last         <= s2_last;
    parse_beat.unparsed     <= decide ? !case_order : update_unparsed;
    parse_beat.conn         <= s2_conn;
    parse_beat.target       <= state.target;
    parse_beat.seq          <= s2_seq;
    parse_beat.keep         <= s2_keep;
    parse_beat.bytes_to_end <= s2_bytes_to_end;
    parse_beat.window       <= s2_window;

    split_count     <= held;
    split_bytes     <= left_align(state.split_bytes, held);
    split_seq       <= s2_seq - {28'd0, held};
    split_malformed <= split_bad;

    notice_seq <= has_held ? (s2_end - {28'd0, held}) : (s2_end + {8'd0, state.bytes_left});

    for (int lane = 0; lane < RECORD_LANES; lane++) begin
      lane_offset_q[lane]    <= lane_offset[lane];
      lane_seq_q[lane]       <= s2_seq + {26'd0, lane_offset[lane]};
      lane_malformed_q[lane] <= s2_malformed[lane_offset[lane]];
    end
  end

  assign parse_split  = '{split_valid, split_count, split_bytes, split_seq, split_malformed};
  assign parse_notice = '{notice_valid, notice_seq};

  for (genvar lane = 0; lane < RECORD_LANES; lane++) begin : g_lane
    assign parse_lane[lane] = '{lane_valid[lane], lane_offset_q[lane], lane_seq_q[lane], lane_malformed_q[lane]};
  end

  // COUNTERS
  logic [TRACKER_COUNTERS-1:0][1:0] count_now;

  always_comb begin
    count_now = '0;
    if (leave) begin
      count_now[CNT_RECORDS]    = {1'b0, lane_0} + {1'b0, lane_1} + {1'b0, split_line};
      count_now[CNT_AHEAD]      = {1'b0, decide && case_ahead};
      count_now[CNT_DUPLICATES] = {1'b0, decide && case_duplicate};
      count_now[CNT_RESYNCS]    = {1'b0, (decide && (case_overlap || (case_ahead && state.range_valid && !range_touch)))
                                         || (parse_pass && record_bad) || notice};
      count_now[CNT_MALFORMED]  = {1'b0, parse_pass && record_bad};
      count_now[CNT_NOTICES]    = {1'b0, notice};
      count_now[CNT_NO_CONN]    = {1'b0, decide && !conn_known};
    end
    count_now[CNT_SEGMENTS]  = {1'b0, count_segment};
    count_now[CNT_DISCARDED] = {1'b0, count_discard};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_inc <= '0;
    end else begin
      count_inc <= count_now;
    end
  end

  // The S2 output register took a pass at the last edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_loaded <= 1'b0;
    end else begin
      parse_loaded <= leave;
    end
  end

endmodule
