// Tag-fetch master and fill bus

module tcu_order_fetch #(
  parameter int MMT_ENTRIES = 16,
  parameter int BEAT_DEPTH  = 10
) (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [3:0]   mq_valid,
  input  logic [115:0] mq_line,
  input  logic [19:0]  mq_slot,

  input  logic [39:6]  cfg_tag_base,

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

  output logic [3:0]   fill_valid,
  output logic [4:0]   fill_slot,
  output logic [127:0] fill_data,
  output logic         fill_error,
  output logic         fill_last,
  input  logic [3:0]   fill_credit
);

  localparam int QUEUE_BITS = $clog2(MMT_ENTRIES);
  localparam int COUNT_BITS = $clog2(MMT_ENTRIES + 1);
  localparam int BEAT_BITS  = $clog2(BEAT_DEPTH);
  localparam int FILL_BITS  = $clog2(BEAT_DEPTH + 1);

  // Up to eight beats can still be written after the cycle that decides to
  // lower tf_rready, because of the top's follower flop, the four cycles the
  // top allows and both input registers. Keep that much room while it is high.
  localparam int BEAT_WINDOW = 8;

  logic [3:0]                          request_valid;
  logic [3:0][28:0]                    request_line;
  logic [3:0][4:0]                     request_slot;
  logic [39:6]                         tag_base;

  logic [3:0][MMT_ENTRIES-1:0][28:0]   line_store;
  logic [3:0][MMT_ENTRIES-1:0][4:0]    slot_store;
  logic [3:0][QUEUE_BITS-1:0]          push_index;
  logic [3:0][QUEUE_BITS-1:0]          issue_index;
  logic [3:0][QUEUE_BITS-1:0]          return_index;
  logic [3:0][COUNT_BITS-1:0]          unissued;

  logic                                address_credit_return;
  logic [2:0]                          address_credits;
  logic [1:0]                          last_slice;
  logic [3:0]                          waiting;
  logic                                issue;
  logic [1:0]                          issue_slice;
  logic                                fetch_valid;
  logic [1:0]                          fetch_slice;
  logic [28:0]                         fetch_line;
  logic                                address_clock;

  logic                                beat_valid;
  logic [1:0]                          beat_slice;
  logic [127:0]                        beat_data;
  logic                                beat_error;
  logic [BEAT_DEPTH-1:0][127:0]        fifo_data;
  logic [BEAT_DEPTH-1:0][1:0]          fifo_slice;
  logic [BEAT_DEPTH-1:0]               fifo_error;
  logic [BEAT_BITS-1:0]                fifo_write;
  logic [BEAT_BITS-1:0]                fifo_read;
  logic [FILL_BITS-1:0]                fifo_count;

  logic [3:0]                          credit_return;
  logic [3:0][1:0]                     fill_credits;
  logic [3:0][1:0]                     line_beat;
  logic [1:0]                          head_slice;
  logic                                head_first;
  logic                                head_last;
  logic                                forward;
  logic                                fill_clock;

  // Register the miss requests and the tag base
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      request_valid <= 4'b0;
    end else begin
      request_valid <= mq_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      request_line[s] <= mq_line[29*s +: 29];
      request_slot[s] <= mq_slot[5*s +: 5];
    end
    tag_base <= cfg_tag_base;
  end

  // Queue each slice's requests in order
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar i = 0; i < MMT_ENTRIES; i++) begin : g_row
      logic        row_clock;
      logic [28:0] row_line;
      logic [4:0]  row_slot;

      tcu_clock_gate u_row_gate (
        .clk       (clk_core),
        .enable    (request_valid[s] & (push_index[s] == QUEUE_BITS'(i))),
        .scan_en   (scan_en),
        .gated_clk (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_line <= request_line[s];
        row_slot <= request_slot[s];
      end

      assign line_store[s][i] = row_line;
      assign slot_store[s][i] = row_slot;
    end

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        push_index[s]   <= '0;
        issue_index[s]  <= '0;
        return_index[s] <= '0;
        unissued[s]     <= '0;
      end else begin
        if (request_valid[s]) begin
          push_index[s] <= (push_index[s] == QUEUE_BITS'(MMT_ENTRIES - 1)) ? '0 : push_index[s] + 1'b1;
        end
        if (issue && issue_slice == 2'(s)) begin
          issue_index[s] <= (issue_index[s] == QUEUE_BITS'(MMT_ENTRIES - 1)) ? '0 : issue_index[s] + 1'b1;
        end
        if (forward && head_last && head_slice == 2'(s)) begin
          return_index[s] <= (return_index[s] == QUEUE_BITS'(MMT_ENTRIES - 1)) ? '0 : return_index[s] + 1'b1;
        end
        unissued[s] <= unissued[s] + COUNT_BITS'(request_valid[s]) - COUNT_BITS'(issue && issue_slice == 2'(s));
      end
    end

    assign waiting[s] = unissued[s] != '0;
  end

  // Pick slices round robin
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    issue_slice = 2'd0;
    found       = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      candidate = last_slice + 2'(k);
      if (!found && waiting[candidate]) begin
        issue_slice = candidate;
        found       = 1'b1;
      end
    end
    issue = found & (address_credits != 3'd0);
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      last_slice            <= 2'd3;
      address_credit_return <= 1'b0;
      address_credits       <= 3'd4;
      fetch_valid           <= 1'b0;
    end else begin
      if (issue) begin
        last_slice <= issue_slice;
      end
      address_credit_return <= tf_arcredit;
      address_credits       <= address_credits - 3'(issue) + 3'(address_credit_return);
      fetch_valid           <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_slice <= issue_slice;
    fetch_line  <= line_store[issue_slice][issue_index[issue_slice]];
  end

  // Add the line offset to the tag base
  tcu_clock_gate u_address_gate (
    .clk       (clk_core),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    tf_arid   <= fetch_slice;
    tf_araddr <= {tag_base + 34'(fetch_line), 6'b0};
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      tf_arvalid <= 1'b0;
    end else begin
      tf_arvalid <= fetch_valid;
    end
  end

  // Register the returning tag beats
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tf_rvalid;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_slice <= tf_rid;
    beat_data  <= tf_rdata;
    beat_error <= tf_rresp != 2'b00;
  end

  // Buffer beats that may not go straight to a slice
  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat
    logic         beat_clock;
    logic [127:0] row_data;
    logic [1:0]   row_slice;
    logic         row_error;

    tcu_clock_gate u_beat_gate (
      .clk       (clk_core),
      .enable    (beat_valid & (fifo_write == BEAT_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      row_data  <= beat_data;
      row_slice <= beat_slice;
      row_error <= beat_error;
    end

    assign fifo_data[i]  = row_data;
    assign fifo_slice[i] = row_slice;
    assign fifo_error[i] = row_error;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_valid) begin
        fifo_write <= (fifo_write == BEAT_BITS'(BEAT_DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (forward) begin
        fifo_read <= (fifo_read == BEAT_BITS'(BEAT_DEPTH - 1)) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + FILL_BITS'(beat_valid) - FILL_BITS'(forward);
    end
  end

  // Send a beat when its slice has a fill buffer
  assign head_slice = fifo_slice[fifo_read];
  assign head_first = line_beat[head_slice] == 2'd0;
  assign head_last  = line_beat[head_slice] == 2'd3;
  assign forward    = (fifo_count != '0) & (~head_first | (fill_credits[head_slice] != 2'd0));

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_return <= 4'b0;
      fill_credits  <= {4{2'd2}};
      line_beat     <= '0;
      fill_valid    <= 4'b0;
      tf_rready     <= 1'b0;
    end else begin
      credit_return <= fill_credit;
      for (int s = 0; s < 4; s++) begin
        fill_credits[s] <= fill_credits[s] + 2'(credit_return[s])
                         - 2'(forward && head_first && head_slice == 2'(s));
        if (forward && head_slice == 2'(s)) begin
          line_beat[s] <= line_beat[s] + 2'd1;
        end
        fill_valid[s] <= forward & (head_slice == 2'(s));
      end
      tf_rready <= (fill_credits[0] != 2'd0) & (fill_credits[1] != 2'd0)
                 & (fill_credits[2] != 2'd0) & (fill_credits[3] != 2'd0)
                 & (fifo_count <= FILL_BITS'(BEAT_DEPTH - BEAT_WINDOW));
    end
  end

  // Drive the fill bus
  tcu_clock_gate u_fill_gate (
    .clk       (clk_core),
    .enable    (forward),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_slot  <= slot_store[head_slice][return_index[head_slice]];
    fill_data  <= fifo_data[fifo_read];
    fill_error <= fifo_error[fifo_read];
    fill_last  <= head_last;
  end

endmodule
