// Register slice

module tcu_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_load;
  logic             skid_valid_next;
  logic             skid_clk;
  logic             out_clk;

  assign accept = in_valid & in_ready;
  assign out_load = !out_valid | out_ready;

  // Keep a beat that the output cannot take
  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !out_load;
    end else begin
      skid_valid_next = accept & !out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      out_valid  <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      out_valid  <= out_load ? (skid_valid | accept) : 1'b1;
      in_ready   <= !skid_valid_next & enable;
    end
  end

  // Capture the input while the slot is empty
  // Both data registers load through clock gates, so the port data meets at most one select ahead of a flop.
  tcu_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (!skid_valid),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // Load the output register
  tcu_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

endmodule
