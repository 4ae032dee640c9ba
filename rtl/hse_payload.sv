// Payload beats into the output queue that drives the pay_* stream.
module hse_payload (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                pipe_en,

  // S2 PASS
  input  logic                parse_valid,
  input  hse_pkg::beat_t      parse_beat,

  // QUEUE STATE
  output logic [1:0]          beat_count,
  output logic [3:0]          beats_in,       // beats taken from S2, wrapping
  output logic [3:0]          beats_out,      // beats transferred on the port, wrapping

  // PAYLOAD PORT
  output logic                pay_tvalid,
  input  logic                pay_tready,
  output logic [511:0]        pay_tdata,
  output logic [63:0]         pay_tkeep,
  output logic                pay_tlast,
  output logic [7:0]          pay_conn,
  output logic [31:0]         pay_offset,
  output logic                pay_unparsed
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [7:0]   conn;
    logic [31:0]  offset;
    logic         unparsed;
  } pay_beat_t;

  // Three entries: the two-entry output slice plus one for the beat that the registered
  // pipe_en lets in after the slice has filled.
  pay_beat_t head;
  pay_beat_t second;
  pay_beat_t third;
  logic      head_valid;
  logic      second_valid;
  logic      third_valid;
  logic      push;
  pay_beat_t incoming;

  assign push = pipe_en && parse_valid && parse_beat.first_pass;

  assign incoming.data     = parse_beat.window[511:0];
  assign incoming.keep     = parse_beat.keep;
  assign incoming.last     = parse_beat.last;
  assign incoming.conn     = parse_beat.conn;
  assign incoming.offset   = parse_beat.seq;
  assign incoming.unparsed = parse_beat.unparsed;

  // NEXT STATE, TAKEN OR NOT
  // pay_tready only selects between two values prepared from registers, so its path to
  // the slice is a buffer tree and one mux.
  pay_beat_t head_taken;
  pay_beat_t head_kept;
  pay_beat_t second_taken;
  pay_beat_t second_kept;

  assign head_taken   = second_valid ? second : incoming;
  assign head_kept    = head_valid ? head : incoming;
  assign second_taken = third_valid ? third : incoming;
  assign second_kept  = second_valid ? second : incoming;

  logic [2:0] valid_taken;
  logic [2:0] valid_kept;

  assign valid_taken[0] = second_valid || push;
  assign valid_taken[1] = third_valid || (push && second_valid);
  assign valid_taken[2] = 1'b0;
  assign valid_kept[0]  = head_valid || push;
  assign valid_kept[1]  = second_valid || (push && head_valid);
  assign valid_kept[2]  = third_valid || (push && second_valid);

  // HEAD ENTRY AND CONTROL
  logic head_clk;
  logic head_enable;

  assign head_enable = head_valid || push || !rst_n;

  hse_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= pay_tready ? head_taken : head_kept;
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
      beats_in     <= '0;
      beats_out    <= '0;
    end else begin
      head_valid   <= pay_tready ? valid_taken[0] : valid_kept[0];
      second_valid <= pay_tready ? valid_taken[1] : valid_kept[1];
      third_valid  <= pay_tready ? valid_taken[2] : valid_kept[2];
      beats_in     <= beats_in + 4'(push);
      beats_out    <= beats_out + 4'(pay_tready && head_valid);
    end
  end

  // SECOND ENTRY
  logic second_clk;

  hse_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (second_valid || push),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= pay_tready ? second_taken : second_kept;
  end

  // THIRD ENTRY
  // Loaded only when free, and left stale when it moves down, so it never sees pay_tready.
  logic third_clk;

  hse_clock_gate u_gate_third (
    .clk         (clk),
    .enable      (push && !third_valid),
    .test_enable (test_enable),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third <= incoming;
  end

  // pipe_en leaves room for every push even if no beat is taken.
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (!third_valid);
    end
  end

  assign beat_count = 2'(head_valid) + 2'(second_valid) + 2'(third_valid);

  // PORT
  assign pay_tvalid   = head_valid;
  assign pay_tdata    = head.data;
  assign pay_tkeep    = head.keep;
  assign pay_tlast    = head.last;
  assign pay_conn     = head.conn;
  assign pay_offset   = head.offset;
  assign pay_unparsed = head.unparsed;

endmodule
