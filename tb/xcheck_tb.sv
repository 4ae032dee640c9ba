`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS  = 0.5;
  localparam real REG_HALF_NS   = 1.0;
  localparam real REG_PHASE_NS  = 0.3;
  localparam real SCAN_HALF_NS  = 5.0;
  localparam real RESET_NS      = 16.0;
  localparam int  RUN_CYCLES    = 240;     // clk_core cycles after both resets end
  localparam int  POLL_LIMIT    = 40;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CONTROL    = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_CMD_CONN   = 12'h010;
  localparam logic [11:0] REG_CMD_SEQ    = 12'h014;
  localparam logic [11:0] REG_CMD_TARGET = 12'h018;
  localparam logic [11:0] REG_CMD_OP     = 12'h01C;
  localparam logic [11:0] REG_CMD_STATUS = 12'h020;
  localparam logic [11:0] REG_COUNT0     = 12'h100;
  localparam logic [11:0] REG_UNMAPPED   = 12'h800;

  localparam logic [7:0]  CONNECTION     = 8'd5;
  localparam logic [31:0] START_SEQ      = 32'd1000;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_HALF_NS) clk_core = !clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_HALF_NS) hclk = !hclk;
  end

  always #(SCAN_HALF_NS) scan_clk = !scan_clk;

  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
  end

  // DESIGN
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = 'x;
  logic [15:0]   scan_out;
  logic          ing_tvalid = 1'b0;
  logic          ing_tready;
  logic [511:0]  ing_tdata = 'x;
  logic [63:0]   ing_tkeep = 'x;
  logic          ing_tlast = 1'bx;
  logic          ing_tfirst = 1'bx;
  logic [7:0]    ing_conn = 'x;
  logic [31:0]   ing_seq = 'x;
  logic [15:0]   ing_len = 'x;
  logic          stash_tvalid;
  logic          stash_tready = 1'b1;
  logic [1023:0] stash_tdata;
  logic [127:0]  stash_tkeep;
  logic [15:0]   stash_tuser;
  logic          pay_tvalid;
  logic          pay_tready = 1'b1;
  logic [511:0]  pay_tdata;
  logic [63:0]   pay_tkeep;
  logic          pay_tlast;
  logic [7:0]    pay_conn;
  logic [31:0]   pay_offset;
  logic          pay_unparsed;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = 'x;
  logic [1:0]    ahb_htrans = 'x;
  logic          ahb_hwrite = 1'bx;
  logic [2:0]    ahb_hsize = 'x;
  logic [2:0]    ahb_hburst = 'x;
  logic [3:0]    ahb_hprot = 'x;
  logic [31:0]   ahb_hwdata = 'x;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  // The engine is the only slave, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

  aplite_hse dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .hresetn       (hresetn),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_tvalid    (ing_tvalid),
    .ing_tready    (ing_tready),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_tfirst    (ing_tfirst),
    .ing_conn      (ing_conn),
    .ing_seq       (ing_seq),
    .ing_len       (ing_len),
    .stash_tvalid  (stash_tvalid),
    .stash_tready  (stash_tready),
    .stash_tdata   (stash_tdata),
    .stash_tkeep   (stash_tkeep),
    .stash_tuser   (stash_tuser),
    .pay_tvalid    (pay_tvalid),
    .pay_tready    (pay_tready),
    .pay_tdata     (pay_tdata),
    .pay_tkeep     (pay_tkeep),
    .pay_tlast     (pay_tlast),
    .pay_conn      (pay_conn),
    .pay_offset    (pay_offset),
    .pay_unparsed  (pay_unparsed),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // SEGMENTS
  // Each beat carries its own data, keep, flags and sideband.
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         first;
    logic         last;
    logic [7:0]   conn;
    logic [31:0]  seq;
    logic [15:0]  len;
  } beat_t;

  beat_t beats[$];
  bit    init_done = 1'b0;

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic void put_header(ref logic [7:0] bytes[], input int offset, input int length, input int key_length);
    bytes[offset]     = 8'(length >> 24);
    bytes[offset + 1] = 8'(length >> 16);
    bytes[offset + 2] = 8'(length >> 8);
    bytes[offset + 3] = 8'(length);
    bytes[offset + 4] = 8'(key_length);
  endfunction

  // Records are laid out in the segment's bytes, which are then cut into beats.
  function automatic void add_segment(input logic [7:0] conn, input logic [31:0] seq,
                                      input int length, input int records[$]);
    logic [7:0] bytes[];
    int         offset;
    int         count;

    bytes = new[(length + 63) / 64 * 64];
    foreach (bytes[index]) begin
      bytes[index] = 8'($urandom);
    end
    offset = 0;
    for (int record = 0; record + 1 < records.size(); record += 2) begin
      put_header(bytes, offset, records[record], records[record + 1]);
      offset += records[record];
    end

    count = (length + 63) / 64;
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      int    valid_bytes;
      valid_bytes = (index == count - 1) ? length - 64 * index : 64;
      for (int position = 0; position < 64; position++) begin
        beat.data[8*position +: 8] = bytes[64*index + position];
      end
      beat.keep  = valid_bytes == 64 ? '1 : (64'(1) << valid_bytes) - 1;
      beat.first = index == 0;
      beat.last  = index == count - 1;
      beat.conn  = conn;
      beat.seq   = seq;
      beat.len   = 16'(length);
      beats.push_back(beat);
    end
  endfunction

  // INGRESS
  // Data and sideband are unknown whenever no beat is offered, and ing_tfirst
  // inside a segment, because the engine reads none of them then.
  task automatic idle_ingress();
    ing_tvalid <= 1'b0;
    ing_tdata  <= 'x;
    ing_tkeep  <= 'x;
    ing_tlast  <= 1'bx;
    ing_tfirst <= 1'bx;
    ing_conn   <= 'x;
    ing_seq    <= 'x;
    ing_len    <= 'x;
  endtask

  task automatic offer(input beat_t beat, input bit mid_segment);
    ing_tvalid <= 1'b1;
    ing_tdata  <= beat.data;
    ing_tkeep  <= beat.keep;
    ing_tlast  <= beat.last;
    ing_tfirst <= mid_segment ? 1'bx : beat.first;
    ing_conn   <= beat.conn;
    ing_seq    <= beat.seq;
    ing_len    <= beat.len;
    do begin
      @(posedge clk_core);
    end while (ing_tready !== 1'b1);
  endtask

  int beats_in = 0;

  initial begin
    beat_t stray;
    int    wait_cycles;

    // A stray beat outside a segment, then segments of a valid and an unknown connection.
    stray.data  = random_data();
    stray.keep  = '1;
    stray.first = 1'b0;
    stray.last  = 1'b0;
    stray.conn  = CONNECTION;
    stray.seq   = 32'd0;
    stray.len   = 16'd64;
    beats.push_back(stray);
    add_segment(CONNECTION, START_SEQ, 100, '{48, 8, 52, 16});
    add_segment(8'd9, 32'd77, 64, '{64, 4});
    add_segment(CONNECTION, START_SEQ + 100, 200, '{40, 4, 96, 32, 64, 0});

    @(posedge rst_core_n);
    wait_cycles = 0;
    while (!init_done && wait_cycles < 120) begin
      @(posedge clk_core);
      wait_cycles++;
    end

    foreach (beats[index]) begin
      bit mid_segment;
      mid_segment = !beats[index].first && index > 0 && !beats[index - 1].last;
      offer(beats[index], mid_segment);
      beats_in++;
      if ($urandom_range(3) == 0) begin
        idle_ingress();
        @(posedge clk_core);
      end
    end
    idle_ingress();
  end

  // OUTPUT READY
  // Both receivers are ready through the power-up reset, so a valid that the start
  // state leaves high would be taken there.
  always @(posedge clk_core) begin
    stash_tready <= $urandom_range(4) != 0 || !rst_core_n;
    pay_tready   <= $urandom_range(4) != 0 || !rst_core_n;
  end

  // REGISTER PORT
  int bus_transfers = 0;

  // Left unknown until the first STATUS read, so a run that never makes that
  // read fails the checks on it.
  logic [31:0] status_after_reset = 'x;

  // Address and control are unknown while the engine is not selected, and the
  // write data outside the data phase of a write.
  task automatic bus_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 'x;
    ahb_haddr  <= 'x;
    ahb_hwrite <= 1'bx;
    ahb_hsize  <= 'x;
    ahb_hburst <= 'x;
    ahb_hprot  <= 'x;
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    bus_transfers++;
    @(negedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= {address[11:2], 2'bxx};
    ahb_hwrite <= write;
    ahb_hsize  <= 'x;
    ahb_hburst <= 3'($urandom);
    ahb_hprot  <= 4'($urandom);
    do begin
      @(posedge hclk);
    end while (ahb_hready !== 1'b1);

    @(negedge hclk);
    bus_idle();
    ahb_hwdata <= write ? write_data : 'x;
    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    response  = ahb_hresp;

    @(negedge hclk);
    ahb_hwdata <= 'x;
  endtask

  initial begin
    logic [31:0] data;
    logic        response;
    int          polls;

    @(posedge hresetn);
    repeat (3) @(posedge hclk);

    bus_transfer(0, REG_ID, 'x, data, response);
    polls = 0;
    do begin
      bus_transfer(0, REG_STATUS, 'x, data, response);
      if (polls == 0) begin
        status_after_reset = data;
      end
      polls++;
    end while (data[0] !== 1'b0 && polls < POLL_LIMIT);

    // INIT of the connection that the segments use
    bus_transfer(1, REG_CMD_CONN, 32'(CONNECTION), data, response);
    bus_transfer(1, REG_CMD_SEQ, START_SEQ, data, response);
    bus_transfer(1, REG_CMD_TARGET, 32'd7, data, response);
    bus_transfer(1, REG_CMD_OP, 32'd0, data, response);
    polls = 0;
    do begin
      bus_transfer(0, REG_CMD_STATUS, 'x, data, response);
      polls++;
    end while (data[0] !== 1'b0 && polls < POLL_LIMIT);
    init_done = 1'b1;

    bus_transfer(0, REG_CONFIG, 'x, data, response);
    bus_transfer(1, REG_CONTROL, 32'd1, data, response);
    bus_transfer(0, REG_STATUS, 'x, data, response);
    bus_transfer(0, REG_COUNT0, 'x, data, response);
    bus_transfer(0, REG_COUNT0 + 12'h008, 'x, data, response);
    bus_transfer(0, REG_UNMAPPED, 'x, data, response);
  end

  // CONTROL OUTPUTS
  bit released = 1'b0;
  int unknown_samples = 0;
  int payload_beats = 0;
  int stash_lines = 0;
  int core_edges = 0;

  always @(posedge clk_core) begin
    if (released) begin
      core_edges++;
      // scan_out shows the last flop of each chain, which is defined only in scan shift
      if ($isunknown({ing_tready, stash_tvalid, pay_tvalid})) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("NOTE %0.1f ns: ing_tready %b stash_tvalid %b pay_tvalid %b",
                   $realtime, ing_tready, stash_tvalid, pay_tvalid);
        end
      end
      if (pay_tvalid === 1'b1 && pay_tready) begin
        payload_beats++;
      end
      if (stash_tvalid === 1'b1 && stash_tready) begin
        stash_lines += (stash_tkeep[0] === 1'b1) + (stash_tkeep[64] === 1'b1);
      end
    end
  end

  always @(posedge hclk) begin
    if (released && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("NOTE %0.1f ns: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // OUTPUTS IN RESET
  int reset_core_edges = 0;
  int reset_register_edges = 0;
  int reset_bad_samples = 0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      reset_core_edges++;
      if (stash_tvalid !== 1'b0 || pay_tvalid !== 1'b0) begin
        reset_bad_samples++;
        if (reset_bad_samples <= 10) begin
          $display("NOTE %0.1f ns: in core reset stash_tvalid %b pay_tvalid %b", $realtime, stash_tvalid, pay_tvalid);
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      reset_register_edges++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        reset_bad_samples++;
        if (reset_bad_samples <= 10) begin
          $display("NOTE %0.1f ns: in register reset ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // VERDICT
  initial begin
    int failed;
    int status_unknown_bits;
    bit reset_passed;

    wait (rst_core_n && hresetn);
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);

    failed = 0;
    $display("NOTE %0d beats offered, %0d register transfers, %0d core edges sampled", beats_in, bus_transfers, core_edges);
    $display("CHECK xcheck_unknown_control_samples %0d 0 %s", unknown_samples, unknown_samples == 0 ? "PASS" : "FAIL");
    failed += unknown_samples != 0;

    // Without traffic the samples above prove little, so a run with no
    // payload beat or no stash line fails as well.
    $display("CHECK xcheck_payload_beats %0d 1 %s", payload_beats, payload_beats >= 1 ? "PASS" : "FAIL");
    failed += payload_beats < 1;
    $display("CHECK xcheck_stash_lines %0d 1 %s", stash_lines, stash_lines >= 1 ? "PASS" : "FAIL");
    failed += stash_lines < 1;

    // Both resets from their first edge. A run that samples fewer edges than the
    // 16 ns reset holds fails as well.
    $display("NOTE %0d clk_core and %0d hclk edges sampled in reset", reset_core_edges, reset_register_edges);
    reset_passed = reset_bad_samples == 0 && reset_core_edges >= 16 && reset_register_edges >= 8;
    $display("CHECK xcheck_reset_output_samples %0d 0 %s", reset_bad_samples, reset_passed ? "PASS" : "FAIL");
    failed += !reset_passed;

    // First STATUS read after the register reset
    status_unknown_bits = 0;
    for (int index = 0; index < 32; index++) begin
      status_unknown_bits += $isunknown(status_after_reset[index]);
    end
    $display("NOTE STATUS reads %h after the register reset", status_after_reset);
    $display("CHECK xcheck_error_seen_known %0d 0 %s", status_unknown_bits, status_unknown_bits == 0 ? "PASS" : "FAIL");
    failed += status_unknown_bits != 0;
    $display("CHECK xcheck_error_seen_value %b 0 %s", status_after_reset[4], status_after_reset[4] === 1'b0 ? "PASS" : "FAIL");
    failed += status_after_reset[4] !== 1'b0;

    if (failed != 0) begin
      $error("xcheck failed");
    end
    $finish;
  end

endmodule
