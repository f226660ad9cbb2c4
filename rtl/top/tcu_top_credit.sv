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
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  always_comb begin
    count_next = count;
    if (take) begin
      count_next = count_next - WIDTH'(1);
    end
    if (returned) begin
      count_next = count_next + WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned  <= 1'b0;
      count     <= WIDTH'(CREDITS);
      available <= 1'b1;
    end else begin
      returned  <= credit_in;
      count     <= count_next;
      available <= count_next != '0;
    end
  end

endmodule
