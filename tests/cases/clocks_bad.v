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
  HB1xp67_ASAP7_75t_L core_delay_0 (.A(core_trunk), .Y(core_delay_0));
  HB1xp67_ASAP7_75t_L core_delay_1 (.A(core_delay_0), .Y(core_delay_1));
  HB1xp67_ASAP7_75t_L core_delay_2 (.A(core_delay_1), .Y(core_delay_2));
  HB1xp67_ASAP7_75t_L core_delay_3 (.A(core_delay_2), .Y(core_delay_3));
  HB1xp67_ASAP7_75t_L core_delay_4 (.A(core_delay_3), .Y(core_delay_4));
  HB1xp67_ASAP7_75t_L core_delay_5 (.A(core_delay_4), .Y(core_delay_5));
  HB1xp67_ASAP7_75t_L core_delay_6 (.A(core_delay_5), .Y(core_delay_6));
  HB1xp67_ASAP7_75t_L core_delay_7 (.A(core_delay_6), .Y(core_delay_7));
  HB1xp67_ASAP7_75t_L core_delay_8 (.A(core_delay_7), .Y(core_delay_8));
  HB1xp67_ASAP7_75t_L core_delay_9 (.A(core_delay_8), .Y(core_delay_9));
  HB1xp67_ASAP7_75t_L core_delay_10 (.A(core_delay_9), .Y(core_delay_10));
  HB1xp67_ASAP7_75t_L core_delay_11 (.A(core_delay_10), .Y(core_delay_11));
  HB1xp67_ASAP7_75t_L core_delay_12 (.A(core_delay_11), .Y(core_delay_12));
  HB1xp67_ASAP7_75t_L core_delay_13 (.A(core_delay_12), .Y(core_delay_13));
  HB1xp67_ASAP7_75t_L core_delay_14 (.A(core_delay_13), .Y(core_delay_14));
  HB1xp67_ASAP7_75t_L core_delay_15 (.A(core_delay_14), .Y(core_delay_15));
  HB1xp67_ASAP7_75t_L core_delay_16 (.A(core_delay_15), .Y(core_delay_16));
  HB1xp67_ASAP7_75t_L core_delay_17 (.A(core_delay_16), .Y(core_delay_17));
  HB1xp67_ASAP7_75t_L core_delay_18 (.A(core_delay_17), .Y(core_delay_18));
  HB1xp67_ASAP7_75t_L core_delay_19 (.A(core_delay_18), .Y(core_delay_19));
  HB1xp67_ASAP7_75t_L core_delay_20 (.A(core_delay_19), .Y(core_delay_20));
  HB1xp67_ASAP7_75t_L core_delay_21 (.A(core_delay_20), .Y(core_delay_21));
  HB1xp67_ASAP7_75t_L core_delay_22 (.A(core_delay_21), .Y(core_delay_22));
  HB1xp67_ASAP7_75t_L core_delay_23 (.A(core_delay_22), .Y(core_delay_23));

  // CLK_CORE REGISTERS
  DFFHQNx1_ASAP7_75t_L ingress_q (.CLK(core_delay_23), .D(ing_tvalid), .QN(ingress_n));
  INVx1_ASAP7_75t_L middle_inv (.A(ingress_n), .Y(middle_d));
  DFFHQNx1_ASAP7_75t_L middle_q (.CLK(core_clk_1), .D(middle_d), .QN(middle_n));
  DFFHQNx1_ASAP7_75t_L ready_q (.CLK(core_clk_1), .D(middle_n), .QN(ready_n));
  DFFHQNx1_ASAP7_75t_L load_q_0 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_0));
  DFFHQNx1_ASAP7_75t_L load_q_1 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_1));
  DFFHQNx1_ASAP7_75t_L load_q_2 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_2));
  DFFHQNx1_ASAP7_75t_L load_q_3 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_3));
  DFFHQNx1_ASAP7_75t_L load_q_4 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_4));
  DFFHQNx1_ASAP7_75t_L load_q_5 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_5));
  DFFHQNx1_ASAP7_75t_L load_q_6 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_6));
  DFFHQNx1_ASAP7_75t_L load_q_7 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_7));
  DFFHQNx1_ASAP7_75t_L load_q_8 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_8));
  DFFHQNx1_ASAP7_75t_L load_q_9 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_9));
  DFFHQNx1_ASAP7_75t_L load_q_10 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_10));
  DFFHQNx1_ASAP7_75t_L load_q_11 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_11));
  DFFHQNx1_ASAP7_75t_L load_q_12 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_12));
  DFFHQNx1_ASAP7_75t_L load_q_13 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_13));
  DFFHQNx1_ASAP7_75t_L load_q_14 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_14));
  DFFHQNx1_ASAP7_75t_L load_q_15 (.CLK(core_delay_23), .D(middle_d), .QN(load_n_15));
  INVx2_ASAP7_75t_L ready_out (.A(ready_n), .Y(ing_tready));

  // HCLK
  BUFx4_ASAP7_75t_L reg_root (.A(hclk), .Y(reg_clk));
  DFFHQNx1_ASAP7_75t_L select_q (.CLK(reg_clk), .D(ahb_hsel), .QN(select_n));
  DFFHQNx1_ASAP7_75t_L ready_reg_q (.CLK(reg_clk), .D(select_n), .QN(ahb_hreadyout));
endmodule
