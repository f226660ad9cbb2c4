// Read sub-burst issue

module tcu_order_read_issue (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              alloc_read_valid,
  input  logic [4:0]        alloc_read_entry,
  input  logic [39:0]       alloc_read_addr,
  input  logic [7:0]        alloc_read_len,
  input  logic [2:0]        alloc_read_size,
  input  logic [1:0]        alloc_read_burst,
  input  logic [3:0]        alloc_read_cache,

  input  logic [31:0][39:0] entry_addr,
  input  logic [31:0][7:0]  entry_len,
  input  logic [31:0][2:0]  entry_size,
  input  logic [31:0][1:0]  entry_burst,
  input  logic [31:0]       entry_lock,
  input  logic [31:0][3:0]  entry_cache,
  input  logic [31:0][2:0]  entry_prot,
  input  logic [31:0][3:0]  entry_qos,

  input  logic              slot_freed,

  output logic              nar_valid,
  output logic [4:0]        nar_id,
  output logic [39:0]       nar_addr,
  output logic [7:0]        nar_len,
  output logic [2:0]        nar_size,
  output logic [1:0]        nar_burst,
  output logic              nar_lock,
  output logic [3:0]        nar_cache,
  output logic [2:0]        nar_prot,
  output logic [3:0]        nar_qos,
  input  logic              nar_credit
);

  localparam logic [1:0] BURST_INCR = 2'b01;

  logic [31:0][4:0]  queue_entry;
  logic [31:0][5:0]  queue_first;
  logic [5:0]        queue_write;
  logic [5:0]        queue_read;
  logic              queue_ready;
  logic              queue_last;
  logic [31:0]       load_select;
  logic [64:0]       load_fields;

  logic [8:0]        alloc_beats;
  logic              alloc_whole;
  logic [5:0]        alloc_limit;
  logic [5:0]        alloc_first;

  logic              credit_return;
  logic [2:0]        credits;
  logic [7:0]        reserve_free;

  logic              current_valid;
  logic [4:0]        current_entry;
  logic [39:12]      current_page;
  logic [11:0]       current_offset;
  logic [8:0]        current_left;
  logic [2:0]        current_size;
  logic [1:0]        current_burst;
  logic              current_lock;
  logic [3:0]        current_cache;
  logic [2:0]        current_prot;
  logic [3:0]        current_qos;
  logic [5:0]        current_beats;
  logic              current_beats_valid;

  logic [4:0]        load_entry;
  logic [4:0]        load_next;
  logic [5:0]        load_first;
  logic              load;
  logic              issue;
  logic [8:0]        left_after;
  logic              finish;
  logic [11:0]       aligned_offset;
  logic [11:0]       next_offset;
  logic [5:0]        limit;
  logic [5:0]        next_beats;
  logic              current_clock;
  logic              request_clock;

  // Count beats from an address to the next 512-byte boundary, at most 32
  function automatic logic [5:0] boundary_beats(input logic [8:0] address, input logic [2:0] size);
    logic [8:0] index;
    logic [3:0] absent;
    logic       last_window;
    index       = address >> size;
    absent      = 4'b1111 << (3'd4 - size);
    last_window = &(index[8:5] | absent);
    if (last_window) begin
      return 6'd32 - {1'b0, index[4:0]};
    end
    return 6'd32;
  endfunction

  // Size the first sub-burst at allocation
  always_comb begin
    alloc_beats = {1'b0, alloc_read_len} + 9'd1;
    alloc_whole = (alloc_read_burst != BURST_INCR) | (~alloc_read_cache[1] & (alloc_read_len < 8'd16));
    alloc_limit = boundary_beats(alloc_read_addr[8:0], alloc_read_size);
    if (alloc_whole || alloc_beats < 9'(alloc_limit)) begin
      alloc_first = alloc_beats[5:0];
    end else begin
      alloc_first = alloc_limit;
    end
  end

  // Queue reads in allocation order
  always_ff @(posedge clk_core) begin
    if (alloc_read_valid) begin
      queue_entry[queue_write[4:0]] <= alloc_read_entry;
      queue_first[queue_write[4:0]] <= alloc_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      queue_write <= 6'b0;
      queue_read  <= 6'b0;
    end else begin
      queue_write <= queue_write + 6'(alloc_read_valid);
      queue_read  <= queue_read + 6'(load);
    end
  end

  assign queue_ready = queue_write != queue_read;
  assign queue_last  = queue_write == 6'(queue_read + 6'd1);

  // Keep the oldest queued read in a register
  // Its entry is also held one-hot, which selects the table fields without a
  // decoder. Both queue states are compared ahead, so that load only selects
  // between them.
  assign load_next = queue_entry[5'(queue_read[4:0] + 5'd1)];

  always_ff @(posedge clk_core) begin
    if (alloc_read_valid && (load ? queue_last : ~queue_ready)) begin
      load_entry  <= alloc_read_entry;
      load_select <= 32'b1 << alloc_read_entry;
      load_first  <= alloc_first;
    end else if (load) begin
      load_entry  <= load_next;
      load_select <= 32'b1 << load_next;
      load_first  <= queue_first[5'(queue_read[4:0] + 5'd1)];
    end
  end

  // Decide the next sub-burst
  assign issue      = current_valid & current_beats_valid & (reserve_free >= 8'(current_beats)) & (credits != 3'd0);
  assign left_after = current_left - 9'(current_beats);
  assign finish     = left_after == 9'd0;
  assign load       = queue_ready & (~current_valid | (issue & finish));

  // Step the address past the sub-burst
  always_comb begin
    aligned_offset = current_offset & ~((12'd1 << current_size) - 12'd1);
    next_offset    = aligned_offset + (12'(current_beats) << current_size);
    limit          = boundary_beats(current_offset[8:0], current_size);
    if (current_left < 9'(limit)) begin
      next_beats = current_left[5:0];
    end else begin
      next_beats = limit;
    end
  end

  // Select the next read's fields
  always_comb begin
    load_fields = '0;
    for (int e = 0; e < 32; e++) begin
      load_fields = load_fields | ({65{load_select[e]}} & {entry_addr[e], entry_len[e], entry_size[e], entry_burst[e],
                                                             entry_lock[e], entry_cache[e], entry_prot[e], entry_qos[e]});
    end
  end

  // Load the burst fields of the next read
  tcu_clock_gate u_current_gate (
    .clk       (clk_core),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_entry <= load_entry;
    current_page  <= load_fields[64:37];
    current_size  <= load_fields[16:14];
    current_burst <= load_fields[13:12];
    current_lock  <= load_fields[11];
    current_cache <= load_fields[10:7];
    current_prot  <= load_fields[6:4];
    current_qos   <= load_fields[3:0];
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      current_offset <= load_fields[36:25];
      current_left   <= {1'b0, load_fields[24:17]} + 9'd1;
      current_beats  <= load_first;
    end else if (issue) begin
      current_offset <= next_offset;
      current_left   <= left_after;
    end else if (current_valid && !current_beats_valid) begin
      current_beats  <= next_beats;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      current_valid       <= 1'b0;
      current_beats_valid <= 1'b0;
    end else if (load) begin
      current_valid       <= 1'b1;
      current_beats_valid <= 1'b1;
    end else if (issue) begin
      current_valid       <= ~finish;
      current_beats_valid <= 1'b0;
    end else if (current_valid) begin
      current_beats_valid <= 1'b1;
    end
  end

  // Reserve staging beats for each sub-burst
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reserve_free <= 8'd128;
    end else begin
      reserve_free <= reserve_free - (issue ? 8'(current_beats) : 8'd0) + 8'(slot_freed);
    end
  end

  // Count address credits
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
      credits       <= 3'd4;
    end else begin
      credit_return <= nar_credit;
      credits       <= credits - 3'(issue) + 3'(credit_return);
    end
  end

  // Drive the read address port
  tcu_clock_gate u_request_gate (
    .clk       (clk_core),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    nar_id    <= current_entry;
    nar_addr  <= {current_page, current_offset};
    nar_len   <= 8'(current_beats - 6'd1);
    nar_size  <= current_size;
    nar_burst <= current_burst;
    nar_lock  <= current_lock;
    nar_cache <= current_cache;
    nar_prot  <= current_prot;
    nar_qos   <= current_qos;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      nar_valid <= 1'b0;
    end else begin
      nar_valid <= issue;
    end
  end

endmodule
