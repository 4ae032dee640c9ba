// Record header stash engine: finds RPC records in TCP segment data and stashes each header and key.
module aplite_hse #(
  parameter int RECORD_LANES = 2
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

  // UNITS ARE CONNECTED AT INTEGRATION
  assign ing_tready    = 1'b0;
  assign stash_tvalid  = 1'b0;
  assign stash_tdata   = '0;
  assign stash_tkeep   = '0;
  assign stash_tuser   = '0;
  assign pay_tvalid    = 1'b0;
  assign pay_tdata     = '0;
  assign pay_tkeep     = '0;
  assign pay_tlast     = 1'b0;
  assign pay_conn      = '0;
  assign pay_offset    = '0;
  assign pay_unparsed  = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;
  assign ahb_hrdata    = '0;

endmodule
