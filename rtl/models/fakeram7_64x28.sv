// Simulation model of fakeram7_64x28

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [0:63];

  // Fault injection: +atag_flip_set=S +atag_flip_read=N +atag_flip_bit=B
  // inverts bit B of the N-th read (from 1) of word S in every instance.
  // +atag_flip_count=C extends this to C reads from the N-th, and C = 0 to
  // every read from the N-th on. Writes are not counted. Without
  // +atag_flip_set nothing changes.
  bit flip_enable;
  int flip_set;
  int flip_read;
  int flip_bit;
  int flip_count;
  int read_count;

  initial begin
    flip_enable = 1'b0;
    flip_set = 0;
    flip_read = 1;
    flip_bit = 0;
    flip_count = 1;
    read_count = 0;
    if ($value$plusargs("atag_flip_set=%d", flip_set)) begin
      flip_enable = 1'b1;
    end
    void'($value$plusargs("atag_flip_read=%d", flip_read));
    void'($value$plusargs("atag_flip_bit=%d", flip_bit));
    void'($value$plusargs("atag_flip_count=%d", flip_count));
  end

  // Read returns the old word, even when the same cycle writes it
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (flip_enable && !we_in && int'(addr_in) == flip_set) begin
        read_count <= read_count + 1;
        if (read_count + 1 >= flip_read && (flip_count == 0 || read_count + 1 < flip_read + flip_count)) begin
          rd_out <= mem[addr_in] ^ (28'd1 << flip_bit);
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
