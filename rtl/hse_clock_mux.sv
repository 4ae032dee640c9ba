// Root clock mux of one domain, built from kit cells because the kit has no mux cell.
module hse_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;
  logic func_n;
  logic scan_n;

  // Select inverter is off the clock path
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select_scan),
    .Y (select_func)
  );

  // Each clock edge passes one series stack and one parallel stage,
  // so the NAND pair keeps the duty cycle. Clocks use pin A at both levels.
  NAND2x2_ASAP7_75t_SL u_func_nand (
    .A (clk_func),
    .B (select_func),
    .Y (func_n)
  );

  NAND2x2_ASAP7_75t_SL u_scan_nand (
    .A (clk_scan),
    .B (select_scan),
    .Y (scan_n)
  );

  NAND2x2_ASAP7_75t_SL u_out_nand (
    .A (func_n),
    .B (scan_n),
    .Y (clk_out)
  );

endmodule
