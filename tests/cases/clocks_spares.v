module aplite_hse (clk_core, hclk, ing_tvalid, ing_tready, ahb_hsel, ahb_hreadyout);
  input clk_core;
  input hclk;
  input ing_tvalid;
  input ahb_hsel;
  output ing_tready;
  output ahb_hreadyout;

  // CLK_CORE TREE
  BUFx4_ASAP7_75t_L core_root (.A(clk_core), .Y(core_trunk));
  BUFx4_ASAP7_75t_L core_leaf_0 (.A(core_trunk), .Y(core_clk_0));
  BUFx4_ASAP7_75t_L core_leaf_1 (.A(core_trunk), .Y(core_clk_1));

  // CLK_CORE REGISTERS
  DFFHQNx1_ASAP7_75t_L ingress_q (.CLK(core_clk_0), .D(ing_tvalid), .QN(ingress_n));
  INVx1_ASAP7_75t_L middle_inv (.A(ingress_n), .Y(middle_d));
  DFFHQNx1_ASAP7_75t_L middle_q (.CLK(core_clk_1), .D(middle_d), .QN(middle_n));
  DFFHQNx1_ASAP7_75t_L ready_q (.CLK(core_clk_1), .D(middle_n), .QN(ready_n));
  INVx2_ASAP7_75t_L ready_out (.A(ready_n), .Y(ing_tready));

  // HCLK
  BUFx4_ASAP7_75t_L reg_root (.A(hclk), .Y(reg_clk));
  DFFHQNx1_ASAP7_75t_L select_q (.CLK(reg_clk), .D(ahb_hsel), .QN(select_n));
  DFFHQNx1_ASAP7_75t_L ready_reg_q (.CLK(reg_clk), .D(select_n), .QN(ahb_hreadyout));

  // SPARE CELLS, TIED OFF
  TIELOx1_ASAP7_75t_L spare_c0_r0_tielox1_0 (.L(spare_c0_r0_tielox1_0_net));
  SDFHx1_ASAP7_75t_L spare_c0_r0_sdfhx1_0 (.CLK(spare_c0_r0_tielox1_0_net), .D(spare_c0_r0_tielox1_0_net), .SE(spare_c0_r0_tielox1_0_net), .SI(spare_c0_r0_tielox1_0_net), .QN());
  NAND2x1_ASAP7_75t_L spare_c0_r0_nand2x1_0 (.A(spare_c0_r0_tielox1_0_net), .B(spare_c0_r0_tielox1_0_net), .Y());
endmodule
