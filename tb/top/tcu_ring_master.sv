// Register ring master

module tcu_ring_master (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [3:0]  ring_node_id,

  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic        ring_in_done,
  output logic        ring_in_error,
  output logic [3:0]  ring_in_node,
  output logic [7:0]  ring_in_addr,
  output logic [31:0] ring_in_data,

  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic        ring_out_done,
  input  logic        ring_out_error,
  input  logic [3:0]  ring_out_node,
  input  logic [7:0]  ring_out_addr,
  input  logic [31:0] ring_out_data
);

  // Answer time limit in clk_ring cycles from the edge that takes the packet
  int answer_limit = 5;

  bit busy = 1'b0;
  bit trace = 1'b0;
  bit any_reset = 1'b0;
  int reset_edges = 0;
  int max_latency = 0;
  int unsigned packets = 0;
  realtime drive_time = -1.0;

  initial begin
    trace = $test$plusargs("ring_trace");
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_error = 1'b0;
    ring_in_node = 4'd0;
    ring_in_addr = 8'd0;
    ring_in_data = 32'd0;
  end

  // Packets on the ring output, sampled like any flop
  int          ring_edge = 0;
  int          out_count = 0;
  int          out_edge = 0;
  logic        out_write;
  logic        out_done;
  logic        out_error;
  logic [3:0]  out_node;
  logic [7:0]  out_addr;
  logic [31:0] out_data;

  always @(posedge clk_ring) begin
    ring_edge++;
    if (trace && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1)) begin
      $display("[%0.1f ns] ring in %b w%b d%b n%0d a%h %h, out %b w%b d%b e%b n%0d a%h %h", $realtime,
               ring_in_valid, ring_in_write, ring_in_done, ring_in_node, ring_in_addr, ring_in_data, ring_out_valid,
               ring_out_write, ring_out_done, ring_out_error, ring_out_node, ring_out_addr, ring_out_data);
    end
    if (!rst_ring_n) begin
      any_reset = 1'b1;
      reset_edges++;
      if (reset_edges > 4 && ring_out_valid === 1'b1) begin
        $error("ring: ring_out_valid high during a ring reset");
      end
    end else begin
      reset_edges = 0;
      if (ring_out_valid === 1'b1) begin
        if (!busy) begin
          $error("ring: packet for node %0d address %h arrived with none outstanding", ring_out_node, ring_out_addr);
        end
        out_count++;
        out_edge = ring_edge;
        out_write = ring_out_write;
        out_done = ring_out_done;
        out_error = ring_out_error;
        out_node = ring_out_node;
        out_addr = ring_out_addr;
        out_data = ring_out_data;
      end
    end
  end

  // One request at a time from the bench. Callers only post it and wait,
  // because Verilator inlines every call of a task into its caller.
  bit          request = 1'b0;
  bit          request_write;
  logic [3:0]  request_node;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  int          request_timeout;
  bit          result_answered;
  bit          result_error;
  logic [31:0] result_data;
  int          result_latency;

  task automatic access(input bit write, input logic [3:0] node, input logic [7:0] addr,
                        input logic [31:0] data, input int timeout, output bit answered,
                        output bit error, output logic [31:0] read_data, output int latency);
    request_write = write;
    request_node = node;
    request_addr = addr;
    request_data = data;
    request_timeout = timeout;
    request = 1'b1;
    wait (!request);
    answered = result_answered;
    error = result_error;
    read_data = result_data;
    latency = result_latency;
  endtask

  initial begin
    forever begin
      wait (request);
      send(request_write, request_node, request_addr, request_data, request_timeout, result_answered,
           result_error, result_data, result_latency);
      request = 1'b0;
    end
  end

  // Send one packet and wait for it to come back
  task automatic send(input bit write, input logic [3:0] node, input logic [7:0] addr,
                      input logic [31:0] data, input int timeout, output bit answered,
                      output bit error, output logic [31:0] read_data, output int latency);
    int drive_edge;
    int count;
    answered = 1'b0;
    error = 1'b0;
    read_data = 32'd0;
    latency = 0;
    // Drive on the falling edge, so that the node takes the packet on the next rising edge
    @(negedge clk_ring);
    busy = 1'b1;
    any_reset = 1'b0;
    drive_time = $realtime;
    count = out_count;
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_done <= 1'b0;
    ring_in_error <= 1'b0;
    ring_in_node <= node;
    ring_in_addr <= addr;
    ring_in_data <= data;
    packets++;
    @(negedge clk_ring);
    drive_edge = ring_edge;
    ring_in_valid <= 1'b0;
    while (!answered && ring_edge - drive_edge < timeout) begin
      @(negedge clk_ring);
      if (out_count != count) begin
        answered = 1'b1;
      end
    end
    busy = 1'b0;
    if (!answered) begin
      return;
    end
    latency = out_edge - drive_edge;
    error = out_error;
    read_data = out_data;

    // Check the packet that came back
    if (node != ring_node_id) begin
      if (out_done !== 1'b0 || out_write !== write || out_error !== 1'b0 || out_node !== node ||
          out_addr !== addr || out_data !== data) begin
        $error("ring: packet for node %0d changed on its way through", node);
      end
      if (latency != 1 && !any_reset) begin
        $error("ring: packet for node %0d took %0d cycles through the node, one expected", node, latency);
      end
    end else begin
      if (out_done !== 1'b1 || out_write !== write || out_node !== node || out_addr !== addr) begin
        $error("ring: answer to the %s of %h has done %b write %b node %0d address %h", write ? "write" : "read",
               addr, out_done, out_write, out_node, out_addr);
      end
      if (out_error === 1'b1 && out_data !== 32'd0) begin
        $error("ring: error answer to %h carries data %h", addr, out_data);
      end
      if (write && out_error === 1'b0 && out_data !== data) begin
        $error("ring: answer to a write of %h carries %h, not the written data", addr, out_data);
      end
      if (latency > answer_limit && !any_reset) begin
        $error("ring: answer to %h took %0d clk_ring cycles, limit %0d", addr, latency, answer_limit);
      end
      if (latency > max_latency && !any_reset) begin
        max_latency = latency;
      end
    end
  endtask

endmodule
