// Connection state table with write forwarding and the state read register of stage S1.
module hse_conn_table
  import hse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // READ REQUEST
  input  logic        s0_read,        // a first beat waits at the head of S0
  input  logic [7:0]  s0_conn,
  input  logic        take_s1,
  input  logic        cmd_read,
  input  logic [7:0]  cmd_conn,

  // PIPELINE OCCUPANCY
  input  logic        s1_valid,
  input  logic        s1_first,
  input  logic [7:0]  s1_conn,
  input  logic        s2_valid,
  input  logic [7:0]  s2_conn,
  input  logic        move_s2,

  // WRITE
  input  logic        write_load,
  input  logic [7:0]  write_conn,
  input  entry_t      write_entry,
  output logic        write_busy,

  // STATE
  output entry_t      s2_entry,
  output logic        s2_bypass,
  output entry_t      read_entry
);

  // READ ADDRESS
  // A waiting first beat reads its row at every edge, so the read needs no
  // late enable. Only the read at the edge where the beat enters S1 is used.
  logic [7:0] read_conn;
  logic       read_enable;
  logic       read_used;

  assign read_conn   = cmd_read ? cmd_conn : s0_conn;
  assign read_enable = cmd_read || s0_read;
  assign read_used   = cmd_read || (take_s1 && s0_read);

  // FORWARDING COMPARE
  logic       write_valid;
  logic [7:0] write_conn_q;
  entry_t     write_entry_q;
  entry_t     taken_entry;
  logic       hit_s1;
  logic       hit_s2;
  logic       hit_write;
  logic       forward_s1;
  logic       forward_s2;
  logic       forward_write;
  logic       read_bank;
  logic       compare_clk;

  assign hit_s1    = s1_valid && (s1_conn == read_conn);
  assign hit_s2    = s2_valid && (s2_conn == read_conn);
  assign hit_write = write_valid && (write_conn_q == read_conn);

  hse_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (read_used),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    forward_s1    <= hit_s1;
    forward_s2    <= hit_s2 && !hit_s1;
    forward_write <= hit_write && !hit_s1 && !hit_s2;
    read_bank     <= read_conn[7];
  end

  // MACROS
  logic [1:0]        bank_read;
  logic [1:0]        bank_write;
  logic [1:0][255:0] bank_data;

  assign bank_read[0]  = read_enable && !read_conn[7];
  assign bank_read[1]  = read_enable && read_conn[7];
  assign bank_write[0] = write_valid && !write_conn_q[7];
  assign bank_write[1] = write_valid && write_conn_q[7];

  hse_sram_2p u_bank0_macro0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[0]),
    .wen_in    (bank_write[0]),
    .raddr_in  (read_conn[6:0]),
    .waddr_in  (write_conn_q[6:0]),
    .wdata_in  (write_entry_q[63:0]),
    .wmask_in  ('1),
    .rdata_out (bank_data[0][63:0])
  );

  hse_sram_2p u_bank0_macro1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[0]),
    .wen_in    (bank_write[0]),
    .raddr_in  (read_conn[6:0]),
    .waddr_in  (write_conn_q[6:0]),
    .wdata_in  (write_entry_q[127:64]),
    .wmask_in  ('1),
    .rdata_out (bank_data[0][127:64])
  );

  hse_sram_2p u_bank0_macro2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[0]),
    .wen_in    (bank_write[0]),
    .raddr_in  (read_conn[6:0]),
    .waddr_in  (write_conn_q[6:0]),
    .wdata_in  (write_entry_q[191:128]),
    .wmask_in  ('1),
    .rdata_out (bank_data[0][191:128])
  );

  hse_sram_2p u_bank0_macro3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[0]),
    .wen_in    (bank_write[0]),
    .raddr_in  (read_conn[6:0]),
    .waddr_in  (write_conn_q[6:0]),
    .wdata_in  (write_entry_q[255:192]),
    .wmask_in  ('1),
    .rdata_out (bank_data[0][255:192])
  );

  hse_sram_2p u_bank1_macro0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[1]),
    .wen_in    (bank_write[1]),
    .raddr_in  (read_conn[6:0]),
    .waddr_in  (write_conn_q[6:0]),
    .wdata_in  (write_entry_q[63:0]),
    .wmask_in  ('1),
    .rdata_out (bank_data[1][63:0])
  );

  hse_sram_2p u_bank1_macro1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[1]),
    .wen_in    (bank_write[1]),
    .raddr_in  (read_conn[6:0]),
    .waddr_in  (write_conn_q[6:0]),
    .wdata_in  (write_entry_q[127:64]),
    .wmask_in  ('1),
    .rdata_out (bank_data[1][127:64])
  );

  hse_sram_2p u_bank1_macro2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[1]),
    .wen_in    (bank_write[1]),
    .raddr_in  (read_conn[6:0]),
    .waddr_in  (write_conn_q[6:0]),
    .wdata_in  (write_entry_q[191:128]),
    .wmask_in  ('1),
    .rdata_out (bank_data[1][191:128])
  );

  hse_sram_2p u_bank1_macro3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[1]),
    .wen_in    (bank_write[1]),
    .raddr_in  (read_conn[6:0]),
    .waddr_in  (write_conn_q[6:0]),
    .wdata_in  (write_entry_q[255:192]),
    .wmask_in  ('1),
    .rdata_out (bank_data[1][255:192])
  );

  // BANK MUX AND FORWARDING SELECT
  // A hit on the S1 beat is resolved later, in S2, from the update register.
  assign read_entry = forward_s2    ? write_entry_q
                    : forward_write ? taken_entry
                    : bank_data[read_bank];

  // WRITE REGISTER
  // A write goes to the macro at the edge after it is loaded, whether or not
  // the pipeline moves, and stays one more cycle in taken_entry for a read
  // that the macro served at that same edge.
  logic write_clk;
  logic taken_clk;

  hse_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  hse_clock_gate u_gate_taken (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  always_ff @(posedge write_clk) begin
    write_conn_q  <= write_conn;
    write_entry_q <= write_entry;
  end

  always_ff @(posedge taken_clk) begin
    taken_entry <= write_entry_q;
  end

  assign write_busy = write_valid;

  // HOLDING REGISTER
  // A first beat that cannot leave S1 at the edge after its read keeps the
  // read here, because the macro output and the forwarding sources move on.
  logic   read_pending;
  logic   hold_valid;
  entry_t hold_entry;
  logic   hold_clk;
  logic   state_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      hold_valid   <= 1'b0;
    end else begin
      read_pending <= take_s1 && s0_read;
      hold_valid   <= (hold_valid || (read_pending && !move_s2)) && !move_s2;
    end
  end

  hse_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (read_pending && !move_s2),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_entry <= read_entry;
  end

  // STATE READ REGISTER
  hse_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (move_s2 && s1_first),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    s2_entry  <= hold_valid ? hold_entry : read_entry;
    s2_bypass <= forward_s1;
  end

endmodule
