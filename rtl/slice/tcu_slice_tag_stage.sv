// Slice address-tag stage

module tcu_slice_tag_stage (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_lookup,
  input  logic         issue_replay,
  input  logic         issue_probe,
  input  logic [4:0]   head_entry,
  input  logic [39:9]  head_addr,
  input  logic [31:0]  head_mask,
  input  logic [3:0]   head_ptag,
  input  logic [4:0]   replay_entry,
  input  logic [28:0]  replay_line,
  input  logic [1:0]   replay_chunk,
  input  logic [31:0]  replay_mask,
  input  logic [3:0]   replay_ptag,
  input  logic         replay_fetch_error,

  input  logic [27:0]  atag_data0,
  input  logic [27:0]  atag_data1,
  input  logic [127:0] line_data0,
  input  logic [127:0] line_data1,
  input  logic [127:0] fill_word,

  output logic         e3_lookup,
  output logic         e3_replay,
  output logic [4:0]   e3_entry,
  output logic [39:9]  e3_addr,
  output logic [31:0]  e3_mask,
  output logic [3:0]   e3_ptag,
  output logic         probe_usable0,
  output logic         probe_usable1,
  output logic         probe_hit0,
  output logic         probe_hit1,

  input  logic         match_any,
  input  logic         mmt_full,
  input  logic         waiter_full,
  output logic         park,
  output logic         allocate,
  output logic         retry,
  output logic         lkc_parity_error,

  output logic         e4_valid,
  output logic         e4_hit,
  output logic [4:0]   e4_entry,
  output logic [39:9]  e4_addr,
  output logic [31:0]  e4_mask,
  output logic [3:0]   e4_ptag,
  output logic         e4_fetch_error,
  output logic         e4_way,
  output logic [127:0] e4_word0,
  output logic [127:0] e4_word1
);

  logic        e3_probe;
  logic        e3_fetch_error;
  logic        parity_good0;
  logic        parity_good1;
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic        miss;
  logic        can_wait;
  logic        word_clk;

  // E3 register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      e3_lookup <= 1'b0;
      e3_replay <= 1'b0;
      e3_probe <= 1'b0;
    end else begin
      e3_lookup <= issue_lookup;
      e3_replay <= issue_replay;
      e3_probe <= issue_probe;
    end
  end

  // A probe takes the line of the install, so that the tag compare below
  // also finds the way that already holds it.
  always_ff @(posedge clk_core) begin
    if (issue_replay || issue_probe) begin
      e3_entry <= replay_entry;
      e3_addr <= {replay_line, replay_chunk};
      e3_mask <= replay_mask;
      e3_ptag <= replay_ptag;
      e3_fetch_error <= replay_fetch_error;
    end else begin
      e3_entry <= head_entry;
      e3_addr <= head_addr;
      e3_mask <= head_mask;
      e3_ptag <= head_ptag;
      e3_fetch_error <= 1'b0;
    end
  end

  // Address tag, valid and parity of both ways
  // A word is {5'b0, parity, valid, address tag[20:0]} with even parity over
  // valid and tag. A parity error makes that way miss.
  assign parity_good0 = !(^atag_data0[22:0]);
  assign parity_good1 = !(^atag_data1[22:0]);
  assign hit0 = atag_data0[21] && parity_good0 && atag_data0[20:0] == e3_addr[39:19];
  assign hit1 = atag_data1[21] && parity_good1 && atag_data1[20:0] == e3_addr[39:19];
  assign hit = hit0 || hit1;

  // Victim candidates for a fill probe
  assign probe_usable0 = atag_data0[21] && parity_good0;
  assign probe_usable1 = atag_data1[21] && parity_good1;
  assign probe_hit0 = hit0;
  assign probe_hit1 = hit1;

  // Merge or allocate
  // A miss that finds no waiter, or no entry when it needs one, goes back
  // to E2 and reads the SRAMs again.
  assign miss = e3_lookup && !hit;
  assign can_wait = !waiter_full && (match_any || !mmt_full);
  assign park = miss && can_wait;
  assign allocate = park && !match_any;
  assign retry = miss && !can_wait;

  // Count one parity error for each lookup that leaves this stage and for each probe
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lkc_parity_error <= 1'b0;
    end else begin
      lkc_parity_error <= ((e3_lookup && !retry) || e3_probe) && !(parity_good0 && parity_good1);
    end
  end

  // E4 register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_hit <= 1'b0;
    end else begin
      e4_valid <= (e3_lookup && hit) || e3_replay;
      e4_hit <= e3_lookup && hit;
    end
  end

  always_ff @(posedge clk_core) begin
    e4_entry <= e3_entry;
    e4_addr <= e3_addr;
    e4_mask <= e3_mask;
    e4_ptag <= e3_ptag;
    e4_fetch_error <= e3_fetch_error;
    e4_way <= e3_lookup && !hit0;
  end

  // Capture both ways' words, or the fill buffer word for a replay
  tcu_clock_gate u_word_gate (
    .clk      (clk_core),
    .enable   (e3_lookup || e3_replay),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    e4_word0 <= e3_replay ? fill_word : line_data0;
    e4_word1 <= line_data1;
  end

endmodule
