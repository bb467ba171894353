module clos_matcher_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] pointer,
  output logic [WIDTH-1:0] grant
);

  // first request at or after the one-hot pointer
  logic clear;

  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      grant[index] = 1'b0;
      for (int start = 0; start < WIDTH; start++) begin
        clear = pointer[start];
        for (int step = 0; step < WIDTH - 1; step++) begin
          if (step < (index - start + WIDTH) % WIDTH) begin
            clear = clear & ~request[(start + step) % WIDTH];
          end
        end
        grant[index] = grant[index] | clear;
      end
      grant[index] = grant[index] & request[index];
    end
  end

endmodule
