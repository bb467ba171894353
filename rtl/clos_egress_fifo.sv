module clos_egress_fifo
  import clos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [FLIT_WIDTH-1:0] write_flit,
  input  logic                  pop,
  output logic [PORTS-1:0]      head_request,
  output logic [FLIT_WIDTH-1:0] head_flit
);

  localparam int PORT_BITS = $clog2(PORTS);

  // one-hot slot pointers
  logic [EGRESS_DEPTH-1:0] write_slot;
  logic [EGRESS_DEPTH-1:0] read_slot;
  logic [EGRESS_DEPTH-1:0] occupied;
  logic [EGRESS_DEPTH-1:0] written;
  logic [EGRESS_DEPTH-1:0] popped;
  logic [EGRESS_DEPTH-1:0] next_slot;
  logic [FLIT_WIDTH-1:0] slot_flit [EGRESS_DEPTH];
  logic [PORT_BITS-1:0] slot_port [EGRESS_DEPTH];
  logic [PORT_BITS-1:0] next_port;
  logic [PORTS-1:0] write_request;
  logic [PORTS-1:0] kept_request;
  logic [PORTS-1:0] advanced_request;

  assign written = write ? write_slot : '0;
  assign popped = pop ? read_slot : '0;
  assign next_slot = {read_slot[EGRESS_DEPTH-2:0], read_slot[EGRESS_DEPTH-1]};

  // entries
  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [FLIT_WIDTH-1:0] flit;

    clos_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (written[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= write_flit;
    end

    assign slot_flit[i] = {FLIT_WIDTH{read_slot[i]}} & flit;
    assign slot_port[i] = {PORT_BITS{next_slot[i]}} & flit[PORT_LSB +: PORT_BITS];
  end

  // head
  always_comb begin
    head_flit = '0;
    next_port = '0;
    for (int i = 0; i < EGRESS_DEPTH; i++) begin
      head_flit = head_flit | slot_flit[i];
      next_port = next_port | slot_port[i];
    end
  end

  // the slice port request of the head is registered, and prepared for both outcomes of the pop
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      write_request[q] = write_flit[PORT_LSB +: PORT_BITS] == PORT_BITS'(q);
    end
  end

  assign kept_request = |head_request ? head_request : (write ? write_request : '0);

  always_comb begin
    advanced_request = '0;
    if (|(occupied & next_slot)) begin
      for (int q = 0; q < PORTS; q++) begin
        advanced_request[q] = next_port == PORT_BITS'(q);
      end
    end else if (|(written & next_slot)) begin
      advanced_request = write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= EGRESS_DEPTH'(1);
      read_slot <= EGRESS_DEPTH'(1);
      occupied <= '0;
      head_request <= '0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[EGRESS_DEPTH-2:0], write_slot[EGRESS_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= next_slot;
      end
      occupied <= (occupied & ~popped) | written;
      head_request <= pop ? advanced_request : kept_request;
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
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) (written & occupied & ~popped) == '0);
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) pop |-> |head_request);
  head_request_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) |head_request == |(occupied & read_slot));

endmodule
