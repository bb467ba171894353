module clos_tile
  import clos_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  tile_id,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out,
  input  logic [PORTS-1:0]            cl_valid,
  input  logic [PORTS*FLIT_WIDTH-1:0] cl_flit,
  output logic [PORTS-1:0]            cl_ready,
  output logic [PORTS-1:0]            sl_valid,
  output logic [PORTS*FLIT_WIDTH-1:0] sl_flit,
  output logic [TILES-1:0]            up_valid,
  output logic [TILES*FLIT_WIDTH-1:0] up_flit,
  input  logic [TILES-1:0]            up_win,
  input  logic [TILES*TILES-1:0]      up_avail,
  input  logic [TILES-1:0]            mi_valid,
  input  logic [TILES*FLIT_WIDTH-1:0] mi_flit,
  output logic [TILES-1:0]            mi_win,
  output logic [TILES-1:0]            mo_valid,
  output logic [TILES*FLIT_WIDTH-1:0] mo_flit,
  input  logic [TILES-1:0]            mo_credit,
  output logic [TILES-1:0]            mo_avail,
  input  logic [TILES-1:0]            eg_valid,
  input  logic [TILES*FLIT_WIDTH-1:0] eg_flit,
  output logic [TILES-1:0]            eg_credit
);

  logic core_rst_n;

  // last stage of the core reset pipeline
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

  clos_ingress u_ingress (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .tile_id  (tile_id),
    .scan_en  (scan_en),
    .cl_valid (cl_valid),
    .cl_flit  (cl_flit),
    .cl_ready (cl_ready),
    .up_valid (up_valid),
    .up_flit  (up_flit),
    .up_win   (up_win),
    .up_avail (up_avail)
  );

  clos_middle u_middle (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .mi_valid (mi_valid),
    .mi_flit  (mi_flit),
    .mi_win   (mi_win),
    .mo_valid (mo_valid),
    .mo_flit  (mo_flit),
    .mo_credit(mo_credit),
    .mo_avail (mo_avail)
  );

  clos_egress u_egress (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .eg_valid (eg_valid),
    .eg_flit  (eg_flit),
    .eg_credit(eg_credit),
    .sl_valid (sl_valid),
    .sl_flit  (sl_flit)
  );

endmodule
