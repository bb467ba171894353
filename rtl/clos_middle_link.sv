module clos_middle_link
  import clos_pkg::*;
#(
  parameter int EGRESS = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILES-1:0]            mi_valid,
  input  logic [TILES*FLIT_WIDTH-1:0] mi_flit,
  input  logic                        credit,
  output logic [TILES-1:0]            win,
  output logic                        mo_valid,
  output logic [FLIT_WIDTH-1:0]       mo_flit,
  output logic                        mo_avail
);

  localparam int COUNT_WIDTH = $clog2(EGRESS_DEPTH + 1);
  localparam int EGRESS_BITS = $clog2(TILES);

  // the pointer is kept as a thermometer (bit i set for i at or after it), and its top bit is always set
  logic [TILES-2:0] pointer_mask;
  logic [TILES-1:0] lost;
  logic reserved;
  logic [COUNT_WIDTH-1:0] credits;
  logic credit_nonzero;

  logic [TILES-1:0] request;
  logic [TILES-1:0] at_or_after;
  logic [TILES-1:0] pointer;
  logic [TILES-1:0] ahead [TILES];
  logic [TILES-1:0] eligible;
  logic lost_at_pointer;
  logic [TILES-1:0] first;
  logic [TILES-1:0] chosen;
  logic any_request;
  logic pointer_request;
  logic win_any;
  logic [TILES-1:0] lost_or_request;
  logic [TILES-2:0] win_target [TILES];
  logic [TILES-2:0] next_mask;
  logic reserved_next;
  logic [COUNT_WIDTH-1:0] credits_down;
  logic [COUNT_WIDTH-1:0] credits_up;
  logic [COUNT_WIDTH-1:0] credits_next;
  logic credit_nonzero_next;
  logic [FLIT_WIDTH-1:0] selected_data;
  logic flit_clk;
  logic [FLIT_WIDTH-1:0] mo_data;

  // bit i is the or of bits i down to 0
  function automatic logic [TILES-2:0] thermometer(input logic [TILES-1:0] bits);
    thermometer[0] = bits[0];
    for (int i = 1; i < TILES - 1; i++) begin
      thermometer[i] = thermometer[i-1] | bits[i];
    end
  endfunction

  // requests for this egress link
  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      request[k] = mi_valid[k] & (mi_flit[k*FLIT_WIDTH + EGRESS_LSB +: EGRESS_BITS] == EGRESS_BITS'(EGRESS));
    end
  end

  // priority masks from registers
  assign at_or_after = {1'b1, pointer_mask};

  always_comb begin
    pointer[0] = at_or_after[0];
    for (int i = 1; i < TILES; i++) begin
      pointer[i] = at_or_after[i] & !at_or_after[i-1];
    end
  end

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      for (int j = 0; j < TILES; j++) begin
        if (j < k) begin
          ahead[k][j] = at_or_after[j] | !at_or_after[k];
        end else if (j > k) begin
          ahead[k][j] = at_or_after[j] & !at_or_after[k];
        end else begin
          ahead[k][j] = 1'b0;
        end
      end
    end
  end

  // a reserved turn admits only the pointer
  assign eligible = credit_nonzero ? ({TILES{!reserved}} | pointer) : '0;
  assign lost_at_pointer = |(lost & pointer);

  // arbitration
  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      first[k] = request[k] & !(|(request & ahead[k]));
    end
  end

  assign chosen = first & ({TILES{!reserved}} | pointer);
  assign win = first & eligible;

  // whether there is a winner follows from the requests alone, which keeps the round-robin choice off these paths
  assign any_request = |request;
  assign pointer_request = |(request & pointer);
  assign win_any = credit_nonzero & (reserved ? pointer_request : any_request);

  // pointer after a win, prepared for each winner
  // every requester but the winner loses, so the flags seen after a win are the lost flags or the requests
  assign lost_or_request = lost | request;

  always_comb begin
    for (int w = 0; w < TILES; w++) begin
      logic [TILES-1:0] above;
      logic [TILES-1:0] below;
      logic [TILES-1:0] next_one;
      for (int i = 0; i < TILES; i++) begin
        above[i] = lost_or_request[i] && i > w;
        below[i] = lost_or_request[i] && i < w;
        next_one[i] = i == (w + 1) % TILES;
      end
      if (lost_at_pointer && !pointer[w]) begin
        win_target[w] = pointer_mask;
      end else if (|above) begin
        win_target[w] = thermometer(above);
      end else if (|below) begin
        win_target[w] = thermometer(below);
      end else begin
        win_target[w] = thermometer(next_one);
      end
    end
  end

  // next pointer, and without credit the first requester at or after it
  always_comb begin
    next_mask = pointer_mask;
    if (win_any) begin
      next_mask = '0;
      for (int w = 0; w < TILES; w++) begin
        next_mask = next_mask | ({(TILES-1){win[w]}} & win_target[w]);
      end
    end else if (!credit_nonzero && !reserved && any_request) begin
      next_mask = |(request & at_or_after) ? thermometer(request & at_or_after) : thermometer(request);
    end
  end

  assign reserved_next = credit_nonzero ? reserved & !win_any : reserved | any_request;

  // credit counter, with both steps prepared from the registers
  assign credits_down = credits - 1'b1;
  assign credits_up = credits + 1'b1;

  always_comb begin
    credits_next = credits;
    if (win_any && !credit) begin
      credits_next = credits_down;
    end else if (credit && !win_any) begin
      credits_next = credits_up;
    end
  end

  assign credit_nonzero_next = credit | (win_any ? credits > COUNT_WIDTH'(1) : credit_nonzero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_mask <= '1;
      lost <= '0;
      reserved <= 1'b0;
      credits <= COUNT_WIDTH'(EGRESS_DEPTH);
      credit_nonzero <= 1'b1;
      mo_avail <= 1'b1;
      mo_valid <= 1'b0;
    end else begin
      pointer_mask <= next_mask;
      lost <= (lost | (request & ~chosen)) & ~win;
      reserved <= reserved_next;
      credits <= credits_next;
      credit_nonzero <= credit_nonzero_next;
      mo_avail <= credit_nonzero_next & !reserved_next;
      mo_valid <= win_any;
    end
  end

  // output register
  // the data select leaves out the credit check, because the clock gate only opens on a win
  always_comb begin
    selected_data = '0;
    for (int k = 0; k < TILES; k++) begin
      selected_data = selected_data | ({FLIT_WIDTH{first[k]}} & mi_flit[k*FLIT_WIDTH +: FLIT_WIDTH]);
    end
  end

  clos_clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (win_any),
    .scan_en  (scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    mo_data <= selected_data;
  end

  assign mo_flit = mo_data;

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
  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) credits <= COUNT_WIDTH'(EGRESS_DEPTH));
  credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !(credit && !win_any && credits == COUNT_WIDTH'(EGRESS_DEPTH)));
  nonzero_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) credit_nonzero == (credits != '0));

endmodule
