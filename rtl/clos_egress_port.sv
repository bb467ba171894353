module clos_egress_port
  import clos_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILES-1:0]            request,
  input  logic [TILES*FLIT_WIDTH-1:0] head_flit,
  output logic [TILES-1:0]            grant,
  output logic                        sl_valid,
  output logic [FLIT_WIDTH-1:0]       sl_flit
);


  // the pointer is kept as a thermometer (bit i set for i at or after it), and its top bit is always set
  logic [TILES-2:0] pointer_mask;

  logic [TILES-1:0] at_or_after;
  logic [TILES-1:0] ahead [TILES];
  logic grant_any;
  logic [FLIT_WIDTH-1:0] selected_data;
  logic flit_clk;
  logic [FLIT_WIDTH-1:0] sl_data;

  // bit i is the or of bits i down to 0
  function automatic logic [TILES-2:0] thermometer(input logic [TILES-1:0] bits);
    thermometer[0] = bits[0];
    for (int i = 1; i < TILES - 1; i++) begin
      thermometer[i] = thermometer[i-1] | bits[i];
    end
  endfunction

  // priority masks from registers
  assign at_or_after = {1'b1, pointer_mask};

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

  // round-robin grant
  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      grant[k] = request[k] & !(|(request & ahead[k]));
    end
  end

  assign grant_any = |request;

  // pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_mask <= '1;
      sl_valid <= 1'b0;
    end else begin
      if (grant_any) begin
        pointer_mask <= grant[TILES-1] ? '1 : thermometer(grant) << 1;
      end
      sl_valid <= grant_any;
    end
  end

  // slice output register
  always_comb begin
    selected_data = '0;
    for (int k = 0; k < TILES; k++) begin
      selected_data = selected_data | ({FLIT_WIDTH{grant[k]}} & head_flit[k*FLIT_WIDTH +: FLIT_WIDTH]);
    end
  end

  clos_clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (grant_any),
    .scan_en  (scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    sl_data <= selected_data;
  end

  assign sl_flit = sl_data;

endmodule
