// AHB-Lite slave and register file of the engine, on hclk.
module hse_regs #(
  parameter int RECORD_LANES = 2
) (
  input  logic                               hclk,
  input  logic                               hrst_n,
  input  logic                               core_rst_n_hclk,

  // AHB-LITE SLAVE
  input  logic                               ahb_hsel,
  input  logic [11:2]                        ahb_haddr,
  input  logic [1:0]                         ahb_htrans,
  input  logic                               ahb_hwrite,
  input  logic [31:0]                        ahb_hwdata,
  input  logic                               ahb_hready,
  output logic                               ahb_hreadyout,
  output logic                               ahb_hresp,
  output logic [31:0]                        ahb_hrdata,

  // COMMANDS
  output logic                               reg_cmd_start,
  output hse_pkg::cmd_op_t                   reg_cmd_op,
  output logic [7:0]                         reg_cmd_conn,
  output logic [31:0]                        reg_cmd_seq,
  output logic [7:0]                         reg_cmd_target,
  input  logic                               reg_cmd_busy,
  input  hse_pkg::cmd_result_t               reg_cmd_result,
  input  logic [31:0]                        reg_cmd_expected,
  input  hse_pkg::entry_t                    reg_entry,
  input  logic                               reg_entry_valid,
  input  logic                               reg_entry_held,

  // COUNTER SNAPSHOT
  output logic                               snapshot_start,
  input  logic                               snapshot_busy,
  input  logic                               snapshot_valid,
  input  logic [hse_pkg::COUNTERS-1:0][47:0] snapshot_copy
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONFIG       = 12'h004;
  localparam logic [11:0] ADDR_CONTROL      = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_CMD_CONN     = 12'h010;
  localparam logic [11:0] ADDR_CMD_SEQ      = 12'h014;
  localparam logic [11:0] ADDR_CMD_TARGET   = 12'h018;
  localparam logic [11:0] ADDR_CMD_OP       = 12'h01C;
  localparam logic [11:0] ADDR_CMD_STATUS   = 12'h020;
  localparam logic [11:0] ADDR_CMD_EXPECTED = 12'h024;
  localparam logic [11:0] ADDR_ENTRY_VALID  = 12'h028;
  localparam logic [31:0] ID_VALUE          = 32'h4853_4503;

  logic        access;
  logic        write_pending;       // data phase of an accepted write
  logic [11:2] write_address;
  logic        pending_cmd_start;
  logic        pending_snapshot_start;
  logic        cmd_busy_now;
  logic        snapshot_busy_now;
  logic        snapshot_readable;
  logic        core_in_reset;
  logic        refuse;
  logic [7:0]  cmd_conn_next;
  logic [31:0] cmd_seq_next;
  logic [7:0]  cmd_target_next;
  logic        register_write;
  logic [2:0]  entry_word;
  logic [4:0]  count_index;
  logic [31:0] read_data;
  logic        error_seen;          // STATUS bit 4, ERROR_SEEN
  logic        error_clear;
  logic        error_seen_next;

  // ADDRESS PHASE
  assign access        = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign core_in_reset = !core_rst_n_hclk;

  // A write in its data phase counts as done for the transfer behind it,
  // because both land at the same edge.
  assign pending_cmd_start      = write_pending && write_address == ADDR_CMD_OP[11:2];
  assign pending_snapshot_start = write_pending && write_address == ADDR_CONTROL[11:2] && ahb_hwdata[0];
  assign cmd_busy_now           = reg_cmd_busy || pending_cmd_start;
  assign snapshot_busy_now      = snapshot_busy || pending_snapshot_start;
  assign snapshot_readable      = snapshot_valid && !pending_snapshot_start;

  // CONTROL is refused on its address alone, since its data come a cycle
  // after the response has to be chosen.
  always_comb begin
    refuse = 1'b0;
    if (ahb_hwrite && ahb_haddr == ADDR_CMD_OP[11:2]) begin
      refuse = cmd_busy_now || core_in_reset;
    end
    if (ahb_hwrite && ahb_haddr == ADDR_CONTROL[11:2]) begin
      refuse = snapshot_busy_now || core_in_reset;
    end
  end

  // RESPONSE
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      write_pending <= 1'b0;
    end else if (access && refuse) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
      write_pending <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
      write_pending <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      write_pending <= access && ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (access) begin
      write_address <= ahb_haddr;
    end
  end

  // ERROR_SEEN
  // Every ERROR response sets it at the edge that starts the response. A
  // write of STATUS with bit 4 set clears it at the edge that ends its data
  // phase, and a set at the same edge wins. Only the register reset clears it.
  assign error_clear     = write_pending && write_address == ADDR_STATUS[11:2] && ahb_hwdata[4];
  assign error_seen_next = (access && refuse) || (error_seen && !error_clear);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= error_seen_next;
    end
  end

  // DATA PHASE WRITES
  assign register_write = write_pending && !reg_cmd_busy;

  always_comb begin
    cmd_conn_next   = reg_cmd_conn;
    cmd_seq_next    = reg_cmd_seq;
    cmd_target_next = reg_cmd_target;
    if (register_write && write_address == ADDR_CMD_CONN[11:2]) begin
      cmd_conn_next = ahb_hwdata[7:0];
    end
    if (register_write && write_address == ADDR_CMD_SEQ[11:2]) begin
      cmd_seq_next = ahb_hwdata;
    end
    if (register_write && write_address == ADDR_CMD_TARGET[11:2]) begin
      cmd_target_next = ahb_hwdata[7:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      reg_cmd_conn   <= '0;
      reg_cmd_seq    <= '0;
      reg_cmd_target <= '0;
    end else begin
      reg_cmd_conn   <= cmd_conn_next;
      reg_cmd_seq    <= cmd_seq_next;
      reg_cmd_target <= cmd_target_next;
    end
  end

  assign reg_cmd_start  = pending_cmd_start;
  assign reg_cmd_op     = hse_pkg::cmd_op_t'(ahb_hwdata[1:0]);
  assign snapshot_start = pending_snapshot_start;

  // READ DATA
  // Reads return the value after the current edge, so a read right behind
  // a write sees that write.
  assign entry_word  = ahb_haddr[4:2];
  assign count_index = ahb_haddr[7:3];

  always_comb begin
    read_data = '0;
    if (ahb_haddr[11:8] == 4'h1) begin
      if (snapshot_readable && count_index < 5'(hse_pkg::COUNTERS)) begin
        if (ahb_haddr[2]) begin
          read_data = {16'h0000, snapshot_copy[count_index][47:32]};
        end else begin
          read_data = snapshot_copy[count_index][31:0];
        end
      end
    end else if (ahb_haddr[11:5] == 7'h02) begin
      if (reg_entry_held) begin
        read_data = reg_entry[entry_word*32 +: 32];
      end
    end else begin
      case ({ahb_haddr, 2'b00})
        ADDR_ID:           read_data = ID_VALUE;
        ADDR_CONFIG:       read_data = 32'(RECORD_LANES);
        ADDR_STATUS:       read_data = {27'h0, error_seen_next, snapshot_readable, snapshot_busy_now, cmd_busy_now,
                                        core_in_reset};
        ADDR_CMD_CONN:     read_data = {24'h0, cmd_conn_next};
        ADDR_CMD_SEQ:      read_data = cmd_seq_next;
        ADDR_CMD_TARGET:   read_data = {24'h0, cmd_target_next};
        ADDR_CMD_STATUS:   read_data = {25'h0, reg_cmd_result, 3'b000, cmd_busy_now};
        ADDR_CMD_EXPECTED: read_data = reg_cmd_expected;
        ADDR_ENTRY_VALID:  read_data = {31'h0, reg_entry_valid};
        default:           read_data = '0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (access && !ahb_hwrite) begin
      ahb_hrdata <= read_data;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
