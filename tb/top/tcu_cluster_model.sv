// Cluster master model with response scoreboard

module tcu_cluster_model (
  input  logic         clk_core,
  input  logic         rst_core_n,

  output logic [7:0]   s_axi_awid,
  output logic [39:0]  s_axi_awaddr,
  output logic [7:0]   s_axi_awlen,
  output logic [2:0]   s_axi_awsize,
  output logic [1:0]   s_axi_awburst,
  output logic         s_axi_awlock,
  output logic [3:0]   s_axi_awcache,
  output logic [2:0]   s_axi_awprot,
  output logic [3:0]   s_axi_awqos,
  output logic [3:0]   s_axi_awuser,
  output logic         s_axi_awvalid,
  input  logic         s_axi_awready,

  output logic [127:0] s_axi_wdata,
  output logic [15:0]  s_axi_wstrb,
  output logic         s_axi_wlast,
  output logic         s_axi_wvalid,
  input  logic         s_axi_wready,

  input  logic [7:0]   s_axi_bid,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bvalid,
  output logic         s_axi_bready,

  output logic [7:0]   s_axi_arid,
  output logic [39:0]  s_axi_araddr,
  output logic [7:0]   s_axi_arlen,
  output logic [2:0]   s_axi_arsize,
  output logic [1:0]   s_axi_arburst,
  output logic         s_axi_arlock,
  output logic [3:0]   s_axi_arcache,
  output logic [2:0]   s_axi_arprot,
  output logic [3:0]   s_axi_arqos,
  output logic [3:0]   s_axi_aruser,
  output logic         s_axi_arvalid,
  input  logic         s_axi_arready,

  input  logic [7:0]   s_axi_rid,
  input  logic [127:0] s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rlast,
  input  logic         s_axi_rvalid,
  output logic         s_axi_rready,

  // Expected drop of the write address on s_axi_aw, for the NoC model
  output logic         cluster_aw_drop
);

  // Traffic knobs
  int w_gap_pct = 0;
  int r_stall_pct = 0;
  int b_stall_pct = 0;
  bit trace = 1'b0;

  // Ready pattern of R and B: 0 for random stalls, -1 held low, N high one cycle in every N, from ready_phase
  int r_every = 0;
  int b_every = 0;
  int ready_phase = 0;

  initial begin
    trace = $test$plusargs("cluster_trace");
  end

  // Bursts by serial number
  bit          burst_write [int];
  logic [7:0]  burst_id [int];
  logic [39:0] burst_addr [int];
  logic [7:0]  burst_len [int];
  logic [2:0]  burst_size [int];
  logic [1:0]  burst_type [int];
  logic [3:0]  burst_cache [int];
  logic [3:0]  burst_ptag [int];
  logic [1:0]  burst_resp [int];
  bit          burst_zero [int];
  bit          burst_drop [int];
  int          burst_delay [int];
  int          burst_data_delay [int];
  bit          burst_random_strobe [int];
  bit          burst_accepted [int];
  longint      burst_accept_cycle [int];
  longint      burst_first_cycle [int];
  longint      burst_wlast_cycle [int];
  bit          burst_done [int];
  bit          burst_lost [int];
  longint      burst_done_cycle [int];

  // Queues and scoreboards
  int aw_pending[$];
  int w_pending[$];
  int ar_pending[$];
  int b_expected [256][$];
  int r_expected [256][$];
  int r_beat [256];

  longint cycle = 0;
  int next_serial = 0;
  int outstanding = 0;
  int aw_idle = 0;
  int ar_idle = 0;
  int aw_serial = 0;
  int ar_serial = 0;
  int w_serial = 0;
  int w_beat = 0;
  int unsigned reads_done = 0;
  int unsigned writes_done = 0;
  int unsigned error_beats = 0;
  int unsigned rng = 32'h1234_5679;

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(input int pct);
    return (random_word() % 100) < pct;
  endfunction

  function automatic bit ready_pattern(input int every, input int stall_pct);
    if (every < 0) begin
      return 1'b0;
    end
    if (every > 0) begin
      return (cycle + longint'(ready_phase)) % longint'(every) == 0;
    end
    return !chance(stall_pct);
  endfunction

  task automatic set_seed(input int unsigned seed);
    rng = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng == 0) begin
      rng = 1;
    end
  endtask

  // Record one burst
  task automatic record(input bit write, input logic [7:0] id, input logic [39:0] addr,
                        input logic [7:0] len, input logic [2:0] size, input logic [1:0] burst,
                        input logic [3:0] cache, input logic [3:0] ptag, input logic [1:0] resp,
                        input bit zero, input bit drop, input int delay, input int data_delay,
                        input bit random_strobe, output int serial);
    serial = next_serial;
    next_serial++;
    burst_write[serial] = write;
    burst_id[serial] = id;
    burst_addr[serial] = addr;
    burst_len[serial] = len;
    burst_size[serial] = size;
    burst_type[serial] = burst;
    burst_cache[serial] = cache;
    burst_ptag[serial] = ptag;
    burst_resp[serial] = resp;
    burst_zero[serial] = zero;
    burst_drop[serial] = drop;
    burst_delay[serial] = delay;
    burst_data_delay[serial] = data_delay;
    burst_random_strobe[serial] = random_strobe;
    burst_accepted[serial] = 1'b0;
    burst_accept_cycle[serial] = 0;
    burst_first_cycle[serial] = 0;
    burst_wlast_cycle[serial] = 0;
    burst_done[serial] = 1'b0;
    burst_lost[serial] = 1'b0;
    burst_done_cycle[serial] = 0;
    outstanding++;
  endtask

  // Queue a read
  task automatic send_read(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len,
                           input logic [2:0] size, input logic [1:0] burst, input logic [3:0] cache,
                           input logic [3:0] ptag, input logic [1:0] resp, input bit zero,
                           input int delay, output int serial);
    record(1'b0, id, addr, len, size, burst, cache, ptag, resp, zero, 1'b0, delay, 0, 1'b0, serial);
    ar_pending.push_back(serial);
  endtask

  // Queue a write
  task automatic send_write(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len,
                            input logic [2:0] size, input logic [1:0] burst, input logic [3:0] cache,
                            input logic [3:0] ptag, input logic [1:0] resp, input bit drop,
                            input int delay, input int data_delay, input bit random_strobe,
                            output int serial);
    record(1'b1, id, addr, len, size, burst, cache, ptag, resp, 1'b0, drop, delay, data_delay,
           random_strobe, serial);
    aw_pending.push_back(serial);
    w_pending.push_back(serial);
  endtask

  function automatic bit idle();
    return outstanding == 0;
  endfunction

  function automatic bit finished(input int serial);
    return burst_done[serial] || burst_lost[serial];
  endfunction

  // Data of write beat k of a burst
  function automatic logic [127:0] write_word(input int serial, input int beat);
    logic [63:0] mix;
    mix = (64'(serial) << 20 | 64'(beat) << 4 | 64'h5) * 64'hD6E8_FEB8_6659_FD93;
    return {mix, ~mix ^ 64'(serial)};
  endfunction

  // Lose everything in flight at a core reset
  task automatic flush();
    foreach (burst_done[serial]) begin
      if (!burst_done[serial]) begin
        burst_lost[serial] = 1'b1;
      end
    end
    aw_pending.delete();
    w_pending.delete();
    ar_pending.delete();
    for (int id = 0; id < 256; id++) begin
      b_expected[id].delete();
      r_expected[id].delete();
      r_beat[id] = 0;
    end
    outstanding = 0;
    aw_idle = 0;
    ar_idle = 0;
    w_beat = 0;
  endtask

  task automatic complete(input int serial);
    if (trace) begin
      $display("[%0.1f ns] cluster: %s %0d ID %h complete", $realtime, burst_write[serial] ? "write" : "read",
               serial, burst_id[serial]);
    end
    burst_done[serial] = 1'b1;
    burst_done_cycle[serial] = cycle;
    outstanding--;
    if (burst_write[serial]) begin
      writes_done++;
    end else begin
      reads_done++;
    end
  endtask

  // Count cycles on the falling edge, so that every process sees one value
  always @(negedge clk_core) begin
    cycle++;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      flush();
    end
  end

  // Write address channel
  always @(posedge clk_core) begin
    int serial;
    if (!rst_core_n) begin
      s_axi_awvalid <= 1'b0;
      cluster_aw_drop <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        burst_accepted[aw_serial] = 1'b1;
        burst_accept_cycle[aw_serial] = cycle;
        b_expected[burst_id[aw_serial]].push_back(aw_serial);
        if (trace) begin
          $display("[%0.1f ns] cluster: write %0d ID %h at %h len %0d size %0d burst %0d tag %h accepted, %s",
                   $realtime, aw_serial, burst_id[aw_serial], burst_addr[aw_serial], burst_len[aw_serial],
                   burst_size[aw_serial], burst_type[aw_serial], burst_ptag[aw_serial],
                   burst_drop[aw_serial] ? "dropped" : "passes");
        end
        aw_idle = 0;
      end else if (!s_axi_awvalid) begin
        aw_idle++;
      end
      if (!s_axi_awvalid || s_axi_awready) begin
        if (aw_pending.size() > 0 && aw_idle >= burst_delay[aw_pending[0]]) begin
          serial = aw_pending.pop_front();
          aw_serial = serial;
          s_axi_awid <= burst_id[serial];
          s_axi_awaddr <= burst_addr[serial];
          s_axi_awlen <= burst_len[serial];
          s_axi_awsize <= burst_size[serial];
          s_axi_awburst <= burst_type[serial];
          s_axi_awlock <= 1'b0;
          s_axi_awcache <= burst_cache[serial];
          s_axi_awprot <= 3'd0;
          s_axi_awqos <= 4'(serial);
          s_axi_awuser <= burst_ptag[serial];
          s_axi_awvalid <= 1'b1;
          cluster_aw_drop <= burst_drop[serial];
        end else begin
          s_axi_awvalid <= 1'b0;
          cluster_aw_drop <= 1'b0;
        end
      end
    end
  end

  // Write data channel
  always @(posedge clk_core) begin
    int serial;
    logic [39:0] address;
    logic [15:0] lanes;
    if (!rst_core_n) begin
      s_axi_wvalid <= 1'b0;
    end else begin
      if (s_axi_wvalid && s_axi_wready) begin
        if (s_axi_wlast) begin
          burst_wlast_cycle[w_serial] = cycle;
          void'(w_pending.pop_front());
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
      if (!s_axi_wvalid || s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
        if (w_pending.size() > 0 && !chance(w_gap_pct)) begin
          serial = w_pending[0];
          if (burst_data_delay[serial] < 0 ||
              (burst_accepted[serial] && cycle >= burst_accept_cycle[serial] + burst_data_delay[serial])) begin
            w_serial = serial;
            address = tcu_top_tb.beat_address(burst_addr[serial], burst_len[serial], burst_size[serial],
                                              burst_type[serial], w_beat);
            lanes = tcu_top_tb.lane_mask(address, burst_size[serial]);
            if (burst_random_strobe[serial]) begin
              lanes &= 16'(random_word());
            end
            s_axi_wdata <= write_word(serial, w_beat);
            s_axi_wstrb <= lanes;
            s_axi_wlast <= (w_beat == int'(burst_len[serial]));
            s_axi_wvalid <= 1'b1;
          end
        end
      end
    end
  end

  // Write response channel
  always @(posedge clk_core) begin
    int serial;
    int id;
    if (!rst_core_n) begin
      s_axi_bready <= 1'b0;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        id = int'(s_axi_bid);
        if (b_expected[id].size() == 0) begin
          $error("cluster: B for ID %h with no write of that ID outstanding", s_axi_bid);
        end else begin
          serial = b_expected[id].pop_front();
          if (burst_wlast_cycle[serial] == 0) begin
            $error("cluster: B for write %0d (ID %h) before its last W beat", serial, s_axi_bid);
          end
          if (s_axi_bresp != burst_resp[serial]) begin
            $error("cluster: write %0d (ID %h, address %h) got BRESP %0d, expected %0d",
                   serial, s_axi_bid, burst_addr[serial], s_axi_bresp, burst_resp[serial]);
          end
          if (s_axi_bresp != 2'd0) begin
            error_beats++;
          end
          burst_first_cycle[serial] = cycle;
          complete(serial);
        end
      end
      s_axi_bready <= ready_pattern(b_every, b_stall_pct);
    end
  end

  // Read address channel
  always @(posedge clk_core) begin
    int serial;
    if (!rst_core_n) begin
      s_axi_arvalid <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        burst_accepted[ar_serial] = 1'b1;
        burst_accept_cycle[ar_serial] = cycle;
        r_expected[burst_id[ar_serial]].push_back(ar_serial);
        if (trace) begin
          $display("[%0.1f ns] cluster: read %0d ID %h at %h len %0d size %0d burst %0d tag %h accepted, %s",
                   $realtime, ar_serial, burst_id[ar_serial], burst_addr[ar_serial], burst_len[ar_serial],
                   burst_size[ar_serial], burst_type[ar_serial], burst_ptag[ar_serial],
                   burst_zero[ar_serial] ? "refused" : "passes");
        end
        ar_idle = 0;
      end else if (!s_axi_arvalid) begin
        ar_idle++;
      end
      if (!s_axi_arvalid || s_axi_arready) begin
        if (ar_pending.size() > 0 && ar_idle >= burst_delay[ar_pending[0]]) begin
          serial = ar_pending.pop_front();
          ar_serial = serial;
          s_axi_arid <= burst_id[serial];
          s_axi_araddr <= burst_addr[serial];
          s_axi_arlen <= burst_len[serial];
          s_axi_arsize <= burst_size[serial];
          s_axi_arburst <= burst_type[serial];
          s_axi_arlock <= 1'b0;
          s_axi_arcache <= burst_cache[serial];
          s_axi_arprot <= 3'(serial);
          s_axi_arqos <= 4'(serial >> 3);
          s_axi_aruser <= burst_ptag[serial];
          s_axi_arvalid <= 1'b1;
        end else begin
          s_axi_arvalid <= 1'b0;
        end
      end
    end
  end

  // Read data channel
  always @(posedge clk_core) begin
    int serial;
    int id;
    int beat;
    logic [39:0] address;
    logic [15:0] strobe;
    logic [127:0] lanes;
    logic [127:0] expected;
    if (!rst_core_n) begin
      s_axi_rready <= 1'b0;
    end else begin
      if (s_axi_rvalid && s_axi_rready) begin
        id = int'(s_axi_rid);
        if (r_expected[id].size() == 0) begin
          $error("cluster: R for ID %h with no read of that ID outstanding", s_axi_rid);
        end else begin
          serial = r_expected[id][0];
          beat = r_beat[id];
          if (beat == 0) begin
            burst_first_cycle[serial] = cycle;
          end
          address = tcu_top_tb.beat_address(burst_addr[serial], burst_len[serial], burst_size[serial],
                                            burst_type[serial], beat);
          strobe = tcu_top_tb.lane_mask(address, burst_size[serial]);
          for (int lane = 0; lane < 16; lane++) begin
            lanes[8*lane +: 8] = {8{strobe[lane]}};
          end
          if (burst_zero[serial]) begin
            expected = 128'd0;
            lanes = {128{1'b1}};
          end else begin
            expected = tcu_top_tb.memory_word(address);
          end
          if (s_axi_rresp != burst_resp[serial]) begin
            $error("cluster: read %0d (ID %h, address %h) beat %0d got RRESP %0d, expected %0d",
                   serial, s_axi_rid, burst_addr[serial], beat, s_axi_rresp, burst_resp[serial]);
          end
          if ((s_axi_rdata & lanes) !== (expected & lanes)) begin
            $error("cluster: read %0d (ID %h) beat %0d at %h: data %h, expected %h",
                   serial, s_axi_rid, beat, address, s_axi_rdata & lanes, expected & lanes);
          end
          if (s_axi_rresp != 2'd0) begin
            error_beats++;
          end
          if (s_axi_rlast !== (beat == int'(burst_len[serial]))) begin
            $error("cluster: read %0d (ID %h) RLAST %b on beat %0d of %0d",
                   serial, s_axi_rid, s_axi_rlast, beat, int'(burst_len[serial]) + 1);
          end
          if (beat == int'(burst_len[serial])) begin
            void'(r_expected[id].pop_front());
            r_beat[id] = 0;
            complete(serial);
          end else begin
            r_beat[id] = beat + 1;
          end
        end
      end
      s_axi_rready <= ready_pattern(r_every, r_stall_pct);
    end
  end

endmodule
