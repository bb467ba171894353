module clos_link_stage
  import clos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [FLIT_WIDTH-1:0] in_flit,
  output logic                  out_valid,
  output logic [FLIT_WIDTH-1:0] out_flit
);

  logic flit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // flit register
  clos_clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_flit <= in_flit;
  end

endmodule
