// Fault report queue

module tcu_order_fault (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [31:0]       fail_complete,
  input  logic [3:0]        event_valid,
  input  logic [3:0][4:0]   event_entry,

  input  logic [31:0]       entry_write,
  input  logic [31:0][7:0]  entry_id,
  input  logic [31:0][39:0] entry_addr,
  input  logic [31:0][3:0]  entry_ptag,
  input  logic [31:0][7:0]  entry_fail_offset,
  input  logic [31:0][3:0]  entry_fail_atag,
  input  logic [31:0]       entry_fail_fetch_error,

  output logic [31:0]       fault_taken,

  output logic              flt_valid,
  output logic [39:4]       flt_addr,
  output logic [7:0]        flt_id,
  output logic              flt_write,
  output logic [3:0]        flt_ptag,
  output logic [3:0]        flt_atag,
  output logic              flt_fetch_error
);

  logic [31:0][4:0] queue_entry;
  logic [5:0]       queue_write;
  logic [5:0]       queue_read;
  logic [3:0]       push;
  logic [3:0][5:0]  push_position;
  logic [2:0]       push_count;
  logic             pop;
  logic [4:0]       pop_entry;
  logic             report_clock;

  // Push each failing completion once, in slice order
  always_comb begin
    logic duplicate;
    logic [5:0] position;
    position = queue_write;
    for (int s = 0; s < 4; s++) begin
      duplicate = 1'b0;
      for (int t = 0; t < s; t++) begin
        duplicate = duplicate | (event_valid[t] & (event_entry[t] == event_entry[s]));
      end
      push[s]          = event_valid[s] & fail_complete[event_entry[s]] & ~duplicate;
      push_position[s] = position;
      position         = position + 6'(push[s]);
    end
    push_count = 3'(position - queue_write);
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      if (push[s]) begin
        queue_entry[push_position[s][4:0]] <= event_entry[s];
      end
    end
  end

  // Pop one fault a cycle
  assign pop       = queue_write != queue_read;
  assign pop_entry = queue_entry[queue_read[4:0]];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      queue_write <= 6'b0;
      queue_read  <= 6'b0;
    end else begin
      queue_write <= queue_write + 6'(push_count);
      queue_read  <= queue_read + 6'(pop);
    end
  end

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      fault_taken[e] = pop & (pop_entry == 5'(e));
    end
  end

  // Drive the fault port
  // Address bits 39:12 come from the burst itself, because no burst crosses a
  // 4 KB boundary. Only the granule offset is kept for each failing entry.
  tcu_clock_gate u_report_gate (
    .clk       (clk_core),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (report_clock)
  );

  always_ff @(posedge report_clock) begin
    flt_addr        <= {entry_addr[pop_entry][39:12], entry_fail_offset[pop_entry]};
    flt_id          <= entry_id[pop_entry];
    flt_write       <= entry_write[pop_entry];
    flt_ptag        <= entry_ptag[pop_entry];
    flt_atag        <= entry_fail_atag[pop_entry];
    flt_fetch_error <= entry_fail_fetch_error[pop_entry];
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      flt_valid <= 1'b0;
    end else begin
      flt_valid <= pop;
    end
  end

endmodule
