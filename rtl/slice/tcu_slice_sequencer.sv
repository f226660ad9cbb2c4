// Slice SRAM sequencer

module tcu_slice_sequencer (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic         head_invalidate,
  input  logic [39:9]  head_addr,
  output logic         take,
  output logic         issue_lookup,
  output logic         issue_replay,
  output logic         issue_probe,
  output logic         lkc_busy,

  input  logic         e3_replay,
  input  logic         probe_usable0,
  input  logic         probe_usable1,
  input  logic         probe_hit0,
  input  logic         probe_hit1,
  input  logic         e4_hit,
  input  logic [5:0]   e4_set,
  input  logic         e4_way,

  input  logic         fill_ready,
  input  logic [4:0]   fill_ready_slot,
  input  logic         fill_ready_error,
  output logic [1:0]   fill_write_index,
  input  logic [127:0] fill_word,
  output logic         fill_release,
  output logic [28:0]  handle_line,
  output logic         handle_error,

  input  logic         mmt_read_open,
  input  logic [28:0]  mmt_read_line,
  output logic         mmt_close_all,
  output logic         mmt_close_one,
  output logic [4:0]   mmt_close_slot,
  output logic         mmt_release,
  output logic [4:0]   mmt_release_slot,

  output logic         waiter_snapshot,
  output logic [4:0]   waiter_snapshot_slot,
  input  logic         waiter_pending,
  output logic         waiter_take,

  output logic [1:0]   atag_enable,
  output logic [1:0]   atag_write,
  output logic [5:0]   atag_address,
  output logic [27:0]  atag_data,
  output logic [1:0]   line_enable,
  output logic [1:0]   line_write,
  output logic [7:0]   line_address,
  output logic [127:0] line_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PROBE = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] WRITE = 3'd3;
  localparam logic [2:0] SNAP = 3'd4;
  localparam logic [2:0] REPLAY = 3'd5;

  logic [2:0]  state;
  logic [1:0]  write_beat;
  logic [4:0]  handle_slot;
  logic        choice;
  logic        victim;
  logic        clear_other;
  logic [5:0]  handle_set;
  logic [20:0] handle_tag;
  logic        installing;
  logic        start;
  logic        install;
  logic        finish;
  logic        install_first;
  logic        install_last;

  logic        pass_done;
  logic        clearing;
  logic [5:0]  clear_set;
  logic        clear_last;
  logic        slot_free;
  logic        marker_take;
  logic        lookup_take;

  logic [63:0] lru;

  assign handle_set = handle_line[7:2];
  assign handle_tag = handle_line[28:8];
  assign installing = state == PROBE || state == WAIT || state == WRITE;
  assign install_first = state == WRITE && write_beat == 2'd0;
  assign install_last = state == WRITE && write_beat == 2'd3;

  // Share the E2 slot
  // The clearing pass has every slot. An install and waiter replays come next
  // and hold back new SRAM reads, so a lookup that has read the SRAMs always
  // reaches E5 or the waiter buffer without a stall. A replay reads the fill
  // buffer, not the SRAMs, so it can share a cycle with an install write.
  assign waiter_take = (state == WRITE || state == REPLAY) && waiter_pending && !clearing;
  assign slot_free = !clearing && !installing && !waiter_take;
  assign marker_take = slot_free && head_valid && head_invalidate;
  assign lookup_take = slot_free && head_valid && !head_invalidate;
  assign take = marker_take || lookup_take;
  assign issue_lookup = lookup_take;
  assign issue_replay = waiter_take;
  assign issue_probe = state == PROBE;

  // Start on a complete line
  // An invalidate at the head goes first, so the line of a closed entry is
  // never installed after the clearing pass.
  assign start = state == IDLE && fill_ready && !clearing && !(head_valid && head_invalidate);
  assign install = mmt_read_open && !fill_ready_error;
  assign finish = state == REPLAY && !waiter_pending && !e3_replay;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      write_beat <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= install ? PROBE : SNAP;
          end
        end
        PROBE: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= WRITE;
          write_beat <= 2'd0;
        end
        WRITE: begin
          write_beat <= write_beat + 2'd1;
          if (write_beat == 2'd3) begin
            state <= REPLAY;
          end
        end
        SNAP: begin
          state <= REPLAY;
        end
        REPLAY: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Line context
  always_ff @(posedge clk_core) begin
    if (start) begin
      handle_slot <= fill_ready_slot;
      handle_error <= fill_ready_error;
      handle_line <= mmt_read_line;
    end
  end

  // Choose the victim from the probe read
  // A line fetched again after a parity error may still be valid in its
  // way, so that way is rewritten. Otherwise an invalid or parity-failing
  // way goes first, else the LRU way. The other way is cleared as well when
  // its word is not usable, so that a line never stays valid in both ways.
  always_comb begin
    if (probe_hit0) begin
      choice = 1'b0;
    end else if (probe_hit1) begin
      choice = 1'b1;
    end else if (!probe_usable0) begin
      choice = 1'b0;
    end else if (!probe_usable1) begin
      choice = 1'b1;
    end else begin
      choice = lru[handle_set];
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == WAIT) begin
      victim <= choice;
      clear_other <= choice ? !probe_usable0 : !probe_usable1;
    end
  end

  // LRU, one bit per set naming the way to replace
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (install_last) begin
      lru[handle_set] <= !victim;
    end else if (e4_hit) begin
      lru[e4_set] <= !e4_way;
    end
  end

  // Miss-merge entry and waiter control
  // An entry that is not installed closes when its line is taken up, and the
  // snapshot follows. An installed entry stays open until its tag is written,
  // but the last lookup that can merge decides during the probe, so the
  // snapshot is taken in the cycle after it.
  assign mmt_close_all = marker_take;
  assign mmt_close_one = (start && !install) || install_last;
  assign mmt_close_slot = state == IDLE ? fill_ready_slot : handle_slot;
  assign mmt_release = finish;
  assign mmt_release_slot = handle_slot;
  assign waiter_snapshot = state == WAIT || state == SNAP;
  assign waiter_snapshot_slot = handle_slot;
  assign fill_release = finish;
  assign fill_write_index = write_beat;

  // Clearing pass over the 64 sets
  assign clear_last = clear_set == 6'd63;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      clear_set <= 6'd0;
    end else if (!pass_done) begin
      clear_set <= clear_set + 6'd1;
      if (clear_last) begin
        pass_done <= 1'b1;
      end
    end else if (marker_take) begin
      pass_done <= 1'b0;
      clear_set <= 6'd0;
    end
  end

  assign clearing = !pass_done;

  // Port copy of the pass flag
  // The port has a flop of its own, since the internal flag fans out to the
  // SRAM controls and would keep a shared flop away from the pin. The
  // internal flag is held inverted so that synthesis cannot merge the two.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lkc_busy <= 1'b1;
    end else begin
      lkc_busy <= clearing ? !clear_last : marker_take;
    end
  end

  // Address-tag SRAM ports
  // The install writes the victim invalid first and the new tag valid last.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      atag_enable[w] = rst_n && (clearing || lookup_take || state == PROBE ||
                                 (install_first && (victim == 1'(w) || clear_other)) ||
                                 (install_last && victim == 1'(w)));
      atag_write[w] = clearing || state == WRITE;
      line_enable[w] = rst_n && (lookup_take || (state == WRITE && victim == 1'(w)));
      line_write[w] = state == WRITE;
    end
  end

  always_comb begin
    if (clearing) begin
      atag_address = clear_set;
    end else if (installing) begin
      atag_address = handle_set;
    end else begin
      atag_address = head_addr[18:13];
    end
  end

  assign atag_data = install_last ? {5'd0, ^{1'b1, handle_tag}, 1'b1, handle_tag} : 28'd0;

  // Tag-line SRAM ports
  assign line_address = state == WRITE ? {handle_set, write_beat} : {head_addr[18:13], head_addr[10:9]};
  assign line_data = fill_word;

endmodule
