// Transaction table free entries

module tcu_top_entries #(
  parameter int LANE_LIMIT = 27
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       read_waiting,
  input  logic       write_waiting,
  input  logic       read_allocate,
  input  logic       write_allocate,
  output logic       read_ok,
  output logic [4:0] read_entry,
  output logic       write_ok,
  output logic [4:0] write_entry,

  input  logic       read_release,
  input  logic [4:0] read_release_entry,
  input  logic       write_release,
  input  logic [4:0] write_release_entry
);

  logic [31:0] free;
  logic [31:0] free_next;
  logic        any_free;
  logic        several_free;
  logic [31:0] lower_free;
  logic        last_free;
  logic        read_turn;
  logic        read_turn_next;
  logic [4:0]  read_entry_next;
  logic [4:0]  write_entry_next;
  logic [5:0]  read_held;
  logic [5:0]  write_held;
  logic [5:0]  read_held_next;
  logic [5:0]  write_held_next;
  logic        read_room;
  logic        write_room;

  // Pick the highest free entry for reads and the lowest for writes, a cycle ahead
  // The picks are kept in flops, since the entry goes to the router in the cycle that a lane takes its burst.
  always_comb begin
    read_entry_next = '0;
    for (int index = 0; index < 32; index++) begin
      if (free_next[index]) begin
        read_entry_next = 5'(index);
      end
    end
  end

  always_comb begin
    write_entry_next = '0;
    for (int index = 31; index >= 0; index--) begin
      if (free_next[index]) begin
        write_entry_next = 5'(index);
      end
    end
  end

  // Offer an entry only to a lane that holds fewer than LANE_LIMIT, and a last free entry only to the lane that
  // holds the turn
  // A lane whose bursts wait in the table for something other than an entry (reads for read staging, writes for
  // their W data) so leaves the other lane 32 - LANE_LIMIT entries, enough for its full rate.
  // The flags are kept in flops, because the lanes' take decision feeds the router in the same cycle.
  assign read_ok = any_free & read_room & (several_free | read_turn);
  assign write_ok = any_free & write_room & (several_free | !read_turn);

  // Pass the turn when its lane takes the last free entry, or has no burst waiting, or holds LANE_LIMIT entries
  // The turn stays with a waiting lane that may take an entry until it is served, so entries freed at any spacing
  // reach both lanes.
  assign last_free = any_free & !several_free;

  always_comb begin
    if (read_turn) begin
      read_turn_next = !((read_allocate & last_free) | !(read_waiting & read_room));
    end else begin
      read_turn_next = (write_allocate & last_free) | !(write_waiting & write_room);
    end
  end

  // Count the entries that each lane holds
  assign read_held_next = read_held + 6'(read_allocate) - 6'(read_release);
  assign write_held_next = write_held + 6'(write_allocate) - 6'(write_release);

  always_comb begin
    free_next = free;
    if (read_allocate) begin
      free_next[read_entry] = 1'b0;
    end
    if (write_allocate) begin
      free_next[write_entry] = 1'b0;
    end
    if (read_release) begin
      free_next[read_release_entry] = 1'b1;
    end
    if (write_release) begin
      free_next[write_release_entry] = 1'b1;
    end
  end

  // Find whether one or several entries will be free
  assign lower_free[0] = 1'b0;

  for (genvar index = 1; index < 32; index++) begin : g_lower
    assign lower_free[index] = |free_next[index-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free         <= '1;
      any_free     <= 1'b1;
      several_free <= 1'b1;
      read_turn    <= 1'b0;
      read_entry   <= 5'd31;
      write_entry  <= 5'd0;
      read_held    <= '0;
      write_held   <= '0;
      read_room    <= 1'b1;
      write_room   <= 1'b1;
    end else begin
      free         <= free_next;
      any_free     <= |free_next;
      several_free <= |(free_next & lower_free);
      read_turn    <= read_turn_next;
      read_entry   <= read_entry_next;
      write_entry  <= write_entry_next;
      read_held    <= read_held_next;
      write_held   <= write_held_next;
      read_room    <= read_held_next < 6'(LANE_LIMIT);
      write_room   <= write_held_next < 6'(LANE_LIMIT);
    end
  end

endmodule
