// Burst decode at the address handshake

module tcu_top_decode (
  // Burst as it arrives on the slave port
  input  logic [7:0]   id,
  input  logic [39:0]  addr,
  input  logic [7:0]   len,
  input  logic [2:0]   size,
  input  logic [1:0]   burst_type,

  // Checking configuration
  input  logic [31:0]  master_mode,
  input  logic [39:12] check_base,
  input  logic [39:12] check_limit,

  // Partial results, registered with the burst and finished by the lane
  output logic         mode_on,
  output logic         enforce,
  output logic [5:0]   window,
  output logic [7:0]   first_granule,
  output logic         incr,
  output logic [7:0]   plain_last,
  output logic [1:0]   sum_low,
  output logic         sum_carry,
  output logic [5:0]   sum_high,
  output logic [5:0]   sum_high_carried
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_WRAP  = 2'b10;

  logic [11:0] offset;
  logic [11:0] size_mask;
  logic [11:0] length_bytes;
  logic [11:0] wrap_mask;
  logic [11:0] first_byte;
  logic [11:0] plain_byte;
  logic [1:0]  mode;
  logic [3:0]  base_above;
  logic [3:0]  base_equal;
  logic [3:0]  limit_below;
  logic [3:1]  limit_equal;

  // Find the bytes the burst addresses in its 4 KB page
  assign offset = addr[11:0];
  assign size_mask = (12'd1 << size) - 12'd1;
  assign length_bytes = {4'd0, len} << size;
  assign wrap_mask = length_bytes | size_mask;

  always_comb begin
    case (burst_type)
      BURST_FIXED: begin
        first_byte = offset;
        plain_byte = offset | size_mask;
      end
      BURST_WRAP: begin
        first_byte = offset & ~wrap_mask;
        plain_byte = offset | wrap_mask;
      end
      default: begin
        first_byte = offset;
        plain_byte = offset | size_mask;
      end
    endcase
  end

  assign first_granule = first_byte[11:4];
  assign plain_last = plain_byte[11:4];
  assign incr = burst_type != BURST_FIXED && burst_type != BURST_WRAP;

  // Add the last INCR byte for every size at once and pick by size last, the upper half both ways
  // The size arrives with the address, and a shifter by size ahead of the adders left too little of the input
  // budget for the carry. The lane finishes the sum by selecting on the carry.
  logic [7:0][1:0] size_sum_low;
  logic [7:0]      size_sum_carry;
  logic [7:0][5:0] size_sum_high;
  logic [7:0][5:0] size_sum_high_carried;

  for (genvar step = 0; step < 8; step++) begin : g_size
    localparam logic [11:0] STEP_MASK = 12'((1 << step) - 1);

    logic [11:0] base;
    logic [11:0] length;
    logic [6:0]  low;

    assign base = offset | STEP_MASK;
    assign length = 12'({4'd0, len} << step);
    assign low = {1'b0, base[5:0]} + {1'b0, length[5:0]};
    assign size_sum_low[step] = low[5:4];
    assign size_sum_carry[step] = low[6];
    assign size_sum_high[step] = base[11:6] + length[11:6];
    assign size_sum_high_carried[step] = base[11:6] + length[11:6] + 6'd1;
  end

  assign sum_low = size_sum_low[size];
  assign sum_carry = size_sum_carry[size];
  assign sum_high = size_sum_high[size];
  assign sum_high_carried = size_sum_high_carried[size];

  // Compare the page against the window in two halves, finished by the lane
  // Each half is compared as two 7-bit parts, since a 14-bit compare mapped as one carry chain is too slow here.
  for (genvar part = 0; part < 4; part++) begin : g_part
    assign base_above[part] = addr[12 + 7*part +: 7] > check_base[12 + 7*part +: 7];
    assign base_equal[part] = addr[12 + 7*part +: 7] == check_base[12 + 7*part +: 7];
    assign limit_below[part] = addr[12 + 7*part +: 7] < check_limit[12 + 7*part +: 7];
  end

  for (genvar part = 1; part < 4; part++) begin : g_part_equal
    assign limit_equal[part] = addr[12 + 7*part +: 7] == check_limit[12 + 7*part +: 7];
  end

  assign window[0] = base_above[3] | (base_equal[3] & base_above[2]);
  assign window[1] = base_equal[3] & base_equal[2];
  assign window[2] = base_above[1] | (base_equal[1] & (base_above[0] | base_equal[0]));
  assign window[3] = limit_below[3] | (limit_equal[3] & limit_below[2]);
  assign window[4] = limit_equal[3] & limit_equal[2];
  assign window[5] = limit_below[1] | (limit_equal[1] & limit_below[0]);

  // Select the master's mode
  assign mode = master_mode[{id[7:4], 1'b0} +: 2];
  assign mode_on = mode != 2'd0;
  assign enforce = mode[0];

endmodule
