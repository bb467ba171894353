module clos_cfg_core
  import clos_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sync_rst_n,
  input  logic                scan_en,
  input  logic                request,
  input  logic                send_net_en,
  input  logic [CLUSTERS-1:0] send_port_en,
  output logic                acknowledge,
  input  logic [31:0]         delivered_count,
  input  logic [31:0]         loss_count,
  input  logic                idle,
  output logic [31:0]         status_delivered,
  output logic [31:0]         status_losses,
  output logic                status_idle,
  output logic                status_net_en,
  output logic [CLUSTERS-1:0] status_port_en,
  output logic [CLUSTERS-1:0] port_allowed
);

  logic                request_synced;
  logic                load;
  logic                word_seen;
  logic                first_word;
  logic                config_enable;
  logic                config_clk;
  logic                status_clk;
  logic                net_en;
  logic [CLUSTERS-1:0] port_en;

  // handshake
  clos_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request),
    .sync_out(request_synced)
  );

  assign load = request_synced & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

  // the first load after the reset may take a word that the apb side copied before the reset
  // ended, so the ports open only on the second load, whose word was copied after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
      first_word <= 1'b0;
    end else if (load) begin
      word_seen <= 1'b1;
      first_word <= word_seen;
    end
  end

  // configuration in force
  assign config_enable = load | !rst_n;

  clos_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (config_enable),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      net_en <= 1'b1;
      port_en <= '1;
    end else begin
      net_en <= send_net_en;
      port_en <= send_port_en;
    end
  end

  // status sample
  // no reset is needed, because the apb side copies it only after a load. the
  // echo takes the configuration in force before this edge, the one under
  // which the idle sample was counted, so that IDLE never reads 1 too early.
  clos_clock_gate u_status_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_delivered <= delivered_count;
    status_losses <= loss_count;
    status_idle <= idle;
    status_net_en <= net_en;
    status_port_en <= port_en;
  end

  // port gating
  // the synchronized reset closes the ports three cycles ahead of the reset
  // pipeline, as the limit on cl_ready after rst_n falls requires
  always_ff @(posedge clk) begin
    port_allowed <= {CLUSTERS{sync_rst_n & first_word & net_en}} & port_en;
  end

endmodule
