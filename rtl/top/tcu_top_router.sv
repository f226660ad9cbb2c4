// Slice router

module tcu_top_router (
  input  logic         clk,
  input  logic         rst_n,

  // Read lane requests
  input  logic [1:0]   read_valid,
  input  logic [3:0]   read_slice,
  input  logic [61:0]  read_addr,
  input  logic [63:0]  read_mask,
  input  logic [4:0]   read_entry,
  input  logic [3:0]   read_ptag,
  output logic [1:0]   read_grant,

  // Write lane requests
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

  logic [3:0] grant_read;
  logic [3:0] grant_write;
  logic [1:0] read_hit [4];
  logic [1:0] write_hit [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic        credit_ok;
    logic        pending_invalidate;
    logic        prefer_read;
    logic        read_want;
    logic        write_want;
    logic        choose_read;
    logic        fields_read;
    logic        send_invalidate;
    logic        send;
    logic [30:0] read_line_addr;
    logic [31:0] read_line_mask;
    logic [30:0] write_line_addr;
    logic [31:0] write_line_mask;

    // Find the lane lines aimed at this slice
    for (genvar line = 0; line < 2; line++) begin : g_line
      assign read_hit[slice][line] = read_valid[line] & (read_slice[2*line +: 2] == 2'(slice));
      assign write_hit[slice][line] = write_valid[line] & (write_slice[2*line +: 2] == 2'(slice));
    end

    assign read_want = |read_hit[slice];
    assign write_want = |write_hit[slice];
    assign read_line_addr = read_hit[slice][1] ? read_addr[61:31] : read_addr[30:0];
    assign read_line_mask = read_hit[slice][1] ? read_mask[63:32] : read_mask[31:0];
    assign write_line_addr = write_hit[slice][1] ? write_addr[61:31] : write_addr[30:0];
    assign write_line_mask = write_hit[slice][1] ? write_mask[63:32] : write_mask[31:0];

    // Arbitrate round robin, an invalidate first
    assign choose_read = read_want & (!write_want | prefer_read);
    assign send_invalidate = pending_invalidate & credit_ok;
    assign grant_read[slice] = credit_ok & !pending_invalidate & choose_read;
    assign grant_write[slice] = credit_ok & !pending_invalidate & write_want & !choose_read;
    assign send = send_invalidate | grant_read[slice] | grant_write[slice];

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
        if (grant_read[slice]) begin
          prefer_read <= 1'b0;
        end else if (grant_write[slice]) begin
          prefer_read <= 1'b1;
        end
        lk_valid[slice]      <= send;
        lk_invalidate[slice] <= send_invalidate;
      end
    end

    // Register the lookup fields
    // Pick the fields by the favoured lane's request alone, or by the other lane's when the favoured one has none.
    // This agrees with the grant whenever a lookup is sent, and the select waits on one request instead of two.
    assign fields_read = prefer_read ? read_want : !write_want;

    always_ff @(posedge clk) begin
      lk_addr[31*slice +: 31]  <= fields_read ? read_line_addr : write_line_addr;
      lk_mask[32*slice +: 32]  <= fields_read ? read_line_mask : write_line_mask;
      lk_entry[5*slice +: 5]   <= fields_read ? read_entry : write_entry;
      lk_ptag[4*slice +: 4]    <= fields_read ? read_ptag : write_ptag;
    end
  end

  // Return the grants to the lane lines
  for (genvar line = 0; line < 2; line++) begin : g_grant
    assign read_grant[line] = |{grant_read[3] & read_hit[3][line], grant_read[2] & read_hit[2][line],
                                grant_read[1] & read_hit[1][line], grant_read[0] & read_hit[0][line]};
    assign write_grant[line] = |{grant_write[3] & write_hit[3][line], grant_write[2] & write_hit[2][line],
                                 grant_write[1] & write_hit[1][line], grant_write[0] & write_hit[0][line]};
  end

endmodule
