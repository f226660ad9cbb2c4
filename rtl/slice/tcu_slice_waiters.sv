// Slice waiter buffer

module tcu_slice_waiters (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_load,
  input  logic        park,
  input  logic [4:0]  write_entry,
  input  logic [1:0]  write_chunk,
  input  logic [31:0] write_mask,
  input  logic [3:0]  write_ptag,
  input  logic [4:0]  write_slot,
  output logic        full,

  input  logic        snapshot,
  input  logic [4:0]  snapshot_slot,
  output logic        replay_pending,
  input  logic        replay_take,
  output logic [4:0]  replay_entry,
  output logic [1:0]  replay_chunk,
  output logic [31:0] replay_mask,
  output logic [3:0]  replay_ptag
);

  localparam int DEPTH = 32;
  localparam int WIDTH = 48;

  logic [DEPTH-1:0] waiter_valid;
  logic [DEPTH-1:0] waiter_pending;
  logic [WIDTH-1:0] waiter_word [DEPTH];
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] pick_onehot;
  logic [WIDTH-1:0] pick_word;

  // Pick the lowest free waiter
  tcu_slice_lowest #(
    .WIDTH(DEPTH)
  ) u_free (
    .request(~waiter_valid),
    .onehot (free_onehot)
  );

  assign full = &waiter_valid;

  // Pick the lowest waiter still to replay
  tcu_slice_lowest #(
    .WIDTH(DEPTH)
  ) u_pick (
    .request(waiter_pending),
    .onehot (pick_onehot)
  );

  assign replay_pending = |waiter_pending;

  always_comb begin
    pick_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_word = pick_word | (pick_onehot[i] ? waiter_word[i] : '0);
    end
  end

  assign replay_entry = pick_word[47:43];
  assign replay_chunk = pick_word[42:41];
  assign replay_mask = pick_word[40:9];
  assign replay_ptag = pick_word[8:5];

  // Waiter state
  // The snapshot is taken after the entry has closed to merges, so no
  // waiter for it can arrive once the replay has started.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      waiter_valid <= '0;
      waiter_pending <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (park && free_onehot[i]) begin
          waiter_valid[i] <= 1'b1;
        end else if (replay_take && pick_onehot[i]) begin
          waiter_valid[i] <= 1'b0;
        end
        if (snapshot) begin
          waiter_pending[i] <= waiter_valid[i] && waiter_word[i][4:0] == snapshot_slot;
        end else if (replay_take && pick_onehot[i]) begin
          waiter_pending[i] <= 1'b0;
        end
      end
    end
  end

  // Load the free waiter on every lookup, valid only on a miss
  for (genvar i = 0; i < DEPTH; i++) begin : g_waiter
    logic             waiter_clk;
    logic [WIDTH-1:0] word;

    assign waiter_word[i] = word;

    tcu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (write_load && free_onehot[i]),
      .scan_en  (scan_en),
      .gated_clk(waiter_clk)
    );

    always_ff @(posedge waiter_clk) begin
      word <= {write_entry, write_chunk, write_mask, write_ptag, write_slot};
    end
  end

endmodule
