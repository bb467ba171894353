module clos_top_popcount #(
  parameter int WIDTH = 32
) (
  input  logic                       clk,
  input  logic [WIDTH-1:0]           bits,
  output logic [$clog2(WIDTH+1)-1:0] count
);

  localparam int GROUP = 8;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_COUNT_WIDTH = $clog2(GROUP + 1);
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1);

  logic [WIDTH-1:0]                         sampled;
  logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0] group_sum;
  logic [GROUPS-1:0][GROUP_COUNT_WIDTH-1:0] group_count;
  logic [COUNT_WIDTH-1:0]                   total;

  always_ff @(posedge clk) begin
    sampled <= bits;
  end

  // count each group of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int b = 0; b < GROUP; b++)
        group_sum[g] = group_sum[g] + GROUP_COUNT_WIDTH'(sampled[g*GROUP+b]);
    end
  end

  always_ff @(posedge clk) begin
    group_count <= group_sum;
  end

  // add the groups
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++)
      total = total + COUNT_WIDTH'(group_count[g]);
  end

  always_ff @(posedge clk) begin
    count <= total;
  end

endmodule
