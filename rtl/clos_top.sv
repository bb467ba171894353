module clos_top
  import clos_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pclk,
  input  logic                           presetn,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,
  input  logic [CLUSTERS-1:0]            cl_valid,
  input  logic [CLUSTERS*FLIT_WIDTH-1:0] cl_flit,
  output logic [CLUSTERS-1:0]            cl_ready,
  output logic [CLUSTERS-1:0]            sl_valid,
  output logic [CLUSTERS*FLIT_WIDTH-1:0] sl_flit,
  input  logic [11:0]                    apb_paddr,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr
);

  localparam int TILE_ID_WIDTH = $clog2(TILES);
  localparam int TILE_FLITS = PORTS * FLIT_WIDTH;

  logic                core_rst_n_synced;
  logic                core_rst_n_stage1;
  logic                core_rst_n_stage2;
  logic [TILES-1:0]    tile_rst_n;
  logic [TILES-1:0]    middle_rst_n;
  logic                apb_rst_n;

  logic [CLUSTERS-1:0] port_allowed;
  logic [CLUSTERS-1:0] tile_cl_valid;
  logic [CLUSTERS-1:0] tile_cl_ready;
  logic [CLUSTERS-1:0] accepted;

  // tile buses, indexed [tile][tile at the other end]
  logic [TILES-1:0][TILES-1:0]                 up_valid;
  logic [TILES-1:0][TILES-1:0][FLIT_WIDTH-1:0] up_flit;
  logic [TILES-1:0][TILES-1:0]                 up_win;
  logic [TILES-1:0][TILES-1:0]                 mi_valid;
  logic [TILES-1:0][TILES-1:0][FLIT_WIDTH-1:0] mi_flit;
  logic [TILES-1:0][TILES-1:0]                 mi_win;
  logic [TILES-1:0][TILES-1:0]                 mo_valid;
  logic [TILES-1:0][TILES-1:0][FLIT_WIDTH-1:0] mo_flit;
  logic [TILES-1:0][TILES-1:0]                 mo_credit;
  logic [TILES-1:0][TILES-1:0]                 mo_avail;
  logic [TILES-1:0][TILES-1:0]                 eg_valid;
  logic [TILES-1:0][TILES-1:0][FLIT_WIDTH-1:0] eg_flit;
  logic [TILES-1:0][TILES-1:0]                 eg_credit;

  logic                request;
  logic                acknowledge;
  logic                send_net_en;
  logic [CLUSTERS-1:0] send_port_en;
  logic [31:0]         delivered_count;
  logic [31:0]         loss_count;
  logic                idle;
  logic [31:0]         status_delivered;
  logic [31:0]         status_losses;
  logic                status_idle;
  logic                status_net_en;
  logic [CLUSTERS-1:0] status_port_en;

  // core reset pipeline
  clos_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n_synced)
  );

  always_ff @(posedge clk) begin
    core_rst_n_stage1 <= core_rst_n_synced;
    core_rst_n_stage2 <= core_rst_n_stage1;
  end

  // second stage, one copy for each tile, since one register could not
  // reach all eight reset pins within a cycle
  for (genvar t = 0; t < TILES; t++) begin : gen_tile_reset
    logic core_rst_n;

    always_ff @(posedge clk) begin
      core_rst_n <= core_rst_n_stage1;
    end

    assign tile_rst_n[t] = core_rst_n;
  end

  // third stage, one copy beside the link stages of each middle switch, to
  // match the stage inside every tile
  for (genvar m = 0; m < TILES; m++) begin : gen_middle_reset
    logic core_rst_n;

    always_ff @(posedge clk) begin
      core_rst_n <= core_rst_n_stage2;
    end

    assign middle_rst_n[m] = core_rst_n;
  end

  // apb reset
  clos_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .async_rst_n(presetn),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  // cluster port gating
  assign tile_cl_valid = cl_valid & port_allowed;
  assign cl_ready = tile_cl_ready & port_allowed;
  assign accepted = cl_valid & cl_ready;

  // tiles
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    clos_tile u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n[t]),
      .tile_id  (TILE_ID_WIDTH'(t)),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .scan_in  (scan_in[t*TILE_CHAINS+:TILE_CHAINS]),
      .scan_out (scan_out[t*TILE_CHAINS+:TILE_CHAINS]),
      .cl_valid (tile_cl_valid[t*PORTS+:PORTS]),
      .cl_flit  (cl_flit[t*TILE_FLITS+:TILE_FLITS]),
      .cl_ready (tile_cl_ready[t*PORTS+:PORTS]),
      .sl_valid (sl_valid[t*PORTS+:PORTS]),
      .sl_flit  (sl_flit[t*TILE_FLITS+:TILE_FLITS]),
      .up_valid (up_valid[t]),
      .up_flit  (up_flit[t]),
      .up_win   (up_win[t]),
      .up_avail (mo_avail),
      .mi_valid (mi_valid[t]),
      .mi_flit  (mi_flit[t]),
      .mi_win   (mi_win[t]),
      .mo_valid (mo_valid[t]),
      .mo_flit  (mo_flit[t]),
      .mo_credit(mo_credit[t]),
      .mo_avail (mo_avail[t]),
      .eg_valid (eg_valid[t]),
      .eg_flit  (eg_flit[t]),
      .eg_credit(eg_credit[t])
    );
  end

  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // ingress to middle, registered at the top
  for (genvar i = 0; i < TILES; i++) begin : gen_ingress
    for (genvar m = 0; m < TILES; m++) begin : gen_middle
      clos_link_stage u_link (
        .clk      (clk),
        .rst_n    (middle_rst_n[m]),
        .scan_en  (scan_en),
        .in_valid (up_valid[i][m]),
        .in_flit  (up_flit[i][m]),
        .out_valid(mi_valid[m][i]),
        .out_flit (mi_flit[m][i])
      );

      assign up_win[i][m] = mi_win[m][i];
    end
  end

  // middle to egress, unregistered
  for (genvar m = 0; m < TILES; m++) begin : gen_egress_link
    for (genvar e = 0; e < TILES; e++) begin : gen_egress
      assign eg_valid[e][m] = mo_valid[m][e];
      assign eg_flit[e][m] = mo_flit[m][e];
      assign mo_credit[m][e] = eg_credit[e][m];
    end
  end

  // counters
  clos_counters u_counters (
    .clk            (clk),
    .rst_n          (middle_rst_n[0]),
    .accepted       (accepted),
    .delivered      (sl_valid),
    .link_valid     (mi_valid),
    .link_win       (mi_win),
    .delivered_count(delivered_count),
    .loss_count     (loss_count),
    .idle           (idle)
  );

  // configuration and status crossing
  clos_cfg_core u_cfg_core (
    .clk             (clk),
    .rst_n           (middle_rst_n[0]),
    .sync_rst_n      (core_rst_n_synced),
    .scan_en         (scan_en),
    .request         (request),
    .send_net_en     (send_net_en),
    .send_port_en    (send_port_en),
    .acknowledge     (acknowledge),
    .delivered_count (delivered_count),
    .loss_count      (loss_count),
    .idle            (idle),
    .status_delivered(status_delivered),
    .status_losses   (status_losses),
    .status_idle     (status_idle),
    .status_net_en   (status_net_en),
    .status_port_en  (status_port_en),
    .port_allowed    (port_allowed)
  );

  clos_apb_regs u_apb_regs (
    .clk             (pclk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .send_net_en     (send_net_en),
    .send_port_en    (send_port_en),
    .acknowledge     (acknowledge),
    .status_delivered(status_delivered),
    .status_losses   (status_losses),
    .status_idle     (status_idle),
    .status_net_en   (status_net_en),
    .status_port_en  (status_port_en)
  );

endmodule
