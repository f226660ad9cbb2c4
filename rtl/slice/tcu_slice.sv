// Tag-cache slice

module tcu_slice #(
  parameter int MMT_ENTRIES = 24
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         lk_valid,
  input  logic         lk_invalidate,
  input  logic [4:0]   lk_entry,
  input  logic [39:9]  lk_addr,
  input  logic [31:0]  lk_mask,
  input  logic [3:0]   lk_ptag,
  output logic         lkc_credit,
  output logic         lkc_busy,
  output logic         lkc_parity_error,

  output logic         res_valid,
  output logic [4:0]   res_entry,
  output logic         res_fail,
  output logic         res_fetch_error,
  output logic [39:4]  res_addr,
  output logic [3:0]   res_atag,

  output logic         mq_valid,
  output logic [28:0]  mq_line,
  output logic [4:0]   mq_slot,

  input  logic         fill_valid,
  input  logic [4:0]   fill_slot,
  input  logic [127:0] fill_data,
  input  logic         fill_error,
  input  logic         fill_last,
  output logic         fill_credit
);

  logic         rst_q_n;

  logic         head_valid;
  logic         head_invalidate;
  logic [4:0]   head_entry;
  logic [39:9]  head_addr;
  logic [31:0]  head_mask;
  logic [3:0]   head_ptag;
  logic         take;
  logic         issue_lookup;
  logic         issue_replay;
  logic         issue_probe;

  logic         e3_lookup;
  logic         e3_replay;
  logic [4:0]   e3_entry;
  logic [39:9]  e3_addr;
  logic [31:0]  e3_mask;
  logic [3:0]   e3_ptag;
  logic         probe_usable0;
  logic         probe_usable1;
  logic         probe_hit0;
  logic         probe_hit1;
  logic         park;
  logic         allocate;
  logic         retry;

  logic         e4_valid;
  logic         e4_hit;
  logic [4:0]   e4_entry;
  logic [39:9]  e4_addr;
  logic [31:0]  e4_mask;
  logic [3:0]   e4_ptag;
  logic         e4_fetch_error;
  logic         e4_way;
  logic [127:0] e4_word0;
  logic [127:0] e4_word1;

  logic         match_any;
  logic [4:0]   match_slot;
  logic         mmt_full;
  logic [4:0]   mmt_free_slot;
  logic         mmt_close_all;
  logic         mmt_close_one;
  logic [4:0]   mmt_close_slot;
  logic         mmt_release;
  logic [4:0]   mmt_release_slot;
  logic         mmt_read_open;
  logic [28:0]  mmt_read_line;

  logic         waiter_full;
  logic         waiter_snapshot;
  logic [4:0]   waiter_snapshot_slot;
  logic         waiter_pending;
  logic         waiter_take;
  logic [4:0]   replay_entry;
  logic [1:0]   replay_chunk;
  logic [31:0]  replay_mask;
  logic [3:0]   replay_ptag;

  logic         fill_ready;
  logic [4:0]   fill_ready_slot;
  logic         fill_ready_error;
  logic [1:0]   fill_write_index;
  logic [127:0] fill_install_word;
  logic [127:0] fill_replay_word;
  logic         fill_release;
  logic [28:0]  handle_line;
  logic         handle_error;

  logic [1:0]   atag_enable;
  logic [1:0]   atag_write;
  logic [5:0]   atag_address;
  logic [27:0]  atag_data;
  logic [27:0]  atag_read [2];
  logic [1:0]   line_enable;
  logic [1:0]   line_write;
  logic [7:0]   line_address;
  logic [127:0] line_data;
  logic [127:0] line_read [2];

  // Chains are stitched in the netlist
  assign scan_out = 2'b00;

  // Register the reset
  always_ff @(posedge clk_core) begin
    rst_q_n <= rst_n;
  end

  // E2: input register, FIFO and retry buffer
  tcu_slice_queue u_queue (
    .clk_core       (clk_core),
    .rst_n          (rst_q_n),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid),
    .lk_invalidate  (lk_invalidate),
    .lk_entry       (lk_entry),
    .lk_addr        (lk_addr),
    .lk_mask        (lk_mask),
    .lk_ptag        (lk_ptag),
    .lkc_credit     (lkc_credit),
    .head_valid     (head_valid),
    .head_invalidate(head_invalidate),
    .head_entry     (head_entry),
    .head_addr      (head_addr),
    .head_mask      (head_mask),
    .head_ptag      (head_ptag),
    .take           (take),
    .retry_load     (e3_lookup),
    .retry_push     (retry),
    .retry_entry    (e3_entry),
    .retry_addr     (e3_addr),
    .retry_mask     (e3_mask),
    .retry_ptag     (e3_ptag)
  );

  // SRAM slot owner, fill install and clearing pass
  tcu_slice_sequencer u_sequencer (
    .clk_core            (clk_core),
    .rst_n               (rst_q_n),
    .head_valid          (head_valid),
    .head_invalidate     (head_invalidate),
    .head_addr           (head_addr),
    .take                (take),
    .issue_lookup        (issue_lookup),
    .issue_replay        (issue_replay),
    .issue_probe         (issue_probe),
    .lkc_busy            (lkc_busy),
    .e3_replay           (e3_replay),
    .probe_usable0       (probe_usable0),
    .probe_usable1       (probe_usable1),
    .probe_hit0          (probe_hit0),
    .probe_hit1          (probe_hit1),
    .e4_hit              (e4_hit),
    .e4_set              (e4_addr[18:13]),
    .e4_way              (e4_way),
    .fill_ready          (fill_ready),
    .fill_ready_slot     (fill_ready_slot),
    .fill_ready_error    (fill_ready_error),
    .fill_write_index    (fill_write_index),
    .fill_word           (fill_install_word),
    .fill_release        (fill_release),
    .handle_line         (handle_line),
    .handle_error        (handle_error),
    .mmt_read_open       (mmt_read_open),
    .mmt_read_line       (mmt_read_line),
    .mmt_close_all       (mmt_close_all),
    .mmt_close_one       (mmt_close_one),
    .mmt_close_slot      (mmt_close_slot),
    .mmt_release         (mmt_release),
    .mmt_release_slot    (mmt_release_slot),
    .waiter_snapshot     (waiter_snapshot),
    .waiter_snapshot_slot(waiter_snapshot_slot),
    .waiter_pending      (waiter_pending),
    .waiter_take         (waiter_take),
    .atag_enable         (atag_enable),
    .atag_write          (atag_write),
    .atag_address        (atag_address),
    .atag_data           (atag_data),
    .line_enable         (line_enable),
    .line_write          (line_write),
    .line_address        (line_address),
    .line_data           (line_data)
  );

  // E3: tag memories of way 0 and way 1
  for (genvar w = 0; w < 2; w++) begin : g_way
    tcu_ram_atag u_atag (
      .clk         (clk_core),
      .chip_enable (atag_enable[w]),
      .write_enable(atag_write[w]),
      .address     (atag_address),
      .write_data  (atag_data),
      .read_data   (atag_read[w])
    );

    tcu_ram_line u_line (
      .clk         (clk_core),
      .chip_enable (line_enable[w]),
      .write_enable(line_write[w]),
      .address     (line_address),
      .write_data  (line_data),
      .read_data   (line_read[w])
    );
  end

  // E3 to E4: address-tag compare and miss-merge decision
  tcu_slice_tag_stage u_tag_stage (
    .clk_core          (clk_core),
    .rst_n             (rst_q_n),
    .scan_en           (scan_en),
    .issue_lookup      (issue_lookup),
    .issue_replay      (issue_replay),
    .issue_probe       (issue_probe),
    .head_entry        (head_entry),
    .head_addr         (head_addr),
    .head_mask         (head_mask),
    .head_ptag         (head_ptag),
    .replay_entry      (replay_entry),
    .replay_line       (handle_line),
    .replay_chunk      (replay_chunk),
    .replay_mask       (replay_mask),
    .replay_ptag       (replay_ptag),
    .replay_fetch_error(handle_error),
    .atag_data0        (atag_read[0]),
    .atag_data1        (atag_read[1]),
    .line_data0        (line_read[0]),
    .line_data1        (line_read[1]),
    .fill_word         (fill_replay_word),
    .e3_lookup         (e3_lookup),
    .e3_replay         (e3_replay),
    .e3_entry          (e3_entry),
    .e3_addr           (e3_addr),
    .e3_mask           (e3_mask),
    .e3_ptag           (e3_ptag),
    .probe_usable0     (probe_usable0),
    .probe_usable1     (probe_usable1),
    .probe_hit0        (probe_hit0),
    .probe_hit1        (probe_hit1),
    .match_any         (match_any),
    .mmt_full          (mmt_full),
    .waiter_full       (waiter_full),
    .park              (park),
    .allocate          (allocate),
    .retry             (retry),
    .lkc_parity_error  (lkc_parity_error),
    .e4_valid          (e4_valid),
    .e4_hit            (e4_hit),
    .e4_entry          (e4_entry),
    .e4_addr           (e4_addr),
    .e4_mask           (e4_mask),
    .e4_ptag           (e4_ptag),
    .e4_fetch_error    (e4_fetch_error),
    .e4_way            (e4_way),
    .e4_word0          (e4_word0),
    .e4_word1          (e4_word1)
  );

  // Miss-merge table
  tcu_slice_mmt #(
    .ENTRIES(MMT_ENTRIES)
  ) u_mmt (
    .clk_core    (clk_core),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .lookup_valid(e3_lookup),
    .lookup_line (e3_addr[39:11]),
    .match_any   (match_any),
    .match_slot  (match_slot),
    .full        (mmt_full),
    .free_slot   (mmt_free_slot),
    .allocate    (allocate),
    .close_all   (mmt_close_all),
    .close_one   (mmt_close_one),
    .close_slot  (mmt_close_slot),
    .release_one (mmt_release),
    .release_slot(mmt_release_slot),
    .read_slot   (fill_ready_slot),
    .read_open   (mmt_read_open),
    .read_line   (mmt_read_line),
    .mq_valid    (mq_valid),
    .mq_line     (mq_line),
    .mq_slot     (mq_slot)
  );

  // Waiter buffer
  tcu_slice_waiters u_waiters (
    .clk_core      (clk_core),
    .rst_n         (rst_q_n),
    .scan_en       (scan_en),
    .write_load    (e3_lookup),
    .park          (park),
    .write_entry   (e3_entry),
    .write_chunk   (e3_addr[10:9]),
    .write_mask    (e3_mask),
    .write_ptag    (e3_ptag),
    .write_slot    (match_any ? match_slot : mmt_free_slot),
    .full          (waiter_full),
    .snapshot      (waiter_snapshot),
    .snapshot_slot (waiter_snapshot_slot),
    .replay_pending(waiter_pending),
    .replay_take   (waiter_take),
    .replay_entry  (replay_entry),
    .replay_chunk  (replay_chunk),
    .replay_mask   (replay_mask),
    .replay_ptag   (replay_ptag)
  );

  // Fill buffers
  tcu_slice_fill u_fill (
    .clk_core      (clk_core),
    .rst_n         (rst_q_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_data     (fill_data),
    .fill_error    (fill_error),
    .fill_last     (fill_last),
    .fill_credit   (fill_credit),
    .ready         (fill_ready),
    .ready_slot    (fill_ready_slot),
    .ready_error   (fill_ready_error),
    .install_index (fill_write_index),
    .install_word  (fill_install_word),
    .replay_index  (e3_addr[10:9]),
    .replay_word   (fill_replay_word),
    .release_buffer(fill_release)
  );

  // E5: granule check and result register
  tcu_slice_check u_check (
    .clk_core       (clk_core),
    .rst_n          (rst_q_n),
    .e4_valid       (e4_valid),
    .e4_entry       (e4_entry),
    .e4_addr        (e4_addr),
    .e4_mask        (e4_mask),
    .e4_ptag        (e4_ptag),
    .e4_fetch_error (e4_fetch_error),
    .e4_way         (e4_way),
    .e4_word0       (e4_word0),
    .e4_word1       (e4_word1),
    .res_valid      (res_valid),
    .res_entry      (res_entry),
    .res_fail       (res_fail),
    .res_fetch_error(res_fetch_error),
    .res_addr       (res_addr),
    .res_atag       (res_atag)
  );

endmodule
