// Credited buffer with a registered output

module tcu_top_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit LATE_POINTER = 1'b0,
  parameter bit CREDIT_ON_LOAD = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The output register is one of the DEPTH places
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  logic [WIDTH-1:0]   storage [ENTRIES];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] head_pointer;
  logic [POINTER:0]   count;
  logic [POINTER:0]   held;
  logic               popped;
  logic               has_data;
  logic               out_load;
  logic               pop;
  logic               credit_next;

  // Count the beats in storage, taking the last edge's pop a cycle late
  // The popped flag stands in for the port's ready, which then reaches no adder.
  assign held = count - {{POINTER{1'b0}}, popped};
  assign has_data = held != '0;

  // Read storage at the head, or let the read pointer also take the pop a cycle late
  // The late pointer leaves the ready with no select but the output's, for a port whose ready arrives over a
  // long unbuffered wire. It costs a second read select on every bit, so other buffers keep the plain pointer.
  if (LATE_POINTER) begin : g_late
    assign head_pointer = !popped ? read_pointer
                        : (read_pointer == POINTER'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
  end else begin : g_plain_pointer
    assign head_pointer = read_pointer;
  end

  // Load the output from storage, or straight from the input when storage is empty
  assign out_load = !out_valid | out_ready;
  assign pop = out_load & (has_data | in_valid);

  // Return a credit as a beat leaves the port, or as it enters the output register
  // Credits returned on load cover the storage places alone, so the sender holds DEPTH - 1 of them and the loop
  // is one cycle shorter.
  if (CREDIT_ON_LOAD) begin : g_credit_on_load
    assign credit_next = pop;
  end else begin : g_credit_on_handshake
    assign credit_next = out_valid & out_ready;
  end

  // Pointers, count and output valid
  // Every input beat is written to storage and counted. A beat that goes straight to the output is popped at
  // the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      popped        <= 1'b0;
      out_valid     <= 1'b0;
      credit        <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == POINTER'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (LATE_POINTER) begin
        read_pointer <= head_pointer;
      end else if (pop) begin
        read_pointer <= (read_pointer == POINTER'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count     <= held + {{POINTER{1'b0}}, in_valid};
      popped    <= pop;
      out_valid <= out_load ? (has_data | in_valid) : 1'b1;
      credit    <= credit_next;
    end
  end

  // Storage entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             write_entry;
    logic [WIDTH-1:0] value;

    assign storage[index] = value;
    assign write_entry = in_valid & (write_pointer == POINTER'(index));

    if (WIDTH >= 16) begin : g_gated
      logic entry_clk;

      tcu_clock_gate u_gate (
        .clk      (clk),
        .enable   (write_entry),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= in_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write_entry) begin
          value <= in_data;
        end
      end
    end
  end

  // Load the output register
  // A wide register loads through a clock gate, so the port's ready drives one gate enable and not a select on every bit.
  if (WIDTH >= 16) begin : g_out_gated
    logic out_clk;

    tcu_clock_gate u_out_gate (
      .clk      (clk),
      .enable   (out_load),
      .scan_en  (scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= has_data ? storage[head_pointer] : in_data;
    end
  end else begin : g_out_plain
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= has_data ? storage[head_pointer] : in_data;
      end
    end
  end

endmodule
