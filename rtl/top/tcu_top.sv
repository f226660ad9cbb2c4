// Chittoor-TCU top level

module tcu_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Cluster slave port
  input  logic [7:0]   s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic [3:0]   s_axi_awuser,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic [3:0]   s_axi_aruser,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [7:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // NoC master port
  output logic [7:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [7:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [7:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [7:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Tag-fetch master port
  output logic [7:0]   tf_axi_arid,
  output logic [39:0]  tf_axi_araddr,
  output logic [7:0]   tf_axi_arlen,
  output logic [2:0]   tf_axi_arsize,
  output logic [1:0]   tf_axi_arburst,
  output logic         tf_axi_arvalid,
  input  logic         tf_axi_arready,
  input  logic [7:0]   tf_axi_rid,
  input  logic [127:0] tf_axi_rdata,
  input  logic [1:0]   tf_axi_rresp,
  input  logic         tf_axi_rlast,
  input  logic         tf_axi_rvalid,
  output logic         tf_axi_rready,

  // Register ring and interrupt
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic         ring_in_error,
  input  logic [3:0]   ring_in_node,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic         ring_out_error,
  output logic [3:0]   ring_out_node,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic [3:0]   ring_node_id,
  output logic         fault_irq
);

  // Resets
  logic core_rst_n;
  logic ring_rst_n;

  tcu_top_reset u_core_reset (
    .clk       (clk_core),
    .reset_in_n(rst_core_n),
    .reset_n   (core_rst_n)
  );

  tcu_top_reset u_ring_reset (
    .clk       (clk_ring),
    .reset_in_n(rst_ring_n),
    .reset_n   (ring_rst_n)
  );

  // Partition connections
  logic [3:0]   lk_valid;
  logic [3:0]   lk_invalidate;
  logic [19:0]  lk_entry;
  logic [123:0] lk_addr;
  logic [127:0] lk_mask;
  logic [15:0]  lk_ptag;
  logic [3:0]   lkc_credit;
  logic [3:0]   lkc_busy;
  logic [3:0]   lkc_parity_error;
  logic [3:0]   res_valid;
  logic [19:0]  res_entry;
  logic [3:0]   res_fail;
  logic [3:0]   res_fetch_error;
  logic [143:0] res_addr;
  logic [15:0]  res_atag;
  logic [3:0]   mq_valid;
  logic [115:0] mq_line;
  logic [19:0]  mq_slot;
  logic [3:0]   fill_valid;
  logic [4:0]   fill_slot;
  logic [127:0] fill_data;
  logic         fill_error;
  logic         fill_last;
  logic [4:0]   fill_south_slot;
  logic [127:0] fill_south_data;
  logic         fill_south_error;
  logic         fill_south_last;
  logic [3:0]   fill_credit;

  logic         al_rd_valid;
  logic [4:0]   al_rd_entry;
  logic [7:0]   al_rd_id;
  logic [39:0]  al_rd_addr;
  logic [7:0]   al_rd_len;
  logic [2:0]   al_rd_size;
  logic [1:0]   al_rd_burst;
  logic         al_rd_lock;
  logic [3:0]   al_rd_cache;
  logic [2:0]   al_rd_prot;
  logic [3:0]   al_rd_qos;
  logic [3:0]   al_rd_ptag;
  logic         al_rd_enforce;
  logic [3:0]   al_rd_lookups;
  logic         al_wr_valid;
  logic [4:0]   al_wr_entry;
  logic [7:0]   al_wr_id;
  logic [39:0]  al_wr_addr;
  logic [7:0]   al_wr_len;
  logic [2:0]   al_wr_size;
  logic [1:0]   al_wr_burst;
  logic         al_wr_lock;
  logic [3:0]   al_wr_cache;
  logic [2:0]   al_wr_prot;
  logic [3:0]   al_wr_qos;
  logic [3:0]   al_wr_ptag;
  logic         al_wr_enforce;
  logic [3:0]   al_wr_lookups;

  logic         fe_valid;
  logic [4:0]   fe_entry;
  logic [7:0]   fe_id;
  logic [1:0]   fe_resp;
  logic         wd_valid;
  logic [127:0] wd_data;
  logic [15:0]  wd_strb;
  logic         wd_last;
  logic         wd_credit;
  logic         rd_valid;
  logic [4:0]   rd_entry;
  logic [7:0]   rd_id;
  logic [127:0] rd_data;
  logic [1:0]   rd_resp;
  logic         rd_last;
  logic         rd_credit;
  logic         naw_valid;
  logic [4:0]   naw_id;
  logic [39:0]  naw_addr;
  logic [7:0]   naw_len;
  logic [2:0]   naw_size;
  logic [1:0]   naw_burst;
  logic         naw_lock;
  logic [3:0]   naw_cache;
  logic [2:0]   naw_prot;
  logic [3:0]   naw_qos;
  logic         naw_credit;
  logic         nw_valid;
  logic [127:0] nw_data;
  logic [15:0]  nw_strb;
  logic         nw_last;
  logic         nw_credit;
  logic         nb_valid;
  logic [4:0]   nb_id;
  logic [1:0]   nb_resp;
  logic         nar_valid;
  logic [4:0]   nar_id;
  logic [39:0]  nar_addr;
  logic [7:0]   nar_len;
  logic [2:0]   nar_size;
  logic [1:0]   nar_burst;
  logic         nar_lock;
  logic [3:0]   nar_cache;
  logic [2:0]   nar_prot;
  logic [3:0]   nar_qos;
  logic         nar_credit;
  logic         nr_valid;
  logic [4:0]   nr_id;
  logic [127:0] nr_data;
  logic [1:0]   nr_resp;
  logic         nr_last;
  logic         tf_arvalid;
  logic [1:0]   tf_arid;
  logic [39:0]  tf_araddr;
  logic         tf_arcredit;
  logic         tf_rvalid;
  logic [1:0]   tf_rid;
  logic [127:0] tf_rdata;
  logic [1:0]   tf_rresp;
  logic         tf_rlast;
  logic         tf_rready;
  logic [39:6]  cfg_tag_base;
  logic         flt_valid;
  logic [39:4]  flt_addr;
  logic [7:0]   flt_id;
  logic         flt_write;
  logic [3:0]   flt_ptag;
  logic [3:0]   flt_atag;
  logic         flt_fetch_error;

  // Configuration
  logic [31:0]  master_mode;
  logic [39:12] check_base;
  logic [39:12] check_limit;
  logic         invalidate;
  logic         irq_level;

  // Hold the address readies low until the first clearing pass after reset has ended in every slice
  logic [3:0] slice_busy;
  logic       ready_enable;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      slice_busy   <= '1;
      ready_enable <= 1'b0;
    end else begin
      slice_busy   <= lkc_busy;
      ready_enable <= ready_enable | (slice_busy == 4'd0);
    end
  end

  // Write burst decode at the handshake
  logic         aw_decode_mode_on;
  logic         aw_decode_enforce;
  logic [5:0]   aw_decode_window;
  logic [7:0]   aw_decode_first;
  logic         aw_decode_incr;
  logic [7:0]   aw_decode_plain_last;
  logic [1:0]   aw_decode_sum_low;
  logic         aw_decode_sum_carry;
  logic [5:0]   aw_decode_sum_high;
  logic [5:0]   aw_decode_sum_high_carried;

  tcu_top_decode u_aw_decode (
    .id              (s_axi_awid),
    .addr            (s_axi_awaddr),
    .len             (s_axi_awlen),
    .size            (s_axi_awsize),
    .burst_type      (s_axi_awburst),
    .master_mode     (master_mode),
    .check_base      (check_base),
    .check_limit     (check_limit),
    .mode_on         (aw_decode_mode_on),
    .enforce         (aw_decode_enforce),
    .window          (aw_decode_window),
    .first_granule   (aw_decode_first),
    .incr            (aw_decode_incr),
    .plain_last      (aw_decode_plain_last),
    .sum_low         (aw_decode_sum_low),
    .sum_carry       (aw_decode_sum_carry),
    .sum_high        (aw_decode_sum_high),
    .sum_high_carried(aw_decode_sum_high_carried)
  );

  // Write address register slice
  logic         aw_valid;
  logic         aw_take;
  logic [7:0]   aw_id;
  logic [39:0]  aw_addr;
  logic [7:0]   aw_len;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic         aw_lock;
  logic [3:0]   aw_cache;
  logic [2:0]   aw_prot;
  logic [3:0]   aw_qos;
  logic [3:0]   aw_user;
  logic         aw_mode_on;
  logic         aw_enforce;
  logic [5:0]   aw_window;
  logic [7:0]   aw_first;
  logic         aw_incr;
  logic [7:0]   aw_plain_last;
  logic [1:0]   aw_sum_low;
  logic         aw_sum_carry;
  logic [5:0]   aw_sum_high;
  logic [5:0]   aw_sum_high_carried;

  tcu_top_skid #(
    .WIDTH(117)
  ) u_aw_slice (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (ready_enable),
    .in_valid (s_axi_awvalid),
    .in_ready (s_axi_awready),
    .in_data  ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock,
                s_axi_awcache, s_axi_awprot, s_axi_awqos, s_axi_awuser,
                aw_decode_mode_on, aw_decode_enforce, aw_decode_window, aw_decode_first, aw_decode_incr,
                aw_decode_plain_last, aw_decode_sum_low, aw_decode_sum_carry, aw_decode_sum_high,
                aw_decode_sum_high_carried}),
    .out_valid(aw_valid),
    .out_ready(aw_take),
    .out_data ({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_lock, aw_cache, aw_prot, aw_qos, aw_user,
                aw_mode_on, aw_enforce, aw_window, aw_first, aw_incr, aw_plain_last, aw_sum_low,
                aw_sum_carry, aw_sum_high, aw_sum_high_carried})
  );

  // Read burst decode at the handshake
  logic         ar_decode_mode_on;
  logic         ar_decode_enforce;
  logic [5:0]   ar_decode_window;
  logic [7:0]   ar_decode_first;
  logic         ar_decode_incr;
  logic [7:0]   ar_decode_plain_last;
  logic [1:0]   ar_decode_sum_low;
  logic         ar_decode_sum_carry;
  logic [5:0]   ar_decode_sum_high;
  logic [5:0]   ar_decode_sum_high_carried;

  tcu_top_decode u_ar_decode (
    .id              (s_axi_arid),
    .addr            (s_axi_araddr),
    .len             (s_axi_arlen),
    .size            (s_axi_arsize),
    .burst_type      (s_axi_arburst),
    .master_mode     (master_mode),
    .check_base      (check_base),
    .check_limit     (check_limit),
    .mode_on         (ar_decode_mode_on),
    .enforce         (ar_decode_enforce),
    .window          (ar_decode_window),
    .first_granule   (ar_decode_first),
    .incr            (ar_decode_incr),
    .plain_last      (ar_decode_plain_last),
    .sum_low         (ar_decode_sum_low),
    .sum_carry       (ar_decode_sum_carry),
    .sum_high        (ar_decode_sum_high),
    .sum_high_carried(ar_decode_sum_high_carried)
  );

  // Read address register slice
  logic         ar_valid;
  logic         ar_take;
  logic [7:0]   ar_id;
  logic [39:0]  ar_addr;
  logic [7:0]   ar_len;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;
  logic         ar_lock;
  logic [3:0]   ar_cache;
  logic [2:0]   ar_prot;
  logic [3:0]   ar_qos;
  logic [3:0]   ar_user;
  logic         ar_mode_on;
  logic         ar_enforce;
  logic [5:0]   ar_window;
  logic [7:0]   ar_first;
  logic         ar_incr;
  logic [7:0]   ar_plain_last;
  logic [1:0]   ar_sum_low;
  logic         ar_sum_carry;
  logic [5:0]   ar_sum_high;
  logic [5:0]   ar_sum_high_carried;

  tcu_top_skid #(
    .WIDTH(117)
  ) u_ar_slice (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (ready_enable),
    .in_valid (s_axi_arvalid),
    .in_ready (s_axi_arready),
    .in_data  ({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock,
                s_axi_arcache, s_axi_arprot, s_axi_arqos, s_axi_aruser,
                ar_decode_mode_on, ar_decode_enforce, ar_decode_window, ar_decode_first, ar_decode_incr,
                ar_decode_plain_last, ar_decode_sum_low, ar_decode_sum_carry, ar_decode_sum_high,
                ar_decode_sum_high_carried}),
    .out_valid(ar_valid),
    .out_ready(ar_take),
    .out_data ({ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_lock, ar_cache, ar_prot, ar_qos, ar_user,
                ar_mode_on, ar_enforce, ar_window, ar_first, ar_incr, ar_plain_last, ar_sum_low,
                ar_sum_carry, ar_sum_high, ar_sum_high_carried})
  );

  // Free entries of the transaction table
  logic       read_entry_ok;
  logic [4:0] read_entry;
  logic       write_entry_ok;
  logic [4:0] write_entry;
  logic       read_release;
  logic [4:0] read_release_entry;
  logic       write_release;
  logic [4:0] write_release_entry;

  tcu_top_entries u_entries (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .read_waiting       (ar_valid),
    .write_waiting      (aw_valid),
    .read_allocate      (ar_take),
    .write_allocate     (aw_take),
    .read_ok            (read_entry_ok),
    .read_entry         (read_entry),
    .write_ok           (write_entry_ok),
    .write_entry        (write_entry),
    .read_release       (read_release),
    .read_release_entry (read_release_entry),
    .write_release      (write_release),
    .write_release_entry(write_release_entry)
  );

  // Splitter lanes
  logic [1:0]  read_request_early;
  logic [1:0]  read_request_valid;
  logic [3:0]  read_request_slice;
  logic [61:0] read_request_addr;
  logic [63:0] read_request_mask;
  logic [4:0]  read_request_entry;
  logic [3:0]  read_request_ptag;
  logic [1:0]  read_request_grant;
  logic [1:0]  write_request_early;
  logic [1:0]  write_request_valid;
  logic [3:0]  write_request_slice;
  logic [61:0] write_request_addr;
  logic [63:0] write_request_mask;
  logic [4:0]  write_request_entry;
  logic [3:0]  write_request_ptag;
  logic [1:0]  write_request_grant;

  tcu_top_lane u_read_lane (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .burst_valid           (ar_valid),
    .burst_take            (ar_take),
    .burst_id              (ar_id),
    .burst_addr            (ar_addr),
    .burst_len             (ar_len),
    .burst_size            (ar_size),
    .burst_type            (ar_burst),
    .burst_lock            (ar_lock),
    .burst_cache           (ar_cache),
    .burst_prot            (ar_prot),
    .burst_qos             (ar_qos),
    .burst_ptag            (ar_user),
    .burst_mode_on         (ar_mode_on),
    .burst_enforce         (ar_enforce),
    .burst_window          (ar_window),
    .burst_first           (ar_first),
    .burst_incr            (ar_incr),
    .burst_plain_last      (ar_plain_last),
    .burst_sum_low         (ar_sum_low),
    .burst_sum_carry       (ar_sum_carry),
    .burst_sum_high        (ar_sum_high),
    .burst_sum_high_carried(ar_sum_high_carried),
    .entry_ok              (read_entry_ok),
    .entry                 (read_entry),
    .al_valid              (al_rd_valid),
    .al_entry              (al_rd_entry),
    .al_id                 (al_rd_id),
    .al_addr               (al_rd_addr),
    .al_len                (al_rd_len),
    .al_size               (al_rd_size),
    .al_burst              (al_rd_burst),
    .al_lock               (al_rd_lock),
    .al_cache              (al_rd_cache),
    .al_prot               (al_rd_prot),
    .al_qos                (al_rd_qos),
    .al_ptag               (al_rd_ptag),
    .al_enforce            (al_rd_enforce),
    .al_lookups            (al_rd_lookups),
    .request_early         (read_request_early),
    .request_valid         (read_request_valid),
    .request_slice         (read_request_slice),
    .request_addr          (read_request_addr),
    .request_mask          (read_request_mask),
    .request_entry         (read_request_entry),
    .request_ptag          (read_request_ptag),
    .request_grant         (read_request_grant)
  );

  tcu_top_lane u_write_lane (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .burst_valid           (aw_valid),
    .burst_take            (aw_take),
    .burst_id              (aw_id),
    .burst_addr            (aw_addr),
    .burst_len             (aw_len),
    .burst_size            (aw_size),
    .burst_type            (aw_burst),
    .burst_lock            (aw_lock),
    .burst_cache           (aw_cache),
    .burst_prot            (aw_prot),
    .burst_qos             (aw_qos),
    .burst_ptag            (aw_user),
    .burst_mode_on         (aw_mode_on),
    .burst_enforce         (aw_enforce),
    .burst_window          (aw_window),
    .burst_first           (aw_first),
    .burst_incr            (aw_incr),
    .burst_plain_last      (aw_plain_last),
    .burst_sum_low         (aw_sum_low),
    .burst_sum_carry       (aw_sum_carry),
    .burst_sum_high        (aw_sum_high),
    .burst_sum_high_carried(aw_sum_high_carried),
    .entry_ok              (write_entry_ok),
    .entry                 (write_entry),
    .al_valid              (al_wr_valid),
    .al_entry              (al_wr_entry),
    .al_id                 (al_wr_id),
    .al_addr               (al_wr_addr),
    .al_len                (al_wr_len),
    .al_size               (al_wr_size),
    .al_burst              (al_wr_burst),
    .al_lock               (al_wr_lock),
    .al_cache              (al_wr_cache),
    .al_prot               (al_wr_prot),
    .al_qos                (al_wr_qos),
    .al_ptag               (al_wr_ptag),
    .al_enforce            (al_wr_enforce),
    .al_lookups            (al_wr_lookups),
    .request_early         (write_request_early),
    .request_valid         (write_request_valid),
    .request_slice         (write_request_slice),
    .request_addr          (write_request_addr),
    .request_mask          (write_request_mask),
    .request_entry         (write_request_entry),
    .request_ptag          (write_request_ptag),
    .request_grant         (write_request_grant)
  );

  // Slice router
  tcu_top_router u_router (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .read_early   (read_request_early),
    .read_valid   (read_request_valid),
    .read_slice   (read_request_slice),
    .read_addr    (read_request_addr),
    .read_mask    (read_request_mask),
    .read_entry   (read_request_entry),
    .read_ptag    (read_request_ptag),
    .read_grant   (read_request_grant),
    .write_early  (write_request_early),
    .write_valid  (write_request_valid),
    .write_slice  (write_request_slice),
    .write_addr   (write_request_addr),
    .write_mask   (write_request_mask),
    .write_entry  (write_request_entry),
    .write_ptag   (write_request_ptag),
    .write_grant  (write_request_grant),
    .invalidate   (invalidate),
    .lk_valid     (lk_valid),
    .lk_invalidate(lk_invalidate),
    .lk_entry     (lk_entry),
    .lk_addr      (lk_addr),
    .lk_mask      (lk_mask),
    .lk_ptag      (lk_ptag),
    .lkc_credit   (lkc_credit)
  );

  // Write data register slice and staging credits
  logic         w_valid;
  logic         w_credit_ok;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;

  tcu_top_skid #(
    .WIDTH(145)
  ) u_w_slice (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (ready_enable),
    .in_valid (s_axi_wvalid),
    .in_ready (s_axi_wready),
    .in_data  ({s_axi_wdata, s_axi_wstrb, s_axi_wlast}),
    .out_valid(w_valid),
    .out_ready(w_credit_ok),
    .out_data ({w_data, w_strb, w_last})
  );

  logic         wd_send;

  tcu_top_credit #(
    .CREDITS(128)
  ) u_wd_credit (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .credit_in(wd_credit),
    .take     (wd_send),
    .available(w_credit_ok)
  );

  assign wd_send = w_valid & w_credit_ok;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      wd_valid <= 1'b0;
    end else begin
      wd_valid <= wd_send;
    end
  end

  always_ff @(posedge clk_core) begin
    wd_data <= w_data;
    wd_strb <= w_strb;
    wd_last <= w_last;
  end

  // Write response queue, one place for every table entry
  logic [4:0] b_entry;

  tcu_top_buffer #(
    .WIDTH(15),
    .DEPTH(32)
  ) u_b_queue (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (fe_valid),
    .in_data  ({fe_entry, fe_id, fe_resp}),
    .credit   (),
    .out_valid(s_axi_bvalid),
    .out_ready(s_axi_bready),
    .out_data ({b_entry, s_axi_bid, s_axi_bresp})
  );

  // Read data buffer
  logic [4:0] r_entry;

  tcu_top_buffer #(
    .WIDTH(144),
    .DEPTH(8)
  ) u_r_buffer (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (rd_valid),
    .in_data  ({rd_entry, rd_id, rd_data, rd_resp, rd_last}),
    .credit   (rd_credit),
    .out_valid(s_axi_rvalid),
    .out_ready(s_axi_rready),
    .out_data ({r_entry, s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast})
  );

  // Free an entry when its write response or its last read beat is taken
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_release <= 1'b0;
      read_release  <= 1'b0;
    end else begin
      write_release <= s_axi_bvalid & s_axi_bready;
      read_release  <= s_axi_rvalid & s_axi_rready & s_axi_rlast;
    end
  end

  always_ff @(posedge clk_core) begin
    write_release_entry <= b_entry;
    read_release_entry  <= r_entry;
  end

  // NoC write address, write data and read address buffers
  // The address buffers return a credit when a beat enters the output register. u_order holds four address
  // credits, and a credit returned at the handshake would come back five cycles after its issue, one more than a
  // burst every cycle allows. The output register is the fifth place.
  logic [4:0] m_awid;
  logic [4:0] m_arid;

  tcu_top_buffer #(
    .WIDTH(70),
    .DEPTH(5),
    .CREDIT_ON_LOAD(1'b1)
  ) u_aw_buffer (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (naw_valid),
    .in_data  ({naw_id, naw_addr, naw_len, naw_size, naw_burst, naw_lock, naw_cache, naw_prot, naw_qos}),
    .credit   (naw_credit),
    .out_valid(m_axi_awvalid),
    .out_ready(m_axi_awready),
    .out_data ({m_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                m_axi_awcache, m_axi_awprot, m_axi_awqos})
  );

  tcu_top_buffer #(
    .WIDTH(145),
    .DEPTH(8)
  ) u_w_buffer (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (nw_valid),
    .in_data  ({nw_data, nw_strb, nw_last}),
    .credit   (nw_credit),
    .out_valid(m_axi_wvalid),
    .out_ready(m_axi_wready),
    .out_data ({m_axi_wdata, m_axi_wstrb, m_axi_wlast})
  );

  tcu_top_buffer #(
    .WIDTH(70),
    .DEPTH(5),
    .CREDIT_ON_LOAD(1'b1)
  ) u_ar_buffer (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (nar_valid),
    .in_data  ({nar_id, nar_addr, nar_len, nar_size, nar_burst, nar_lock, nar_cache, nar_prot, nar_qos}),
    .credit   (nar_credit),
    .out_valid(m_axi_arvalid),
    .out_ready(m_axi_arready),
    .out_data ({m_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                m_axi_arcache, m_axi_arprot, m_axi_arqos})
  );

  assign m_axi_awid = {3'b000, m_awid};
  assign m_axi_arid = {3'b000, m_arid};

  // NoC responses, always accepted outside reset
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      m_axi_bready <= 1'b0;
      m_axi_rready <= 1'b0;
      nb_valid     <= 1'b0;
      nr_valid     <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      m_axi_rready <= 1'b1;
      nb_valid     <= m_axi_bvalid & m_axi_bready;
      nr_valid     <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk_core) begin
    nb_id   <= m_axi_bid[4:0];
    nb_resp <= m_axi_bresp;
    nr_id   <= m_axi_rid[4:0];
    nr_data <= m_axi_rdata;
    nr_resp <= m_axi_rresp;
    nr_last <= m_axi_rlast;
  end

  // Tag-fetch address buffer
  // The buffer holds the address inverted, so each port is driven by the scan flop's inverting output with no
  // inverter between. The north pins stand about 90 um from the nearest row. A tag line is 64 bytes, so address
  // bits 5:0 are zero: u_order drives them low from no register, and the buffer leaves them out, since a register
  // here would take them from a partition pin that no clock times.
  logic [1:0]  tf_slice_n;
  logic [39:6] tf_address_n;

  tcu_top_buffer #(
    .WIDTH(36),
    .DEPTH(4),
    .LATE_POINTER(1'b1)
  ) u_tf_buffer (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (tf_arvalid),
    .in_data  (~{tf_arid, tf_araddr[39:6]}),
    .credit   (tf_arcredit),
    .out_valid(tf_axi_arvalid),
    .out_ready(tf_axi_arready),
    .out_data ({tf_slice_n, tf_address_n})
  );

  assign tf_axi_arid = {6'd0, ~tf_slice_n};
  assign tf_axi_araddr = {~tf_address_n, 6'd0};
  assign tf_axi_arlen = 8'd3;
  assign tf_axi_arsize = 3'd4;
  assign tf_axi_arburst = 2'b01;

  // Tag-fetch read data
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tf_axi_rready <= 1'b0;
      tf_rvalid     <= 1'b0;
    end else begin
      tf_axi_rready <= tf_rready;
      tf_rvalid     <= tf_axi_rvalid & tf_axi_rready;
    end
  end

  always_ff @(posedge clk_core) begin
    tf_rid   <= tf_axi_rid[1:0];
    tf_rdata <= tf_axi_rdata;
    tf_rresp <= tf_axi_rresp;
    tf_rlast <= tf_axi_rlast;
  end

  // Register block and fault record
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_data;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_read_data;

  tcu_top_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ring_request   (ring_request),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_data      (ring_data),
    .ring_ack       (core_ack),
    .ring_error     (core_error),
    .ring_read_data (core_read_data),
    .flt_valid      (flt_valid),
    .flt_addr       (flt_addr),
    .flt_id         (flt_id),
    .flt_write      (flt_write),
    .flt_ptag       (flt_ptag),
    .flt_atag       (flt_atag),
    .flt_fetch_error(flt_fetch_error),
    .parity_error   (lkc_parity_error),
    .master_mode     (master_mode),
    .tag_base       (cfg_tag_base),
    .check_base      (check_base),
    .check_limit     (check_limit),
    .invalidate     (invalidate),
    .irq_level      (irq_level)
  );

  // Ring node
  tcu_top_ring u_ring (
    .clk           (clk_ring),
    .rst_n         (ring_rst_n),
    .core_reset_n  (rst_core_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_done  (ring_in_done),
    .ring_in_error (ring_in_error),
    .ring_in_node  (ring_in_node),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done (ring_out_done),
    .ring_out_error(ring_out_error),
    .ring_out_node (ring_out_node),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .ring_node_id  (ring_node_id),
    .core_request  (ring_request),
    .core_write    (ring_write),
    .core_addr     (ring_addr),
    .core_data     (ring_data),
    .core_ack      (core_ack),
    .core_error    (core_error),
    .core_read_data(core_read_data),
    .irq_level     (irq_level),
    .fault_irq     (fault_irq)
  );

  // Tag-cache slices
  tcu_slice u_slice0 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .lk_valid        (lk_valid[0]),
    .lk_invalidate   (lk_invalidate[0]),
    .lk_entry        (lk_entry[4:0]),
    .lk_addr         (lk_addr[30:0]),
    .lk_mask         (lk_mask[31:0]),
    .lk_ptag         (lk_ptag[3:0]),
    .lkc_credit      (lkc_credit[0]),
    .lkc_busy        (lkc_busy[0]),
    .lkc_parity_error(lkc_parity_error[0]),
    .res_valid       (res_valid[0]),
    .res_entry       (res_entry[4:0]),
    .res_fail        (res_fail[0]),
    .res_fetch_error (res_fetch_error[0]),
    .res_addr        (res_addr[35:0]),
    .res_atag        (res_atag[3:0]),
    .mq_valid        (mq_valid[0]),
    .mq_line         (mq_line[28:0]),
    .mq_slot         (mq_slot[4:0]),
    .fill_valid      (fill_valid[0]),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_last       (fill_last),
    .fill_credit     (fill_credit[0])
  );

  tcu_slice u_slice1 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .lk_valid        (lk_valid[1]),
    .lk_invalidate   (lk_invalidate[1]),
    .lk_entry        (lk_entry[9:5]),
    .lk_addr         (lk_addr[61:31]),
    .lk_mask         (lk_mask[63:32]),
    .lk_ptag         (lk_ptag[7:4]),
    .lkc_credit      (lkc_credit[1]),
    .lkc_busy        (lkc_busy[1]),
    .lkc_parity_error(lkc_parity_error[1]),
    .res_valid       (res_valid[1]),
    .res_entry       (res_entry[9:5]),
    .res_fail        (res_fail[1]),
    .res_fetch_error (res_fetch_error[1]),
    .res_addr        (res_addr[71:36]),
    .res_atag        (res_atag[7:4]),
    .mq_valid        (mq_valid[1]),
    .mq_line         (mq_line[57:29]),
    .mq_slot         (mq_slot[9:5]),
    .fill_valid      (fill_valid[1]),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_last       (fill_last),
    .fill_credit     (fill_credit[1])
  );

  tcu_slice u_slice2 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .lk_valid        (lk_valid[2]),
    .lk_invalidate   (lk_invalidate[2]),
    .lk_entry        (lk_entry[14:10]),
    .lk_addr         (lk_addr[92:62]),
    .lk_mask         (lk_mask[95:64]),
    .lk_ptag         (lk_ptag[11:8]),
    .lkc_credit      (lkc_credit[2]),
    .lkc_busy        (lkc_busy[2]),
    .lkc_parity_error(lkc_parity_error[2]),
    .res_valid       (res_valid[2]),
    .res_entry       (res_entry[14:10]),
    .res_fail        (res_fail[2]),
    .res_fetch_error (res_fetch_error[2]),
    .res_addr        (res_addr[107:72]),
    .res_atag        (res_atag[11:8]),
    .mq_valid        (mq_valid[2]),
    .mq_line         (mq_line[86:58]),
    .mq_slot         (mq_slot[14:10]),
    .fill_valid      (fill_valid[2]),
    .fill_slot       (fill_south_slot),
    .fill_data       (fill_south_data),
    .fill_error      (fill_south_error),
    .fill_last       (fill_south_last),
    .fill_credit     (fill_credit[2])
  );

  tcu_slice u_slice3 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .lk_valid        (lk_valid[3]),
    .lk_invalidate   (lk_invalidate[3]),
    .lk_entry        (lk_entry[19:15]),
    .lk_addr         (lk_addr[123:93]),
    .lk_mask         (lk_mask[127:96]),
    .lk_ptag         (lk_ptag[15:12]),
    .lkc_credit      (lkc_credit[3]),
    .lkc_busy        (lkc_busy[3]),
    .lkc_parity_error(lkc_parity_error[3]),
    .res_valid       (res_valid[3]),
    .res_entry       (res_entry[19:15]),
    .res_fail        (res_fail[3]),
    .res_fetch_error (res_fetch_error[3]),
    .res_addr        (res_addr[143:108]),
    .res_atag        (res_atag[15:12]),
    .mq_valid        (mq_valid[3]),
    .mq_line         (mq_line[115:87]),
    .mq_slot         (mq_slot[19:15]),
    .fill_valid      (fill_valid[3]),
    .fill_slot       (fill_south_slot),
    .fill_data       (fill_south_data),
    .fill_error      (fill_south_error),
    .fill_last       (fill_south_last),
    .fill_credit     (fill_credit[3])
  );

  // Ordering partition
  tcu_order u_order (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .al_rd_valid    (al_rd_valid),
    .al_rd_entry    (al_rd_entry),
    .al_rd_id       (al_rd_id),
    .al_rd_addr     (al_rd_addr),
    .al_rd_len      (al_rd_len),
    .al_rd_size     (al_rd_size),
    .al_rd_burst    (al_rd_burst),
    .al_rd_lock     (al_rd_lock),
    .al_rd_cache    (al_rd_cache),
    .al_rd_prot     (al_rd_prot),
    .al_rd_qos      (al_rd_qos),
    .al_rd_ptag     (al_rd_ptag),
    .al_rd_enforce  (al_rd_enforce),
    .al_rd_lookups  (al_rd_lookups),
    .al_wr_valid    (al_wr_valid),
    .al_wr_entry    (al_wr_entry),
    .al_wr_id       (al_wr_id),
    .al_wr_addr     (al_wr_addr),
    .al_wr_len      (al_wr_len),
    .al_wr_size     (al_wr_size),
    .al_wr_burst    (al_wr_burst),
    .al_wr_lock     (al_wr_lock),
    .al_wr_cache    (al_wr_cache),
    .al_wr_prot     (al_wr_prot),
    .al_wr_qos      (al_wr_qos),
    .al_wr_ptag     (al_wr_ptag),
    .al_wr_enforce  (al_wr_enforce),
    .al_wr_lookups  (al_wr_lookups),
    .fe_valid       (fe_valid),
    .fe_entry       (fe_entry),
    .fe_id          (fe_id),
    .fe_resp        (fe_resp),
    .res_valid      (res_valid),
    .res_entry      (res_entry),
    .res_fail       (res_fail),
    .res_fetch_error(res_fetch_error),
    .res_addr       (res_addr),
    .res_atag       (res_atag),
    .mq_valid       (mq_valid),
    .mq_line        (mq_line),
    .mq_slot        (mq_slot),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .fill_last      (fill_last),
    .fill_south_slot(fill_south_slot),
    .fill_south_data(fill_south_data),
    .fill_south_error(fill_south_error),
    .fill_south_last(fill_south_last),
    .fill_credit    (fill_credit),
    .wd_valid       (wd_valid),
    .wd_data        (wd_data),
    .wd_strb        (wd_strb),
    .wd_last        (wd_last),
    .wd_credit      (wd_credit),
    .rd_valid       (rd_valid),
    .rd_entry       (rd_entry),
    .rd_id          (rd_id),
    .rd_data        (rd_data),
    .rd_resp        (rd_resp),
    .rd_last        (rd_last),
    .rd_credit      (rd_credit),
    .naw_valid      (naw_valid),
    .naw_id         (naw_id),
    .naw_addr       (naw_addr),
    .naw_len        (naw_len),
    .naw_size       (naw_size),
    .naw_burst      (naw_burst),
    .naw_lock       (naw_lock),
    .naw_cache      (naw_cache),
    .naw_prot       (naw_prot),
    .naw_qos        (naw_qos),
    .naw_credit     (naw_credit),
    .nw_valid       (nw_valid),
    .nw_data        (nw_data),
    .nw_strb        (nw_strb),
    .nw_last        (nw_last),
    .nw_credit      (nw_credit),
    .nb_valid       (nb_valid),
    .nb_id          (nb_id),
    .nb_resp        (nb_resp),
    .nar_valid      (nar_valid),
    .nar_id         (nar_id),
    .nar_addr       (nar_addr),
    .nar_len        (nar_len),
    .nar_size       (nar_size),
    .nar_burst      (nar_burst),
    .nar_lock       (nar_lock),
    .nar_cache      (nar_cache),
    .nar_prot       (nar_prot),
    .nar_qos        (nar_qos),
    .nar_credit     (nar_credit),
    .nr_valid       (nr_valid),
    .nr_id          (nr_id),
    .nr_data        (nr_data),
    .nr_resp        (nr_resp),
    .nr_last        (nr_last),
    .tf_arvalid     (tf_arvalid),
    .tf_arid        (tf_arid),
    .tf_araddr      (tf_araddr),
    .tf_arcredit    (tf_arcredit),
    .tf_rvalid      (tf_rvalid),
    .tf_rid         (tf_rid),
    .tf_rdata       (tf_rdata),
    .tf_rresp       (tf_rresp),
    .tf_rlast       (tf_rlast),
    .tf_rready      (tf_rready),
    .cfg_tag_base   (cfg_tag_base),
    .flt_valid      (flt_valid),
    .flt_addr       (flt_addr),
    .flt_id         (flt_id),
    .flt_write      (flt_write),
    .flt_ptag       (flt_ptag),
    .flt_atag       (flt_atag),
    .flt_fetch_error(flt_fetch_error)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[15:12] = '0;

endmodule
