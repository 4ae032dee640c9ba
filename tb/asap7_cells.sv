// Behavioural models of the kit cells that the RTL instantiates.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module NAND2x2_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = !A | !B;

endmodule
