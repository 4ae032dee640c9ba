// Front half of the engine: ingress, connection table, window and tracker (stages S0 to S2).
module hse_front
  import hse_pkg::*;
#(
  parameter int RECORD_LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_async_n,
  input  logic                     test_enable,

  // INGRESS
  input  logic                     ing_tvalid,
  output logic                     ing_tready,
  input  logic [511:0]             ing_tdata,
  input  logic [63:0]              ing_tkeep,
  input  logic                     ing_tlast,
  input  logic                     ing_tfirst,
  input  logic [7:0]               ing_conn,
  input  logic [31:0]              ing_seq,
  input  logic [15:0]              ing_len,

  // TO THE BACK HALF
  input  logic                     pipe_en,
  output logic                     parse_valid,
  output beat_t                    parse_beat,
  output lane_t                    parse_lane [RECORD_LANES],
  output split_t                   parse_split,
  output notice_t                  parse_notice,
  output logic [TRACKER_COUNTERS-1:0][1:0] count_inc,
  output logic                     parse_loaded,

  // COMMANDS
  input  logic                     cmd_valid,
  input  cmd_op_t                  cmd_op,
  input  logic [7:0]               cmd_conn,
  input  logic [31:0]              cmd_seq,
  input  logic [7:0]               cmd_target,
  output logic                     cmd_done,
  output cmd_result_t              cmd_result,
  output logic [31:0]              cmd_expected,
  output entry_t                   cmd_entry,
  output logic                     cmd_entry_valid
);

  // S0
  logic         take_s1;
  logic         cmd_block;
  logic         s0_valid;
  logic         s0_first;
  logic         s0_read;
  logic         s0_last;
  logic [7:0]   s0_conn;
  logic [31:0]  s0_seq;
  logic [31:0]  s0_end;
  logic [7:0]   s0_remaining;
  logic [63:0]  s0_keep;
  logic [511:0] s0_data;
  logic         count_segment;
  logic         count_discard;

  hse_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_async_n   (rst_async_n),
    .test_enable   (test_enable),
    .ing_tvalid    (ing_tvalid),
    .ing_tready    (ing_tready),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_tfirst    (ing_tfirst),
    .ing_conn      (ing_conn),
    .ing_seq       (ing_seq),
    .ing_len       (ing_len),
    .take_s1       (take_s1),
    .cmd_block     (cmd_block),
    .s0_valid      (s0_valid),
    .s0_first      (s0_first),
    .s0_read       (s0_read),
    .s0_last       (s0_last),
    .s0_conn       (s0_conn),
    .s0_seq        (s0_seq),
    .s0_end        (s0_end),
    .s0_remaining  (s0_remaining),
    .s0_keep       (s0_keep),
    .s0_data       (s0_data),
    .count_segment (count_segment),
    .count_discard (count_discard)
  );

  // S1
  logic              move_s2;
  logic              s1_valid;
  logic              s1_first;
  logic              s1_last;
  logic [7:0]        s1_conn;
  logic              s2_valid;
  logic              s2_first;
  logic              s2_last;
  logic [7:0]        s2_conn;
  logic [31:0]       s2_seq;
  logic [31:0]       s2_end;
  logic [6:0]        s2_bytes_to_end;
  logic [6:0]        s2_span;
  logic [63:0]       s2_keep;
  logic [1023:0]     s2_window;
  logic [63:0][5:0]  s2_next_offset;
  logic [63:0]       s2_next_in_beat;
  logic [63:0]       s2_header_whole;
  logic [63:0]       s2_malformed;
  logic [63:0][23:0] s2_rest;
  logic [119:0]      s2_tail;
  logic [2:0][23:0]  s2_split_start;
  logic [2:0]        s2_split_near;

  hse_window u_window (
    .clk             (clk),
    .test_enable     (test_enable),
    .take_s1         (take_s1),
    .move_s2         (move_s2),
    .s0_first        (s0_first),
    .s0_last         (s0_last),
    .s0_conn         (s0_conn),
    .s0_seq          (s0_seq),
    .s0_end          (s0_end),
    .s0_remaining    (s0_remaining),
    .s0_keep         (s0_keep),
    .s0_data         (s0_data),
    .s1_first        (s1_first),
    .s1_last         (s1_last),
    .s1_conn         (s1_conn),
    .s2_first        (s2_first),
    .s2_last         (s2_last),
    .s2_conn         (s2_conn),
    .s2_seq          (s2_seq),
    .s2_end          (s2_end),
    .s2_bytes_to_end (s2_bytes_to_end),
    .s2_span         (s2_span),
    .s2_keep         (s2_keep),
    .s2_window       (s2_window),
    .s2_next_offset  (s2_next_offset),
    .s2_next_in_beat (s2_next_in_beat),
    .s2_header_whole (s2_header_whole),
    .s2_malformed    (s2_malformed),
    .s2_rest         (s2_rest),
    .s2_tail         (s2_tail),
    .s2_split_start  (s2_split_start),
    .s2_split_near   (s2_split_near)
  );

  // CONNECTION TABLE
  logic       cmd_read;
  logic       write_load;
  logic [7:0] write_conn;
  entry_t     write_entry;
  logic       write_busy;
  entry_t     s2_entry;
  logic       s2_bypass;
  entry_t     read_entry;

  hse_conn_table u_conn_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .s0_read     (s0_read),
    .s0_conn     (s0_conn),
    .take_s1     (take_s1),
    .cmd_read    (cmd_read),
    .cmd_conn    (cmd_conn),
    .s1_valid    (s1_valid),
    .s1_first    (s1_first),
    .s1_conn     (s1_conn),
    .s2_valid    (s2_valid),
    .s2_conn     (s2_conn),
    .move_s2     (move_s2),
    .write_load  (write_load),
    .write_conn  (write_conn),
    .write_entry (write_entry),
    .write_busy  (write_busy),
    .s2_entry    (s2_entry),
    .s2_bypass   (s2_bypass),
    .read_entry  (read_entry)
  );

  // S2
  hse_tracker #(
    .RECORD_LANES (RECORD_LANES)
  ) u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .pipe_en         (pipe_en),
    .s0_valid        (s0_valid),
    .s0_first        (s0_first),
    .s1_last         (s1_last),
    .s1_conn         (s1_conn),
    .s1_valid        (s1_valid),
    .s2_valid        (s2_valid),
    .take_s1         (take_s1),
    .move_s2         (move_s2),
    .s2_first        (s2_first),
    .s2_last         (s2_last),
    .s2_conn         (s2_conn),
    .s2_seq          (s2_seq),
    .s2_end          (s2_end),
    .s2_bytes_to_end (s2_bytes_to_end),
    .s2_span         (s2_span),
    .s2_keep         (s2_keep),
    .s2_window       (s2_window),
    .s2_next_offset  (s2_next_offset),
    .s2_next_in_beat (s2_next_in_beat),
    .s2_header_whole (s2_header_whole),
    .s2_malformed    (s2_malformed),
    .s2_rest         (s2_rest),
    .s2_tail         (s2_tail),
    .s2_split_start  (s2_split_start),
    .s2_split_near   (s2_split_near),
    .s2_entry        (s2_entry),
    .s2_bypass       (s2_bypass),
    .read_entry      (read_entry),
    .write_busy      (write_busy),
    .cmd_read        (cmd_read),
    .write_load      (write_load),
    .write_conn      (write_conn),
    .write_entry     (write_entry),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_conn        (cmd_conn),
    .cmd_seq         (cmd_seq),
    .cmd_target      (cmd_target),
    .cmd_block       (cmd_block),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .cmd_expected    (cmd_expected),
    .cmd_entry       (cmd_entry),
    .cmd_entry_valid (cmd_entry_valid),
    .parse_valid     (parse_valid),
    .parse_beat      (parse_beat),
    .parse_lane      (parse_lane),
    .parse_split     (parse_split),
    .parse_notice    (parse_notice),
    .count_segment   (count_segment),
    .count_discard   (count_discard),
    .count_inc       (count_inc),
    .parse_loaded    (parse_loaded)
  );

endmodule
