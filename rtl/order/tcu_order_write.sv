// Write staging and write issue

module tcu_order_write (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              alloc_write_valid,
  input  logic [4:0]        alloc_write_entry,

  input  logic [31:0]       entry_done,
  input  logic [31:0]       entry_fail,
  input  logic [31:0]       entry_enforce,
  input  logic [31:0][39:0] entry_addr,
  input  logic [31:0][7:0]  entry_len,
  input  logic [31:0][2:0]  entry_size,
  input  logic [31:0][1:0]  entry_burst,
  input  logic [31:0]       entry_lock,
  input  logic [31:0][3:0]  entry_cache,
  input  logic [31:0][2:0]  entry_prot,
  input  logic [31:0][3:0]  entry_qos,

  output logic [31:0]       drop_done,

  input  logic              wd_valid,
  input  logic [127:0]      wd_data,
  input  logic [15:0]       wd_strb,
  input  logic              wd_last,
  output logic              wd_credit,

  output logic              naw_valid,
  output logic [4:0]        naw_id,
  output logic [39:0]       naw_addr,
  output logic [7:0]        naw_len,
  output logic [2:0]        naw_size,
  output logic [1:0]        naw_burst,
  output logic              naw_lock,
  output logic [3:0]        naw_cache,
  output logic [2:0]        naw_prot,
  output logic [3:0]        naw_qos,
  input  logic              naw_credit,

  output logic              nw_valid,
  output logic [127:0]      nw_data,
  output logic [15:0]       nw_strb,
  output logic              nw_last,
  input  logic              nw_credit
);

  logic              beat_valid;
  logic [127:0]      beat_data;
  logic [15:0]       beat_strb;

  logic [7:0]        stage_write;
  logic [7:0]        stage_read;
  logic              stage_ready;
  logic [127:0][15:0] strobe;
  logic [127:0]      stage_data;

  logic [31:0][4:0]  queue_entry;
  logic [5:0]        queue_write;
  logic [5:0]        queue_issue;
  logic [4:0]        issue_entry;
  logic [4:0]        issue_next;
  logic              issue_last;
  logic              issue_empty;
  logic [31:0]       issue_select;
  logic [64:0]       issue_fields;
  logic              issue_done;
  logic [127:0]      read_select;
  logic [15:0]       read_strobe;
  logic              issue_drop;
  logic              issue_take;
  logic              issue_send;

  logic [3:0][4:0]   job_entry;
  logic [3:0][7:0]   job_len;
  logic [3:0]        job_drop;
  logic [2:0]        job_write;
  logic [2:0]        job_read;
  logic              job_room;
  logic              job_ready;
  logic [4:0]        head_entry;
  logic [7:0]        head_len;
  logic              head_drop;

  logic [7:0]        beat_count;
  logic              take;
  logic              send;
  logic              last;
  logic              drop_finish;

  logic              address_credit_return;
  logic [2:0]        address_credits;
  logic              data_credit_return;
  logic [3:0]        data_credits;

  logic              out_valid;
  logic              out_last;
  logic [15:0]       out_strb;
  logic              address_clock;
  logic              data_clock;

  // Register the write data port
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_data <= wd_data;
    beat_strb <= wd_strb;
  end

  // Stage beats in arrival order
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stage_write <= 8'b0;
      stage_read  <= 8'b0;
    end else begin
      stage_write <= stage_write + 8'(beat_valid);
      stage_read  <= stage_read + 8'(take);
    end
  end

  assign stage_ready = stage_write != stage_read;

  for (genvar i = 0; i < 128; i++) begin : g_strobe
    logic        strobe_clock;
    logic [15:0] row_strobe;

    tcu_clock_gate u_strobe_gate (
      .clk       (clk_core),
      .enable    (beat_valid & (stage_write[6:0] == 7'(i))),
      .scan_en   (scan_en),
      .gated_clk (strobe_clock)
    );

    always_ff @(posedge strobe_clock) begin
      row_strobe <= beat_strb;
    end

    assign strobe[i] = row_strobe;
  end

  tcu_ram_stage u_stage (
    .clk           (clk_core),
    .read_enable   (send),
    .read_address  (stage_read[6:0]),
    .read_data     (stage_data),
    .write_enable  (beat_valid),
    .write_address (stage_write[6:0]),
    .write_data    (beat_data)
  );

  // Queue writes in allocation order
  always_ff @(posedge clk_core) begin
    if (alloc_write_valid) begin
      queue_entry[queue_write[4:0]] <= alloc_write_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      queue_write <= 6'b0;
      queue_issue <= 6'b0;
    end else begin
      queue_write <= queue_write + 6'(alloc_write_valid);
      queue_issue <= queue_issue + 6'(issue_take);
    end
  end

  // Keep the oldest unissued entry in a register
  // The head is loaded from the queue, or straight from the allocation when
  // the queue runs empty, so the table fields are read from a flop. It is
  // also held one-hot, which selects the fields without a decoder. Both queue
  // states are compared ahead, so that issue_take only selects between them.
  assign issue_empty = queue_write == queue_issue;
  assign issue_last  = queue_write == 6'(queue_issue + 6'd1);
  assign issue_next  = queue_entry[5'(queue_issue[4:0] + 5'd1)];

  always_ff @(posedge clk_core) begin
    if (alloc_write_valid && (issue_take ? issue_last : issue_empty)) begin
      issue_entry  <= alloc_write_entry;
      issue_select <= 32'b1 << alloc_write_entry;
    end else if (issue_take) begin
      issue_entry  <= issue_next;
      issue_select <= 32'b1 << issue_next;
    end
  end

  // Select the head entry's fields
  always_comb begin
    issue_fields = '0;
    for (int e = 0; e < 32; e++) begin
      issue_fields = issue_fields | ({65{issue_select[e]}} & {entry_addr[e], entry_len[e], entry_size[e], entry_burst[e],
                                                               entry_lock[e], entry_cache[e], entry_prot[e], entry_qos[e]});
    end
    issue_done = |(issue_select & entry_done);
    issue_drop = |(issue_select & entry_fail & entry_enforce);
  end

  // Issue or drop the oldest write once checked
  assign job_room    = (job_write - job_read) != 3'd4;
  assign issue_take  = (queue_write != queue_issue) & issue_done & job_room
                     & (issue_drop | (address_credits != 3'd0));
  assign issue_send  = issue_take & ~issue_drop;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      address_credit_return <= 1'b0;
      address_credits       <= 3'd4;
    end else begin
      address_credit_return <= naw_credit;
      address_credits       <= address_credits - 3'(issue_send) + 3'(address_credit_return);
    end
  end

  tcu_clock_gate u_address_gate (
    .clk       (clk_core),
    .enable    (issue_send),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    naw_id    <= issue_entry;
    {naw_addr, naw_len, naw_size, naw_burst, naw_lock, naw_cache, naw_prot, naw_qos} <= issue_fields;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      naw_valid <= 1'b0;
    end else begin
      naw_valid <= issue_send;
    end
  end

  // Hand decided writes to the data stream
  always_ff @(posedge clk_core) begin
    if (issue_take) begin
      job_entry[job_write[1:0]] <= issue_entry;
      job_len[job_write[1:0]]   <= issue_fields[24:17];
      job_drop[job_write[1:0]]  <= issue_drop;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      job_write <= 3'b0;
      job_read  <= 3'b0;
    end else begin
      job_write <= job_write + 3'(issue_take);
      job_read  <= job_read + 3'(take & last);
    end
  end

  assign job_ready  = job_write != job_read;
  assign head_entry = job_entry[job_read[1:0]];
  assign head_len   = job_len[job_read[1:0]];
  assign head_drop  = job_drop[job_read[1:0]];

  // Forward or discard each staged beat
  assign take = job_ready & stage_ready & (head_drop | (data_credits != 4'd0));
  assign send = take & ~head_drop;
  assign last = beat_count == head_len;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      beat_count <= 8'b0;
    end else if (take) begin
      beat_count <= last ? 8'b0 : beat_count + 8'd1;
    end
  end

  // Report the end of each dropped write a cycle later
  // The register keeps the write data stream out of the table's response
  // logic. The retire of a dropped write waits one more cycle for it.
  assign drop_finish = job_ready & stage_ready & head_drop & last;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      drop_done <= 32'b0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        drop_done[e] <= drop_finish & (head_entry == 5'(e));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      data_credit_return <= 1'b0;
      data_credits       <= 4'd8;
      wd_credit          <= 1'b0;
    end else begin
      data_credit_return <= nw_credit;
      data_credits       <= data_credits - 4'(send) + 4'(data_credit_return);
      wd_credit          <= take;
    end
  end

  // Select the strobes of the beat being read
  always_comb begin
    read_strobe = '0;
    for (int i = 0; i < 128; i++) begin
      read_select[i] = stage_read[6:0] == 7'(i);
      read_strobe    = read_strobe | ({16{read_select[i]}} & strobe[i]);
    end
  end

  // Carry the beat while the memory reads
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk_core) begin
    out_last <= last;
    out_strb <= read_strobe;
  end

  // Drive the NoC write data port
  tcu_clock_gate u_data_gate (
    .clk       (clk_core),
    .enable    (out_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    nw_data <= stage_data;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      nw_valid <= 1'b0;
    end else begin
      nw_valid <= out_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    nw_last <= out_last;
    nw_strb <= out_strb;
  end

endmodule
