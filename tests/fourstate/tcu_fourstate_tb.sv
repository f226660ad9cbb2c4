// Four-state reset check of tcu_top

`timescale 1ps / 1ps

module tcu_fourstate_tb;

  // Clock periods (clk_core 909 ps, clk_ring 10 ns)
  localparam int CORE_LOW = 454;
  localparam int CORE_HIGH = 455;
  localparam int RING_HALF = 5000;

  // Reset lengths of the specification, 6 and 4 clk_ring periods
  localparam int POWER_UP = 2000;
  localparam int CORE_RESET_LENGTH = 60000;
  localparam int RING_RESET_LENGTH = 40000;

  // A register is in reset from the fifth edge after its reset pin falls, so its
  // output is first sampled at its reset value on the sixth.
  localparam int RESET_EDGES = 5;

  localparam int CLEAR_LIMIT = 96;
  localparam int IDLE_CYCLES = 300;
  localparam int RING_TIMEOUT = 12;
  localparam int WATCHDOG = 2000000;
  localparam int PRINT_LIMIT = 10;
  localparam logic [3:0] NODE_ID = 4'd9;
  localparam logic [31:0] UNIT_ID = 32'h5443_0001;

  // Checks
  localparam int CORE_KNOWN = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_CLEARING = 2;
  localparam int NOC_CLEARING = 3;
  localparam int CLEAR_TIME = 4;
  localparam int CORE_IDLE = 5;
  localparam int RING_KNOWN = 6;
  localparam int RING_RESET = 7;
  localparam int IRQ_LOW = 8;
  localparam int READ_ID = 9;
  localparam int WRITE_CONTROL = 10;
  localparam int READ_CONTROL = 11;
  localparam int CHECKS = 12;

  // Clocks, resets and scan
  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Cluster slave port
  logic [7:0]   s_axi_awid;
  logic [39:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awlock;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic [3:0]   s_axi_awqos;
  logic [3:0]   s_axi_awuser;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_arid;
  logic [39:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arlock;
  logic [3:0]   s_axi_arcache;
  logic [2:0]   s_axi_arprot;
  logic [3:0]   s_axi_arqos;
  logic [3:0]   s_axi_aruser;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // NoC master port
  logic [7:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // Tag-fetch master port
  logic [7:0]   tf_axi_arid;
  logic [39:0]  tf_axi_araddr;
  logic [7:0]   tf_axi_arlen;
  logic [2:0]   tf_axi_arsize;
  logic [1:0]   tf_axi_arburst;
  logic         tf_axi_arvalid;
  logic         tf_axi_arready;
  logic [7:0]   tf_axi_rid;
  logic [127:0] tf_axi_rdata;
  logic [1:0]   tf_axi_rresp;
  logic         tf_axi_rlast;
  logic         tf_axi_rvalid;
  logic         tf_axi_rready;

  // Register ring and interrupt
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_done;
  logic         ring_in_error;
  logic [3:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic         ring_out_error;
  logic [3:0]   ring_out_node;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [3:0]   ring_node_id;
  logic         fault_irq;

  tcu_top dut (.*);

  // Check results
  string check_name [CHECKS];
  int    samples [CHECKS];
  int    failures [CHECKS];
  bit    skip_reset;

  initial begin
    check_name[CORE_KNOWN]    = "clk_core control outputs known";
    check_name[CORE_RESET]    = "clk_core reset values in rst_core_n";
    check_name[CORE_CLEARING] = "s_axi readies and valids low in the clearing pass";
    check_name[NOC_CLEARING]  = "m_axi and tf_axi readies low in reset";
    check_name[CLEAR_TIME]    = "address readies rise within 96 cycles";
    check_name[CORE_IDLE]     = "clk_core idle values after the clearing pass";
    check_name[RING_KNOWN]    = "clk_ring control outputs known";
    check_name[RING_RESET]    = "clk_ring reset values in rst_ring_n";
    check_name[IRQ_LOW]       = "fault_irq low without a fault";
    check_name[READ_ID]       = "ring read of ID";
    check_name[WRITE_CONTROL] = "ring write of CONTROL";
    check_name[READ_CONTROL]  = "ring read of CONTROL";
    for (int i = 0; i < CHECKS; i++) begin
      samples[i] = 0;
      failures[i] = 0;
    end
    skip_reset = $test$plusargs("skip_reset");
  end

  // Record one failure
  task automatic fail(input int check, input string signal, input string expected, input string seen);
    failures[check]++;
    if (failures[check] <= PRINT_LIMIT) begin
      $display("FAIL %0.3f ns %s: expected %s, seen %s", $realtime / 1000.0, signal, expected, seen);
    end else if (failures[check] == PRINT_LIMIT + 1) begin
      $display("FAIL %0.3f ns further failures of '%s' not listed", $realtime / 1000.0, check_name[check]);
    end
  endtask

  // Compare one value, X and Z included
  task automatic expect_value(input int check, input string signal, input logic [39:0] seen,
                              input logic [39:0] expected);
    samples[check]++;
    if (seen !== expected) begin
      fail(check, signal, $sformatf("%0h", expected), $sformatf("%0h", seen));
    end
  endtask

  // Require every bit of a value to be 0 or 1
  task automatic expect_known(input int check, input string signal, input logic [127:0] seen);
    samples[check]++;
    if ($isunknown(seen)) begin
      fail(check, signal, "known", $sformatf("%0h", seen));
    end
  endtask

  // Drive the clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #CORE_LOW clk_core = 1'b1;
      #CORE_HIGH clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    forever begin
      #RING_HALF clk_ring = 1'b1;
      #RING_HALF clk_ring = 1'b0;
    end
  end

  // Follow the reset pins at the register inputs
  int         core_edges;
  logic [4:0] core_pin_history;
  logic [4:0] ring_pin_history;
  bit         core_armed;
  bit         ring_armed;
  bit         core_released;
  bit         clearing_done;
  bit         arready_seen;
  int         release_edge;

  initial begin
    core_edges = 0;
    core_pin_history = '1;
    ring_pin_history = '1;
    core_armed = 1'b0;
    ring_armed = 1'b0;
    core_released = 1'b0;
    clearing_done = 1'b0;
    arready_seen = 1'b0;
    release_edge = 0;
  end

  // Sample the clk_core outputs at every rising edge
  always @(posedge clk_core) begin
    logic in_reset;
    int   since_release;

    core_edges++;
    in_reset = (core_pin_history[4] === 1'b0);
    if ($realtime > POWER_UP && !core_released && rst_core_n === 1'b1) begin
      core_released = 1'b1;
      release_edge = core_edges;
      $display("%0.3f ns: first clk_core edge with rst_core_n high", $realtime / 1000.0);
    end
    since_release = core_edges - release_edge;

    if (in_reset && !core_armed) begin
      core_armed = 1'b1;
      $display("%0.3f ns: clk_core registers in reset, checking outputs", $realtime / 1000.0);
    end
    if (!core_armed && $realtime > POWER_UP + (RESET_EDGES + 1) * (CORE_HIGH + CORE_LOW)) begin
      core_armed = 1'b1;
      $display("%0.3f ns: clk_core reset not seen at the registers, checking outputs", $realtime / 1000.0);
    end

    if (core_armed) begin
      // Check every valid and ready
      expect_known(CORE_KNOWN, "s_axi_awready", s_axi_awready);
      expect_known(CORE_KNOWN, "s_axi_wready", s_axi_wready);
      expect_known(CORE_KNOWN, "s_axi_arready", s_axi_arready);
      expect_known(CORE_KNOWN, "s_axi_bvalid", s_axi_bvalid);
      expect_known(CORE_KNOWN, "s_axi_rvalid", s_axi_rvalid);
      expect_known(CORE_KNOWN, "m_axi_awvalid", m_axi_awvalid);
      expect_known(CORE_KNOWN, "m_axi_wvalid", m_axi_wvalid);
      expect_known(CORE_KNOWN, "m_axi_arvalid", m_axi_arvalid);
      expect_known(CORE_KNOWN, "m_axi_bready", m_axi_bready);
      expect_known(CORE_KNOWN, "m_axi_rready", m_axi_rready);
      expect_known(CORE_KNOWN, "tf_axi_arvalid", tf_axi_arvalid);
      expect_known(CORE_KNOWN, "tf_axi_rready", tf_axi_rready);

      // Check the fields that a valid qualifies
      if (s_axi_bvalid === 1'b1) begin
        expect_known(CORE_KNOWN, "s_axi_bid", s_axi_bid);
        expect_known(CORE_KNOWN, "s_axi_bresp", s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known(CORE_KNOWN, "s_axi_rid", s_axi_rid);
        expect_known(CORE_KNOWN, "s_axi_rresp", s_axi_rresp);
        expect_known(CORE_KNOWN, "s_axi_rlast", s_axi_rlast);
      end
      if (m_axi_awvalid === 1'b1) begin
        expect_known(CORE_KNOWN, "m_axi_awid", m_axi_awid);
        expect_known(CORE_KNOWN, "m_axi_awaddr", m_axi_awaddr);
        expect_known(CORE_KNOWN, "m_axi_awlen", m_axi_awlen);
        expect_known(CORE_KNOWN, "m_axi_awsize", m_axi_awsize);
        expect_known(CORE_KNOWN, "m_axi_awburst", m_axi_awburst);
      end
      if (m_axi_wvalid === 1'b1) begin
        expect_known(CORE_KNOWN, "m_axi_wlast", m_axi_wlast);
        expect_known(CORE_KNOWN, "m_axi_wstrb", m_axi_wstrb);
      end
      if (m_axi_arvalid === 1'b1) begin
        expect_known(CORE_KNOWN, "m_axi_arid", m_axi_arid);
        expect_known(CORE_KNOWN, "m_axi_araddr", m_axi_araddr);
        expect_known(CORE_KNOWN, "m_axi_arlen", m_axi_arlen);
        expect_known(CORE_KNOWN, "m_axi_arsize", m_axi_arsize);
        expect_known(CORE_KNOWN, "m_axi_arburst", m_axi_arburst);
      end
      if (tf_axi_arvalid === 1'b1) begin
        expect_known(CORE_KNOWN, "tf_axi_arid", tf_axi_arid);
        expect_known(CORE_KNOWN, "tf_axi_araddr", tf_axi_araddr);
        expect_known(CORE_KNOWN, "tf_axi_arlen", tf_axi_arlen);
        expect_known(CORE_KNOWN, "tf_axi_arsize", tf_axi_arsize);
        expect_known(CORE_KNOWN, "tf_axi_arburst", tf_axi_arburst);
      end
    end

    // Time the end of the clearing pass
    // A value sampled at an edge was set by the edge before, so the rise counts one cycle less.
    if (core_released && !in_reset && !clearing_done && s_axi_awready === 1'b1) begin
      clearing_done = 1'b1;
      samples[CLEAR_TIME]++;
      $display("%0.3f ns: s_axi_awready rose %0d cycles after release", $realtime / 1000.0, since_release - 1);
      if (since_release - 1 > CLEAR_LIMIT) begin
        fail(CLEAR_TIME, "s_axi_awready", "a rise within 96 cycles", $sformatf("%0d cycles", since_release - 1));
      end
    end
    if (core_released && !in_reset && !arready_seen && s_axi_arready === 1'b1) begin
      arready_seen = 1'b1;
      samples[CLEAR_TIME]++;
      $display("%0.3f ns: s_axi_arready rose %0d cycles after release", $realtime / 1000.0, since_release - 1);
      if (since_release - 1 > CLEAR_LIMIT) begin
        fail(CLEAR_TIME, "s_axi_arready", "a rise within 96 cycles", $sformatf("%0d cycles", since_release - 1));
      end
    end
    if (core_released && since_release - 1 == CLEAR_LIMIT) begin
      if (!clearing_done) begin
        samples[CLEAR_TIME]++;
        fail(CLEAR_TIME, "s_axi_awready", "1 within 96 cycles", $sformatf("%b", s_axi_awready));
      end
      if (!arready_seen) begin
        samples[CLEAR_TIME]++;
        fail(CLEAR_TIME, "s_axi_arready", "1 within 96 cycles", $sformatf("%b", s_axi_arready));
      end
    end

    // Check the values while the registers are in reset and while the clearing pass runs
    if (in_reset || (core_armed && core_released && !clearing_done)) begin
      int check;
      check = in_reset ? CORE_RESET : CORE_CLEARING;
      expect_value(check, "s_axi_awready", s_axi_awready, 0);
      expect_value(check, "s_axi_arready", s_axi_arready, 0);
      expect_value(check, "s_axi_wready", s_axi_wready, 0);
      expect_value(check, "s_axi_bvalid", s_axi_bvalid, 0);
      expect_value(check, "s_axi_rvalid", s_axi_rvalid, 0);
      expect_value(check, "m_axi_awvalid", m_axi_awvalid, 0);
      expect_value(check, "m_axi_wvalid", m_axi_wvalid, 0);
      expect_value(check, "m_axi_arvalid", m_axi_arvalid, 0);
      expect_value(check, "tf_axi_arvalid", tf_axi_arvalid, 0);
    end

    // Check the NoC and tag-fetch readies, which may rise before the clearing pass ends
    if (in_reset) begin
      expect_value(NOC_CLEARING, "m_axi_bready", m_axi_bready, 0);
      expect_value(NOC_CLEARING, "m_axi_rready", m_axi_rready, 0);
      expect_value(NOC_CLEARING, "tf_axi_rready", tf_axi_rready, 0);
    end

    // Check the idle values, since no transfer is offered
    if (clearing_done) begin
      expect_value(CORE_IDLE, "s_axi_bvalid", s_axi_bvalid, 0);
      expect_value(CORE_IDLE, "s_axi_rvalid", s_axi_rvalid, 0);
      expect_value(CORE_IDLE, "m_axi_awvalid", m_axi_awvalid, 0);
      expect_value(CORE_IDLE, "m_axi_wvalid", m_axi_wvalid, 0);
      expect_value(CORE_IDLE, "m_axi_arvalid", m_axi_arvalid, 0);
      expect_value(CORE_IDLE, "tf_axi_arvalid", tf_axi_arvalid, 0);
      expect_value(CORE_IDLE, "m_axi_bready", m_axi_bready, 1);
      expect_value(CORE_IDLE, "m_axi_rready", m_axi_rready, 1);
      expect_value(CORE_IDLE, "tf_axi_rready", tf_axi_rready, 1);
    end

    core_pin_history = {core_pin_history[3:0], rst_core_n};
  end

  // Sample the clk_ring outputs at every rising edge
  always @(posedge clk_ring) begin
    logic in_reset;

    in_reset = (ring_pin_history[4] === 1'b0);
    if (in_reset && !ring_armed) begin
      ring_armed = 1'b1;
      $display("%0.3f ns: clk_ring registers in reset, checking outputs", $realtime / 1000.0);
    end
    if (!ring_armed && $realtime > POWER_UP + (RESET_EDGES + 1) * 2 * RING_HALF) begin
      ring_armed = 1'b1;
      $display("%0.3f ns: clk_ring reset not seen at the registers, checking outputs", $realtime / 1000.0);
    end

    if (ring_armed) begin
      expect_known(RING_KNOWN, "ring_out_valid", ring_out_valid);
      expect_known(RING_KNOWN, "fault_irq", fault_irq);
      expect_value(IRQ_LOW, "fault_irq", fault_irq, 0);
      if (ring_out_valid === 1'b1) begin
        expect_known(RING_KNOWN, "ring_out_write", ring_out_write);
        expect_known(RING_KNOWN, "ring_out_done", ring_out_done);
        expect_known(RING_KNOWN, "ring_out_error", ring_out_error);
        expect_known(RING_KNOWN, "ring_out_node", ring_out_node);
        expect_known(RING_KNOWN, "ring_out_addr", ring_out_addr);
        expect_known(RING_KNOWN, "ring_out_data", ring_out_data);
      end
    end

    if (in_reset) begin
      expect_value(RING_RESET, "ring_out_valid", ring_out_valid, 0);
      expect_value(RING_RESET, "fault_irq", fault_irq, 0);
    end

    ring_pin_history = {ring_pin_history[3:0], rst_ring_n};
  end

  // Send one ring request to this node and check its answer
  task automatic ring_access(input int check, input bit write, input logic [7:0] addr,
                             input logic [31:0] data, input logic [31:0] expected);
    int waited;
    bit answered;

    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_done  <= 1'b0;
    ring_in_error <= 1'b0;
    ring_in_node  <= NODE_ID;
    ring_in_addr  <= addr;
    ring_in_data  <= data;

    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'bx;
    ring_in_done  <= 1'bx;
    ring_in_error <= 1'bx;
    ring_in_node  <= 4'bx;
    ring_in_addr  <= 8'bx;
    ring_in_data  <= 32'bx;

    answered = 1'b0;
    waited = 1;
    while (!answered && waited <= RING_TIMEOUT) begin
      @(posedge clk_ring);
      if (ring_out_valid === 1'b1) begin
        answered = 1'b1;
      end else begin
        waited++;
      end
    end

    samples[check]++;
    if (!answered) begin
      fail(check, "ring_out_valid", "an answer within 12 clk_ring cycles", $sformatf("%b", ring_out_valid));
      return;
    end
    $display("%0.3f ns: %s answered after %0d clk_ring cycles, data %h, error %b", $realtime / 1000.0,
             check_name[check], waited, ring_out_data, ring_out_error);
    expect_value(check, "ring_out_done", ring_out_done, 1);
    expect_value(check, "ring_out_error", ring_out_error, 0);
    expect_value(check, "ring_out_write", ring_out_write, write);
    expect_value(check, "ring_out_node", ring_out_node, NODE_ID);
    expect_value(check, "ring_out_addr", ring_out_addr, addr);
    expect_value(check, "ring_out_data", ring_out_data, expected);
  endtask

  // Print the result of every check and finish
  task automatic finish_run;
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    $display("Results:");
    for (int i = 0; i < CHECKS; i++) begin
      if (samples[i] == 0) begin
        failed++;
        $display("  FAIL %s: never sampled", check_name[i]);
      end else if (failures[i] != 0) begin
        failed++;
        $display("  FAIL %s: %0d of %0d samples failed", check_name[i], failures[i], samples[i]);
      end else begin
        passed++;
        $display("  pass %s: %0d samples", check_name[i], samples[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  endtask

  // Stop a run that hangs
  initial begin
    #WATCHDOG;
    $display("FAIL %0.3f ns watchdog: the run did not finish", $realtime / 1000.0);
    samples[CORE_KNOWN]++;
    failures[CORE_KNOWN]++;
    finish_run();
  end

  // Run the reset sequence, the idle cycles and the ring accesses
  initial begin
    #POWER_UP;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    tf_axi_rvalid = 1'b0;
    ring_in_valid = 1'b0;
    ring_node_id = NODE_ID;
    if (skip_reset) begin
      rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
      $display("%0.3f ns: resets held high (+skip_reset), this run must fail", $realtime / 1000.0);
    end else begin
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      $display("%0.3f ns: rst_core_n and rst_ring_n asserted", $realtime / 1000.0);
    end

    // Release the ring reset first, then the core reset
    #RING_RESET_LENGTH;
    rst_ring_n = 1'b1;
    $display("%0.3f ns: rst_ring_n released", $realtime / 1000.0);
    #(CORE_RESET_LENGTH - RING_RESET_LENGTH);
    rst_core_n = 1'b1;
    $display("%0.3f ns: rst_core_n released", $realtime / 1000.0);

    // Bring the far ends out of reset with their readies high
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_arready = 1'b1;
    tf_axi_arready = 1'b1;

    // Wait for the clearing pass
    for (int cycle = 0; cycle < CLEAR_LIMIT + 8 && !clearing_done; cycle++) begin
      @(posedge clk_core);
    end
    if (!clearing_done) begin
      $display("%0.3f ns: clearing pass not seen to end", $realtime / 1000.0);
    end

    // Stay idle for a few hundred cycles
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("%0.3f ns: %0d idle clk_core cycles checked", $realtime / 1000.0, IDLE_CYCLES);

    // Read ID, write CONTROL and read it back over the ring
    ring_access(READ_ID, 1'b0, 8'h00, 32'bx, UNIT_ID);
    ring_access(WRITE_CONTROL, 1'b1, 8'h01, 32'h0000_0001, 32'h0000_0001);
    ring_access(READ_CONTROL, 1'b0, 8'h01, 32'bx, 32'h0000_0001);

    // Keep checking for a little longer with IRQ_ENABLE set
    repeat (40) @(posedge clk_core);
    finish_run();
  end

endmodule
