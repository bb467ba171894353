module clos_egress
  import clos_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILES-1:0]            eg_valid,
  input  logic [TILES*FLIT_WIDTH-1:0] eg_flit,
  output logic [TILES-1:0]            eg_credit,
  output logic [PORTS-1:0]            sl_valid,
  output logic [PORTS*FLIT_WIDTH-1:0] sl_flit
);

  logic [PORTS-1:0] head_request [TILES];
  logic [TILES*FLIT_WIDTH-1:0] head_flit;
  logic [TILES-1:0] request [PORTS];
  logic [TILES-1:0] grant [PORTS];
  logic [TILES-1:0] pop;

  // input link fifos
  for (genvar m = 0; m < TILES; m++) begin : gen_fifo
    clos_egress_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (eg_valid[m]),
      .write_flit  (eg_flit[m*FLIT_WIDTH +: FLIT_WIDTH]),
      .pop         (pop[m]),
      .head_request(head_request[m]),
      .head_flit   (head_flit[m*FLIT_WIDTH +: FLIT_WIDTH])
    );
  end

  // requests by slice port
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int m = 0; m < TILES; m++) begin
        request[q][m] = head_request[m][q];
      end
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : gen_port
    clos_egress_port u_port (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .request  (request[q]),
      .head_flit(head_flit),
      .grant    (grant[q]),
      .sl_valid (sl_valid[q]),
      .sl_flit  (sl_flit[q*FLIT_WIDTH +: FLIT_WIDTH])
    );
  end

  // pops and credits
  always_comb begin
    pop = '0;
    for (int q = 0; q < PORTS; q++) begin
      pop = pop | grant[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_credit <= '0;
    end else begin
      eg_credit <= pop;
    end
  end

endmodule
