`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS        = 16;
  localparam int  MARGIN        = 64;      // shifts past the longest chain
  localparam real SCAN_HALF_NS  = 5.0;

  // Functional clocks stay low and both reset ports stay asserted, because
  // scan_mode must select scan_clk and hold the internal resets off alone.
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  aplite_hse dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .hresetn    (hresetn),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LENGTHS AND POLARITY
  int length[CHAINS];
  bit invert[CHAINS];
  int cycles;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $fatal(1, "no +invert%0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + MARGIN;
  end

  // SHIFT
  // A random pattern enters every chain, one bit a scan_clk cycle, and each
  // bit must leave its own chain exactly its length later.
  bit   pattern[CHAINS][$];
  logic seen[CHAINS][$];

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom_range(1));
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(SCAN_HALF_NS - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #1.0;
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
    end

    // VERDICT
    begin
      int failed_chains;
      failed_chains = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int mismatches;
        int checked;
        mismatches = 0;
        checked = 0;
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          checked++;
          if (seen[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches++;
          end
        end
        $display("CHECK scan_shift_mismatches_chain%0d %0d 0 %s", chain, mismatches, mismatches == 0 ? "PASS" : "FAIL");
        if (mismatches != 0) begin
          failed_chains++;
          report_seen_length(chain);
        end
      end
      $display("NOTE %0d shifts of %0d chains", cycles, CHAINS);
      if (failed_chains != 0) begin
        $error("%0d chains do not shift", failed_chains);
      end
    end
    $finish;
  end

  // Finds the delay and polarity that the chain shows, to tell a broken chain
  // from one of another length.
  task automatic report_seen_length(input int chain);
    for (int delay = 0; delay < cycles - MARGIN / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit consistent;
        consistent = 1'b1;
        for (int cycle = delay; cycle < cycles && consistent; cycle++) begin
          if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ polarity[0])) begin
            consistent = 1'b0;
          end
        end
        if (consistent) begin
          $display("NOTE chain %0d shifts as %0d flops with %0s polarity, traced %0d", chain, delay,
                   polarity ? "inverted" : "plain", length[chain]);
          return;
        end
      end
    end
    $display("NOTE chain %0d shows no consistent delay", chain);
  endtask

endmodule
