// Slice router

module tcu_top_router (
  input  logic         clk,
  input  logic         rst_n,

  // Read lane requests
  input  logic [1:0]   read_early,
  input  logic [1:0]   read_valid,
  input  logic [3:0]   read_slice,
  input  logic [61:0]  read_addr,
  input  logic [63:0]  read_mask,
  input  logic [4:0]   read_entry,
  input  logic [3:0]   read_ptag,
  output logic [1:0]   read_grant,

  // Write lane requests
  input  logic [1:0]   write_early,
  input  logic [1:0]   write_valid,
  input  logic [3:0]   write_slice,
  input  logic [61:0]  write_addr,
  input  logic [63:0]  write_mask,
  input  logic [4:0]   write_entry,
  input  logic [3:0]   write_ptag,
  output logic [1:0]   write_grant,

  // Invalidate command
  input  logic         invalidate,

  // Lookup ports of the four slices
  output logic [3:0]   lk_valid,
  output logic [3:0]   lk_invalidate,
  output logic [19:0]  lk_entry,
  output logic [123:0] lk_addr,
  output logic [127:0] lk_mask,
  output logic [15:0]  lk_ptag,
  input  logic [3:0]   lkc_credit
);

  logic [3:0] win_read;
  logic [3:0] win_write;
  logic [1:0] read_offer [4];
  logic [1:0] write_offer [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic        credit_ok;
    logic        pending_invalidate;
    logic        prefer_read;
    logic [1:0]  read_hit;
    logic [1:0]  write_hit;
    logic        read_want;
    logic        write_want;
    logic        read_offered;
    logic        write_offered;
    logic        fields_read;
    logic        send_invalidate;
    logic        send_read;
    logic        send_write;
    logic        send;
    logic        read_upper;
    logic        write_upper;
    logic [30:0] read_line_addr;
    logic [31:0] read_line_mask;
    logic [30:0] write_line_addr;
    logic [31:0] write_line_mask;

    // Find the lane lines aimed at this slice, offered early and requested
    for (genvar line = 0; line < 2; line++) begin : g_line
      logic read_here;
      logic write_here;

      assign read_here = read_slice[2*line +: 2] == 2'(slice);
      assign write_here = write_slice[2*line +: 2] == 2'(slice);
      assign read_offer[slice][line] = read_early[line] & read_here;
      assign write_offer[slice][line] = write_early[line] & write_here;
      assign read_hit[line] = read_valid[line] & read_here;
      assign write_hit[line] = write_valid[line] & write_here;
    end

    assign read_offered = |read_offer[slice];
    assign write_offered = |write_offer[slice];
    assign read_want = |read_hit;
    assign write_want = |write_hit;

    // Pick a lane's line for this slice from its slice bits alone
    // Only line 0 can reach an even slice. An odd slice gets line 1 unless the burst starts in the page's upper
    // line, and then line 1 has no lookup, so the fields need not wait for the requests. The page bit is
    // included although the fields are unused when it differs, so that u_slice1 and u_slice3, which lie on
    // opposite sides of u_order, share no select.
    assign read_upper = (slice % 2 == 1) & !read_slice[0] & (read_slice[1] == 1'(slice / 2));
    assign write_upper = (slice % 2 == 1) & !write_slice[0] & (write_slice[1] == 1'(slice / 2));
    assign read_line_addr = read_upper ? read_addr[61:31] : read_addr[30:0];
    assign read_line_mask = read_upper ? read_mask[63:32] : read_mask[31:0];
    assign write_line_addr = write_upper ? write_addr[61:31] : write_addr[30:0];
    assign write_line_mask = write_upper ? write_mask[63:32] : write_mask[31:0];

    // Arbitrate round robin between the early offers, an invalidate first
    // The lanes' early offers come from flops, so the slot and the fields are settled before the check decision
    // of a fresh burst. The winner sends only if it also requests, and a lane that lost is favoured next.
    assign fields_read = prefer_read ? read_offered : !write_offered;
    assign send_invalidate = pending_invalidate & credit_ok;
    assign win_read[slice] = credit_ok & !pending_invalidate & read_offered & fields_read;
    assign win_write[slice] = credit_ok & !pending_invalidate & write_offered & !fields_read;
    assign send_read = win_read[slice] & read_want;
    assign send_write = win_write[slice] & write_want;
    assign send = send_invalidate | send_read | send_write;

    tcu_top_credit #(
      .CREDITS(8)
    ) u_credit (
      .clk      (clk),
      .rst_n    (rst_n),
      .credit_in(lkc_credit[slice]),
      .take     (send),
      .available(credit_ok)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_invalidate   <= 1'b0;
        prefer_read          <= 1'b0;
        lk_valid[slice]      <= 1'b0;
        lk_invalidate[slice] <= 1'b0;
      end else begin
        pending_invalidate   <= (pending_invalidate & !credit_ok) | invalidate;
        if (win_read[slice]) begin
          prefer_read <= 1'b0;
        end else if (win_write[slice]) begin
          prefer_read <= 1'b1;
        end
        lk_valid[slice]      <= send;
        lk_invalidate[slice] <= send_invalidate;
      end
    end

    // Register the lookup fields of the winning lane
    always_ff @(posedge clk) begin
      lk_addr[31*slice +: 31]  <= fields_read ? read_line_addr : write_line_addr;
      lk_mask[32*slice +: 32]  <= fields_read ? read_line_mask : write_line_mask;
      lk_entry[5*slice +: 5]   <= fields_read ? read_entry : write_entry;
      lk_ptag[4*slice +: 4]    <= fields_read ? read_ptag : write_ptag;
    end
  end

  // Return the won slots to the lane lines
  // A line that requests is granted exactly when it sends, and the lanes ignore a grant to a line without a request.
  for (genvar line = 0; line < 2; line++) begin : g_grant
    assign read_grant[line] = |{win_read[3] & read_offer[3][line], win_read[2] & read_offer[2][line],
                                win_read[1] & read_offer[1][line], win_read[0] & read_offer[0][line]};
    assign write_grant[line] = |{win_write[3] & write_offer[3][line], win_write[2] & write_offer[2][line],
                                 win_write[1] & write_offer[1][line], win_write[0] & write_offer[0][line]};
  end

endmodule
