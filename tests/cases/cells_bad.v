module aplite_hse (clk_core, ing_tvalid, ing_tready);
  input clk_core;
  input ing_tvalid;
  output ing_tready;

  DFFHQNx1_ASAP7_75t_L ingress_q (.CLK(clk_core), .D(hold_out), .QN(ingress_n));
  INVx1_ASAP7_75t_L ingress_inv (.A(ingress_n), .Y(ingress));
  NAND2xp5_ASAP7_75t_SL fast_nand (.A(ingress), .B(ingress), .Y(fast_n));
  INVx2_ASAP7_75t_SL fast_inv (.A(fast_n), .Y(fast_early));
  BUFx2_ASAP7_75t_SL fast_buf (.A(fast_early), .Y(fast));
  DFFHQNx1_ASAP7_75t_L ready_q (.CLK(clk_core), .D(fast), .QN(ready_n));
  INVx2_ASAP7_75t_L ready_out (.A(ready_n), .Y(ing_tready));

  // HOLD REPAIR
  HB4xp67_ASAP7_75t_L hold1 (.A(ing_tvalid), .Y(hold_mid));
  HB4xp67_ASAP7_75t_L hold2 (.A(hold_mid), .Y(hold_out));

  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_R fill_0 ();
endmodule
