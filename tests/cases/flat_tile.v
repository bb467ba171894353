module clos_tile (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire launch_qn;
  wire capture_qn;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(in_data), .QN(launch_qn));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(launch_qn), .QN(capture_qn));
  BUFx2_ASAP7_75t_L out_buffer (.A(capture_qn), .Y(out_data));
endmodule
