// Root clock muxes, reset synchronizers and the reset states carried between the two domains.
module hse_infra (
  input  logic clk_core,
  input  logic hclk,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic hresetn,
  input  logic scan_mode,
  output logic core_clk,          // clk_core domain root
  output logic reg_clk,           // hclk domain root
  output logic rst_n,             // core domain reset
  output logic hrst_n,            // hclk domain reset
  output logic core_rst_n_hclk,   // core domain reset, seen on hclk
  output logic hrst_n_core        // hclk domain reset, seen on clk_core
);

  // CLOCK ROOTS
  hse_clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_clk)
  );

  hse_clock_mux u_reg_clock_mux (
    .clk_func    (hclk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (reg_clk)
  );

  // RESET SYNCHRONIZERS
  hse_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  hse_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_async_n (hresetn),
    .scan_mode   (scan_mode),
    .rst_n       (hrst_n)
  );

  // RESET STATE INTO THE OTHER DOMAIN
  // Each side takes the synchronized reset of the other, not its pin, so it
  // never sees a release before the logic behind that reset has left it.
  hse_sync u_core_reset_to_hclk (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (core_rst_n_hclk)
  );

  hse_sync u_reg_reset_to_core (
    .clk (core_clk),
    .d   (hrst_n),
    .q   (hrst_n_core)
  );

endmodule
