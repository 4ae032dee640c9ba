// Unit testbench of the register port, the two clock crossings, the counters and the reset wrappers.
module regs_tb;

  import hse_pkg::*;

  localparam int  RESET_PS       = 16000;   // minimum reset length
  localparam int  POLL_LIMIT     = 400;     // hclk cycles
  localparam int  SWEEP_STEP_PS  = 250;
  localparam int  TEST_CONN      = 8'h5A;

  // CLOCKS AND RESETS
  logic clk_core  = 1'b0;
  logic hclk      = 1'b0;
  logic scan_clk  = 1'b0;
  logic rst_core_n;
  logic hresetn;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;
  int   hclk_phase;

  always #500 clk_core = !clk_core;
  always #5000 scan_clk = !scan_clk;

  initial begin
    hclk_phase = $urandom_range(1, 1999);
    #(hclk_phase);
    forever #1000 hclk = !hclk;
  end

  // AHB-LITE BUS
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // INTERNAL CLOCKS, RESETS AND CROSSING WIRES
  logic                              core_clk;
  logic                              reg_clk;
  logic                              rst_n;
  logic                              hrst_n;
  logic                              core_rst_n_hclk;
  logic                              hrst_n_core;
  logic                              reg_cmd_start;
  cmd_op_t                           reg_cmd_op;
  logic [7:0]                        reg_cmd_conn;
  logic [31:0]                       reg_cmd_seq;
  logic [7:0]                        reg_cmd_target;
  logic                              reg_cmd_busy;
  cmd_result_t                       reg_cmd_result;
  logic [31:0]                       reg_cmd_expected;
  entry_t                            reg_entry;
  logic                              reg_entry_valid;
  logic                              reg_entry_held;
  logic                              snapshot_start;
  logic                              snapshot_busy;
  logic                              snapshot_valid;
  logic [COUNTERS-1:0][47:0]         snapshot_copy;
  logic                              snapshot_take;
  logic                              snapshot_done;
  logic [COUNTERS-1:0][47:0]         snapshot_count;
  logic [COUNTERS-1:0][1:0]          count_inc;

  // COMMAND PORT
  logic        cmd_valid;
  cmd_op_t     cmd_op;
  logic [7:0]  cmd_conn;
  logic [31:0] cmd_seq;
  logic [7:0]  cmd_target;
  logic        cmd_done;
  cmd_result_t cmd_result;
  logic [31:0] cmd_expected;
  entry_t      cmd_entry;
  logic        cmd_entry_valid;

  // DESIGN UNDER TEST
  hse_infra u_infra (
    .clk_core        (clk_core),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .hresetn         (hresetn),
    .scan_mode       (scan_mode),
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .hrst_n          (hrst_n),
    .core_rst_n_hclk (core_rst_n_hclk),
    .hrst_n_core     (hrst_n_core)
  );

  hse_regs #(
    .RECORD_LANES (2)
  ) u_regs (
    .hclk             (reg_clk),
    .hrst_n           (hrst_n),
    .core_rst_n_hclk  (core_rst_n_hclk),
    .ahb_hsel         (hsel),
    .ahb_haddr        (haddr[11:2]),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hwdata       (hwdata),
    .ahb_hready       (hreadyout),
    .ahb_hreadyout    (hreadyout),
    .ahb_hresp        (hresp),
    .ahb_hrdata       (hrdata),
    .reg_cmd_start    (reg_cmd_start),
    .reg_cmd_op       (reg_cmd_op),
    .reg_cmd_conn     (reg_cmd_conn),
    .reg_cmd_seq      (reg_cmd_seq),
    .reg_cmd_target   (reg_cmd_target),
    .reg_cmd_busy     (reg_cmd_busy),
    .reg_cmd_result   (reg_cmd_result),
    .reg_cmd_expected (reg_cmd_expected),
    .reg_entry        (reg_entry),
    .reg_entry_valid  (reg_entry_valid),
    .reg_entry_held   (reg_entry_held),
    .snapshot_start   (snapshot_start),
    .snapshot_busy    (snapshot_busy),
    .snapshot_valid   (snapshot_valid),
    .snapshot_copy    (snapshot_copy)
  );

  hse_cmd_cdc u_cmd_cdc (
    .hclk             (reg_clk),
    .hrst_n           (hrst_n),
    .core_rst_n_hclk  (core_rst_n_hclk),
    .test_enable      (scan_en),
    .reg_cmd_start    (reg_cmd_start),
    .reg_cmd_op       (reg_cmd_op),
    .reg_cmd_conn     (reg_cmd_conn),
    .reg_cmd_seq      (reg_cmd_seq),
    .reg_cmd_target   (reg_cmd_target),
    .reg_cmd_busy     (reg_cmd_busy),
    .reg_cmd_result   (reg_cmd_result),
    .reg_cmd_expected (reg_cmd_expected),
    .reg_entry        (reg_entry),
    .reg_entry_valid  (reg_entry_valid),
    .reg_entry_held   (reg_entry_held),
    .clk              (core_clk),
    .rst_n            (rst_n),
    .hrst_n_core      (hrst_n_core),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_conn         (cmd_conn),
    .cmd_seq          (cmd_seq),
    .cmd_target       (cmd_target),
    .cmd_done         (cmd_done),
    .cmd_result       (cmd_result),
    .cmd_expected     (cmd_expected),
    .cmd_entry        (cmd_entry),
    .cmd_entry_valid  (cmd_entry_valid)
  );

  hse_snapshot_cdc u_snapshot_cdc (
    .hclk            (reg_clk),
    .hrst_n          (hrst_n),
    .core_rst_n_hclk (core_rst_n_hclk),
    .test_enable     (scan_en),
    .snapshot_start  (snapshot_start),
    .snapshot_busy   (snapshot_busy),
    .snapshot_valid  (snapshot_valid),
    .snapshot_copy   (snapshot_copy),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .hrst_n_core     (hrst_n_core),
    .snapshot_take   (snapshot_take),
    .snapshot_done   (snapshot_done),
    .snapshot_count  (snapshot_count)
  );

  hse_counters u_counters (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .count_inc      (count_inc),
    .snapshot_take  (snapshot_take),
    .snapshot_done  (snapshot_done),
    .snapshot_count (snapshot_count)
  );

  // ERROR COUNT AND OUTCOMES
  int failures = 0;
  int outcome [string];

  task automatic fail(input string message);
    failures++;
    $display("%t ERROR %s", $time, message);
    if (failures > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // TRACKER STAND-IN
  entry_t       table_entry [256];
  logic [255:0] conn_valid;
  bit           serving;
  int           countdown;
  int           applied_total;
  int           forgotten_total;
  time          applied_time;
  cmd_op_t      applied_op;
  logic [7:0]   applied_conn;
  logic [31:0]  applied_seq;
  logic [7:0]   applied_target;
  int           delay_limit = 12;
  bit           prompt_tracker;

  initial begin
    for (int i = 0; i < 256; i++) begin
      table_entry[i] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    cmd_done        <= 1'b0;
    cmd_result      <= RESULT_DONE;
    cmd_expected    <= '0;
    cmd_entry       <= '0;
    cmd_entry_valid <= 1'b0;
  end

  task automatic apply_command();
    entry_t      entry;
    logic [31:0] distance;

    entry          = table_entry[cmd_conn];
    applied_total++;
    applied_time   = $time;
    applied_op     = cmd_op;
    applied_conn   = cmd_conn;
    applied_seq    = cmd_seq;
    applied_target = cmd_target;

    // The entry of INIT, RESYNC and DISABLE is junk, which the hclk side must not take.
    cmd_expected    <= entry.expected;
    cmd_entry       <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    cmd_entry_valid <= 1'($urandom);
    cmd_result      <= RESULT_DONE;

    case (cmd_op)
      CMD_INIT: begin
        entry                  = '0;
        entry.expected         = cmd_seq;
        entry.target           = cmd_target;
        table_entry[cmd_conn]  = entry;
        cmd_expected          <= cmd_seq;
        conn_valid[cmd_conn]  <= 1'b1;
      end
      CMD_RESYNC: begin
        cmd_expected <= entry.expected;
        distance      = cmd_seq - entry.expected;
        if (!conn_valid[cmd_conn]) begin
          cmd_result <= RESULT_NO_CONN;
        end else if (distance < 32'h0100_0000) begin
          entry.bytes_left      = distance[23:0];
          entry.resync          = 1'b0;
          entry.range_valid     = 1'b0;
          entry.split_count     = '0;
          table_entry[cmd_conn] = entry;
        end else begin
          cmd_result <= RESULT_REFUSED;
        end
      end
      CMD_DISABLE: begin
        conn_valid[cmd_conn] <= 1'b0;
      end
      default: begin
        cmd_expected    <= entry.expected;
        cmd_entry       <= entry;
        cmd_entry_valid <= conn_valid[cmd_conn];
        if (!conn_valid[cmd_conn]) begin
          cmd_result <= RESULT_NO_CONN;
        end
      end
    endcase
  endtask

  // The results above are datapath registers: the core reset leaves them alone.
  function automatic int draw_delay();
    if (prompt_tracker) begin
      return 0;
    end else if ($urandom_range(0, 7) == 0) begin
      return $urandom_range(0, 60);
    end
    return $urandom_range(0, delay_limit);
  endfunction

  // A delay of zero applies the command at the first edge that sees cmd_valid.
  always @(posedge core_clk) begin
    int delay;
    cmd_done <= 1'b0;
    if (!rst_n) begin
      conn_valid <= '0;
      serving    <= 1'b0;
    end else if (cmd_done) begin
      serving <= 1'b0;
    end else if (cmd_valid && !serving) begin
      delay = draw_delay();
      if (delay == 0) begin
        apply_command();
        cmd_done <= 1'b1;
      end else begin
        serving   <= 1'b1;
        countdown <= delay - 1;
      end
    end else if (serving && !cmd_valid) begin
      serving <= 1'b0;
      forgotten_total++;
    end else if (serving && countdown > 0) begin
      countdown <= countdown - 1;
    end else if (serving) begin
      apply_command();
      cmd_done <= 1'b1;
    end
  end

  // COMMAND PORT CHECKS
  logic        valid_before;
  logic        done_before;
  cmd_op_t     op_before;
  logic [7:0]  conn_before;
  logic [31:0] seq_before;
  logic [7:0]  target_before;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      valid_before <= 1'b0;
    end else if (valid_before && cmd_valid && {op_before, conn_before, seq_before, target_before} != {cmd_op, cmd_conn, cmd_seq, cmd_target}) begin
      fail("command fields changed while cmd_valid");
    end
    if (rst_n && valid_before && !cmd_valid && !done_before && hrst_n) begin
      fail("cmd_valid fell without cmd_done or a register reset");
    end
    if (cmd_valid && $isunknown({cmd_op, cmd_conn, cmd_seq, cmd_target})) begin
      fail("unknown command field");
    end
    if (rst_n) begin
      valid_before <= cmd_valid;
    end
    done_before   <= cmd_done;
    op_before     <= cmd_op;
    conn_before   <= cmd_conn;
    seq_before    <= cmd_seq;
    target_before <= cmd_target;
  end

  // COUNT STIMULUS AND MODEL
  logic [COUNTERS-1:0][47:0] model_total;
  logic [COUNTERS-1:0][47:0] history [$];
  logic [COUNTERS-1:0][47:0] preload_total;
  bit                        preload;
  bit                        recording;
  int                        core_resets;
  int                        recording_epoch;
  int                        count_mode;   // 0 random, 1 idle, 2 all three

  // History stops at a core reset, so a snapshot cut by it can only match earlier counts.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      model_total <= '0;
      core_resets <= core_resets + 1;
    end else if (preload) begin
      model_total <= preload_total;
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        model_total[n] <= model_total[n] + 48'(count_inc[n]);
      end
    end
    if (recording && core_resets == recording_epoch) begin
      history.push_back(model_total);
    end
    for (int n = 0; n < COUNTERS; n++) begin
      if (count_mode == 1) begin
        count_inc[n] <= 2'd0;
      end else if (count_mode == 2) begin
        count_inc[n] <= 2'd3;
      end else begin
        count_inc[n] <= 2'($urandom);
      end
    end
  end

  // RESET VIEWS
  // Whether a command or snapshot was busy when the hclk side first saw the core reset.
  logic core_rst_seen_before;
  bit   cmd_busy_at_core_reset;
  bit   snapshot_busy_at_core_reset;

  always @(posedge reg_clk) begin
    core_rst_seen_before <= core_rst_n_hclk;
    if (core_rst_seen_before && !core_rst_n_hclk) begin
      cmd_busy_at_core_reset      = cmd_busy_at_core_reset || reg_cmd_busy;
      snapshot_busy_at_core_reset = snapshot_busy_at_core_reset || snapshot_busy;
    end
  end

  // AHB-LITE PROTOCOL CHECK
  logic ready_before = 1'b1;
  logic hrst_before  = 1'b0;

  always @(posedge reg_clk) begin
    if (hrst_n && hrst_before) begin
      if (!hreadyout && !hresp) begin
        fail("wait state without ERROR");
      end
      if (!ready_before && !(hreadyout && hresp)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (hreadyout && hresp && ready_before) begin
        fail("ERROR response without its first cycle");
      end
    end
    ready_before <= hreadyout;
    hrst_before  <= hrst_n;
  end

  // AHB-LITE MASTER
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
  } transfer_t;

  transfer_t queue [$];

  task automatic bus_idle();
    hsel   = 1'($urandom);
    htrans = 2'b00;
    hwrite = 1'($urandom);
    haddr  = 12'($urandom);
  endtask

  // Runs the queued transfers back to back, each address phase in the data phase of the one ahead.
  task automatic run_queue();
    int          next     = 0;
    int          address  = -1;
    int          data     = -1;
    int          finished = 0;
    logic        ready;
    logic        response;
    logic [31:0] read_value;

    while (finished < queue.size()) begin
      if (address < 0 && next < queue.size()) begin
        address = next;
        next++;
      end
      if (address >= 0) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = queue[address].write;
        haddr  = queue[address].addr;
      end else begin
        bus_idle();
      end
      if (data >= 0 && queue[data].write) begin
        hwdata = queue[data].wdata;
      end else begin
        hwdata = $urandom;
      end
      ready      = hreadyout;
      response   = hresp;
      read_value = hrdata;
      @(posedge reg_clk);
      #1;
      if (ready) begin
        if (data >= 0) begin
          queue[data].rdata = read_value;
          queue[data].error = response;
          finished++;
        end
        data    = address;
        address = -1;
      end
    end
    bus_idle();
  endtask

  task automatic add_write(input logic [11:0] addr, input logic [31:0] value);
    transfer_t transfer;
    transfer.write = 1'b1;
    transfer.addr  = addr;
    transfer.wdata = value;
    queue.push_back(transfer);
  endtask

  task automatic add_read(input logic [11:0] addr);
    transfer_t transfer;
    transfer.write = 1'b0;
    transfer.addr  = addr;
    transfer.wdata = '0;
    queue.push_back(transfer);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value, input bit error_expected = 1'b0);
    queue.delete();
    add_write(addr, value);
    run_queue();
    if (queue[0].error != error_expected) begin
      fail($sformatf("write 0x%03h: response %0d, expected %0d", addr, queue[0].error, error_expected));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    queue.delete();
    add_read(addr);
    run_queue();
    value = queue[0].rdata;
    if (queue[0].error) begin
      fail($sformatf("read 0x%03h: ERROR response", addr));
    end
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, addr, value, expected));
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) begin
      @(posedge reg_clk);
    end
    #1;
  endtask

  // REGISTER MODEL
  cmd_result_t        model_result;
  logic [31:0]        model_expected;
  entry_t             model_entry;
  logic               model_entry_valid;
  bit                 model_entry_held;

  task automatic clear_register_model();
    model_result      = RESULT_DONE;
    model_expected    = '0;
    model_entry       = '0;
    model_entry_valid = 1'b0;
    model_entry_held  = 1'b0;
  endtask

  task automatic check_results(input string what);
    logic [31:0] entry_word;
    expect_register(12'h020, {25'h0, model_result, 4'h0}, {what, " CMD_STATUS"});
    expect_register(12'h024, model_expected, {what, " CMD_EXPECTED"});
    expect_register(12'h028, {31'h0, model_entry_valid}, {what, " ENTRY_VALID"});
    for (int i = 0; i < 8; i++) begin
      entry_word = model_entry_held ? model_entry[32*i +: 32] : 32'h0;
      expect_register(12'h040 + 12'(4 * i), entry_word, {what, " ENTRY"});
    end
  endtask

  task automatic wait_command_idle(input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      read_register(12'h020, value);
      polls++;
    end while (value[0] && polls < POLL_LIMIT);
    if (value[0]) begin
      fail({what, ": command still busy"});
    end
  endtask

  task automatic wait_snapshot_idle(input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      read_register(12'h00C, value);
      polls++;
    end while (value[2] && polls < POLL_LIMIT);
    if (value[2]) begin
      fail({what, ": snapshot still busy"});
    end
  endtask

  task automatic wait_core_running(input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      read_register(12'h00C, value);
      polls++;
    end while (value[0] && polls < POLL_LIMIT);
    if (value[0]) begin
      fail({what, ": core domain still in reset"});
    end
  endtask

  task automatic finish_command(input cmd_op_t op, input logic [7:0] conn, input logic [31:0] seq, input logic [7:0] target, input int count_before, input string what);
    wait_command_idle(what);
    if (applied_total != count_before + 1) begin
      fail($sformatf("%s: %0d commands applied, expected 1", what, applied_total - count_before));
    end
    if ({applied_op, applied_conn, applied_seq, applied_target} != {op, conn, seq, target}) begin
      fail($sformatf("%s: tracker got op %0d conn %0h seq %0h target %0h", what, applied_op, applied_conn, applied_seq, applied_target));
    end

    model_result   = cmd_result;
    model_expected = cmd_expected;
    if (op == CMD_READ) begin
      model_entry       = cmd_entry;
      model_entry_valid = cmd_entry_valid;
      model_entry_held  = 1'b1;
    end
    check_results(what);
  endtask

  // Writes the fields and CMD_OP back to back and waits for the result.
  task automatic run_command(input cmd_op_t op, input logic [7:0] conn, input logic [31:0] seq, input logic [7:0] target, input string what);
    int count_before = applied_total;

    queue.delete();
    add_write(12'h010, {24'($urandom), conn});
    add_write(12'h014, seq);
    add_write(12'h018, {24'($urandom), target});
    add_write(12'h01C, {30'($urandom), op});
    add_read(12'h020);
    run_queue();
    foreach (queue[i]) begin
      if (queue[i].error) begin
        fail({what, ": ERROR response while starting a command"});
      end
    end
    if (!queue[4].rdata[0]) begin
      fail({what, ": CMD_STATUS not busy right after CMD_OP"});
    end
    finish_command(op, conn, seq, target, count_before, what);
  endtask

  // SNAPSHOT CHECK
  task automatic check_snapshot(input string what, input bit must_be_valid);
    logic [31:0]               value;
    logic [COUNTERS-1:0][47:0] copy;
    bit                        found = 1'b0;

    read_register(12'h00C, value);
    if (must_be_valid && !value[3]) begin
      fail({what, ": snapshot not valid"});
    end
    for (int n = 0; n < COUNTERS; n++) begin
      read_register(12'h100 + 12'(8 * n), value);
      copy[n][31:0] = value;
      read_register(12'h104 + 12'(8 * n), value);
      if (value[31:16] != 16'h0) begin
        fail({what, ": COUNT_HI upper bits set"});
      end
      copy[n][47:32] = value[15:0];
    end
    recording = 1'b0;
    foreach (history[i]) begin
      if (history[i] == copy) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("%s: snapshot matches no single edge (counter 0 read %0h, %0d edges recorded)", what, copy[0], history.size()));
    end
  endtask

  task automatic start_history();
    history.delete();
    recording_epoch = core_resets;
    recording       = 1'b1;
  endtask

  task automatic take_snapshot(input string what);
    start_history();
    write_register(12'h008, 32'h1);
    wait_snapshot_idle(what);
    check_snapshot(what, 1'b1);
  endtask

  // RESETS
  task automatic pulse_core_reset(input int length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  task automatic wait_reg_release();
    int cycles = 0;
    while (!hrst_n && cycles < 20) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    if (!hrst_n) begin
      fail("register reset not released");
    end
  endtask

  task automatic check_cleared(input string what);
    expect_register(12'h010, 32'h0, {what, " CMD_CONN"});
    expect_register(12'h014, 32'h0, {what, " CMD_SEQ"});
    expect_register(12'h018, 32'h0, {what, " CMD_TARGET"});
    expect_register(12'h00C, 32'h0, {what, " STATUS"});
    expect_register(12'h100, 32'h0, {what, " COUNT0_LO"});
    check_results(what);
  endtask

  // TESTS
  task automatic test_register_map();
    logic [31:0] value;
    logic [11:0] read_only [12] = '{12'h000, 12'h004, 12'h00C, 12'h020, 12'h024, 12'h028, 12'h040, 12'h05C, 12'h100, 12'h144,
                                    12'h148, 12'h14C};
    logic [11:0] unmapped [11] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC, 12'h150, 12'h154, 12'h1FC, 12'h200, 12'h800, 12'hFFC};

    expect_register(12'h000, 32'h4853_4503, "ID");
    expect_register(12'h004, 32'h2, "CONFIG");
    expect_register(12'h008, 32'h0, "CONTROL");
    expect_register(12'h00C, 32'h0, "STATUS");
    expect_register(12'h01C, 32'h0, "CMD_OP");
    check_cleared("after reset");

    write_register(12'h010, 32'hFFFF_FFFF);
    write_register(12'h014, 32'hDEAD_BEEF);
    write_register(12'h018, 32'hFFFF_FF96);
    expect_register(12'h010, 32'h0000_00FF, "CMD_CONN");
    expect_register(12'h014, 32'hDEAD_BEEF, "CMD_SEQ");
    expect_register(12'h018, 32'h0000_0096, "CMD_TARGET");
    expect_register(12'h011, 32'h0000_00FF, "CMD_CONN, byte address");
    write_register(12'h016, 32'h1234_5678);
    expect_register(12'h014, 32'h1234_5678, "CMD_SEQ, byte address");

    foreach (read_only[i]) begin
      read_register(read_only[i], value);
      write_register(read_only[i], ~value);
      expect_register(read_only[i], value, "read-only write");
    end
    foreach (unmapped[i]) begin
      write_register(unmapped[i], $urandom);
      expect_register(unmapped[i], 32'h0, "unmapped");
    end
    write_register(12'h008, 32'hFFFF_FFFE);
    expect_register(12'h00C, 32'h0, "CONTROL bit 0 clear");
  endtask

  task automatic test_back_to_back();
    logic [31:0] seq = $urandom;

    // Reads right behind writes
    queue.delete();
    add_write(12'h014, seq);
    add_read(12'h014);
    add_write(12'h010, 32'h0000_0033);
    add_write(12'h018, 32'h0000_0044);
    add_read(12'h010);
    add_read(12'h018);
    run_queue();
    if (queue[1].rdata != seq || queue[4].rdata != 32'h33 || queue[5].rdata != 32'h44) begin
      fail("read behind a write missed it");
    end

    // CMD_OP twice, then a field write while busy
    queue.delete();
    add_write(12'h010, TEST_CONN);
    add_write(12'h01C, 32'(CMD_READ));
    add_write(12'h01C, 32'(CMD_READ));
    add_write(12'h010, 32'h0000_0077);
    add_read(12'h00C);
    add_read(12'h010);
    run_queue();
    if (queue[1].error || !queue[2].error || queue[3].error) begin
      fail("responses to CMD_OP, CMD_OP, CMD_CONN back to back");
    end
    if (queue[4].rdata[1] != 1'b1 || queue[5].rdata != TEST_CONN) begin
      fail("STATUS or CMD_CONN behind a command start");
    end
    wait_command_idle("back to back");
    model_result      = cmd_result;
    model_expected    = cmd_expected;
    model_entry       = cmd_entry;
    model_entry_valid = cmd_entry_valid;
    model_entry_held  = 1'b1;
    check_results("back to back");

    // CONTROL twice, STATUS and a count right behind
    start_history();
    queue.delete();
    add_write(12'h008, 32'h1);
    add_read(12'h00C);
    add_write(12'h008, 32'h1);
    add_write(12'h008, 32'h0);
    add_read(12'h100);
    run_queue();
    if (queue[0].error || !queue[2].error || !queue[3].error) begin
      fail("responses to CONTROL writes back to back");
    end
    if (queue[1].rdata[3:2] != 2'b01 || queue[4].rdata != 32'h0) begin
      fail("STATUS or COUNT behind a snapshot start");
    end
    wait_snapshot_idle("back to back");
    check_snapshot("back to back", 1'b1);
  endtask

  task automatic test_commands(input int count);
    cmd_op_t     op;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [31:0] expected_seq;

    for (int i = 0; i < count; i++) begin
      op   = cmd_op_t'($urandom_range(0, 3));
      conn = 8'($urandom_range(0, 3));
      seq  = $urandom;
      if (op == CMD_RESYNC && $urandom_range(0, 1) == 1) begin
        expected_seq = table_entry[conn].expected;
        seq          = expected_seq + 32'($urandom_range(0, 32'h0100_0000));
      end
      run_command(op, conn, seq, 8'($urandom), $sformatf("command %0d", i));
    end
    run_command(CMD_INIT, 8'hFF, 32'hFFFF_FFF0, 8'h01, "INIT near the wrap");
    run_command(CMD_RESYNC, 8'hFF, 32'h00FF_FFEF, 8'h00, "RESYNC at the window edge");
    run_command(CMD_RESYNC, 8'hFF, 32'h00FF_FFF0, 8'h00, "RESYNC past the window");
    run_command(CMD_READ, 8'hFF, 32'h0, 8'h00, "READ after RESYNC");
  endtask

  task automatic test_errors_in_core_reset();
    logic [31:0] value;
    int          count_before = applied_total;

    rst_core_n = 1'b0;
    hclk_cycles(4);
    read_register(12'h00C, value);
    if (value[2:0] != 3'b001) begin
      fail($sformatf("STATUS in core reset read 0x%08h", value));
    end
    write_register(12'h010, TEST_CONN);
    write_register(12'h01C, 32'(CMD_INIT), 1'b1);
    write_register(12'h008, 32'h1, 1'b1);
    expect_register(12'h010, TEST_CONN, "CMD_CONN written in core reset");
    expect_register(12'h020, {25'h0, model_result, 4'h0}, "CMD_STATUS after refused CMD_OP");
    rst_core_n = 1'b1;
    wait_core_running("core reset");
    read_register(12'h00C, value);
    if (value[2:1] != 2'b00 || applied_total != count_before) begin
      fail("a refused write started something");
    end
    take_snapshot("first after core reset");
  endtask

  // Preloads every counter just under a segment boundary, so carries and the
  // 48-bit wrap fall around the snapshot edge.
  task automatic test_counter_carries();
    logic [47:0]                        start;
    logic [COUNTERS-1:0][2:0][15:0]     segments;

    for (int trial = 0; trial < 24; trial++) begin
      count_mode = 1;
      hclk_cycles(4);
      for (int n = 0; n < COUNTERS; n++) begin
        case (n % 3)
          0:       start = 48'h0000_0000_FFFF;
          1:       start = 48'h0000_FFFF_FFFF;
          default: start = 48'hFFFF_FFFF_FFFF;
        endcase
        start            = start - 48'($urandom_range(0, 40));
        segments[n]      = start;
        preload_total[n] = start;
      end
      @(posedge core_clk);
      #1;
      force u_counters.segment = segments;
      preload = 1'b1;
      @(posedge core_clk);
      #1;
      release u_counters.segment;
      preload = 1'b0;
      count_mode = 0;
      hclk_cycles(trial % 8);
      take_snapshot($sformatf("carry trial %0d", trial));
    end
    count_mode = 0;
  endtask

  task automatic test_core_reset_sweep(input int offsets);
    logic [31:0]  old_seq;
    logic [31:0]  new_seq;
    logic [31:0]  value;
    int           count_before;
    bit           refused;
    bit           init_applied;
    int           init_count;
    cmd_result_t  previous;

    for (int k = 0; k < offsets; k++) begin
      old_seq = $urandom;
      new_seq = $urandom;
      run_command(CMD_INIT, TEST_CONN, old_seq, 8'h11, "sweep setup");
      queue.delete();
      add_write(12'h010, TEST_CONN);
      add_write(12'h014, new_seq);
      run_queue();
      count_before                 = applied_total;
      previous               = model_result;
      cmd_busy_at_core_reset = 1'b0;

      // The reset starts from 8 ns ahead of the CMD_OP transfer to well after its end.
      fork
        begin
          hclk_cycles(4);
          queue.delete();
          add_write(12'h01C, 32'(CMD_INIT));
          run_queue();
          refused = queue[0].error;
        end
        begin
          #(k * SWEEP_STEP_PS + $urandom_range(0, SWEEP_STEP_PS - 1));
          pulse_core_reset(RESET_PS);
        end
      join

      // First access in the first hclk cycle that sees the core running
      while (!core_rst_n_hclk) begin
        @(posedge reg_clk);
        #1;
      end
      if (k % 2 == 1) begin
        init_count   = applied_total - count_before;
        init_applied = init_count != 0;
        count_before       = applied_total;
        write_register(12'h01C, 32'(CMD_READ));
        finish_command(CMD_READ, TEST_CONN, new_seq, 8'h11, count_before, "READ in the first cycle after core reset");
      end else begin
        wait_command_idle("core reset sweep");
        init_count   = applied_total - count_before;
        init_applied = init_count != 0;
        read_register(12'h020, value);
        if (!refused && !init_applied && value[6:4] != RESULT_ABORTED) begin
          fail($sformatf("core reset at offset %0d: command not applied but result %0d", k, value[6:4]));
        end
        if (!refused && cmd_busy_at_core_reset && value[6:4] != RESULT_ABORTED) begin
          fail($sformatf("core reset at offset %0d: busy command not ABORTED", k));
        end
        if (refused && value[6:4] != previous) begin
          fail("refused command changed the result");
        end
        run_command(CMD_READ, TEST_CONN, 32'h0, 8'h00, "READ after core reset");
        if (refused) begin
          outcome["core reset: CMD_OP refused"]++;
        end else if (!init_applied) begin
          outcome["core reset: not applied, ABORTED"]++;
        end else if (value[6:4] == RESULT_ABORTED) begin
          outcome["core reset: applied, ABORTED"]++;
        end else begin
          outcome["core reset: applied, DONE"]++;
        end
      end
      if (refused && init_applied) begin
        fail("refused command applied");
      end
      if (init_count > 1) begin
        fail("command applied twice");
      end

      // READ shows whether the INIT was applied, and the connection is not valid
      if (model_result != RESULT_NO_CONN || model_entry.expected != (init_applied ? new_seq : old_seq)) begin
        fail($sformatf("core reset at offset %0d: READ shows X %08h", k, model_entry.expected));
      end
    end
  endtask

  task automatic test_reg_reset_sweep(input int offsets, input bit with_core);
    logic [31:0] old_seq;
    logic [31:0] new_seq;
    logic [31:0] value;
    int          count_before;
    time         reset_time;

    for (int k = 0; k < offsets; k++) begin
      old_seq = $urandom;
      new_seq = $urandom;
      run_command(CMD_INIT, TEST_CONN, old_seq, 8'h22, "sweep setup");
      queue.delete();
      add_write(12'h010, TEST_CONN);
      add_write(12'h014, new_seq);
      run_queue();
      count_before   = applied_total;
      prompt_tracker = k % 2 == 0;

      fork
        begin
          queue.delete();
          add_write(12'h01C, 32'(CMD_INIT));
          run_queue();
        end
        begin
          #(k * SWEEP_STEP_PS + $urandom_range(0, SWEEP_STEP_PS - 1));
          reset_time = $time;
          fork
            pulse_reg_reset(RESET_PS);
            if (with_core) begin
              pulse_core_reset(RESET_PS);
            end
          join
        end
      join
      wait_reg_release();
      prompt_tracker = 1'b0;

      // First transfer in the first cycle after the release
      if (k % 2 == 0) begin
        expect_register(12'h010, 32'h0, "first read after register reset");
      end else begin
        write_register(12'h014, 32'hA5A5_0000 | 32'(k));
        expect_register(12'h014, 32'hA5A5_0000 | 32'(k), "first write after register reset");
        write_register(12'h014, 32'h0);
      end
      clear_register_model();
      if (with_core) begin
        wait_core_running("both resets");
      end
      check_cleared("register reset");

      if (applied_total > count_before + 1) begin
        fail("command applied twice");
      end
      if (applied_total == count_before + 1 && applied_time > reset_time + 8000) begin
        fail($sformatf("register reset at offset %0d: command applied %0t after the reset", k, applied_time - reset_time));
      end
      if (applied_total == count_before + 1 && {applied_op, applied_conn, applied_seq} != {CMD_INIT, 8'(TEST_CONN), new_seq}) begin
        fail($sformatf("register reset at offset %0d: tracker got op %0d conn %0h seq %08h", k, applied_op, applied_conn, applied_seq));
      end
      if (applied_total == count_before) begin
        outcome[with_core ? "both resets: dropped" : "register reset: dropped"]++;
      end else begin
        outcome[with_core ? "both resets: applied" : "register reset: applied"]++;
      end
      run_command(CMD_READ, TEST_CONN, 32'h0, 8'h00, "READ after register reset");
      value = (applied_total > count_before + 1) ? new_seq : old_seq;
      if (model_entry.expected != value) begin
        fail($sformatf("register reset at offset %0d: READ shows X %08h, expected %08h (old %08h new %08h, applied %0d at +%0t, op %0d seq %08h)", k, model_entry.expected, value, old_seq, new_seq, applied_total - count_before, applied_time - reset_time, applied_op, applied_seq));
      end
      if (with_core && model_result != RESULT_NO_CONN) begin
        fail("connection still valid after both resets");
      end
    end
  endtask

  task automatic test_snapshot_reset_sweep(input int offsets, input bit core_side);
    logic [31:0] value;

    for (int k = 0; k < offsets; k++) begin
      start_history();
      snapshot_busy_at_core_reset = 1'b0;
      fork
        write_register(12'h008, 32'h1);
        begin
          #(k * SWEEP_STEP_PS + $urandom_range(0, SWEEP_STEP_PS - 1));
          if (core_side) begin
            pulse_core_reset(RESET_PS);
          end else begin
            pulse_reg_reset(RESET_PS);
          end
        end
      join
      if (core_side) begin
        wait_core_running("snapshot core reset sweep");
        wait_snapshot_idle("snapshot core reset sweep");
        read_register(12'h00C, value);
        if (value[3] && snapshot_busy_at_core_reset) begin
          fail($sformatf("core reset at offset %0d during a snapshot left it valid", k));
        end
        outcome[value[3] ? "snapshot core reset: valid" : "snapshot core reset: voided"]++;
        if (value[3]) begin
          check_snapshot("snapshot ahead of a core reset", 1'b1);
        end else begin
          expect_register(12'h100, 32'h0, "COUNT0_LO of a voided snapshot");
        end
      end else begin
        wait_reg_release();
        expect_register(12'h00C, 32'h0, "STATUS after register reset");
        expect_register(12'h108, 32'h0, "COUNT1_LO after register reset");
      end
      take_snapshot("snapshot after reset sweep");
    end
  endtask

  task automatic test_scan_mode();
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    #3000;
    if (rst_n || hrst_n) begin
      fail("reset not asserted");
    end
    scan_mode = 1'b1;
    #1;
    if (!rst_n || !hrst_n) begin
      fail("scan_mode does not hold the resets off");
    end
    @(posedge scan_clk);
    #1;
    if (core_clk !== 1'b1 || reg_clk !== 1'b1) begin
      fail("clock roots do not follow scan_clk in scan mode");
    end
    @(negedge scan_clk);
    #1;
    if (core_clk !== 1'b0 || reg_clk !== 1'b0) begin
      fail("clock roots do not follow scan_clk in scan mode");
    end
    scan_mode = 1'b0;
    #1;
    if (rst_n || hrst_n) begin
      fail("resets not asserted on leaving scan mode");
    end
    @(posedge clk_core);
    #1;
    if (core_clk !== 1'b1) begin
      fail("core clock root after scan mode");
    end
    @(posedge hclk);
    #1;
    if (reg_clk !== 1'b1) begin
      fail("register clock root after scan mode");
    end
    #(RESET_PS);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    wait_reg_release();
    wait_core_running("after scan mode");
    clear_register_model();
  endtask

  // SEQUENCE
  // Both resets fall shortly after time zero, from a random start state.
  initial begin
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    #100;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    count_mode = 0;
    clear_register_model();
    bus_idle();
    hwdata = '0;
    $display("hclk phase %0d ps", hclk_phase);
    #(RESET_PS + $urandom_range(0, 3000));
    rst_core_n = 1'b1;
    #($urandom_range(0, 3000));
    hresetn = 1'b1;
    wait_reg_release();
    wait_core_running("power-up");

    test_register_map();
    test_back_to_back();
    test_commands(60);
    test_errors_in_core_reset();
    take_snapshot("snapshot");
    test_counter_carries();
    test_core_reset_sweep(220);
    test_reg_reset_sweep(180, 1'b0);
    test_reg_reset_sweep(180, 1'b1);
    test_snapshot_reset_sweep(180, 1'b1);
    test_snapshot_reset_sweep(100, 1'b0);
    test_scan_mode();
    test_commands(10);
    take_snapshot("final snapshot");

    $display("commands applied %0d, forgotten %0d", applied_total, forgotten_total);
    outcome["tracker forgot a command"] = forgotten_total;
    foreach (outcome[name]) begin
      $display("outcome %-36s %0d", name, outcome[name]);
      if (outcome[name] == 0) begin
        fail({"sweep never reached: ", name});
      end
    end
    if (outcome.num() != 11) begin
      fail($sformatf("%0d sweep outcomes seen, expected 11", outcome.num()));
    end
    if (failures != 0) begin
      $fatal(1, "FAIL regs_tb: %0d errors", failures);
    end
    $display("PASS regs_tb");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL regs_tb: time-out");
  end

endmodule
