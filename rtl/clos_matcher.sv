module clos_matcher
  import clos_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [PORTS-1:0][TILES-1:0]                  first_request,
  input  logic [PORTS-1:0][TILES-1:0][QUEUE_DEPTH-1:0] first_candidate,
  input  logic [PORTS-1:0][TILES-1:0]                  second_request,
  input  logic [PORTS-1:0][TILES-1:0][QUEUE_DEPTH-1:0] second_candidate,
  output logic [PORTS-1:0][QUEUE_DEPTH-1:0]            chosen,
  output logic [TILES-1:0][PORTS-1:0]                  match_port,
  output logic [PORTS-1:0][QUEUE_DEPTH-1:0]            match_entry
);

  // round-robin pointers, one-hot
  logic [TILES-1:0][PORTS-1:0] grant_pointer;
  logic [PORTS-1:0][TILES-1:0] accept_pointer;

  // iteration 1 result of the next allocation
  logic [PORTS-1:0]                  early_valid;
  logic [PORTS-1:0][TILES-1:0]       early_uplink;
  logic [PORTS-1:0][QUEUE_DEPTH-1:0] early_entry;

  logic [TILES-1:0][PORTS-1:0]       first_asking;
  logic [TILES-1:0][PORTS-1:0]       first_grant;
  logic [PORTS-1:0][TILES-1:0]       first_offer;
  logic [PORTS-1:0][TILES-1:0]       first_accept;
  logic [PORTS-1:0][QUEUE_DEPTH-1:0] first_entry;

  logic [TILES-1:0]                  early_taken;
  logic [TILES-1:0][PORTS-1:0]       second_asking;
  logic [TILES-1:0][PORTS-1:0]       second_grant;
  logic [PORTS-1:0][TILES-1:0]       second_offer;
  logic [PORTS-1:0][TILES-1:0]       second_accept;
  logic [PORTS-1:0][QUEUE_DEPTH-1:0] second_entry;

  logic [PORTS-1:0]                  dropped;
  logic [PORTS-1:0][TILES-1:0]       first_kept;
  logic [TILES-1:0][PORTS-1:0]       first_accept_by_uplink;

  // requests per uplink
  always_comb begin
    early_taken = '0;
    for (int port = 0; port < PORTS; port++) begin
      early_taken = early_taken | (early_uplink[port] & {TILES{early_valid[port]}});
    end
    for (int uplink = 0; uplink < TILES; uplink++) begin
      for (int port = 0; port < PORTS; port++) begin
        first_asking[uplink][port] = first_request[port][uplink];
        second_asking[uplink][port] = second_request[port][uplink] & ~early_valid[port] & ~early_taken[uplink];
      end
    end
  end

  // grant and accept
  for (genvar uplink = 0; uplink < TILES; uplink++) begin : g_grant
    clos_matcher_arbiter #(
      .WIDTH(PORTS)
    ) u_first_grant (
      .request(first_asking[uplink]),
      .pointer(grant_pointer[uplink]),
      .grant  (first_grant[uplink])
    );

    clos_matcher_arbiter #(
      .WIDTH(PORTS)
    ) u_second_grant (
      .request(second_asking[uplink]),
      .pointer(grant_pointer[uplink]),
      .grant  (second_grant[uplink])
    );
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int uplink = 0; uplink < TILES; uplink++) begin
        first_offer[port][uplink] = first_grant[uplink][port];
        second_offer[port][uplink] = second_grant[uplink][port];
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_accept
    clos_matcher_arbiter #(
      .WIDTH(TILES)
    ) u_first_accept (
      .request(first_offer[port]),
      .pointer(accept_pointer[port]),
      .grant  (first_accept[port])
    );

    clos_matcher_arbiter #(
      .WIDTH(TILES)
    ) u_second_accept (
      .request(second_offer[port]),
      .pointer(accept_pointer[port]),
      .grant  (second_accept[port])
    );
  end

  // oldest entry behind the accepted uplink
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      first_entry[port] = '0;
      second_entry[port] = '0;
      for (int uplink = 0; uplink < TILES; uplink++) begin
        first_entry[port] = first_entry[port] | (first_candidate[port][uplink] & {QUEUE_DEPTH{first_accept[port][uplink]}});
        second_entry[port] = second_entry[port] | (second_candidate[port][uplink] & {QUEUE_DEPTH{second_accept[port][uplink]}});
      end
    end
  end

  // iteration 2 of the current allocation wins an entry that both chose
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      dropped[port] = |(first_entry[port] & second_entry[port]);
      first_kept[port] = first_accept[port] & {TILES{~dropped[port]}};
      chosen[port] = first_entry[port] | second_entry[port];
    end
    for (int uplink = 0; uplink < TILES; uplink++) begin
      for (int port = 0; port < PORTS; port++) begin
        first_accept_by_uplink[uplink][port] = first_accept[port][uplink];
      end
    end
  end

  // pointers move past every accepted iteration 1 match, dropped or not, so that a drop that
  // recurs in every cycle cannot hold the grant order still
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int uplink = 0; uplink < TILES; uplink++) begin
        grant_pointer[uplink] <= PORTS'(1);
      end
      for (int port = 0; port < PORTS; port++) begin
        accept_pointer[port] <= TILES'(1);
      end
    end else begin
      for (int uplink = 0; uplink < TILES; uplink++) begin
        if (|first_accept_by_uplink[uplink]) begin
          grant_pointer[uplink] <= {first_accept_by_uplink[uplink][PORTS-2:0], first_accept_by_uplink[uplink][PORTS-1]};
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (|first_accept[port]) begin
          accept_pointer[port] <= {first_accept[port][TILES-2:0], first_accept[port][TILES-1]};
        end
      end
    end
  end

  // iteration 1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        early_valid[port] <= |first_kept[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    early_uplink <= first_accept;
    early_entry <= first_entry;
  end

  // match register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_port <= '0;
    end else begin
      for (int uplink = 0; uplink < TILES; uplink++) begin
        for (int port = 0; port < PORTS; port++) begin
          match_port[uplink][port] <= (early_valid[port] & early_uplink[port][uplink]) | second_accept[port][uplink];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      match_entry[port] <= early_valid[port] ? early_entry[port] : second_entry[port];
    end
  end

  // the checks start once rst_n has been low for 16 cycles, the shortest core reset, because a
  // random start can leave rst_n high over an undefined state until the reset pipeline has filled
  logic [4:0] reset_cycles = '0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 5'd16) begin
        reset_cycles <= reset_cycles + 1'b1;
      end
    end else begin
      reset_cycles <= '0;
    end
    if (reset_cycles == 5'd16) begin
      checks_on <= 1'b1;
    end
  end

  // checks
  for (genvar uplink = 0; uplink < TILES; uplink++) begin : g_grant_check
    grant_pointer_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) $onehot(grant_pointer[uplink]));
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_accept_check
    accept_pointer_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) $onehot(accept_pointer[port]));
  end

endmodule
