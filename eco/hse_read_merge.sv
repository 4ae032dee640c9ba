// Release 1.2 read data merged into the released AHB read path: COUNT9 and the ID revision.
module hse_read_merge (
  input  logic [31:0] released_read,       // D of ahb_hrdata in release 1.1
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        write_pending_n,     // registers give their complement
  input  logic [11:2] write_address_n,
  input  logic        snapshot_valid_n,
  input  logic [47:0] count9_n,
  output logic [31:0] merged_read
);

  localparam logic [11:2] ADDR_ID       = 10'h000;
  localparam logic [11:2] ADDR_CONTROL  = 10'h002;
  localparam logic [11:2] ADDR_COUNT9   = 10'h052;    // 0x148 and 0x14C, bit 2 apart

  logic read;
  logic readable;
  logic read_id;
  logic read_count9;
  logic [31:0] count9_word;

  // SELECT
  // Release 1.1 reads zero at COUNT9, so its read data can be ORed there.
  assign read        = ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite;
  assign readable    = !snapshot_valid_n
                       && !(!write_pending_n && ~write_address_n == ADDR_CONTROL && ahb_hwdata[0]);
  assign read_id     = read && ahb_haddr == ADDR_ID;
  assign read_count9 = read && readable && ahb_haddr[11:3] == ADDR_COUNT9[11:3];
  assign count9_word = ahb_haddr[2] ? {16'h0000, ~count9_n[47:32]} : ~count9_n[31:0];

  // MERGE
  // ID 0x4853_4501 becomes 0x4853_4502.
  always_comb begin
    merged_read = released_read;
    if (read_id) begin
      merged_read[1:0] = 2'b10;
    end
    if (read_count9) begin
      merged_read = released_read | count9_word;
    end
  end

endmodule
