// Tag storage model

module tcu_tag_model (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [7:0]   tf_axi_arid,
  input  logic [39:0]  tf_axi_araddr,
  input  logic [7:0]   tf_axi_arlen,
  input  logic [2:0]   tf_axi_arsize,
  input  logic [1:0]   tf_axi_arburst,
  input  logic         tf_axi_arvalid,
  output logic         tf_axi_arready,

  output logic [7:0]   tf_axi_rid,
  output logic [127:0] tf_axi_rdata,
  output logic [1:0]   tf_axi_rresp,
  output logic         tf_axi_rlast,
  output logic         tf_axi_rvalid,
  input  logic         tf_axi_rready
);

  // Timing knobs, in clk_core cycles
  int delay_min = 2;
  int delay_max = 10;
  int gap_pct = 0;
  int stall_pct = 0;
  bit hold_address = 1'b0;

  // Contents, one 16-byte word of tag storage per key
  logic [127:0] storage [logic [39:0]];
  logic [39:0]  tag_base = 40'd0;

  // Lines with injected errors, and held lines with the number of their
  // fetches that may still return, by tag line address
  logic [1:0]   error_response [logic [39:0]];
  int           allowed [logic [39:0]];
  int           returned [logic [39:0]];

  // Fetches by tag line address
  int           fetches [logic [39:0]];
  int unsigned  total_fetches = 0;
  int unsigned  lines_returned = 0;
  int unsigned  ready_low_cycles = 0;
  int unsigned  interleaved_beats = 0;

  // Longest stretch of tf_axi_rready low after it first rose from reset
  // The limit is the longest stretch without an invalidate, 128 cycles, plus
  // one 64-cycle clearing pass, since the bench never writes two invalidates
  // within one stretch.
  int           ready_low_limit = 128 + 64;
  int unsigned  ready_low_run = 0;
  int unsigned  longest_ready_low = 0;
  int unsigned  ready_low_stretches = 0;
  bit           ready_risen = 1'b0;

  // Lines requested and not yet returned, and AR cycles held off
  int           most_in_flight = 0;
  int           most_in_flight_total = 0;
  int unsigned  address_wait_cycles = 0;

  // Lines in flight, in order for each ARID
  logic [39:0]  line_addr [int];
  int           line_sequence [int];
  logic [127:0] line_data [int];
  logic [1:0]   line_resp [int];
  longint       line_ready [int];
  int           line_beat [int];
  int           line_count = 0;
  int           line_queue [4][$];
  int           r_id = 0;
  int           last_id = -1;
  longint       cycle = 0;
  int unsigned  rng = 32'h68E3_1DA4;

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(input int pct);
    return (random_word() % 100) < pct;
  endfunction

  task automatic set_seed(input int unsigned seed);
    rng = seed * 32'h27D4_EB2F + 32'h1656_67B1;
    if (rng == 0) begin
      rng = 1;
    end
  endtask

  task automatic set_timing(input int low, input int high, input int gap, input int stall);
    delay_min = low;
    delay_max = high;
    gap_pct = gap;
    stall_pct = stall;
  endtask

  // Address of the tag line that holds the tag of a data address
  function automatic logic [39:0] line_of(input logic [39:0] address);
    return 40'(tag_base + {address[39:11], 6'd0});
  endfunction

  // Allocation tag of the granule at a data address
  function automatic logic [3:0] tag_of(input logic [39:0] address);
    logic [39:0] word;
    int granule;
    int bit_offset;
    granule = int'(address[10:4]);
    word = line_of(address) + 40'(16 * (granule / 32));
    bit_offset = 4 * (granule % 32);
    if (!storage.exists(word)) begin
      return 4'd0;
    end
    return storage[word][bit_offset +: 4];
  endfunction

  task automatic set_tag(input logic [39:0] address, input logic [3:0] tag);
    logic [39:0] word;
    int granule;
    granule = int'(address[10:4]);
    word = line_of(address) + 40'(16 * (granule / 32));
    if (!storage.exists(word)) begin
      storage[word] = 128'd0;
    end
    storage[word][4 * (granule % 32) +: 4] = tag;
  endtask

  // Give every granule of the line that holds an address one tag
  task automatic set_line(input logic [39:0] address, input logic [3:0] tag);
    for (int word = 0; word < 4; word++) begin
      storage[line_of(address) + 40'(16 * word)] = {32{tag}};
    end
  endtask

  function automatic int fetch_count(input logic [39:0] address);
    if (!fetches.exists(line_of(address))) begin
      return 0;
    end
    return fetches[line_of(address)];
  endfunction

  function automatic bit line_fails(input logic [39:0] address);
    return error_response.exists(line_of(address));
  endfunction

  // Answer every fetch of the line with one beat in error
  task automatic set_error(input logic [39:0] address, input logic [1:0] response);
    if (response == 2'd0) begin
      error_response.delete(line_of(address));
    end else begin
      error_response[line_of(address)] = response;
    end
  endtask

  // Read the maps only under an if, never in a conditional expression. Verilator evaluates both arms of one,
  // and a read of a missing key adds it with the default value, which is random in a randomized start.
  function automatic int returned_count(input logic [39:0] line);
    if (!returned.exists(line)) begin
      return 0;
    end
    return returned[line];
  endfunction

  // Hold every later fetch of the line until it is released
  task automatic hold(input logic [39:0] address, input bit on);
    if (on) begin
      allowed[line_of(address)] = returned_count(line_of(address));
    end else begin
      allowed.delete(line_of(address));
    end
  endtask

  task automatic release_one(input logic [39:0] address);
    if (allowed.exists(line_of(address))) begin
      allowed[line_of(address)] = allowed[line_of(address)] + 1;
    end
  endtask

  // Let the oldest fetch of one ARID return
  task automatic release_head(input int id);
    int line;
    if (line_queue[id].size() > 0) begin
      line = line_queue[id][0];
      if (allowed.exists(line_addr[line]) && allowed[line_addr[line]] < line_sequence[line]) begin
        allowed[line_addr[line]] = line_sequence[line];
      end
    end
  endtask

  task automatic release_all();
    allowed.delete();
    hold_address = 1'b0;
  endtask

  function automatic bit is_held(input int line);
    if (!allowed.exists(line_addr[line])) begin
      return 1'b0;
    end
    return line_sequence[line] > allowed[line_addr[line]];
  endfunction

  function automatic string summary();
    return $sformatf("tags: tf_axi_rready low at most %0d cycles at a time in %0d stretches, at most %0d lines in flight for one ARID and %0d in all, AR waited %0d cycles",
                     longest_ready_low, ready_low_stretches, most_in_flight, most_in_flight_total, address_wait_cycles);
  endfunction

  function automatic bit idle();
    for (int id = 0; id < 4; id++) begin
      if (line_queue[id].size() > 0) begin
        return 1'b0;
      end
    end
    return !tf_axi_rvalid;
  endfunction

  // Accept one line request
  task automatic accept_request();
    logic [39:0] offset;
    int bad_beat;
    offset = 40'(tf_axi_araddr - tag_base);
    if (tf_axi_arlen != 8'd3 || tf_axi_arsize != 3'd4 || tf_axi_arburst != 2'b01 || tf_axi_araddr[5:0] != 6'd0) begin
      $error("tags: fetch at %h has len %0d size %0d burst %0d", tf_axi_araddr, tf_axi_arlen,
             tf_axi_arsize, tf_axi_arburst);
    end
    if (tf_axi_arid > 8'd3) begin
      $error("tags: fetch at %h has ARID %h", tf_axi_araddr, tf_axi_arid);
      return;
    end
    if (int'(offset[7:6]) != int'(tf_axi_arid)) begin
      $error("tags: fetch at %h (line %h) came with ARID %0d, slice %0d expected", tf_axi_araddr,
             offset[39:6], tf_axi_arid, offset[7:6]);
    end
    if (fetches.exists(tf_axi_araddr)) begin
      fetches[tf_axi_araddr] = fetches[tf_axi_araddr] + 1;
    end else begin
      fetches[tf_axi_araddr] = 1;
    end
    total_fetches++;
    bad_beat = int'(random_word() % 4);
    line_addr[line_count] = tf_axi_araddr;
    line_sequence[line_count] = fetches[tf_axi_araddr];
    for (int beat = 0; beat < 4; beat++) begin
      logic [39:0] word;
      word = tf_axi_araddr + 40'(16 * beat);
      line_data[4 * line_count + beat] = 128'd0;
      if (storage.exists(word)) begin
        line_data[4 * line_count + beat] = storage[word];
      end
      line_resp[4 * line_count + beat] = 2'd0;
      if (error_response.exists(tf_axi_araddr) && beat == bad_beat) begin
        line_resp[4 * line_count + beat] = error_response[tf_axi_araddr];
      end
    end
    line_ready[line_count] = cycle + delay_min + int'(random_word() % (delay_max - delay_min + 1));
    line_beat[line_count] = 0;
    line_queue[int'(tf_axi_arid)].push_back(line_count);
    line_count++;
    begin
      int total;
      total = 0;
      for (int id = 0; id < 4; id++) begin
        total += line_queue[id].size();
        if (line_queue[id].size() > most_in_flight) begin
          most_in_flight = line_queue[id].size();
        end
      end
      if (total > most_in_flight_total) begin
        most_in_flight_total = total;
      end
    end
  endtask

  always @(negedge clk_core) begin
    cycle++;
  end

  always @(posedge clk_core) begin
    int candidates[$];
    int line;
    int pick;

    if (!rst_core_n) begin
      for (int id = 0; id < 4; id++) begin
        line_queue[id].delete();
      end
      tf_axi_arready <= 1'b0;
      tf_axi_rvalid <= 1'b0;
      last_id = -1;
      ready_risen = 1'b0;
      ready_low_run = 0;
    end else begin
      // Time each stretch of tf_axi_rready low
      if (tf_axi_rready) begin
        ready_risen = 1'b1;
        ready_low_run = 0;
      end else if (ready_risen) begin
        ready_low_run++;
        if (ready_low_run == 1) begin
          ready_low_stretches++;
        end
        if (ready_low_run > longest_ready_low) begin
          longest_ready_low = ready_low_run;
        end
        if (ready_low_run == ready_low_limit + 1) begin
          $error("tags: tf_axi_rready low for more than %0d cycles", ready_low_limit);
        end
      end
      if (tf_axi_arvalid && !tf_axi_arready) begin
        address_wait_cycles++;
      end

      if (tf_axi_arvalid && tf_axi_arready) begin
        accept_request();
      end

      // Hold the beat until it is taken
      if (tf_axi_rvalid && !tf_axi_rready) begin
        ready_low_cycles++;
      end
      if (tf_axi_rvalid && tf_axi_rready) begin
        line = line_queue[r_id][0];
        line_beat[line] = line_beat[line] + 1;
        if (line_beat[line] == 4) begin
          void'(line_queue[r_id].pop_front());
          returned[line_addr[line]] = returned_count(line_addr[line]) + 1;
          lines_returned++;
        end
      end
      if (!tf_axi_rvalid || tf_axi_rready) begin
        candidates.delete();
        for (int id = 0; id < 4; id++) begin
          if (line_queue[id].size() > 0) begin
            line = line_queue[id][0];
            if (line_ready[line] <= cycle && !is_held(line)) begin
              candidates.push_back(id);
            end
          end
        end
        if (candidates.size() > 0 && !chance(gap_pct)) begin
          pick = candidates[random_word() % candidates.size()];
          line = line_queue[pick][0];
          if (last_id >= 0 && pick != last_id && line_queue[last_id].size() > 0 &&
              line_beat[line_queue[last_id][0]] > 0) begin
            interleaved_beats++;
          end
          r_id = pick;
          last_id = pick;
          tf_axi_rid <= 8'(pick);
          tf_axi_rdata <= line_data[4 * line + line_beat[line]];
          tf_axi_rresp <= line_resp[4 * line + line_beat[line]];
          tf_axi_rlast <= line_beat[line] == 3;
          tf_axi_rvalid <= 1'b1;
        end else begin
          tf_axi_rvalid <= 1'b0;
        end
      end

      tf_axi_arready <= !hold_address && !chance(stall_pct);
    end
  end

endmodule
