// Register block and fault record

module tcu_top_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Access from the ring node, held while its request is up
  input  logic         ring_request,
  input  logic         ring_write,
  input  logic [7:0]   ring_addr,
  input  logic [31:0]  ring_data,
  output logic         ring_ack,
  output logic         ring_error,
  output logic [31:0]  ring_read_data,

  // Fault reports and parity errors
  input  logic         flt_valid,
  input  logic [39:4]  flt_addr,
  input  logic [7:0]   flt_id,
  input  logic         flt_write,
  input  logic [3:0]   flt_ptag,
  input  logic [3:0]   flt_atag,
  input  logic         flt_fetch_error,
  input  logic [3:0]   parity_error,

  // Configuration
  output logic [31:0]  master_mode,
  output logic [39:6]  tag_base,
  output logic [39:12] check_base,
  output logic [39:12] check_limit,
  output logic         invalidate,
  output logic         irq_level
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_COMMAND       = 8'h02;
  localparam logic [7:0] ADDR_MASTER_MODE   = 8'h04;
  localparam logic [7:0] ADDR_TAG_BASE_LO   = 8'h05;
  localparam logic [7:0] ADDR_TAG_BASE_HI   = 8'h06;
  localparam logic [7:0] ADDR_CHK_BASE_LO   = 8'h07;
  localparam logic [7:0] ADDR_CHK_BASE_HI   = 8'h08;
  localparam logic [7:0] ADDR_CHK_LIMIT_LO  = 8'h09;
  localparam logic [7:0] ADDR_CHK_LIMIT_HI  = 8'h0A;
  localparam logic [7:0] ADDR_FAULT_STATUS  = 8'h10;
  localparam logic [7:0] ADDR_FAULT_ADDR_LO = 8'h11;
  localparam logic [7:0] ADDR_FAULT_ADDR_HI = 8'h12;
  localparam logic [7:0] ADDR_FAULT_INFO    = 8'h13;
  localparam logic [7:0] ADDR_PARITY_ERRORS = 8'h14;
  localparam logic [31:0] UNIT_ID           = 32'h5443_0001;

  logic        request_synced;
  logic        armed;
  logic        start;
  logic        write_strobe;
  logic        mapped;
  logic [31:0] read_value;

  logic        irq_enable;
  logic        fault_valid;
  logic        fault_overflow;
  logic [15:0] fault_count;
  logic [39:4] fault_addr;
  logic [7:0]  fault_id;
  logic        fault_write;
  logic        fault_cause;
  logic [3:0]  fault_ptag;
  logic [3:0]  fault_atag;
  logic [15:0] parity_count;
  logic [39:32] tag_base_high;
  logic [31:6]  tag_base_low;
  logic [39:32] check_base_high;
  logic [31:12] check_base_low;
  logic [39:32] check_limit_high;
  logic [31:12] check_limit_low;

  logic        report_valid;
  logic [39:4] report_addr;
  logic [7:0]  report_id;
  logic        report_write;
  logic [3:0]  report_ptag;
  logic [3:0]  report_atag;
  logic        report_fetch_error;
  logic [3:0]  parity_pulse;

  assign tag_base = {tag_base_high, tag_base_low};
  assign check_base = {check_base_high, check_base_low};
  assign check_limit = {check_limit_high, check_limit_low};

  // Synchronize the ring request
  tcu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .async_in(ring_request),
    .sync_out(request_synced)
  );

  // A request still up from before a core reset is ignored until it has been seen low, because the ring may
  // already have answered it with an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      armed <= armed | !request_synced;
      if (start) begin
        ring_ack <= 1'b1;
      end else if (!request_synced) begin
        ring_ack <= 1'b0;
      end
    end
  end

  assign start = armed & request_synced & !ring_ack;
  assign write_strobe = start & ring_write;

  // Decode the register map
  always_comb begin
    mapped = 1'b1;
    case (ring_addr)
      ADDR_ID:            read_value = UNIT_ID;
      ADDR_CONTROL:       read_value = {31'd0, irq_enable};
      ADDR_COMMAND:       read_value = 32'd0;
      ADDR_MASTER_MODE:   read_value = master_mode;
      ADDR_TAG_BASE_LO:   read_value = {tag_base_low, 6'd0};
      ADDR_TAG_BASE_HI:   read_value = {24'd0, tag_base_high};
      ADDR_CHK_BASE_LO:   read_value = {check_base_low, 12'd0};
      ADDR_CHK_BASE_HI:   read_value = {24'd0, check_base_high};
      ADDR_CHK_LIMIT_LO:  read_value = {check_limit_low, 12'd0};
      ADDR_CHK_LIMIT_HI:  read_value = {24'd0, check_limit_high};
      ADDR_FAULT_STATUS:  read_value = {fault_count, 14'd0, fault_overflow, fault_valid};
      ADDR_FAULT_ADDR_LO: read_value = {fault_addr[31:4], 4'd0};
      ADDR_FAULT_ADDR_HI: read_value = {24'd0, fault_addr[39:32]};
      ADDR_FAULT_INFO:    read_value = {8'd0, fault_atag, fault_ptag, 3'd0, fault_cause, 3'd0, fault_write, fault_id};
      ADDR_PARITY_ERRORS: read_value = {16'd0, parity_count};
      default: begin
        read_value = 32'd0;
        mapped = 1'b0;
      end
    endcase
  end

  // Hold the answer while the acknowledge is up
  logic answer_clk;

  tcu_clock_gate u_answer_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ring_error     <= !mapped;
    ring_read_data <= read_value;
  end

  // Register writes
  logic write_control;
  logic write_master_mode;
  logic write_tag_base_low;
  logic write_tag_base_high;
  logic write_check_base_low;
  logic write_check_base_high;
  logic write_check_limit_low;
  logic write_check_limit_high;

  assign write_control = write_strobe & (ring_addr == ADDR_CONTROL);
  assign write_master_mode = write_strobe & (ring_addr == ADDR_MASTER_MODE);
  assign write_tag_base_low = write_strobe & (ring_addr == ADDR_TAG_BASE_LO);
  assign write_tag_base_high = write_strobe & (ring_addr == ADDR_TAG_BASE_HI);
  assign write_check_base_low = write_strobe & (ring_addr == ADDR_CHK_BASE_LO);
  assign write_check_base_high = write_strobe & (ring_addr == ADDR_CHK_BASE_HI);
  assign write_check_limit_low = write_strobe & (ring_addr == ADDR_CHK_LIMIT_LO);
  assign write_check_limit_high = write_strobe & (ring_addr == ADDR_CHK_LIMIT_HI);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable          <= 1'b0;
      tag_base_high     <= '0;
      check_base_high   <= '0;
      check_limit_high  <= '0;
      invalidate          <= 1'b0;
    end else begin
      if (write_control) begin
        irq_enable <= ring_data[0];
      end
      if (write_tag_base_high) begin
        tag_base_high <= ring_data[7:0];
      end
      if (write_check_base_high) begin
        check_base_high <= ring_data[7:0];
      end
      if (write_check_limit_high) begin
        check_limit_high <= ring_data[7:0];
      end
      invalidate <= write_strobe & (ring_addr == ADDR_COMMAND) & ring_data[0];
    end
  end

  // Wide configuration registers on gated clocks
  logic master_mode_clk;
  logic tag_base_clk;
  logic check_base_clk;
  logic check_limit_clk;

  tcu_clock_gate u_master_mode_gate (
    .clk      (clk),
    .enable   (write_master_mode | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(master_mode_clk)
  );

  tcu_clock_gate u_tag_base_gate (
    .clk      (clk),
    .enable   (write_tag_base_low | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(tag_base_clk)
  );

  tcu_clock_gate u_check_base_gate (
    .clk      (clk),
    .enable   (write_check_base_low | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(check_base_clk)
  );

  tcu_clock_gate u_check_limit_gate (
    .clk      (clk),
    .enable   (write_check_limit_low | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(check_limit_clk)
  );

  always_ff @(posedge master_mode_clk) begin
    if (!rst_n) begin
      master_mode <= '0;
    end else begin
      master_mode <= ring_data;
    end
  end

  always_ff @(posedge tag_base_clk) begin
    if (!rst_n) begin
      tag_base_low <= '0;
    end else begin
      tag_base_low <= ring_data[31:6];
    end
  end

  always_ff @(posedge check_base_clk) begin
    if (!rst_n) begin
      check_base_low <= '0;
    end else begin
      check_base_low <= ring_data[31:12];
    end
  end

  always_ff @(posedge check_limit_clk) begin
    if (!rst_n) begin
      check_limit_low <= '0;
    end else begin
      check_limit_low <= ring_data[31:12];
    end
  end

  // Register the fault and parity reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      parity_pulse <= '0;
    end else begin
      report_valid <= flt_valid;
      parity_pulse <= parity_error;
    end
  end

  always_ff @(posedge clk) begin
    report_addr        <= flt_addr;
    report_id          <= flt_id;
    report_write       <= flt_write;
    report_ptag        <= flt_ptag;
    report_atag        <= flt_atag;
    report_fetch_error <= flt_fetch_error;
  end

  // Record the first fault, a clear in the same cycle going first
  logic fault_clear;
  logic record_first;
  logic count_clk;
  logic record_clk;

  assign fault_clear = write_strobe & (ring_addr == ADDR_FAULT_STATUS) & ring_data[0];
  assign record_first = report_valid & (!fault_valid | fault_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid    <= 1'b0;
      fault_overflow <= 1'b0;
    end else if (fault_clear) begin
      fault_valid    <= report_valid;
      fault_overflow <= 1'b0;
    end else if (report_valid) begin
      fault_valid    <= 1'b1;
      fault_overflow <= fault_overflow | fault_valid;
    end
  end

  tcu_clock_gate u_count_gate (
    .clk      (clk),
    .enable   (report_valid | fault_clear | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      fault_count <= '0;
    end else if (fault_clear) begin
      fault_count <= {15'd0, report_valid};
    end else if (fault_count != 16'hFFFF) begin
      fault_count <= fault_count + 16'd1;
    end
  end

  tcu_clock_gate u_record_gate (
    .clk      (clk),
    .enable   (record_first | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      fault_addr  <= '0;
      fault_id    <= '0;
      fault_write <= 1'b0;
      fault_cause <= 1'b0;
      fault_ptag  <= '0;
      fault_atag  <= '0;
    end else begin
      fault_addr  <= report_addr;
      fault_id    <= report_id;
      fault_write <= report_write;
      fault_cause <= report_fetch_error;
      fault_ptag  <= report_ptag;
      fault_atag  <= report_atag;
    end
  end

  // Count parity errors, saturating, a clear in the same cycle going first
  logic        parity_clear;
  logic        parity_clk;
  logic [2:0]  parity_sum;
  logic [16:0] parity_total;

  assign parity_clear = write_strobe & (ring_addr == ADDR_PARITY_ERRORS);
  assign parity_sum = 3'(parity_pulse[0]) + 3'(parity_pulse[1]) + 3'(parity_pulse[2]) + 3'(parity_pulse[3]);
  assign parity_total = {1'b0, parity_count} + {14'd0, parity_sum};

  tcu_clock_gate u_parity_gate (
    .clk      (clk),
    .enable   ((|parity_pulse) | parity_clear | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    if (!rst_n) begin
      parity_count <= '0;
    end else if (parity_clear) begin
      parity_count <= {13'd0, parity_sum};
    end else begin
      parity_count <= parity_total[16] ? 16'hFFFF : parity_total[15:0];
    end
  end

  // Drive the interrupt level from a flop for the ring side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= fault_valid & irq_enable;
    end
  end

endmodule
