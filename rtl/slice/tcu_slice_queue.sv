// Slice lookup queue

module tcu_slice_queue (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lk_valid,
  input  logic        lk_invalidate,
  input  logic [4:0]  lk_entry,
  input  logic [39:9] lk_addr,
  input  logic [31:0] lk_mask,
  input  logic [3:0]  lk_ptag,
  output logic        lkc_credit,

  output logic        head_valid,
  output logic        head_invalidate,
  output logic [4:0]  head_entry,
  output logic [39:9] head_addr,
  output logic [31:0] head_mask,
  output logic [3:0]  head_ptag,
  input  logic        take,

  input  logic        retry_load,
  input  logic        retry_push,
  input  logic [4:0]  retry_entry,
  input  logic [39:9] retry_addr,
  input  logic [31:0] retry_mask,
  input  logic [3:0]  retry_ptag
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 72;

  logic             input_valid;
  logic             input_invalidate;
  logic [WIDTH-1:0] input_word;

  logic [WIDTH-1:0] fifo_word [DEPTH];
  logic [DEPTH-1:0] fifo_marker;
  logic [2:0]       fifo_read;
  logic [2:0]       fifo_write;
  logic [3:0]       fifo_count;
  logic             fifo_push;
  logic             fifo_pop;
  logic [DEPTH-1:0] fifo_load;

  logic [WIDTH-1:0] retry_word [2];
  logic             retry_read;
  logic             retry_write;
  logic [1:0]       retry_count;
  logic             retry_pop;

  logic             from_retry;
  logic             from_fifo;
  logic             from_input;
  logic [WIDTH-1:0] head_word;

  // Register the port
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    input_invalidate <= lk_invalidate;
    input_word <= {lk_entry, lk_addr, lk_mask, lk_ptag};
  end

  // Pick the oldest waiting item
  // A lookup sent back by the decision stage goes first. New items wait
  // behind it, so at most two lookups are ever in the retry buffer or E3.
  assign from_retry = retry_count != 2'd0;
  assign from_fifo = !from_retry && fifo_count != 4'd0;
  assign from_input = !from_retry && fifo_count == 4'd0 && input_valid;
  assign head_valid = from_retry || fifo_count != 4'd0 || input_valid;

  always_comb begin
    if (from_retry) begin
      head_word = retry_word[retry_read];
      head_invalidate = 1'b0;
    end else if (from_fifo) begin
      head_word = fifo_word[fifo_read];
      head_invalidate = fifo_marker[fifo_read];
    end else begin
      head_word = input_word;
      head_invalidate = input_invalidate;
    end
  end

  assign head_entry = head_word[71:67];
  assign head_addr = head_word[66:36];
  assign head_mask = head_word[35:4];
  assign head_ptag = head_word[3:0];

  // Move the input register into the FIFO unless it issues at once
  assign fifo_push = input_valid && !(take && from_input);
  assign fifo_pop = take && from_fifo;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fifo_read <= 3'd0;
      fifo_write <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    logic             entry_clk;
    logic [WIDTH-1:0] word;
    logic             marker;

    assign fifo_load[i] = fifo_push && fifo_write == 3'(i);
    assign fifo_word[i] = word;
    assign fifo_marker[i] = marker;

    tcu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (fifo_load[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= input_word;
      marker <= input_invalidate;
    end
  end

  // Retry buffer
  // The tail is written on every cycle in which E3 holds a lookup, and the
  // late retry decision only moves the pointer. The tail is always free then.
  assign retry_pop = take && from_retry;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retry_read <= 1'b0;
      retry_write <= 1'b0;
      retry_count <= 2'd0;
    end else begin
      if (retry_push) begin
        retry_write <= !retry_write;
      end
      if (retry_pop) begin
        retry_read <= !retry_read;
      end
      retry_count <= retry_count + {1'b0, retry_push} - {1'b0, retry_pop};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_retry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign retry_word[i] = word;

    tcu_clock_gate u_gate (
      .clk      (clk_core),
      .enable   (retry_load && retry_write == 1'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {retry_entry, retry_addr, retry_mask, retry_ptag};
    end
  end

  // Return a credit for each item leaving the FIFO or the input register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lkc_credit <= 1'b0;
    end else begin
      lkc_credit <= take && !from_retry;
    end
  end

endmodule
