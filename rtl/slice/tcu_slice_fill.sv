// Slice fill buffers

module tcu_slice_fill (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [4:0]   fill_slot,
  input  logic [127:0] fill_data,
  input  logic         fill_error,
  input  logic         fill_last,
  output logic         fill_credit,

  output logic         ready,
  output logic [4:0]   ready_slot,
  output logic         ready_error,
  input  logic [1:0]   install_index,
  output logic [127:0] install_word,
  input  logic [1:0]   replay_index,
  output logic [127:0] replay_word,
  input  logic         release_buffer
);

  logic         beat_valid;
  logic [4:0]   beat_slot;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         beat_last;

  logic [1:0]   write_buffer_beat;
  logic         write_buffer;
  logic         handle_buffer;
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_error;
  logic [4:0]   buffer_slot [2];
  logic [127:0] buffer_word [2][4];

  // Register the fill bus
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_slot <= fill_slot;
    beat_data <= fill_data;
    beat_error <= fill_error;
    beat_last <= fill_last;
  end

  // Track the line being written
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_buffer_beat <= 2'd0;
      buffer_full <= 2'b00;
    end else begin
      if (beat_valid) begin
        write_buffer_beat <= beat_last ? 2'd0 : write_buffer_beat + 2'd1;
        if (beat_last) begin
          write_buffer <= !write_buffer;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (beat_valid && beat_last && write_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (release_buffer && handle_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // Line slot and error summary
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      if (beat_valid && write_buffer == 1'(b)) begin
        buffer_slot[b] <= beat_slot;
        buffer_error[b] <= beat_error || (write_buffer_beat != 2'd0 && buffer_error[b]);
      end
    end
  end

  // Beat storage
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic         beat_clk;
      logic [127:0] word;

      assign buffer_word[b][k] = word;

      tcu_clock_gate u_gate (
        .clk      (clk_core),
        .enable   (beat_valid && write_buffer == 1'(b) && write_buffer_beat == 2'(k)),
        .scan_en  (scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        word <= beat_data;
      end
    end
  end

  // Hand lines to the sequencer in arrival order
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      handle_buffer <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      if (release_buffer) begin
        handle_buffer <= !handle_buffer;
      end
      fill_credit <= release_buffer;
    end
  end

  assign ready = buffer_full[handle_buffer];
  assign ready_slot = buffer_slot[handle_buffer];
  assign ready_error = buffer_error[handle_buffer];
  assign install_word = buffer_word[handle_buffer][install_index];
  assign replay_word = buffer_word[handle_buffer][replay_index];

endmodule
