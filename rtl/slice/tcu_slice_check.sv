// Slice granule check

module tcu_slice_check (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         e4_valid,
  input  logic [4:0]   e4_entry,
  input  logic [39:9]  e4_addr,
  input  logic [31:0]  e4_mask,
  input  logic [3:0]   e4_ptag,
  input  logic         e4_fetch_error,
  input  logic         e4_way,
  input  logic [127:0] e4_word0,
  input  logic [127:0] e4_word1,

  output logic         res_valid,
  output logic [4:0]   res_entry,
  output logic         res_fail,
  output logic         res_fetch_error,
  output logic [39:4]  res_addr,
  output logic [3:0]   res_atag
);

  logic [127:0] word;
  logic [31:0]  mismatch;
  logic [31:0]  failing;
  logic         node_any [6][32];
  logic [4:0]   node_index [6][32];
  logic [3:0]   node_tag [6][32];
  logic [4:0]   first_granule;
  logic [3:0]   first_tag;

  // Compare the 32 granule tags under the mask
  // A fetch error fails every checked granule with allocation tag 0.
  assign word = e4_way ? e4_word1 : e4_word0;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      mismatch[g] = word[4*g +: 4] != e4_ptag;
    end
  end

  assign failing = e4_fetch_error ? e4_mask : (mismatch & e4_mask);

  // Find the lowest failing granule
  // A tree of two-way picks carries the index and tag up five levels, so the
  // tag needs no separate 32-way select after the search.
  always_comb begin
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < 32; n++) begin
        node_any[level][n] = 1'b0;
        node_index[level][n] = 5'd0;
        node_tag[level][n] = 4'd0;
      end
    end
    for (int g = 0; g < 32; g++) begin
      node_any[0][g] = failing[g];
      node_tag[0][g] = word[4*g +: 4];
    end
    for (int level = 1; level < 6; level++) begin
      for (int n = 0; n < 16; n++) begin
        node_any[level][n] = node_any[level-1][2*n] || node_any[level-1][2*n+1];
        if (node_any[level-1][2*n]) begin
          node_index[level][n] = node_index[level-1][2*n];
          node_tag[level][n] = node_tag[level-1][2*n];
        end else begin
          node_index[level][n] = node_index[level-1][2*n+1] | (5'd1 << (level - 1));
          node_tag[level][n] = node_tag[level-1][2*n+1];
        end
      end
    end
  end

  assign first_granule = node_index[5][0];
  assign first_tag = node_tag[5][0];

  // Result register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    res_entry <= e4_entry;
    res_fail <= node_any[5][0];
    res_fetch_error <= e4_fetch_error;
    res_addr <= {e4_addr, first_granule};
    res_atag <= e4_fetch_error ? 4'd0 : first_tag;
  end

endmodule
