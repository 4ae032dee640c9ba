// Header and key of one record lane, cut from the two-beat window.
module hse_extract (
  input  logic            clk,
  input  logic            test_enable,
  input  logic            load_s3,
  input  logic            load_s4,
  input  logic [1023:0]   window,
  input  logic [6:0]      bytes_to_end,
  input  logic [7:0]      conn,
  input  hse_pkg::lane_t  lane,
  output hse_pkg::line_t  line,
  output logic            key_split        // flag KEY_SPLIT of the line that S3 loads next
);

  import hse_pkg::*;

  // The 1-byte shift needs 7 bytes beyond the header and key.
  localparam int COARSE_BYTES = HDR_BYTES + KEY_BYTES + 7;
  localparam int FINE_BYTES   = HDR_BYTES + KEY_BYTES;

  // S3: 8-BYTE SHIFT, KEY LENGTH AND MASK
  // K is read straight from the window here, so the mask is ready before the 1-byte shift.

  logic [7:0]  key_start;
  logic [7:0]  room_left;
  logic [5:0]  room;
  logic [7:0]  key_len;
  logic [5:0]  present;
  logic [31:0] key_mask;

  assign key_start = 8'(lane.offset) + 8'(HDR_BYTES);
  assign room_left = 8'(bytes_to_end) - key_start;
  assign key_len   = window[{7'(lane.offset) + 7'd4, 3'b0} +: 8];
  assign key_split = !lane.malformed && key_len > 8'(room);

  always_comb begin
    if (8'(bytes_to_end) < key_start) begin
      room = '0;
    end else if (room_left > 8'(KEY_BYTES)) begin
      room = 6'(KEY_BYTES);
    end else begin
      room = room_left[5:0];
    end
  end

  always_comb begin
    if (lane.malformed) begin
      present = '0;
    end else if (key_len < 8'(room)) begin
      present = key_len[5:0];
    end else begin
      present = room;
    end
  end

  always_comb begin
    for (int i = 0; i < KEY_BYTES; i++) begin
      key_mask[i] = 6'(i) < present;
    end
  end

  logic                      s3_clk;
  logic [8*COARSE_BYTES-1:0] s3_bytes;
  logic [2:0]                s3_fine;
  logic [31:0]               s3_key_mask;
  logic [7:0]                s3_key_len;
  logic [5:0]                s3_present;
  logic                      s3_key_split;
  logic [31:0]               s3_seq;
  logic                      s3_malformed;
  logic [7:0]                s3_conn;

  hse_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (load_s3),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_bytes     <= window[{1'b0, lane.offset[5:3], 6'b0} +: 8*COARSE_BYTES];
    s3_fine      <= lane.offset[2:0];
    s3_key_mask  <= key_mask;
    s3_key_len   <= key_len;
    s3_present   <= present;
    s3_key_split <= key_split;
    s3_seq       <= lane.seq;
    s3_malformed <= lane.malformed;
    s3_conn      <= conn;
  end

  // S4: 1-BYTE SHIFT

  logic [8*FINE_BYTES-1:0] fine_bytes;
  logic [255:0]            key;

  assign fine_bytes = s3_bytes[{3'b0, s3_fine, 3'b0} +: 8*FINE_BYTES];

  always_comb begin
    for (int i = 0; i < KEY_BYTES; i++) begin
      key[8*i +: 8] = s3_key_mask[i] ? fine_bytes[8*(HDR_BYTES+i) +: 8] : 8'h00;
    end
  end

  logic         s4_clk;
  logic [255:0] s4_key;
  logic [127:0] s4_header;
  logic [31:0]  s4_seq;
  logic [7:0]   s4_conn;
  logic [7:0]   s4_key_len;
  logic [5:0]   s4_present;
  logic         s4_key_split;
  logic         s4_malformed;

  hse_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (load_s4),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_key       <= key;
    s4_header    <= fine_bytes[127:0];
    s4_seq       <= s3_seq;
    s4_conn      <= s3_conn;
    s4_key_len   <= s3_key_len;
    s4_present   <= s3_present;
    s4_key_split <= s3_key_split;
    s4_malformed <= s3_malformed;
  end

  // LINE
  always_comb begin
    line                          = '0;
    line.key                      = s4_key;
    line.header                   = s4_header;
    line.seq                      = s4_seq;
    line.conn                     = s4_conn;
    line.key_len                  = s4_key_len;
    line.key_present              = 8'(s4_present);
    line.flags[FLAG_KEY_SPLIT]    = s4_key_split;
    line.flags[FLAG_MALFORMED]    = s4_malformed;
  end

endmodule
