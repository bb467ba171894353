module clos_ingress_queue
  import clos_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  cl_valid,
  input  logic [FLIT_WIDTH-1:0]                 cl_flit,
  output logic                                  cl_ready,
  input  logic [TILES-1:0][TILES-1:0]           first_open,
  input  logic [TILES-1:0][TILES-1:0]           second_open,
  input  logic [TILES-1:0][TILES-1:0]           holder_table,
  input  logic [TILES-1:0][TILES-1:0]           holder_kept,
  input  logic [TILES-1:0][TILES-1:0]           flight_egress,
  input  logic [TILES-1:0][QUEUE_DEPTH-1:0]     flight_entry,
  input  logic [TILES-1:0]                      up_win,
  input  logic [QUEUE_DEPTH-1:0]                chosen,
  input  logic [QUEUE_DEPTH-1:0]                read_select,
  output logic [TILES-1:0]                      first_request,
  output logic [TILES-1:0][QUEUE_DEPTH-1:0]     first_candidate,
  output logic [TILES-1:0]                      second_request,
  output logic [TILES-1:0][QUEUE_DEPTH-1:0]     second_candidate,
  output logic [FLIT_WIDTH-1:0]                 read_flit,
  output logic [QUEUE_DEPTH-1:0][TILES-1:0]     entry_egress,
  output logic [QUEUE_DEPTH-1:0]                entry_holder
);

  localparam int MIDDLE_BITS = $clog2(TILES);
  localparam int PAIRS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  // age bit of entries low < high, 1 when low holds the older flit
  function automatic int pair(int low, int high);
    return low * QUEUE_DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [QUEUE_DEPTH-1:0][FLIT_WIDTH-1:0]  entry_flit;
  logic [QUEUE_DEPTH-1:0]                  occupied;
  logic [QUEUE_DEPTH-1:0]                  waiting;
  logic [QUEUE_DEPTH-1:0]                  pinned;
  logic [QUEUE_DEPTH-1:0][MIDDLE_BITS-1:0] pin_middle;
  logic [QUEUE_DEPTH-1:0]                  holder;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       first_vector;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       second_vector;
  logic [PAIRS-1:0]                        order;

  logic                                    below_occupied;
  logic [QUEUE_DEPTH-1:0]                  write;
  logic [TILES-1:0]                        incoming_egress;
  logic [TILES-1:0]                        incoming_pending;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       flight_uplink;
  logic [QUEUE_DEPTH-1:0]                  in_flight;
  logic [QUEUE_DEPTH-1:0]                  won;
  logic [QUEUE_DEPTH-1:0]                  lost;
  logic [QUEUE_DEPTH-1:0]                  fresh_holder;
  logic [QUEUE_DEPTH-1:0][MIDDLE_BITS-1:0] flight_middle;
  logic [QUEUE_DEPTH-1:0]                  next_pinned;
  logic [QUEUE_DEPTH-1:0][MIDDLE_BITS-1:0] next_pin_middle;
  logic [QUEUE_DEPTH-1:0]                  next_holder;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       pin_request;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       stored_pending;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       stored_select;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       select;
  logic                                    pinned_request;
  logic                                    pending;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       first_next;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       second_next;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       first_active;
  logic [QUEUE_DEPTH-1:0][TILES-1:0]       second_active;
  logic                                    first_beaten;
  logic                                    second_beaten;
  logic                                    older;

  // handshake into the lowest free entry
  assign cl_ready = ~&occupied;

  always_comb begin
    below_occupied = 1'b1;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      write[entry] = cl_valid & ~occupied[entry] & below_occupied;
      below_occupied = below_occupied & occupied[entry];
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                  gated_clock;
    logic [FLIT_WIDTH-1:0] flit;

    clos_clock_gate u_gate (
      .clk      (clk),
      .enable   (write[entry]),
      .scan_en  (scan_en),
      .gated_clk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      flit <= cl_flit;
    end

    assign entry_flit[entry] = flit;
  end

  // destination egress, one-hot
  always_comb begin
    for (int egress = 0; egress < TILES; egress++) begin
      incoming_egress[egress] = cl_flit[EGRESS_LSB +: MIDDLE_BITS] == MIDDLE_BITS'(egress);
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        entry_egress[entry][egress] = entry_flit[entry][EGRESS_LSB +: MIDDLE_BITS] == MIDDLE_BITS'(egress);
      end
    end
  end

  assign entry_holder = holder;

  // stored entries after E4, taken as a loss where only the loss matters
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      fresh_holder[entry] = 1'b0;
      flight_middle[entry] = '0;
      for (int uplink = 0; uplink < TILES; uplink++) begin
        flight_uplink[entry][uplink] = flight_entry[uplink][entry];
        if (flight_entry[uplink][entry]) begin
          fresh_holder[entry] = ~|(holder_table[uplink] & entry_egress[entry]);
          flight_middle[entry] = MIDDLE_BITS'(uplink);
        end
      end
      in_flight[entry] = |flight_uplink[entry];
      won[entry] = |(flight_uplink[entry] & up_win);
      lost[entry] = |(flight_uplink[entry] & ~up_win);
      next_pinned[entry] = in_flight[entry] | pinned[entry];
      next_pin_middle[entry] = in_flight[entry] ? flight_middle[entry] : pin_middle[entry];
      next_holder[entry] = holder[entry] | fresh_holder[entry];
      for (int middle = 0; middle < TILES; middle++) begin
        pin_request[entry][middle] = next_pinned[entry] & (next_pin_middle[entry] == MIDDLE_BITS'(middle))
                                   & ~(~next_holder[entry] & |(holder_kept[middle] & entry_egress[entry]));
        stored_pending[entry][middle] = ~next_holder[entry] & |(flight_egress[middle] & entry_egress[entry]);
      end
    end
    for (int middle = 0; middle < TILES; middle++) begin
      incoming_pending[middle] = |(flight_egress[middle] & incoming_egress);
    end
  end

  // request vectors of the state after the edge, with the win last
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      stored_select[entry] = entry_egress[entry] & {TILES{~next_pinned[entry]}};
      select[entry] = write[entry] ? incoming_egress : stored_select[entry];
      for (int middle = 0; middle < TILES; middle++) begin
        pinned_request = pin_request[entry][middle] & ~write[entry];
        pending = write[entry] ? incoming_pending[middle] : stored_pending[entry][middle];
        first_next[entry][middle] = (|(first_open[middle] & select[entry]) | pinned_request) & ~(pending & ~up_win[middle]);
      end
    end
  end

  // an entry that starts waiting at this edge sits out the iteration 2 of the next cycle, because that
  // allocation ran its iteration 1 without it (match at E2 at the earliest, and no sooner after a loss)
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int middle = 0; middle < TILES; middle++) begin
        second_next[entry][middle] = (|(second_open[middle] & stored_select[entry]) | pin_request[entry][middle])
                                   & ~(stored_pending[entry][middle] & ~up_win[middle]) & ~write[entry] & ~in_flight[entry];
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      waiting <= '0;
    end else begin
      occupied <= write | (occupied & ~won);
      waiting <= write | lost | (waiting & ~chosen);
    end
  end

  always_ff @(posedge clk) begin
    pinned <= next_pinned & ~write;
    pin_middle <= next_pin_middle;
    holder <= next_holder & ~write;
    first_vector <= first_next;
    second_vector <= second_next;
  end

  // age matrix
  always_ff @(posedge clk) begin
    for (int low = 0; low < QUEUE_DEPTH; low++) begin
      for (int high = low + 1; high < QUEUE_DEPTH; high++) begin
        if (write[low]) begin
          order[pair(low, high)] <= 1'b0;
        end else if (write[high]) begin
          order[pair(low, high)] <= 1'b1;
        end
      end
    end
  end

  // oldest waiting entry for each uplink
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      first_active[entry] = first_vector[entry] & {TILES{waiting[entry]}};
      second_active[entry] = second_vector[entry] & {TILES{waiting[entry]}};
    end
    for (int uplink = 0; uplink < TILES; uplink++) begin
      first_request[uplink] = 1'b0;
      second_request[uplink] = 1'b0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        first_request[uplink] = first_request[uplink] | first_active[entry][uplink];
        second_request[uplink] = second_request[uplink] | second_active[entry][uplink];
        first_beaten = 1'b0;
        second_beaten = 1'b0;
        for (int other = 0; other < QUEUE_DEPTH; other++) begin
          if (other != entry) begin
            if (other < entry) begin
              older = order[pair(other, entry)];
            end else begin
              older = ~order[pair(entry, other)];
            end
            first_beaten = first_beaten | (first_active[other][uplink] & older);
            second_beaten = second_beaten | (second_active[other][uplink] & older);
          end
        end
        first_candidate[uplink][entry] = first_active[entry][uplink] & ~first_beaten;
        second_candidate[uplink][entry] = second_active[entry][uplink] & ~second_beaten;
      end
    end
  end

  // port read multiplexer
  always_comb begin
    read_flit = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      read_flit = read_flit | (entry_flit[entry] & {FLIT_WIDTH{read_select[entry]}});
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
  flight_entry_sent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) (in_flight & ~(occupied & ~waiting)) == '0);
  chosen_entry_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) (chosen & ~waiting) == '0);

endmodule
