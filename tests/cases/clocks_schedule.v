module aplite_hse (clk_core, hclk, ing_tvalid, ing_tready, ahb_hsel, ahb_hreadyout);
  input clk_core;
  input hclk;
  input ing_tvalid;
  input ahb_hsel;
  output ing_tready;
  output ahb_hreadyout;

  wire [63:0] read_data_0;
  wire [63:0] read_data_1;
  wire [63:0] read_data_2;
  wire [63:0] read_data_3;
  wire [63:0] read_data_4;
  wire [63:0] read_data_5;
  wire [63:0] read_data_6;
  wire [63:0] read_data_7;

  // CLK_CORE TREE
  BUFx12f_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core), .Y(core_root));
  BUFx12f_ASAP7_75t_L clkbuf_leaf_0_core (.A(core_root), .Y(core_leaf_0));
  BUFx4_ASAP7_75t_L clkbuf_leaf_1_core (.A(core_root), .Y(core_leaf_1));

  // MACRO CLOCK BUFFERS
  BUFx12f_ASAP7_75t_L macro_clock_buffer0 (.A(core_root), .Y(read_clk_0));
  BUFx12f_ASAP7_75t_L macro_clock_buffer1 (.A(core_leaf_0), .Y(write_clk_0));
  BUFx12f_ASAP7_75t_L macro_clock_buffer2 (.A(core_root), .Y(read_clk_1));
  BUFx12f_ASAP7_75t_L macro_clock_buffer3 (.A(core_leaf_0), .Y(write_clk_1));
  BUFx12f_ASAP7_75t_L macro_clock_buffer4 (.A(core_root), .Y(read_clk_2));
  BUFx12f_ASAP7_75t_L macro_clock_buffer5 (.A(core_leaf_0), .Y(write_clk_2));
  BUFx12f_ASAP7_75t_L macro_clock_buffer6 (.A(core_root), .Y(read_clk_3));
  BUFx12f_ASAP7_75t_L macro_clock_buffer7 (.A(core_leaf_0), .Y(write_clk_3));
  BUFx12f_ASAP7_75t_L macro_clock_buffer8 (.A(core_root), .Y(read_clk_4));
  BUFx12f_ASAP7_75t_L macro_clock_buffer9 (.A(core_leaf_0), .Y(write_clk_4));
  BUFx12f_ASAP7_75t_L macro_clock_buffer10 (.A(core_root), .Y(read_clk_5));
  BUFx12f_ASAP7_75t_L macro_clock_buffer11 (.A(core_leaf_0), .Y(write_clk_5));
  BUFx12f_ASAP7_75t_L macro_clock_buffer12 (.A(core_root), .Y(read_clk_6));
  BUFx12f_ASAP7_75t_L macro_clock_buffer13 (.A(core_leaf_0), .Y(write_clk_6));
  BUFx12f_ASAP7_75t_L macro_clock_buffer14 (.A(core_root), .Y(read_clk_7));
  BUFx12f_ASAP7_75t_L macro_clock_buffer15 (.A(core_leaf_0), .Y(write_clk_7));

  // REPAIR BUFFER
  BUFx2_ASAP7_75t_L wire7 (.A(core_leaf_1), .Y(state_clk));

  // MACROS
  fakeregfile_128x64 u_macro_0 (.rclk(read_clk_0), .wclk(write_clk_0), .ren_in(enable_n), .wen_in(enable_n), .rdata_out(read_data_0));
  fakeregfile_128x64 u_macro_1 (.rclk(read_clk_1), .wclk(write_clk_1), .ren_in(enable_n), .wen_in(enable_n), .rdata_out(read_data_1));
  fakeregfile_128x64 u_macro_2 (.rclk(read_clk_2), .wclk(write_clk_2), .ren_in(enable_n), .wen_in(enable_n), .rdata_out(read_data_2));
  fakeregfile_128x64 u_macro_3 (.rclk(read_clk_3), .wclk(write_clk_3), .ren_in(enable_n), .wen_in(enable_n), .rdata_out(read_data_3));
  fakeregfile_128x64 u_macro_4 (.rclk(read_clk_4), .wclk(write_clk_4), .ren_in(enable_n), .wen_in(enable_n), .rdata_out(read_data_4));
  fakeregfile_128x64 u_macro_5 (.rclk(read_clk_5), .wclk(write_clk_5), .ren_in(enable_n), .wen_in(enable_n), .rdata_out(read_data_5));
  fakeregfile_128x64 u_macro_6 (.rclk(read_clk_6), .wclk(write_clk_6), .ren_in(enable_n), .wen_in(enable_n), .rdata_out(read_data_6));
  fakeregfile_128x64 u_macro_7 (.rclk(read_clk_7), .wclk(write_clk_7), .ren_in(enable_n), .wen_in(enable_n), .rdata_out(read_data_7));

  // CLK_CORE REGISTERS
  DFFHQNx1_ASAP7_75t_L ingress_q (.CLK(core_leaf_0), .D(ing_tvalid), .QN(ingress_n));
  DFFHQNx1_ASAP7_75t_L enable_q (.CLK(core_leaf_0), .D(ingress_n), .QN(enable_n));
  INVx1_ASAP7_75t_L middle_inv (.A(ingress_n), .Y(middle_d));
  DFFHQNx1_ASAP7_75t_L state_q (.CLK(state_clk), .D(middle_d), .QN(state_n));
  DFFHQNx1_ASAP7_75t_L ready_q (.CLK(core_leaf_1), .D(state_n), .QN(ready_n));
  INVx2_ASAP7_75t_L ready_out (.A(ready_n), .Y(ing_tready));
  DFFHQNx1_ASAP7_75t_L read_q_0 (.CLK(core_leaf_1), .D(read_data_0[0]), .QN(read_n_0));
  DFFHQNx1_ASAP7_75t_L read_q_1 (.CLK(core_leaf_1), .D(read_data_1[0]), .QN(read_n_1));
  DFFHQNx1_ASAP7_75t_L read_q_2 (.CLK(core_leaf_1), .D(read_data_2[0]), .QN(read_n_2));
  DFFHQNx1_ASAP7_75t_L read_q_3 (.CLK(core_leaf_1), .D(read_data_3[0]), .QN(read_n_3));
  DFFHQNx1_ASAP7_75t_L read_q_4 (.CLK(core_leaf_1), .D(read_data_4[0]), .QN(read_n_4));
  DFFHQNx1_ASAP7_75t_L read_q_5 (.CLK(core_leaf_1), .D(read_data_5[0]), .QN(read_n_5));
  DFFHQNx1_ASAP7_75t_L read_q_6 (.CLK(core_leaf_1), .D(read_data_6[0]), .QN(read_n_6));
  DFFHQNx1_ASAP7_75t_L read_q_7 (.CLK(core_leaf_1), .D(read_data_7[0]), .QN(read_n_7));

  // HCLK
  BUFx4_ASAP7_75t_L clkbuf_0_hclk (.A(hclk), .Y(reg_clk));
  DFFHQNx1_ASAP7_75t_L select_q (.CLK(reg_clk), .D(ahb_hsel), .QN(select_n));
  DFFHQNx1_ASAP7_75t_L ready_reg_q (.CLK(reg_clk), .D(select_n), .QN(ahb_hreadyout));
endmodule
