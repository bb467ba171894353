module clos_top (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  clos_tile \gen_tile[0].u_tile  (.clk(clk), .in_data(in_data), .out_data(out_data));
endmodule
