// Fault report queue

module tcu_order_fault (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [3:0]        event_push,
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
  logic [3:0][4:0]  push_index;
  logic [2:0]       push_count;
  logic             pop;
  logic             report_valid;
  logic [31:0]      report_select;
  logic [53:0]      report_fields;
  logic             report_clock;

  // Push each failing completion in slice order
  always_comb begin
    logic [5:0] position;

    position = queue_write;
    for (int s = 0; s < 4; s++) begin
      push[s]       = event_push[s];
      push_index[s] = position[4:0];
      position      = position + 6'(push[s]);
    end
    push_count = 3'(position - queue_write);
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      if (push[s]) begin
        queue_entry[push_index[s]] <= event_entry[s];
      end
    end
  end

  // Pop one fault a cycle
  // The popped entry is registered one-hot before its fields are read, which
  // keeps the two 32-way selects in separate cycles.
  assign pop = queue_write != queue_read;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= pop;
    end
  end

  always_ff @(posedge clk_core) begin
    report_select <= 32'b1 << queue_entry[queue_read[4:0]];
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      queue_write <= 6'b0;
      queue_read  <= 6'b0;
    end else begin
      queue_write <= queue_write + 6'(push_count);
      queue_read  <= queue_read + 6'(pop);
    end
  end

  assign fault_taken = report_select & {32{report_valid}};

  // Drive the fault port
  // Address bits 39:12 come from the burst itself, because no burst crosses a
  // 4 KB boundary. Only the granule offset is kept for each failing entry.
  tcu_clock_gate u_report_gate (
    .clk       (clk_core),
    .enable    (report_valid),
    .scan_en   (scan_en),
    .gated_clk (report_clock)
  );

  always_comb begin
    report_fields = '0;
    for (int e = 0; e < 32; e++) begin
      logic [39:0] address;

      address       = entry_addr[e];
      report_fields = report_fields | ({54{report_select[e]}} & {address[39:12], entry_fail_offset[e], entry_id[e],
                                                               entry_write[e], entry_ptag[e], entry_fail_atag[e],
                                                               entry_fail_fetch_error[e]});
    end
  end

  always_ff @(posedge report_clock) begin
    {flt_addr, flt_id, flt_write, flt_ptag, flt_atag, flt_fetch_error} <= report_fields;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      flt_valid <= 1'b0;
    end else begin
      flt_valid <= report_valid;
    end
  end

endmodule
