// Ordering partition

module tcu_order #(
  parameter int MMT_ENTRIES = 24
) (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         al_rd_valid,
  input  logic [4:0]   al_rd_entry,
  input  logic [7:0]   al_rd_id,
  input  logic [39:0]  al_rd_addr,
  input  logic [7:0]   al_rd_len,
  input  logic [2:0]   al_rd_size,
  input  logic [1:0]   al_rd_burst,
  input  logic         al_rd_lock,
  input  logic [3:0]   al_rd_cache,
  input  logic [2:0]   al_rd_prot,
  input  logic [3:0]   al_rd_qos,
  input  logic [3:0]   al_rd_ptag,
  input  logic         al_rd_enforce,
  input  logic [3:0]   al_rd_lookups,

  input  logic         al_wr_valid,
  input  logic [4:0]   al_wr_entry,
  input  logic [7:0]   al_wr_id,
  input  logic [39:0]  al_wr_addr,
  input  logic [7:0]   al_wr_len,
  input  logic [2:0]   al_wr_size,
  input  logic [1:0]   al_wr_burst,
  input  logic         al_wr_lock,
  input  logic [3:0]   al_wr_cache,
  input  logic [2:0]   al_wr_prot,
  input  logic [3:0]   al_wr_qos,
  input  logic [3:0]   al_wr_ptag,
  input  logic         al_wr_enforce,
  input  logic [3:0]   al_wr_lookups,

  output logic         fe_valid,
  output logic [4:0]   fe_entry,
  output logic [7:0]   fe_id,
  output logic [1:0]   fe_resp,

  input  logic [3:0]   res_valid,
  input  logic [19:0]  res_entry,
  input  logic [3:0]   res_fail,
  input  logic [3:0]   res_fetch_error,
  input  logic [143:0] res_addr,
  input  logic [15:0]  res_atag,

  input  logic [3:0]   mq_valid,
  input  logic [115:0] mq_line,
  input  logic [19:0]  mq_slot,

  output logic [3:0]   fill_valid,
  output logic [4:0]   fill_slot,
  output logic [127:0] fill_data,
  output logic         fill_error,
  output logic         fill_last,
  output logic [4:0]   fill_south_slot,
  output logic [127:0] fill_south_data,
  output logic         fill_south_error,
  output logic         fill_south_last,
  input  logic [3:0]   fill_credit,

  input  logic         wd_valid,
  input  logic [127:0] wd_data,
  input  logic [15:0]  wd_strb,
  input  logic         wd_last,
  output logic         wd_credit,

  output logic         rd_valid,
  output logic [4:0]   rd_entry,
  output logic [7:0]   rd_id,
  output logic [127:0] rd_data,
  output logic [1:0]   rd_resp,
  output logic         rd_last,
  input  logic         rd_credit,

  output logic         naw_valid,
  output logic [4:0]   naw_id,
  output logic [39:0]  naw_addr,
  output logic [7:0]   naw_len,
  output logic [2:0]   naw_size,
  output logic [1:0]   naw_burst,
  output logic         naw_lock,
  output logic [3:0]   naw_cache,
  output logic [2:0]   naw_prot,
  output logic [3:0]   naw_qos,
  input  logic         naw_credit,

  output logic         nw_valid,
  output logic [127:0] nw_data,
  output logic [15:0]  nw_strb,
  output logic         nw_last,
  input  logic         nw_credit,

  input  logic         nb_valid,
  input  logic [4:0]   nb_id,
  input  logic [1:0]   nb_resp,

  output logic         nar_valid,
  output logic [4:0]   nar_id,
  output logic [39:0]  nar_addr,
  output logic [7:0]   nar_len,
  output logic [2:0]   nar_size,
  output logic [1:0]   nar_burst,
  output logic         nar_lock,
  output logic [3:0]   nar_cache,
  output logic [2:0]   nar_prot,
  output logic [3:0]   nar_qos,
  input  logic         nar_credit,

  input  logic         nr_valid,
  input  logic [4:0]   nr_id,
  input  logic [127:0] nr_data,
  input  logic [1:0]   nr_resp,
  input  logic         nr_last,

  output logic         tf_arvalid,
  output logic [1:0]   tf_arid,
  output logic [39:0]  tf_araddr,
  input  logic         tf_arcredit,

  input  logic         tf_rvalid,
  input  logic [1:0]   tf_rid,
  input  logic [127:0] tf_rdata,
  input  logic [1:0]   tf_rresp,
  input  logic         tf_rlast,
  output logic         tf_rready,

  input  logic [39:6]  cfg_tag_base,

  output logic         flt_valid,
  output logic [39:4]  flt_addr,
  output logic [7:0]   flt_id,
  output logic         flt_write,
  output logic [3:0]   flt_ptag,
  output logic [3:0]   flt_atag,
  output logic         flt_fetch_error
);

  logic              reset_n;

  logic              alloc_read_valid;
  logic [4:0]        alloc_read_entry;
  logic [7:0]        alloc_read_id;
  logic [39:0]       alloc_read_addr;
  logic [7:0]        alloc_read_len;
  logic [2:0]        alloc_read_size;
  logic [1:0]        alloc_read_burst;
  logic [3:0]        alloc_read_cache;
  logic              alloc_write_valid;
  logic [4:0]        alloc_write_entry;
  logic [7:0]        alloc_write_id;

  logic [31:0]       entry_live;
  logic [31:0]       entry_write;
  logic [31:0]       entry_enforce;
  logic [31:0]       entry_done;
  logic [31:0]       entry_fail;
  logic [31:0]       entry_fault_pending;
  logic [31:0]       entry_resp_ready;
  logic [31:0][1:0]  entry_resp;
  logic [31:0][7:0]  entry_id;
  logic [31:0][39:0] entry_addr;
  logic [31:0][7:0]  entry_len;
  logic [31:0][2:0]  entry_size;
  logic [31:0][1:0]  entry_burst;
  logic [31:0]       entry_lock;
  logic [31:0][3:0]  entry_cache;
  logic [31:0][2:0]  entry_prot;
  logic [31:0][3:0]  entry_qos;
  logic [31:0][3:0]  entry_ptag;
  logic [31:0][7:0]  entry_fail_offset;
  logic [31:0][3:0]  entry_fail_atag;
  logic [31:0]       entry_fail_fetch_error;

  logic [3:0]        event_push;
  logic [3:0][4:0]   event_entry;
  logic [31:0]       fault_taken;
  logic [31:0]       read_free;
  logic [31:0]       write_free;
  logic [31:0]       drop_done;
  logic [31:0][31:0] older;
  logic [31:0]       read_ready;
  logic              slot_freed;

  // Register the partition reset
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // Tie the scan chains until stitching
  assign scan_out = 4'b0;

  tcu_order_table u_table (
    .clk_core               (clk_core),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .al_rd_valid            (al_rd_valid),
    .al_rd_entry            (al_rd_entry),
    .al_rd_id               (al_rd_id),
    .al_rd_addr             (al_rd_addr),
    .al_rd_len              (al_rd_len),
    .al_rd_size             (al_rd_size),
    .al_rd_burst            (al_rd_burst),
    .al_rd_lock             (al_rd_lock),
    .al_rd_cache            (al_rd_cache),
    .al_rd_prot             (al_rd_prot),
    .al_rd_qos              (al_rd_qos),
    .al_rd_ptag             (al_rd_ptag),
    .al_rd_enforce          (al_rd_enforce),
    .al_rd_lookups          (al_rd_lookups),
    .al_wr_valid            (al_wr_valid),
    .al_wr_entry            (al_wr_entry),
    .al_wr_id               (al_wr_id),
    .al_wr_addr             (al_wr_addr),
    .al_wr_len              (al_wr_len),
    .al_wr_size             (al_wr_size),
    .al_wr_burst            (al_wr_burst),
    .al_wr_lock             (al_wr_lock),
    .al_wr_cache            (al_wr_cache),
    .al_wr_prot             (al_wr_prot),
    .al_wr_qos              (al_wr_qos),
    .al_wr_ptag             (al_wr_ptag),
    .al_wr_enforce          (al_wr_enforce),
    .al_wr_lookups          (al_wr_lookups),
    .res_valid              (res_valid),
    .res_entry              (res_entry),
    .res_fail               (res_fail),
    .res_fetch_error        (res_fetch_error),
    .res_addr               (res_addr),
    .res_atag               (res_atag),
    .nb_valid               (nb_valid),
    .nb_id                  (nb_id),
    .nb_resp                (nb_resp),
    .read_free              (read_free),
    .write_free             (write_free),
    .drop_done              (drop_done),
    .fault_taken            (fault_taken),
    .alloc_read_valid       (alloc_read_valid),
    .alloc_read_entry       (alloc_read_entry),
    .alloc_read_id          (alloc_read_id),
    .alloc_read_addr        (alloc_read_addr),
    .alloc_read_len         (alloc_read_len),
    .alloc_read_size        (alloc_read_size),
    .alloc_read_burst       (alloc_read_burst),
    .alloc_read_cache       (alloc_read_cache),
    .alloc_write_valid      (alloc_write_valid),
    .alloc_write_entry      (alloc_write_entry),
    .alloc_write_id         (alloc_write_id),
    .entry_live             (entry_live),
    .entry_write            (entry_write),
    .entry_enforce          (entry_enforce),
    .entry_done             (entry_done),
    .entry_fail             (entry_fail),
    .entry_fault_pending    (entry_fault_pending),
    .entry_resp_ready       (entry_resp_ready),
    .entry_resp             (entry_resp),
    .entry_id               (entry_id),
    .entry_addr             (entry_addr),
    .entry_len              (entry_len),
    .entry_size             (entry_size),
    .entry_burst            (entry_burst),
    .entry_lock             (entry_lock),
    .entry_cache            (entry_cache),
    .entry_prot             (entry_prot),
    .entry_qos              (entry_qos),
    .entry_ptag             (entry_ptag),
    .entry_fail_offset      (entry_fail_offset),
    .entry_fail_atag        (entry_fail_atag),
    .entry_fail_fetch_error (entry_fail_fetch_error),
    .event_push             (event_push),
    .event_entry            (event_entry)
  );

  tcu_order_retire u_retire (
    .clk_core            (clk_core),
    .reset_n             (reset_n),
    .alloc_read_valid    (alloc_read_valid),
    .alloc_read_entry    (alloc_read_entry),
    .alloc_read_id       (alloc_read_id),
    .alloc_write_valid   (alloc_write_valid),
    .alloc_write_entry   (alloc_write_entry),
    .alloc_write_id      (alloc_write_id),
    .entry_live          (entry_live),
    .entry_write         (entry_write),
    .entry_done          (entry_done),
    .entry_fault_pending (entry_fault_pending),
    .entry_resp_ready    (entry_resp_ready),
    .entry_resp          (entry_resp),
    .entry_id            (entry_id),
    .read_free           (read_free),
    .write_free          (write_free),
    .older               (older),
    .read_ready          (read_ready),
    .fe_valid            (fe_valid),
    .fe_entry            (fe_entry),
    .fe_id               (fe_id),
    .fe_resp             (fe_resp)
  );

  tcu_order_fault u_fault (
    .clk_core               (clk_core),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .event_push             (event_push),
    .event_entry            (event_entry),
    .entry_write            (entry_write),
    .entry_id               (entry_id),
    .entry_addr             (entry_addr),
    .entry_ptag             (entry_ptag),
    .entry_fail_offset      (entry_fail_offset),
    .entry_fail_atag        (entry_fail_atag),
    .entry_fail_fetch_error (entry_fail_fetch_error),
    .fault_taken            (fault_taken),
    .flt_valid              (flt_valid),
    .flt_addr               (flt_addr),
    .flt_id                 (flt_id),
    .flt_write              (flt_write),
    .flt_ptag               (flt_ptag),
    .flt_atag               (flt_atag),
    .flt_fetch_error        (flt_fetch_error)
  );

  tcu_order_read_issue u_read_issue (
    .clk_core         (clk_core),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .alloc_read_valid (alloc_read_valid),
    .alloc_read_entry (alloc_read_entry),
    .alloc_read_addr  (alloc_read_addr),
    .alloc_read_len   (alloc_read_len),
    .alloc_read_size  (alloc_read_size),
    .alloc_read_burst (alloc_read_burst),
    .alloc_read_cache (alloc_read_cache),
    .entry_addr       (entry_addr),
    .entry_len        (entry_len),
    .entry_size       (entry_size),
    .entry_burst      (entry_burst),
    .entry_lock       (entry_lock),
    .entry_cache      (entry_cache),
    .entry_prot       (entry_prot),
    .entry_qos        (entry_qos),
    .slot_freed       (slot_freed),
    .nar_valid        (nar_valid),
    .nar_id           (nar_id),
    .nar_addr         (nar_addr),
    .nar_len          (nar_len),
    .nar_size         (nar_size),
    .nar_burst        (nar_burst),
    .nar_lock         (nar_lock),
    .nar_cache        (nar_cache),
    .nar_prot         (nar_prot),
    .nar_qos          (nar_qos),
    .nar_credit       (nar_credit)
  );

  tcu_order_read_stage u_read_stage (
    .clk_core         (clk_core),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .alloc_read_valid (alloc_read_valid),
    .alloc_read_entry (alloc_read_entry),
    .alloc_read_len   (alloc_read_len),
    .read_ready       (read_ready),
    .older            (older),
    .entry_live       (entry_live),
    .entry_fail       (entry_fail),
    .entry_enforce    (entry_enforce),
    .entry_id         (entry_id),
    .read_free        (read_free),
    .slot_freed       (slot_freed),
    .nr_valid         (nr_valid),
    .nr_id            (nr_id),
    .nr_data          (nr_data),
    .nr_resp          (nr_resp),
    .nr_last          (nr_last),
    .rd_valid         (rd_valid),
    .rd_entry         (rd_entry),
    .rd_id            (rd_id),
    .rd_data          (rd_data),
    .rd_resp          (rd_resp),
    .rd_last          (rd_last),
    .rd_credit        (rd_credit)
  );

  tcu_order_write u_write (
    .clk_core          (clk_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .alloc_write_valid (alloc_write_valid),
    .alloc_write_entry (alloc_write_entry),
    .entry_done        (entry_done),
    .entry_fail        (entry_fail),
    .entry_enforce     (entry_enforce),
    .entry_addr        (entry_addr),
    .entry_len         (entry_len),
    .entry_size        (entry_size),
    .entry_burst       (entry_burst),
    .entry_lock        (entry_lock),
    .entry_cache       (entry_cache),
    .entry_prot        (entry_prot),
    .entry_qos         (entry_qos),
    .drop_done         (drop_done),
    .wd_valid          (wd_valid),
    .wd_data           (wd_data),
    .wd_strb           (wd_strb),
    .wd_last           (wd_last),
    .wd_credit         (wd_credit),
    .naw_valid         (naw_valid),
    .naw_id            (naw_id),
    .naw_addr          (naw_addr),
    .naw_len           (naw_len),
    .naw_size          (naw_size),
    .naw_burst         (naw_burst),
    .naw_lock          (naw_lock),
    .naw_cache         (naw_cache),
    .naw_prot          (naw_prot),
    .naw_qos           (naw_qos),
    .naw_credit        (naw_credit),
    .nw_valid          (nw_valid),
    .nw_data           (nw_data),
    .nw_strb           (nw_strb),
    .nw_last           (nw_last),
    .nw_credit         (nw_credit)
  );

  tcu_order_fetch #(
    .MMT_ENTRIES (MMT_ENTRIES)
  ) u_fetch (
    .clk_core         (clk_core),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .mq_valid         (mq_valid),
    .mq_line          (mq_line),
    .mq_slot          (mq_slot),
    .cfg_tag_base     (cfg_tag_base),
    .tf_arvalid       (tf_arvalid),
    .tf_arid          (tf_arid),
    .tf_araddr        (tf_araddr),
    .tf_arcredit      (tf_arcredit),
    .tf_rvalid        (tf_rvalid),
    .tf_rid           (tf_rid),
    .tf_rdata         (tf_rdata),
    .tf_rresp         (tf_rresp),
    .tf_rlast         (tf_rlast),
    .tf_rready        (tf_rready),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .fill_last        (fill_last),
    .fill_south_slot  (fill_south_slot),
    .fill_south_data  (fill_south_data),
    .fill_south_error (fill_south_error),
    .fill_south_last  (fill_south_last),
    .fill_credit      (fill_credit)
  );

endmodule
