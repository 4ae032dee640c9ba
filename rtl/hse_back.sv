// Back half of the pipeline, from the tracker's S2 register to the stash and payload ports.
module hse_back #(
  parameter int RECORD_LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // S2 REGISTER OF THE FRONT HALF
  input  logic              parse_valid,
  input  hse_pkg::beat_t    parse_beat,
  input  hse_pkg::lane_t    parse_lane [RECORD_LANES],
  input  hse_pkg::split_t   parse_split,
  input  hse_pkg::notice_t  parse_notice,
  input  logic              parse_loaded,
  output logic              pipe_en,
  output logic [1:0]        key_split_count,  // KEY_SPLIT lines of the pass that S2 took at the last edge

  // STASH
  output logic              stash_tvalid,
  input  logic              stash_tready,
  output logic [1023:0]     stash_tdata,
  output logic [127:0]      stash_tkeep,
  output logic [15:0]       stash_tuser,

  // PAYLOAD
  output logic              pay_tvalid,
  input  logic              pay_tready,
  output logic [511:0]      pay_tdata,
  output logic [63:0]       pay_tkeep,
  output logic              pay_tlast,
  output logic [7:0]        pay_conn,
  output logic [31:0]       pay_offset,
  output logic              pay_unparsed
);

  // Latency: S3, S4, the line buffer (S5) and the stash slice (S6) are four registers, so a
  // line is on the stash port from the fourth edge after its pass leaves S2 and is taken at
  // the fifth. That gives 8 cycles from the beat that holds header byte 0, against 11.

  localparam int SLOTS       = RECORD_LANES + 2;
  localparam int SLOT_SPLIT  = 0;
  localparam int SLOT_NOTICE = RECORD_LANES + 1;

  logic [SLOTS-1:0] parse_slots;
  logic [SLOTS-1:0] load_s3;
  logic [SLOTS-1:0] load_s4;
  hse_pkg::line_t   slot_line [SLOTS];
  logic [SLOTS-1:0] slot_key_split;

  assign parse_slots[SLOT_SPLIT]  = parse_split.valid;
  assign parse_slots[SLOT_NOTICE] = parse_notice.valid;

  // S3, S4: EXTRACTION
  for (genvar i = 0; i < RECORD_LANES; i++) begin : g_lane
    assign parse_slots[1 + i] = parse_lane[i].valid;

    hse_extract u_extract (
      .clk          (clk),
      .test_enable  (test_enable),
      .load_s3      (load_s3[1 + i]),
      .load_s4      (load_s4[1 + i]),
      .window       (parse_beat.window),
      .bytes_to_end (parse_beat.bytes_to_end),
      .conn         (parse_beat.conn),
      .lane         (parse_lane[i]),
      .line         (slot_line[1 + i]),
      .key_split    (slot_key_split[1 + i])
    );
  end

  hse_extract_split u_extract_split (
    .clk             (clk),
    .test_enable     (test_enable),
    .load_split_s3   (load_s3[SLOT_SPLIT]),
    .load_split_s4   (load_s4[SLOT_SPLIT]),
    .load_notice_s3  (load_s3[SLOT_NOTICE]),
    .load_notice_s4  (load_s4[SLOT_NOTICE]),
    .head            (parse_beat.window[383:0]),
    .bytes_to_end    (parse_beat.bytes_to_end),
    .conn            (parse_beat.conn),
    .split           (parse_split),
    .notice          (parse_notice),
    .split_line      (slot_line[SLOT_SPLIT]),
    .notice_line     (slot_line[SLOT_NOTICE]),
    .split_key_split (slot_key_split[SLOT_SPLIT])
  );

  // KEY_SPLIT LINES
  // Counted as the pass enters S3's inputs, one edge behind the tracker's own
  // counts, which their output register delays by the same edge.
  assign slot_key_split[SLOT_NOTICE] = 1'b0;

  always_comb begin
    key_split_count = '0;
    if (parse_loaded) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        key_split_count = key_split_count + 2'(parse_slots[slot] && slot_key_split[slot]);
      end
    end
  end

  // S3: PAYLOAD
  logic [1:0] pay_count;
  logic [3:0] pay_beats_in;
  logic [3:0] pay_beats_out;

  hse_payload u_payload (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .pipe_en      (pipe_en),
    .parse_valid  (parse_valid),
    .parse_beat   (parse_beat),
    .beat_count   (pay_count),
    .beats_in     (pay_beats_in),
    .beats_out    (pay_beats_out),
    .pay_tvalid   (pay_tvalid),
    .pay_tready   (pay_tready),
    .pay_tdata    (pay_tdata),
    .pay_tkeep    (pay_tkeep),
    .pay_tlast    (pay_tlast),
    .pay_conn     (pay_conn),
    .pay_offset   (pay_offset),
    .pay_unparsed (pay_unparsed)
  );

  // S5: LINE BUFFER AND PIPELINE ENABLE
  logic         slice_free;
  logic         beat_valid;
  logic         beat_two;
  logic [511:0] beat_line0;
  logic [511:0] beat_line1;
  logic [7:0]   beat_target0;
  logic [7:0]   beat_target1;

  hse_stash_build #(
    .RECORD_LANES (RECORD_LANES)
  ) u_stash_build (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .parse_valid      (parse_valid),
    .parse_first_pass (parse_beat.first_pass),
    .parse_target     (parse_beat.target),
    .parse_slots      (parse_slots),
    .slot_line        (slot_line),
    .pay_count        (pay_count),
    .pay_beats_in     (pay_beats_in),
    .pay_beats_out    (pay_beats_out),
    .slice_free       (slice_free),
    .beat_valid       (beat_valid),
    .beat_two         (beat_two),
    .beat_line0       (beat_line0),
    .beat_line1       (beat_line1),
    .beat_target0     (beat_target0),
    .beat_target1     (beat_target1),
    .pipe_en          (pipe_en),
    .load_s3          (load_s3),
    .load_s4          (load_s4)
  );

  // S6: STASH SLICE
  hse_stash_out u_stash_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .beat_valid   (beat_valid),
    .beat_two     (beat_two),
    .beat_line0   (beat_line0),
    .beat_line1   (beat_line1),
    .beat_target0 (beat_target0),
    .beat_target1 (beat_target1),
    .slice_free   (slice_free),
    .stash_tvalid (stash_tvalid),
    .stash_tready (stash_tready),
    .stash_tdata  (stash_tdata),
    .stash_tkeep  (stash_tkeep),
    .stash_tuser  (stash_tuser)
  );

endmodule
