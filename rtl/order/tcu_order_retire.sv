// Retire order and write responses

module tcu_order_retire (
  input  logic              clk_core,
  input  logic              reset_n,

  input  logic              alloc_read_valid,
  input  logic [4:0]        alloc_read_entry,
  input  logic [7:0]        alloc_read_id,
  input  logic              alloc_write_valid,
  input  logic [4:0]        alloc_write_entry,
  input  logic [7:0]        alloc_write_id,

  input  logic [31:0]       entry_live,
  input  logic [31:0]       entry_write,
  input  logic [31:0]       entry_done,
  input  logic [31:0]       entry_fault_pending,
  input  logic [31:0]       entry_resp_ready,
  input  logic [31:0][1:0]  entry_resp,
  input  logic [31:0][7:0]  entry_id,

  input  logic [31:0]       read_free,
  output logic [31:0]       write_free,
  output logic [31:0][31:0] older,
  output logic [31:0]       read_ready,

  output logic              fe_valid,
  output logic [4:0]        fe_entry,
  output logic [7:0]        fe_id,
  output logic [1:0]        fe_resp
);

  logic [31:0][4:0]  predecessor;
  logic [31:0]       waiting;
  logic [31:0]       youngest;
  logic [31:0][31:0] age;
  logic [31:0]       alloc_read_hit;
  logic [31:0]       alloc_write_hit;
  logic [31:0]       same_read;
  logic [31:0]       same_write;
  logic [31:0]       youngest_read;
  logic [31:0]       youngest_write;
  logic [31:0]       last_grant;
  logic [31:0]       freeing;
  logic [4:0]        read_free_entry;
  logic [4:0]        write_free_entry;
  logic              read_match;
  logic              write_match;
  logic [4:0]        read_match_entry;
  logic [4:0]        write_match_entry;
  logic [31:0]       write_ready;
  logic [31:0]       write_request;
  logic [31:0]       write_grant;
  logic [4:0]        grant_entry;
  logic [7:0]        grant_id;
  logic [1:0]        grant_resp;

  // Match new bursts against the youngest live entry of their ID
  // The predecessor number is taken before retires of this cycle are known.
  // A predecessor that retires in this cycle only clears the waiting bit.
  always_comb begin
    freeing = read_free | write_free;
    for (int j = 0; j < 32; j++) begin
      alloc_read_hit[j]  = alloc_read_valid & (alloc_read_entry == 5'(j));
      alloc_write_hit[j] = alloc_write_valid & (alloc_write_entry == 5'(j));
      youngest_read[j]   = alloc_read_valid & entry_live[j] & youngest[j] & ~entry_write[j]
                         & (entry_id[j] == alloc_read_id);
      youngest_write[j]  = alloc_write_valid & entry_live[j] & youngest[j] & entry_write[j]
                         & (entry_id[j] == alloc_write_id);
      same_read[j]       = youngest_read[j] & ~freeing[j];
      same_write[j]      = youngest_write[j] & ~freeing[j];
    end
  end

  always_comb begin
    read_match_entry  = 5'b0;
    write_match_entry = 5'b0;
    read_free_entry   = 5'b0;
    write_free_entry  = 5'b0;
    for (int j = 0; j < 32; j++) begin
      read_match_entry  = read_match_entry | ({5{youngest_read[j]}} & 5'(j));
      write_match_entry = write_match_entry | ({5{youngest_write[j]}} & 5'(j));
      read_free_entry   = read_free_entry | ({5{read_free[j]}} & 5'(j));
      write_free_entry  = write_free_entry | ({5{write_free[j]}} & 5'(j));
    end
    read_match  = |same_read;
    write_match = |same_write;
  end

  // Wait for the previous entry of the same ID and direction
  // Entries of one ID and direction retire in allocation order, so an entry
  // waits only for the one allocated just before it.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      waiting  <= 32'b0;
      youngest <= 32'b0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (alloc_read_hit[i]) begin
          waiting[i]  <= read_match;
          youngest[i] <= 1'b1;
        end else if (alloc_write_hit[i]) begin
          waiting[i]  <= write_match;
          youngest[i] <= 1'b1;
        end else begin
          if ((|read_free && predecessor[i] == read_free_entry)
              || (|write_free && predecessor[i] == write_free_entry)) begin
            waiting[i] <= 1'b0;
          end
          if (same_read[i] || same_write[i]) begin
            youngest[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 32; i++) begin
      if (alloc_read_hit[i]) begin
        predecessor[i] <= read_match_entry;
      end else if (alloc_write_hit[i]) begin
        predecessor[i] <= write_match_entry;
      end
    end
  end

  // Track relative age
  // Only the upper triangle is stored. Bit age[i][j] (i < j) is set while
  // entry j is older than entry i, and a write allocated in the same cycle
  // as a read counts as the younger one.
  for (genvar i = 0; i < 31; i++) begin : g_age
    always_ff @(posedge clk_core) begin
      for (int j = i + 1; j < 32; j++) begin
        if (alloc_write_hit[i]) begin
          age[i][j] <= 1'b1;
        end else if (alloc_write_hit[j]) begin
          age[i][j] <= 1'b0;
        end else if (alloc_read_hit[i]) begin
          age[i][j] <= 1'b1;
        end else if (alloc_read_hit[j]) begin
          age[i][j] <= 1'b0;
        end
      end
    end
  end

  // Expand the age triangle
  for (genvar i = 0; i < 32; i++) begin : g_older
    for (genvar j = 0; j < 32; j++) begin : g_bit
      if (i < j) begin : g_upper
        assign older[i][j] = age[i][j];
      end else if (i > j) begin : g_lower
        assign older[i][j] = ~age[j][i];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Register the slow part of retire readiness
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      read_ready  <= 32'b0;
      write_ready <= 32'b0;
    end else begin
      read_ready  <= entry_live & ~entry_write & entry_done & ~entry_fault_pending & ~waiting;
      write_ready <= entry_live & entry_write & entry_done & entry_resp_ready & ~entry_fault_pending & ~waiting;
    end
  end

  // Pick the oldest write response
  // A ready bit is a cycle old, so only the entry granted last cycle can
  // have retired since it was registered.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      last_grant <= 32'b0;
    end else begin
      last_grant <= write_grant;
    end
  end

  assign write_request = write_ready & ~last_grant;

  tcu_order_pick u_write_pick (
    .request (write_request),
    .older   (older),
    .grant   (write_grant)
  );

  assign write_free = write_grant;

  always_comb begin
    grant_entry = 5'b0;
    grant_id    = 8'b0;
    grant_resp  = 2'b0;
    for (int e = 0; e < 32; e++) begin
      grant_entry = grant_entry | ({5{write_grant[e]}} & 5'(e));
      grant_id    = grant_id | ({8{write_grant[e]}} & entry_id[e]);
      grant_resp  = grant_resp | ({2{write_grant[e]}} & entry_resp[e]);
    end
  end

  // Drive the write retire port
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      fe_valid <= 1'b0;
    end else begin
      fe_valid <= |write_request;
    end
  end

  always_ff @(posedge clk_core) begin
    fe_entry <= grant_entry;
    fe_id    <= grant_id;
    fe_resp  <= grant_resp;
  end

endmodule
