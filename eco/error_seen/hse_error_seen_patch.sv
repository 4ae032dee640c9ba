// STATUS bit 4 (ERROR_SEEN) and ID revision 3 on the released nets of release 1.3.
module hse_error_seen_patch (
  // ADDRESS PHASE
  input  logic        access,              // ahb_hsel, ahb_htrans[1] and ahb_hready
  input  logic        ahb_hwrite,
  input  logic [11:2] ahb_haddr,

  // DATA PHASE
  input  logic        ahb_hwdata_4,
  input  logic        write_pending_n,     // QN of write_pending
  input  logic [11:2] write_address_n,     // QN of write_address

  // FLAG
  input  logic        hreadyout_next,      // D of ahb_hreadyout
  input  logic        reg_in_reset,        // register domain in reset
  input  logic        error_seen_n,        // QN of the flag's flop
  output logic        error_seen_next,

  // READ DATA
  input  logic        hrdata0_released,    // D of ahb_hrdata[0] in release 1.3
  input  logic        hrdata4_released,    // D of ahb_hrdata[4] in release 1.3
  output logic        hrdata0_next,
  output logic        hrdata4_next
);

  localparam logic [11:2] STATUS_N = ~10'h003;

  logic clear;
  logic hold;
  logic read_base;

  // FLAG
  // hreadyout_next is low exactly when an ERROR response starts outside the
  // register reset, so its complement is the set term.
  assign clear           = !write_pending_n && write_address_n == STATUS_N && ahb_hwdata_4;
  assign hold            = !error_seen_n && !clear;
  assign error_seen_next = !hreadyout_next || (!reg_in_reset && hold);

  // READ DATA
  // A read has hwrite low, so nothing refuses it and the flag after the edge is hold.
  assign read_base    = access && !ahb_hwrite && ahb_haddr[11:4] == 8'h00;
  assign hrdata0_next = hrdata0_released || (read_base && ahb_haddr[3:2] == 2'b00);
  assign hrdata4_next = hrdata4_released || (read_base && ahb_haddr[3:2] == 2'b11 && hold);

endmodule
