module clos_top (clk, scan_en, scan_in, cl_flit);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input [7:0] cl_flit;
  wire _0001_;
  wire _0002_;
  wire _0003_;
  wire _0004_;

  DFFHQNx1_ASAP7_75t_L \gen_ingress[0].gen_middle[0].u_link.out_flit[0]$_DFF_P_  (.CLK(clk), .D(cl_flit[0]), .QN(_0001_));
  DFFHQNx1_ASAP7_75t_L \gen_ingress[0].gen_middle[0].u_link.out_flit[1]$_DFF_P_  (.CLK(clk), .D(cl_flit[1]), .QN(_0002_));
  DFFHQNx1_ASAP7_75t_L \gen_ingress[0].gen_middle[0].u_link.out_flit[2]$_DFF_P_  (.CLK(clk), .D(cl_flit[2]), .QN(_0003_));
  DFFHQNx1_ASAP7_75t_L \gen_ingress[0].gen_middle[0].u_link.out_flit[3]$_DFF_P_  (.CLK(clk), .D(cl_flit[3]), .QN(_0004_));
  clos_tile \gen_tile[0].u_tile  (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[0]), .cl_flit({cl_flit[3], cl_flit[2], cl_flit[1], cl_flit[0]}),
    .eg_flit({_0004_, _0003_, _0002_, _0001_}));
  clos_tile \gen_tile[1].u_tile  (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[1]), .cl_flit({cl_flit[7], cl_flit[6], cl_flit[5], cl_flit[4]}),
    .eg_flit({_0004_, _0003_, _0002_, _0001_}));
endmodule
