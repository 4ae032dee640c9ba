// Stand-in top whose stash valid register has no reset, so it stays unknown.
module aplite_hse #(
  parameter int RECORD_LANES = 2
) (
  input  logic           clk_core,
  input  logic           hclk,
  input  logic           scan_clk,
  input  logic           rst_core_n,
  input  logic           hresetn,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,
  input  logic           ing_tvalid,
  output logic           ing_tready,
  input  logic [511:0]   ing_tdata,
  input  logic [63:0]    ing_tkeep,
  input  logic           ing_tlast,
  input  logic           ing_tfirst,
  input  logic [7:0]     ing_conn,
  input  logic [31:0]    ing_seq,
  input  logic [15:0]    ing_len,
  output logic           stash_tvalid,
  input  logic           stash_tready,
  output logic [1023:0]  stash_tdata,
  output logic [127:0]   stash_tkeep,
  output logic [15:0]    stash_tuser,
  output logic           pay_tvalid,
  input  logic           pay_tready,
  output logic [511:0]   pay_tdata,
  output logic [63:0]    pay_tkeep,
  output logic           pay_tlast,
  output logic [7:0]     pay_conn,
  output logic [31:0]    pay_offset,
  output logic           pay_unparsed,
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

  logic ready;

  assign scan_out    = '0;
  assign ing_tready  = ready & rst_core_n;
  assign stash_tdata = '0;
  assign stash_tkeep = '0;
  assign stash_tuser = '0;
  assign pay_tdata   = '0;
  assign pay_tkeep   = '0;
  assign pay_tlast   = 1'b0;
  assign pay_conn    = '0;
  assign pay_offset  = '0;
  assign pay_unparsed = 1'b0;
  assign ahb_hresp   = 1'b0;
  assign ahb_hrdata  = '0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ready      <= 1'b0;
      pay_tvalid <= 1'b0;
    end else begin
      ready      <= 1'b1;
      pay_tvalid <= (ing_tvalid && ing_tready) || (pay_tvalid && !pay_tready);
    end
  end

  always_ff @(posedge clk_core) begin
    stash_tvalid <= stash_tvalid ^ stash_tready;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
    end
  end

endmodule
