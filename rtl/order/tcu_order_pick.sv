// Oldest request pick

module tcu_order_pick (
  input  logic [31:0]       request,
  input  logic [31:0][31:0] older,
  output logic [31:0]       grant
);

  // Grant a request that no older request beats
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      grant[i] = request[i] & ~|(request & older[i]);
    end
  end

endmodule
