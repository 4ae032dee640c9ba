// Event counters of the core domain and the snapshot register that the register port reads.
module hse_counters (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic [hse_pkg::COUNTERS-1:0][1:0]  count_inc,
  input  logic                               snapshot_take,    // one-cycle pulse
  output logic                               snapshot_done,    // snapshot_count complete
  output logic [hse_pkg::COUNTERS-1:0][47:0] snapshot_count
);

  localparam int COUNT_BITS   = 48;
  localparam int SEGMENT_BITS = 16;
  localparam int SEGMENTS     = COUNT_BITS / SEGMENT_BITS;

  logic [hse_pkg::COUNTERS-1:0][1:0]                           increment;
  logic [hse_pkg::COUNTERS-1:0][SEGMENTS-1:0][SEGMENT_BITS-1:0] segment;
  logic [hse_pkg::COUNTERS-1:0][SEGMENTS-2:0]                   carry;      // into the next segment, one cycle late
  logic [SEGMENTS-2:0]                                          take_delay;
  logic [SEGMENTS-1:0]                                          take_segment;
  logic [SEGMENTS-1:0]                                          snapshot_clk;

  // INCREMENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= count_inc;
    end
  end

  // SEGMENTED COUNTERS
  // The carry between 16-bit segments is registered to keep each adder short.
  // Segment s therefore lags the one below it by one cycle, and the count at
  // edge T is segment 0 at T, segment 1 at T+1 and segment 2 at T+2.
  for (genvar n = 0; n < hse_pkg::COUNTERS; n++) begin : g_counter
    logic [SEGMENT_BITS:0] low_sum;

    assign low_sum = {1'b0, segment[n][0]} + {{(SEGMENT_BITS - 1){1'b0}}, increment[n]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        segment[n][0] <= '0;
        carry[n][0]   <= 1'b0;
      end else begin
        segment[n][0] <= low_sum[SEGMENT_BITS-1:0];
        carry[n][0]   <= low_sum[SEGMENT_BITS];
      end
    end

    for (genvar s = 1; s < SEGMENTS; s++) begin : g_segment
      if (s < SEGMENTS - 1) begin : g_carry
        logic [SEGMENT_BITS:0] sum;

        assign sum = {1'b0, segment[n][s]} + {{SEGMENT_BITS{1'b0}}, carry[n][s-1]};

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            segment[n][s] <= '0;
            carry[n][s]   <= 1'b0;
          end else begin
            segment[n][s] <= sum[SEGMENT_BITS-1:0];
            carry[n][s]   <= sum[SEGMENT_BITS];
          end
        end
      end else begin : g_top
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            segment[n][s] <= '0;
          end else begin
            segment[n][s] <= segment[n][s] + {{(SEGMENT_BITS - 1){1'b0}}, carry[n][s-1]};
          end
        end
      end
    end
  end

  // SNAPSHOT TIMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_delay    <= '0;
      snapshot_done <= 1'b0;
    end else begin
      take_delay    <= {take_delay[SEGMENTS-3:0], snapshot_take};
      snapshot_done <= take_delay[SEGMENTS-2];
    end
  end

  assign take_segment = {take_delay, snapshot_take};

  // SNAPSHOT REGISTER
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_snapshot
    logic [hse_pkg::COUNTERS-1:0][SEGMENT_BITS-1:0] copy;

    hse_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (take_segment[s]),
      .test_enable (test_enable),
      .gated_clk   (snapshot_clk[s])
    );

    always_ff @(posedge snapshot_clk[s]) begin
      for (int n = 0; n < hse_pkg::COUNTERS; n++) begin
        copy[n] <= segment[n][s];
      end
    end

    for (genvar n = 0; n < hse_pkg::COUNTERS; n++) begin : g_count
      assign snapshot_count[n][s*SEGMENT_BITS +: SEGMENT_BITS] = copy[n];
    end
  end

endmodule
