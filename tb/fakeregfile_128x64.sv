// Behavioural model of the two-port 128x64 register file macro, with the pins of its LEF view.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] rows [128];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the row being written at the same edge gives x in the bits
  // written, so that a design relying on either order fails in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= (rows[raddr_in] & ~wmask_in) | (64'bx & wmask_in);
      end else begin
        rdata_out <= rows[raddr_in];
      end
    end
  end

endmodule
