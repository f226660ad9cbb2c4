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

  // Checking configuration
  input  logic [31:0]  master_mode,
  input  logic [39:12] check_base,
  input  logic [39:12] check_limit,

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
  output logic [1:0]   request_valid,
  output logic [3:0]   request_slice,
  output logic [61:0]  request_addr,
  output logic [63:0]  request_mask,
  output logic [4:0]   request_entry,
  output logic [3:0]   request_ptag,
  input  logic [1:0]   request_grant
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_WRAP  = 2'b10;

  // Split state
  logic         busy;
  logic [1:0]   pending;
  logic [39:12] page;
  logic         first_line;
  logic [1:0]   chunk [2];
  logic [1:0]   last_chunk [2];
  logic [4:0]   low [2];
  logic [4:0]   high [2];
  logic [4:0]   state_entry;
  logic [3:0]   state_ptag;

  // Burst extent
  logic [11:0]  offset;
  logic [11:0]  size_mask;
  logic [11:0]  length_bytes;
  logic [11:0]  wrap_mask;
  logic [11:0]  first_byte;
  logic [11:0]  last_byte;
  logic [7:0]   first_granule;
  logic [7:0]   last_granule;
  logic         crosses_line;
  logic [1:0]   mode;
  logic         in_window;
  logic         checked;

  // Fresh burst as lookup state
  logic [1:0]   fresh_pending;
  logic [1:0]   fresh_chunk [2];
  logic [1:0]   fresh_last [2];
  logic [4:0]   fresh_low [2];
  logic [4:0]   fresh_high [2];

  // Current lookup state
  logic [39:12] current_page;
  logic         current_first_line;
  logic [1:0]   current_chunk [2];
  logic [1:0]   current_last [2];
  logic [4:0]   current_low [2];
  logic [4:0]   current_high [2];
  logic [1:0]   next_pending;

  // Find the bytes the burst addresses in its 4 KB page
  assign offset = burst_addr[11:0];
  assign size_mask = (12'd1 << burst_size) - 12'd1;
  assign length_bytes = {4'd0, burst_len} << burst_size;
  assign wrap_mask = length_bytes | size_mask;

  always_comb begin
    case (burst_type)
      BURST_FIXED: begin
        first_byte = offset;
        last_byte = offset | size_mask;
      end
      BURST_WRAP: begin
        first_byte = offset & ~wrap_mask;
        last_byte = offset | wrap_mask;
      end
      default: begin
        first_byte = offset;
        last_byte = (offset | size_mask) + length_bytes;
      end
    endcase
  end

  assign first_granule = first_byte[11:4];
  assign last_granule = last_byte[11:4];
  assign crosses_line = !first_granule[7] & last_granule[7];

  // Decide whether the burst is checked
  assign mode = master_mode[{burst_id[7:4], 1'b0} +: 2];
  assign in_window = (burst_addr[39:12] >= check_base) & (burst_addr[39:12] < check_limit);
  assign checked = (mode != 2'd0) & in_window;

  // Take a burst when idle and a table entry is free
  assign burst_take = burst_valid & !busy & entry_ok;

  // First line runs from the start granule, the second from granule 0 of the page's upper line
  assign fresh_pending = {crosses_line & checked, checked};
  assign fresh_chunk[0] = first_granule[6:5];
  assign fresh_last[0] = crosses_line ? 2'b11 : last_granule[6:5];
  assign fresh_low[0] = first_granule[4:0];
  assign fresh_high[0] = crosses_line ? 5'd31 : last_granule[4:0];
  assign fresh_chunk[1] = 2'b00;
  assign fresh_last[1] = last_granule[6:5];
  assign fresh_low[1] = 5'd0;
  assign fresh_high[1] = last_granule[4:0];

  // Select the split state or the fresh burst
  assign current_page = busy ? page : burst_addr[39:12];
  assign current_first_line = busy ? first_line : first_granule[7];
  assign request_entry = busy ? state_entry : entry;
  assign request_ptag = busy ? state_ptag : burst_ptag;

  for (genvar line = 0; line < 2; line++) begin : g_line
    logic        line_bit;
    logic [31:0] low_mask;
    logic [31:0] high_mask;
    logic        at_last;

    assign current_chunk[line] = busy ? chunk[line] : fresh_chunk[line];
    assign current_last[line] = busy ? last_chunk[line] : fresh_last[line];
    assign current_low[line] = busy ? low[line] : fresh_low[line];
    assign current_high[line] = busy ? high[line] : fresh_high[line];
    assign request_valid[line] = busy ? pending[line] : (burst_take & fresh_pending[line]);

    // Form the chunk address and its granule mask
    assign line_bit = (line == 0) ? current_first_line : 1'b1;
    assign at_last = current_chunk[line] == current_last[line];
    assign low_mask = {32{1'b1}} << current_low[line];
    assign high_mask = {32{1'b1}} >> (5'd31 - current_high[line]);
    assign request_slice[2*line +: 2] = {current_page[12], line_bit};
    assign request_addr[31*line +: 31] = {current_page, line_bit, current_chunk[line]};
    assign request_mask[32*line +: 32] = at_last ? (low_mask & high_mask) : low_mask;

    // Step to the next chunk when the router takes this one
    assign next_pending[line] = request_valid[line] & !(request_grant[line] & at_last);

    always_ff @(posedge clk) begin
      if (request_grant[line]) begin
        chunk[line] <= current_chunk[line] + 2'd1;
        low[line] <= 5'd0;
      end else begin
        chunk[line] <= current_chunk[line];
        low[line] <= current_low[line];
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
    al_enforce <= mode[0];
    al_lookups <= checked ? ({1'b0, last_granule[7:5]} - {1'b0, first_granule[7:5]} + 4'd1) : 4'd0;
  end

endmodule
