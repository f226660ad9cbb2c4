// Credited buffer with a registered output

module tcu_top_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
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
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_next;
  logic               has_data;
  logic               out_load;
  logic               bypass;
  logic               push;
  logic               pop;

  // Send a beat straight to the output register when the storage is empty
  assign out_load = !out_valid | out_ready;
  assign bypass = in_valid & out_load & !has_data;
  assign push = in_valid & !bypass;
  assign pop = out_load & has_data;

  // Work out the next count both ways so that the port ready only selects at the end
  logic [POINTER:0] count_load;
  logic [POINTER:0] count_hold;

  always_comb begin
    count_load = count;
    if (has_data & !in_valid) begin
      count_load = count - 1'b1;
    end
    count_hold = count;
    if (in_valid) begin
      count_hold = count + 1'b1;
    end
  end

  assign count_next = out_load ? count_load : count_hold;

  // Pointers, count and output valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      has_data      <= 1'b0;
      out_valid     <= 1'b0;
      credit        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count     <= count_next;
      has_data  <= out_load ? (count_load != '0) : (count_hold != '0);
      out_valid <= out_load ? (has_data | in_valid) : 1'b1;
      credit    <= out_valid & out_ready;
    end
  end

  // Storage entries. The entry at the write pointer is free, so it is written on every input beat, and the
  // pointer moves only when the beat stays in storage.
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
      out_data <= has_data ? storage[read_pointer] : in_data;
    end
  end else begin : g_out_plain
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= has_data ? storage[read_pointer] : in_data;
      end
    end
  end

endmodule
