// Lowest set bit

module tcu_slice_lowest #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] onehot
);

  logic [WIDTH-1:0] covered;

  // Build the prefix OR in log steps
  // A carry chain from request + 1 is one gate per bit deep, so the prefix
  // is spelled out to keep it at log2(WIDTH) levels.
  always_comb begin
    covered = request;
    for (int level = 0; level < 6; level++) begin
      if ((1 << level) < WIDTH) begin
        covered = covered | (covered << (1 << level));
      end
    end
  end

  assign onehot = request & ~(covered << 1);

endmodule
