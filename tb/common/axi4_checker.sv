// AXI4 protocol checker

module axi4_checker #(
  parameter string NAME = "axi",
  parameter int ID_WIDTH = 8,
  parameter int ADDR_WIDTH = 40,
  parameter int DATA_WIDTH = 128,
  parameter int USER_WIDTH = 1,
  parameter bit HAS_WRITE = 1'b1,
  // Edges after rst_n falls before every valid and ready must be low. A
  // reset that is synchronized inside the design takes a few edges to act.
  parameter int RESET_GRACE = 6
) (
  input logic                    clk,
  input logic                    rst_n,

  input logic [ID_WIDTH-1:0]     awid,
  input logic [ADDR_WIDTH-1:0]   awaddr,
  input logic [7:0]              awlen,
  input logic [2:0]              awsize,
  input logic [1:0]              awburst,
  input logic                    awlock,
  input logic [3:0]              awcache,
  input logic [2:0]              awprot,
  input logic [3:0]              awqos,
  input logic [USER_WIDTH-1:0]   awuser,
  input logic                    awvalid,
  input logic                    awready,

  input logic [DATA_WIDTH-1:0]   wdata,
  input logic [DATA_WIDTH/8-1:0] wstrb,
  input logic                    wlast,
  input logic                    wvalid,
  input logic                    wready,

  input logic [ID_WIDTH-1:0]     bid,
  input logic [1:0]              bresp,
  input logic                    bvalid,
  input logic                    bready,

  input logic [ID_WIDTH-1:0]     arid,
  input logic [ADDR_WIDTH-1:0]   araddr,
  input logic [7:0]              arlen,
  input logic [2:0]              arsize,
  input logic [1:0]              arburst,
  input logic                    arlock,
  input logic [3:0]              arcache,
  input logic [2:0]              arprot,
  input logic [3:0]              arqos,
  input logic [USER_WIDTH-1:0]   aruser,
  input logic                    arvalid,
  input logic                    arready,

  input logic [ID_WIDTH-1:0]     rid,
  input logic [DATA_WIDTH-1:0]   rdata,
  input logic [1:0]              rresp,
  input logic                    rlast,
  input logic                    rvalid,
  input logic                    rready
);

  localparam int MAX_SIZE = $clog2(DATA_WIDTH / 8);

  // Checking starts once a reset has been seen
  bit armed = 1'b0;
  int reset_cycles = 0;

  // Previous cycle, for the stability rules
  bit aw_waiting = 1'b0;
  bit w_waiting = 1'b0;
  bit b_waiting = 1'b0;
  bit ar_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [ID_WIDTH+ADDR_WIDTH+8+3+2+1+4+3+4+USER_WIDTH-1:0] aw_held;
  logic [ID_WIDTH+ADDR_WIDTH+8+3+2+1+4+3+4+USER_WIDTH-1:0] ar_held;
  logic [DATA_WIDTH+DATA_WIDTH/8:0] w_held;
  logic [ID_WIDTH+1:0] b_held;
  logic [ID_WIDTH+DATA_WIDTH+2:0] r_held;

  // Outstanding transactions
  int aw_len[$];
  int aw_id[$];
  int w_burst_beats[$];
  int w_beat = 0;
  int writes_matched = 0;
  int b_allowed [int];
  int r_len [int][$];
  int r_beat [int];

  // Statistics
  int unsigned aw_count = 0;
  int unsigned ar_count = 0;
  int unsigned w_beats = 0;
  int unsigned r_beats = 0;
  int unsigned b_count = 0;

  function automatic bit address_legal(input logic [ADDR_WIDTH-1:0] addr, input logic [7:0] len,
                                       input logic [2:0] size, input logic [1:0] burst,
                                       output string reason);
    longint unsigned bytes;
    longint unsigned last;
    bytes = 64'd1 << size;
    reason = "";
    if (burst == 2'b11) begin
      reason = "reserved burst type";
      return 1'b0;
    end
    if (int'(size) > MAX_SIZE) begin
      reason = "size wider than the data bus";
      return 1'b0;
    end
    if (burst == 2'b10) begin
      if (!(len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15)) begin
        reason = "WRAP length not 2, 4, 8 or 16";
        return 1'b0;
      end
      if ((longint'(addr) & (bytes - 1)) != 0) begin
        reason = "unaligned WRAP address";
        return 1'b0;
      end
    end
    if (burst == 2'b00 && len > 8'd15) begin
      reason = "FIXED burst longer than 16 beats";
      return 1'b0;
    end
    if (burst == 2'b01) begin
      last = (longint'(addr) & ~(bytes - 1)) + (longint'(len) + 1) * bytes - 1;
      if ((last >> 12) != (longint'(addr) >> 12)) begin
        reason = "INCR burst crosses a 4 KB boundary";
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Match a complete write (address and data) for the B rule
  task automatic match_writes();
    while (aw_len.size() > 0 && w_burst_beats.size() > 0) begin
      if (w_burst_beats[0] != aw_len[0] + 1) begin
        $error("%s: write burst has %0d W beats, AWLEN gives %0d", NAME, w_burst_beats[0], aw_len[0] + 1);
      end
      if (b_allowed.exists(aw_id[0])) begin
        b_allowed[aw_id[0]] = b_allowed[aw_id[0]] + 1;
      end else begin
        b_allowed[aw_id[0]] = 1;
      end
      void'(aw_len.pop_front());
      void'(aw_id.pop_front());
      void'(w_burst_beats.pop_front());
      writes_matched++;
    end
  endtask

  task automatic clear_state();
    aw_len.delete();
    aw_id.delete();
    w_burst_beats.delete();
    w_beat = 0;
    b_allowed.delete();
    r_len.delete();
    r_beat.delete();
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    b_waiting = 1'b0;
    ar_waiting = 1'b0;
    r_waiting = 1'b0;
  endtask

  always @(posedge clk) begin
    string reason;
    int id;

    if (!rst_n) begin
      clear_state();
      if (reset_cycles < RESET_GRACE) begin
        reset_cycles++;
      end else begin
        armed = 1'b1;
        if (awvalid !== 1'b0 || arvalid !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0 ||
            (HAS_WRITE && wvalid !== 1'b0)) begin
          $error("%s: a valid is not low in reset (aw %b w %b b %b ar %b r %b)",
                 NAME, awvalid, wvalid, bvalid, arvalid, rvalid);
        end
        if (awready !== 1'b0 || arready !== 1'b0 || bready !== 1'b0 || rready !== 1'b0 ||
            (HAS_WRITE && wready !== 1'b0)) begin
          $error("%s: a ready is not low in reset (aw %b w %b b %b ar %b r %b)",
                 NAME, awready, wready, bready, arready, rready);
        end
      end
    end else if (armed) begin
      reset_cycles = 0;

      // Check for unknown handshake signals
      if ($isunknown({arvalid, arready, rvalid, rready})) begin
        $error("%s: unknown read valid or ready", NAME);
      end
      if (HAS_WRITE && $isunknown({awvalid, awready, wvalid, wready, bvalid, bready})) begin
        $error("%s: unknown write valid or ready", NAME);
      end

      // Check held transfers
      if (HAS_WRITE && aw_waiting) begin
        if (!awvalid) begin
          $error("%s: AWVALID dropped before AWREADY", NAME);
        end else if ({awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awuser} !== aw_held) begin
          $error("%s: AW payload changed while waiting for AWREADY", NAME);
        end
      end
      if (HAS_WRITE && w_waiting) begin
        if (!wvalid) begin
          $error("%s: WVALID dropped before WREADY", NAME);
        end else if ({wdata, wstrb, wlast} !== w_held) begin
          $error("%s: W payload changed while waiting for WREADY", NAME);
        end
      end
      if (HAS_WRITE && b_waiting) begin
        if (!bvalid) begin
          $error("%s: BVALID dropped before BREADY", NAME);
        end else if ({bid, bresp} !== b_held) begin
          $error("%s: B payload changed while waiting for BREADY", NAME);
        end
      end
      if (ar_waiting) begin
        if (!arvalid) begin
          $error("%s: ARVALID dropped before ARREADY", NAME);
        end else if ({arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, aruser} !== ar_held) begin
          $error("%s: AR payload changed while waiting for ARREADY", NAME);
        end
      end
      if (r_waiting) begin
        if (!rvalid) begin
          $error("%s: RVALID dropped before RREADY", NAME);
        end else if ({rid, rdata, rresp, rlast} !== r_held) begin
          $error("%s: R payload changed while waiting for RREADY", NAME);
        end
      end

      // Check write address
      if (HAS_WRITE && awvalid) begin
        if ($isunknown({awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos})) begin
          $error("%s: unknown AW payload", NAME);
        end
        if (!address_legal(awaddr, awlen, awsize, awburst, reason)) begin
          $error("%s: illegal write burst at %h: %s", NAME, awaddr, reason);
        end
      end
      if (HAS_WRITE && awvalid && awready) begin
        aw_len.push_back(int'(awlen));
        aw_id.push_back(int'(awid));
        aw_count++;
      end

      // Check write data and WLAST
      if (HAS_WRITE && wvalid) begin
        if ($isunknown(wlast)) begin
          $error("%s: unknown WLAST", NAME);
        end
      end
      if (HAS_WRITE && wvalid && wready) begin
        int burst_index;
        burst_index = w_burst_beats.size();
        w_beats++;
        if (burst_index < aw_len.size()) begin
          if (wlast !== (w_beat == aw_len[burst_index])) begin
            $error("%s: WLAST is %b on beat %0d of a %0d-beat write", NAME, wlast, w_beat, aw_len[burst_index] + 1);
          end
        end else if (w_beat > 255) begin
          $error("%s: more than 256 W beats without WLAST", NAME);
        end
        if (wlast) begin
          w_burst_beats.push_back(w_beat + 1);
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
      if (HAS_WRITE) begin
        match_writes();
      end

      // Check write response
      if (HAS_WRITE && bvalid) begin
        if ($isunknown({bid, bresp})) begin
          $error("%s: unknown B payload", NAME);
        end
      end
      if (HAS_WRITE && bvalid && bready) begin
        id = int'(bid);
        b_count++;
        if (!b_allowed.exists(id) || b_allowed[id] == 0) begin
          $error("%s: B with ID %h and no complete write of that ID", NAME, bid);
        end else begin
          b_allowed[id] = b_allowed[id] - 1;
        end
      end

      // Check read address
      if (arvalid) begin
        if ($isunknown({arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos})) begin
          $error("%s: unknown AR payload", NAME);
        end
        if (!address_legal(araddr, arlen, arsize, arburst, reason)) begin
          $error("%s: illegal read burst at %h: %s", NAME, araddr, reason);
        end
      end
      if (arvalid && arready) begin
        r_len[int'(arid)].push_back(int'(arlen));
        ar_count++;
      end

      // Check read data and RLAST
      if (rvalid) begin
        if ($isunknown({rid, rresp, rlast})) begin
          $error("%s: unknown R ID, response or RLAST", NAME);
        end
      end
      if (rvalid && rready) begin
        id = int'(rid);
        r_beats++;
        if (!r_len.exists(id) || r_len[id].size() == 0) begin
          $error("%s: R with ID %h and no read of that ID", NAME, rid);
        end else begin
          if (!r_beat.exists(id)) begin
            r_beat[id] = 0;
          end
          if (rlast !== (r_beat[id] == r_len[id][0])) begin
            $error("%s: RLAST is %b on beat %0d of a %0d-beat read, ID %h",
                   NAME, rlast, r_beat[id], r_len[id][0] + 1, rid);
          end
          if (rlast) begin
            void'(r_len[id].pop_front());
            r_beat[id] = 0;
          end else begin
            r_beat[id] = r_beat[id] + 1;
          end
        end
      end

      // Remember what must stay
      aw_waiting = HAS_WRITE && awvalid && !awready;
      aw_held = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awuser};
      w_waiting = HAS_WRITE && wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
      b_waiting = HAS_WRITE && bvalid && !bready;
      b_held = {bid, bresp};
      ar_waiting = arvalid && !arready;
      ar_held = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, aruser};
      r_waiting = rvalid && !rready;
      r_held = {rid, rdata, rresp, rlast};
    end
  end

  // Outstanding work, for the end of a test
  function automatic int reads_outstanding();
    int total;
    total = 0;
    foreach (r_len[id]) begin
      total += r_len[id].size();
    end
    return total;
  endfunction

  function automatic int writes_outstanding();
    int total;
    total = aw_len.size() + w_burst_beats.size();
    foreach (b_allowed[id]) begin
      total += b_allowed[id];
    end
    return total;
  endfunction

endmodule
