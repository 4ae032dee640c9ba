module counters_tb;

  import hse_pkg::*;

  localparam int RESET_PS   = 16000;   // minimum reset length
  localparam int POLL_LIMIT = 400;     // hclk cycles
  localparam int KEY_SPLIT  = 9;
  localparam int TRIALS     = 12;      // for each segment boundary

  // CLOCKS AND RESETS
  logic clk_core  = 1'b0;
  logic hclk      = 1'b0;
  logic scan_clk  = 1'b0;
  logic rst_core_n;
  logic hresetn;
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
  logic                      core_clk;
  logic                      reg_clk;
  logic                      rst_n;
  logic                      hrst_n;
  logic                      core_rst_n_hclk;
  logic                      hrst_n_core;
  logic                      snapshot_start;
  logic                      snapshot_busy;
  logic                      snapshot_valid;
  logic [COUNTERS-1:0][47:0] snapshot_copy;
  logic                      snapshot_take;
  logic                      snapshot_done;
  logic [COUNTERS-1:0][47:0] snapshot_count;
  logic [COUNTERS-1:0][1:0]  count_inc;

  // DESIGN UNDER TEST
  hse_infra u_infra (
    .clk_core        (clk_core),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .hresetn         (hresetn),
    .scan_mode       (1'b0),
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .hrst_n          (hrst_n),
    .core_rst_n_hclk (core_rst_n_hclk),
    .hrst_n_core     (hrst_n_core)
  );

  // The command port is tied off: no command is started here.
  hse_regs #(
    .RECORD_LANES (1)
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
    .reg_cmd_start    (),
    .reg_cmd_op       (),
    .reg_cmd_conn     (),
    .reg_cmd_seq      (),
    .reg_cmd_target   (),
    .reg_cmd_busy     (1'b0),
    .reg_cmd_result   (RESULT_DONE),
    .reg_cmd_expected ('0),
    .reg_entry        ('0),
    .reg_entry_valid  (1'b0),
    .reg_entry_held   (1'b0),
    .snapshot_start   (snapshot_start),
    .snapshot_busy    (snapshot_busy),
    .snapshot_valid   (snapshot_valid),
    .snapshot_copy    (snapshot_copy)
  );

  hse_snapshot_cdc u_snapshot_cdc (
    .hclk            (reg_clk),
    .hrst_n          (hrst_n),
    .core_rst_n_hclk (core_rst_n_hclk),
    .test_enable     (1'b0),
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
    .test_enable    (1'b0),
    .count_inc      (count_inc),
    .snapshot_take  (snapshot_take),
    .snapshot_done  (snapshot_done),
    .snapshot_count (snapshot_count)
  );

  // ERRORS
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("%t ERROR %s", $time, message);
    if (failures > 20) begin
      $fatal(1, "FAIL counters_tb: too many errors");
    end
  endtask

  // COUNT STIMULUS AND MODEL
  // Every counter takes 0 to 3 events a cycle. The model keeps each edge's totals while a
  // snapshot is judged, and the copy must equal the totals of one edge.
  logic [COUNTERS-1:0][47:0] model_total;
  logic [COUNTERS-1:0][47:0] history [$];
  logic [COUNTERS-1:0][47:0] preload_total;
  bit                        preload;
  bit                        recording;
  bit                        idle;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      model_total <= '0;
    end else if (preload) begin
      model_total <= preload_total;
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        model_total[n] <= model_total[n] + 48'(count_inc[n]);
      end
    end
    if (recording) begin
      history.push_back(model_total);
    end
    for (int n = 0; n < COUNTERS; n++) begin
      count_inc[n] <= idle ? 2'd0 : 2'($urandom);
    end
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

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
    transfer_t transfer;
    queue.delete();
    transfer.write = 1'b1;
    transfer.addr  = addr;
    transfer.wdata = value;
    queue.push_back(transfer);
    run_queue();
    if (queue[0].error) begin
      fail($sformatf("write 0x%03h: ERROR response", addr));
    end
  endtask

  task automatic read_registers(input logic [11:0] addresses [$], output logic [31:0] values [$]);
    queue.delete();
    foreach (addresses[i]) begin
      transfer_t transfer;
      transfer.write = 1'b0;
      transfer.addr  = addresses[i];
      transfer.wdata = '0;
      queue.push_back(transfer);
    end
    run_queue();
    values.delete();
    foreach (queue[i]) begin
      values.push_back(queue[i].rdata);
      if (queue[i].error) begin
        fail($sformatf("read 0x%03h: ERROR response", queue[i].addr));
      end
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    addresses.push_back(addr);
    read_registers(addresses, values);
    value = values[0];
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) begin
      @(posedge reg_clk);
    end
    #1;
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      read_register(12'h00C, value);
      polls++;
    end while (value[bit_index] && polls < POLL_LIMIT);
    if (value[bit_index]) begin
      fail($sformatf("%s: STATUS bit %0d still set", what, bit_index));
    end
  endtask

  // SNAPSHOT
  // Reads every COUNT register once the copy is valid and returns counter 9's copy. The copy
  // must equal the model at one edge recorded since the CONTROL write.
  task automatic take_snapshot(input string what, output logic [47:0] key_split_copy);
    logic [11:0]               addresses [$];
    logic [31:0]               values [$];
    logic [31:0]               status;
    logic [COUNTERS-1:0][47:0] copy;
    bit                        found = 1'b0;

    history.delete();
    recording = 1'b1;
    write_register(12'h008, 32'h1);
    wait_status_clear(2, what);
    read_register(12'h00C, status);
    if (!status[3]) begin
      fail({what, ": snapshot not valid"});
    end
    for (int n = 0; n < COUNTERS; n++) begin
      addresses.push_back(12'h100 + 12'(8 * n));
      addresses.push_back(12'h104 + 12'(8 * n));
    end
    addresses.push_back(12'h148);
    addresses.push_back(12'h14C);
    addresses.push_back(12'h150);
    addresses.push_back(12'h154);
    read_registers(addresses, values);
    recording = 1'b0;

    for (int n = 0; n < COUNTERS; n++) begin
      if (values[2 * n + 1][31:16] != 16'h0) begin
        fail($sformatf("%s: COUNT%0d_HI reads 0x%08h", what, n, values[2 * n + 1]));
      end
      copy[n] = {values[2 * n + 1][15:0], values[2 * n]};
    end
    key_split_copy = {values[2 * COUNTERS + 1][15:0], values[2 * COUNTERS]};
    if (values[2 * COUNTERS + 2] != 0 || values[2 * COUNTERS + 3] != 0) begin
      fail($sformatf("%s: 0x150 and 0x154 read 0x%08h 0x%08h", what, values[2 * COUNTERS + 2], values[2 * COUNTERS + 3]));
    end
    foreach (history[i]) begin
      if (history[i] == copy) begin
        found = 1'b1;
        if (history[i][KEY_SPLIT] != key_split_copy) begin
          fail($sformatf("%s: COUNT9 reads 0x%012h, expected 0x%012h", what, key_split_copy, history[i][KEY_SPLIT]));
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s: snapshot matches no single edge (COUNT9 read 0x%012h, %0d edges recorded)", what,
                     key_split_copy, history.size()));
    end
  endtask

  // PRELOAD
  // Counter 9's segment registers are forced to the start value for one edge while
  // nothing counts, so that the model and the counter begin together.
  task automatic preload_key_split(input logic [47:0] start);
    logic [COUNTERS-1:0][2:0][15:0] segments;
    idle = 1'b1;
    hclk_cycles(4);
    @(posedge core_clk);
    #1;
    segments                 = u_counters.segment;
    segments[KEY_SPLIT]      = start;
    preload_total            = model_total;
    preload_total[KEY_SPLIT] = start;
    force u_counters.segment = segments;
    preload                  = 1'b1;
    @(posedge core_clk);
    #1;
    release u_counters.segment;
    preload = 1'b0;
    idle    = 1'b0;
  endtask

  // SEGMENT CARRIES AND WRAP
  // Counter 9 starts a little below 2^16, 2^32 or 2^48 and counts across the boundary.
  // The first snapshot falls before or after it, the second well after it.
  int crossings [3][2];    // per boundary: snapshots before it, after it

  task automatic test_boundaries();
    logic [48:0] boundaries [3] = '{49'h1_0000, 49'h1_0000_0000, 49'h1_0000_0000_0000};
    logic [47:0] copy;
    for (int b = 0; b < 3; b++) begin
      for (int trial = 0; trial < TRIALS; trial++) begin
        logic [47:0] start = 48'(boundaries[b] - 49'($urandom_range(1, 120)));
        string       what = $sformatf("boundary %0d trial %0d", b, trial);
        preload_key_split(start);
        hclk_cycles(trial % 4);
        take_snapshot(what, copy);
        crossings[b][48'(copy - start) >= 48'(boundaries[b] - 49'(start))]++;
        hclk_cycles($urandom_range(0, 20));
        take_snapshot({what, " later"}, copy);
        crossings[b][48'(copy - start) >= 48'(boundaries[b] - 49'(start))]++;
      end
    end
  endtask

  // RESETS
  // A register reset leaves counter 9 counting, and a core reset clears it. The model
  // follows only the core reset, so the snapshots check both.
  task automatic test_resets();
    logic [47:0] copy;
    logic [31:0] value;
    preload_key_split(48'hFFFF_FFFF_FF00);
    take_snapshot("before the register reset", copy);

    hresetn = 1'b0;
    #(RESET_PS);
    hresetn = 1'b1;
    hclk_cycles(4);
    read_register(12'h148, value);
    if (value != 0) begin
      fail($sformatf("COUNT9_LO reads 0x%08h after the register reset", value));
    end
    take_snapshot("after the register reset", copy);

    rst_core_n = 1'b0;
    #(RESET_PS);
    rst_core_n = 1'b1;
    wait_status_clear(0, "core reset");
    take_snapshot("after the core reset", copy);
  endtask

  // SEQUENCE
  initial begin
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    idle       = 1'b0;
    preload    = 1'b0;
    recording  = 1'b0;
    #100;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    bus_idle();
    hwdata = '0;
    $display("hclk phase %0d ps", hclk_phase);
    #(RESET_PS + $urandom_range(0, 3000));
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    hclk_cycles(8);
    wait_status_clear(0, "power-up");

    if (COUNTERS <= KEY_SPLIT) begin
      $fatal(1, "FAIL counters_tb: %0d counters, so KEY_SPLIT is missing", COUNTERS);
    end
    test_boundaries();
    test_resets();

    foreach (crossings[b]) begin
      $display("boundary %0d: %0d snapshots before, %0d after", b, crossings[b][0], crossings[b][1]);
      if (crossings[b][0] == 0 || crossings[b][1] == 0) begin
        fail($sformatf("boundary %0d was not seen from both sides", b));
      end
    end
    if (failures != 0) begin
      $fatal(1, "FAIL counters_tb: %0d errors", failures);
    end
    $display("PASS counters_tb");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL counters_tb: time-out");
  end

endmodule
