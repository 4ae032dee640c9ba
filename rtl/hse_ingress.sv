// Ingress skid register and segment framing of stage S0.
module hse_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         test_enable,

  // INGRESS PORT
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic         ing_tfirst,
  input  logic [7:0]   ing_conn,
  input  logic [31:0]  ing_seq,
  input  logic [15:0]  ing_len,

  // CONTROL
  input  logic         take_s1,
  input  logic         cmd_block,

  // S0 HEAD
  output logic         s0_valid,
  output logic         s0_first,
  output logic         s0_read,
  output logic         s0_last,
  output logic [7:0]   s0_conn,
  output logic [31:0]  s0_seq,
  output logic [31:0]  s0_end,
  output logic [7:0]   s0_remaining,
  output logic [63:0]  s0_keep,
  output logic [511:0] s0_data,

  // COUNTERS
  output logic         count_segment,
  output logic         count_discard
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic         first;
    logic [7:0]   conn;
    logic [31:0]  seq;
    logic [15:0]  len;
  } ingress_beat_t;

  // SKID REGISTER
  logic          ready;
  logic          push;
  logic          pop;
  logic [1:0]    count;
  logic [1:0]    count_next;
  logic          write_slot;
  logic          read_slot;
  ingress_beat_t slot_0;
  ingress_beat_t slot_1;
  logic          slot_0_clk;
  logic          slot_1_clk;

  assign push = ing_tvalid && ing_tready;

  hse_clock_gate u_gate_slot_0 (
    .clk         (clk),
    .enable      (push && !write_slot),
    .test_enable (test_enable),
    .gated_clk   (slot_0_clk)
  );

  hse_clock_gate u_gate_slot_1 (
    .clk         (clk),
    .enable      (push && write_slot),
    .test_enable (test_enable),
    .gated_clk   (slot_1_clk)
  );

  always_ff @(posedge slot_0_clk) begin
    slot_0 <= '{ing_tdata, ing_tkeep, ing_tlast, ing_tfirst, ing_conn, ing_seq, ing_len};
  end

  always_ff @(posedge slot_1_clk) begin
    slot_1 <= '{ing_tdata, ing_tkeep, ing_tlast, ing_tfirst, ing_conn, ing_seq, ing_len};
  end

  // HEAD OF S0
  ingress_beat_t head;
  logic          head_valid;
  logic          head_discard;
  logic          in_segment;     // the last beat to leave S0 did not end its segment
  logic [9:0]    beat_index;
  logic [16:0]   remaining;

  assign head          = read_slot ? slot_1 : slot_0;
  assign head_valid    = count != 2'd0;
  assign head_discard  = head_valid && !in_segment && !head.first;
  assign s0_valid      = head_valid && !head_discard;
  assign s0_first      = !in_segment;
  assign s0_read       = s0_valid && !in_segment && !cmd_block;
  assign s0_last       = head.last;
  assign s0_conn       = head.conn;
  assign s0_keep       = head.keep;
  assign s0_data       = head.data;
  assign s0_seq        = head.seq + {16'd0, beat_index, 6'd0};
  assign s0_end        = head.seq + {16'd0, head.len};
  assign remaining     = {1'b0, head.len} - {1'b0, beat_index, 6'd0};
  assign s0_remaining  = (remaining > 17'd255) ? 8'd255 : remaining[7:0];
  assign count_segment = take_s1 && !in_segment;
  assign count_discard = head_discard;

  assign pop        = take_s1 || head_discard;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      in_segment     <= 1'b0;
      beat_index <= 10'd0;
    end else begin
      count      <= count_next;
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ pop;
      if (take_s1) begin
        in_segment     <= !head.last;
        beat_index <= head.last ? 10'd0 : beat_index + 10'd1;
      end
    end
  end

  // PORT FRAMING
  // A pending command closes the port once the last beat taken ends a
  // segment. That beat is seen in its register, so the port can take one
  // more beat, which then waits in S0 as the first beat of its segment.
  logic pushed;
  logic pushed_first;
  logic pushed_last;
  logic port_in_segment;
  logic port_in_segment_now;

  always_ff @(posedge clk) begin
    if (push) begin
      pushed_first <= ing_tfirst;
      pushed_last  <= ing_tlast;
    end
  end

  assign port_in_segment_now = !pushed ? port_in_segment
                         : port_in_segment ? !pushed_last
                         : (pushed_first && !pushed_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed      <= 1'b0;
      port_in_segment <= 1'b0;
      ready       <= 1'b0;
    end else begin
      pushed      <= push;
      port_in_segment <= port_in_segment_now;
      ready       <= (count_next < 2'd2) && !(cmd_block && !port_in_segment_now);
    end
  end

  // No beat is taken at the edge where a core reset begins.
  assign ing_tready = ready && rst_async_n;

endmodule
