// A notice line never shares an S2 output pass with a split or lane line.
module notice_alone
  import hse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 pipe_en,

  // TRACKER INPUTS, ALL FREE
  input  logic                 s0_valid,
  input  logic                 s0_first,
  input  logic                 s1_last,
  input  logic [7:0]           s1_conn,
  input  logic                 s2_first,
  input  logic                 s2_last,
  input  logic [7:0]           s2_conn,
  input  logic [31:0]          s2_seq,
  input  logic [31:0]          s2_end,
  input  logic [6:0]           s2_bytes_to_end,
  input  logic [6:0]           s2_span,
  input  logic [63:0]          s2_keep,
  input  logic [1023:0]        s2_window,
  input  logic [63:0][5:0]     s2_next_offset,
  input  logic [63:0]          s2_next_in_beat,
  input  logic [63:0]          s2_header_whole,
  input  logic [63:0]          s2_malformed,
  input  logic [63:0][23:0]    s2_rest,
  input  logic [119:0]         s2_tail,
  input  logic [2:0][23:0]     s2_split_start,
  input  logic [2:0]           s2_split_near,
  input  entry_t               s2_entry,
  input  logic                 s2_bypass,
  input  entry_t               read_entry,
  input  logic                 write_busy,
  input  logic                 cmd_valid,
  input  cmd_op_t              cmd_op,
  input  logic [7:0]           cmd_conn,
  input  logic [31:0]          cmd_seq,
  input  logic [7:0]           cmd_target,
  input  logic                 count_segment,
  input  logic                 count_discard
);

  logic                             s1_valid;
  logic                             s2_valid;
  logic                             take_s1;
  logic                             move_s2;
  logic                             cmd_read;
  logic                             write_load;
  logic [7:0]                       write_conn;
  entry_t                           write_entry;
  logic                             cmd_block;
  logic                             cmd_done;
  cmd_result_t                      cmd_result;
  logic [31:0]                      cmd_expected;
  entry_t                           cmd_entry;
  logic                             cmd_entry_valid;
  logic                             parse_valid;
  beat_t                            parse_beat;
  lane_t                            parse_lane [2];
  split_t                           parse_split;
  notice_t                          parse_notice;
  logic [TRACKER_COUNTERS-1:0][1:0] count_inc;
  logic                             parse_loaded;

  hse_tracker #(.RECORD_LANES(2)) u_tracker (.*);

  // RESET FIRST
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // SLOTS OF ONE PASS
  always @(*) begin
    if (started) begin
      assert (!(parse_notice.valid && (parse_split.valid || parse_lane[0].valid || parse_lane[1].valid)));
    end
  end

endmodule
