module clos_ingress
  import clos_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  tile_id,
  input  logic                        scan_en,
  input  logic [PORTS-1:0]            cl_valid,
  input  logic [PORTS*FLIT_WIDTH-1:0] cl_flit,
  output logic [PORTS-1:0]            cl_ready,
  output logic [TILES-1:0]            up_valid,
  output logic [TILES*FLIT_WIDTH-1:0] up_flit,
  input  logic [TILES-1:0]            up_win,
  input  logic [TILES*TILES-1:0]      up_avail
);

  localparam int MIDDLE_BITS = $clog2(TILES);

  // tables indexed [middle][egress]
  logic [TILES-1:0]            tile_select;
  logic [TILES-1:0][TILES-1:0] available;
  logic [TILES-1:0][TILES-1:0] preferred;
  logic [TILES-1:0]            preferred_available;
  logic [TILES-1:0]            any_available;
  logic [TILES-1:0][TILES-1:0] first_base;
  logic [TILES-1:0][TILES-1:0] second_base;
  logic [TILES-1:0][TILES-1:0] first_open;
  logic [TILES-1:0][TILES-1:0] second_open;
  logic [TILES-1:0][TILES-1:0] holder_table;
  logic [TILES-1:0][TILES-1:0] holder_kept;
  logic [TILES-1:0][TILES-1:0] flight_egress;
  logic [TILES-1:0]            flight_holder;

  logic [PORTS-1:0][TILES-1:0][QUEUE_DEPTH-1:0] flight;
  logic [PORTS-1:0][TILES-1:0]                  first_request;
  logic [PORTS-1:0][TILES-1:0][QUEUE_DEPTH-1:0] first_candidate;
  logic [PORTS-1:0][TILES-1:0]                  second_request;
  logic [PORTS-1:0][TILES-1:0][QUEUE_DEPTH-1:0] second_candidate;
  logic [PORTS-1:0][QUEUE_DEPTH-1:0]            chosen;
  logic [TILES-1:0][PORTS-1:0]                  match_port;
  logic [PORTS-1:0][QUEUE_DEPTH-1:0]            match_entry;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]             read_flit;
  logic [FLIT_WIDTH-1:0]                        link_flit;
  logic [PORTS-1:0][QUEUE_DEPTH-1:0][TILES-1:0] entry_egress;
  logic [PORTS-1:0][QUEUE_DEPTH-1:0]            entry_holder;

  // availability requests for each egress
  assign available = up_avail;

  always_comb begin
    for (int index = 0; index < TILES; index++) begin
      tile_select[index] = tile_id == MIDDLE_BITS'(index);
    end
    for (int egress = 0; egress < TILES; egress++) begin
      for (int middle = 0; middle < TILES; middle++) begin
        preferred[middle][egress] = tile_select[(middle - egress + TILES) % TILES];
      end
    end
    for (int egress = 0; egress < TILES; egress++) begin
      preferred_available[egress] = 1'b0;
      any_available[egress] = 1'b0;
      for (int middle = 0; middle < TILES; middle++) begin
        preferred_available[egress] = preferred_available[egress] | (available[middle][egress] & preferred[middle][egress]);
        any_available[egress] = any_available[egress] | available[middle][egress];
      end
    end
    for (int middle = 0; middle < TILES; middle++) begin
      for (int egress = 0; egress < TILES; egress++) begin
        if (preferred[middle][egress]) begin
          first_base[middle][egress] = preferred_available[egress] | ~any_available[egress];
          second_base[middle][egress] = first_base[middle][egress];
        end else begin
          first_base[middle][egress] = available[middle][egress] & ~preferred_available[egress];
          second_base[middle][egress] = available[middle][egress];
        end
      end
    end
  end

  // unpinned entries are never holders, so every kept holder blocks them
  assign first_open = first_base & ~holder_kept;
  assign second_open = second_base & ~holder_kept;

  // input queues
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    clos_ingress_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .cl_valid        (cl_valid[port]),
      .cl_flit         (cl_flit[port*FLIT_WIDTH +: FLIT_WIDTH]),
      .cl_ready        (cl_ready[port]),
      .first_open      (first_open),
      .second_open     (second_open),
      .holder_table    (holder_table),
      .holder_kept     (holder_kept),
      .flight_egress   (flight_egress),
      .flight_entry    (flight[port]),
      .up_win          (up_win),
      .chosen          (chosen[port]),
      .read_select     (match_entry[port]),
      .first_request   (first_request[port]),
      .first_candidate (first_candidate[port]),
      .second_request  (second_request[port]),
      .second_candidate(second_candidate[port]),
      .read_flit       (read_flit[port]),
      .entry_egress    (entry_egress[port]),
      .entry_holder    (entry_holder[port])
    );
  end

  clos_matcher u_matcher (
    .clk             (clk),
    .rst_n           (rst_n),
    .first_request   (first_request),
    .first_candidate (first_candidate),
    .second_request  (second_request),
    .second_candidate(second_candidate),
    .chosen          (chosen),
    .match_port      (match_port),
    .match_entry     (match_entry)
  );

  // crossbar, no logic behind it
  always_comb begin
    for (int uplink = 0; uplink < TILES; uplink++) begin
      link_flit = '0;
      for (int port = 0; port < PORTS; port++) begin
        link_flit = link_flit | (read_flit[port] & {FLIT_WIDTH{match_port[uplink][port]}});
      end
      up_valid[uplink] = |match_port[uplink];
      up_flit[uplink*FLIT_WIDTH +: FLIT_WIDTH] = link_flit;
    end
  end

  // flight register, one-hot entry per uplink
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        for (int uplink = 0; uplink < TILES; uplink++) begin
          flight[port][uplink] <= match_entry[port] & {QUEUE_DEPTH{match_port[uplink][port]}};
        end
      end
    end
  end

  // holder of each middle and egress
  always_comb begin
    for (int uplink = 0; uplink < TILES; uplink++) begin
      flight_egress[uplink] = '0;
      flight_holder[uplink] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          flight_egress[uplink] = flight_egress[uplink] | (entry_egress[port][entry] & {TILES{flight[port][uplink][entry]}});
          flight_holder[uplink] = flight_holder[uplink] | (entry_holder[port][entry] & flight[port][uplink][entry]);
        end
      end
      holder_kept[uplink] = holder_table[uplink] & ~(flight_egress[uplink] & {TILES{flight_holder[uplink]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_table <= '0;
    end else begin
      for (int uplink = 0; uplink < TILES; uplink++) begin
        holder_table[uplink] <= holder_kept[uplink] | (flight_egress[uplink] & {TILES{~up_win[uplink]}});
      end
    end
  end

endmodule
