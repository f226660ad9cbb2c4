// Miss-merge table

module tcu_slice_mmt #(
  parameter int ENTRIES = 16
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [28:0] lookup_line,
  output logic        match_any,
  output logic [4:0]  match_slot,
  output logic        full,
  output logic [4:0]  free_slot,
  input  logic        allocate,

  input  logic        close_all,
  input  logic        close_one,
  input  logic [4:0]  close_slot,
  input  logic        release_one,
  input  logic [4:0]  release_slot,

  input  logic [4:0]  read_slot,
  output logic        read_open,
  output logic [28:0] read_line,

  output logic        mq_valid,
  output logic [28:0] mq_line,
  output logic [4:0]  mq_slot
);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_open;
  logic [28:0]        entry_line [ENTRIES];
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free_onehot;
  logic               request_clk;

  // Compare the E3 line against every open entry
  // Entries allocated by the lookup one stage ahead are already in the flops,
  // so back-to-back misses to one line merge. An installed entry closes as its
  // tag is written, and no lookup reads the SRAMs from the probe until then,
  // so no decision can miss both the entry and the new tag.
  always_comb begin
    match_slot = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_open[i] && entry_line[i] == lookup_line;
      match_slot = match_slot | (match[i] ? 5'(i) : 5'd0);
    end
  end

  assign match_any = |match;

  // Pick the lowest free entry
  tcu_slice_lowest #(
    .WIDTH(ENTRIES)
  ) u_free (
    .request(~entry_valid),
    .onehot (free_onehot)
  );

  assign full = &entry_valid;

  always_comb begin
    free_slot = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_slot = free_slot | (free_onehot[i] ? 5'(i) : 5'd0);
    end
  end

  // Entry state
  // An allocation in the cycle of an invalidate starts closed, since its
  // fetch may have left before the invalidate.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && free_onehot[i]) begin
          entry_valid[i] <= 1'b1;
          entry_open[i] <= !close_all;
        end else if (release_one && release_slot == 5'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_open[i] <= 1'b0;
        end else if (close_all || (close_one && close_slot == 5'(i))) begin
          entry_open[i] <= 1'b0;
        end
      end
    end
  end

  // Load the line of the free entry on every lookup
  // A free entry holds nothing, so the early enable is safe, and only the
  // valid bit waits for the late miss.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_line
    logic        line_clk;
    logic [28:0] line;

    assign entry_line[i] = line;

    tcu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (lookup_valid && free_onehot[i]),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= lookup_line;
    end
  end

  // Read one entry for the fill sequencer
  always_comb begin
    read_open = 1'b0;
    read_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_slot == 5'(i)) begin
        read_open = entry_valid[i] && entry_open[i];
        read_line = entry_line[i];
      end
    end
  end

  // Line request
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mq_valid <= 1'b0;
    end else begin
      mq_valid <= allocate;
    end
  end

  tcu_clock_gate u_request_gate (
    .clk      (clk_core),
    .enable   (lookup_valid && !full),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    mq_line <= lookup_line;
    mq_slot <= free_slot;
  end

endmodule
