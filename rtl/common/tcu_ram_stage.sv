// Staging memory, 128 x 128, one read and one write port

module tcu_ram_stage (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data
);

  // Low half
  fakeregfile_128x64 u_low (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data[63:0]),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data[63:0]),
    .wmask_in ({64{1'b1}})
  );

  // High half
  fakeregfile_128x64 u_high (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data[127:64]),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data[127:64]),
    .wmask_in ({64{1'b1}})
  );

endmodule
