// Chittoor-TCU top-level testbench

module tcu_top_tb;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [1:0] FIXED = 2'd0;
  localparam logic [1:0] INCR = 2'd1;
  localparam logic [1:0] WRAP = 2'd2;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_COMMAND = 8'h02;
  localparam logic [7:0] REG_MASTER_MODE = 8'h04;
  localparam logic [7:0] REG_TAG_BASE_LO = 8'h05;
  localparam logic [7:0] REG_TAG_BASE_HI = 8'h06;
  localparam logic [7:0] REG_CHK_BASE_LO = 8'h07;
  localparam logic [7:0] REG_CHK_BASE_HI = 8'h08;
  localparam logic [7:0] REG_CHK_LIMIT_LO = 8'h09;
  localparam logic [7:0] REG_CHK_LIMIT_HI = 8'h0A;
  localparam logic [7:0] REG_FAULT_STATUS = 8'h10;
  localparam logic [7:0] REG_FAULT_ADDR_LO = 8'h11;
  localparam logic [7:0] REG_FAULT_ADDR_HI = 8'h12;
  localparam logic [7:0] REG_FAULT_INFO = 8'h13;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h14;

  // Master 0 off, 1 enforce, 2 log only, 3 enforce (code 3), 4 to 15 enforce
  localparam logic [31:0] MODES = 32'h5555_55E4;
  localparam logic [39:0] TAG_BASE = 40'h9A_0000_1C40;
  localparam logic [39:0] DATA = 40'h12_3400_0000;
  localparam logic [39:0] DATA_END = 40'h12_3500_0000;

  // Minimum reset lengths
  localparam realtime CORE_RESET_NS = 60.0;
  localparam realtime RING_RESET_NS = 40.0;

  // Entries that one lane may hold in the 32-entry transaction table
  localparam int LANE_ENTRIES = 27;

  // Shared last entry: response spacing, stream length and the longest wait of the other lane
  localparam int LANE_SPACING = 20;
  localparam int LANE_STREAM = 60;
  localparam int LANE_WAIT_LIMIT = 100;

  // One-beat burst rate: bursts queued, warm-up and window in cycles
  localparam int RATE_BURSTS = 800;
  localparam int RATE_WARMUP = 100;
  localparam int RATE_WINDOW = 512;

  // 32-beat bursts of both lanes at once: warm-up and window in cycles
  localparam int SHARE_WARMUP = 1500;
  localparam int SHARE_WINDOW = 8000;

  // Clocks, resets and straps
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;
  logic [3:0]  ring_node_id = 4'd0;
  logic        fault_irq;

  // Cluster port
  logic [7:0]   s_axi_awid;
  logic [39:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awlock;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic [3:0]   s_axi_awqos;
  logic [3:0]   s_axi_awuser;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_arid;
  logic [39:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arlock;
  logic [3:0]   s_axi_arcache;
  logic [2:0]   s_axi_arprot;
  logic [3:0]   s_axi_arqos;
  logic [3:0]   s_axi_aruser;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         cluster_aw_drop;

  // NoC port
  logic [7:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // Tag-fetch port
  logic [7:0]   tf_axi_arid;
  logic [39:0]  tf_axi_araddr;
  logic [7:0]   tf_axi_arlen;
  logic [2:0]   tf_axi_arsize;
  logic [1:0]   tf_axi_arburst;
  logic         tf_axi_arvalid;
  logic         tf_axi_arready;
  logic [7:0]   tf_axi_rid;
  logic [127:0] tf_axi_rdata;
  logic [1:0]   tf_axi_rresp;
  logic         tf_axi_rlast;
  logic         tf_axi_rvalid;
  logic         tf_axi_rready;

  // Register ring
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_done;
  logic         ring_in_error;
  logic [3:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic         ring_out_error;
  logic [3:0]   ring_out_node;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  tcu_top dut (.*);

  tcu_cluster_model u_cluster (.*);
  tcu_noc_model u_noc (.*);
  tcu_tag_model u_tags (.*);
  tcu_ring_master u_ring (.*);

  axi4_checker #(.NAME("s_axi"), .USER_WIDTH(4)) u_check_cluster (
    .clk(clk_core), .rst_n(rst_core_n),
    .awid(s_axi_awid), .awaddr(s_axi_awaddr), .awlen(s_axi_awlen), .awsize(s_axi_awsize),
    .awburst(s_axi_awburst), .awlock(s_axi_awlock), .awcache(s_axi_awcache), .awprot(s_axi_awprot),
    .awqos(s_axi_awqos), .awuser(s_axi_awuser), .awvalid(s_axi_awvalid), .awready(s_axi_awready),
    .wdata(s_axi_wdata), .wstrb(s_axi_wstrb), .wlast(s_axi_wlast), .wvalid(s_axi_wvalid), .wready(s_axi_wready),
    .bid(s_axi_bid), .bresp(s_axi_bresp), .bvalid(s_axi_bvalid), .bready(s_axi_bready),
    .arid(s_axi_arid), .araddr(s_axi_araddr), .arlen(s_axi_arlen), .arsize(s_axi_arsize),
    .arburst(s_axi_arburst), .arlock(s_axi_arlock), .arcache(s_axi_arcache), .arprot(s_axi_arprot),
    .arqos(s_axi_arqos), .aruser(s_axi_aruser), .arvalid(s_axi_arvalid), .arready(s_axi_arready),
    .rid(s_axi_rid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .rlast(s_axi_rlast), .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  axi4_checker #(.NAME("m_axi")) u_check_noc (
    .clk(clk_core), .rst_n(rst_core_n),
    .awid(m_axi_awid), .awaddr(m_axi_awaddr), .awlen(m_axi_awlen), .awsize(m_axi_awsize),
    .awburst(m_axi_awburst), .awlock(m_axi_awlock), .awcache(m_axi_awcache), .awprot(m_axi_awprot),
    .awqos(m_axi_awqos), .awuser(1'b0), .awvalid(m_axi_awvalid), .awready(m_axi_awready),
    .wdata(m_axi_wdata), .wstrb(m_axi_wstrb), .wlast(m_axi_wlast), .wvalid(m_axi_wvalid), .wready(m_axi_wready),
    .bid(m_axi_bid), .bresp(m_axi_bresp), .bvalid(m_axi_bvalid), .bready(m_axi_bready),
    .arid(m_axi_arid), .araddr(m_axi_araddr), .arlen(m_axi_arlen), .arsize(m_axi_arsize),
    .arburst(m_axi_arburst), .arlock(m_axi_arlock), .arcache(m_axi_arcache), .arprot(m_axi_arprot),
    .arqos(m_axi_arqos), .aruser(1'b0), .arvalid(m_axi_arvalid), .arready(m_axi_arready),
    .rid(m_axi_rid), .rdata(m_axi_rdata), .rresp(m_axi_rresp), .rlast(m_axi_rlast), .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  axi4_checker #(.NAME("tf_axi"), .HAS_WRITE(1'b0)) u_check_tags (
    .clk(clk_core), .rst_n(rst_core_n),
    .awid(8'd0), .awaddr(40'd0), .awlen(8'd0), .awsize(3'd0), .awburst(2'd1), .awlock(1'b0),
    .awcache(4'd0), .awprot(3'd0), .awqos(4'd0), .awuser(1'b0), .awvalid(1'b0), .awready(1'b0),
    .wdata(128'd0), .wstrb(16'd0), .wlast(1'b0), .wvalid(1'b0), .wready(1'b0),
    .bid(8'd0), .bresp(2'd0), .bvalid(1'b0), .bready(1'b0),
    .arid(tf_axi_arid), .araddr(tf_axi_araddr), .arlen(tf_axi_arlen), .arsize(tf_axi_arsize),
    .arburst(tf_axi_arburst), .arlock(1'b0), .arcache(4'd0), .arprot(3'd0), .arqos(4'd0), .aruser(1'b0),
    .arvalid(tf_axi_arvalid), .arready(tf_axi_arready),
    .rid(tf_axi_rid), .rdata(tf_axi_rdata), .rresp(tf_axi_rresp), .rlast(tf_axi_rlast),
    .rvalid(tf_axi_rvalid), .rready(tf_axi_rready)
  );

  // Run settings
  real     period_ns = 0.909;
  int      seed = 1;
  string   test = "workload";
  realtime ring_phase = 0.0;
  int unsigned rng = 32'h3C6E_F372;

  // Register values the unit must hold
  logic [39:0] tag_base = 40'd0;
  logic [39:0] chk_base = 40'd0;
  logic [39:0] chk_limit = 40'd0;
  logic [31:0] master_mode = 32'd0;
  int          expected_faults = 0;
  int          last_serial = 0;

  // Port monitors
  longint w_in_beats = 0;
  longint w_out_beats = 0;
  longint r_in_beats = 0;
  longint r_out_beats = 0;
  longint s_ar_bursts = 0;
  longint s_aw_bursts = 0;
  longint m_ar_bursts = 0;
  longint m_aw_bursts = 0;
  longint s_aw_cycle = 0;
  longint s_ar_cycle = 0;
  longint m_aw_cycle = 0;
  longint s_r_cycle = 0;
  bit     m_aw_armed = 1'b0;
  bit     s_r_armed = 1'b0;
  longint core_cycles = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ring_phase = real'((seed * 37) % 100) / 10.0;
    #(ring_phase);
    forever begin
      #5.0 clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    core_cycles++;
    if (s_axi_wvalid && s_axi_wready) begin
      w_in_beats++;
    end
    if (m_axi_wvalid && m_axi_wready) begin
      w_out_beats++;
    end
    if (m_axi_rvalid && m_axi_rready) begin
      r_in_beats++;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      r_out_beats++;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      s_aw_cycle = core_cycles;
      s_aw_bursts++;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      s_ar_cycle = core_cycles;
      s_ar_bursts++;
    end
    if (m_axi_awvalid && m_axi_awready) begin
      m_aw_bursts++;
    end
    if (m_axi_arvalid && m_axi_arready) begin
      m_ar_bursts++;
    end
    if (m_axi_awvalid && m_aw_armed) begin
      m_aw_cycle = core_cycles;
      m_aw_armed = 1'b0;
    end
    if (s_axi_rvalid && s_r_armed) begin
      s_r_cycle = core_cycles;
      s_r_armed = 1'b0;
    end
  end

  // Shared burst arithmetic

  function automatic logic [39:0] beat_address(input logic [39:0] start, input logic [7:0] len,
                                               input logic [2:0] size, input logic [1:0] burst,
                                               input int beat);
    longint unsigned bytes;
    longint unsigned aligned;
    longint unsigned total;
    longint unsigned lower;
    longint unsigned address;
    bytes = 64'd1 << size;
    aligned = longint'(start) & ~(bytes - 1);
    if (burst == FIXED) begin
      return start;
    end
    if (burst == WRAP) begin
      total = bytes * (longint'(len) + 1);
      lower = longint'(start) & ~(total - 1);
      address = aligned + longint'(beat) * bytes;
      if (address >= lower + total) begin
        address -= total;
      end
      return 40'(address);
    end
    if (beat == 0) begin
      return start;
    end
    return 40'(aligned + longint'(beat) * bytes);
  endfunction

  function automatic logic [15:0] lane_mask(input logic [39:0] address, input logic [2:0] size);
    int bytes;
    int low;
    int high;
    logic [15:0] mask;
    bytes = 1 << size;
    low = int'(address[3:0]);
    high = (int'(address[3:0]) & ~(bytes - 1)) + bytes - 1;
    for (int lane = 0; lane < 16; lane++) begin
      mask[lane] = lane >= low && lane <= high;
    end
    return mask;
  endfunction

  // Contents of NoC memory, fixed for every 16-byte word
  function automatic logic [127:0] memory_word(input logic [39:0] address);
    logic [63:0] mix;
    mix = {24'd0, address[39:4], 4'd0} * 64'h9E37_79B9_7F4A_7C15;
    return {mix ^ 64'hA5A5_0F0F_3C3C_9696, mix};
  endfunction

  // NoC answers with errors in two address ranges
  function automatic logic [1:0] noc_response(input logic [39:0] address);
    if (address[39:36] == 4'hE) begin
      return SLVERR;
    end
    if (address[39:36] == 4'hD) begin
      return DECERR;
    end
    return OKAY;
  endfunction

  // Random numbers

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int pct);
    return random_below(100) < pct;
  endfunction

  // Expected outcome of a burst

  function automatic logic [1:0] mode_of(input logic [7:0] id);
    return master_mode[2 * id[7:4] +: 2];
  endfunction

  function automatic bit is_checked(input logic [7:0] id, input logic [39:0] address);
    logic [39:0] page;
    page = {address[39:12], 12'd0};
    return mode_of(id) != 2'd0 && chk_limit > chk_base && page >= chk_base && page < chk_limit;
  endfunction

  function automatic bit is_enforced(input logic [7:0] id);
    return mode_of(id) == 2'd1 || mode_of(id) == 2'd3;
  endfunction

  function automatic bit granule_fails(input logic [39:0] address, input logic [3:0] ptag);
    return u_tags.line_fails(address) || u_tags.tag_of(address) != ptag;
  endfunction

  function automatic bit burst_fails(input logic [39:0] address, input logic [7:0] len, input logic [2:0] size,
                                     input logic [1:0] burst, input logic [3:0] ptag);
    for (int beat = 0; beat <= int'(len); beat++) begin
      if (granule_fails(beat_address(address, len, size, burst, beat), ptag)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A recorded fault names the lowest failing granule of one failing chunk
  function automatic bit fault_granule_allowed(input logic [39:0] address, input logic [7:0] len,
                                               input logic [2:0] size, input logic [1:0] burst,
                                               input logic [3:0] ptag, input logic [39:0] recorded);
    logic [39:0] lowest [logic [30:0]];
    logic [39:0] granule;
    for (int beat = 0; beat <= int'(len); beat++) begin
      granule = beat_address(address, len, size, burst, beat) & ~40'hF;
      if (granule_fails(granule, ptag)) begin
        if (!lowest.exists(granule[39:9]) || granule < lowest[granule[39:9]]) begin
          lowest[granule[39:9]] = granule;
        end
      end
    end
    foreach (lowest[chunk]) begin
      if (lowest[chunk] == {recorded[39:4], 4'd0}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Issue bursts with their expected outcome. The issue tasks post a request
  // word that one process predicts and hands to the cluster model, because
  // every task call is inlined by the simulator and the bench would otherwise
  // take minutes to compile.
  logic [127:0] burst_requests[$];
  int           submitted = 0;
  int           dispatched = 0;

  task automatic post(input bit write, input logic [7:0] id, input logic [39:0] address, input logic [7:0] len,
                      input logic [2:0] size, input logic [1:0] burst, input logic [3:0] ptag,
                      input logic [3:0] cache, input int delay, input int data_delay, input bit random_strobe);
    burst_requests.push_back({25'd0, random_strobe, 16'(data_delay + 1024), 16'(delay), ptag, cache, burst, size,
                              len, address, id, write});
    submitted++;
    wait (dispatched == submitted);
  endtask

  initial begin
    logic [127:0] word;
    forever begin
      wait (dispatched != submitted);
      word = burst_requests.pop_front();
      if (word[0]) begin
        issue_write(word[8:1], word[48:9], word[56:49], word[59:57], word[61:60], word[69:66], word[65:62],
                    int'(word[85:70]), int'(word[101:86]) - 1024, word[102]);
      end else begin
        issue_read(word[8:1], word[48:9], word[56:49], word[59:57], word[61:60], word[69:66], word[65:62],
                   int'(word[85:70]));
      end
      dispatched++;
    end
  end

  task automatic read(input logic [7:0] id, input logic [39:0] address, input logic [7:0] len,
                      input logic [2:0] size = 3'd4, input logic [1:0] burst = INCR,
                      input logic [3:0] ptag = 4'd0, input logic [3:0] cache = 4'b0011, input int delay = 0);
    post(1'b0, id, address, len, size, burst, ptag, cache, delay, 0, 1'b0);
  endtask

  task automatic write(input logic [7:0] id, input logic [39:0] address, input logic [7:0] len,
                       input logic [2:0] size = 3'd4, input logic [1:0] burst = INCR,
                       input logic [3:0] ptag = 4'd0, input logic [3:0] cache = 4'b0011, input int delay = 0,
                       input int data_delay = 0, input bit random_strobe = 1'b0);
    post(1'b1, id, address, len, size, burst, ptag, cache, delay, data_delay, random_strobe);
  endtask

  task automatic issue_read(input logic [7:0] id, input logic [39:0] address, input logic [7:0] len,
                      input logic [2:0] size = 3'd4, input logic [1:0] burst = INCR,
                      input logic [3:0] ptag = 4'd0, input logic [3:0] cache = 4'b0011, input int delay = 0);
    bit fails;
    bit refused;
    fails = is_checked(id, address) && burst_fails(address, len, size, burst, ptag);
    refused = fails && is_enforced(id);
    if (fails) begin
      expected_faults++;
    end
    u_cluster.send_read(id, address, len, size, burst, cache, ptag, refused ? SLVERR : noc_response(address),
                        refused, delay, last_serial);
  endtask

  task automatic issue_write(input logic [7:0] id, input logic [39:0] address, input logic [7:0] len,
                       input logic [2:0] size = 3'd4, input logic [1:0] burst = INCR,
                       input logic [3:0] ptag = 4'd0, input logic [3:0] cache = 4'b0011, input int delay = 0,
                       input int data_delay = 0, input bit random_strobe = 1'b0);
    bit fails;
    bit refused;
    fails = is_checked(id, address) && burst_fails(address, len, size, burst, ptag);
    refused = fails && is_enforced(id);
    if (fails) begin
      expected_faults++;
    end
    u_cluster.send_write(id, address, len, size, burst, cache, ptag, refused ? SLVERR : noc_response(address),
                         refused, delay, data_delay, random_strobe, last_serial);
  endtask

  // Waiting

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(u_cluster.idle() && u_noc.idle() && u_tags.idle())) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        $error("%s: traffic still outstanding after %0d cycles (cluster %0d open, %0d reads and %0d writes done)",
               what, limit, u_cluster.outstanding, u_cluster.reads_done, u_cluster.writes_done);
        $finish;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_done(input int serial, input int limit, input string what);
    int waited;
    waited = 0;
    while (!u_cluster.finished(serial)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        $error("%s: burst %0d not complete after %0d cycles", what, serial, limit);
        $finish;
      end
    end
  endtask

  task automatic wait_fetches(input logic [39:0] address, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_tags.fetch_count(address) < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        $error("%s: line of %h fetched %0d times, %0d expected within %0d cycles", what, address,
               u_tags.fetch_count(address), count, limit);
        $finish;
      end
    end
  endtask

  task automatic expect_fetches(input logic [39:0] address, input int count, input string what);
    if (u_tags.fetch_count(address) != count) begin
      $error("%s: line of %h fetched %0d times, expected %0d", what, address, u_tags.fetch_count(address), count);
    end
  endtask

  // Registers

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output bit error, output logic [31:0] read_data);
    bit answered;
    int latency;
    u_ring.access(write, ring_node_id, address, data, 40, answered, error, read_data, latency);
    if (!answered) begin
      $error("ring: no answer to the %s of register %h", write ? "write" : "read", address);
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] answer;
    ring_access(1'b1, address, data, error, answer);
    if (error) begin
      $error("ring: write of %h to register %h answered with an error", data, address);
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    ring_access(1'b0, address, 32'd0, error, data);
    if (error) begin
      $error("ring: read of register %h answered with an error", address);
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      $error("%s: register %h reads %h, expected %h", what, address, data, expected);
    end
  endtask

  task automatic configure(input logic [39:0] tags, input logic [39:0] low, input logic [39:0] high,
                           input logic [31:0] modes);
    reg_write(REG_TAG_BASE_LO, tags[31:0]);
    reg_write(REG_TAG_BASE_HI, {24'd0, tags[39:32]});
    reg_write(REG_CHK_BASE_LO, low[31:0]);
    reg_write(REG_CHK_BASE_HI, {24'd0, low[39:32]});
    reg_write(REG_CHK_LIMIT_LO, high[31:0]);
    reg_write(REG_CHK_LIMIT_HI, {24'd0, high[39:32]});
    reg_write(REG_MASTER_MODE, modes);

    // Invalidate after a change of TAG_BASE, since the interface does not say
    // that lines cached from the old base are dropped
    if ({tags[39:6], 6'd0} != tag_base && tag_base != 40'd0) begin
      invalidate();
    end
    tag_base = {tags[39:6], 6'd0};
    chk_base = {low[39:12], 12'd0};
    chk_limit = {high[39:12], 12'd0};
    master_mode = modes;
    u_tags.tag_base = tag_base;
  endtask

  task automatic invalidate();
    reg_write(REG_COMMAND, 32'd1);
  endtask

  task automatic clear_faults();
    reg_write(REG_FAULT_STATUS, 32'd1);
    expected_faults = 0;
  endtask

  task automatic expect_fault_count(input string what);
    logic [31:0] status;
    reg_read(REG_FAULT_STATUS, status);
    if (int'(status[31:16]) != expected_faults || status[0] != (expected_faults > 0) ||
        status[1] != (expected_faults > 1)) begin
      $error("%s: FAULT_STATUS %h (count %0d valid %b overflow %b), %0d faults expected", what, status,
             status[31:16], status[0], status[1], expected_faults);
    end
  endtask

  task automatic expect_fault(input logic [7:0] id, input bit write, input bit fetch_error, input logic [3:0] ptag,
                              input logic [3:0] atag, input logic [39:0] address, input logic [7:0] len,
                              input logic [2:0] size, input logic [1:0] burst, input string what);
    logic [31:0] info;
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_FAULT_INFO, info);
    reg_read(REG_FAULT_ADDR_LO, low);
    reg_read(REG_FAULT_ADDR_HI, high);
    if (info !== {8'd0, atag, ptag, 3'd0, fetch_error, 3'd0, write, id}) begin
      $error("%s: FAULT_INFO %h, expected ID %h write %b cause %b pointer tag %h allocation tag %h", what, info,
             id, write, fetch_error, ptag, atag);
    end
    if (low[3:0] != 4'd0 || high[31:8] != 24'd0 ||
        !fault_granule_allowed(address, len, size, burst, ptag, {high[7:0], low})) begin
      $error("%s: FAULT_ADDR %h_%h is not the lowest failing granule of a failing chunk", what, high, low);
    end
  endtask

  task automatic expect_irq(input bit level, input string what);
    int waited;
    waited = 0;
    while (fault_irq !== level) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 4) begin
        $error("%s: fault_irq still %b four clk_ring cycles after the register changed", what, fault_irq);
        return;
      end
    end
  endtask

  // Resets

  // Core registers return to zero, so the expected values do too
  task automatic forget_core_state();
    tag_base = 40'd0;
    chk_base = 40'd0;
    chk_limit = 40'd0;
    master_mode = 32'd0;
    expected_faults = 0;
    u_tags.tag_base = 40'd0;
    u_tags.release_all();
  endtask

  task automatic core_reset(input realtime length);
    rst_core_n = 1'b0;
    forget_core_state();
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input realtime length);
    rst_ring_n = 1'b0;
    #(length);
    rst_ring_n = 1'b1;
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    forget_core_state();
    #(ring_phase + 100.0);
    rst_ring_n = 1'b1;
    #(13.3);
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_ring);
  endtask

  // Present a read and a write as soon as the core reset ends and measure
  // when the port first accepts them.
  task automatic first_access(input string what);
    longint release_cycle;
    int read_serial;
    int write_serial;
    @(posedge clk_core);
    release_cycle = u_cluster.cycle;
    read(8'h41, DATA + 40'h40, 8'd0);
    read_serial = last_serial;
    write(8'h42, DATA + 40'h80, 8'd1, .data_delay(-1));
    write_serial = last_serial;
    wait_done(read_serial, 2000, what);
    wait_done(write_serial, 2000, what);
    if (u_cluster.burst_accept_cycle[read_serial] - release_cycle - 1 > 96 ||
        u_cluster.burst_accept_cycle[write_serial] - release_cycle - 1 > 96) begin
      $error("%s: address readies rose %0d and %0d cycles after reset, limit 96", what,
             u_cluster.burst_accept_cycle[read_serial] - release_cycle - 1,
             u_cluster.burst_accept_cycle[write_serial] - release_cycle - 1);
    end
    note($sformatf("%s: first read accepted %0d cycles, first write %0d cycles after reset", what,
                   u_cluster.burst_accept_cycle[read_serial] - release_cycle - 1,
                   u_cluster.burst_accept_cycle[write_serial] - release_cycle - 1));
  endtask

  // Set tags over a range of lines, one tag for each line
  task automatic set_lines(input logic [39:0] low, input int lines, input logic [3:0] tag);
    for (int line = 0; line < lines; line++) begin
      u_tags.set_line(low + 40'(2048 * line), tag);
    end
  endtask

  // Address of a line by slice, set and address tag
  function automatic logic [39:0] line_at(input logic [39:0] region, input int slice, input int set,
                                          input int tag);
    return region + 40'(tag) * 40'h8_0000 + 40'(set) * 40'h2000 + 40'(slice) * 40'h800;
  endfunction

  // Random legal burst inside the 4 KB page of a start address
  task automatic random_burst(input logic [39:0] line, input int max_beats, input int fail_pct,
                              input int delay_max);
    logic [39:0] address;
    logic [7:0]  id;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  ptag;
    logic [3:0]  cache;
    int          bytes;
    int          room;
    int          kind;
    int          masters[5] = '{0, 1, 2, 3, 5};

    address = line + 40'(random_below(2048));
    size = chance(60) ? 3'd4 : 3'(random_below(5));
    bytes = 1 << size;
    kind = random_below(100);
    if (kind < 70) begin
      burst = INCR;
      if (chance(50)) begin
        address &= ~40'(bytes - 1);
      end
      room = (4096 - int'(address[11:0] & 12'(~(bytes - 1)))) / bytes;
      len = 8'(random_below(room < max_beats ? room : max_beats));
    end else if (kind < 85) begin
      burst = WRAP;
      address &= ~40'(bytes - 1);
      len = 8'((2 << random_below(4)) - 1);
    end else begin
      burst = FIXED;
      len = 8'(random_below(max_beats < 16 ? max_beats : 16));
    end
    id = {4'(masters[random_below(5)]), 4'(random_below(4))};
    ptag = chance(fail_pct) ? 4'(random_word()) : u_tags.tag_of(address);
    cache = chance(80) ? 4'(random_word()) | 4'b0010 : 4'(random_word()) & 4'b1101;
    if (chance(50)) begin
      write(id, address, len, size, burst, ptag, cache, random_below(delay_max + 1), random_below(8) - 2,
            chance(30));
    end else begin
      read(id, address, len, size, burst, ptag, cache, random_below(delay_max + 1));
    end
  endtask

  // Tests

  task automatic test_workload();
    logic [39:0] read_area;
    logic [39:0] write_area;
    longint start_cycle;
    longint w_in;
    longint w_out;
    longint r_in;
    longint r_out;
    longint lowest;
    int window;
    int latency;
    int fetches_before;

    read_area = DATA;
    write_area = DATA + 40'h10_0000;
    power_up();
    configure(TAG_BASE, DATA, DATA_END, MODES);
    set_lines(read_area, 32, 4'hA);
    set_lines(write_area, 32, 4'h3);
    u_noc.set_timing(1, 10, 0, 0);
    u_tags.set_timing(4, 30, 10, 10);

    // Fetch every line once
    note("workload: fetching 64 lines");
    for (int line = 0; line < 32; line++) begin
      read(8'h10 + 8'(line % 4), read_area + 40'(2048 * line), 8'd0, 3'd4, INCR, 4'hA);
      read(8'h30 + 8'(line % 4), write_area + 40'(2048 * line), 8'd0, 3'd4, INCR, 4'h3);
    end
    wait_idle(5000, "workload fetch");
    for (int line = 0; line < 32; line++) begin
      expect_fetches(read_area + 40'(2048 * line), 1, "workload fetch");
      expect_fetches(write_area + 40'(2048 * line), 1, "workload fetch");
    end
    fetches_before = u_tags.total_fetches;

    // Measure hit latency on an idle unit
    u_noc.set_timing(1, 1, 0, 0);
    m_aw_armed = 1'b1;
    write(8'h31, write_area + 40'h120, 8'd0, 3'd4, INCR, 4'h3, .data_delay(-1));
    wait_idle(1000, "latency write");
    latency = int'(m_aw_cycle - s_aw_cycle) - 1;
    note($sformatf("workload: one-beat hitting write loads m_axi_awvalid %0d cycles after its handshake", latency));
    m_aw_armed = 1'b1;
    write(8'h32, write_area + 40'h3000, 8'd255, 3'd4, INCR, 4'h3, .data_delay(-1));
    wait_idle(2000, "latency write");
    note($sformatf("workload: 4 KB hitting write loads m_axi_awvalid %0d cycles after its handshake",
                   m_aw_cycle - s_aw_cycle - 1));
    if (int'(m_aw_cycle - s_aw_cycle) - 1 > latency) begin
      latency = int'(m_aw_cycle - s_aw_cycle) - 1;
    end
    $display("FIGURE hit_latency_cycles %0d", latency);

    // The table must see a hit within 10 cycles, and two registers lead from it to m_axi (naw_ and the AW buffer)
    if (latency > 12) begin
      $error("workload: hitting write reached m_axi AW %0d cycles after its handshake, limit 12", latency);
    end
    s_r_armed = 1'b1;
    read(8'h13, read_area + 40'h5000, 8'd255, 3'd4, INCR, 4'hA);
    wait_idle(2000, "latency read");
    $display("FIGURE hit_read_latency_cycles %0d", s_r_cycle - s_ar_cycle - 1);

    // Stream 4 KB hits both ways with the NoC at its full-rate latency
    // The model presents a beat one edge after its latency, so 89 gives the
    // specification's 90 cycles from AR handshake to first R handshake.
    note("workload: streaming 24 reads and 24 writes of 4 KB, NoC read latency 70 to 90 cycles");
    u_noc.set_timing(69, 89, 0, 0);
    for (int burst = 0; burst < 24; burst++) begin
      read(8'h10 + 8'(burst % 4), read_area + 40'(4096 * (burst % 16)), 8'd255, 3'd4, INCR, 4'hA);
      write(8'h30 + 8'(burst % 4), write_area + 40'(4096 * (burst % 16)), 8'd255, 3'd4, INCR, 4'h3,
            .data_delay(-1));
    end
    while (w_out_beats == 0 || r_out_beats == 0 || r_in_beats == 0) begin
      @(negedge clk_core);
    end
    repeat (400) @(negedge clk_core);
    window = 2000;
    start_cycle = core_cycles;
    w_in = w_in_beats;
    w_out = w_out_beats;
    r_in = r_in_beats;
    r_out = r_out_beats;
    repeat (window) @(negedge clk_core);
    w_in = w_in_beats - w_in;
    w_out = w_out_beats - w_out;
    r_in = r_in_beats - r_in;
    r_out = r_out_beats - r_out;
    lowest = w_in;
    lowest = w_out < lowest ? w_out : lowest;
    lowest = r_in < lowest ? r_in : lowest;
    lowest = r_out < lowest ? r_out : lowest;
    note($sformatf("workload: window from cycle %0d, %0d cycles: W in %0d, W out %0d, R in %0d, R out %0d",
                   start_cycle, window, w_in, w_out, r_in, r_out));
    $display("FIGURE hit_beat_pct %0d", 100 * lowest / window);
    if (lowest < window) begin
      $error("workload: %0d beats in %0d cycles on the slowest channel, below one beat per cycle", lowest, window);
    end
    wait_idle(20000, "workload");
    if (u_tags.total_fetches != fetches_before) begin
      $error("workload: %0d tag fetches during a run of hits", u_tags.total_fetches - fetches_before);
    end
    expect_fault_count("workload");
  endtask

  task automatic test_model();
    logic [63:0]  config_words [0:7];
    logic [127:0] tag_beats [0:4095];
    logic [127:0] burst_words [0:1023];
    string        files[3] = '{"tests/cases/model_config.hex", "tests/cases/model_tags.hex",
                               "tests/cases/model_bursts.hex"};
    int           handle;
    int           count;
    int           faults;
    int           serials [int];
    logic [31:0]  status;
    logic [31:0]  info;
    logic [31:0]  low;
    logic [31:0]  high;
    bit           matched;

    foreach (files[index]) begin
      handle = $fopen(files[index], "r");
      if (handle == 0) begin
        $error("model: %s is missing; generate it with model/make_cases.py", files[index]);
        $finish;
      end
      $fclose(handle);
    end
    foreach (config_words[index]) begin
      config_words[index] = 64'd0;
    end
    $readmemh(files[0], config_words);
    $readmemh(files[1], tag_beats);
    $readmemh(files[2], burst_words);
    count = int'(config_words[4]);
    if (count <= 0 || count > 1024 || config_words[6] > 64'd4096) begin
      $error("model: case files give %0d bursts and %0d tag beats", count, config_words[6]);
      $finish;
    end

    power_up();
    configure(config_words[0][39:0], config_words[1][39:0], config_words[2][39:0], config_words[3][31:0]);
    for (int beat = 0; beat < int'(config_words[6]); beat++) begin
      u_tags.storage[tag_base + 40'(16 * beat)] = tag_beats[beat];
    end
    u_noc.set_timing(1, 30, 10, 10);
    u_tags.set_timing(4, 40, 20, 20);
    u_cluster.r_stall_pct = 10;
    u_cluster.b_stall_pct = 10;
    note($sformatf("model: %0d bursts, %0d tag beats, %0d faults expected", count, config_words[6],
                   config_words[5]));

    // Present each burst after its gap, in order
    faults = 0;
    for (int index = 0; index < count; index++) begin
      logic [127:0] word;
      bit           predicted_fail;
      bit           predicted_refuse;
      word = burst_words[index];
      if (index > 0) begin
        while (!u_cluster.burst_accepted[serials[index - 1]] && !u_cluster.burst_lost[serials[index - 1]]) begin
          @(posedge clk_core);
        end
      end
      repeat (int'(word[80:73])) @(posedge clk_core);
      predicted_fail = is_checked(word[8:1], word[48:9]) &&
                       burst_fails(word[48:9], word[56:49], word[59:57], word[61:60], word[69:66]);
      predicted_refuse = predicted_fail && is_enforced(word[8:1]);
      if (predicted_fail != word[72] || (predicted_refuse ? SLVERR : OKAY) != word[71:70]) begin
        $error("model: burst %0d, the reference model expects response %0d fault %b, the bench predicts %0d %b",
               index, word[71:70], word[72], predicted_refuse ? SLVERR : OKAY, predicted_fail);
      end
      faults += int'(word[72]);
      if (word[0]) begin
        u_cluster.send_write(word[8:1], word[48:9], word[56:49], word[59:57], word[61:60], word[65:62], word[69:66],
                             word[71:70], word[71:70] == SLVERR, 0, random_below(6) - 1, chance(20), serials[index]);
      end else begin
        u_cluster.send_read(word[8:1], word[48:9], word[56:49], word[59:57], word[61:60], word[65:62], word[69:66],
                            word[71:70], word[71:70] == SLVERR, 0, serials[index]);
      end
      if (index % 64 == 63) begin
        note($sformatf("model: %0d bursts presented", index + 1));
      end
    end
    wait_idle(100000, "model");

    // Check the fault record against the case
    expected_faults = faults;
    if (faults != int'(config_words[5])) begin
      $error("model: burst words give %0d faults, the configuration word %0d", faults, config_words[5]);
    end
    expect_fault_count("model");
    reg_read(REG_FAULT_STATUS, status);
    if (status[0]) begin
      reg_read(REG_FAULT_INFO, info);
      reg_read(REG_FAULT_ADDR_LO, low);
      reg_read(REG_FAULT_ADDR_HI, high);
      matched = 1'b0;
      for (int index = 0; index < count; index++) begin
        logic [127:0] word;
        word = burst_words[index];
        if (word[72] && word[8:1] == info[7:0] && word[0] == info[8] && word[69:66] == info[19:16] &&
            fault_granule_allowed(word[48:9], word[56:49], word[59:57], word[61:60], word[69:66], {high[7:0], low})) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        $error("model: first fault (info %h, address %h_%h) matches no failing burst", info, high, low);
      end
    end
    note($sformatf("model: %0d bursts checked, %0d faults counted", count, faults));
  endtask

  task automatic test_window();
    logic [39:0] low;
    logic [39:0] high;
    logic [39:0] line;
    logic [31:0] data;
    bit          error;
    bit          answered;
    int          latency;
    int          fetches_before;
    logic [7:0]  unmapped[4] = '{8'h03, 8'h0B, 8'h15, 8'hFF};

    power_up();
    u_noc.set_timing(1, 20, 20, 10);
    u_tags.set_timing(4, 30, 20, 20);

    // Check the register map after reset
    note("window: register map");
    reg_expect(REG_ID, 32'h5443_0001, "reset value");
    reg_expect(REG_CONTROL, 32'd0, "reset value");
    reg_expect(REG_COMMAND, 32'd0, "reset value");
    reg_expect(REG_MASTER_MODE, 32'd0, "reset value");
    reg_expect(REG_TAG_BASE_LO, 32'd0, "reset value");
    reg_expect(REG_TAG_BASE_HI, 32'd0, "reset value");
    reg_expect(REG_CHK_BASE_LO, 32'd0, "reset value");
    reg_expect(REG_CHK_BASE_HI, 32'd0, "reset value");
    reg_expect(REG_CHK_LIMIT_LO, 32'd0, "reset value");
    reg_expect(REG_CHK_LIMIT_HI, 32'd0, "reset value");
    reg_expect(REG_FAULT_STATUS, 32'd0, "reset value");
    reg_expect(REG_FAULT_ADDR_LO, 32'd0, "reset value");
    reg_expect(REG_FAULT_ADDR_HI, 32'd0, "reset value");
    reg_expect(REG_FAULT_INFO, 32'd0, "reset value");
    reg_expect(REG_PARITY_ERRORS, 32'd0, "reset value");
    foreach (unmapped[index]) begin
      ring_access(1'b0, unmapped[index], 32'd0, error, data);
      if (!error) begin
        $error("window: read of unmapped register %h answered without error", unmapped[index]);
      end
      ring_access(1'b1, unmapped[index], 32'hFFFF_FFFF, error, data);
      if (!error) begin
        $error("window: write of unmapped register %h answered without error", unmapped[index]);
      end
    end
    reg_write(REG_TAG_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_TAG_BASE_LO, 32'hFFFF_FFC0, "field mask");
    reg_write(REG_TAG_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_TAG_BASE_HI, 32'h0000_00FF, "field mask");
    reg_write(REG_CHK_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_CHK_BASE_LO, 32'hFFFF_F000, "field mask");
    reg_write(REG_CHK_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_CHK_BASE_HI, 32'h0000_00FF, "field mask");
    reg_write(REG_CHK_LIMIT_LO, 32'hFFFF_FFFF);
    reg_expect(REG_CHK_LIMIT_LO, 32'hFFFF_F000, "field mask");
    reg_write(REG_CHK_LIMIT_HI, 32'hFFFF_FFFF);
    reg_expect(REG_CHK_LIMIT_HI, 32'h0000_00FF, "field mask");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h0000_0001, "field mask");
    reg_write(REG_CONTROL, 32'd0);
    reg_write(REG_MASTER_MODE, 32'hA5C3_0F96);
    reg_expect(REG_MASTER_MODE, 32'hA5C3_0F96, "field mask");
    reg_write(REG_FAULT_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_FAULT_STATUS, 32'd0, "fault clear on an empty record");

    // Forward packets of other nodes
    for (int node = 0; node < 16; node++) begin
      if (4'(node) != ring_node_id) begin
        u_ring.access(node[0], 4'(node), 8'(node * 17), 32'hC0DE_0000 + 32'(node), 40, answered, error, data,
                      latency);
        if (!answered) begin
          $error("window: packet for node %0d did not come back", node);
        end
      end
    end

    // Window of eight pages with high address bits, tags 7 around it
    low = 40'h12_3450_0000;
    high = low + 40'h8000;
    configure(40'hA5_0000_1C40, low, high, MODES);
    set_lines(low - 40'h1000, 20, 4'h7);
    fetches_before = u_tags.total_fetches;

    note("window: bursts inside, outside and at the edges");
    read(8'h10, low, 8'd0, 3'd4, INCR, 4'h7);
    read(8'h11, low + 40'h10, 8'd3, 3'd4, INCR, 4'h2);
    write(8'h12, low + 40'h200, 8'd7, 3'd4, INCR, 4'h2);
    read(8'h13, high - 40'h1000, 8'd255, 3'd4, INCR, 4'h7);
    read(8'h14, high - 40'h1000, 8'd255, 3'd4, INCR, 4'h2);
    write(8'h15, high - 40'h10, 8'd0, 3'd4, INCR, 4'h2);
    wait_idle(5000, "window inside");
    expect_fetches(low, 1, "window inside");
    expect_fetches(high - 40'h1000, 1, "window inside");
    expect_fetches(high - 40'h800, 1, "window inside");
    read(8'h16, high, 8'd255, 3'd4, INCR, 4'h2);
    write(8'h17, high + 40'h7F0, 8'd0, 3'd4, INCR, 4'h2);
    read(8'h18, low - 40'h1000, 8'd255, 3'd4, INCR, 4'h2);
    write(8'h19, low - 40'h10, 8'd0, 3'd4, INCR, 4'h2);
    wait_idle(5000, "window outside");
    expect_fetches(high, 0, "window outside");
    expect_fetches(high + 40'h800, 0, "window outside");
    expect_fetches(low - 40'h1000, 0, "window outside");
    expect_fetches(low - 40'h800, 0, "window outside");
    expect_fault_count("window edges");

    // Every mode on one failing burst
    note("window: modes off, enforce, log only and enforce (code 3)");
    line = low + 40'h2000;
    read(8'h05, line, 8'd3, 3'd4, INCR, 4'h2);
    wait_idle(2000, "mode off");
    expect_fetches(line, 0, "mode off");
    read(8'h15, line, 8'd3, 3'd4, INCR, 4'h2);
    write(8'h1C, line + 40'h100, 8'd3, 3'd4, INCR, 4'h2);
    read(8'h25, line, 8'd3, 3'd4, INCR, 4'h2);
    write(8'h2C, line + 40'h100, 8'd3, 3'd4, INCR, 4'h2);
    read(8'h35, line, 8'd3, 3'd4, INCR, 4'h2);
    write(8'h3C, line + 40'h100, 8'd3, 3'd4, INCR, 4'h2);
    read(8'h25, line, 8'd3, 3'd4, INCR, 4'h7);
    wait_idle(2000, "modes");
    expect_fetches(line, 1, "modes");
    expect_fault_count("modes");

    // Empty windows check nothing
    note("window: empty windows");
    clear_faults();
    fetches_before = u_tags.total_fetches;
    configure(40'hA5_0000_1C40, low, low, MODES);
    read(8'h10, low + 40'h3000, 8'd15, 3'd4, INCR, 4'h2);
    write(8'h31, low + 40'h3100, 8'd15, 3'd4, INCR, 4'h2);
    configure(40'hA5_0000_1C40, high, low, MODES);
    read(8'h10, low + 40'h3200, 8'd15, 3'd4, INCR, 4'h2);
    write(8'h31, low + 40'h3300, 8'd15, 3'd4, INCR, 4'h2);
    wait_idle(2000, "empty window");
    if (u_tags.total_fetches != fetches_before) begin
      $error("window: %0d tag fetches with an empty window", u_tags.total_fetches - fetches_before);
    end
    expect_fault_count("empty window");

    // First fault, count and overflow
    note("window: fault record");
    configure(40'hA5_0000_1C40, low, high, MODES);
    line = low + 40'h4000;
    u_tags.set_tag(line + 40'h230, 4'hC);
    read(8'h1A, line, 8'd127, 3'd4, INCR, 4'h7);
    wait_idle(2000, "first fault");
    expect_fault_count("first fault");
    expect_fault(8'h1A, 1'b0, 1'b0, 4'h7, 4'hC, line, 8'd127, 3'd4, INCR, "first fault");
    write(8'h3B, line + 40'h200, 8'd63, 3'd4, INCR, 4'h7);
    wait_idle(2000, "second fault");
    expect_fault_count("second fault");
    expect_fault(8'h1A, 1'b0, 1'b0, 4'h7, 4'hC, line, 8'd127, 3'd4, INCR, "second fault");
    reg_write(REG_FAULT_STATUS, 32'h0000_0002);
    expect_fault_count("write of 0 to VALID");

    // Interrupt follows VALID and IRQ_ENABLE
    note("window: fault interrupt");
    if (fault_irq !== 1'b0) begin
      $error("window: fault_irq high with IRQ_ENABLE clear");
    end
    reg_write(REG_CONTROL, 32'd1);
    expect_irq(1'b1, "IRQ_ENABLE set");
    clear_faults();
    expect_irq(1'b0, "fault clear");
    expect_fault_count("fault clear");
    expect_fault(8'h1A, 1'b0, 1'b0, 4'h7, 4'hC, low + 40'h4000, 8'd127, 3'd4, INCR, "record kept by a clear");
    line = low + 40'h5000;
    u_tags.set_tag(line + 40'h2F0, 4'h1);
    u_tags.set_tag(line + 40'h610, 4'h9);
    u_tags.set_tag(line + 40'h640, 4'h9);
    write(8'h1D, line + 40'h200, 8'd127, 3'd4, INCR, 4'h7);
    wait_idle(2000, "fault with interrupt");
    expect_irq(1'b1, "fault with IRQ_ENABLE set");
    expect_fault_count("two failing chunks");
    reg_read(REG_FAULT_INFO, data);
    expect_fault(8'h1D, 1'b1, 1'b0, 4'h7, data[23:20], line + 40'h200, 8'd127, 3'd4, INCR, "two failing chunks");
    if (data[23:20] != 4'h1 && data[23:20] != 4'h9) begin
      $error("window: allocation tag %h in FAULT_INFO belongs to no failing granule", data[23:20]);
    end
    reg_write(REG_CONTROL, 32'd0);
    expect_irq(1'b0, "IRQ_ENABLE clear");
    clear_faults();

    // Fetch errors fail every checked granule
    note("window: tag fetch errors");
    line = low + 40'h6000;
    u_tags.set_error(line, SLVERR);
    read(8'h1E, line + 40'h40, 8'd63, 3'd4, INCR, 4'h7);
    wait_idle(2000, "fetch error read");
    expect_fault(8'h1E, 1'b0, 1'b1, 4'h7, 4'h0, line + 40'h40, 8'd63, 3'd4, INCR, "fetch error read");
    expect_fault_count("fetch error read");
    u_tags.set_error(line, OKAY);
    read(8'h1E, line + 40'h40, 8'd63, 3'd4, INCR, 4'h7);
    wait_idle(2000, "fetch after error");
    expect_fetches(line, 2, "line after a fetch error");
    clear_faults();
    line = low + 40'h6800;
    u_tags.set_error(line, DECERR);
    write(8'h1F, line + 40'h7C0, 8'd3, 3'd4, INCR, 4'h7, .data_delay(3));
    read(8'h2E, line, 8'd7, 3'd4, INCR, 4'h7);
    wait_idle(2000, "fetch error write");
    expect_fault_count("fetch error write");
    u_tags.set_error(line, OKAY);

    reg_expect(REG_PARITY_ERRORS, 32'd0, "clean start");
  endtask

  // One access of the victim sequence in a set, then the fetch counts it must leave
  task automatic victim_step(input int step, input logic [39:0] line_a, input logic [39:0] line_b,
                             input logic [39:0] line_c);
    logic [39:0] lines[3];
    int          order[8] = '{0, 1, 1, 2, 1, 0, 2, 0};

    // Fetches of lines A, B and C after each step, one hex digit each
    logic [11:0] counts[8] = '{12'h100, 12'h110, 12'h110, 12'h111, 12'h111, 12'h211, 12'h212, 12'h212};
    int          line;
    lines[0] = line_a;
    lines[1] = line_b;
    lines[2] = line_c;
    line = order[step];
    read(8'h60 + 8'(step), lines[line] + 40'(16 * step), 8'd0, 3'd4, INCR, 4'(line + 1));
    wait_idle(3000, "victims");
    for (int index = 0; index < 3; index++) begin
      if (u_tags.fetch_count(lines[index]) != int'(counts[step][4 * (2 - index) +: 4])) begin
        $error("victims: after step %0d, line %h fetched %0d times, expected %0d", step, lines[index],
               u_tags.fetch_count(lines[index]), counts[step][4 * (2 - index) +: 4]);
      end
    end
  endtask

  task automatic test_miss();
    logic [39:0] region;
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] line_c;
    logic [39:0] line_d;
    logic [39:0] line_e;
    logic [39:0] line_g;
    logic [39:0] line_w;
    logic [39:0] lines[64];
    int          table_size;
    int          total;
    int          waited;
    int          serial;

    region = DATA + 40'h40_0000;
    power_up();
    configure(TAG_BASE, DATA, DATA_END, MODES);
    u_noc.set_timing(1, 30, 20, 10);
    u_tags.set_timing(4, 40, 30, 20);
    u_cluster.r_stall_pct = 10;

    // R3: a 2 KB burst costs one fetch
    note("miss: one fetch for each line of 2 KB and 4 KB bursts");
    set_lines(region, 8, 4'h4);
    read(8'h10, region, 8'd127, 3'd4, INCR, 4'h4);
    write(8'h11, region + 40'h800, 8'd127, 3'd4, INCR, 4'h4, .data_delay(-1));
    read(8'h12, region + 40'h1000, 8'd255, 3'd4, INCR, 4'h4);
    write(8'h13, region + 40'h2400, 8'd127, 3'd4, INCR, 4'h4);
    wait_idle(4000, "R3");
    for (int line = 0; line < 6; line++) begin
      expect_fetches(region + 40'(2048 * line), 1, "R3");
    end

    // R1: two lines of one slice back to back, eight waiters or more on the first
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("miss: back-to-back lines of slice %0d with twelve waiters on the first", slice));
      line_a = line_at(region, slice, 10, 1);
      line_b = line_at(region, slice, 11, 1);
      line_c = line_at(region, slice, 12, 1);
      line_d = line_at(region, (slice + 2) % 4, 13, 1);
      line_e = line_at(region, (slice + 3) % 4, 14, 1);
      u_tags.set_line(line_a, 4'h6);
      u_tags.set_tag(line_a + 40'h450, 4'h9);
      u_tags.set_line(line_b, 4'h9);
      u_tags.set_line(line_c, 4'h3);
      u_tags.set_line(line_d, 4'hD);
      u_tags.set_line(line_e, 4'hE);
      u_tags.hold(line_a, 1'b1);
      u_tags.hold(line_b, 1'b1);
      u_tags.hold(line_c, 1'b1);
      u_tags.hold(line_d, 1'b1);
      u_tags.hold(line_e, 1'b1);
      u_tags.set_timing(4, 40, 30, 20);
      read(8'h14, line_a, 8'd127, 3'd4, INCR, 4'h6);
      write(8'h21, line_a, 8'd127, 3'd4, INCR, 4'h6, .data_delay(-1));
      read(8'h15, line_a + 40'h100, 8'd0, 3'd4, INCR, 4'h6);
      read(8'h16, line_a + 40'h450, 8'd0, 3'd4, INCR, 4'h9);
      read(8'h17, line_a + 40'h460, 8'd0, 3'd4, INCR, 4'h9);
      write(8'h18, line_a + 40'h7F0, 8'd0, 3'd4, INCR, 4'h6);
      read(8'h19, line_b, 8'd127, 3'd4, INCR, 4'h9);
      write(8'h1A, line_b + 40'h400, 8'd63, 3'd4, INCR, 4'h9);
      read(8'h1B, line_c, 8'd127, 3'd4, INCR, 4'h3);
      read(8'h1C, line_d, 8'd127, 3'd4, INCR, 4'hD);
      read(8'h1D, line_e, 8'd127, 3'd4, INCR, 4'hE);
      wait_fetches(line_c, 1, 2000, "R1");
      wait_fetches(line_d, 1, 2000, "R1");
      wait_fetches(line_e, 1, 2000, "R1");
      wait_cycles(50);
      u_tags.set_timing(1, 6, 30, 0);
      u_tags.release_all();
      wait_idle(5000, "R1");
      expect_fetches(line_a, 1, "R1");
      expect_fetches(line_b, 1, "R1");
      expect_fetches(line_c, 1, "R1");
      expect_fetches(line_d, 1, "R1");
      expect_fetches(line_e, 1, "R1");
      note($sformatf("miss: tag storage held a beat for %0d cycles with tf_axi_rready low, %0d beats interleaved",
                     u_tags.ready_low_cycles, u_tags.interleaved_beats));
      expect_fault_count("R1");
    end

    // R4: fill the miss-merge table of each slice, then land fills under stalled lookups
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("miss: filling the miss-merge table of slice %0d", slice));
      u_tags.set_timing(2, 10, 20, 0);
      for (int index = 0; index < 64; index++) begin
        lines[index] = line_at(region, slice, index, 2);
        u_tags.set_line(lines[index], 4'(index));
        u_tags.hold(lines[index], 1'b1);
      end
      table_size = -1;
      for (int index = 0; index < 30 && table_size < 0; index++) begin
        total = u_tags.total_fetches;
        read(8'h40 + 8'(index % 8), lines[index] + 40'h20, 8'd0, 3'd4, INCR, 4'(index));
        wait_cycles(60);
        if (u_tags.total_fetches == total) begin
          table_size = index;
        end
      end
      if (table_size < 0) begin
        $error("miss: 30 missing lines of one slice all fetched at once, the table never filled");
        $finish;
      end
      note($sformatf("miss: slice %0d fetches %0d lines at once, the lookup of line %0d waits", slice, table_size,
                     table_size));
      for (int index = 0; index < table_size; index++) begin
        read(8'h48 + 8'(index % 8), lines[table_size + 1 + index] + 40'h40, 8'd0, 3'd4, INCR,
             4'(table_size + 1 + index));
        read(8'h50 + 8'(index % 8), lines[index] + 40'h600, 8'd1, 3'd4, INCR, 4'(index));
        write(8'h58 + 8'(index % 8), lines[table_size] + 40'(16 * index), 8'd0, 3'd4, INCR, 4'(table_size));
      end

      // Release the fetches of the slice one at a time, in the order they were made
      for (int index = 0; index <= 2 * table_size; index++) begin
        total = u_tags.lines_returned;
        waited = 0;
        while (u_tags.line_queue[slice].size() == 0 && waited < 3000) begin
          @(posedge clk_core);
          waited++;
        end
        u_tags.release_head(slice);
        while (u_tags.lines_returned == total && waited < 3000) begin
          @(posedge clk_core);
          waited++;
        end
        if (waited >= 3000) begin
          $error("miss: fetch %0d of slice %0d never came back", index, slice);
          $finish;
        end
        wait_cycles(random_below(12));
      end
      wait_idle(20000, "R4");
      for (int index = 0; index <= 2 * table_size; index++) begin
        expect_fetches(lines[index], 1, "R4");
      end
      expect_fault_count("R4");
    end

    // Merge into every miss-merge entry while the table still has room
    // A round holds the lines of the entries below its eight and its own
    // eight, one lookup each, then looks up each of its own lines again, and
    // that lookup must merge. From the second round on, the first line is
    // filled before the second lookups, so that its entry is free and a
    // lookup that failed to merge would fetch its line again, even in the
    // last round, which takes every entry. The 32 waiters limit a round to
    // eight entries. The second lookups are writes, since a lane holds at
    // most LANE_ENTRIES entries.
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("miss: a merge into each of the %0d miss-merge entries of slice %0d", table_size, slice));
      for (int round = 0; round * 8 < table_size; round++) begin
        for (int index = 0; index < round * 8 + 8 && index < table_size; index++) begin
          lines[index] = line_at(region, slice, index, 8 + round);
          u_tags.set_line(lines[index], 4'(index));
          u_tags.hold(lines[index], 1'b1);
          read(8'h40 + 8'(index % 16), lines[index] + 40'h30, 8'd0, 3'd4, INCR, 4'(index));
        end
        wait_fetches(lines[round * 8 + 7 < table_size ? round * 8 + 7 : table_size - 1], 1, 2000, "merge");
        if (round > 0) begin
          u_tags.release_one(lines[0]);
          wait_cycles(60);
        end
        for (int index = round * 8; index < round * 8 + 8 && index < table_size; index++) begin
          write(8'h50 + 8'(index % 16), lines[index] + 40'h430, 8'd0, 3'd4, INCR, 4'(index), .data_delay(-1));
        end
        wait_cycles(60);
        for (int index = 0; index < round * 8 + 8 && index < table_size; index++) begin
          expect_fetches(lines[index], 1, "merge");
        end
        u_tags.release_all();
        wait_idle(5000, "merge");
        for (int index = 0; index < round * 8 + 8 && index < table_size; index++) begin
          expect_fetches(lines[index], 1, "merge after the fills");
        end
      end
    end

    // Forty lookups on one held line overflow the 32 waiters, so the last ones retry until the fill
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("miss: waiter buffer of slice %0d full behind one held line", slice));
      line_w = line_at(region, slice, 40, 4);
      u_tags.set_line(line_w, 4'hC);
      u_tags.set_tag(line_w + 40'h3F0, 4'h1);
      u_tags.hold(line_w, 1'b1);
      for (int burst = 0; burst < 20; burst++) begin
        if (burst % 4 == 3) begin
          write(8'h70 + 8'(burst), line_w + 40'h1F0 + 40'(burst / 4 % 3) * 40'h200, 8'd1, 3'd4, INCR, 4'hC);
        end else begin
          read(8'h70 + 8'(burst), line_w + 40'h1F0 + 40'(burst % 3) * 40'h200, 8'd1, 3'd4, INCR, 4'hC);
        end
      end
      wait_fetches(line_w, 1, 2000, "waiters");
      wait_cycles(150);
      u_tags.hold(line_w, 1'b0);
      wait_idle(5000, "waiters");
      expect_fetches(line_w, 1, "waiters");
      expect_fault_count("waiters");
    end

    // Victim choice and LRU in set 50 of each slice, one access at a time
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("miss: victim choice and LRU in slice %0d", slice));
      line_a = line_at(region, slice, 50, 5);
      line_b = line_at(region, slice, 50, 6);
      line_c = line_at(region, slice, 50, 7);
      u_tags.set_line(line_a, 4'h1);
      u_tags.set_line(line_b, 4'h2);
      u_tags.set_line(line_c, 4'h3);
      for (int step = 0; step < 8; step++) begin
        victim_step(step, line_a, line_b, line_c);
      end
    end
    expect_fault_count("victims");

    // R8: invalidate with a fill in flight and the tags changed behind it
    note("miss: invalidate with a fill in flight");
    line_g = line_at(region, 3, 20, 3);
    u_tags.set_line(line_g, 4'h5);
    u_tags.hold(line_g, 1'b1);
    read(8'h60, line_g, 8'd127, 3'd4, INCR, 4'h5);
    serial = last_serial;
    wait_fetches(line_g, 1, 2000, "R8");
    invalidate();
    u_tags.set_line(line_g, 4'hB);
    read(8'h61, line_g + 40'h10, 8'd0, 3'd4, INCR, 4'hB);
    read(8'h62, line_g + 40'h200, 8'd3, 3'd4, INCR, 4'h5);
    wait_fetches(line_g, 2, 2000, "R8 miss after the invalidate");
    u_tags.release_one(line_g);
    wait_done(serial, 3000, "R8 waiters of the old fetch");
    wait_cycles(30);
    read(8'h63, line_g + 40'h400, 8'd7, 3'd4, INCR, 4'hB);
    wait_cycles(60);
    expect_fetches(line_g, 2, "R8 after the old fill");
    u_tags.release_one(line_g);
    wait_idle(3000, "R8");
    read(8'h64, line_g + 40'h600, 8'd7, 3'd4, INCR, 4'hB);
    wait_idle(3000, "R8 hit");
    expect_fetches(line_g, 2, "R8 hit on the new line");
    u_tags.release_all();
    expect_fault_count("R8");

    // Send every fill bit into each slice
    // Tags 5 and A give every data bit of every beat both values in a checked
    // granule, and a third line fails as a fetch error. Slices 2 and 3 take
    // these beats from u_order's south copy. The top's ports cannot show
    // which copy a slice is wired to, since both carry the same beat.
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("miss: every fill bit into slice %0d", slice));
      clear_faults();
      line_a = line_at(region, slice, 60, 10);
      line_b = line_at(region, slice, 61, 10);
      line_c = line_at(region, slice, 62, 10);
      u_tags.set_line(line_a, 4'h5);
      u_tags.set_line(line_b, 4'hA);
      u_tags.set_line(line_c, 4'h5);
      u_tags.set_error(line_c, SLVERR);
      read(8'h30, line_a, 8'd127, 3'd4, INCR, 4'h5);
      read(8'h31, line_b, 8'd127, 3'd4, INCR, 4'hA);
      read(8'h32, line_c + 40'h200, 8'd0, 3'd4, INCR, 4'h5);
      wait_idle(3000, "fill bits");
      expect_fetches(line_a, 1, "fill bits");
      expect_fetches(line_b, 1, "fill bits");
      expect_fetches(line_c, 1, "fill bits");
      expect_fault_count("fill bits");
      expect_fault(8'h32, 1'b0, 1'b1, 4'h5, 4'h0, line_c + 40'h200, 8'd0, 3'd4, INCR, "fill bits");
      u_tags.set_error(line_c, OKAY);
    end
  endtask

  task automatic test_order();
    logic [39:0] page;
    logic [39:0] line_x;
    logic [39:0] line_y;
    logic [39:0] line_z;
    int          serial;

    page = DATA + 40'h80_0000;
    power_up();
    configure(TAG_BASE, DATA, DATA_END, MODES);
    set_lines(page, 64, 4'h8);
    u_noc.set_timing(1, 40, 25, 10);
    u_tags.set_timing(4, 30, 20, 20);
    u_cluster.r_stall_pct = 20;
    u_cluster.b_stall_pct = 20;
    u_cluster.w_gap_pct = 20;

    // R2: narrow reads of 256 beats and reads that must stay whole
    note("order: narrow 256-beat bursts and non-modifiable reads");
    read(8'h14, page + 40'h180, 8'd255, 3'd0, INCR, 4'h8);
    read(8'h15, page + 40'h100, 8'd255, 3'd1, INCR, 4'h8);
    read(8'h16, page + 40'h480, 8'd255, 3'd0, INCR, 4'h2);
    read(8'h26, page + 40'h700, 8'd255, 3'd1, INCR, 4'h2);
    write(8'h17, page + 40'h880, 8'd255, 3'd0, INCR, 4'h8);
    write(8'h18, page + 40'h900, 8'd255, 3'd1, INCR, 4'h3);
    read(8'h19, page + 40'h1F0, 8'd1, 3'd4, INCR, 4'h8, 4'b0000);
    read(8'h1A, page + 40'h1F0, 8'd1, 3'd4, INCR, 4'h8, 4'b0010);
    read(8'h1B, page + 40'h380, 8'd15, 3'd4, INCR, 4'h8, 4'b0001);
    read(8'h1C, page + 40'h580, 8'd16, 3'd4, INCR, 4'h8, 4'b0000);
    read(8'h1D, page + 40'h9FE, 8'd3, 3'd1, INCR, 4'h8, 4'b0000);
    wait_idle(10000, "R2");

    // Wrapping, fixed and unaligned bursts
    note("order: WRAP, FIXED and unaligned bursts");
    read(8'h11, page + 40'h1230, 8'd3, 3'd4, WRAP, 4'h8);
    read(8'h11, page + 40'h13F8, 8'd15, 3'd2, WRAP, 4'h8);
    write(8'h12, page + 40'h15F0, 8'd15, 3'd4, WRAP, 4'h8);
    write(8'h12, page + 40'h1602, 8'd7, 3'd1, WRAP, 4'h5);
    read(8'h13, page + 40'h1806, 8'd7, 3'd2, FIXED, 4'h8);
    write(8'h13, page + 40'h1A03, 8'd15, 3'd4, FIXED, 4'h8);
    read(8'h21, page + 40'h1C03, 8'd5, 3'd4, INCR, 4'h8);
    write(8'h21, page + 40'h1DF9, 8'd9, 3'd3, INCR, 4'h8, .random_strobe(1'b1));
    wait_idle(5000, "WRAP and FIXED");

    // R5: a missing 128-beat read ahead of a hitting one-beat read
    note("order: missing 128-beat read with a hitting one-beat read behind it");
    line_x = line_at(page, 0, 30, 1);
    line_y = page + 40'h2000;
    line_z = line_at(page, 2, 31, 1);
    set_lines(line_x, 1, 4'h8);
    set_lines(line_z, 2, 4'h8);
    read(8'h1E, line_y, 8'd0, 3'd4, INCR, 4'h8);
    wait_idle(2000, "R5 warm-up");
    u_tags.hold(line_x, 1'b1);
    read(8'h1F, line_x, 8'd127, 3'd4, INCR, 4'h8);
    serial = last_serial;
    read(8'h31, line_y + 40'h30, 8'd0, 3'd4, INCR, 4'h8);
    wait_cycles(300);
    if (u_cluster.finished(serial)) begin
      $error("order: read of a held tag line completed");
    end
    u_tags.hold(line_x, 1'b0);
    wait_idle(5000, "R5 reads");

    // R5: a dropped write whose data trails its address by 20 cycles
    note("order: dropped write with W 20 cycles behind AW");
    write(8'h1E, line_y + 40'h100, 8'd3, 3'd4, INCR, 4'h2, .data_delay(20));
    write(8'h1E, line_y + 40'h200, 8'd0, 3'd4, INCR, 4'h8);
    write(8'h3E, line_y + 40'h300, 8'd1, 3'd4, INCR, 4'h8);
    wait_idle(3000, "R5 writes");

    // A write longer than staging behind a missing check
    note("order: 256-beat write to a held line");
    u_tags.hold(line_z, 1'b1);
    write(8'h1F, line_z, 8'd255, 3'd4, INCR, 4'h8, .data_delay(-1));
    read(8'h32, line_y + 40'h40, 8'd3, 3'd4, INCR, 4'h8);
    wait_cycles(300);
    u_tags.hold(line_z, 1'b0);
    wait_idle(5000, "long write");

    // Mixed traffic with stalls on every channel
    note("order: 250 random bursts");
    for (int burst = 0; burst < 250; burst++) begin
      random_burst(page + 40'(2048 * random_below(64)), 64, 15, 6);
      if (burst % 50 == 49) begin
        note($sformatf("order: %0d bursts queued", burst + 1));
      end
      while (u_cluster.outstanding > 40) begin
        @(posedge clk_core);
      end
    end
    for (int burst = 0; burst < 20; burst++) begin
      random_burst(40'hE0_0000_0000 + 40'(4096 * burst), 16, 0, 4);
      random_burst(40'hD0_0000_0000 + 40'(4096 * burst), 16, 0, 4);
    end
    wait_idle(40000, "order random");
    expect_fault_count("order");
  endtask

  task automatic test_random();
    logic [39:0] region;
    logic [39:0] pool[$];
    bit          running;
    bit          stopped;
    int          invalidates;
    bit          answered;
    bit          error;
    logic [31:0] data;
    int          latency;

    region = DATA + 40'h20_0000;
    power_up();
    configure(TAG_BASE, DATA, DATA_END, 32'(random_word()) | 32'h0000_0004);
    note($sformatf("random: MASTER_MODE %h", master_mode));
    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 4; set++) begin
        for (int tag = 0; tag < 5; tag++) begin
          pool.push_back(line_at(region, slice, set, tag));
        end
      end
    end
    for (int tag = 0; tag < 5; tag++) begin
      for (int line = 0; line < 20; line++) begin
        u_tags.set_line(region + 40'h8_0000 * 40'(tag) + 40'(2048 * line), 4'(random_word()));
        if (chance(30)) begin
          u_tags.set_tag(region + 40'h8_0000 * 40'(tag) + 40'(2048 * line) + 40'(16 * random_below(128)),
                         4'(random_word()));
        end
      end
    end
    u_noc.set_timing(1, 60, 20, 10);
    u_tags.set_timing(2, 50, 25, 25);
    u_cluster.r_stall_pct = 15;
    u_cluster.b_stall_pct = 15;
    u_cluster.w_gap_pct = 15;

    // Invalidate now and then, and pass packets of other nodes, while traffic runs
    running = 1'b1;
    stopped = 1'b0;
    invalidates = 0;
    fork
      begin
        while (running) begin
          repeat (20 + random_below(60)) @(posedge clk_ring);
          if (running) begin
            if (chance(50)) begin
              invalidate();
              invalidates++;
            end else begin
              u_ring.access(1'b0, ring_node_id + 4'd1, 8'h04, 32'h1234_5678, 40, answered, error, data, latency);
            end
          end
        end
        stopped = 1'b1;
      end
    join_none

    note("random: 500 bursts over 80 lines that share 16 sets");
    for (int burst = 0; burst < 500; burst++) begin
      random_burst(pool[random_below(pool.size())], 40, 15, 4);
      if (burst % 100 == 99) begin
        note($sformatf("random: %0d bursts queued, %0d fetches, %0d invalidates", burst + 1, u_tags.total_fetches,
                       invalidates));
      end
      while (u_cluster.outstanding > 48) begin
        @(posedge clk_core);
      end
    end
    wait_idle(60000, "random");
    running = 1'b0;
    wait (stopped);
    note($sformatf("random: %0d fetches, %0d invalidates, %0d NoC sub-bursts, %0d reads split",
                   u_tags.total_fetches, invalidates, u_noc.sub_bursts, u_noc.reads_split));
    expect_fault_count("random");
  endtask

  // Traffic that keeps misses, fills and both directions busy across a reset
  task automatic background_traffic(input int count);
    for (int burst = 0; burst < count; burst++) begin
      random_burst(DATA + 40'(2048 * random_below(256)), 64, 10, 2);
    end
  endtask

  task automatic reset_checks_after_core_reset(input string what);
    reg_expect(REG_MASTER_MODE, 32'd0, what);
    reg_expect(REG_TAG_BASE_LO, 32'd0, what);
    reg_expect(REG_CHK_LIMIT_LO, 32'd0, what);
    reg_expect(REG_FAULT_STATUS, 32'd0, what);
  endtask

  task automatic test_reset();
    logic [39:0] new_base;
    logic [31:0] data;
    bit          answered;
    bit          error;
    int          latency;
    realtime     ring_length;
    realtime     core_length;

    // Both resets at their minimum length from the start state
    note("reset: both resets at minimum length from the start state");
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    forget_core_state();
    ring_length = ring_phase + real'(random_below(25)) + RING_RESET_NS;
    core_length = ring_phase + real'(random_below(25)) + CORE_RESET_NS;
    fork
      begin
        #(ring_length);
        rst_ring_n = 1'b1;
        first_packet("power-up");
      end
      begin
        #(core_length);
        rst_core_n = 1'b1;
        first_access("power-up");
      end
    join
    reg_expect(REG_ID, 32'h5443_0001, "power-up");
    reg_expect(REG_PARITY_ERRORS, 32'd0, "clean start");

    // Cache some lines, then keep traffic going
    configure(TAG_BASE, DATA, DATA_END, MODES);
    for (int line = 0; line < 256; line++) begin
      u_tags.set_line(DATA + 40'(2048 * line), 4'(line));
    end
    u_noc.set_timing(1, 40, 15, 10);
    u_tags.set_timing(4, 60, 20, 20);
    for (int line = 0; line < 16; line++) begin
      read(8'h10 + 8'(line % 4), DATA + 40'(2048 * line), 8'd0, 3'd4, INCR, 4'(line));
    end
    wait_idle(5000, "lines before the core reset");
    background_traffic(60);
    wait_cycles(300 + random_below(200));

    // R6, R9: core reset alone in mid-traffic, ring reads during it
    note("reset: core reset in mid-traffic, ring reads during it");
    fork
      begin
        core_reset(CORE_RESET_NS);
        first_access("core reset");
      end
      begin
        repeat (4) @(posedge clk_ring);
        ring_access(1'b0, REG_FAULT_ADDR_LO, 32'd0, error, data);
        if (!error) begin
          $error("reset: read of FAULT_ADDR_LO during a core reset answered without error");
        end
        u_ring.access(1'b0, ring_node_id + 4'd3, 8'h11, 32'h0, 40, answered, error, data, latency);
        if (!answered) begin
          $error("reset: packet for another node lost during a core reset");
        end
      end
    join
    reset_checks_after_core_reset("after core reset");

    // R7: new TAG_BASE, lines cached before must be fetched again
    note("reset: new TAG_BASE after the core reset");
    new_base = TAG_BASE + 40'h1_0000_0000;
    configure(new_base, DATA, DATA_END, MODES);
    for (int line = 0; line < 256; line++) begin
      u_tags.set_line(DATA + 40'(2048 * line), 4'(line + 5));
    end
    for (int line = 0; line < 16; line++) begin
      read(8'h10 + 8'(line % 4), DATA + 40'(2048 * line), 8'd0, 3'd4, INCR, 4'(line + 5));
      write(8'h30 + 8'(line % 4), DATA + 40'(2048 * line) + 40'h400, 8'd0, 3'd4, INCR, 4'(line));
    end
    wait_idle(10000, "new TAG_BASE");
    for (int line = 0; line < 16; line++) begin
      expect_fetches(DATA + 40'(2048 * line), 1, "new TAG_BASE");
    end
    expect_fault_count("new TAG_BASE");

    // Packets that arrive during a ring reset are dropped
    note("reset: packet during a ring reset");
    fork
      ring_reset(100.0);
      begin
        repeat (5) @(posedge clk_ring);
        u_ring.access(1'b0, ring_node_id, REG_ID, 32'd0, 15, answered, error, data, latency);
        if (answered) begin
          $error("reset: packet sent during a ring reset was answered");
        end
      end
    join

    // Ring reset alone in mid-traffic
    note("reset: ring reset in mid-traffic");
    reg_write(REG_CONTROL, 32'd1);
    background_traffic(60);
    wait_cycles(200 + random_below(200));
    ring_reset(RING_RESET_NS);
    first_packet("ring reset");
    reg_expect(REG_CONTROL, 32'd1, "after ring reset");
    reg_expect(REG_MASTER_MODE, MODES, "after ring reset");
    wait_idle(20000, "ring reset traffic");
    expect_fault_count("ring reset traffic");

    // Both resets together in mid-traffic, in each order
    for (int round = 0; round < 3; round++) begin
      note($sformatf("reset: both resets in mid-traffic, round %0d", round));
      configure(TAG_BASE, DATA, DATA_END, MODES);
      background_traffic(40);
      wait_cycles(150 + random_below(200));
      fork
        begin
          #(round == 1 ? 17.0 : 0.0);
          core_reset(CORE_RESET_NS);
          first_access("both resets");
        end
        begin
          #(round == 2 ? 23.0 : 0.0);
          ring_reset(RING_RESET_NS);
          first_packet("both resets");
        end
      join
      reset_checks_after_core_reset("after both resets");
    end
    configure(TAG_BASE, DATA, DATA_END, MODES);
    background_traffic(30);
    wait_idle(20000, "after resets");
  endtask

  // Send a packet in the fourth clk_ring cycle after a ring reset ends
  task automatic first_packet(input string what);
    bit          answered;
    bit          error;
    logic [31:0] data;
    int          latency;
    repeat (4) @(posedge clk_ring);
    u_ring.access(1'b0, ring_node_id, REG_ID, 32'd0, 40, answered, error, data, latency);
    if (!answered) begin
      $error("%s: no answer to the first packet after the ring reset", what);
    end else if (!error && data !== 32'h5443_0001) begin
      $error("%s: first packet after the ring reset read ID %h", what, data);
    end
  endtask

  // Sweep a reset start over every clk_core cycle of a ring register write
  task automatic test_crossing();
    int          span;
    int          steps;
    bit          answered;
    bit          error;
    bit          read_error;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int          latency;
    int          effect;
    int          none;
    int          silent;
    string       kinds[3] = '{"ring", "core", "both"};

    power_up();
    u_ring.answer_limit = 40;
    reg_write(REG_MASTER_MODE, 32'h1111_1111);
    u_ring.access(1'b1, ring_node_id, REG_MASTER_MODE, 32'h2222_2222, 40, answered, error, data, span);
    span = span * 10 + 10;
    steps = int'(real'(span) / period_ns);
    note($sformatf("crossing: a register write takes %0d ns, %0d reset starts for each kind", span - 10, steps));
    old_value = 32'h2222_2222;

    foreach (kinds[kind]) begin
      effect = 0;
      none = 0;
      silent = 0;
      for (int step = 0; step < steps; step++) begin
        new_value = random_word() | 32'h1;
        if (new_value == old_value) begin
          new_value ^= 32'h10;
        end
        fork
          u_ring.access(1'b1, ring_node_id, REG_MASTER_MODE, new_value, 30, answered, error, data, latency);
          begin
            wait (u_ring.busy);
            #(real'(step) * period_ns + 0.05);
            fork
              if (kind != 1) ring_reset(RING_RESET_NS);
              if (kind != 0) core_reset(CORE_RESET_NS);
            join
          end
        join

        // Read back once the node runs and the core answers again
        repeat (5) @(posedge clk_ring);
        read_error = 1'b1;
        for (int attempt = 0; attempt < 20 && read_error; attempt++) begin
          ring_access(1'b0, REG_MASTER_MODE, 32'd0, read_error, value);
        end
        if (read_error) begin
          $error("crossing: %s reset at step %0d, core registers never answered again", kinds[kind], step);
        end
        if (kind == 0) begin
          if (value !== old_value && value !== new_value) begin
            $error("crossing: ring reset at step %0d left MASTER_MODE %h, neither %h nor %h", step, value,
                   old_value, new_value);
          end
          if (answered && error == 1'b0 && value !== new_value) begin
            $error("crossing: ring reset at step %0d, write answered but not performed", step);
          end
        end else begin
          if (value !== 32'd0 && value !== new_value) begin
            $error("crossing: %s reset at step %0d left MASTER_MODE %h", kinds[kind], step, value);
          end
          if (kind == 1 && !answered) begin
            $error("crossing: core reset at step %0d, the write was never answered", step);
          end
        end
        if (answered && error && value === new_value) begin
          $error("crossing: %s reset at step %0d, write answered with an error but performed", kinds[kind], step);
        end
        if (u_ring.trace) begin
          note($sformatf("crossing: %s reset %0d steps after the drive: answered %b error %b latency %0d, MASTER_MODE %h",
                         kinds[kind], step, answered, error, latency, value));
        end
        if (!answered) begin
          silent++;
        end else if (error) begin
          none++;
        end else begin
          effect++;
        end
        old_value = value;
      end
      note($sformatf("crossing: %s reset, %0d writes performed, %0d refused with an error, %0d answers lost",
                     kinds[kind], effect, none, silent));
    end
    reg_expect(REG_PARITY_ERRORS, 32'd0, "crossing");
  endtask

  // Wait until the fault record holds a fault
  task automatic wait_fault(input string what);
    logic [31:0] status;
    status = 32'd0;
    for (int attempt = 0; attempt < 20 && !status[0]; attempt++) begin
      wait_cycles(20);
      reg_read(REG_FAULT_STATUS, status);
    end
    if (!status[0]) begin
      $error("%s: no fault recorded", what);
    end
  endtask

  // Issue a failing one-beat burst that takes a known table entry, and check the record it leaves
  // The burst keeps out of the slice of a held line (held_slice, or -2 for slices 0 and 1), because a slice's
  // fetches return in order.
  task automatic entry_fault(input bit writing, input int entry, input bit complement, input logic [7:0] id,
                             input int held_slice);
    logic [23:0] pattern;
    logic [39:0] address;
    logic [3:0]  ptag;
    string       what;
    what = $sformatf("entries: %s at entry %0d", writing ? "write" : "read", entry);
    pattern = 24'(entry * 24'h2B_7E15) ^ 24'h5A_5A5A;
    address = complement ? {4'hC, ~pattern, 12'd0} : {4'h3, pattern, 12'd0};
    address += 40'(16 * random_below(256));
    if (held_slice == -2) begin
      address[12] = 1'b1;
    end else if (int'(address[12:11]) == held_slice) begin
      address[11] = !address[11];
    end
    ptag = 4'(1 + random_below(15));
    if (writing) begin
      write(id, address, 8'd0, 3'd4, INCR, ptag, .data_delay(-1));
    end else begin
      read(id, address, 8'd0, 3'd4, INCR, ptag);
    end
    wait_fault(what);
    expect_fault_count(what);
    expect_fault(id, writing, 1'b0, ptag, 4'h0, address, 8'd0, 3'd4, INCR, what);
    clear_faults();
  endtask

  // Held one-beat bursts of a lane to a line, with IDs from a base
  task automatic held_bursts(input bit writing, input logic [39:0] line, input int count, input logic [7:0] id);
    for (int k = 0; k < count; k++) begin
      if (writing) begin
        write(id + 8'(k % 16), line + 40'(16 * k), 8'd0, 3'd4, INCR, 4'h6, .data_delay(-1));
      end else begin
        read(id + 8'(k % 16), line + 40'(16 * k), 8'd0, 3'd4, INCR, 4'h6);
      end
    end
    wait_cycles(40);
  endtask

  // Failing bursts of a lane at the five entries beyond those that it takes alone (27 to 31 for writes, which take
  // the lowest free entry, 4 to 0 for reads), with the other lane holding entries at the lane's own end. Lines A
  // and B of slice 0 and C and D of slice 1 are held: A gives the lane entries 0 to 4 (writes) or 31 to 27 (reads),
  // B the next 22 up to its limit, C the other lane's five at the far end. A's release frees the lane's first five
  // entries, which D gives the other lane; C's release frees the far five, and the failing bursts take them one by
  // one, each waiting behind a held burst of B with its ID, so that none retires before the check of the next.
  task automatic far_entries(input bit writing, input logic [39:0] base);
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] line_c;
    logic [39:0] line_d;
    int          entry;

    line_a = base;
    line_b = base + 40'h2000;
    line_c = base + 40'h0800;
    line_d = base + 40'h2800;
    u_tags.set_line(line_a, 4'h6);
    u_tags.set_line(line_b, 4'h6);
    u_tags.set_line(line_c, 4'h6);
    u_tags.set_line(line_d, 4'h6);
    u_tags.hold(line_a, 1'b1);
    u_tags.hold(line_b, 1'b1);
    u_tags.hold(line_c, 1'b1);
    u_tags.hold(line_d, 1'b1);
    held_bursts(writing, line_a, 32 - LANE_ENTRIES, 8'h50);
    held_bursts(writing, line_b, 2 * LANE_ENTRIES - 32, 8'h60);
    held_bursts(!writing, line_c, 32 - LANE_ENTRIES, 8'h70);
    u_tags.hold(line_a, 1'b0);
    wait_cycles(100);
    held_bursts(!writing, line_d, 32 - LANE_ENTRIES, 8'h78);
    u_tags.hold(line_c, 1'b0);
    wait_cycles(100);
    for (int k = 0; k < 32 - LANE_ENTRIES; k++) begin
      entry = writing ? LANE_ENTRIES + k : 31 - LANE_ENTRIES - k;
      entry_fault(writing, entry, !writing, 8'h60, -2);
    end
    u_tags.hold(line_b, 1'b0);
    u_tags.hold(line_d, 1'b0);
    wait_idle(10000, "entries");
  endtask

  task automatic test_entries();
    logic [39:0] hold_line;
    logic [39:0] line;
    logic [39:0] address;
    logic [7:0]  pair_id;
    logic [31:0] status;
    logic [31:0] low;
    bit          writing;
    int          entry;
    int          first_count;
    int          cleared_count;

    power_up();
    configure(TAG_BASE, 40'h00_0000_0000, 40'hFF_FFFF_F000, MODES);
    u_noc.set_timing(20, 40, 0, 0);
    u_tags.set_timing(2, 8, 0, 0);
    set_lines(DATA + 40'h60_0000, 4, 4'h6);

    // Entries 0 and 31 on an idle unit
    note("entries: failing write at entry 0 and failing read at entry 31");
    entry_fault(1'b1, 0, 1'b0, 8'h41, -1);
    entry_fault(1'b0, 31, 1'b1, 8'h42, -1);

    // Fill a lane's share of the table behind one held line
    // Burst k of a pass takes entry k if it is a write and 31 - k if it is a
    // read. Every passing burst waits for the held line and is followed by a
    // failing one of its ID, which must wait for it to retire.
    for (int pass = 0; pass < 4; pass++) begin
      writing = pass < 2;
      hold_line = DATA + 40'h60_0000 + 40'(pass) * 40'h800;
      if (writing) begin
        note($sformatf("entries: pass %0d, the table filled with writes behind a held line", pass));
      end else begin
        note($sformatf("entries: pass %0d, the table filled with reads behind a held line", pass));
      end
      u_tags.hold(hold_line, 1'b1);
      pair_id = 8'h1F;
      if (writing) begin
        write(pair_id, hold_line, 8'd0, 3'd4, INCR, 4'h6, .data_delay(-1));
      end else begin
        read(pair_id, hold_line, 8'd0, 3'd4, INCR, 4'h6);
      end
      for (int k = 1; k < LANE_ENTRIES; k++) begin
        entry = writing ? k : 31 - k;
        if ((k + pass) % 2 == 1) begin
          pair_id = {4'(4 + k / 2 % 12), 4'(k)};
          if (writing) begin
            write(pair_id, hold_line + 40'(16 * k), 8'd0, 3'd4, INCR, 4'h6, .data_delay(-1));
          end else begin
            read(pair_id, hold_line + 40'(16 * k), 8'd0, 3'd4, INCR, 4'h6);
          end
        end else begin
          entry_fault(writing, entry, !writing, pair_id, pass);
        end
      end
      wait_cycles(50);
      u_tags.hold(hold_line, 1'b0);
      wait_idle(10000, "entries");
    end

    // The five entries at the far end of each lane
    note($sformatf("entries: failing writes at entries %0d to 31", LANE_ENTRIES));
    far_entries(1'b1, DATA + 40'h61_0000);
    note($sformatf("entries: failing reads at entries %0d to 0", 31 - LANE_ENTRIES));
    far_entries(1'b0, DATA + 40'h62_0000);

    // Sweep a fault report across a FAULT_STATUS clear, one clk_core cycle at
    // a time. A fault before the clear leaves the record empty. One in the
    // same cycle or later must be recorded alone.
    note("entries: FAULT_STATUS clear swept across a fault report");
    line = DATA + 40'h60_2000;
    u_tags.set_line(line, 4'h6);
    read(8'h43, line, 8'd0, 3'd4, INCR, 4'h6);
    wait_idle(2000, "clear sweep");
    first_count = 0;
    cleared_count = 0;
    status = 32'd0;
    for (int delay = 0; delay < 48; delay++) begin
      if (!status[0]) begin
        read(8'h44, line + 40'h7F0, 8'd0, 3'd4, INCR, 4'h9);
        wait_fault("clear sweep");
      end
      address = line + 40'(16 * delay);
      @(posedge clk_ring);
      fork
        begin
          repeat (3) @(posedge clk_ring);
          reg_write(REG_FAULT_STATUS, 32'd1);
        end
        begin
          wait_cycles(delay);
          read(8'h45, address, 8'd0, 3'd4, INCR, 4'h9);
        end
      join
      wait_idle(2000, "clear sweep");
      reg_read(REG_FAULT_STATUS, status);
      if (status == 32'd0) begin
        cleared_count++;
      end else if (status == 32'h0001_0001) begin
        first_count++;
        reg_read(REG_FAULT_ADDR_LO, low);
        if (low != {address[31:4], 4'd0}) begin
          $error("clear sweep: delay %0d, FAULT_ADDR_LO %h after the clear, the fault that met it was at %h", delay,
                 low, address);
        end
      end else begin
        $error("clear sweep: delay %0d, FAULT_STATUS %h after a clear and one fault", delay, status);
      end
    end
    note($sformatf("entries: the fault came before the clear %0d times and with or after it %0d times",
                   cleared_count, first_count));
    if (first_count == 0 || cleared_count == 0) begin
      $error("clear sweep: the clear never crossed the fault report");
    end
    clear_faults();
  endtask

  // One-beat hit of 16 bytes, k-th of a stream over eight cached lines
  task automatic lane_burst(input bit writing, input logic [39:0] area, input int k, input logic [7:0] id);
    logic [39:0] address;
    address = area + 40'(2048 * (k % 8)) + 40'(16 * (k / 8 % 128));
    if (writing) begin
      write(id, address, 8'd0, 3'd4, INCR, 4'hD, .data_delay(-1));
    end else begin
      read(id, address, 8'd0, 3'd4, INCR, 4'hD);
    end
  endtask

  // Give a lane a number of entries with hits whose responses the cluster holds
  task automatic fill_lane(input bit writing, input logic [39:0] area, input int count);
    longint accepted;
    string  lane;
    lane = writing ? "write" : "read";
    if (writing) begin
      u_cluster.b_every = -1;
    end else begin
      u_cluster.r_every = -1;
    end
    accepted = writing ? s_aw_bursts : s_ar_bursts;
    for (int k = 0; k < count; k++) begin
      lane_burst(writing, area, 60 + k, 8'h20 + 8'(k));
    end
    wait_cycles(100);
    accepted = (writing ? s_aw_bursts : s_ar_bursts) - accepted;
    if (accepted != count) begin
      $error("lanes: %0d of %0d %ss accepted", accepted, count, lane);
    end
  endtask

  // Cycles from the handshake of a burst on s_axi to its address on m_axi, which it reaches once it has its entry
  // and has passed its check; the count of m_axi addresses of its direction is taken before it is offered
  task automatic time_issue(input bit writing, input int serial, input longint issued, input int limit,
                            output int waited, output bit done);
    int cycles;
    cycles = 0;
    while (!u_cluster.burst_accepted[serial] && cycles < 50) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!u_cluster.burst_accepted[serial]) begin
      $error("lanes: the %s was not accepted into its address register slice", writing ? "write" : "read");
    end
    cycles = 0;
    while ((writing ? m_aw_bursts : m_ar_bursts) == issued && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    done = (writing ? m_aw_bursts : m_ar_bursts) != issued;
    waited = cycles;
  endtask

  // Give one lane six entries and fill the rest of the table with the other lane's hits, which stays below its
  // limit, while the responses of both are held, offer one more burst of the first lane, then take one response of
  // the second every LANE_SPACING cycles and time the burst from its address handshake to its address on m_axi
  // The turn then decides each freed entry, since both lanes wait and may take one.
  task automatic starve_lane(input bit write_stream, input int phase, input logic [39:0] area, output int waited);
    string  stream;
    string  other;
    longint accepted;
    longint issued;
    int     serial;
    bit     done;

    stream = write_stream ? "write" : "read";
    other = write_stream ? "read" : "write";
    u_cluster.ready_phase = phase;
    if (write_stream) begin
      u_cluster.b_every = -1;
    end else begin
      u_cluster.r_every = -1;
    end

    // Fill the table and both places of the stream's address register slice
    fill_lane(!write_stream, area, 33 - LANE_ENTRIES);
    accepted = write_stream ? s_aw_bursts : s_ar_bursts;
    for (int k = 0; k < 40; k++) begin
      lane_burst(write_stream, area, k, 8'h10 + 8'(k % 16));
    end
    wait_cycles(100);
    accepted = (write_stream ? s_aw_bursts : s_ar_bursts) - accepted;
    if (accepted != LANE_ENTRIES + 1) begin
      $error("lanes: %0d %ss accepted with the table full, expected %0d entries and 2 in the register slice",
             accepted, stream, LANE_ENTRIES - 1);
    end

    // Offer the other lane's burst behind the full table, keep the stream waiting for entries and free one of its
    // entries every LANE_SPACING cycles
    issued = write_stream ? m_ar_bursts : m_aw_bursts;
    lane_burst(!write_stream, area, 40, 8'h2F);
    serial = last_serial;
    for (int k = 41; k < 41 + LANE_STREAM; k++) begin
      lane_burst(write_stream, area, k, 8'h10 + 8'(k % 16));
    end
    if (write_stream) begin
      u_cluster.b_every = LANE_SPACING;
    end else begin
      u_cluster.r_every = LANE_SPACING;
    end
    time_issue(!write_stream, serial, issued, LANE_SPACING * LANE_STREAM, waited, done);
    if (done) begin
      note($sformatf("lanes: %0d %ss held, %s issued %0d cycles after its handshake (phase %0d)", accepted, stream,
                     other, waited, phase));
    end else begin
      note($sformatf("lanes: %0d %ss held, %s still waiting %0d cycles after its handshake (phase %0d)", accepted,
                     stream, other, waited, phase));
    end
    if (waited > LANE_WAIT_LIMIT) begin
      $error("lanes: the %s waited %0d cycles or more behind a stream of %ss, limit %0d", other, waited, stream,
             LANE_WAIT_LIMIT);
    end

    // Release the responses and drain
    u_cluster.r_every = 0;
    u_cluster.b_every = 0;
    wait_idle(5000, "lanes");
  endtask

  // Give a lane its limit of entries and the other lane the rest, while the responses of both are held, free three
  // entries behind the first lane's responses, so that its two waiting bursts take two and one stays free with no
  // burst of that lane waiting, then offer one burst of the other lane and time it to its address on m_axi
  task automatic lone_entry(input bit write_stream, input logic [39:0] area, output int waited);
    string  stream;
    string  other;
    int     done_count;
    longint issued;
    int     serial;
    int     cycles;
    bit     done;

    stream = write_stream ? "write" : "read";
    other = write_stream ? "read" : "write";
    if (write_stream) begin
      u_cluster.b_every = -1;
    end else begin
      u_cluster.r_every = -1;
    end
    for (int k = 0; k < LANE_ENTRIES + 2; k++) begin
      lane_burst(write_stream, area, k, 8'h10 + 8'(k % 16));
    end
    wait_cycles(100);
    fill_lane(!write_stream, area, 32 - LANE_ENTRIES);

    // Take three responses
    done_count = write_stream ? u_cluster.writes_done : u_cluster.reads_done;
    if (write_stream) begin
      u_cluster.b_every = LANE_SPACING;
    end else begin
      u_cluster.r_every = LANE_SPACING;
    end
    cycles = 0;
    while ((write_stream ? u_cluster.writes_done : u_cluster.reads_done) < done_count + 3 && cycles < 200) begin
      @(posedge clk_core);
      cycles++;
    end
    u_cluster.r_every = -1;
    u_cluster.b_every = -1;
    wait_cycles(60);

    // Offer the other lane's burst
    issued = write_stream ? m_ar_bursts : m_aw_bursts;
    lane_burst(!write_stream, area, 40, 8'h2F);
    serial = last_serial;
    time_issue(!write_stream, serial, issued, 4 * LANE_WAIT_LIMIT, waited, done);
    note($sformatf("lanes: one entry free behind held %ss and none waiting, %s issued after %0d cycles", stream,
                   other, waited));
    if (waited > LANE_WAIT_LIMIT) begin
      $error("lanes: the %s waited %0d cycles or more for the last free entry with no %s waiting, limit %0d",
             other, waited, stream, LANE_WAIT_LIMIT);
    end
    u_cluster.r_every = 0;
    u_cluster.b_every = 0;
    wait_idle(5000, "lanes");
  endtask

  // Offer a stream of one lane's hits while their responses are held: the lane takes LANE_ENTRIES entries and the
  // two places of its register slice, and the other lane then still gets the rest of the table and its own two
  // places, with its responses held too
  task automatic lane_limit(input bit write_stream, input logic [39:0] area);
    longint accepted;
    string  stream;
    stream = write_stream ? "write" : "read";
    if (write_stream) begin
      u_cluster.b_every = -1;
    end else begin
      u_cluster.r_every = -1;
    end
    accepted = write_stream ? s_aw_bursts : s_ar_bursts;
    for (int k = 0; k < 40; k++) begin
      lane_burst(write_stream, area, k, 8'h10 + 8'(k % 16));
    end
    wait_cycles(100);
    accepted = (write_stream ? s_aw_bursts : s_ar_bursts) - accepted;
    note($sformatf("lanes: %0d %ss accepted with no response taken", accepted, stream));
    if (accepted != LANE_ENTRIES + 2) begin
      $error("lanes: %0d %ss accepted with no response taken, expected %0d entries and 2 in the register slice",
             accepted, stream, LANE_ENTRIES);
    end
    fill_lane(!write_stream, area, 34 - LANE_ENTRIES);
    u_cluster.r_every = 0;
    u_cluster.b_every = 0;
    wait_idle(5000, "lanes");
  endtask

  // A read stream, then a write stream, each with the table full and an entry freed at an even spacing, then a
  // last free entry that the other lane does not want
  // Both phases of the spacing are run, so that a last entry shared by the cycle's parity starves a lane in one.
  task automatic test_lanes();
    logic [39:0] area;
    int          waited;
    int          longest;

    area = DATA + 40'h50_0000;
    power_up();
    configure(TAG_BASE, DATA, DATA_END, MODES);
    set_lines(area, 8, 4'hD);
    u_noc.set_timing(1, 1, 0, 0);
    u_tags.set_timing(2, 8, 0, 0);
    u_cluster.r_stall_pct = 0;
    u_cluster.b_stall_pct = 0;
    u_cluster.w_gap_pct = 0;
    for (int line = 0; line < 8; line++) begin
      read(8'h10, area + 40'(2048 * line), 8'd0, 3'd4, INCR, 4'hD);
    end
    wait_idle(2000, "lanes fetch");

    note($sformatf("lanes: a stream of reads, then of writes, each lane at its limit of %0d entries", LANE_ENTRIES));
    lane_limit(1'b0, area);
    lane_limit(1'b1, area);
    longest = 0;
    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("lanes: reads fill the table, one write waits, a read response every %0d cycles",
                     LANE_SPACING));
      starve_lane(1'b0, phase, area, waited);
      longest = waited > longest ? waited : longest;
      note($sformatf("lanes: writes fill the table, one read waits, a write response every %0d cycles",
                     LANE_SPACING));
      starve_lane(1'b1, phase, area, waited);
      longest = waited > longest ? waited : longest;
    end
    note("lanes: reads hold all but one entry, one write waits");
    lone_entry(1'b0, area, waited);
    longest = waited > longest ? waited : longest;
    note("lanes: writes hold all but one entry, one read waits");
    lone_entry(1'b1, area, waited);
    longest = waited > longest ? waited : longest;
    $display("FIGURE last_entry_wait_cycles %0d", longest);
    expect_fault_count("lanes");
  endtask

  // Line k of a stream that keeps to some slices, over the four cached lines of each
  function automatic logic [39:0] rate_address(input logic [39:0] area, input logic [3:0] slices, input int k);
    int allowed[$];
    for (int slice = 0; slice < 4; slice++) begin
      if (slices[slice]) begin
        allowed.push_back(slice);
      end
    end
    return area + 40'(2048 * (4 * (k / allowed.size() % 4) + allowed[k % allowed.size()])) +
           40'(16 * (k / 16 % 128));
  endfunction

  // Offer one-beat hits on AR and AW, each every cycle, every few cycles or not at all, and count the address
  // handshakes of both ports in a window after the warm-up
  task automatic burst_rate(input int read_every, input logic [3:0] read_slices, input int write_every,
                            input logic [3:0] write_slices, input logic [39:0] area, input string what,
                            inout int lowest_pct);
    longint s_ar;
    longint s_aw;
    longint m_ar;
    longint m_aw;
    longint start_cycle;
    int     pct;

    // Queue the bursts a few a cycle, far ahead of the ports
    m_ar = m_ar_bursts;
    m_aw = m_aw_bursts;
    for (int k = 0; k < RATE_BURSTS; k++) begin
      if (read_every > 0 && k < RATE_BURSTS / read_every) begin
        read(8'h10 + 8'(k % 16), rate_address(area, read_slices, k), 8'd0, 3'd4, INCR, 4'hB, 4'b0011,
             read_every - 1);
      end
      if (write_every > 0 && k < RATE_BURSTS / write_every) begin
        write(8'h30 + 8'(k % 16), rate_address(area, write_slices, k), 8'd0, 3'd4, INCR, 4'hB, 4'b0011,
              write_every - 1, .data_delay(-1));
      end
      if (k % 16 == 15) begin
        @(posedge clk_core);
      end
    end

    // Count handshakes in the window
    while ((read_every > 0 && m_ar_bursts == m_ar) || (write_every > 0 && m_aw_bursts == m_aw)) begin
      @(negedge clk_core);
    end
    repeat (RATE_WARMUP) @(negedge clk_core);
    start_cycle = core_cycles;
    s_ar = s_ar_bursts;
    s_aw = s_aw_bursts;
    m_ar = m_ar_bursts;
    m_aw = m_aw_bursts;
    repeat (RATE_WINDOW) @(negedge clk_core);
    s_ar = s_ar_bursts - s_ar;
    s_aw = s_aw_bursts - s_aw;
    m_ar = m_ar_bursts - m_ar;
    m_aw = m_aw_bursts - m_aw;
    note($sformatf("rate: %s, %0d cycles from cycle %0d: s_axi AR %0d AW %0d, m_axi AR %0d AW %0d", what,
                   RATE_WINDOW, start_cycle, s_ar, s_aw, m_ar, m_aw));

    // Compare each lane with the rate it was offered, allowing one burst for the phase of a slower lane
    if (read_every > 0) begin
      pct = int'(100 * (s_ar < m_ar ? s_ar : m_ar) * read_every / RATE_WINDOW);
      lowest_pct = pct < lowest_pct ? pct : lowest_pct;
      if ((s_ar < m_ar ? s_ar : m_ar) < RATE_WINDOW / read_every - int'(read_every > 1)) begin
        $error("rate: %s, %0d reads accepted and %0d issued in %0d cycles, offered one every %0d", what, s_ar, m_ar,
               RATE_WINDOW, read_every);
      end
    end
    if (write_every > 0) begin
      pct = int'(100 * (s_aw < m_aw ? s_aw : m_aw) * write_every / RATE_WINDOW);
      lowest_pct = pct < lowest_pct ? pct : lowest_pct;
      if ((s_aw < m_aw ? s_aw : m_aw) < RATE_WINDOW / write_every - int'(write_every > 1)) begin
        $error("rate: %s, %0d writes accepted and %0d issued in %0d cycles, offered one every %0d", what, s_aw,
               m_aw, RATE_WINDOW, write_every);
      end
    end
    wait_idle(5000, what);
  endtask

  // Stream one-beat hits both ways and hold the NoC's AR and AW readies low for a while, so that the address
  // buffers fill to their last place, then check every burst through the models
  task automatic address_hold(input logic [39:0] area);
    for (int k = 0; k < 200; k++) begin
      read(8'h10 + 8'(k % 16), rate_address(area, 4'b1111, k), 8'd0, 3'd4, INCR, 4'hB);
      write(8'h30 + 8'(k % 16), rate_address(area, 4'b1111, k), 8'd0, 3'd4, INCR, 4'hB, .data_delay(-1));
      if (k % 16 == 15) begin
        @(posedge clk_core);
      end
    end
    for (int round = 0; round < 4; round++) begin
      wait_cycles(20);
      u_noc.ar_hold = 1'b1;
      u_noc.aw_hold = 1'b1;
      wait_cycles(40);
      u_noc.ar_hold = 1'b0;
      u_noc.aw_hold = 1'b0;
      note($sformatf("rate: AR and AW readies held low for 40 cycles, round %0d", round));
    end
    wait_idle(5000, "address hold");
  endtask

  // One-beat hitting bursts with a NoC that is always ready and answers reads after one cycle
  // Each mix runs one lane at full rate and the other at a quarter, on the other pair of slices. A read and a
  // write in every cycle would hold about 37 table entries at this latency, more than the table's 32. Lanes that
  // share a slice lose slots to each other, because a fresh burst offers the router both slices of its page half.
  task automatic test_rate();
    logic [39:0] area;
    int          lowest_pct;

    area = DATA + 40'h58_0000;
    power_up();
    configure(TAG_BASE, DATA, DATA_END, MODES);
    set_lines(area, 16, 4'hB);
    u_noc.set_timing(0, 0, 0, 0);
    u_tags.set_timing(2, 8, 0, 0);
    u_cluster.r_stall_pct = 0;
    u_cluster.b_stall_pct = 0;
    u_cluster.w_gap_pct = 0;
    for (int line = 0; line < 16; line++) begin
      read(8'h10, area + 40'(2048 * line), 8'd0, 3'd4, INCR, 4'hB);
    end
    wait_idle(2000, "rate fetch");

    lowest_pct = 100;
    note("rate: one-beat reads every cycle");
    burst_rate(1, 4'b1111, 0, 4'b0000, area, "reads", lowest_pct);
    note("rate: one-beat writes every cycle");
    burst_rate(0, 4'b0000, 1, 4'b1111, area, "writes", lowest_pct);
    note("rate: one-beat reads every cycle to slices 0 and 1, writes every fourth to slices 2 and 3");
    burst_rate(1, 4'b0011, 4, 4'b1100, area, "reads with writes", lowest_pct);
    note("rate: one-beat writes every cycle to slices 0 and 1, reads every fourth to slices 2 and 3");
    burst_rate(4, 4'b1100, 1, 4'b0011, area, "writes with reads", lowest_pct);
    note("rate: one-beat reads every cycle, all to slice 1");
    burst_rate(1, 4'b0010, 0, 4'b0000, area, "reads to slice 1", lowest_pct);
    note("rate: one-beat writes every cycle, all to slice 2");
    burst_rate(0, 4'b0000, 1, 4'b0100, area, "writes to slice 2", lowest_pct);
    note("rate: one-beat reads and writes with the NoC's address readies held low");
    address_hold(area);
    $display("FIGURE one_beat_burst_pct %0d", lowest_pct);
    expect_fault_count("rate");
  endtask

  // Reads take the first eight cached lines of the area and writes the last eight
  bit          share_feeding = 1'b0;
  logic [39:0] share_area;
  int          share_reads = 0;
  int          share_writes = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (share_feeding) begin
        if (u_cluster.ar_pending.size() < 3) begin
          read(8'h10 + 8'(share_reads % 16), share_area + 40'(512 * (share_reads % 32)), 8'd31, 3'd4, INCR, 4'hC);
          share_reads++;
        end
        if (u_cluster.aw_pending.size() < 3) begin
          write(8'h30 + 8'(share_writes % 16), share_area + 40'h4000 + 40'(512 * (share_writes % 32)), 8'd31, 3'd4,
                INCR, 4'hC, .data_delay(-1));
          share_writes++;
        end
      end
    end
  end

  // Keep three 32-beat hitting reads and three writes offered on AR and AW, at 512-byte aligned addresses in the
  // 16 cached lines of the area, count the beats of s_axi R and W in a window after a warm-up, and compare each
  // direction with its floor (one burst of 32 beats below it is allowed for the phase of the window)
  task automatic share_rate(input string what, input longint r_floor, input longint w_floor);
    longint start_cycle;
    longint r_beats;
    longint w_beats;

    share_feeding = 1'b1;
    repeat (SHARE_WARMUP) @(negedge clk_core);
    start_cycle = core_cycles;
    r_beats = r_out_beats;
    w_beats = w_in_beats;
    repeat (SHARE_WINDOW) @(negedge clk_core);
    r_beats = r_out_beats - r_beats;
    w_beats = w_in_beats - w_beats;
    share_feeding = 1'b0;
    note($sformatf("share: %s, %0d cycles from cycle %0d: s_axi R %0d beats (floor %0d), W %0d beats (floor %0d)",
                   what, SHARE_WINDOW, start_cycle, r_beats, r_floor, w_beats, w_floor));
    if (r_beats < r_floor - 32) begin
      $error("share: %s, %0d R beats in %0d cycles, below %0d", what, r_beats, SHARE_WINDOW, r_floor);
    end
    if (w_beats < w_floor - 32) begin
      $error("share: %s, %0d W beats in %0d cycles, below %0d", what, w_beats, SHARE_WINDOW, w_floor);
    end
    wait_idle(20000, what);
  endtask

  // 32-beat hitting reads and writes offered together, each lane with bursts that wait in the table for something
  // other than an entry while the other lane runs at its full rate. First the reads wait for read staging (NoC read
  // latency 120 cycles, beyond the 90 at which reads keep one beat per cycle, so R carries 128 beats per 158 cycles)
  // while writes must keep one beat per cycle. Then the writes wait for W data, which the cluster offers on about
  // half of the cycles, while reads at a latency of 90 cycles must keep one beat per cycle.
  task automatic test_share();
    logic [39:0] area;

    area = DATA + 40'h68_0000;
    share_area = area;
    power_up();
    configure(TAG_BASE, DATA, DATA_END, MODES);
    set_lines(area, 16, 4'hC);
    u_noc.set_timing(1, 1, 0, 0);
    u_tags.set_timing(2, 8, 0, 0);
    u_cluster.r_stall_pct = 0;
    u_cluster.b_stall_pct = 0;
    u_cluster.w_gap_pct = 0;
    for (int line = 0; line < 16; line++) begin
      read(8'h10, area + 40'(2048 * line), 8'd0, 3'd4, INCR, 4'hC);
    end
    wait_idle(2000, "share fetch");

    // The model presents a read's first beat one edge after its latency, and B 2 to 6 cycles after the last W beat
    note("share: reads behind read staging at a NoC read latency of 120 cycles, writes at one beat per cycle");
    u_noc.read_latency_min = 119;
    u_noc.read_latency_max = 119;
    u_noc.write_latency_min = 2;
    u_noc.write_latency_max = 6;
    share_rate("reads at latency 120", longint'(SHARE_WINDOW) * 128 / 158, longint'(SHARE_WINDOW));

    note("share: writes behind W data on half of the cycles, reads at a NoC read latency of 90 cycles");
    u_noc.read_latency_min = 89;
    u_noc.read_latency_max = 89;
    u_cluster.w_gap_pct = 50;
    share_rate("writes waiting for W data", longint'(SHARE_WINDOW), longint'(SHARE_WINDOW) * 4 / 10);
    u_cluster.w_gap_pct = 0;
    expect_fault_count("share");
  endtask

  // Address-tag parity errors from the injection plusargs of the 64x28 model
  // Every 64x28 counts its own reads of the flipped set, and the two of a
  // slice count alike, so every slice runs the same sequence. Lines A and B
  // take a lookup and a probe read each and sit in ways 0 and 1. Line C then
  // misses (read 5), and its probe read (6) is flipped, so C replaces A and
  // way 1 must be written invalid. A lookup of C (7) is flipped too and
  // fetches C again, whose clean probe (8) finds C still in way 0.
  task automatic test_parity();
    logic [39:0] region;
    logic [39:0] first[4];
    logic [39:0] second[4];
    logic [39:0] third[4];
    int          flip_set;
    int          flip_read;
    int          flip_count;
    int          flip_bit;

    if (!$value$plusargs("atag_flip_set=%d", flip_set) || !$value$plusargs("atag_flip_read=%d", flip_read) ||
        !$value$plusargs("atag_flip_count=%d", flip_count) || !$value$plusargs("atag_flip_bit=%d", flip_bit) ||
        flip_read != 6 || flip_count != 2 || flip_bit > 22 || flip_set > 63) begin
      $error("parity: the run needs +atag_flip_read=6 +atag_flip_count=2, a set below 64 and a bit below 23");
      $finish;
    end
    region = DATA + 40'h30_0000;
    power_up();
    configure(TAG_BASE, DATA, DATA_END, MODES);
    u_noc.set_timing(1, 20, 10, 10);
    u_tags.set_timing(2, 20, 10, 10);
    for (int slice = 0; slice < 4; slice++) begin
      first[slice] = line_at(region, slice, flip_set, 1);
      second[slice] = line_at(region, slice, flip_set, 2);
      third[slice] = line_at(region, slice, flip_set, 3);
      u_tags.set_line(first[slice], 4'h5);
      u_tags.set_line(second[slice], 4'h5);
      u_tags.set_line(third[slice], 4'h3);
    end

    // Fill both ways of the set in every slice
    note($sformatf("parity: lines A and B in set %0d of each slice, bit %0d flipped on reads 6 and 7", flip_set,
                   flip_bit));
    for (int slice = 0; slice < 4; slice++) begin
      read(8'h10 + 8'(slice), first[slice] + 40'h100, 8'd0, 3'd4, INCR, 4'h5);
    end
    wait_idle(3000, "parity fetch A");
    for (int slice = 0; slice < 4; slice++) begin
      read(8'h10 + 8'(slice), second[slice] + 40'h200, 8'd0, 3'd4, INCR, 4'h5);
    end
    wait_idle(3000, "parity fetch B");
    for (int slice = 0; slice < 4; slice++) begin
      expect_fetches(first[slice], 1, "parity line A before the flip");
      expect_fetches(second[slice], 1, "parity line B before the flip");
    end
    reg_expect(REG_PARITY_ERRORS, 32'd0, "parity before the flip");

    // Change the tags behind the cache, so that a lookup that wrongly hits fails
    for (int slice = 0; slice < 4; slice++) begin
      u_tags.set_line(first[slice], 4'hA);
      u_tags.set_line(second[slice], 4'hA);
    end

    // Install C over a flipped probe read in every slice
    note("parity: line C misses in every slice and its install probe read is flipped");
    for (int slice = 0; slice < 4; slice++) begin
      read(8'h14 + 8'(slice), third[slice] + 40'h300, 8'd0, 3'd4, INCR, 4'h3);
    end
    wait_idle(3000, "parity install C");
    for (int slice = 0; slice < 4; slice++) begin
      expect_fetches(third[slice], 1, "parity line C");
    end
    reg_expect(REG_PARITY_ERRORS, 32'd4, "four flipped probe reads");

    // Flip a lookup of C in the four slices at once
    for (int slice = 0; slice < 4; slice++) begin
      u_tags.set_line(third[slice], 4'hC);
    end
    note("parity: flipped lookups of C in the four slices at once");
    read(8'h18, third[0] + 40'h7F0, 8'd1, 3'd4, INCR, 4'hC);
    write(8'h19, third[2] + 40'h7F0, 8'd1, 3'd4, INCR, 4'hC, .data_delay(-1));
    wait_idle(3000, "parity lookup C");
    for (int slice = 0; slice < 4; slice++) begin
      expect_fetches(third[slice], 2, "parity error at a lookup read as a miss");
    end
    reg_expect(REG_PARITY_ERRORS, 32'd8, "four flipped lookup reads");
    reg_write(REG_PARITY_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_PARITY_ERRORS, 32'd0, "parity clear");

    // The flipped probe cleared B from way 1, so B is fetched again and C still hits
    note("parity: B is fetched again after the flipped probe, C hits");
    for (int slice = 0; slice < 4; slice++) begin
      read(8'h1C, second[slice] + 40'h400, 8'd0, 3'd4, INCR, 4'hA);
      read(8'h1C, third[slice] + 40'h500, 8'd0, 3'd4, INCR, 4'hC);
    end
    wait_idle(3000, "parity refetch B");
    for (int slice = 0; slice < 4; slice++) begin
      expect_fetches(second[slice], 2, "line B, cleared from way 1 by the flipped probe");
      expect_fetches(third[slice], 2, "line C after its own fetch again");
    end

    // C replaced A, so A misses as well
    for (int slice = 0; slice < 4; slice++) begin
      read(8'h1D, first[slice] + 40'h600, 8'd0, 3'd4, INCR, 4'hA);
    end
    wait_idle(3000, "parity refetch A");
    for (int slice = 0; slice < 4; slice++) begin
      expect_fetches(first[slice], 2, "line A, replaced by C");
    end
    expect_fault_count("parity");
  endtask

  // Finish a run

  task automatic finish_run();
    wait_idle(20000, "end of test");
    if (u_check_cluster.reads_outstanding() != 0 || u_check_cluster.writes_outstanding() != 0 ||
        u_check_noc.reads_outstanding() != 0 || u_check_noc.writes_outstanding() != 0 ||
        u_check_tags.reads_outstanding() != 0) begin
      $error("end of test: the protocol checkers still count open transactions");
    end
    reg_expect(REG_PARITY_ERRORS, 32'd0, "end of test");
    note($sformatf("%s: %0d reads and %0d writes checked, %0d error responses, %0d tag fetches, %0d ring packets",
                   test, u_cluster.reads_done, u_cluster.writes_done, u_cluster.error_beats, u_tags.total_fetches,
                   u_ring.packets));
    note(u_tags.summary());
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each test runs in a process of its own, so that Verilator compiles it
  // as a separate function rather than one inlined body of every test
  int selected = -1;
  int plan[$];
  bit test_done = 1'b0;

  initial begin
    wait (selected == 0);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 1);
    test_model();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 2);
    test_window();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 3);
    test_miss();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 4);
    test_order();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 5);
    test_random();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 6);
    test_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 7);
    test_crossing();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 8);
    test_entries();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 9);
    test_parity();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 10);
    test_lanes();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 11);
    test_rate();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 12);
    test_share();
    test_done = 1'b1;
  end

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = 32'(seed) * 32'h9E37_79B9 + 32'h3C6E_F372;
    u_cluster.set_seed(32'(seed) + 11);
    u_noc.set_seed(32'(seed) + 23);
    u_tags.set_seed(32'(seed) + 37);
    ring_node_id = 4'((seed * 7 + 3) % 16);
    u_ring.answer_limit = 1 + int'((30.0 + 8.0 * period_ns + 9.999) / 10.0);
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_ring phase %0.1f ns, ring node %0d", test, seed,
                   period_ns, ring_phase, ring_node_id));

    // Watchdog
    limit = 200_000.0;
    fork
      begin
        #(limit);
        $error("watchdog: test %s still running after %0.0f ns", test, limit);
        $finish;
      end
    join_none

    // The entries run goes on to the shared last entry and the one-beat burst rate
    case (test)
      "workload": plan = '{0};
      "model": plan = '{1};
      "window": plan = '{2};
      "miss": plan = '{3};
      "order": plan = '{4};
      "random": plan = '{5};
      "reset": plan = '{6};
      "crossing": plan = '{7};
      "entries": plan = '{8, 10, 11, 12};
      "parity": plan = '{9};
      "lanes": plan = '{10};
      "rate": plan = '{11};
      "share": plan = '{12};
      default: begin
        $error("unknown test %s", test);
        $finish;
      end
    endcase
    foreach (plan[index]) begin
      test_done = 1'b0;
      selected = plan[index];
      wait (test_done);
    end
    finish_run();
  end

endmodule
