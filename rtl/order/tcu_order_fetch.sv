// Tag-fetch master and fill bus

module tcu_order_fetch #(
  parameter int MMT_ENTRIES = 24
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
  output logic [4:0]   fill_south_slot,
  output logic [127:0] fill_south_data,
  output logic         fill_south_error,
  output logic         fill_south_last,
  input  logic [3:0]   fill_credit
);

  localparam int QUEUE_BITS = $clog2(MMT_ENTRIES);
  localparam int COUNT_BITS = $clog2(MMT_ENTRIES + 1);

  // Size the return buffer for the beats still arriving once tf_rready falls.
  // If tf_rready falls at edge L, it was high at L - 1, so the count in the
  // cycle before L - 1 was at most BEAT_DEPTH - BEAT_WINDOW. The top may fill
  // the input register up to L + 4, so the beats entering it at L - 2 to
  // L + 4 (seven) are not in that count. The top's own chain ends at L + 3
  // (tf_axi_rready flop, port flop, R register, input register), one edge
  // inside that allowance. The eighth row keeps tf_rready high for a stream
  // of one beat a cycle, which holds one beat in the buffer.
  localparam int BEAT_DEPTH  = 8;
  localparam int BEAT_WINDOW = 7;
  localparam int BEAT_BITS   = $clog2(BEAT_DEPTH);
  localparam int FILL_BITS   = $clog2(BEAT_DEPTH + 1);

  logic [3:0]                          request_valid;
  logic [3:0][28:2]                    request_line;
  logic [3:0][4:0]                     request_slot;
  logic [39:6]                         tag_base;

  logic [3:0][MMT_ENTRIES-1:0][28:2]   line_store;
  logic [3:0][MMT_ENTRIES-1:0][4:0]    slot_store;
  logic [3:0][QUEUE_BITS-1:0]          push_index;
  logic [3:0][QUEUE_BITS-1:0]          issue_index;
  logic [3:0][QUEUE_BITS-1:0]          arrive_index;
  logic [3:0][1:0]                     arrive_beat;
  logic [3:0][COUNT_BITS-1:0]          unissued;

  logic                                address_credit_return;
  logic [2:0]                          address_credits;
  logic [1:0]                          last_slice;
  logic [3:0]                          waiting;
  logic                                issue;
  logic [1:0]                          issue_slice;
  logic                                pick_valid;
  logic [1:0]                          pick_slice;
  logic [3:0][MMT_ENTRIES-1:0]         pick_row;
  logic [3:0][28:2]                    pick_line;
  logic                                fetch_valid;
  logic [1:0]                          fetch_slice;
  logic [39:6]                         fetch_address;
  logic                                address_clock;
  logic                                arvalid_n;
  logic [1:0]                          arid_n;
  logic [39:6]                         araddr_n;
  logic                                rready_n;

  logic                                beat_valid;
  logic [1:0]                          beat_slice;
  logic [127:0]                        beat_data;
  logic                                beat_error;
  logic [3:0][4:0]                     arrive_slot;
  logic [4:0]                          beat_slot;
  logic                                beat_first;
  logic                                beat_last;

  logic [BEAT_DEPTH-1:0][127:0]        fifo_data;
  logic [BEAT_DEPTH-1:0][1:0]          fifo_slice;
  logic [BEAT_DEPTH-1:0][4:0]          fifo_slot;
  logic [BEAT_DEPTH-1:0]               fifo_error;
  logic [BEAT_DEPTH-1:0]               fifo_first;
  logic [BEAT_DEPTH-1:0]               fifo_last;
  logic [BEAT_BITS-1:0]                fifo_write;
  logic [BEAT_BITS-1:0]                fifo_read;
  logic [FILL_BITS-1:0]                fifo_count;

  logic [3:0]                          credit_return;
  logic [3:0][1:0]                     fill_credits;
  logic [1:0]                          head_slice;
  logic                                head_first;
  logic                                forward;
  logic                                fill_clock;
  logic                                fill_south_clock;

  function automatic logic [QUEUE_BITS-1:0] next_index(input logic [QUEUE_BITS-1:0] index);
    return (index == QUEUE_BITS'(MMT_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // Register the miss requests and the tag base
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      request_valid <= 4'b0;
    end else begin
      request_valid <= mq_valid;
    end
  end

  // Bits 1:0 of a line number equal the slice number, so they are not kept
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      request_line[s] <= mq_line[29*s + 2 +: 27];
      request_slot[s] <= mq_slot[5*s +: 5];
    end
    tag_base <= cfg_tag_base;
  end

  // Queue each slice's requests in order
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar i = 0; i < MMT_ENTRIES; i++) begin : g_row
      logic        row_clock;
      logic [28:2] row_line;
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
        arrive_index[s] <= '0;
        arrive_beat[s]  <= '0;
        unissued[s]     <= '0;
      end else begin
        if (request_valid[s]) begin
          push_index[s] <= next_index(push_index[s]);
        end
        if (issue && issue_slice == 2'(s)) begin
          issue_index[s] <= next_index(issue_index[s]);
        end
        if (beat_valid && beat_slice == 2'(s)) begin
          arrive_beat[s] <= arrive_beat[s] + 2'd1;
          if (arrive_beat[s] == 2'd3) begin
            arrive_index[s] <= next_index(arrive_index[s]);
          end
        end
        unissued[s] <= unissued[s] + COUNT_BITS'(request_valid[s]) - COUNT_BITS'(issue && issue_slice == 2'(s));
      end
    end

    assign waiting[s]     = unissued[s] != '0;
    always_comb begin
      arrive_slot[s] = '0;
      for (int i = 0; i < MMT_ENTRIES; i++) begin
        arrive_slot[s] = arrive_slot[s] | ({5{arrive_index[s] == QUEUE_BITS'(i)}} & slot_store[s][i]);
      end
    end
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
      pick_valid            <= 1'b0;
      fetch_valid           <= 1'b0;
    end else begin
      if (issue) begin
        last_slice <= issue_slice;
      end
      address_credit_return <= tf_arcredit;
      address_credits       <= address_credits - 3'(issue) + 3'(address_credit_return);
      pick_valid            <= issue;
      fetch_valid           <= pick_valid;
    end
  end

  // Read the picked line a cycle after the pick
  for (genvar s = 0; s < 4; s++) begin : g_pick
    always_ff @(posedge clk_core) begin
      for (int i = 0; i < MMT_ENTRIES; i++) begin
        pick_row[s][i] <= (issue_slice == 2'(s)) & (issue_index[s] == QUEUE_BITS'(i));
      end
    end

    always_comb begin
      pick_line[s] = '0;
      for (int i = 0; i < MMT_ENTRIES; i++) begin
        pick_line[s] = pick_line[s] | ({27{pick_row[s][i]}} & line_store[s][i]);
      end
    end
  end

  // Add the line offset to the tag base
  always_ff @(posedge clk_core) begin
    pick_slice    <= issue_slice;
    fetch_slice   <= pick_slice;
    fetch_address <= tag_base + 34'({pick_line[0] | pick_line[1] | pick_line[2] | pick_line[3], pick_slice});
  end

  // Drive the address port from copies of the fetch registers
  // The port flops load nothing but a register, so they can sit at the pins.
  // Every tf_ port flop holds its value inverted. The flop's inverting output
  // then drives the pin with no inverter, which the 20% of the cycle kept
  // inside on these pins cannot spare.
  tcu_clock_gate u_address_gate (
    .clk       (clk_core),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    arid_n   <= ~fetch_slice;
    araddr_n <= ~fetch_address;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      arvalid_n <= 1'b1;
    end else begin
      arvalid_n <= ~fetch_valid;
    end
  end

  assign tf_arvalid = ~arvalid_n;
  assign tf_arid    = ~arid_n;
  assign tf_araddr  = {~araddr_n, 6'b0};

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

  // Name the entry and the beat position on arrival
  // Lines of one slice arrive whole and in request order, so a per-slice beat
  // count replaces tf_rlast, and the slot is looked up off the fill path.
  assign beat_slot  = arrive_slot[beat_slice];
  assign beat_first = arrive_beat[beat_slice] == 2'd0;
  assign beat_last  = arrive_beat[beat_slice] == 2'd3;

  // Buffer beats until their slice has a fill buffer
  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat
    logic         beat_clock;
    logic [127:0] row_data;
    logic [1:0]   row_slice;
    logic [4:0]   row_slot;
    logic         row_error;
    logic         row_first;
    logic         row_last;

    tcu_clock_gate u_beat_gate (
      .clk       (clk_core),
      .enable    (beat_valid & (fifo_write == BEAT_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      row_data  <= beat_data;
      row_slice <= beat_slice;
      row_slot  <= beat_slot;
      row_error <= beat_error;
      row_first <= beat_first;
      row_last  <= beat_last;
    end

    assign fifo_data[i]  = row_data;
    assign fifo_slice[i] = row_slice;
    assign fifo_slot[i]  = row_slot;
    assign fifo_error[i] = row_error;
    assign fifo_first[i] = row_first;
    assign fifo_last[i]  = row_last;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_write + BEAT_BITS'(beat_valid);
      fifo_read  <= fifo_read + BEAT_BITS'(forward);
      fifo_count <= fifo_count + FILL_BITS'(beat_valid) - FILL_BITS'(forward);
    end
  end

  // Send a beat when its slice has a fill buffer
  assign head_slice = fifo_slice[fifo_read];
  assign head_first = fifo_first[fifo_read];
  assign forward    = (fifo_count != '0) & (~head_first | (fill_credits[head_slice] != 2'd0));

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_return <= 4'b0;
      fill_credits  <= {4{2'd2}};
      fill_valid    <= 4'b0;
      rready_n      <= 1'b1;
    end else begin
      credit_return <= fill_credit;
      for (int s = 0; s < 4; s++) begin
        fill_credits[s] <= fill_credits[s] + 2'(credit_return[s])
                         - 2'(forward && head_first && head_slice == 2'(s));
        fill_valid[s]   <= forward & (head_slice == 2'(s));
      end
      rready_n <= ~((fill_credits[0] != 2'd0) & (fill_credits[1] != 2'd0)
                  & (fill_credits[2] != 2'd0) & (fill_credits[3] != 2'd0)
                  & (fifo_count <= FILL_BITS'(BEAT_DEPTH - BEAT_WINDOW)));
    end
  end

  assign tf_rready = ~rready_n;

  // Drive the fill bus
  tcu_clock_gate u_fill_gate (
    .clk       (clk_core),
    .enable    (forward),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_slot  <= fifo_slot[fifo_read];
    fill_data  <= fifo_data[fifo_read];
    fill_error <= fifo_error[fifo_read];
    fill_last  <= fifo_last[fifo_read];
  end

  // Drive the south copy for slices 2 and 3
  // The copy has its own gate on the same enable. On a shared gated clock
  // synthesis merges the two banks, since they have the same D and clock.
  tcu_clock_gate u_fill_south_gate (
    .clk       (clk_core),
    .enable    (forward),
    .scan_en   (scan_en),
    .gated_clk (fill_south_clock)
  );

  always_ff @(posedge fill_south_clock) begin
    fill_south_slot  <= fifo_slot[fifo_read];
    fill_south_data  <= fifo_data[fifo_read];
    fill_south_error <= fifo_error[fifo_read];
    fill_south_last  <= fifo_last[fifo_read];
  end

endmodule
