// Counter snapshot handshake between hclk and clk_core, with the hclk copy that the registers read.
module hse_snapshot_cdc (
  // HCLK SIDE
  input  logic                               hclk,
  input  logic                               hrst_n,
  input  logic                               core_rst_n_hclk,
  input  logic                               test_enable,
  input  logic                               snapshot_start,
  output logic                               snapshot_busy,
  output logic                               snapshot_valid,
  output logic [hse_pkg::COUNTERS-1:0][47:0] snapshot_copy,

  // CORE SIDE
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               hrst_n_core,
  output logic                               snapshot_take,
  input  logic                               snapshot_done,
  input  logic [hse_pkg::COUNTERS-1:0][47:0] snapshot_count
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_hclk;
  logic capture;
  logic captured;
  logic copy_clk;
  logic taking;
  logic core_idle;

  // REQUEST, HCLK SIDE
  hse_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_hclk)
  );

  assign capture = request & acknowledge_hclk;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request        <= 1'b0;
      snapshot_busy  <= 1'b0;
      captured       <= 1'b0;
      snapshot_valid <= 1'b0;
    end else if (snapshot_start) begin
      request        <= 1'b1;
      snapshot_busy  <= 1'b1;
      captured       <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (capture || !core_rst_n_hclk) begin
        request <= 1'b0;
      end

      // A core reset at any point of the handshake voids the copy.
      if (!core_rst_n_hclk) begin
        captured <= 1'b0;
      end else if (capture) begin
        captured <= 1'b1;
      end

      if (snapshot_busy && !request && !acknowledge_hclk) begin
        snapshot_busy  <= 1'b0;
        snapshot_valid <= captured && core_rst_n_hclk;
      end
    end
  end

  // HCLK COPY
  hse_clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    snapshot_copy <= snapshot_count;
  end

  // ACKNOWLEDGE, CORE SIDE
  hse_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign core_idle = !taking && !acknowledge && !snapshot_take;

  always_ff @(posedge clk) begin
    if (!rst_n || !hrst_n_core) begin
      snapshot_take <= 1'b0;
      taking        <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      snapshot_take <= request_core && core_idle;

      if (request_core && core_idle) begin
        taking <= 1'b1;
      end else if (snapshot_done) begin
        taking <= 1'b0;
      end

      if (taking && snapshot_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
