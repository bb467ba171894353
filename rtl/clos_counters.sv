module clos_counters
  import clos_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CLUSTERS-1:0]    accepted,
  input  logic [CLUSTERS-1:0]    delivered,
  input  logic [TILES*TILES-1:0] link_valid,
  input  logic [TILES*TILES-1:0] link_win,
  output logic [31:0]            delivered_count,
  output logic [31:0]            loss_count,
  output logic                   idle
);

  localparam int LINKS = TILES * TILES;
  localparam int PORT_COUNT_WIDTH = $clog2(CLUSTERS + 1);
  localparam int LINK_COUNT_WIDTH = $clog2(LINKS + 1);

  // every queue entry, every egress link's credits and every slice register
  localparam int IN_FLIGHT_MAX = CLUSTERS * QUEUE_DEPTH + LINKS * EGRESS_DEPTH + CLUSTERS;
  localparam int IN_FLIGHT_WIDTH = $clog2(IN_FLIGHT_MAX + 1);

  logic [LINKS-1:0]            link_loss;
  logic [PORT_COUNT_WIDTH-1:0] accepted_step;
  logic [PORT_COUNT_WIDTH-1:0] delivered_step;
  logic [LINK_COUNT_WIDTH-1:0] loss_step;
  logic [IN_FLIGHT_WIDTH-1:0]  in_flight;

  assign link_loss = link_valid & ~link_win;

  // per-cycle counts
  // the count pipelines have no reset, because their inputs stay at zero
  // through the minimum core reset and flush them before the totals restart
  clos_top_popcount #(
    .WIDTH(CLUSTERS)
  ) u_accepted_count (
    .clk  (clk),
    .bits (accepted),
    .count(accepted_step)
  );

  clos_top_popcount #(
    .WIDTH(CLUSTERS)
  ) u_delivered_count (
    .clk  (clk),
    .bits (delivered),
    .count(delivered_step)
  );

  // losses of all 64 links
  clos_top_popcount #(
    .WIDTH(LINKS)
  ) u_loss_count (
    .clk  (clk),
    .bits (link_loss),
    .count(loss_step)
  );

  // totals
  clos_top_total #(
    .STEP_WIDTH(PORT_COUNT_WIDTH)
  ) u_delivered_total (
    .clk  (clk),
    .rst_n(rst_n),
    .step (delivered_step),
    .total(delivered_count)
  );

  clos_top_total #(
    .STEP_WIDTH(LINK_COUNT_WIDTH)
  ) u_loss_total (
    .clk  (clk),
    .rst_n(rst_n),
    .step (loss_step),
    .total(loss_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + IN_FLIGHT_WIDTH'(accepted_step) - IN_FLIGHT_WIDTH'(delivered_step);
  end

  assign idle = in_flight == '0;

endmodule
