module clos_top_total #(
  parameter int STEP_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           total
);

  localparam int LOW_WIDTH = 8;
  localparam int HIGH_WIDTH = 32 - LOW_WIDTH;

  logic [LOW_WIDTH-1:0]  low;
  logic                  carry;
  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH-1:0] high_next;

  // the carry out of the low byte is added to the high part one cycle later,
  // to keep the add short, and the total adds it back, so it is exact in
  // every cycle
  assign high_next = high + HIGH_WIDTH'(carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      carry <= 1'b0;
      high <= '0;
    end else begin
      {carry, low} <= {1'b0, low} + (LOW_WIDTH + 1)'(step);
      high <= high_next;
    end
  end

  assign total = {high_next, low};

endmodule
