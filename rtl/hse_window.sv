// Beat window and the record end at every byte offset (stage S1).
module hse_window (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 take_s1,
  input  logic                 move_s2,

  // S0 HEAD
  input  logic                 s0_first,
  input  logic                 s0_last,
  input  logic [7:0]           s0_conn,
  input  logic [31:0]          s0_seq,
  input  logic [31:0]          s0_end,
  input  logic [7:0]           s0_remaining,  // bytes from beat byte 0 to the segment end, at most 255
  input  logic [63:0]          s0_keep,
  input  logic [511:0]         s0_data,

  // S1 BEAT
  output logic                 s1_first,
  output logic                 s1_last,
  output logic [7:0]           s1_conn,

  // S2 REGISTER
  output logic                 s2_first,
  output logic                 s2_last,
  output logic [7:0]           s2_conn,
  output logic [31:0]          s2_seq,
  output logic [31:0]          s2_end,
  output logic [6:0]           s2_bytes_to_end,
  output logic [6:0]           s2_span,
  output logic [63:0]          s2_keep,
  output logic [1023:0]        s2_window,
  output logic [63:0][5:0]     s2_next_offset,
  output logic [63:0]          s2_next_in_beat,
  output logic [63:0]          s2_header_whole,
  output logic [63:0]          s2_malformed,
  output logic [63:0][23:0]    s2_rest,
  output logic [119:0]         s2_tail,
  output logic [2:0][23:0]     s2_split_start,
  output logic [2:0]           s2_split_near
);

  // S1 REGISTER
  logic         s1_clk;
  logic [31:0]  s1_seq;
  logic [31:0]  s1_end;
  logic [7:0]   s1_remaining;
  logic [63:0]  s1_keep;
  logic [511:0] s1_data;

  hse_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (take_s1),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_first     <= s0_first;
    s1_last      <= s0_last;
    s1_conn      <= s0_conn;
    s1_seq       <= s0_seq;
    s1_end       <= s0_end;
    s1_remaining <= s0_remaining;
    s1_keep      <= s0_keep;
    s1_data      <= s0_data;
  end

  // WINDOW
  // The S0 head is the next beat of the segment whenever S1 may move on,
  // and the mask clears it after a last beat.
  logic [1023:0] window;
  logic [6:0]    bytes_to_end;
  logic [6:0]    span;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      window[8*i +: 8] = (8'(i) < s1_remaining) ? (i < 64 ? s1_data[8*i +: 8] : s0_data[8*(i - 64) +: 8]) : 8'd0;
    end
  end

  assign bytes_to_end = s1_remaining[7] ? 7'd127 : s1_remaining[6:0];
  assign span         = s1_last ? s1_remaining[6:0] : 7'd64;

  // RECORD ENDS
  logic [63:0][5:0]  next_offset;
  logic [63:0]       next_in_beat;
  logic [63:0]       header_whole;
  logic [63:0]       malformed;
  logic [63:0][23:0] rest;

  always_comb begin
    for (int o = 0; o < 64; o++) begin
      logic [31:0] length;
      logic [7:0]  key_length;
      logic [6:0]  end_low;

      length     = {window[8*o +: 8], window[8*(o + 1) +: 8], window[8*(o + 2) +: 8], window[8*(o + 3) +: 8]};
      key_length = window[8*(o + 4) +: 8];
      end_low    = 7'(o) + {1'b0, length[5:0]};

      next_offset[o]  = end_low[5:0];
      next_in_beat[o] = (length[31:6] == 26'd0) && (end_low < span);
      header_whole[o] = (8'(o) + 8'd16) <= s1_remaining;
      malformed[o]    = (length[31:24] != 8'd0) || (key_length > 8'd32)
                        || (length[23:0] < (24'd16 + {16'd0, key_length}));
      rest[o]         = length[23:0] + 24'(o) - {17'd0, span};
    end
  end

  // SEGMENT TAIL
  // The last 15 bytes before the segment end, right-aligned, as a split
  // header is held. Only ends within 79 bytes can leave a header open.
  logic [1143:0] tail_source;
  logic [6:0]    tail_base;
  logic [119:0]  tail;

  assign tail_source = {window, 120'd0};
  assign tail_base   = (s1_remaining > 8'd79) ? 7'd79 : s1_remaining[6:0];
  assign tail        = tail_source[8*tail_base +: 120];

  // HELD LENGTH COMPLETION
  // For one to three held header bytes, entry s-1 holds the new beat's part
  // of the record length less s, so the tracker adds only the held part.
  logic [2:0][23:0] split_start;
  logic [2:0]       split_near;

  assign split_start[0] = {window[7:0], window[15:8], window[23:16]} - 24'd1;
  assign split_start[1] = {8'd0, window[7:0], window[15:8]} - 24'd2;
  assign split_start[2] = {16'd0, window[7:0]} - 24'd3;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      split_near[s] = split_start[s][23:6] == 18'd0;
    end
  end

  // S2 REGISTER
  logic s2_clk;

  hse_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (move_s2),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_first        <= s1_first;
    s2_last         <= s1_last;
    s2_conn         <= s1_conn;
    s2_seq          <= s1_seq;
    s2_end          <= s1_end;
    s2_bytes_to_end <= bytes_to_end;
    s2_span         <= span;
    s2_keep         <= s1_keep;
    s2_window       <= window;
    s2_next_offset  <= next_offset;
    s2_next_in_beat <= next_in_beat;
    s2_header_whole <= header_whole;
    s2_malformed    <= malformed;
    s2_rest         <= rest;
    s2_tail         <= tail;
    s2_split_start  <= split_start;
    s2_split_near   <= split_near;
  end

endmodule
