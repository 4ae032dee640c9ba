module aplite_hse (clk_core, hclk, scan_clk, rst_core_n, hresetn, scan_mode, scan_en, scan_in, scan_out);
  input clk_core;
  input hclk;
  input scan_clk;
  input rst_core_n;
  input hresetn;
  input scan_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  // CLOCK ROOTS
  INVx2_ASAP7_75t_L \u_infra.u_core_clock_mux.u_select_inv  (.A(scan_mode), .Y(core_select_func));
  NAND2x2_ASAP7_75t_SL \u_infra.u_core_clock_mux.u_func_nand  (.A(clk_core), .B(core_select_func), .Y(core_func_n));
  NAND2x2_ASAP7_75t_SL \u_infra.u_core_clock_mux.u_scan_nand  (.A(scan_clk), .B(scan_mode), .Y(core_scan_n));
  NAND2x2_ASAP7_75t_SL \u_infra.u_core_clock_mux.u_out_nand  (.A(core_func_n), .B(core_scan_n), .Y(core_clk));
  INVx2_ASAP7_75t_L \u_infra.u_reg_clock_mux.u_select_inv  (.A(scan_mode), .Y(reg_select_func));
  NAND2x2_ASAP7_75t_SL \u_infra.u_reg_clock_mux.u_func_nand  (.A(hclk), .B(reg_select_func), .Y(reg_func_n));
  NAND2x2_ASAP7_75t_SL \u_infra.u_reg_clock_mux.u_scan_nand  (.A(scan_clk), .B(scan_mode), .Y(reg_scan_n));
  NAND2x2_ASAP7_75t_SL \u_infra.u_reg_clock_mux.u_out_nand  (.A(reg_func_n), .B(reg_scan_n), .Y(reg_clk));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  ICGx2_ASAP7_75t_L \u_back.u_gate.u_icg  (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  // RESET SYNCHRONIZER, OFF THE CHAINS
  OR2x2_ASAP7_75t_L arm (.A(rst_core_n), .B(scan_mode), .Y(arm_n));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  DFFASRHQNx1_ASAP7_75t_L \u_infra.u_core_reset_sync.stage1$_DFF_PP0_  (.CLK(core_clk), .D(high), .RESETN(arm_n), .SETN(high), .QN(reset_stage1_n));
  INVx1_ASAP7_75t_L reset_inv (.A(reset_stage1_n), .Y(reset_stage1));
  DFFASRHQNx1_ASAP7_75t_L \u_infra.u_core_reset_sync.stage2$_DFF_PP0_  (.CLK(core_clk), .D(reset_stage1), .RESETN(arm_n), .SETN(high), .QN(reset_stage2_n));

  // CHAIN 0
  BUFx2_ASAP7_75t_L chain0_in (.A(scan_in[0]), .Y(chain0_si));
  SDFHx1_ASAP7_75t_L \u_front.a[0]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain0_si), .QN(a0_n));
  INVx1_ASAP7_75t_L chain0_inv (.A(a0_n), .Y(a0));
  SDFHx1_ASAP7_75t_L \u_front.a[1]$_DFF_P_  (.CLK(gated_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1_n));
  SDFHx2_ASAP7_75t_L \u_front.a[2]$_DFF_P_  (.CLK(core_clk), .D(a1_n), .SE(scan_en), .SI(a1_n), .QN(a2_n));
  BUFx2_ASAP7_75t_L chain0_out (.A(a2_n), .Y(scan_out[0]));

  // CHAINS 1 TO 13
  SDFHx1_ASAP7_75t_L \u_back.b[1]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(spare_q_n), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L \u_back.b[2]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L \u_back.b[3]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L \u_back.b[4]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L \u_back.b[5]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L \u_back.b[6]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L \u_back.b[7]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L \u_back.b[8]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L \u_back.b[9]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L \u_back.b[10]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L \u_back.b[11]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L \u_back.b[12]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L \u_back.b[13]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));

  // CHAIN 14
  SDFHx1_ASAP7_75t_L \u_cmd_cdc.u_request_sync.stage1$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(sync1_n));
  SDFHx1_ASAP7_75t_L \u_cmd_cdc.u_request_sync.stage2$_DFF_P_  (.CLK(core_clk), .D(sync1_n), .SE(scan_en), .SI(sync1_n), .QN(sync2_n));
  SDFHx1_ASAP7_75t_L \u_cmd_cdc.request_seen$_DFF_P_  (.CLK(core_clk), .D(sync2_n), .SE(scan_en), .SI(sync2_n), .QN(scan_out[14]));

  // CHAIN 15
  SDFHx1_ASAP7_75t_L \u_regs.c[0]$_DFF_P_  (.CLK(reg_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(c0_n));
  SDFHx1_ASAP7_75t_L \u_regs.c[1]$_DFF_P_  (.CLK(reg_clk), .D(c0_n), .SE(scan_en), .SI(c0_n), .QN(scan_out[15]));

  // SPARE CELLS, ONE SPLICED INTO CHAIN 1
  TIELOx1_ASAP7_75t_L spare_c0_r0_tielox1_0 (.L(spare_c0_r0_tielox1_0_net));
  SDFHx1_ASAP7_75t_L spare_c0_r0_sdfhx1_0 (.CLK(spare_c0_r0_tielox1_0_net), .D(spare_c0_r0_tielox1_0_net), .SE(scan_en), .SI(scan_in[1]), .QN(spare_q_n));
  SDFHx1_ASAP7_75t_L spare_c0_r0_sdfhx1_1 (.CLK(spare_c0_r0_tielox1_0_net), .D(spare_c0_r0_tielox1_0_net), .SE(spare_c0_r0_tielox1_0_net), .SI(spare_c0_r0_tielox1_0_net), .QN());
  NAND2x1_ASAP7_75t_L spare_c0_r0_nand2x1_0 (.A(spare_c0_r0_tielox1_0_net), .B(spare_c0_r0_tielox1_0_net), .Y());

endmodule
