// NoC memory model with burst checks

module tcu_noc_model (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [7:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awlock,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic [3:0]   m_axi_awqos,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,

  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,

  output logic [7:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,

  input  logic [7:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arlock,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  input  logic [3:0]   m_axi_arqos,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,

  output logic [7:0]   m_axi_rid,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,

  // Cluster port, observed
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  input  logic         cluster_aw_drop
);

  // Timing knobs, in clk_core cycles
  int read_latency_min = 1;
  int read_latency_max = 20;
  int write_latency_min = 1;
  int write_latency_max = 20;
  int ready_stall_pct = 0;
  int r_gap_pct = 0;

  // Hold the address readies low
  bit ar_hold = 1'b0;
  bit aw_hold = 1'b0;

  // Reads accepted from the cluster
  logic [39:0] read_addr [int];
  logic [7:0]  read_len [int];
  logic [2:0]  read_size [int];
  logic [1:0]  read_type [int];
  logic        read_lock [int];
  logic [3:0]  read_cache [int];
  logic [2:0]  read_prot [int];
  logic [3:0]  read_qos [int];
  logic [39:0] read_next [int];
  int          read_left [int];
  int          read_count = 0;
  int          reads_open[$];
  int          entry_read [32];

  // Sub-bursts issued to the NoC
  logic [39:0] sub_addr [int];
  logic [7:0]  sub_len [int];
  logic [2:0]  sub_size [int];
  logic [1:0]  sub_type [int];
  longint      sub_ready [int];
  int          sub_beat [int];
  int          sub_count = 0;
  int          sub_queue [32][$];
  int          r_entry = 0;

  // Writes accepted from the cluster, in address order
  logic [39:0]  write_addr [int];
  logic [7:0]   write_len [int];
  logic [2:0]   write_size [int];
  logic [1:0]   write_type [int];
  logic         write_lock [int];
  logic [3:0]   write_cache [int];
  logic [2:0]   write_prot [int];
  logic [3:0]   write_qos [int];
  bit           write_drop [int];
  int           write_beats [int];
  logic [127:0] beat_data [int];
  logic [15:0]  beat_strobe [int];
  int           write_count = 0;
  int           s_w_index = 0;
  int           s_w_beat = 0;

  // Writes seen at the NoC
  int          m_aw_next = 0;
  int          m_w_next = 0;
  int          m_w_beat = 0;
  logic [7:0]  noc_write_id [int];
  bit          noc_aw_done [int];
  bit          noc_w_done [int];
  bit          write_id_live [32];
  int          b_queue[$];
  longint      b_ready [int];
  int          b_current = 0;

  // Statistics
  longint      cycle = 0;
  int unsigned sub_bursts = 0;
  int unsigned reads_split = 0;
  int unsigned writes_forwarded = 0;
  int unsigned writes_dropped = 0;
  int unsigned rng = 32'h2545_F491;

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(input int pct);
    return (random_word() % 100) < pct;
  endfunction

  function automatic int random_between(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic set_seed(input int unsigned seed);
    rng = seed * 32'h85EB_CA6B + 32'hC2B2_AE35;
    if (rng == 0) begin
      rng = 1;
    end
  endtask

  task automatic set_timing(input int latency_min, input int latency_max, input int stall_pct,
                            input int gap_pct);
    read_latency_min = latency_min;
    read_latency_max = latency_max;
    write_latency_min = latency_min;
    write_latency_max = latency_max;
    ready_stall_pct = stall_pct;
    r_gap_pct = gap_pct;
  endtask

  function automatic bit idle();
    int waiting;
    waiting = 0;
    for (int entry = 0; entry < 32; entry++) begin
      waiting += sub_queue[entry].size();
    end
    return waiting == 0 && b_queue.size() == 0 && !m_axi_rvalid && !m_axi_bvalid;
  endfunction

  task automatic clear_state();
    read_addr.delete();
    read_len.delete();
    read_size.delete();
    read_type.delete();
    read_lock.delete();
    read_cache.delete();
    read_prot.delete();
    read_qos.delete();
    read_next.delete();
    read_left.delete();
    reads_open.delete();
    sub_addr.delete();
    sub_len.delete();
    sub_size.delete();
    sub_type.delete();
    sub_ready.delete();
    sub_beat.delete();
    for (int entry = 0; entry < 32; entry++) begin
      entry_read[entry] = -1;
      sub_queue[entry].delete();
      write_id_live[entry] = 1'b0;
    end
    write_addr.delete();
    write_len.delete();
    write_size.delete();
    write_type.delete();
    write_lock.delete();
    write_cache.delete();
    write_prot.delete();
    write_qos.delete();
    write_drop.delete();
    write_beats.delete();
    beat_data.delete();
    beat_strobe.delete();
    noc_write_id.delete();
    noc_aw_done.delete();
    noc_w_done.delete();
    b_queue.delete();
    b_ready.delete();
    read_count = 0;
    write_count = 0;
    s_w_index = 0;
    s_w_beat = 0;
    m_aw_next = 0;
    m_w_next = 0;
    m_w_beat = 0;
  endtask

  initial begin
    for (int entry = 0; entry < 32; entry++) begin
      entry_read[entry] = -1;
      write_id_live[entry] = 1'b0;
    end
  end

  // Note a read that the cluster has issued
  task automatic observe_read();
    read_addr[read_count] = s_axi_araddr;
    read_len[read_count] = s_axi_arlen;
    read_size[read_count] = s_axi_arsize;
    read_type[read_count] = s_axi_arburst;
    read_lock[read_count] = s_axi_arlock;
    read_cache[read_count] = s_axi_arcache;
    read_prot[read_count] = s_axi_arprot;
    read_qos[read_count] = s_axi_arqos;
    read_next[read_count] = s_axi_araddr;
    read_left[read_count] = int'(s_axi_arlen) + 1;
    reads_open.push_back(read_count);
    read_count++;
  endtask

  // Check a read sub-burst against the read it belongs to
  task automatic accept_sub_burst();
    int entry;
    int read;
    int beats;
    bit whole;
    longint unsigned bytes;
    longint unsigned first;
    longint unsigned last;

    entry = int'(m_axi_arid[4:0]);
    beats = int'(m_axi_arlen) + 1;
    if (m_axi_arid[7:5] != 3'd0) begin
      $error("noc: ARID %h has bits 7:5 set", m_axi_arid);
    end

    // Find the read
    read = entry_read[entry];
    if (read < 0) begin
      foreach (reads_open[index]) begin
        int candidate;
        candidate = reads_open[index];
        if (read < 0 && read_next[candidate] == read_addr[candidate] && read_addr[candidate] == m_axi_araddr &&
            read_size[candidate] == m_axi_arsize && read_type[candidate] == m_axi_arburst &&
            read_left[candidate] >= beats) begin
          read = candidate;
        end
      end
      if (read < 0) begin
        $error("noc: read at %h (ARID %h, %0d beats) matches no read of the cluster",
               m_axi_araddr, m_axi_arid, beats);
        return;
      end
      entry_read[entry] = read;
    end else if (m_axi_araddr != read_next[read]) begin
      $error("noc: sub-burst at %h out of address order, expected %h (read at %h)",
             m_axi_araddr, read_next[read], read_addr[read]);
    end

    // Compare the fields
    if (m_axi_arsize != read_size[read] || m_axi_arburst != read_type[read] ||
        m_axi_arlock != read_lock[read] || m_axi_arcache != read_cache[read] ||
        m_axi_arprot != read_prot[read] || m_axi_arqos != read_qos[read]) begin
      $error("noc: read at %h has changed fields (size %0d burst %0d cache %h prot %0d qos %0d)",
             m_axi_araddr, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_arqos);
    end
    if (beats > read_left[read]) begin
      $error("noc: sub-burst at %h has %0d beats, only %0d left of the read at %h",
             m_axi_araddr, beats, read_left[read], read_addr[read]);
    end

    // Check the cut
    whole = read_type[read] != 2'b01 || (!read_cache[read][1] && read_len[read] < 8'd16);
    bytes = 64'd1 << m_axi_arsize;
    first = longint'(m_axi_araddr);
    last = (first & ~(bytes - 1)) + longint'(beats) * bytes - 1;
    if (whole) begin
      if (m_axi_araddr != read_addr[read] || m_axi_arlen != read_len[read]) begin
        $error("noc: read at %h (%0d beats, cache %h, burst %0d) was split, sub-burst at %h has %0d beats",
               read_addr[read], int'(read_len[read]) + 1, read_cache[read], read_type[read],
               m_axi_araddr, beats);
      end
    end else begin
      if (beats > 32) begin
        $error("noc: sub-burst at %h has %0d beats", m_axi_araddr, beats);
      end
      if ((first >> 9) != (last >> 9)) begin
        $error("noc: sub-burst at %h with %0d beats of %0d bytes crosses a 512-byte boundary",
               m_axi_araddr, beats, bytes);
      end
    end
    if (beats != int'(read_len[read]) + 1) begin
      reads_split++;
    end

    // Advance the read
    read_left[read] = read_left[read] - beats;
    read_next[read] = 40'((first & ~(bytes - 1)) + longint'(beats) * bytes);
    if (read_left[read] <= 0) begin
      entry_read[entry] = -1;
      foreach (reads_open[index]) begin
        if (reads_open[index] == read) begin
          reads_open.delete(index);
          break;
        end
      end
    end

    // Schedule the data
    sub_addr[sub_count] = m_axi_araddr;
    sub_len[sub_count] = m_axi_arlen;
    sub_size[sub_count] = m_axi_arsize;
    sub_type[sub_count] = m_axi_arburst;
    sub_ready[sub_count] = cycle + random_between(read_latency_min, read_latency_max);
    sub_beat[sub_count] = 0;
    sub_queue[entry].push_back(sub_count);
    sub_count++;
    sub_bursts++;
  endtask

  // Check a write address against the next write that must pass
  task automatic accept_write_address();
    int entry;
    while (m_aw_next < write_count && write_drop[m_aw_next]) begin
      m_aw_next++;
    end
    if (m_aw_next >= write_count) begin
      $error("noc: write at %h (AWID %h) matches no write of the cluster that may pass",
             m_axi_awaddr, m_axi_awid);
      return;
    end
    if (m_axi_awaddr != write_addr[m_aw_next] || m_axi_awlen != write_len[m_aw_next] ||
        m_axi_awsize != write_size[m_aw_next] || m_axi_awburst != write_type[m_aw_next] ||
        m_axi_awlock != write_lock[m_aw_next] || m_axi_awcache != write_cache[m_aw_next] ||
        m_axi_awprot != write_prot[m_aw_next] || m_axi_awqos != write_qos[m_aw_next]) begin
      $error("noc: write at %h len %0d is not the next write that may pass (%h len %0d)",
             m_axi_awaddr, m_axi_awlen, write_addr[m_aw_next], write_len[m_aw_next]);
    end
    if (m_axi_awid[7:5] != 3'd0) begin
      $error("noc: AWID %h has bits 7:5 set", m_axi_awid);
    end
    entry = int'(m_axi_awid[4:0]);
    if (write_id_live[entry]) begin
      $error("noc: AWID %h reused while its write is outstanding", m_axi_awid);
    end
    write_id_live[entry] = 1'b1;
    noc_write_id[m_aw_next] = m_axi_awid;
    noc_aw_done[m_aw_next] = 1'b1;
    if (noc_w_done.exists(m_aw_next)) begin
      schedule_response(m_aw_next);
    end
    m_aw_next++;
    writes_forwarded++;
  endtask

  // Check a write beat against the cluster's
  task automatic accept_write_beat();
    int key;
    logic [127:0] lanes;
    if (m_w_beat == 0) begin
      while (m_w_next < write_count && write_drop[m_w_next]) begin
        m_w_next++;
        writes_dropped++;
      end
    end
    if (m_w_next >= write_count) begin
      $error("noc: W beat with no write of the cluster that may pass");
      return;
    end
    if (m_w_beat >= write_beats[m_w_next]) begin
      $error("noc: W beat %0d of the write at %h before the cluster sent it", m_w_beat, write_addr[m_w_next]);
      return;
    end
    key = m_w_next * 256 + m_w_beat;
    for (int lane = 0; lane < 16; lane++) begin
      lanes[8*lane +: 8] = {8{beat_strobe[key][lane]}};
    end
    if (m_axi_wstrb != beat_strobe[key] || (m_axi_wdata & lanes) != (beat_data[key] & lanes)) begin
      $error("noc: W beat %0d of the write at %h differs: strobe %h data %h, sent strobe %h data %h",
             m_w_beat, write_addr[m_w_next], m_axi_wstrb, m_axi_wdata, beat_strobe[key], beat_data[key]);
    end
    if (m_axi_wlast !== (m_w_beat == int'(write_len[m_w_next]))) begin
      $error("noc: WLAST %b on beat %0d of a %0d-beat write", m_axi_wlast, m_w_beat, int'(write_len[m_w_next]) + 1);
    end
    beat_data.delete(key);
    beat_strobe.delete(key);
    if (m_axi_wlast) begin
      noc_w_done[m_w_next] = 1'b1;
      if (noc_aw_done.exists(m_w_next)) begin
        schedule_response(m_w_next);
      end
      m_w_next++;
      m_w_beat = 0;
    end else begin
      m_w_beat++;
    end
  endtask

  task automatic schedule_response(input int write);
    b_queue.push_back(write);
    b_ready[write] = cycle + random_between(write_latency_min, write_latency_max);
  endtask

  always @(negedge clk_core) begin
    cycle++;
  end

  always @(posedge clk_core) begin
    int candidates[$];
    int pick;
    int sub;
    logic [39:0] address;

    if (!rst_core_n) begin
      clear_state();
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin

      // Observe the cluster port
      if (s_axi_awvalid && s_axi_awready) begin
        write_addr[write_count] = s_axi_awaddr;
        write_len[write_count] = s_axi_awlen;
        write_size[write_count] = s_axi_awsize;
        write_type[write_count] = s_axi_awburst;
        write_lock[write_count] = s_axi_awlock;
        write_cache[write_count] = s_axi_awcache;
        write_prot[write_count] = s_axi_awprot;
        write_qos[write_count] = s_axi_awqos;
        write_drop[write_count] = cluster_aw_drop;
        if (!write_beats.exists(write_count)) begin
          write_beats[write_count] = 0;
        end
        write_count++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        beat_data[s_w_index * 256 + s_w_beat] = s_axi_wdata;
        beat_strobe[s_w_index * 256 + s_w_beat] = s_axi_wstrb;
        write_beats[s_w_index] = s_w_beat + 1;
        if (s_axi_wlast) begin
          s_w_index++;
          s_w_beat = 0;
        end else begin
          s_w_beat++;
        end
      end
      if (s_axi_arvalid && s_axi_arready) begin
        observe_read();
      end

      // Take addresses and write data
      if (m_axi_arvalid && m_axi_arready) begin
        accept_sub_burst();
      end
      if (m_axi_awvalid && m_axi_awready) begin
        accept_write_address();
      end
      if (m_axi_wvalid && m_axi_wready) begin
        accept_write_beat();
      end

      // Return read data, beats of different IDs interleaved
      if (m_axi_rvalid && !m_axi_rready) begin
        $error("noc: RREADY low while the unit is out of reset");
      end
      if (m_axi_rvalid && m_axi_rready) begin
        sub = sub_queue[r_entry][0];
        sub_beat[sub] = sub_beat[sub] + 1;
        if (sub_beat[sub] > int'(sub_len[sub])) begin
          void'(sub_queue[r_entry].pop_front());
        end
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        candidates.delete();
        for (int entry = 0; entry < 32; entry++) begin
          if (sub_queue[entry].size() > 0 && sub_ready[sub_queue[entry][0]] <= cycle) begin
            candidates.push_back(entry);
          end
        end
        if (candidates.size() > 0 && !chance(r_gap_pct)) begin
          pick = candidates[random_word() % candidates.size()];
          sub = sub_queue[pick][0];
          r_entry = pick;
          address = tcu_top_tb.beat_address(sub_addr[sub], sub_len[sub], sub_size[sub], sub_type[sub],
                                            sub_beat[sub]);
          m_axi_rid <= 8'(pick);
          m_axi_rdata <= tcu_top_tb.memory_word(address);
          m_axi_rresp <= tcu_top_tb.noc_response(sub_addr[sub]);
          m_axi_rlast <= sub_beat[sub] == int'(sub_len[sub]);
          m_axi_rvalid <= 1'b1;
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end

      // Return write responses
      if (m_axi_bvalid && !m_axi_bready) begin
        $error("noc: BREADY low while the unit is out of reset");
      end
      if (m_axi_bvalid && m_axi_bready) begin
        write_id_live[int'(noc_write_id[b_current][4:0])] = 1'b0;
      end
      if (!m_axi_bvalid || m_axi_bready) begin
        pick = -1;
        foreach (b_queue[index]) begin
          if (pick < 0 && b_ready[b_queue[index]] <= cycle) begin
            pick = index;
          end
        end
        if (pick >= 0) begin
          b_current = b_queue[pick];
          b_queue.delete(pick);
          m_axi_bid <= noc_write_id[b_current];
          m_axi_bresp <= tcu_top_tb.noc_response(write_addr[b_current]);
          m_axi_bvalid <= 1'b1;
        end else begin
          m_axi_bvalid <= 1'b0;
        end
      end

      // Stall the address and write data channels
      m_axi_arready <= !chance(ready_stall_pct) && !ar_hold;
      m_axi_awready <= !chance(ready_stall_pct) && !aw_hold;
      m_axi_wready <= !chance(ready_stall_pct);
    end
  end

endmodule
