module clos_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // assertion is taken synchronously too, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
