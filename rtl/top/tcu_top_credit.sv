// Credit counter

module tcu_top_credit #(
  parameter int CREDITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_in,
  input  logic take,
  output logic available
);

  localparam int WIDTH = $clog2(CREDITS + 1);

  logic             returned;
  logic             taken;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic             one_or_more;
  logic             two_or_more;

  // Count a take at the edge after it, from its flop
  // The take decision then reaches only a flop, and the flags for both outcomes are ready a cycle ahead.
  always_comb begin
    count_next = count;
    if (taken) begin
      count_next = count_next - WIDTH'(1);
    end
    if (returned) begin
      count_next = count_next + WIDTH'(1);
    end
  end

  assign available = taken ? two_or_more : one_or_more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned    <= 1'b0;
      taken       <= 1'b0;
      count       <= WIDTH'(CREDITS);
      one_or_more <= 1'b1;
      two_or_more <= CREDITS > 1;
    end else begin
      returned    <= credit_in;
      taken       <= take;
      count       <= count_next;
      one_or_more <= count_next != '0;
      two_or_more <= count_next > WIDTH'(1);
    end
  end

endmodule
