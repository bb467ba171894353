module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // a nonblocking latch keeps flops on the gated clock from seeing this edge's new enable
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
