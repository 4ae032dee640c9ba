// Line of a record whose header was held across a segment edge, and the notice line.
module hse_extract_split (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              load_split_s3,
  input  logic              load_split_s4,
  input  logic              load_notice_s3,
  input  logic              load_notice_s4,
  input  logic [383:0]      head,            // beat bytes 0 to 47
  input  logic [6:0]        bytes_to_end,
  input  logic [7:0]        conn,
  input  hse_pkg::split_t   split,
  input  hse_pkg::notice_t  notice,
  output hse_pkg::line_t    split_line,
  output hse_pkg::line_t    notice_line,
  output logic              split_key_split  // flag KEY_SPLIT of the line that S3 loads next
);

  import hse_pkg::*;

  // S3: HEADER AND KEY ASSEMBLY

  logic [127:0] held;
  logic [127:0] header;
  logic [4:0]   key_start;
  logic [255:0] key_bytes;
  logic [7:0]   room_left;
  logic [5:0]   room;

  // Bytes of the entry past the held count are not trusted.
  always_comb begin
    held = '0;
    for (int i = 0; i < SPLIT_BYTES; i++) begin
      if (4'(i) < split.count) held[8*i +: 8] = split.bytes[8*i +: 8];
    end
  end

  assign header    = held | (head[127:0] << {split.count, 3'b0});
  assign key_start = 5'(HDR_BYTES) - {1'b0, split.count};
  assign key_bytes = 256'(head >> {key_start, 3'b0});
  assign room_left = 8'(bytes_to_end) - 8'(key_start);

  // KEY_SPLIT is decided at S4 from S3's copies of these, and is given here a
  // stage early for the counter.
  assign split_key_split = !split.malformed && header[39:32] > 8'(room);

  always_comb begin
    if (8'(bytes_to_end) < 8'(key_start)) begin
      room = '0;
    end else if (room_left > 8'(KEY_BYTES)) begin
      room = 6'(KEY_BYTES);
    end else begin
      room = room_left[5:0];
    end
  end

  logic         split_s3_clk;
  logic [127:0] s3_header;
  logic [255:0] s3_key;
  logic [5:0]   s3_room;
  logic [31:0]  s3_seq;
  logic         s3_malformed;
  logic [7:0]   s3_conn;

  hse_clock_gate u_gate_split_s3 (
    .clk         (clk),
    .enable      (load_split_s3),
    .test_enable (test_enable),
    .gated_clk   (split_s3_clk)
  );

  always_ff @(posedge split_s3_clk) begin
    s3_header    <= header;
    s3_key       <= key_bytes;
    s3_room      <= room;
    s3_seq       <= split.seq;
    s3_malformed <= split.malformed;
    s3_conn      <= conn;
  end

  // S4: KEY MASK

  logic [7:0]   key_len;
  logic [5:0]   present;
  logic [255:0] key;
  logic         key_split;

  assign key_len = s3_header[39:32];

  always_comb begin
    if (s3_malformed) begin
      present = '0;
    end else if (key_len < 8'(s3_room)) begin
      present = key_len[5:0];
    end else begin
      present = s3_room;
    end
  end

  assign key_split = !s3_malformed && key_len > 8'(s3_room);

  always_comb begin
    for (int i = 0; i < KEY_BYTES; i++) begin
      key[8*i +: 8] = (6'(i) < present) ? s3_key[8*i +: 8] : 8'h00;
    end
  end

  logic         split_s4_clk;
  logic [255:0] s4_key;
  logic [127:0] s4_header;
  logic [31:0]  s4_seq;
  logic [7:0]   s4_conn;
  logic [5:0]   s4_present;
  logic         s4_key_split;
  logic         s4_malformed;

  hse_clock_gate u_gate_split_s4 (
    .clk         (clk),
    .enable      (load_split_s4),
    .test_enable (test_enable),
    .gated_clk   (split_s4_clk)
  );

  always_ff @(posedge split_s4_clk) begin
    s4_key       <= key;
    s4_header    <= s3_header;
    s4_seq       <= s3_seq;
    s4_conn      <= s3_conn;
    s4_present   <= present;
    s4_key_split <= key_split;
    s4_malformed <= s3_malformed;
  end

  always_comb begin
    split_line                          = '0;
    split_line.key                      = s4_key;
    split_line.header                   = s4_header;
    split_line.seq                      = s4_seq;
    split_line.conn                     = s4_conn;
    split_line.key_len                  = s4_header[39:32];
    split_line.key_present              = 8'(s4_present);
    split_line.flags[FLAG_KEY_SPLIT]    = s4_key_split;
    split_line.flags[FLAG_MALFORMED]    = s4_malformed;
    split_line.flags[FLAG_HEADER_SPLIT] = 1'b1;
  end

  // NOTICE

  logic        notice_s3_clk;
  logic        notice_s4_clk;
  logic [31:0] notice_s3_seq;
  logic [7:0]  notice_s3_conn;
  logic [31:0] notice_s4_seq;
  logic [7:0]  notice_s4_conn;

  hse_clock_gate u_gate_notice_s3 (
    .clk         (clk),
    .enable      (load_notice_s3),
    .test_enable (test_enable),
    .gated_clk   (notice_s3_clk)
  );

  hse_clock_gate u_gate_notice_s4 (
    .clk         (clk),
    .enable      (load_notice_s4),
    .test_enable (test_enable),
    .gated_clk   (notice_s4_clk)
  );

  always_ff @(posedge notice_s3_clk) begin
    notice_s3_seq  <= notice.seq;
    notice_s3_conn <= conn;
  end

  always_ff @(posedge notice_s4_clk) begin
    notice_s4_seq  <= notice_s3_seq;
    notice_s4_conn <= notice_s3_conn;
  end

  always_comb begin
    notice_line                    = '0;
    notice_line.seq                = notice_s4_seq;
    notice_line.conn               = notice_s4_conn;
    notice_line.flags[FLAG_NOTICE] = 1'b1;
  end

endmodule
