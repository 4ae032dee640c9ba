// Record header stash engine: finds RPC records in TCP segment data and stashes each header and key.

// Record lanes: boundaries resolved per beat. One is the default; a design
// file that defines HSE_RECORD_LANES as 2 builds the two-lane derivative.
`ifndef HSE_RECORD_LANES
`define HSE_RECORD_LANES 1
`endif

module aplite_hse #(
  parameter int RECORD_LANES = `HSE_RECORD_LANES
) (
  // CLOCKS, RESETS, TEST
  input  logic           clk_core,
  input  logic           hclk,
  input  logic           scan_clk,
  input  logic           rst_core_n,
  input  logic           hresetn,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // INGRESS
  input  logic           ing_tvalid,
  output logic           ing_tready,
  input  logic [511:0]   ing_tdata,
  input  logic [63:0]    ing_tkeep,
  input  logic           ing_tlast,
  input  logic           ing_tfirst,
  input  logic [7:0]     ing_conn,
  input  logic [31:0]    ing_seq,
  input  logic [15:0]    ing_len,

  // STASH
  output logic           stash_tvalid,
  input  logic           stash_tready,
  output logic [1023:0]  stash_tdata,
  output logic [127:0]   stash_tkeep,
  output logic [15:0]    stash_tuser,

  // PAYLOAD
  output logic           pay_tvalid,
  input  logic           pay_tready,
  output logic [511:0]   pay_tdata,
  output logic [63:0]    pay_tkeep,
  output logic           pay_tlast,
  output logic [7:0]     pay_conn,
  output logic [31:0]    pay_offset,
  output logic           pay_unparsed,

  // REGISTERS
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic core_clk;
  logic reg_clk;
  logic rst_n;
  logic hrst_n;
  logic core_rst_n_hclk;
  logic hrst_n_core;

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

  // DATA PATH
  logic                                       pipe_en;
  logic                                       parse_valid;
  hse_pkg::beat_t                             parse_beat;
  hse_pkg::lane_t                             parse_lane [RECORD_LANES];
  hse_pkg::split_t                            parse_split;
  hse_pkg::notice_t                           parse_notice;
  logic [hse_pkg::COUNTERS-1:0][1:0]          count_inc;
  logic                                       parse_loaded;
  logic [1:0]                                 key_split_count;

  logic                                       cmd_valid;
  hse_pkg::cmd_op_t                           cmd_op;
  logic [7:0]                                 cmd_conn;
  logic [31:0]                                cmd_seq;
  logic [7:0]                                 cmd_target;
  logic                                       cmd_done;
  hse_pkg::cmd_result_t                       cmd_result;
  logic [31:0]                                cmd_expected;
  hse_pkg::entry_t                            cmd_entry;
  logic                                       cmd_entry_valid;

  hse_front #(
    .RECORD_LANES (RECORD_LANES)
  ) u_front (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_core_n),
    .test_enable     (scan_en),
    .ing_tvalid      (ing_tvalid),
    .ing_tready      (ing_tready),
    .ing_tdata       (ing_tdata),
    .ing_tkeep       (ing_tkeep),
    .ing_tlast       (ing_tlast),
    .ing_tfirst      (ing_tfirst),
    .ing_conn        (ing_conn),
    .ing_seq         (ing_seq),
    .ing_len         (ing_len),
    .pipe_en         (pipe_en),
    .parse_valid     (parse_valid),
    .parse_beat      (parse_beat),
    .parse_lane      (parse_lane),
    .parse_split     (parse_split),
    .parse_notice    (parse_notice),
    .count_inc       (count_inc[hse_pkg::TRACKER_COUNTERS-1:0]),
    .parse_loaded    (parse_loaded),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_conn        (cmd_conn),
    .cmd_seq         (cmd_seq),
    .cmd_target      (cmd_target),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .cmd_expected    (cmd_expected),
    .cmd_entry       (cmd_entry),
    .cmd_entry_valid (cmd_entry_valid)
  );

  logic                                       back_stash_tvalid;
  logic                                       back_pay_tvalid;

  hse_back #(
    .RECORD_LANES (RECORD_LANES)
  ) u_back (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .parse_valid     (parse_valid),
    .parse_beat      (parse_beat),
    .parse_lane      (parse_lane),
    .parse_split     (parse_split),
    .parse_notice    (parse_notice),
    .parse_loaded    (parse_loaded),
    .pipe_en         (pipe_en),
    .key_split_count (key_split_count),
    .stash_tvalid    (back_stash_tvalid),
    .stash_tready    (stash_tready),
    .stash_tdata     (stash_tdata),
    .stash_tkeep     (stash_tkeep),
    .stash_tuser     (stash_tuser),
    .pay_tvalid      (back_pay_tvalid),
    .pay_tready      (pay_tready),
    .pay_tdata       (pay_tdata),
    .pay_tkeep       (pay_tkeep),
    .pay_tlast       (pay_tlast),
    .pay_conn        (pay_conn),
    .pay_offset      (pay_offset),
    .pay_unparsed    (pay_unparsed)
  );

  // Both valids are held low by the raw core reset, as ing_tready is, so no
  // line or beat is offered at the edge where a core reset begins or, from
  // the flops' start state, at the first edge of a power-up reset.
  assign stash_tvalid = back_stash_tvalid && rst_core_n;
  assign pay_tvalid   = back_pay_tvalid && rst_core_n;

  // COUNTERS
  assign count_inc[hse_pkg::CNT_KEY_SPLIT] = key_split_count;

  logic                                       snapshot_take;
  logic                                       snapshot_done;
  logic [hse_pkg::COUNTERS-1:0][47:0]         snapshot_count;

  hse_counters u_counters (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .count_inc      (count_inc),
    .snapshot_take  (snapshot_take),
    .snapshot_done  (snapshot_done),
    .snapshot_count (snapshot_count)
  );

  // REGISTERS AND CROSSINGS
  logic                                       reg_cmd_start;
  hse_pkg::cmd_op_t                           reg_cmd_op;
  logic [7:0]                                 reg_cmd_conn;
  logic [31:0]                                reg_cmd_seq;
  logic [7:0]                                 reg_cmd_target;
  logic                                       reg_cmd_busy;
  hse_pkg::cmd_result_t                       reg_cmd_result;
  logic [31:0]                                reg_cmd_expected;
  hse_pkg::entry_t                            reg_entry;
  logic                                       reg_entry_valid;
  logic                                       reg_entry_held;
  logic                                       snapshot_start;
  logic                                       snapshot_busy;
  logic                                       snapshot_valid;
  logic [hse_pkg::COUNTERS-1:0][47:0]         snapshot_copy;

  logic                                       regs_hreadyout;
  logic                                       regs_hresp;

  hse_regs #(
    .RECORD_LANES (RECORD_LANES)
  ) u_regs (
    .hclk             (reg_clk),
    .hrst_n           (hrst_n),
    .core_rst_n_hclk  (core_rst_n_hclk),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr[11:2]),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (regs_hreadyout),
    .ahb_hresp        (regs_hresp),
    .ahb_hrdata       (ahb_hrdata),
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

  // While hresetn is low the slave is ready with an OKAY response from the
  // first hclk edge, whatever the response flops hold.
  assign ahb_hreadyout = regs_hreadyout || !hresetn;
  assign ahb_hresp     = regs_hresp && hresetn;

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

endmodule
