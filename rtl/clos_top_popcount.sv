module clos_top_popcount #(
  parameter int WIDTH = 32
) (
  input  logic                       clk,
  input  logic [WIDTH-1:0]           bits,
  output logic [$clog2(WIDTH+1)-1:0] count
);

  // WIDTH must be a multiple of 32: groups of sixteen bits, added in pairs
  localparam int GROUP = 16;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int PAIRS = GROUPS / 2;
  localparam int NIBBLES = GROUP / 4;
  localparam int GROUP_COUNT_WIDTH = $clog2(GROUP + 1);
  localparam int PAIR_COUNT_WIDTH = GROUP_COUNT_WIDTH + 1;
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1);

  logic [WIDTH-1:0]                          sampled;
  logic [GROUPS-1:0][NIBBLES-1:0][2:0]       nibble_sum;
  logic [GROUPS-1:0][1:0][3:0]               half_sum;
  logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0]  group_sum;
  logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0]  group_count;
  logic [PAIRS-1:0][PAIR_COUNT_WIDTH-1:0]    pair_sum;
  logic [COUNT_WIDTH-1:0]                    total;

  always_ff @(posedge clk) begin
    sampled <= bits;
  end

  // Each group is counted as a balanced tree of adds (bit pairs, nibbles, halves), since a chain of
  // adds in bit order sets the depth of the whole sum.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int n = 0; n < NIBBLES; n++)
        nibble_sum[g][n] = (3'(sampled[g*GROUP+4*n]) + 3'(sampled[g*GROUP+4*n+1]))
                         + (3'(sampled[g*GROUP+4*n+2]) + 3'(sampled[g*GROUP+4*n+3]));
      for (int h = 0; h < 2; h++)
        half_sum[g][h] = 4'(nibble_sum[g][2*h]) + 4'(nibble_sum[g][2*h+1]);
      group_sum[g] = GROUP_COUNT_WIDTH'(half_sum[g][0]) + GROUP_COUNT_WIDTH'(half_sum[g][1]);
    end
  end

  always_ff @(posedge clk) begin
    group_count <= group_sum;
  end

  // the groups in pairs, then the pairs
  always_comb begin
    for (int p = 0; p < PAIRS; p++)
      pair_sum[p] = PAIR_COUNT_WIDTH'(group_count[2*p]) + PAIR_COUNT_WIDTH'(group_count[2*p+1]);
    total = '0;
    for (int p = 0; p < PAIRS; p++)
      total = total + COUNT_WIDTH'(pair_sum[p]);
  end

  always_ff @(posedge clk) begin
    count <= total;
  end

endmodule
