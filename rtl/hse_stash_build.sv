// Line assembly, the line buffer ahead of the stash slice, and the pipeline enable.
module hse_stash_build #(
  parameter int RECORD_LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // S2 PASS
  input  logic                     parse_valid,
  input  logic                     parse_first_pass,
  input  logic [7:0]               parse_target,
  input  logic [RECORD_LANES+1:0]  parse_slots,       // split, lanes, notice

  // S4 LINES, SAME SLOT ORDER
  input  hse_pkg::line_t           slot_line [RECORD_LANES+2],

  // PAYLOAD QUEUE
  input  logic [1:0]               pay_count,
  input  logic [3:0]               pay_beats_in,
  input  logic [3:0]               pay_beats_out,

  // STASH SLICE
  input  logic                     slice_free,
  output logic                     beat_valid,
  output logic                     beat_two,
  output logic [511:0]             beat_line0,
  output logic [511:0]             beat_line1,
  output logic [7:0]               beat_target0,
  output logic [7:0]               beat_target1,

  // STAGE ENABLES
  output logic                     pipe_en,
  output logic [RECORD_LANES+1:0]  load_s3,
  output logic [RECORD_LANES+1:0]  load_s4
);

  import hse_pkg::*;

  localparam int SLOTS     = RECORD_LANES + 2;
  localparam int PAY_DEPTH = 3;

  // Buffer depth, five lines with two lanes. pipe_en is decided a cycle ahead, so when it
  // is high the buffer must still take the pass now in S4 and the one in S3, while at most
  // two lines leave a cycle. With records of 32 bytes and longer, any run of k passes
  // carries at most 2k + 1 lines (one extra for a held header at a segment start), so the
  // buffer holds at most three lines after a write and 3 - 2 + 2 + 2 = 5 never drops
  // pipe_en. Lines are counted exactly, so a denser run only stalls and is never lost.
  localparam int DEPTH = 2 * RECORD_LANES + 1;

  // Pointers are one-hot, so moving one is a small rotate rather than an add and a wrap.
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input logic [2:0] step);
    rotate = pointer;
    for (int n = 0; n < SLOTS; n++) begin
      if (3'(n) < step) rotate = {rotate[DEPTH-2:0], rotate[DEPTH-1]};
    end
  endfunction

  function automatic logic [2:0] count_slots(input logic [SLOTS-1:0] slots);
    count_slots = '0;
    for (int k = 0; k < SLOTS; k++) begin
      count_slots = count_slots + 3'(slots[k]);
    end
  endfunction

  // S3 AND S4 PASS STATE
  // The payload tag is the count of payload beats that must have left before the lines of
  // the pass may enter the stash slice.
  logic             pass_clk;
  logic [SLOTS-1:0] s3_slots;
  logic [SLOTS-1:0] s4_slots;
  logic [7:0]       s3_target;
  logic [7:0]       s4_target;
  logic [3:0]       s3_tag;
  logic [3:0]       s4_tag;

  hse_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      s3_slots <= '0;
      s4_slots <= '0;
    end else begin
      s3_slots <= parse_valid ? parse_slots : '0;
      s4_slots <= s3_slots;
    end
  end

  always_ff @(posedge pass_clk) begin
    s3_target <= parse_target;
    s3_tag    <= pay_beats_in + 4'(parse_first_pass);
    s4_target <= s3_target;
    s4_tag    <= s3_tag;
  end

  assign load_s3 = {SLOTS{pipe_en && parse_valid}} & parse_slots;
  assign load_s4 = {SLOTS{pipe_en}} & s3_slots;

  // LINE ASSEMBLY
  // Slot k goes to the entry after the valid slots ahead of it, which keeps stream order.
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [2:0]       count;
  logic [2:0]       lines_s3;
  logic [2:0]       lines_s4;
  logic [DEPTH-1:0] slot_entry [SLOTS];
  logic [SLOTS-1:0] entry_hit [DEPTH];
  logic [DEPTH-1:0] entry_load;
  line_t            entry_next [DEPTH];

  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_entry[k] = rotate(write_ptr, ahead);
      ahead         = ahead + 3'(s4_slots[k]);
    end
  end

  assign lines_s3 = count_slots(s3_slots);
  assign lines_s4 = count_slots(s4_slots);

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      entry_next[j] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        entry_hit[j][k] = s4_slots[k] && slot_entry[k][j];
        if (entry_hit[j][k]) entry_next[j] = entry_next[j] | slot_line[k];
      end
      entry_load[j] = pipe_en && (|entry_hit[j]);
    end
  end

  // LINE BUFFER
  line_t      entry_line [DEPTH];
  logic [7:0] entry_target [DEPTH];
  logic [3:0] entry_tag [DEPTH];
  logic       entry_paid [DEPTH];
  logic       entry_ready [DEPTH];

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic entry_clk;

    hse_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load[j]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    line_t      stored_line;
    logic [7:0] stored_target;
    logic [3:0] stored_tag;

    always_ff @(posedge entry_clk) begin
      stored_line   <= entry_next[j];
      stored_target <= s4_target;
      stored_tag    <= s4_tag;
    end

    assign entry_line[j]   = stored_line;
    assign entry_target[j] = stored_target;
    assign entry_tag[j]    = stored_tag;

    // The tag is compared in a 4-bit window, so the result is kept once true to avoid
    // aliasing when many payload beats without lines pass a waiting line.
    logic [3:0] tag_distance;

    assign tag_distance   = pay_beats_out - entry_tag[j];
    assign entry_ready[j] = entry_paid[j] || tag_distance < 4'd8;

    always_ff @(posedge clk) begin
      entry_paid[j] <= entry_load[j] ? 1'b0 : entry_ready[j];
    end
  end

  // READ TWO LINES A BEAT
  logic [DEPTH-1:0] read_next;
  logic             head_ready;
  logic             next_ready;
  line_t            head_line;
  line_t            next_line;
  logic [7:0]       head_target;
  logic [7:0]       next_target;
  logic             first_ready;
  logic             second_ready;
  logic [2:0]       lines_out;

  assign read_next = rotate(read_ptr, 3'd1);

  always_comb begin
    head_ready  = 1'b0;
    next_ready  = 1'b0;
    head_line   = '0;
    next_line   = '0;
    head_target = '0;
    next_target = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (read_ptr[j]) begin
        head_ready  = entry_ready[j];
        head_line   = entry_line[j];
        head_target = entry_target[j];
      end
      if (read_next[j]) begin
        next_ready  = entry_ready[j];
        next_line   = entry_line[j];
        next_target = entry_target[j];
      end
    end
  end

  assign first_ready  = count != 3'd0 && head_ready;
  assign second_ready = count >= 3'd2 && next_ready;

  assign beat_valid   = slice_free && first_ready;
  assign beat_two     = beat_valid && second_ready;
  assign beat_line0   = head_line;
  assign beat_target0 = head_target;
  assign beat_line1   = second_ready ? next_line : '0;
  assign beat_target1 = second_ready ? next_target : '0;
  assign lines_out    = 3'(beat_valid) + 3'(beat_two);

  // BUFFER POINTERS
  logic [2:0] lines_in;
  logic [4:0] lines_after;

  assign lines_in    = pipe_en ? lines_s4 : '0;
  assign lines_after = 5'(count) + 5'(lines_in) - 5'(lines_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      write_ptr <= DEPTH'(1);
      read_ptr  <= DEPTH'(1);
    end else begin
      count     <= lines_after[2:0];
      write_ptr <= rotate(write_ptr, lines_in);
      read_ptr  <= rotate(read_ptr, lines_out);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (lines_after <= 5'(DEPTH));
    end
  end

  // PIPELINE ENABLE
  // The enable is registered, so it must leave room for the pass that the current enable
  // already lets in and for the one behind it, counting no transfer on either port. The
  // pass that reaches S2 next is not known here, so it is taken to carry a payload beat.
  logic [2:0] lines_next;
  logic       line_room;
  logic       pay_in;
  logic       pay_next;
  logic       pay_room;

  assign lines_next = pipe_en ? lines_s3 : lines_s4;
  assign line_room  = lines_after + 5'(lines_next) <= 5'(DEPTH);
  assign pay_in     = pipe_en && parse_valid && parse_first_pass;
  assign pay_next   = pipe_en || (parse_valid && parse_first_pass);
  assign pay_room   = 3'(pay_count) + 3'(pay_in) + 3'(pay_next) <= 3'(PAY_DEPTH);

  // Reset holds pipe_en high so that the reset flops behind the stage gates see a clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_en <= 1'b1;
    end else begin
      pipe_en <= line_room && pay_room;
    end
  end

endmodule
