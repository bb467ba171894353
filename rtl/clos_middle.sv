module clos_middle
  import clos_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILES-1:0]            mi_valid,
  input  logic [TILES*FLIT_WIDTH-1:0] mi_flit,
  output logic [TILES-1:0]            mi_win,
  output logic [TILES-1:0]            mo_valid,
  output logic [TILES*FLIT_WIDTH-1:0] mo_flit,
  input  logic [TILES-1:0]            mo_credit,
  output logic [TILES-1:0]            mo_avail
);

  logic [TILES-1:0] link_win [TILES];

  for (genvar e = 0; e < TILES; e++) begin : gen_link
    clos_middle_link #(
      .EGRESS(e)
    ) u_link (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .mi_valid(mi_valid),
      .mi_flit (mi_flit),
      .credit  (mo_credit[e]),
      .win     (link_win[e]),
      .mo_valid(mo_valid[e]),
      .mo_flit (mo_flit[e*FLIT_WIDTH +: FLIT_WIDTH]),
      .mo_avail(mo_avail[e])
    );
  end

  // wins back to the link stages
  always_comb begin
    mi_win = '0;
    for (int e = 0; e < TILES; e++) begin
      mi_win = mi_win | link_win[e];
    end
  end

endmodule
