// Splitter lane

module tcu_top_lane (
  input  logic         clk,
  input  logic         rst_n,

  // Burst from the address register slice
  input  logic         burst_valid,
  output logic         burst_take,
  input  logic [7:0]   burst_id,
  input  logic [39:0]  burst_addr,
  input  logic [7:0]   burst_len,
  input  logic [2:0]   burst_size,
  input  logic [1:0]   burst_type,
  input  logic         burst_lock,
  input  logic [3:0]   burst_cache,
  input  logic [2:0]   burst_prot,
  input  logic [3:0]   burst_qos,
  input  logic [3:0]   burst_ptag,

  // Partial decode from the address register slice
  input  logic         burst_mode_on,
  input  logic         burst_enforce,
  input  logic [5:0]   burst_window,
  input  logic [7:0]   burst_first,
  input  logic         burst_incr,
  input  logic [7:0]   burst_plain_last,
  input  logic [1:0]   burst_sum_low,
  input  logic         burst_sum_carry,
  input  logic [5:0]   burst_sum_high,
  input  logic [5:0]   burst_sum_high_carried,

  // Free table entry
  input  logic         entry_ok,
  input  logic [4:0]   entry,

  // Allocation in the transaction table
  output logic         al_valid,
  output logic [4:0]   al_entry,
  output logic [7:0]   al_id,
  output logic [39:0]  al_addr,
  output logic [7:0]   al_len,
  output logic [2:0]   al_size,
  output logic [1:0]   al_burst,
  output logic         al_lock,
  output logic [3:0]   al_cache,
  output logic [2:0]   al_prot,
  output logic [3:0]   al_qos,
  output logic [3:0]   al_ptag,
  output logic         al_enforce,
  output logic [3:0]   al_lookups,

  // Lookup requests, one for each tag line of the burst
  output logic [1:0]   request_early,
  output logic [1:0]   request_valid,
  output logic [3:0]   request_slice,
  output logic [61:0]  request_addr,
  output logic [63:0]  request_mask,
  output logic [4:0]   request_entry,
  output logic [3:0]   request_ptag,
  input  logic [1:0]   request_grant
);

  // Split state
  logic         busy;
  logic [1:0]   pending;
  logic [39:12] page;
  logic         first_line;
  logic [1:0]   chunk [2];
  logic [1:0]   last_chunk [2];
  logic [4:0]   high [2];
  logic [31:0]  state_mask [2];
  logic [4:0]   state_entry;
  logic [3:0]   state_ptag;

  // Burst extent and check decision
  logic         in_window;
  logic         checked;
  logic [7:0]   burst_last;
  logic         crosses_line;
  logic         ends_in_chunk;
  logic [31:0]  first_mask;
  logic [31:0]  last_mask;

  // Fresh burst as lookup state
  logic [1:0]   fresh_pending;
  logic [1:0]   fresh_chunk [2];
  logic [1:0]   fresh_last [2];
  logic [4:0]   fresh_high [2];
  logic [31:0]  fresh_mask [2];

  // Current lookup state
  logic [39:12] current_page;
  logic         current_first_line;
  logic [1:0]   current_chunk [2];
  logic [1:0]   current_last [2];
  logic [4:0]   current_high [2];
  logic [1:0]   next_pending;

  // Finish the window compare
  assign in_window = (burst_window[0] | (burst_window[1] & burst_window[2])) &
                     (burst_window[3] | (burst_window[4] & burst_window[5]));
  assign checked = burst_mode_on & in_window;

  // Pick the last granule, then find whether the burst runs into the page's upper line
  // Every decode result comes from a flop here, so the last granule is picked before the masks are formed. Forming
  // a mask for each candidate and picking late put the carry and the burst type on a select of every mask bit.
  always_comb begin
    if (!burst_incr) begin
      burst_last = burst_plain_last;
    end else if (burst_sum_carry) begin
      burst_last = {burst_sum_high_carried, burst_sum_low};
    end else begin
      burst_last = {burst_sum_high, burst_sum_low};
    end
  end

  assign crosses_line = !burst_first[7] & burst_last[7];
  assign ends_in_chunk = !crosses_line & (burst_first[6:5] == burst_last[6:5]);

  // Take a burst when idle and a table entry is free
  assign burst_take = burst_valid & !busy & entry_ok;

  // First line runs from the start granule, the second from granule 0 of the page's upper line
  assign fresh_pending = {crosses_line & checked, checked};
  assign fresh_chunk[0] = burst_first[6:5];
  assign fresh_last[0] = crosses_line ? 2'b11 : burst_last[6:5];
  assign fresh_high[0] = crosses_line ? 5'd31 : burst_last[4:0];
  assign fresh_chunk[1] = 2'b00;
  assign fresh_last[1] = burst_last[6:5];
  assign fresh_high[1] = burst_last[4:0];

  // Form the granule masks of the first lookup of each line
  assign first_mask = {32{1'b1}} << burst_first[4:0];
  assign last_mask = {32{1'b1}} >> (5'd31 - burst_last[4:0]);
  assign fresh_mask[0] = ends_in_chunk ? (first_mask & last_mask) : first_mask;
  assign fresh_mask[1] = (burst_last[6:5] == 2'b00) ? last_mask : {32{1'b1}};

  // Select the split state or the fresh burst
  assign current_page = busy ? page : burst_addr[39:12];
  assign current_first_line = busy ? first_line : burst_first[7];
  assign request_entry = busy ? state_entry : entry;
  assign request_ptag = busy ? state_ptag : burst_ptag;

  for (genvar line = 0; line < 2; line++) begin : g_line
    logic        line_bit;
    logic        at_last;
    logic        next_at_last;
    logic [31:0] high_mask;

    assign current_chunk[line] = busy ? chunk[line] : fresh_chunk[line];
    assign current_last[line] = busy ? last_chunk[line] : fresh_last[line];
    assign current_high[line] = busy ? high[line] : fresh_high[line];
    assign request_valid[line] = busy ? pending[line] : (burst_take & fresh_pending[line]);

    // Offer the line to the router early, before the check decision and the line crossing are known
    // The offer differs from the request only for a fresh burst, so a line that wins a slot with no lookup holds
    // it for one cycle at most.
    assign request_early[line] = busy ? pending[line] : (burst_valid & entry_ok);

    // Form the chunk address
    assign line_bit = (line == 0) ? current_first_line : 1'b1;
    assign at_last = current_chunk[line] == current_last[line];
    assign request_slice[2*line +: 2] = {current_page[12], line_bit};
    assign request_addr[31*line +: 31] = {current_page, line_bit, current_chunk[line]};

    // Select the granule mask of a fresh burst or the one held for the split
    // The split state keeps the next chunk's mask in flops, so only one select lies between busy and the router.
    assign request_mask[32*line +: 32] = busy ? state_mask[line] : fresh_mask[line];

    // Step to the next chunk when the router takes this one
    // A grant without a request only changes state that a fresh burst replaces.
    assign next_pending[line] = request_valid[line] & !(request_grant[line] & at_last);
    assign next_at_last = (current_chunk[line] + 2'd1) == current_last[line];
    assign high_mask = {32{1'b1}} >> (5'd31 - current_high[line]);

    always_ff @(posedge clk) begin
      if (request_grant[line]) begin
        chunk[line] <= current_chunk[line] + 2'd1;
        state_mask[line] <= next_at_last ? high_mask : {32{1'b1}};
      end else begin
        chunk[line] <= current_chunk[line];
        state_mask[line] <= request_mask[32*line +: 32];
      end
      last_chunk[line] <= current_last[line];
      high[line] <= current_high[line];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      pending <= '0;
    end else begin
      busy    <= |next_pending;
      pending <= next_pending;
    end
  end

  always_ff @(posedge clk) begin
    page        <= current_page;
    first_line  <= current_first_line;
    state_entry <= request_entry;
    state_ptag  <= request_ptag;
  end

  // Register the allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
    end else begin
      al_valid <= burst_take;
    end
  end

  always_ff @(posedge clk) begin
    al_entry   <= entry;
    al_id      <= burst_id;
    al_addr    <= burst_addr;
    al_len     <= burst_len;
    al_size    <= burst_size;
    al_burst   <= burst_type;
    al_lock    <= burst_lock;
    al_cache   <= burst_cache;
    al_prot    <= burst_prot;
    al_qos     <= burst_qos;
    al_ptag    <= burst_ptag;
    al_enforce <= burst_enforce;
    al_lookups <= checked ? ({1'b0, burst_last[7:5]} - {1'b0, burst_first[7:5]} + 4'd1) : 4'd0;
  end

endmodule
