// Reset synchronizer and pipeline

module tcu_top_reset (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  logic synced_n;
  logic stage1_n;
  logic stage2_n;

  tcu_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .async_in(reset_in_n),
    .sync_out(synced_n)
  );

  // Pipeline to the registers
  always_ff @(posedge clk) begin
    stage1_n <= synced_n;
    stage2_n <= stage1_n;
  end

  assign reset_n = stage2_n;

endmodule
