// Two-entry output slice of the stash stream.
module hse_stash_out (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // BEAT FROM THE LINE BUFFER
  input  logic           beat_valid,
  input  logic           beat_two,
  input  logic [511:0]   beat_line0,
  input  logic [511:0]   beat_line1,
  input  logic [7:0]     beat_target0,
  input  logic [7:0]     beat_target1,
  output logic           slice_free,

  // STASH PORT
  output logic           stash_tvalid,
  input  logic           stash_tready,
  output logic [1023:0]  stash_tdata,
  output logic [127:0]   stash_tkeep,
  output logic [15:0]    stash_tuser
);

  typedef struct packed {
    logic          two;
    logic [15:0]   user;
    logic [1023:0] data;
  } stash_beat_t;

  stash_beat_t incoming;
  stash_beat_t head;
  stash_beat_t skid;
  logic        head_valid;
  logic        skid_valid;

  assign incoming.two  = beat_two;
  assign incoming.user = {beat_target1, beat_target0};
  assign incoming.data = {beat_line1, beat_line0};

  // The buffer offers a beat only when the slice can take it without a transfer.
  assign slice_free = !skid_valid;

  // NEXT STATE, TAKEN OR NOT
  // stash_tready only selects between two values prepared from registers, so its path to
  // the 1,170 head flops is a buffer tree and one mux. The line buffer never sees it.
  stash_beat_t head_taken;
  stash_beat_t head_kept;

  assign head_taken = skid_valid ? skid : incoming;
  assign head_kept  = head_valid ? head : incoming;

  // HEAD ENTRY
  logic head_clk;

  hse_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_valid || beat_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= stash_tready ? head_taken : head_kept;
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= stash_tready ? (skid_valid || beat_valid) : (head_valid || beat_valid);
      skid_valid <= stash_tready ? 1'b0 : (skid_valid || (head_valid && beat_valid));
    end
  end

  // SKID ENTRY
  // Loaded whenever it is free. Its contents matter only when the head was not taken.
  logic skid_clk;

  hse_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (beat_valid && !skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // PORT
  assign stash_tvalid = head_valid;
  assign stash_tdata  = head.data;
  assign stash_tuser  = head.user;
  assign stash_tkeep  = {{64{head.two}}, {64{head_valid}}};

endmodule
