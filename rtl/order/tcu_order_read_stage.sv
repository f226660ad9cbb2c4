// Read staging and read data return

module tcu_order_read_stage (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              alloc_read_valid,
  input  logic [4:0]        alloc_read_entry,
  input  logic [7:0]        alloc_read_len,

  input  logic [31:0]       read_ready,
  input  logic [31:0][31:0] older,
  input  logic [31:0]       entry_live,
  input  logic [31:0]       entry_fail,
  input  logic [31:0]       entry_enforce,
  input  logic [31:0][7:0]  entry_id,

  output logic [31:0]       read_free,
  output logic              slot_freed,

  input  logic              nr_valid,
  input  logic [4:0]        nr_id,
  input  logic [127:0]      nr_data,
  input  logic [1:0]        nr_resp,
  input  logic              nr_last,

  output logic              rd_valid,
  output logic [4:0]        rd_entry,
  output logic [7:0]        rd_id,
  output logic [127:0]      rd_data,
  output logic [1:0]        rd_resp,
  output logic              rd_last,
  input  logic              rd_credit
);

  logic              beat_valid;
  logic [4:0]        beat_entry;
  logic [127:0]      beat_data;
  logic [1:0]        beat_resp;

  logic [127:0][6:0] slot_next;
  logic [127:0][1:0] slot_resp;
  logic [127:0]      slot_free;
  logic              freed_valid;
  logic [6:0]        freed_slot;
  logic [7:0]        group_any;
  logic [7:0]        group_first;
  logic [127:0]      free_lowest;
  logic [2:0]        free_group;
  logic [15:0]       free_member;
  logic              free_any;
  logic              next_valid;
  logic [2:0]        next_group;
  logic [15:0]       next_member;
  logic [3:0]        next_index;
  logic              next_take;
  logic [6:0]        spare_slot;
  logic              spare_valid;
  logic              spare_take;

  logic [31:0][6:0]  head;
  logic [31:0][6:0]  tail;
  logic [31:0]       listed;
  logic [31:0]       single;
  logic [31:0][7:0]  beats_left;
  logic [31:0]       last_beat;

  logic              credit_return;
  logic [3:0]        credits;
  logic [31:0]       available;
  logic [31:0]       request;
  logic [31:0]       grant;
  logic [31:0]       pop_select;
  logic [31:0]       head_select_n;
  logic              pop_valid;

  logic [6:0]        pop_slot;
  logic [6:0]        stale_slot;
  logic              same_entry;
  logic [6:0]        pop_tail;
  logic [6:0]        pop_next;
  logic [1:0]        pop_resp;
  logic [4:0]        pop_entry;
  logic [7:0]        pop_id;
  logic              pop_error;
  logic              pop_last;

  logic [31:0]       pop_fresh;
  logic [6:0]        pop_head;
  logic [6:0]        fresh_tail;
  logic              fresh_pushed;
  logic              fresh_single;

  logic [31:0]       push_hit;
  logic [31:0]       alloc_hit;
  logic [6:0]        push_tail;
  logic              push_listed;
  logic              push_single;
  logic              push_same;
  logic              push_append;

  logic              out_valid;
  logic [4:0]        out_entry;
  logic [7:0]        out_id;
  logic [1:0]        out_resp;
  logic              out_last;
  logic              out_error;
  logic [127:0]      stage_data;
  logic              data_clock;

  logic              send_valid;
  logic [4:0]        send_entry;
  logic [7:0]        send_id;
  logic [127:0]      send_data;
  logic [1:0]        send_resp;
  logic              send_last;
  logic              port_clock;

  // Register the NoC read beats
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= nr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_entry <= nr_id;
    beat_data  <= nr_data;
    beat_resp  <= nr_resp;
  end

  // Pick the oldest read with a staged beat
  // The head of the list popped last cycle is held in pop_head until it is
  // written back, so its length is judged from pop_head and that list's tail.
  assign fresh_single = (pop_head == fresh_tail) & ~fresh_pushed;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      single[e]    = pop_fresh[e] ? fresh_single : (head[e] == tail[e]);
      available[e] = listed[e] & ~(pop_select[e] & single[e]);
      last_beat[e] = beats_left[e] == 8'd0;
    end
  end

  assign request = read_ready & entry_live & available & {32{credits != 4'd0}};

  tcu_order_pick u_read_pick (
    .request (request),
    .older   (older),
    .grant   (grant)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pop_select    <= 32'b0;
      credit_return <= 1'b0;
      credits       <= 4'd8;
    end else begin
      pop_select    <= grant;
      credit_return <= rd_credit;
      credits       <= credits - 4'(|request) + 4'(credit_return);
    end
  end

  // Copy the pick for the head select alone
  // The copy is held inverted so that synthesis cannot merge it with
  // pop_select, whose other loads would slow the staging read address.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      head_select_n <= {32{1'b1}};
    end else begin
      head_select_n <= ~grant;
    end
  end

  assign pop_valid = |pop_select;

  // Read the head of the picked list
  always_comb begin
    stale_slot = 7'b0;
    pop_tail   = 7'b0;
    pop_entry  = 5'b0;
    pop_id     = 8'b0;
    pop_error  = 1'b0;
    for (int e = 0; e < 32; e++) begin
      stale_slot = stale_slot | ({7{~head_select_n[e]}} & head[e]);
      pop_tail   = pop_tail | ({7{pop_select[e]}} & tail[e]);
      pop_entry  = pop_entry | ({5{pop_select[e]}} & 5'(e));
      pop_id     = pop_id | ({8{pop_select[e]}} & entry_id[e]);
      pop_error  = pop_error | (pop_select[e] & entry_fail[e] & entry_enforce[e]);
    end
    same_entry = |(~head_select_n & pop_fresh);
    pop_slot   = same_entry ? pop_head : stale_slot;
    pop_last   = |(pop_select & last_beat);
  end

  // Read the link and response of the popped slot
  always_comb begin
    pop_next = '0;
    pop_resp = '0;
    for (int i = 0; i < 128; i++) begin
      pop_next = pop_next | ({7{pop_slot == 7'(i)}} & slot_next[i]);
      pop_resp = pop_resp | ({2{pop_slot == 7'(i)}} & slot_resp[i]);
    end
  end

  assign read_free  = pop_select & last_beat;
  assign slot_freed = pop_valid;

  // Find the list tail of an arriving beat
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      push_hit[e]  = beat_valid & (beat_entry == 5'(e));
      alloc_hit[e] = alloc_read_valid & (alloc_read_entry == 5'(e));
    end
    push_tail   = tail[beat_entry];
    push_listed = listed[beat_entry];
    push_single = single[beat_entry];
    push_same   = pop_select[beat_entry];
    push_append = beat_valid & push_listed & ~(push_same & push_single);
  end

  // Update the per-entry lists
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      listed <= 32'b0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (alloc_hit[e]) begin
          listed[e] <= 1'b0;
        end else if (push_hit[e]) begin
          listed[e] <= 1'b1;
        end else if (pop_select[e] && single[e]) begin
          listed[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 32; e++) begin
      if (alloc_hit[e]) begin
        beats_left[e] <= alloc_read_len;
      end else if (pop_select[e]) begin
        beats_left[e] <= beats_left[e] - 8'd1;
      end
      if (push_hit[e]) begin
        tail[e] <= spare_slot;
      end
      if (push_hit[e] && !(listed[e] && !(pop_select[e] && single[e]))) begin
        head[e] <= spare_slot;
      end else if (pop_fresh[e]) begin
        head[e] <= pop_head;
      end
    end
  end

  // Hold the new head of a popped list for a cycle
  // The link read ends in these seven flops instead of the 32 head registers,
  // and the head register is written back a cycle later.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pop_fresh <= 32'b0;
    end else begin
      pop_fresh <= pop_select & ~single;
    end
  end

  always_ff @(posedge clk_core) begin
    pop_head     <= pop_next;
    fresh_tail   <= pop_tail;
    fresh_pushed <= beat_valid & push_same;
  end

  // Link the arriving beat and keep its response
  always_ff @(posedge clk_core) begin
    if (push_append) begin
      slot_next[push_tail] <= spare_slot;
    end
    if (beat_valid) begin
      slot_resp[spare_slot] <= beat_resp;
    end
  end

  // Return popped slots a cycle later
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    freed_slot <= pop_slot;
  end

  // Find the lowest free slot in two levels
  // The slot is found as a one-hot vector, so the free list is cleared
  // without a decoder. Its number is encoded a cycle later.
  always_comb begin
    logic [7:0] lower;

    lower = 8'b0;
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |slot_free[16*g +: 16];
      group_first[g] = group_any[g] & ~|lower;
      lower[g]       = group_any[g];
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [15:0] group;
      logic [15:0] below;

      group = slot_free[16*g +: 16];
      below = 16'b0;
      for (int i = 1; i < 16; i++) begin
        below[i] = below[i-1] | group[i-1];
      end
      free_lowest[16*g +: 16] = group & ~below & {16{group_first[g]}};
    end
  end

  always_comb begin
    free_group  = 3'd0;
    free_member = 16'b0;
    for (int g = 0; g < 8; g++) begin
      free_group  = free_group | ({3{group_first[g]}} & 3'(g));
      free_member = free_member | free_lowest[16*g +: 16];
    end
    free_any = |group_any;
  end

  always_comb begin
    next_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      next_index = next_index | ({4{next_member[i]}} & 4'(i));
    end
  end

  // Keep two free slots queued ahead of the beats
  // A popped slot counts for reservation in the next cycle and reaches the
  // spare three cycles after that. The first beat of a sub-burst issued on
  // that count is registered three cycles after the issue at the earliest, so
  // the spare is valid for every beat.
  assign spare_take = ~spare_valid | beat_valid;
  assign next_take  = ~next_valid | spare_take;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      slot_free   <= {128{1'b1}};
      next_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      slot_free <= (slot_free & ~(free_lowest & {128{next_take}})) | ({127'b0, freed_valid} << freed_slot);
      if (next_take) begin
        next_valid <= free_any;
      end
      if (spare_take) begin
        spare_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (next_take) begin
      next_group  <= free_group;
      next_member <= free_member;
    end
    if (spare_take) begin
      spare_slot <= {next_group, next_index};
    end
  end

  // Stage read data
  tcu_ram_stage u_stage (
    .clk           (clk_core),
    .read_enable   (pop_valid),
    .read_address  (pop_slot),
    .read_data     (stage_data),
    .write_enable  (beat_valid),
    .write_address (spare_slot),
    .write_data    (beat_data)
  );

  // Carry the beat while the memory reads
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    out_entry <= pop_entry;
    out_id    <= pop_id;
    out_resp  <= pop_error ? 2'b10 : pop_resp;
    out_last  <= pop_last;
    out_error <= pop_error;
  end

  // Capture the beat beside read staging
  tcu_clock_gate u_data_gate (
    .clk       (clk_core),
    .enable    (out_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    send_data <= out_error ? 128'b0 : stage_data;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= out_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    send_entry <= out_entry;
    send_id    <= out_id;
    send_resp  <= out_resp;
    send_last  <= out_last;
  end

  // Drive the read data port from copies of the send registers
  // Read staging lies at the east end and the rd_ pins on the west edge, so
  // the beat crosses the partition between two flops of its own. The port
  // flops load nothing but these registers and can sit at the pins.
  tcu_clock_gate u_port_gate (
    .clk       (clk_core),
    .enable    (send_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    rd_data <= send_data;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= send_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rd_entry <= send_entry;
    rd_id    <= send_id;
    rd_resp  <= send_resp;
    rd_last  <= send_last;
  end

endmodule
