// Connection command handshake from the register file on hclk to the tracker on clk_core.
module hse_cmd_cdc (
  // HCLK SIDE
  input  logic                 hclk,
  input  logic                 hrst_n,
  input  logic                 core_rst_n_hclk,
  input  logic                 test_enable,
  input  logic                 reg_cmd_start,      // one-cycle pulse
  input  hse_pkg::cmd_op_t     reg_cmd_op,         // valid with reg_cmd_start
  input  logic [7:0]           reg_cmd_conn,       // valid with reg_cmd_start
  input  logic [31:0]          reg_cmd_seq,
  input  logic [7:0]           reg_cmd_target,
  output logic                 reg_cmd_busy,
  output hse_pkg::cmd_result_t reg_cmd_result,
  output logic [31:0]          reg_cmd_expected,
  output hse_pkg::entry_t      reg_entry,
  output logic                 reg_entry_valid,
  output logic                 reg_entry_held,     // a READ has completed since the register reset

  // CORE SIDE
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hrst_n_core,
  output logic                 cmd_valid,
  output hse_pkg::cmd_op_t     cmd_op,
  output logic [7:0]           cmd_conn,
  output logic [31:0]          cmd_seq,
  output logic [7:0]           cmd_target,
  input  logic                 cmd_done,
  input  hse_pkg::cmd_result_t cmd_result,
  input  logic [31:0]          cmd_expected,
  input  hse_pkg::entry_t      cmd_entry,
  input  logic                 cmd_entry_valid
);

  hse_pkg::cmd_op_t op_held;
  logic [7:0]       conn_held;
  logic [31:0]      seq_held;
  logic [7:0]       target_held;
  logic             request;
  logic             request_core;
  logic             acknowledge;
  logic             acknowledge_hclk;
  logic             capture;
  logic             capture_entry;
  logic             entry_clk;
  logic             core_load;

  // REQUEST, HCLK SIDE
  hse_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_hclk)
  );

  assign capture       = request && acknowledge_hclk;
  assign capture_entry = capture && op_held == hse_pkg::CMD_READ;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request      <= 1'b0;
      reg_cmd_busy <= 1'b0;
    end else if (reg_cmd_start) begin
      request      <= 1'b1;
      reg_cmd_busy <= 1'b1;
    end else begin
      if (capture || !core_rst_n_hclk) begin
        request <= 1'b0;
      end

      if (!request && !acknowledge_hclk) begin
        reg_cmd_busy <= 1'b0;
      end
    end
  end

  // The fields get a copy of their own, left out of the register reset,
  // because the core side can still see the request for a few cycles after
  // that reset has cleared the register file.
  always_ff @(posedge hclk) begin
    if (reg_cmd_start) begin
      op_held     <= reg_cmd_op;
      conn_held   <= reg_cmd_conn;
      seq_held    <= reg_cmd_seq;
      target_held <= reg_cmd_target;
    end
  end

  // RESULTS, HCLK SIDE
  // The tracker holds its results from cmd_done until it applies the next
  // command, and no command can start before the acknowledge has been seen,
  // so the capture below is qualified by the acknowledge synchronizer.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      reg_cmd_result   <= hse_pkg::RESULT_DONE;
      reg_cmd_expected <= '0;
      reg_entry_valid  <= 1'b0;
      reg_entry_held   <= 1'b0;
    end else begin
      // A core reset seen while busy ends the command, applied or not.
      if (reg_cmd_busy && !core_rst_n_hclk) begin
        reg_cmd_result <= hse_pkg::RESULT_ABORTED;
      end else if (capture) begin
        reg_cmd_result <= cmd_result;
      end

      if (capture) begin
        reg_cmd_expected <= cmd_expected;
      end

      if (capture_entry) begin
        reg_entry_valid <= cmd_entry_valid;
        reg_entry_held  <= 1'b1;
      end
    end
  end

  // ENTRY COPY
  hse_clock_gate u_entry_gate (
    .clk         (hclk),
    .enable      (capture_entry),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    reg_entry <= cmd_entry;
  end

  // COMMAND PORT, CORE SIDE
  hse_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign core_load = request_core && !cmd_valid && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n || !hrst_n_core) begin
      cmd_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      // A request that falls before cmd_done was cut by a register reset.
      if (cmd_valid) begin
        if (cmd_done || !request_core) begin
          cmd_valid <= 1'b0;
        end
      end else if (core_load) begin
        cmd_valid <= 1'b1;
      end

      if (cmd_valid && cmd_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The held fields are stable whenever request_core is high.
  always_ff @(posedge clk) begin
    if (core_load) begin
      cmd_op     <= op_held;
      cmd_conn   <= conn_held;
      cmd_seq    <= seq_held;
      cmd_target <= target_held;
    end
  end

endmodule
