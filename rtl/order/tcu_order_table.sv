// Transaction table

module tcu_order_table (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              al_rd_valid,
  input  logic [4:0]        al_rd_entry,
  input  logic [7:0]        al_rd_id,
  input  logic [39:0]       al_rd_addr,
  input  logic [7:0]        al_rd_len,
  input  logic [2:0]        al_rd_size,
  input  logic [1:0]        al_rd_burst,
  input  logic              al_rd_lock,
  input  logic [3:0]        al_rd_cache,
  input  logic [2:0]        al_rd_prot,
  input  logic [3:0]        al_rd_qos,
  input  logic [3:0]        al_rd_ptag,
  input  logic              al_rd_enforce,
  input  logic [3:0]        al_rd_lookups,

  input  logic              al_wr_valid,
  input  logic [4:0]        al_wr_entry,
  input  logic [7:0]        al_wr_id,
  input  logic [39:0]       al_wr_addr,
  input  logic [7:0]        al_wr_len,
  input  logic [2:0]        al_wr_size,
  input  logic [1:0]        al_wr_burst,
  input  logic              al_wr_lock,
  input  logic [3:0]        al_wr_cache,
  input  logic [2:0]        al_wr_prot,
  input  logic [3:0]        al_wr_qos,
  input  logic [3:0]        al_wr_ptag,
  input  logic              al_wr_enforce,
  input  logic [3:0]        al_wr_lookups,

  input  logic [3:0]        res_valid,
  input  logic [19:0]       res_entry,
  input  logic [3:0]        res_fail,
  input  logic [3:0]        res_fetch_error,
  input  logic [143:0]      res_addr,
  input  logic [15:0]       res_atag,

  input  logic              nb_valid,
  input  logic [4:0]        nb_id,
  input  logic [1:0]        nb_resp,

  input  logic [31:0]       read_free,
  input  logic [31:0]       write_free,
  input  logic [31:0]       drop_done,
  input  logic [31:0]       fault_taken,

  output logic              alloc_read_valid,
  output logic [4:0]        alloc_read_entry,
  output logic [7:0]        alloc_read_id,
  output logic [39:0]       alloc_read_addr,
  output logic [7:0]        alloc_read_len,
  output logic [2:0]        alloc_read_size,
  output logic [1:0]        alloc_read_burst,
  output logic [3:0]        alloc_read_cache,
  output logic              alloc_write_valid,
  output logic [4:0]        alloc_write_entry,
  output logic [7:0]        alloc_write_id,

  output logic [31:0]       entry_live,
  output logic [31:0]       entry_write,
  output logic [31:0]       entry_enforce,
  output logic [31:0]       entry_done,
  output logic [31:0]       entry_fail,
  output logic [31:0]       entry_fault_pending,
  output logic [31:0]       entry_resp_ready,
  output logic [31:0][1:0]  entry_resp,
  output logic [31:0][7:0]  entry_id,
  output logic [31:0][39:0] entry_addr,
  output logic [31:0][7:0]  entry_len,
  output logic [31:0][2:0]  entry_size,
  output logic [31:0][1:0]  entry_burst,
  output logic [31:0]       entry_lock,
  output logic [31:0][3:0]  entry_cache,
  output logic [31:0][2:0]  entry_prot,
  output logic [31:0][3:0]  entry_qos,
  output logic [31:0][3:0]  entry_ptag,
  output logic [31:0][7:0]  entry_fail_offset,
  output logic [31:0][3:0]  entry_fail_atag,
  output logic [31:0]       entry_fail_fetch_error,

  output logic [3:0]        event_push,
  output logic [3:0][4:0]   event_entry
);

  logic [39:0]       write_addr;
  logic [7:0]        write_len;
  logic [2:0]        write_size;
  logic [1:0]        write_burst;
  logic              write_lock;
  logic [3:0]        write_cache;
  logic [2:0]        write_prot;
  logic [3:0]        write_qos;
  logic [3:0]        write_ptag;
  logic              write_enforce;
  logic [3:0]        write_lookups;
  logic              read_lock;
  logic [2:0]        read_prot;
  logic [3:0]        read_qos;
  logic [3:0]        read_ptag;
  logic              read_enforce;
  logic [3:0]        read_lookups;

  logic [3:0]        result_valid;
  logic [3:0][4:0]   result_entry;
  logic [3:0]        result_fail;
  logic [3:0][12:0]  result_info;

  logic              response_valid;
  logic [4:0]        response_entry;
  logic [1:0]        response_code;

  logic [31:0]       alloc_read_hit;
  logic [31:0]       alloc_write_hit;
  logic [31:0]       alloc_hit;
  logic [31:0][3:0]  remaining;
  logic [31:0][3:0]  result_hit;
  logic [31:0]       capture;
  logic [31:0][12:0] capture_info;
  logic [31:0]       complete_fail_now;
  logic [31:0][3:0]  remaining_next;
  logic [31:0]       done_next;
  logic [31:0]       fail_next;
  logic [31:0]       response_hit;
  logic [3:0]        fail_event;

  // Register the allocation ports
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      alloc_read_valid  <= 1'b0;
      alloc_write_valid <= 1'b0;
    end else begin
      alloc_read_valid  <= al_rd_valid;
      alloc_write_valid <= al_wr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    alloc_read_entry  <= al_rd_entry;
    alloc_read_id     <= al_rd_id;
    alloc_read_addr   <= al_rd_addr;
    alloc_read_len    <= al_rd_len;
    alloc_read_size   <= al_rd_size;
    alloc_read_burst  <= al_rd_burst;
    alloc_read_cache  <= al_rd_cache;
    read_lock         <= al_rd_lock;
    read_prot         <= al_rd_prot;
    read_qos          <= al_rd_qos;
    read_ptag         <= al_rd_ptag;
    read_enforce      <= al_rd_enforce;
    read_lookups      <= al_rd_lookups;
    alloc_write_entry <= al_wr_entry;
    alloc_write_id    <= al_wr_id;
    write_addr        <= al_wr_addr;
    write_len         <= al_wr_len;
    write_size        <= al_wr_size;
    write_burst       <= al_wr_burst;
    write_lock        <= al_wr_lock;
    write_cache       <= al_wr_cache;
    write_prot        <= al_wr_prot;
    write_qos         <= al_wr_qos;
    write_ptag        <= al_wr_ptag;
    write_enforce     <= al_wr_enforce;
    write_lookups     <= al_wr_lookups;
  end

  // Register the result buses
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      result_valid <= 4'b0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      result_entry[s] <= res_entry[5*s +: 5];
      result_fail[s]  <= res_fail[s];
      result_info[s]  <= {res_addr[36*s + 7 -: 8], res_atag[4*s +: 4], res_fetch_error[s]};
    end
  end

  // Register the NoC write responses
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= nb_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    response_entry <= nb_id;
    response_code  <= nb_resp;
  end

  // Decode allocations, results and responses
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic [3:0] hits;

      alloc_read_hit[e]  = alloc_read_valid & (alloc_read_entry == 5'(e));
      alloc_write_hit[e] = alloc_write_valid & (alloc_write_entry == 5'(e));
      alloc_hit[e]       = alloc_read_hit[e] | alloc_write_hit[e];
      response_hit[e]    = response_valid & (response_entry == 5'(e));
      for (int s = 0; s < 4; s++) begin
        hits[s] = result_valid[s] & (result_entry[s] == 5'(e));
      end
      result_hit[e] = hits;
    end
  end

  // Store the address fields at allocation
  for (genvar e = 0; e < 32; e++) begin : g_row
    logic        row_clock;
    logic        row_write;
    logic        row_enforce;
    logic [7:0]  row_id;
    logic [39:0] row_addr;
    logic [7:0]  row_len;
    logic [2:0]  row_size;
    logic [1:0]  row_burst;
    logic        row_lock;
    logic [3:0]  row_cache;
    logic [2:0]  row_prot;
    logic [3:0]  row_qos;
    logic [3:0]  row_ptag;

    tcu_clock_gate u_row_gate (
      .clk       (clk_core),
      .enable    (alloc_hit[e]),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (alloc_write_hit[e]) begin
        row_write   <= 1'b1;
        row_enforce <= write_enforce;
        row_id      <= alloc_write_id;
        row_addr    <= write_addr;
        row_len     <= write_len;
        row_size    <= write_size;
        row_burst   <= write_burst;
        row_lock    <= write_lock;
        row_cache   <= write_cache;
        row_prot    <= write_prot;
        row_qos     <= write_qos;
        row_ptag    <= write_ptag;
      end else begin
        row_write   <= 1'b0;
        row_enforce <= read_enforce;
        row_id      <= alloc_read_id;
        row_addr    <= alloc_read_addr;
        row_len     <= alloc_read_len;
        row_size    <= alloc_read_size;
        row_burst   <= alloc_read_burst;
        row_lock    <= read_lock;
        row_cache   <= alloc_read_cache;
        row_prot    <= read_prot;
        row_qos     <= read_qos;
        row_ptag    <= read_ptag;
      end
    end

    assign entry_write[e]   = row_write;
    assign entry_enforce[e] = row_enforce;
    assign entry_id[e]      = row_id;
    assign entry_addr[e]    = row_addr;
    assign entry_len[e]     = row_len;
    assign entry_size[e]    = row_size;
    assign entry_burst[e]   = row_burst;
    assign entry_lock[e]    = row_lock;
    assign entry_cache[e]   = row_cache;
    assign entry_prot[e]    = row_prot;
    assign entry_qos[e]     = row_qos;
    assign entry_ptag[e]    = row_ptag;
  end

  // Count results and detect the end of each check
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic [3:0] base_remaining;
      logic       base_done;
      logic       base_fail;
      logic       base_live;
      logic [3:0] hits;
      logic [2:0] hit_count;
      logic [3:0] fail_hits;
      logic       finishing;

      hits           = result_hit[e];
      base_live      = entry_live[e] | alloc_hit[e];
      base_done      = entry_done[e] & ~alloc_hit[e];
      base_fail      = entry_fail[e] & ~alloc_hit[e];
      base_remaining = alloc_read_hit[e]  ? read_lookups  :
                       alloc_write_hit[e] ? write_lookups : remaining[e];
      hit_count      = 3'(hits[0]) + 3'(hits[1]) + 3'(hits[2]) + 3'(hits[3]);
      fail_hits      = hits & result_fail;
      finishing      = base_live & ~base_done & (base_remaining == 4'(hit_count));

      remaining_next[e]    = base_remaining - 4'(hit_count);
      done_next[e]         = base_done | finishing;
      fail_next[e]         = base_fail | (|fail_hits);
      capture[e]           = ~base_fail & (|fail_hits);
      complete_fail_now[e] = finishing & fail_next[e];

      // Keep the lowest failing slice of the cycle
      if (fail_hits[0]) begin
        capture_info[e] = result_info[0];
      end else if (fail_hits[1]) begin
        capture_info[e] = result_info[1];
      end else if (fail_hits[2]) begin
        capture_info[e] = result_info[2];
      end else begin
        capture_info[e] = result_info[3];
      end
    end
  end

  // Update the check state
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      entry_live          <= 32'b0;
      entry_done          <= 32'b0;
      entry_fail          <= 32'b0;
      entry_fault_pending <= 32'b0;
      entry_resp_ready    <= 32'b0;
      remaining           <= '0;
    end else begin
      entry_live          <= (entry_live | alloc_hit) & ~read_free & ~write_free;
      entry_done          <= done_next;
      entry_fail          <= fail_next;
      entry_fault_pending <= (entry_fault_pending & ~alloc_hit & ~fault_taken) | complete_fail_now;
      entry_resp_ready    <= (entry_resp_ready & ~alloc_hit) | response_hit | drop_done;
      remaining           <= remaining_next;
    end
  end

  // Keep the first failure of each burst
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 32; e++) begin
      if (capture[e]) begin
        {entry_fail_offset[e], entry_fail_atag[e], entry_fail_fetch_error[e]} <= capture_info[e];
      end
    end
  end

  // Store the write response
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 32; e++) begin
      if (drop_done[e]) begin
        entry_resp[e] <= 2'b10;
      end else if (response_hit[e]) begin
        entry_resp[e] <= response_code;
      end
    end
  end

  // Pass failing completions to the fault queue
  // A burst that fails in a cycle is pushed once, by the lowest slice that
  // named it. The push is decided here so that the queue takes it from a flop.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic repeated;

      repeated = 1'b0;
      for (int t = 0; t < s; t++) begin
        repeated = repeated | (result_valid[t] & (result_entry[t] == result_entry[s]));
      end
      fail_event[s] = result_valid[s] & complete_fail_now[result_entry[s]] & ~repeated;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      event_push <= 4'b0;
    end else begin
      event_push <= fail_event;
    end
  end

  always_ff @(posedge clk_core) begin
    event_entry <= result_entry;
  end

endmodule
