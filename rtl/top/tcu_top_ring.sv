// Register ring node

module tcu_top_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic        ring_in_error,
  input  logic [3:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic        ring_out_error,
  output logic [3:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_node_id,

  // Access to the clk_core register block
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_data,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_read_data,

  // Interrupt
  input  logic        irq_level,
  output logic        fault_irq
);

  logic       core_running;
  logic       ack_synced;
  logic       irq_synced;
  logic       holding;
  logic [3:0] held_node;
  logic       for_node;
  logic       capture;
  logic       forward;
  logic       answer_ok;
  logic       answer_reset;
  logic       answer;
  logic       raise;

  // Synchronize the core reset, the acknowledge and the interrupt level
  tcu_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk     (clk),
    .async_in({core_reset_n, core_ack, irq_level}),
    .sync_out({core_running, ack_synced, irq_synced})
  );

  // Classify the incoming packet
  assign for_node = ring_in_valid & !ring_in_done & (ring_in_node == ring_node_id);
  assign capture = for_node & !holding;
  assign forward = ring_in_valid & !holding & !for_node;

  // Answer once the core acknowledges, or at once while the core is in reset
  assign answer_ok = holding & core_request & ack_synced;
  assign answer_reset = holding & !core_running & !answer_ok;
  assign answer = answer_ok | answer_reset;

  // Raise a request only after the previous acknowledge has fallen
  assign raise = (capture | (holding & !core_request)) & core_running & !ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding      <= 1'b0;
      core_request <= 1'b0;
    end else begin
      holding      <= capture | (holding & !answer);
      core_request <= raise | (core_request & !answer);
    end
  end

  // Hold the request packet. No clock gate here: the register takes the ring input pins directly, and the ring
  // clock is slow enough that the enable costs nothing.
  always_ff @(posedge clk) begin
    if (capture) begin
      core_write <= ring_in_write;
      held_node  <= ring_in_node;
      core_addr  <= ring_in_addr;
      core_data  <= ring_in_data;
    end
  end

  // Send the answer or forward the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done  <= 1'b0;
      ring_out_error <= 1'b0;
    end else if (answer) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= core_write;
      ring_out_done  <= 1'b1;
      ring_out_error <= answer_reset | core_error;
    end else begin
      ring_out_valid <= forward;
      ring_out_write <= ring_in_write;
      ring_out_done  <= ring_in_done;
      ring_out_error <= ring_in_error;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      ring_out_node <= held_node;
      ring_out_addr <= core_addr;
      if (answer_reset | core_error) begin
        ring_out_data <= 32'd0;
      end else if (core_write) begin
        ring_out_data <= core_data;
      end else begin
        ring_out_data <= core_read_data;
      end
    end else begin
      ring_out_node <= ring_in_node;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end
  end

  // Drive the interrupt from a ring flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_irq <= 1'b0;
    end else begin
      fault_irq <= irq_synced;
    end
  end

endmodule
