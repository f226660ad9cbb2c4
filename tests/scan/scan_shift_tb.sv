// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 2
);

  localparam int FLUSH_MARGIN = 16;
  localparam int PATTERN_BITS = 256;
  localparam int PROGRESS_STEP = 2000;
  localparam int PRINT_LIMIT = 4;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                expected_length [CHAINS];
  int                expected_invert [CHAINS];
  int                measured_length [CHAINS];
  logic              flushed_level [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  logic [31:0]       generator [CHAINS];
  logic [CHAINS-1:0] history [];

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 10 ns
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Step one chain's pattern generator (xorshift32)
  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = generator[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    generator[chain] = state;
    return state[0];
  endfunction

  initial begin
    int longest;
    int flush_cycles;
    int total_cycles;
    int value;
    bit inputs_ok;
    bit failed;
    logic [CHAINS-1:0] next_in;
    logic expected;

    // Read each chain's length and inversion from the netlist trace
    inputs_ok = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_tb: no +length%0d given", chain);
        inputs_ok = 1'b0;
      end
      expected_length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_tb: no +invert%0d given", chain);
        inputs_ok = 1'b0;
      end
      expected_invert[chain] = value;
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
      measured_length[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      generator[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    if (!inputs_ok) begin
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("longest=%d", value) && value > longest) begin
      longest = value;
    end

    // Flush with zeros past the longest chain, then shift the patterns through it
    flush_cycles = longest + FLUSH_MARGIN;
    total_cycles = flush_cycles + longest + PATTERN_BITS;
    history = new[total_cycles];
    $display("scan_tb: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, total_cycles);

    // Stop a run that outlives its cycle count
    fork
      begin
        #((total_cycles + 100) * 10);
        $display("scan_tb: watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);

      // Drive the next bit of each chain, a one first after the flush
      next_in = '0;
      if (cycle >= flush_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          next_in[chain] = (cycle == flush_cycles) ? 1'b1 : next_bit(chain);
        end
      end
      scan_in = next_in;
      history[cycle] = next_in;
      #1;

      // Compare each scan_out with the bit shifted in one chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == flush_cycles - 1) begin
          flushed_level[chain] = scan_out[chain];
        end
        if (cycle >= flush_cycles && measured_length[chain] < 0 && scan_out[chain] !== flushed_level[chain]) begin
          measured_length[chain] = cycle - flush_cycles;
        end
        if (cycle >= flush_cycles && expected_length[chain] >= 0) begin
          expected = history[cycle - expected_length[chain]][chain] ^ expected_invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < PRINT_LIMIT) begin
              $display("scan_tb: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end

      if (cycle % PROGRESS_STEP == 0) begin
        $display("scan_tb: cycle %0d of %0d", cycle, total_cycles);
      end
    end

    // Report every chain
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = expected_length[chain] >= 0
          && measured_length[chain] == expected_length[chain]
          && int'(flushed_level[chain]) == expected_invert[chain]
          && mismatches[chain] == 0;
      $write("scan_tb: chain %0d length %0d netlist %0d inverting %0d netlist %0d mismatches %0d ",
             chain, measured_length[chain], expected_length[chain], flushed_level[chain],
             expected_invert[chain], mismatches[chain]);
      if (good) begin
        $display("ok");
      end else begin
        $display("FAIL");
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
