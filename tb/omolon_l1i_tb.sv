`timescale 1ns/1ps

// Self-checking top-level testbench of Omolon-L1I
module omolon_l1i_tb;
  import l1i_reference::*;

  // Ports

  logic         clk = 0;
  logic         cfg_clk = 0;
  logic         rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         fetch_req_valid = 0;
  logic         fetch_req_ready;
  logic [39:5]  fetch_req_addr = '0;
  logic         fetch_flush = 0;
  logic         fetch_rsp_valid;
  logic [39:5]  fetch_rsp_addr;
  logic [255:0] fetch_rsp_data;
  logic [31:0]  fetch_rsp_predecode;
  logic         fetch_rsp_retry;
  logic         miss_valid;
  logic         miss_ready = 0;
  logic [39:5]  miss_addr;
  logic         miss_id;
  logic         refill_valid = 0;
  logic         refill_id = 0;
  logic [255:0] refill_data = '0;
  logic         snoop_valid = 0;
  logic [39:6]  snoop_addr = '0;
  logic         snoop_credit;
  logic         snoop_ack;
  logic         axi_awvalid = 0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_wvalid = 0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  logic         axi_arready;
  logic [7:0]   axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  omolon_l1i dut (.*);

  // Clocks

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Random numbers

  logic [63:0] random_state = 64'h0123_4567_89ab_cdef;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = mix64(random_state);
    if (limit == 0) return 0;
    return random_state[47:16] % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit chance_per_mille(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // Addresses

  function automatic line_t make_line(int tag, int set);
    logic [63:0] spread;
    spread = mix64(64'(tag) + 64'h5151);
    return {spread[26:0], 7'(set)};
  endfunction

  function automatic block_t block_of(line_t line, bit half);
    return {line, half};
  endfunction

  // Bench state

  scoreboard model;
  longint cycle = 0;
  longint cycle_limit = 100000;
  string test_name;
  int seed = 0;
  bit trace = 0;
  bit fault_refill = 0;
  bit fault_l2_stale = 0;

  block_t front_end_queue [$];
  int front_end_valid_percent = 100;
  bit front_end_refetch = 0;
  bit flush_next = 0;
  bit flush_last = 0;
  bit flush_ready_check = 0;

  typedef struct {
    bit active;
    line_t line;
    logic half;
    int unsigned version;
    longint taken;
    int beats;
    longint due;
    longint second;
  } l2_entry_t;

  l2_entry_t l2 [2];
  int l2_ready_percent = 100;
  int l2_latency_min = 2;
  int l2_latency_max = 12;
  int l2_gap_min = 1;
  int l2_gap_max = 6;

  line_t store_list [$];
  int credits = 16;

  int core_reset_cycles = 6;
  int cfg_reset_cycles = 3;
  bit core_armed = 0;
  bit cfg_armed = 0;
  bit core_low_last = 0;
  bit cfg_low_last = 0;
  bit cfg_low_last_edge = 0;
  bit cfg_first_cycle = 0;
  longint core_first_cycle = -1;
  int first_cycle_fetches = 0;
  int first_cycle_accesses = 0;
  longint last_response_cycle = 0;

  // Counters for the figures
  int window_responses = 0;
  int window_acks = 0;
  int window_misses = 0;
  bit window_open = 0;
  int lost_lookups = 0;
  int fills_seen = 0;
  bit count_lost = 0;

  // Port events for directed cases
  longint miss_cycle = -1;
  longint snoop_cycle = -1;
  longint first_beat_of [longint];
  longint second_beat_of [longint];
  longint response_cycle [block_t];
  bit response_retry [block_t];
  longint write_cycles [$];
  int reset_queue = 0;
  longint ready_low_start = -1;
  int ready_low_length [longint];

  // AXI master

  typedef struct {
    int kind;
    logic [7:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int id;
  } axi_op_t;

  axi_op_t axi_ops [$];
  axi_op_t axi_current;
  bit axi_busy = 0;
  bit axi_write_open = 0;
  bit axi_read_open = 0;
  bit axi_read_late = 0;
  bit b_due = 0;
  bit b_wait = 0;
  logic [1:0] b_expected = '0;
  bit r_due = 0;
  bit r_wait = 0;
  logic [1:0] r_expected = '0;
  logic [31:0] r_low = '0;
  logic [31:0] r_high = '0;
  logic [31:0] r_mask = '0;
  logic [31:0] r_first = '0;
  int axi_next_id = 1;
  int axi_wait_cycles = 0;
  int axi_bready_percent = 70;
  logic [31:0] axi_result_data [int];
  logic [1:0] axi_result_resp [int];
  bit axi_result_lost [int];
  logic [31:0] inject_expected = '0;
  bit inject_known = 1;
  bit counters_known = 1;
  int same_cycle_pairs = 0;

  function automatic bit axi_mapped(logic [7:0] addr);
    return addr == 8'h00 || addr == 8'h04 || addr == 8'h08 || addr == 8'h0c || addr == 8'h10;
  endfunction

  function automatic void read_expectation(logic [7:0] addr);
    longint low;
    longint high;
    r_expected = axi_mapped(addr) ? 2'b00 : 2'b10;
    r_low = '0;
    r_high = '0;
    r_mask = '1;
    case (addr)
      8'h00: begin
        r_low = model.control & 32'h3;
        r_high = r_low;
      end
      8'h08: begin
        model.parity_range(cycle, low, high);
        r_low = 32'(low);
        r_high = 32'(high);
        if (!counters_known) r_mask = '0;
      end
      8'h0c: begin
        model.squash_range(cycle, low, high);
        r_low = 32'(low);
        r_high = 32'(high);
        if (!counters_known) r_mask = '0;
      end
      8'h10: begin
        r_low = inject_expected;
        r_high = inject_expected;
        r_mask = inject_known ? 32'hffff_ffff : 32'hffff_fffc;
      end
      8'h04: begin
        r_low = '0;
        r_high = '0;
      end
      default: r_mask = '0;
    endcase
  endfunction

  function automatic void write_effect(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
    if (!strb[0]) return;
    case (addr)
      8'h00: begin
        model.control_written(data & 32'h3);
        model.cache.cache_enable = data[0];
        model.cache.parity_enable = data[1];
      end
      8'h04: begin
        if (data[0]) model.invalidate_written();
        if (data[1]) model.parity_cleared();
        if (data[2]) model.squashes_cleared();
        if (data[1] && data[2]) counters_known = 1;
      end
      8'h10: begin
        inject_expected = data & 32'h3;
        inject_known = 1;
        model.cache.inject_tag = data[0];
        model.cache.inject_mirror = data[1];
      end
      default: ;
    endcase
  endfunction

  task automatic axi_step();
    bit write_taken;
    bit read_taken;
    bit first_cycle;

    first_cycle = cfg_first_cycle;
    cfg_first_cycle = 0;
    if (!cfg_armed) begin
      if (!cfg_rst_n) cfg_armed = 1;
      cfg_low_last = !cfg_rst_n;
      cfg_low_last_edge = !cfg_rst_n;
      if (cfg_reset_cycles > 0) begin
        cfg_rst_n <= 0;
        cfg_reset_cycles--;
      end
      return;
    end
    if (first_cycle && ((axi_arvalid && axi_arready) || (axi_awvalid && axi_awready))) first_cycle_accesses++;

    if (cfg_low_last) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail("AXI handshake output high in the cycle after cfg_rst_n was sampled low");
      end
    end

    // Responses
    if (b_due) begin
      if (!axi_bvalid) fail("axi_bvalid not high in the cycle after the write was taken");
      b_due = 0;
      b_wait = 1;
    end else if (axi_bvalid && !b_wait && cfg_rst_n) begin
      fail("axi_bvalid with no write outstanding");
    end
    if (b_wait && axi_bvalid && axi_bready) begin
      if (axi_bresp != b_expected) begin
        fail($sformatf("bresp %0d for a write to %h, expected %0d", axi_bresp, axi_current.addr, b_expected));
      end
      axi_result_resp[axi_current.id] = axi_bresp;
      b_wait = 0;
    end
    if (r_due) begin
      if (!axi_rvalid) fail("axi_rvalid not high in the cycle after the read was taken");
      r_due = 0;
      r_wait = 1;
      r_first = axi_rdata;
    end else if (axi_rvalid && !r_wait && cfg_rst_n) begin
      fail("axi_rvalid with no read outstanding");
    end
    if (r_wait && axi_rvalid) begin
      if (axi_rdata != r_first) fail("axi_rdata changed while axi_rvalid waited for axi_rready");
      if (axi_rready) begin
        if (axi_rresp != r_expected) begin
          fail($sformatf("rresp %0d for a read of %h, expected %0d", axi_rresp, axi_current.addr, r_expected));
        end
        if ((axi_rdata & r_mask) < (r_low & r_mask) || (axi_rdata & r_mask) > (r_high & r_mask)) begin
          fail($sformatf("read of register %h returned %0d, expected %0d to %0d", axi_current.addr, axi_rdata,
                         r_low, r_high));
        end
        axi_result_data[axi_current.id] = axi_rdata;
        axi_result_resp[axi_current.id] = axi_rresp;
        r_wait = 0;
      end
    end

    // Address handshakes
    write_taken = 0;
    read_taken = 0;
    if (axi_awvalid && axi_wvalid) begin
      if (axi_awready != axi_wready) fail("axi_awready and axi_wready differ while both channels are valid");
      write_taken = axi_awready && axi_wready;
      if (write_taken && (b_wait || b_due)) fail("write taken while axi_bvalid is high");
    end
    if (axi_arvalid && axi_arready) read_taken = 1;
    if (trace && (axi_awvalid || axi_arvalid)) begin
      $display("%0d axi awvalid %0d awready %0d wready %0d arvalid %0d arready %0d bvalid %0d rvalid %0d", cycle,
               axi_awvalid, axi_awready, axi_wready, axi_arvalid, axi_arready, axi_bvalid, axi_rvalid);
    end
    if (trace && read_taken) $display("%0d axi read %h", cycle, axi_araddr);
    if (trace && write_taken) $display("%0d axi write %h %h strobe %h", cycle, axi_awaddr, axi_wdata, axi_wstrb);
    if (read_taken && write_taken && axi_araddr == axi_awaddr) same_cycle_pairs++;
    if (read_taken) begin
      read_expectation(axi_araddr);
      r_due = 1;
      axi_read_open = 0;
    end
    if (write_taken) begin
      write_cycles.push_back(cycle);
      b_expected = axi_mapped(axi_awaddr) ? 2'b00 : 2'b10;
      if (axi_mapped(axi_awaddr)) write_effect(axi_awaddr, axi_wdata, axi_wstrb);
      b_due = 1;
      axi_write_open = 0;
    end

    // Configuration reset
    if (!cfg_rst_n) begin
      if (axi_busy) axi_result_lost[axi_current.id] = 1;
      axi_busy = 0;
      axi_write_open = 0;
      axi_read_open = 0;
      axi_read_late = 0;
      b_due = 0;
      b_wait = 0;
      r_due = 0;
      r_wait = 0;
      model.control_written(32'h3);
      model.cache.cache_enable = 1;
      model.cache.parity_enable = 1;
      inject_expected = '0;
      inject_known = 1;
      if (rst_n) counters_known = 0;
    end
    cfg_low_last = !cfg_rst_n;
    if (cfg_rst_n && cfg_low_last_edge) cfg_first_cycle = 1;
    cfg_low_last_edge = !cfg_rst_n;

    if (axi_busy && !axi_write_open && !axi_read_open && !axi_read_late && !b_due && !b_wait && !r_due && !r_wait) begin
      axi_busy = 0;
    end
    if (axi_busy) begin
      axi_wait_cycles++;
      if (axi_wait_cycles > 200) begin
        fail($sformatf("AXI access to %h not complete after 200 cycles", axi_current.addr));
        axi_busy = 0;
        axi_write_open = 0;
        axi_read_open = 0;
      end
    end

    // Next cycle
    if (cfg_reset_cycles > 0) begin
      cfg_rst_n <= 0;
      cfg_reset_cycles--;
    end else begin
      cfg_rst_n <= 1;
    end
    if (!axi_busy && axi_ops.size() > 0 && cfg_rst_n) begin
      axi_current = axi_ops.pop_front();
      axi_busy = 1;
      axi_wait_cycles = 0;
      axi_write_open = axi_current.kind != 1;
      axi_read_open = axi_current.kind == 1 || axi_current.kind == 2;
      axi_read_late = axi_current.kind == 3;
    end else if (axi_busy && axi_read_late) begin
      axi_read_late = 0;
      axi_read_open = 1;
    end
    axi_awvalid <= axi_write_open;
    axi_wvalid <= axi_write_open;
    axi_awaddr <= axi_current.addr;
    axi_wdata <= axi_current.data;
    axi_wstrb <= axi_current.strb;
    axi_arvalid <= axi_read_open;
    axi_araddr <= axi_current.addr;
    axi_bready <= chance(axi_bready_percent);
    axi_rready <= chance(70);
  endtask

  // Core clock step

  always @(posedge clk) begin
    cycle++;
    l1i_reference::now = cycle;

    // Outputs are judged once a reset has been sampled
    if (core_armed) begin
      if (trace) begin
        if (fetch_req_valid && fetch_req_ready) $display("%0d take %h%s", cycle, fetch_req_addr, fetch_flush ? " flush" : "");
        else if (fetch_flush) $display("%0d flush", cycle);
        if (fetch_rsp_valid) $display("%0d response %h retry %0d data %h", cycle, fetch_rsp_addr, fetch_rsp_retry,
                                      fetch_rsp_data[31:0]);
        if (miss_valid) $display("%0d miss %h id %0d ready %0d", cycle, miss_addr, miss_id, miss_ready);
        if (refill_valid) $display("%0d beat id %0d", cycle, refill_id);
        if (snoop_valid) $display("%0d snoop %h", cycle, snoop_addr);
        if (snoop_ack) $display("%0d ack", cycle);
        if (snoop_credit) $display("%0d credit", cycle);
        if (!fetch_req_ready) $display("%0d not ready", cycle);
      end

      // Reset outputs
      if (core_low_last) begin
        model.check_reset_outputs(fetch_req_ready, fetch_rsp_valid, miss_valid, snoop_credit, snoop_ack);
      end

      // Stretches of fetch_req_ready low, by their first cycle
      model.ready_sampled(fetch_req_ready);
      if (!fetch_req_ready && ready_low_start < 0) ready_low_start = cycle;
      if (fetch_req_ready && ready_low_start >= 0) begin
        ready_low_length[ready_low_start] = int'(cycle - ready_low_start);
        ready_low_start = -1;
      end

      // Snoop credits and acknowledges
      if (snoop_credit) begin
        credits++;
        model.credit_returned();
      end
      if (snoop_ack) begin
        model.ack_received();
          if (window_open) window_acks++;
      end
      if (count_lost && model.unacked.size() > 0 && !snoop_ack) begin
        if (model.snoops[model.unacked[0]].sent <= cycle - 3) lost_lookups++;
      end

      // Miss channel
      model.miss_channel(miss_valid, miss_ready, miss_addr, miss_id, !rst_n || core_low_last);
      if (window_open && miss_valid) window_misses++;

      // Responses, flush and requests
      if (fetch_rsp_valid) begin
        model.response(fetch_rsp_addr, fetch_rsp_data, fetch_rsp_predecode, fetch_rsp_retry);
        last_response_cycle = cycle;
        if (window_open && !fetch_rsp_retry) window_responses++;
        response_cycle[fetch_rsp_addr] = cycle;
        response_retry[fetch_rsp_addr] = fetch_rsp_retry;
        if (fetch_rsp_retry && front_end_refetch) front_end_queue.push_back(fetch_rsp_addr);
      end
      if (fetch_flush) model.flush();
      // With no fill, a flush leaves at most one request queued
      if (flush_ready_check && flush_last && !fetch_req_ready) fail("fetch_req_ready low in the cycle after a flush");
      flush_last = fetch_flush;
      if (fetch_req_valid && fetch_req_ready) begin
        if (cycle == core_first_cycle) first_cycle_fetches++;
        model.take(fetch_req_addr);
        if (front_end_queue.size() > 0) void'(front_end_queue.pop_front());
      end

      // Cluster L2
      if (miss_valid && miss_ready) begin
        if (l2[miss_id].active) fail($sformatf("miss_id %0d reused before both of its beats arrived", miss_id));
        model.miss_taken(miss_addr);
        if (inject_expected != 0) inject_known = 0;
        l2[miss_id].active = 1;
        l2[miss_id].line = miss_addr[39:6];
        l2[miss_id].half = miss_addr[5];
        l2[miss_id].version = model.line_version(miss_addr[39:6]);
        if (fault_l2_stale && l2[miss_id].version > 0) l2[miss_id].version--;
        // The cluster's own duty: a miss taken after a snoop was sent returns the data from after that store
        if (l2[miss_id].version < model.version_sent_before(miss_addr[39:6], cycle)) begin
          fail($sformatf("bench L2 serves line %h at version %0d after sending a snoop for version %0d",
                         miss_addr[39:6], l2[miss_id].version, model.version_sent_before(miss_addr[39:6], cycle)));
        end
        miss_cycle = cycle;
        l2[miss_id].taken = cycle;
        l2[miss_id].beats = 0;
        l2[miss_id].second = NEVER;
        l2[miss_id].due = cycle + l2_latency_min + random_below(l2_latency_max - l2_latency_min + 1);
      end
      if (refill_valid) begin
        l2[refill_id].beats++;
        model.beat_delivered(l2[refill_id].line, l2[refill_id].taken);
        if (l2[refill_id].beats == 1) first_beat_of[l2[refill_id].taken] = cycle;
        if (l2[refill_id].beats == 2) begin
          second_beat_of[l2[refill_id].taken] = cycle;
          l2[refill_id].active = 0;
          fills_seen++;
        end else if (l2[refill_id].second != NEVER) begin
          l2[refill_id].due = l2[refill_id].second;
        end else begin
          l2[refill_id].due = cycle + l2_gap_min + random_below(l2_gap_max - l2_gap_min + 1);
        end
      end

      // Writer
      if (snoop_valid) begin
        model.snoop_sent(snoop_addr);
        snoop_cycle = cycle;
      end
    end


    // Core reset
    if (!rst_n) begin
      if (!core_low_last) reset_queue = model.snoops_sent - model.credits_returned;
      core_armed = 1;
      model.core_reset();
      model.misses_dropped();
      l2[0].active = 0;
      l2[1].active = 0;
      credits = 16;
      counters_known = 1;
      inject_expected = '0;
      inject_known = 1;
    end
    if (rst_n && core_low_last) core_first_cycle = cycle + 1;
    core_low_last = !rst_n;

    if (cfg_clk) axi_step();

    // Next cycle
    if (core_reset_cycles > 0) begin
      rst_n <= 0;
      core_reset_cycles--;
    end else begin
      rst_n <= 1;
    end

    fetch_flush <= flush_next;
    flush_next = 0;
    if (front_end_queue.size() > 0 && chance(front_end_valid_percent)) begin
      fetch_req_valid <= 1;
      fetch_req_addr <= front_end_queue[0];
    end else begin
      fetch_req_valid <= 0;
      fetch_req_addr <= {random_state[34:0]};
    end

    miss_ready <= chance(l2_ready_percent);
    refill_valid <= 0;
    refill_data <= {4{mix64(random_state + 64'(cycle))}};
    if (rst_n) begin
      int choice;
      choice = -1;
      for (int id = 0; id < 2; id++) begin
        if (l2[id].active && l2[id].due <= cycle + 1) begin
          if (choice < 0 || chance(50)) choice = id;
        end
      end
      if (choice >= 0) begin
        refill_valid <= 1;
        refill_id <= choice[0];
        refill_data <= block_image(l2[choice].line, l2[choice].beats == 0 ? l2[choice].half : !l2[choice].half,
                                   l2[choice].version) ^ 256'(fault_refill);
        l2[choice].due = NEVER;
      end
    end

    if (rst_n && credits > 0 && store_list.size() > 0) begin
      snoop_valid <= 1;
      snoop_addr <= store_list.pop_front();
      credits--;
    end else begin
      snoop_valid <= 0;
      snoop_addr <= random_state[63:30];
    end

    // Watchdogs
    if (model.outstanding.size() > 0 && cycle - last_response_cycle > 3000 &&
        cycle - model.outstanding[0].taken > 3000) begin
      fail($sformatf("no response for %h taken in cycle %0d", model.outstanding[0].addr,
                     model.outstanding[0].taken));
      finish_test();
    end
    if (model.unacked.size() > 0 && cycle - model.snoops[model.unacked[0]].sent > 1000) begin
      fail("snoop not acknowledged after 1000 cycles");
      finish_test();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s did not end in %0d cycles", test_name, cycle_limit));
      finish_test();
    end
  end

  function automatic void finish_test();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish(0);
  endfunction

  // Sequence helpers

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit l2_idle();
    return !l2[0].active && !l2[1].active && !miss_valid;
  endfunction

  function automatic bit axi_idle();
    return !axi_busy && axi_ops.size() == 0;
  endfunction

  task automatic drain(int quiet = 20);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (front_end_queue.size() == 0 && model.idle() && l2_idle() && store_list.size() == 0 && !snoop_valid &&
          !fetch_req_valid && axi_idle() && rst_n && cfg_rst_n) begin
        break;
      end
      if (cycle - start > 5000) begin
        fail("the block did not become idle in 5000 cycles");
        finish_test();
      end
    end
    repeat (quiet) @(negedge clk);
    if (credits != 16) fail($sformatf("%0d snoop credits held after a drain, expected 16", credits));
    if (quiet >= 16 && !fetch_req_ready) fail("fetch_req_ready low with the queue empty and no fill");
  endtask

  task automatic fetch(block_t addr);
    front_end_queue.push_back(addr);
  endtask

  task automatic store(line_t line);
    store_list.push_back(line);
  endtask

  task automatic axi_access(int kind, logic [7:0] addr, logic [31:0] data, logic [3:0] strb,
                            output logic [31:0] result);
    axi_op_t op;
    int id;
    id = axi_next_id++;
    op.kind = kind;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.id = id;
    axi_ops.push_back(op);
    while (!axi_result_resp.exists(id) && !axi_result_lost.exists(id)) @(negedge clk);
    while (axi_busy && axi_current.id == id) @(negedge clk);
    result = axi_result_data.exists(id) ? axi_result_data[id] : '0;
  endtask

  task automatic axi_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    logic [31:0] ignored;
    axi_access(0, addr, data, strb, ignored);
  endtask

  task automatic axi_read(logic [7:0] addr, output logic [31:0] data);
    axi_access(1, addr, '0, '0, data);
  endtask

  task automatic read_check(logic [7:0] addr, logic [31:0] expected);
    logic [31:0] data;
    axi_read(addr, data);
    if (data != expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic invalidate_all();
    axi_write(8'h04, 32'h1);
    cycles(8);
  endtask

  // Every line invalid, so that the cache model is exact again
  task automatic resynchronize();
    drain();
    invalidate_all();
    drain();
    model.cache.invalidate_all();
  endtask

  task automatic serial_fetch(block_t addr);
    line_t line;
    int set;
    bit predicted;
    longint start;
    int events_before;
    int count;
    line = addr[39:6];
    set = int'(line[6:0]);
    drain();
    events_before = model.cache.parity_events;
    predicted = model.cache.lookup(line);
    start = cycle;
    fetch(addr);
    drain();
    if (model.cache.parity_events != events_before) model.parity_event(start, cycle, 1);
    count = model.misses_since(line, start);
    if (!model.cache.uncertain[set]) begin
      if (predicted && count != 0) fail($sformatf("fetch of %h missed, expected a hit", addr));
      if (!predicted && count != 1) fail($sformatf("fetch of %h sent %0d misses, expected one", addr, count));
    end
    if (!predicted) begin
      model.cache.fill(line);
      inject_expected = {30'b0, model.cache.inject_mirror, model.cache.inject_tag};
      inject_known = 1;
    end
  endtask

  task automatic serial_snoop(line_t line);
    longint start;
    int events_before;
    drain();
    events_before = model.cache.parity_events;
    model.cache.snoop(line);
    start = cycle;
    store(line);
    drain();
    if (model.cache.parity_events != events_before) model.parity_event(start, cycle, 1);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    drain();
    axi_read(8'h08, data);
    axi_read(8'h0c, data);
  endtask

  task automatic expect_counter(logic [7:0] addr, longint expected);
    logic [31:0] data;
    axi_read(addr, data);
    if (data != 32'(expected)) fail($sformatf("counter %h reads %0d, expected %0d", addr, data, expected));
  endtask

  // Random traffic

  line_t pool [$];

  function automatic void make_pool(int sets, int tags_per_set, int first_set);
    pool.delete();
    for (int set = 0; set < sets; set++) begin
      for (int tag = 0; tag < tags_per_set; tag++) begin
        pool.push_back(make_line(1000 + 7 * tag + set, first_set + 9 * set));
      end
    end
  endfunction

  bit traffic_on = 0;
  int traffic_fetch_percent = 60;
  int traffic_store_per_mille = 40;
  int traffic_flush_per_mille = 5;
  int traffic_snoop_pool_percent = 70;

  task automatic random_traffic();
    block_t last;
    last = block_of(pool[0], 0);
    while (traffic_on) begin
      @(negedge clk);
      if (chance(traffic_fetch_percent) && front_end_queue.size() < 4) begin
        block_t next;
        if (chance(50)) begin
          next = last + 1;
        end else begin
          next = block_of(pool[random_below(pool.size())], chance(50));
        end
        fetch(next);
        last = next;
      end
      if (chance_per_mille(traffic_store_per_mille) && store_list.size() < 8) begin
        if (chance(traffic_snoop_pool_percent)) begin
          store(pool[random_below(pool.size())]);
        end else begin
          store(last[39:6]);
        end
      end
      if (chance_per_mille(traffic_flush_per_mille)) flush_next = 1;
    end
  endtask

  // Workload

  task automatic test_workload();
    line_t lines [$];
    longint start;
    longint stop;
    longint start_ns;
    longint stop_ns;
    for (int set = 0; set < 32; set++) begin
      for (int way = 0; way < 4; way++) begin
        lines.push_back(make_line(100 + way, set * 4 + way % 4));
      end
    end
    l2_latency_min = 1;
    l2_latency_max = 4;
    l2_gap_min = 1;
    l2_gap_max = 2;
    foreach (lines[index]) begin
      fetch(block_of(lines[index], 0));
      fetch(block_of(lines[index], 1));
    end
    drain();

    // Every cycle a hit and a snoop lookup of a line that is not held
    for (int step = 0; step < 2600; step++) begin
      int index;
      index = (step * 37) % lines.size();
      fetch(block_of(lines[index], step[0] ^ step[3]));
      store(make_line(500 + step % 5, step % 128));
    end
    cycles(100);
    start = cycle;
    start_ns = longint'($realtime);
    window_open = 1;
    cycles(2000);
    window_open = 0;
    stop = cycle;
    stop_ns = longint'($realtime);
    drain();
    if (window_misses != 0) fail($sformatf("%0d miss cycles in the workload window", window_misses));
    if (window_responses < stop - start || window_acks < stop - start) begin
      fail($sformatf("%0d blocks and %0d snoop lookups in %0d cycles, expected one of each per cycle",
                     window_responses, window_acks, stop - start));
    end
    $display("FIGURE fetch_blocks_per_kcycle %0d", window_responses * 1000 / (stop - start));
    $display("FIGURE snoop_lookups_per_kcycle %0d", window_acks * 1000 / (stop - start));
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", stop_ns);
  endtask

  // Latency, replacement and snoop invalidation, one request at a time

  task automatic test_latency();
    line_t lines [$];
    for (int tag = 0; tag < 7; tag++) lines.push_back(make_line(200 + tag, 21));
    for (int tag = 0; tag < 5; tag++) lines.push_back(make_line(300 + tag, 99));
    lines.push_back(make_line(400, 0));
    lines.push_back(make_line(401, 127));
    l2_latency_min = 1;
    l2_latency_max = 20;
    for (int step = 0; step < 170; step++) begin
      line_t line;
      line = lines[random_below(lines.size())];
      if (chance(12)) begin
        serial_snoop(chance(70) ? line : make_line(900 + step, line[6:0]));
      end else begin
        serial_fetch(block_of(line, chance(50)));
      end
      if (step % 60 == 59) resynchronize();
    end
    drain();
    replacement_sweep(32);
    if (model.hits_measured < 30) fail($sformatf("only %0d uncontended hits measured", model.hits_measured));
    if (model.acks_measured < 10) fail($sformatf("only %0d uncontended snoops measured", model.acks_measured));
  endtask

  // Streams of requests, one per set at a time. A set's next request waits until the fill of its last one is
  // surely over, so the exact model holds per set while the sets stream. Every request is checked against the
  // model's hit or miss, so a line evicted from another way than the model's victim shows up as a miss of a
  // line that the model holds, or as a hit on the line that it evicted.
  line_t stream_line [128];
  bit stream_hit [128];
  int stream_way [128];
  longint stream_start [128];
  int stream_index [128];
  int stream_base;
  int stream_issued;

  task automatic stream_begin();
    resynchronize();
    l2_ready_percent = 80;
    stream_base = model.responses;
    stream_issued = 0;
    for (int set = 0; set < 128; set++) stream_index[set] = -1;
  endtask

  task automatic stream_settle(int set);
    int count;
    if (stream_index[set] < 0) return;
    while (model.responses - stream_base <= stream_index[set] || model.line_busy(stream_line[set], cycle - 30)) begin
      @(negedge clk);
    end
    count = model.misses_since(stream_line[set], stream_start[set]);
    if (stream_hit[set] && count != 0) begin
      fail($sformatf("line %h missed, expected a hit in way %0d", stream_line[set], stream_way[set]));
    end
    if (!stream_hit[set] && count != 1) begin
      fail($sformatf("line %h sent %0d misses, expected one with way %0d as the victim", stream_line[set], count,
                     stream_way[set]));
    end
    if (!stream_hit[set]) model.cache.fill(stream_line[set]);
    stream_index[set] = -1;
  endtask

  task automatic stream_fetch(line_t line);
    int set;
    set = int'(line[6:0]);
    stream_settle(set);
    stream_line[set] = line;
    stream_hit[set] = model.cache.lookup(line);
    stream_way[set] = stream_hit[set] ? model.cache.find(line) : model.cache.victim(set);
    stream_start[set] = cycle;
    stream_index[set] = stream_issued;
    stream_issued++;
    fetch(block_of(line, chance(50)));
    if (front_end_queue.size() > 6) @(negedge clk);
  endtask

  task automatic stream_end();
    for (int set = 0; set < 128; set++) stream_settle(set);
    drain();
    l2_ready_percent = 100;
  endtask

  // Replacement in every set, random lines
  task automatic replacement_sweep(int rounds);
    l2_latency_min = 1;
    l2_latency_max = 16;
    stream_begin();
    for (int round = 0; round < rounds; round++) begin
      for (int set = 0; set < 128; set++) stream_fetch(make_line(3000 + random_below(5 + round % 2), set));
    end
    stream_end();
  endtask

  // Pseudo-LRU in every direction, in every set. Each round hits the four lines of a full set in one of eight
  // orders, then fetches a new line, the line that it evicted and a second new line. The orders end once on
  // each way with each order of the other pair, so hits write every bit both ways and a victim choice reads
  // it, and the fetches after each install read what the install wrote.
  task automatic tree_sweep();
    int orders [8][4] = '{'{0, 1, 2, 3}, '{1, 0, 3, 2}, '{2, 3, 0, 1}, '{3, 2, 1, 0},
                          '{0, 3, 1, 2}, '{2, 1, 3, 0}, '{1, 2, 0, 3}, '{3, 0, 2, 1}};
    line_t evicted [128];
    longint start;
    int first;
    start = cycle;
    first = model.responses;
    l2_latency_min = 1;
    l2_latency_max = 4;
    l2_gap_min = 1;
    l2_gap_max = 2;
    stream_begin();
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++) stream_fetch(make_line(4000 + way, set));
    end

    for (int round = 0; round < 8; round++) begin
      for (int step = 0; step < 4; step++) begin
        for (int set = 0; set < 128; set++) begin
          stream_settle(set);
          stream_fetch(line_in_way(set, orders[(round + set) % 8][step]));
        end
      end
      for (int set = 0; set < 128; set++) begin
        stream_settle(set);
        if (!model.cache.evicted_line(set, evicted[set])) fail($sformatf("set %0d not full before its fill", set));
        stream_fetch(make_line(4100 + 2 * round, set));
      end
      for (int set = 0; set < 128; set++) stream_fetch(evicted[set]);
      for (int set = 0; set < 128; set++) stream_fetch(make_line(4101 + 2 * round, set));
    end

    // The four lines that the model holds in each set
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++) begin
        stream_settle(set);
        stream_fetch(line_in_way(set, way));
      end
    end
    stream_end();
    default_l2();
    $display("pseudo-LRU sweep: %0d fetches in %0d cycles", model.responses - first, cycle - start);
  endtask

  // Core reset in mid-traffic

  task automatic test_core_reset();
    make_pool(4, 6, 10);
    front_end_refetch = 1;
    axi_write(8'h00, 32'h1);
    traffic_on = 1;
    fork
      random_traffic();
    join_none
    for (int round = 0; round < 8; round++) begin
      cycles(300 + random_below(300));
      axi_write(8'h10, 32'h3);
      inject_known = 0;
      fetch(block_of(pool[random_below(pool.size())], 0));
      core_reset_cycles = 1 + random_below(4);
      cycles(1);
      wait (rst_n);
      cycles(2);
      read_check(8'h00, 32'h1);
      read_check(8'h10, 32'h0);
      // PARITY_ENABLE is low here, so nothing can have been counted since the reset
      expect_counter(8'h08, 0);
    end
    traffic_on = 0;
    drain();
    check_counters();
    axi_write(8'h00, 32'h3);
  endtask

  // Configuration reset while the cache runs

  task automatic test_cfg_reset();
    logic [31:0] data;
    line_t kept;
    line_t other;
    make_pool(4, 5, 30);
    front_end_refetch = 1;
    traffic_on = 1;
    fork
      random_traffic();
    join_none
    for (int round = 0; round < 10; round++) begin
      cycles(100 + random_below(200));
      axi_write(8'h00, 32'(random_below(4)));
      fork
        begin
          logic [31:0] ignored;
          axi_access(random_below(2), 8'(4 * random_below(5)), '0, 4'h0, ignored);
        end
      join_none
      cycles(2 * random_below(4));
      cfg_reset_cycles = 1 + random_below(3);
      @(negedge cfg_rst_n);
      @(posedge cfg_rst_n);
      // An access in the first cycle after the reset
      read_check(8'h00, 32'h3);
      axi_read(8'h0c, data);
    end
    traffic_on = 0;
    resynchronize();

    // A disabled cache that a configuration reset enables again
    kept = make_line(600, 77);
    other = make_line(601, 77);
    serial_fetch(block_of(kept, 0));
    axi_write(8'h00, 32'h0);
    cycles(6);
    serial_fetch(block_of(other, 0));
    cfg_reset_cycles = 2;
    @(negedge cfg_rst_n);
    @(posedge cfg_rst_n);
    cycles(8);
    serial_fetch(block_of(kept, 1));
    read_check(8'h00, 32'h3);
  endtask

  // Flush

  task automatic test_flush();
    line_t lines [$];
    longint start;
    for (int index = 0; index < 12; index++) lines.push_back(make_line(700 + index, 40 + index % 3));
    foreach (lines[index]) fetch(block_of(lines[index], 0));
    drain();

    // Streaming hits with flushes. No fill runs among them, so fetch_req_ready must be high in the cycle after
    // each flush.
    start = cycle;
    flush_ready_check = 1;
    for (int step = 0; step < 1500; step++) begin
      @(negedge clk);
      if (front_end_queue.size() < 3) fetch(block_of(lines[random_below(8)], chance(50)));
      if (chance(8)) flush_next = 1;
      if (step % 300 == 299) front_end_valid_percent = 50 + random_below(51);
    end
    drain();
    flush_ready_check = 0;
    if (miss_cycle >= start) fail("a miss among the streaming hits, so ready after a flush may have met a fill");
    front_end_valid_percent = 100;

    // Flush while misses are outstanding, then fetch the line again
    for (int round = 0; round < 40; round++) begin
      line_t cold;
      cold = make_line(800 + round, 40 + round % 3);
      l2_latency_min = 2 + round % 9;
      l2_latency_max = l2_latency_min + round % 4;
      fetch(block_of(cold, round[0]));
      fetch(block_of(lines[round % 8], 0));
      cycles(2 + round % 7);
      flush_next = 1;
      cycles(round % 3);
      fetch(block_of(cold, round[1]));
      fetch(block_of(cold, !round[1]));
      drain(4);
    end
    drain();
    if (model.flushed_requests < 100) fail($sformatf("only %0d requests flushed", model.flushed_requests));
  endtask

  // Invalidate-all, enable, registers and parity

  task automatic test_control();
    line_t lines [$];
    logic [31:0] data;
    for (int index = 0; index < 8; index++) lines.push_back(make_line(1100 + index, 60 + index % 2));
    foreach (lines[index]) fetch(block_of(lines[index], 0));
    drain();

    // Invalidate-all during streaming hits and fills
    for (int round = 0; round < 6; round++) begin
      fork
        begin
          for (int step = 0; step < 60; step++) fetch(block_of(lines[(step + round) % 8], step[0]));
        end
      join_none
      cycles(10 + round * 3);
      invalidate_all();
      drain();
    end
    for (int round = 0; round < 6; round++) begin
      fetch(block_of(make_line(1200 + round, 60), 0));
      fetch(block_of(lines[round], 1));
      cycles(4 + 2 * round);
      invalidate_all();
      drain();
    end

    // Masked and unmapped writes
    axi_write(8'h04, 32'h1, 4'h2);
    fork
      begin
        for (int step = 0; step < 40; step++) fetch(block_of(lines[step % 2], step[0]));
      end
    join_none
    axi_write(8'h00, 32'h0, 4'he);
    read_check(8'h00, 32'h3);
    axi_write(8'h20, 32'h0);
    axi_write(8'hfc, 32'h0);
    axi_read(8'h14, data);
    axi_read(8'h80, data);
    read_check(8'h00, 32'h3);
    read_check(8'h04, 32'h0);
    drain();

    // Counter clears and writes elsewhere that must not clear
    for (int step = 0; step < 60; step++) fetch(block_of(lines[0], step[0]));
    cycles(10);
    for (int step = 0; step < 20; step++) store(lines[0]);
    drain();
    axi_read(8'h0c, data);
    if (data == 0) fail("no squash counted before the clear test");
    axi_write(8'h00, 32'h7);
    axi_write(8'h10, 32'h4);
    axi_write(8'h08, 32'h6);
    axi_write(8'h0c, 32'h6);
    axi_write(8'h04, 32'h6, 4'h2);
    cycles(8);
    expect_counter(8'h0c, data);
    read_check(8'h00, 32'h3);
    read_check(8'h10, 32'h0);
    axi_write(8'h04, 32'h4);
    cycles(8);
    expect_counter(8'h0c, 0);

    // Read and write of one register in one cycle
    begin
      logic [31:0] result;
      // The read is offered with the write, and then one cycle after it
      same_cycle_pairs = 0;
      for (int kind = 2; kind <= 3; kind++) begin
        axi_access(kind, 8'h00, 32'h2, 4'hf, result);
        read_check(8'h00, 32'h2);
        axi_access(kind, 8'h00, 32'h3, 4'hf, result);
        read_check(8'h00, 32'h3);
        axi_access(kind, 8'h10, 32'h0, 4'hf, result);
      end
      $display("reads taken in the cycle of their write: %0d of 6", same_cycle_pairs);
      if (same_cycle_pairs == 0) fail("no read was taken in the cycle of a write to the same register");
    end

    // Enable changed in each fill cycle of a fifth line into the full set 62
    for (int offset = 0; offset < 14; offset++) begin
      line_t fill_line;
      resynchronize();
      for (int way = 0; way < 4; way++) serial_fetch(block_of(make_line(1300 + way, 62), 0));
      fill_line = make_line(1400 + offset, 62);
      if (offset % 2 == 1) begin
        axi_write(8'h00, 32'h2);
        cycles(6);
      end
      l2_latency_min = 4;
      l2_latency_max = 4;
      l2_gap_min = 1;
      l2_gap_max = 1;
      fetch(block_of(fill_line, 0));
      wait (miss_valid && miss_ready);
      // The write lands near the second beat, give or take the clock-domain crossing
      cycles(offset / 2);
      axi_write(8'h00, offset % 2 == 1 ? 32'h3 : 32'h2);
      drain();
      axi_write(8'h00, 32'h3);
      cycles(6);
      for (int way = 0; way < 4; way++) fetch(block_of(make_line(1300 + way, 62), 0));
      fetch(block_of(fill_line, 0));
      fetch(block_of(fill_line, 1));
      drain();
      l2_latency_min = 2;
      l2_latency_max = 12;
      l2_gap_min = 1;
      l2_gap_max = 6;
    end

    tree_sweep();
    resynchronize();
    test_parity();
  endtask

  task automatic test_parity();
    line_t a_line;
    line_t b_line;
    line_t c_line;
    line_t d_line;
    line_t e_line;
    longint pair_start;
    int expected;
    axi_write(8'h04, 32'h6);
    cycles(8);
    expected = 0;
    a_line = make_line(1500, 90);
    b_line = make_line(1501, 90);
    c_line = make_line(1502, 90);
    d_line = make_line(1503, 91);
    e_line = make_line(1504, 94);

    // A bad tag parity is found by the next fetch and not by a snoop
    axi_write(8'h10, 32'h1);
    read_check(8'h10, 32'h1);
    serial_fetch(block_of(a_line, 0));
    read_check(8'h10, 32'h0);
    serial_snoop(make_line(1510, 90));
    expect_counter(8'h08, expected);
    serial_fetch(block_of(a_line, 1));
    expected++;
    expect_counter(8'h08, expected);
    serial_fetch(block_of(a_line, 0));
    expect_counter(8'h08, expected);

    // A bad mirror parity is found by the next snoop and not by a fetch
    axi_write(8'h10, 32'h2);
    serial_fetch(block_of(b_line, 0));
    read_check(8'h10, 32'h0);
    serial_fetch(block_of(b_line, 1));
    expect_counter(8'h08, expected);
    serial_snoop(make_line(1511, 90));
    expected++;
    expect_counter(8'h08, expected);
    serial_fetch(block_of(b_line, 0));

    // A fetch of another line in the set finds the bad way
    resynchronize();
    axi_write(8'h10, 32'h1);
    serial_fetch(block_of(a_line, 0));
    serial_fetch(block_of(c_line, 0));
    expected++;
    expect_counter(8'h08, expected);
    serial_fetch(block_of(a_line, 0));

    // A second fetch of the line, in F1 while the first clears the bad way, counts nothing
    resynchronize();
    axi_write(8'h10, 32'h1);
    serial_fetch(block_of(e_line, 0));
    pair_start = cycle;
    fetch(block_of(e_line, 1));
    fetch(block_of(e_line, 0));
    drain();
    model.parity_event(pair_start, cycle, 1);
    expected++;
    expect_counter(8'h08, expected);

    // Two bad ways in different mirror rows count once
    resynchronize();
    serial_fetch(block_of(a_line, 0));
    axi_write(8'h10, 32'h2);
    serial_fetch(block_of(b_line, 0));
    axi_write(8'h10, 32'h2);
    serial_fetch(block_of(c_line, 0));
    serial_fetch(block_of(b_line, 1));
    serial_snoop(make_line(1512, 90));
    expected++;
    expect_counter(8'h08, expected);
    serial_fetch(block_of(a_line, 1));
    serial_fetch(block_of(b_line, 0));
    serial_fetch(block_of(c_line, 0));

    // Parity checking off and on again
    resynchronize();
    axi_write(8'h00, 32'h1);
    axi_write(8'h10, 32'h1);
    serial_fetch(block_of(d_line, 0));
    serial_fetch(block_of(d_line, 1));
    expect_counter(8'h08, expected);
    axi_write(8'h00, 32'h3);
    cycles(6);
    serial_fetch(block_of(d_line, 0));
    expected++;
    expect_counter(8'h08, expected);

    // A fill with the cache disabled keeps the injection for the next written row
    resynchronize();
    axi_write(8'h10, 32'h2);
    axi_write(8'h00, 32'h2);
    cycles(6);
    serial_fetch(block_of(make_line(1520, 92), 0));
    read_check(8'h10, 32'h2);
    axi_write(8'h00, 32'h3);
    cycles(6);
    serial_fetch(block_of(make_line(1521, 93), 0));
    read_check(8'h10, 32'h0);
    serial_snoop(make_line(1522, 93));
    expected++;
    expect_counter(8'h08, expected);

    // A bad tag way and then a bad mirror way in every set
    for (int kind = 0; kind < 2; kind++) begin
      longint start;
      resynchronize();
      for (int set = 0; set < 128; set++) begin
        axi_write(8'h10, kind == 0 ? 32'h1 : 32'h2);
        serial_fetch(block_of(make_line(4000, set), 0));
      end
      start = cycle;
      for (int set = 0; set < 128; set++) begin
        if (kind == 0) fetch(block_of(make_line(4000, set), 1));
        else store(make_line(4001, set));
      end
      drain();
      for (int set = 0; set < 128; set++) model.parity_event(start, cycle, 1);
      expected += 128;
      expect_counter(8'h08, expected);
      for (int set = 0; set < 128; set++) fetch(block_of(make_line(4000, set), 0));
      drain();
      for (int set = 0; set < 128; set++) begin
        if (model.misses_since(make_line(4000, set), start) != 1) begin
          fail($sformatf("line %h with a bad %s way sent %0d misses, expected one", make_line(4000, set),
                         kind == 0 ? "tag" : "mirror", model.misses_since(make_line(4000, set), start)));
        end
      end
      expect_counter(8'h08, expected);
    end

    axi_write(8'h04, 32'h2);
    cycles(8);
    expect_counter(8'h08, 0);
  endtask

  // Squashes

  task automatic test_squash();
    line_t target;
    longint low;
    longint high;
    logic [31:0] data;

    // A squash on every cycle
    target = make_line(1600, 33);
    axi_write(8'h04, 32'h4);
    cycles(8);
    fetch(block_of(target, 0));
    drain();
    for (int step = 0; step < 420; step++) fetch(block_of(target, step[0]));
    cycles(6);
    for (int step = 0; step < 300; step++) store(target);
    while (store_list.size() > 0) begin
      @(negedge clk);
      if (front_end_queue.size() < 20) fetch(block_of(target, 0));
    end
    while (model.unacked.size() > 0) begin
      @(negedge clk);
      if (front_end_queue.size() < 20) fetch(block_of(target, 0));
    end
    drain();
    model.squash_range(cycle, low, high);
    $display("squashes expected %0d to %0d", low, high);
    if (low != 300) fail($sformatf("only %0d of 300 snoops recognised as squashing", low));
    expect_counter(8'h0c, 300);

    // A fill squashed in each of its cycles, then its victim line fetched
    for (int offset = 0; offset < 16; offset++) begin
      line_t victims [4];
      line_t incoming;
      resynchronize();
      for (int way = 0; way < 4; way++) begin
        victims[way] = make_line(1700 + way, 34);
        serial_fetch(block_of(victims[way], 0));
        serial_fetch(block_of(victims[way], 1));
      end
      incoming = make_line(1800 + offset, 34);
      l2_latency_min = 3;
      l2_latency_max = 3;
      l2_gap_min = 2;
      l2_gap_max = 2;
      fetch(block_of(incoming, 0));
      wait (miss_valid && miss_ready);
      cycles(offset);
      store(incoming);
      drain();
      for (int way = 0; way < 4; way++) begin
        fetch(block_of(victims[way], 0));
        fetch(block_of(victims[way], 1));
      end
      fetch(block_of(incoming, 0));
      drain();
    end

    // Miss, squashing snoop, and the line fetched again at once
    for (int round = 0; round < 12; round++) begin
      line_t line;
      line = make_line(1900 + round, 35 + round % 2);
      l2_latency_min = 18;
      l2_latency_max = 24;
      fetch(block_of(line, round[0]));
      wait (miss_valid && miss_ready);
      cycles(round % 3);
      store(line);
      while (store_list.size() > 0 || snoop_valid) @(negedge clk);
      // Offer the fetch again from two cycles before the acknowledge onward
      cycles(round % 4);
      fetch(block_of(line, round[0]));
      fetch(block_of(line, !round[0]));
      drain();
    end
    l2_latency_min = 2;
    l2_latency_max = 12;

    // Snoop lookups lost to fills with a snoop on every cycle
    resynchronize();
    make_pool(8, 6, 40);
    lost_lookups = 0;
    fills_seen = 0;
    count_lost = 1;
    for (int step = 0; step < 2500; step++) begin
      @(negedge clk);
      if (front_end_queue.size() < 4) fetch(block_of(pool[random_below(pool.size())], chance(50)));
      if (store_list.size() < 4) store(make_line(2000 + step % 9, random_below(128)));
    end
    count_lost = 0;
    drain();
    $display("snoop lookups lost %0d, fills %0d", lost_lookups, fills_seen);
    if (fills_seen < 50) fail($sformatf("only %0d fills during the snoop stream", fills_seen));
    if (lost_lookups > fills_seen) begin
      fail($sformatf("%0d snoop lookups lost to %0d fills, at most one per fill", lost_lookups, fills_seen));
    end

    // Squash before a fill, and queued snoops
    squash_before_fill();
    queued_snoops();

    // Miss-status entry 1, and lines whose paired way fills later
    squash_second_entry();
    snoop_paired_way();
    check_counters();
  endtask

  // A miss into a full set, and a snoop to it resolving from one cycle before to two after the second beat.
  // The beat is stored in the cycle after the pins, and ready high means that no fill waits or runs, so such
  // a snoop comes before the fill and every way stays valid.
  task automatic squash_before_fill();
    bit kept [int];
    for (int round = 0; round < 4; round++) begin
      line_t residents [4];
      line_t incoming;
      longint missed;
      longint beat;
      longint resolved;
      default_l2();
      resynchronize();
      for (int way = 0; way < 4; way++) begin
        residents[way] = make_line(1950 + way, 37);
        serial_fetch(block_of(residents[way], 0));
      end
      incoming = make_line(1960 + round, 37);
      fixed_l2(1000, 1);
      fetch(block_of(incoming, round[0]));
      wait_miss(cycle, missed);
      beat = missed + 12;
      schedule_beats(incoming, beat - 2, beat);
      until_cycle(beat + round - 5);
      store(incoming);
      wait_acknowledges();
      drain(4);
      resolved = model.snoops[model.snoops.size() - 1].acked - 1;
      if (resolved <= second_beat_of[missed] + 2 && model.ready_high(resolved)) begin
        kept[int'(resolved - second_beat_of[missed])] = 1;
        for (int way = 0; way < 4; way++) serial_fetch(block_of(residents[way], 1));
      end
    end
    require_offsets("squash before the fill, resolved after the second beat", kept, -1, 2);
    default_l2();
  endtask

  // Snoops to held lines, one a cycle, queued more than one deep behind fill cycle 4 of six fills, and then
  // every line fetched again
  task automatic queued_snoops();
    snoop_t last;
    resynchronize();
    fixed_l2(1, 1);
    for (int index = 0; index < 64; index++) fetch(block_of(make_line(2800 + index, index), 0));
    drain();
    for (int index = 0; index < 6; index++) fetch(block_of(make_line(2900 + index, 64 + index), 0));
    for (int index = 0; index < 64; index++) store(make_line(2800 + index, index));
    wait_acknowledges();
    last = model.snoops[model.snoops.size() - 1];
    if (last.acked - last.sent < 5) begin
      fail($sformatf("last queued snoop acknowledged in s+%0d, so the queue never held two", last.acked - last.sent));
    end
    for (int index = 0; index < 64; index++) fetch(block_of(make_line(2800 + index, index), 1));
    drain();
    default_l2();
  endtask

  // Two misses outstanding, and a snoop to the second one, held in miss-status entry 1, resolving from three
  // cycles before its first beat to its fill cycle 4. With the beats in c and c+3 and no lookup due, fill
  // cycles 1 to 4 fall in c+7 to c+10. A flush drops both requests, so only the two entries are in flight
  // when the snoop resolves.
  task automatic squash_second_entry();
    bit seen [int];
    for (int round = 0; round < 14; round++) begin
      line_t first;
      line_t second;
      longint missed;
      longint beat;
      longint resolved;
      resynchronize();
      first = make_line(2020 + round, 38);
      second = make_line(2040 + round, 39);

      // Both misses held by the L2
      fixed_l2(1000, 1);
      fetch(block_of(first, 0));
      fetch(block_of(second, round[0]));
      wait_miss(cycle, missed);
      wait_miss(missed, missed);
      if (!l2[1].active || l2[1].line != second) begin
        fail($sformatf("miss of line %h not sent on miss-status entry 1", second));
      end
      flush_next = 1;
      cycles(2);

      // The second miss's beats and fill, then the first's
      beat = cycle + 10;
      schedule_beats(second, beat, beat + 3);
      schedule_beats(first, beat + 20, beat + 22);
      default_l2();
      until_cycle(beat + round - 7);
      store(second);
      wait_acknowledges();
      drain(4);
      resolved = model.snoops[model.snoops.size() - 1].acked - 1;
      seen[int'(resolved - first_beat_of[missed])] = 1;
      if (resolved >= beat + 7 && (model.ready_high(beat + 10) || !model.ready_high(beat + 11))) begin
        fail($sformatf("snoop resolved in cycle %0d, but fetch_req_ready shows no fill from c+7 to c+10", resolved));
      end

      // The squashed line misses again, and the first line was filled
      model.cache.fill(first);
      serial_fetch(block_of(second, !round[0]));
      serial_fetch(block_of(first, 1));
    end
    require_offsets("snoop to miss-status entry 1, resolved after its first beat", seen, -3, 10);
  endtask

  // Snoops to lines whose paired way, the other way of their tag and mirror rows, was filled after them. The
  // pair's fill writes the whole mirror row, so a row merged from the wrong tag read drops the snooped line,
  // which then stays valid. The set is filled once beforehand, so that every row holds other tags.
  task automatic snoop_paired_way();
    line_t lines [4];
    int order [4] = '{0, 2, 1, 3};
    resynchronize();
    for (int way = 0; way < 4; way++) serial_fetch(block_of(make_line(2060 + way, 32), 0));
    resynchronize();
    for (int way = 0; way < 4; way++) begin
      lines[way] = make_line(2070 + way, 32);
      serial_fetch(block_of(lines[way], 0));
    end

    // Ways 0 and 2 refill into their own ways, and then ways 1 and 3 follow
    foreach (order[index]) begin
      int way;
      way = order[index];
      if (model.cache.find(lines[way]) != way) begin
        fail($sformatf("line %h in way %0d, expected way %0d", lines[way], model.cache.find(lines[way]), way));
      end
      serial_snoop(lines[way]);
      serial_fetch(block_of(lines[way], 1));
    end
    foreach (lines[way]) serial_fetch(block_of(lines[way], way[0]));
  endtask

  // Requests that meet a line whose beats are arriving

  task automatic test_joins();
    // Back-to-back requests across the beats
    for (int round = 0; round < 24; round++) begin
      line_t line;
      line = make_line(2100 + round, 50 + round % 4);
      l2_latency_min = 1 + round % 6;
      l2_latency_max = l2_latency_min;
      l2_gap_min = 1 + round / 6;
      l2_gap_max = l2_gap_min;
      for (int step = 0; step < 16; step++) fetch(block_of(line, (step + round) % 3 == 0));
      drain(8);
    end

    // One fetch at each offset from the beats
    for (int offset = 0; offset < 14; offset++) begin
      for (int gap = 1; gap < 4; gap++) begin
        line_t line;
        line = make_line(2200 + offset * 4 + gap, 54 + gap);
        l2_latency_min = 3;
        l2_latency_max = 3;
        l2_gap_min = gap;
        l2_gap_max = gap;
        fetch(block_of(line, 0));
        cycles(1 + offset);
        fetch(block_of(line, offset[0]));
        drain(8);
      end
    end

    // A flush and a new fetch into a line whose beats are arriving
    for (int offset = 0; offset < 12; offset++) begin
      line_t line;
      line = make_line(2300 + offset, 58);
      l2_latency_min = 4;
      l2_latency_max = 4;
      l2_gap_min = 2;
      l2_gap_max = 2;
      fetch(block_of(line, 1));
      fetch(block_of(line, 0));
      cycles(offset);
      flush_next = 1;
      fetch(block_of(line, offset[0]));
      fetch(block_of(line, !offset[0]));
      drain(8);
    end

    // Two misses to one set with interleaved beats
    l2_latency_min = 2;
    l2_latency_max = 8;
    l2_gap_min = 1;
    l2_gap_max = 5;
    for (int round = 0; round < 30; round++) begin
      fetch(block_of(make_line(2400 + round, 59), 0));
      fetch(block_of(make_line(2500 + round, 59), 1));
      fetch(block_of(make_line(2400 + round, 59), 1));
      if (round % 5 == 0) store(make_line(2400 + round, 59));
      drain(2);
    end
    drain();

    // Miss id reused behind an older miss. A request served by its critical beat waits behind the older miss
    // while its miss id serves a third line. Five requests a round, against a queue of 12, put it into every
    // queue entry in turn.
    fetch(block_of(make_line(2700, 60), 0));
    drain();
    fixed_l2(3, 2);
    for (int round = 0; round < 12; round++) begin
      line_t older;
      line_t served;
      line_t third;
      longint missed;
      older = make_line(2710 + round, 61);
      served = make_line(2730 + round, 62);
      third = make_line(2750 + round, 63);
      fetch(block_of(make_line(2700, 60), 0));
      fetch(block_of(make_line(2700, 60), 1));
      fetch(block_of(older, 0));
      fetch(block_of(served, round[0]));
      fetch(block_of(third, !round[0]));
      wait_miss(cycle, missed);
      schedule_beats(older, missed + 60, missed + 62);
      drain(4);
      if (model.misses[third][$].taken > first_beat_of[missed]) begin
        fail($sformatf("miss of %h taken in cycle %0d, after the older miss's first beat", third,
                       model.misses[third][$].taken));
      end
    end
    default_l2();
  endtask

  // Predecode

  function automatic logic [15:0] random_parcel();
    case (random_below(12))
      0: return {3'b101, 11'(random_below(2048)), 2'b01};
      1: return {3'b110, 11'(random_below(2048)), 2'b01};
      2: return {3'b111, 11'(random_below(2048)), 2'b01};
      3: return {4'b1000, 5'(1 + random_below(31)), 5'b00000, 2'b10};
      4: return {4'b1001, 5'(random_below(32)), 5'(random_below(2) * random_below(32)), 2'b10};
      5: return {3'b001, 11'(random_below(2048)), 2'b01};
      6: return {1'b0, 3'(random_below(8)), 5'(random_below(32)), 7'b1100011};
      7: return {1'b0, 3'(random_below(2)), 5'(random_below(32)), 7'b1100111};
      8: return {9'(random_below(512)), 7'b1101111};
      9: return {9'(random_below(512)), 7'b0011111};
      default: return 16'(random_below(65536));
    endcase
  endfunction

  task automatic test_predecode();
    logic [511:0] image;
    line_t line;
    // The upper parcel of a 32-bit JALR that began in the previous block
    if (predecode({{15{16'h0001}}, 16'h00e7}) != 32'h0001_0001) fail("reference predecoder: parcel 00e7");
    if (predecode({{15{16'h0001}}, 16'h9002}) != 32'h0000_0000) fail("reference predecoder: C.EBREAK");
    if (predecode({{15{16'h0001}}, 16'h9082}) != 32'h0001_0000) fail("reference predecoder: C.JALR");
    if (predecode({{15{16'h0001}}, 16'h2001}) != 32'h0000_0000) fail("reference predecoder: C.JAL encoding");
    if (predecode({{15{16'h0001}}, 16'h1067}) != 32'h0000_0001) fail("reference predecoder: JALR funct3 1");

    for (int index = 0; index < 48; index++) begin
      line = make_line(2600 + index, index % 16);
      for (int parcel = 0; parcel < 32; parcel++) image[16*parcel +: 16] = random_parcel();
      case (index % 4)
        // A 32-bit instruction across the two blocks of the line
        0: image[15*16 +: 32] = 32'h00e7_87b3;
        // A 32-bit branch whose upper parcel starts the next line
        1: image[31*16 +: 16] = 16'h8063;
        2: image[16*16 +: 16] = 16'h0000;
        default: ;
      endcase
      program_image[image_key(line, 0)] = image;
      for (int version = 1; version < 4; version++) begin
        for (int parcel = 0; parcel < 32; parcel++) image[16*parcel +: 16] = random_parcel();
        program_image[image_key(line, version)] = image;
      end
    end

    for (int index = 0; index < 48; index++) begin
      line = make_line(2600 + index, index % 16);
      fetch(block_of(line, 0));
      fetch(block_of(line, 1));
      fetch(block_of(line, 0));
      if (index % 6 == 5) drain(2);
    end
    drain();
    for (int version = 1; version < 4; version++) begin
      for (int index = 0; index < 48; index++) store(make_line(2600 + index, index % 16));
      drain();
      if (version == 2) begin
        axi_write(8'h00, 32'h2);
        cycles(6);
      end
      for (int index = 0; index < 48; index++) begin
        fetch(block_of(make_line(2600 + index, index % 16), 1));
        fetch(block_of(make_line(2600 + index, index % 16), 0));
      end
      drain();
      for (int index = 0; index < 48; index++) fetch(block_of(make_line(2600 + index, index % 16), index % 2));
      drain();
      if (version == 2) begin
        axi_write(8'h00, 32'h3);
        cycles(6);
      end
    end
  endtask

  // Mixed random traffic

  task automatic test_random();
    logic [31:0] data;
    make_pool(6, 7, 2 + seed % 5);
    front_end_refetch = 1;
    l2_ready_percent = 70;
    l2_latency_min = 1;
    l2_latency_max = 30;
    l2_gap_min = 1;
    l2_gap_max = 10;
    front_end_valid_percent = 80;
    traffic_on = 1;
    fork
      random_traffic();
    join_none
    for (int round = 0; round < 24; round++) begin
      cycles(400 + random_below(400));
      case (random_below(6))
        0: invalidate_all();
        1: begin
          axi_write(8'h00, 32'h2);
          cycles(100 + random_below(200));
          axi_write(8'h00, 32'h3);
        end
        2: axi_read(8'h0c, data);
        3: axi_read(8'h08, data);
        4: begin
          traffic_store_per_mille = 300;
          cycles(200);
          traffic_store_per_mille = 40;
        end
        default: begin
          traffic_fetch_percent = 100;
          cycles(200);
          traffic_fetch_percent = 60;
        end
      endcase
    end
    traffic_on = 0;
    drain();
    check_counters();
    expect_counter(8'h08, 0);
  endtask

  // Murphi counterexamples

  task automatic until_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // Queued in cycle T-1, so offered in cycle T, and taken then unless fetch_req_ready is low
  task automatic fetch_in(block_t addr, longint target, output longint taken);
    until_cycle(target - 2);
    fetch(addr);
    while (front_end_queue.size() > 0) @(negedge clk);
    taken = model.last_take[addr];
  endtask

  task automatic wait_miss(longint after, output longint taken);
    while (miss_cycle <= after) @(negedge clk);
    taken = miss_cycle;
  endtask

  task automatic axi_post(logic [7:0] addr, logic [31:0] data);
    axi_op_t op;
    op.kind = 0;
    op.addr = addr;
    op.data = data;
    op.strb = 4'hf;
    op.id = axi_next_id++;
    axi_ops.push_back(op);
  endtask

  task automatic fixed_l2(int latency, int gap);
    l2_latency_min = latency;
    l2_latency_max = latency;
    l2_gap_min = gap;
    l2_gap_max = gap;
  endtask

  task automatic default_l2();
    l2_latency_min = 2;
    l2_latency_max = 12;
    l2_gap_min = 1;
    l2_gap_max = 6;
    l2_ready_percent = 100;
  endtask

  function automatic string offsets_text(bit seen [int]);
    string text;
    text = "";
    foreach (seen[offset]) text = $sformatf("%s %0d", text, offset);
    return text;
  endfunction

  task automatic require_offsets(string name, bit seen [int], int low, int high);
    for (int offset = low; offset <= high; offset++) begin
      if (!seen.exists(offset)) begin
        fail($sformatf("%s: offset %0d never reached (reached:%s)", name, offset, offsets_text(seen)));
      end
    end
    $display("%s: offsets%s", name, offsets_text(seen));
  endtask

  // Miss, a snoop before its beats, and the line fetched again from the snoop's cycle onward and around
  // the cycle in which the squashed entry frees
  task automatic models_squashed_miss();
    bit after_snoop [int];
    bit after_beat [int];
    front_end_refetch = 1;
    fixed_l2(8, 3);
    for (int round = 0; round < 16; round++) begin
      line_t line;
      block_t again;
      longint missed;
      longint sent;
      longint taken;
      line = make_line(5000 + round, 70 + round % 4);
      again = block_of(line, !round[0]);
      fetch(block_of(line, round[0]));
      wait_miss(cycle, missed);
      until_cycle(missed + round % 2);
      store(line);
      if (round < 6) begin
        cycles(round);
        fetch(again);
        while (store_list.size() > 0 || snoop_valid) @(negedge clk);
        sent = snoop_cycle;
        while (front_end_queue.size() > 0) @(negedge clk);
        after_snoop[int'(model.last_take[again] - sent)] = 1;
        drain(4);
      end else begin
        while (store_list.size() > 0 || snoop_valid) @(negedge clk);
        sent = snoop_cycle;
        // The entry frees two cycles after its second beat, and the lookup is two cycles after the take
        fetch_in(again, missed + 8 + 3 + round - 9, taken);
        drain(4);
        after_beat[int'(taken + 2 - second_beat_of[missed])] = 1;
      end
      if (model.misses_since(line, sent + 3) != 1) begin
        fail($sformatf("line %h sent %0d misses after a snoop squashed its miss, expected one", line,
                       model.misses_since(line, sent + 3)));
      end
    end
    require_offsets("re-fetch taken after the snoop", after_snoop, 0, 5);
    require_offsets("re-fetch lookup after the squashed second beat", after_beat, -1, 5);

    // Both entries squashed before their beats, and a third line that must wait for one of their ids
    fixed_l2(10, 2);
    for (int round = 0; round < 4; round++) begin
      line_t first;
      line_t second;
      longint missed;
      first = make_line(5100 + round, 74);
      second = make_line(5110 + round, 75);
      fetch(block_of(first, 0));
      fetch(block_of(second, 1));
      wait_miss(cycle, missed);
      wait_miss(missed, missed);
      store(first);
      store(second);
      fetch(block_of(make_line(5120 + round, 76), round[0]));
      cycles(round);
      fetch(block_of(first, 1));
      drain(4);
    end
    front_end_refetch = 0;
    default_l2();
  endtask

  // Misses on a line taken around the cycle in which a snoop to it is sent
  task automatic models_l2_duty();
    bit seen [int];
    front_end_refetch = 1;
    fixed_l2(3, 1);
    for (int offset = -6; offset <= 1; offset++) begin
      line_t line;
      longint missed;
      missed = miss_cycle;
      line = make_line(5150 + offset, 77);
      fetch(block_of(line, 0));
      cycles(6 + offset);
      store(line);
      wait_miss(missed, missed);
      drain(4);
      seen[int'(missed - snoop_cycle)] = 1;
    end
    require_offsets("miss taken after the snoop", seen, -1, 1);
    front_end_refetch = 0;
    default_l2();
  endtask

  // Core reset while snoops queue behind fills
  task automatic models_core_reset();
    int deepest;
    deepest = 0;
    fixed_l2(1, 1);
    for (int round = 0; round < 8; round++) begin
      for (int step = 0; step < 40 + 3 * round; step++) begin
        @(negedge clk);
        if (step % 3 == 0) fetch(block_of(make_line(5200 + 50 * round + step, step % 64), 0));
        if (store_list.size() < 2) store(make_line(5190 + step % 5, random_below(128)));
      end
      core_reset_cycles = 1 + round % 3;
      cycles(1);
      store_list.delete();
      front_end_queue.delete();
      wait (rst_n);
      if (reset_queue > deepest) deepest = reset_queue;

      // Every credit is back, so a full window of snoops may follow at once
      for (int index = 0; index < 16; index++) store(make_line(5300 + index, index));
      drain();
    end
    $display("snoops queued at a core reset: up to %0d", deepest);
    if (deepest < 3) fail($sformatf("at most %0d snoops queued at a core reset", deepest));
    default_l2();
  endtask

  // A miss and then a hit taken one to four cycles later
  task automatic models_miss_then_hit();
    line_t hit_line;
    hit_line = make_line(5400, 78);
    serial_fetch(block_of(hit_line, 0));
    for (int gap = 1; gap <= 4; gap++) begin
      line_t cold;
      longint taken;
      cold = make_line(5410 + gap, 79);
      fetch(block_of(cold, 0));
      if (gap == 1) begin
        fetch(block_of(hit_line, 0));
      end else begin
        while (front_end_queue.size() > 0) @(negedge clk);
        fetch_in(block_of(hit_line, 0), model.last_take[block_of(cold, 0)] + gap, taken);
      end
      drain(4);
      if (model.last_take[block_of(hit_line, 0)] - model.last_take[block_of(cold, 0)] != gap) begin
        fail($sformatf("hit taken %0d cycles after the miss, expected %0d",
                       model.last_take[block_of(hit_line, 0)] - model.last_take[block_of(cold, 0)], gap));
      end
      if (response_cycle[block_of(hit_line, 0)] <= response_cycle[block_of(cold, 0)]) begin
        fail($sformatf("hit taken %0d cycles after a miss left in cycle %0d, before the miss in cycle %0d", gap,
                       response_cycle[block_of(hit_line, 0)], response_cycle[block_of(cold, 0)]));
      end
    end
  endtask

  // A second request to the half that missed, from two cycles before to two after its critical beat
  task automatic models_critical_join();
    bit seen [int];
    fixed_l2(6, 3);
    for (int round = 0; round < 10; round++) begin
      block_t block;
      longint missed;
      longint taken;
      block = block_of(make_line(5450 + round, 81 + round % 2), round / 5);
      fetch(block);
      wait_miss(cycle, missed);
      fetch_in(block, missed + 6 + round % 5 - 2, taken);
      drain(4);
      seen[int'(taken - first_beat_of[missed])] = 1;
    end
    require_offsets("second request to the critical half", seen, -2, 2);
    default_l2();
  endtask

  // Hits taken around the R1 cycle of a second beat and in the cycle after it, while the fill waits for them
  task automatic models_hit_near_fill();
    bit seen [int];
    line_t hit_line;
    hit_line = make_line(5500, 83);
    fixed_l2(4, 7);
    for (int round = 0; round < 10; round++) begin
      block_t hit;
      longint missed;
      longint taken;
      longint latency;
      hit = block_of(hit_line, round[0]);
      serial_fetch(hit);
      fetch(block_of(make_line(5510 + round, 84), 0));
      wait_miss(cycle, missed);
      fetch_in(hit, missed + 4 + 7 + round / 2 - 2, taken);
      drain(4);
      latency = response_cycle[hit] - taken;
      seen[int'(taken - second_beat_of[missed] - 1)] = 1;
      if (latency != 3) begin
        fail($sformatf("hit taken in cycle %0d, %0d cycles from the second beat, returned in a+%0d", taken,
                       taken - second_beat_of[missed], latency));
      end
    end
    require_offsets("hit taken from R1 of the second beat", seen, -1, 1);
    default_l2();
  endtask

  // Two misses outstanding and a third line, with the L2 holding the second miss on the channel while
  // the first fill frees its entry
  task automatic models_third_miss();
    fixed_l2(3, 2);
    for (int round = 0; round < 6; round++) begin
      block_t lines [3];
      longint taken;
      for (int index = 0; index < 3; index++) lines[index] = block_of(make_line(5600 + 3 * round + index, 85 + index), 0);
      fetch(lines[0]);
      wait_miss(cycle, taken);
      l2_ready_percent = 0;
      fetch(lines[1]);
      fetch(lines[2]);
      cycles(round == 0 ? 2 : 10 + 6 * round);
      l2_ready_percent = 100;
      for (int wait_cycles = 0; wait_cycles < 80 && !model.idle(); wait_cycles++) @(negedge clk);
      if (!model.idle()) begin
        fail($sformatf("%0d of three requests without response 80 cycles after the L2 took misses again",
                       model.outstanding.size()));
        finish_test();
      end
      drain(4);
      foreach (lines[index]) begin
        if (response_retry[lines[index]]) fail($sformatf("retry for %h with no snoop", lines[index]));
      end
    end
    default_l2();
  endtask

  // A clear of the enable and a set at the next possible write, swept across the fill of a full set
  task automatic models_enable_pulse();
    bit seen [int];
    int spacing;
    axi_bready_percent = 100;
    for (int round = 0; round < 36; round++) begin
      line_t fill_line;
      longint taken;
      resynchronize();
      for (int way = 0; way < 4; way++) serial_fetch(block_of(make_line(5700 + way, 87), 0));
      fill_line = make_line(5710 + round, 87);
      fixed_l2(10 + round % 3, 2);
      fetch(block_of(fill_line, 0));
      wait_miss(cycle, taken);
      until_cycle(taken + round / 3);
      write_cycles.delete();
      axi_post(8'h00, 32'h2);
      axi_post(8'h00, 32'h3);
      drain();
      if (write_cycles.size() == 2) begin
        seen[int'(write_cycles[0] - second_beat_of[taken])] = 1;
        spacing = int'(write_cycles[1] - write_cycles[0]);
      end
      for (int way = 0; way < 4; way++) fetch(block_of(make_line(5700 + way, 87), way[0]));
      fetch(block_of(fill_line, 0));
      fetch(block_of(fill_line, 1));
      drain();
    end
    $display("enable writes %0d cycles apart", spacing);
    require_offsets("enable cleared relative to the second beat", seen, -8, 4);
    axi_bready_percent = 70;
    default_l2();
  endtask

  function automatic line_t line_in_way(int set, int way);
    return {model.cache.tag[set][way], 7'(set)};
  endfunction

  // The victim after a hit on one way, leaving the model as it was
  function automatic int victim_after_hit(int set, int way);
    bit saved [3];
    int result;
    for (int index = 0; index < 3; index++) saved[index] = model.cache.plru[set][index];
    model.cache.touch(set, way);
    result = model.cache.victim(set);
    for (int index = 0; index < 3; index++) model.cache.plru[set][index] = saved[index];
    return result;
  endfunction

  // Beats of an outstanding miss at fixed cycles
  task automatic schedule_beats(line_t line, longint first, longint second);
    int found;
    found = -1;
    for (int id = 0; id < 2; id++) begin
      if (l2[id].active && l2[id].line == line && l2[id].beats == 0) found = id;
    end
    if (found < 0) begin
      fail($sformatf("no outstanding miss for line %h to schedule", line));
      return;
    end
    l2[found].due = first;
    l2[found].second = second;
  endtask

  task automatic wait_acknowledges();
    while (store_list.size() > 0 || snoop_valid || model.unacked.size() > 0) @(negedge clk);
  endtask

  // A request waits on a squashed entry with two hits behind it, and its entry frees a few cycles before
  // or after the second beat of another miss into the hits' set. Released before that fill waits, the
  // hits are looked up first and move the victim; released later, the fill runs first and takes the
  // first hit's way.
  task automatic models_release_near_fill();
    int held_low [int];
    string text;
    int set;
    set = 100;
    for (int round = 0; round < 10; round++) begin
      line_t ways [4];
      line_t held;
      line_t incoming;
      line_t first_hit;
      line_t second_hit;
      int offset;
      int first_way;
      longint missed;
      longint start;
      longint fill_beat;
      longint released;
      bit first_missed;
      bit hits_first;
      offset = round < 5 ? round - 5 : round - 4;
      resynchronize();
      for (int way = 0; way < 4; way++) begin
        ways[way] = make_line(5800 + way, set);
        serial_fetch(block_of(ways[way], 0));
      end
      held = make_line(5820 + round, set + 1);
      incoming = make_line(5840 + round, set);
      first_way = model.cache.victim(set);
      first_hit = line_in_way(set, first_way);
      second_hit = line_in_way(set, victim_after_hit(set, first_way));

      // Both misses held by the L2, and the first one squashed
      fixed_l2(1000, 1);
      start = cycle;
      fetch(block_of(held, 0));
      fetch(block_of(incoming, 0));
      wait_miss(cycle, missed);
      wait_miss(missed, missed);
      store(held);
      wait_acknowledges();

      // The waiting request and the two hits behind it
      fetch(block_of(held, 1));
      fetch(block_of(first_hit, 1));
      fetch(block_of(second_hit, 0));
      while (front_end_queue.size() > 0) @(negedge clk);
      fill_beat = cycle + 14;
      schedule_beats(incoming, fill_beat - 8, fill_beat);
      schedule_beats(held, fill_beat - 6, fill_beat + offset);
      fixed_l2(3, 2);
      if (trace) begin
        $display("%0d release case: fill beat in cycle %0d, entry freed by a beat %0d from it", cycle, fill_beat, offset);
      end
      drain(4);

      released = model.misses[held][$].presented;
      held_low[offset] = 0;
      foreach (ready_low_length[first]) begin
        if (first > fill_beat && first <= fill_beat + 4) held_low[offset] = ready_low_length[first];
      end
      if (trace) $display("second miss of the released request %0d cycles after the fill's second beat",
                          released - fill_beat);
      first_missed = model.misses_since(first_hit, start) != 0;
      hits_first = offset < 0;
      if (model.misses_since(second_hit, start) != 0) fail($sformatf("second hit on %h missed", second_hit));
      if (first_missed && hits_first) begin
        fail($sformatf("entry freed by a beat %0d cycles from the fill's second beat: first hit on %h missed", offset,
                       first_hit));
      end
      if (!first_missed && !hits_first) begin
        fail($sformatf("entry freed by a beat %0d cycles from the fill's second beat: first hit on %h looked up %s",
                       offset, first_hit, "before the fill"));
      end
      if (model.misses_since(held, start) != 2) fail($sformatf("line %h did not miss again after its squash", held));

      // Every way of the set, as the lookups and fills in the order above leave it
      if (hits_first) begin
        void'(model.cache.lookup(first_hit));
        void'(model.cache.lookup(second_hit));
        model.cache.fill(incoming);
      end else begin
        model.cache.fill(incoming);
        void'(model.cache.lookup(second_hit));
        model.cache.fill(first_hit);
      end
      model.cache.fill(held);
      for (int way = 0; way < 4; way++) serial_fetch(block_of(ways[way], 1));
      serial_fetch(block_of(incoming, 1));
    end
    // A fill alone holds fetch_req_ready low for five cycles, so a longer stretch shows that it waited for
    // the first lookups of the requests behind the released one
    text = "";
    foreach (held_low[offset]) text = $sformatf("%s %0d:%0d", text, offset, held_low[offset]);
    $display("fetch_req_ready low after the fill's second beat, by release offset:%s", text);
    if (!held_low.exists(-1) || held_low[-1] <= 5) fail("no fill waited for the lookups behind a released request");
    default_l2();
  endtask

  // A request waits on a squashed entry with hits and then a miss behind it; none of them may be looked
  // up before it, so the miss leaves after its own second miss
  task automatic models_waiting_order();
    line_t hits [3];
    for (int index = 0; index < 3; index++) begin
      hits[index] = make_line(5860 + index, 102);
      serial_fetch(block_of(hits[index], 0));
    end
    for (int round = 0; round < 6; round++) begin
      line_t held;
      line_t cold;
      longint missed;
      longint start;
      held = make_line(5870 + round, 103);
      cold = make_line(5880 + round, 104);
      fixed_l2(10 + 3 * round, 2);
      fetch(block_of(held, 0));
      wait_miss(cycle, missed);
      store(held);
      wait_acknowledges();
      start = cycle;
      fetch(block_of(held, 1));
      for (int index = 0; index <= round % 3; index++) fetch(block_of(hits[index], 1));
      fetch(block_of(cold, round[0]));
      drain(4);
      foreach (hits[index]) begin
        if (model.misses_since(hits[index], start) != 0) fail($sformatf("hit on %h missed", hits[index]));
      end
      if (model.misses_since(held, start) != 1 || model.misses_since(cold, start) != 1) begin
        fail($sformatf("%0d misses for the waiting line and %0d for the younger one, expected one each",
                       model.misses_since(held, start), model.misses_since(cold, start)));
      end else if (model.misses[cold][$].presented <= model.misses[held][$].presented) begin
        fail($sformatf("miss of the younger line %h in cycle %0d, before the waiting request's miss in cycle %0d",
                       cold, model.misses[cold][$].presented, model.misses[held][$].presented));
      end
    end
    default_l2();
  endtask

  // A line still valid while the cache is disabled is fetched, and the enable is set again before its last
  // beat, so the fill puts a second copy into another way. Odd rounds hold the first copy in way 3 and put
  // the second into way 0, even rounds hold it in way 0 and put the second into way 2. A snoop must clear
  // both copies.
  task automatic models_second_copy();
    int set;
    set = 105;
    for (int round = 0; round < 4; round++) begin
      line_t line;
      line_t others [3];
      longint missed;
      longint start;
      int replaced;
      int original;
      resynchronize();
      line = make_line(5900 + round, set);
      for (int index = 0; index < 3; index++) others[index] = make_line(5910 + 3 * round + index, set);
      if (round[0]) begin
        foreach (others[index]) serial_fetch(block_of(others[index], 0));
        serial_fetch(block_of(line, 0));
      end else begin
        serial_fetch(block_of(line, 0));
        foreach (others[index]) serial_fetch(block_of(others[index], 0));
        serial_fetch(block_of(line, 1));
      end
      original = model.cache.find(line);
      replaced = model.cache.victim(set);
      if (replaced == original || replaced != (round[0] ? 0 : 2) || original != (round[0] ? 3 : 0)) begin
        fail($sformatf("line %h in way %0d with the victim in way %0d", line, original, replaced));
      end

      // Miss with the cache disabled, enable set again long before the last beat
      axi_write(8'h00, 32'h2);
      cycles(6);
      fixed_l2(40, 2);
      start = cycle;
      void'(model.cache.lookup(line));
      fetch(block_of(line, round[1]));
      wait_miss(cycle, missed);
      write_cycles.delete();
      axi_write(8'h00, 32'h3);
      default_l2();
      drain();
      if (model.misses_since(line, start) != 1) begin
        fail($sformatf("fetch of %h with the cache disabled did not miss", line));
      end
      if (write_cycles.size() != 1 || write_cycles[0] + 4 > second_beat_of[missed]) begin
        fail("enable not set four cycles before the last beat");
      end
      model.cache.fill(line);

      // Both copies hit with one block
      start = cycle;
      fetch(block_of(line, 0));
      fetch(block_of(line, 1));
      drain();
      if (model.misses_since(line, start) != 0) fail($sformatf("line %h in two ways missed", line));
      void'(model.cache.lookup(line));

      // The snoop clears both, so the line misses and returns the new data; the way that the second copy
      // took shows that its fill ran
      serial_snoop(line);
      serial_fetch(block_of(line, round[1]));
      foreach (others[index]) serial_fetch(block_of(others[index], 1));
    end
  endtask

  task automatic test_models();
    models_squashed_miss();
    models_l2_duty();
    models_core_reset();
    models_miss_then_hit();
    models_critical_join();
    models_hit_near_fill();
    models_third_miss();
    models_enable_pulse();
    models_release_near_fill();
    models_waiting_order();
    models_second_copy();
  endtask

  // Run

  initial begin
    model = new();
    for (int id = 0; id < 2; id++) begin
      l2[id].active = 0;
      l2[id].beats = 0;
      l2[id].due = NEVER;
      l2[id].second = NEVER;
    end
    axi_current.kind = 0;
    axi_current.addr = '0;
    axi_current.data = '0;
    axi_current.strb = '0;
    axi_current.id = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    trace = $test$plusargs("trace");
    // A refill with one wrong bit, to see the data check fail
    fault_refill = $test$plusargs("fault_refill");
    // An L2 that serves a line from before the last snoop it sent, to see its own check fail
    fault_l2_stale = $test$plusargs("fault_l2_stale");
    // A model whose tree bit of ways 2 and 3 points at the way used, to see the replacement checks fail
    model.cache.fault_tree = $test$plusargs("fault_tree");
    random_state = mix64(64'(seed) + 64'h77);
    foreach (test_name[index]) random_state = mix64(random_state ^ 64'(test_name[index]));
    cycle = 0;
    l1i_reference::now = 0;

    wait (rst_n && cfg_rst_n);
    cycles(4);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "flush": test_flush();
      "control": test_control();
      "squash": test_squash();
      "joins": test_joins();
      "predecode": test_predecode();
      "random": test_random();
      "models": test_models();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (model.hits_measured > 0) $display("FIGURE hit_latency_cycles %0d", model.max_hit_latency);
    if (model.acks_measured > 0) $display("FIGURE snoop_ack_cycles %0d", model.max_ack_latency);
    $display("test %s: %0d cycles, %0d responses, %0d retries, %0d flushed, %0d snoops, %0d fills, %0d hits and %0d buffer joins timed",
             test_name, cycle, model.responses, model.retries, model.flushed_requests, model.snoops.size(), fills_seen,
             model.hits_measured, model.joins_measured);
    $display("requests taken in the first cycle after rst_n: %0d, AXI accesses in the first cycle after cfg_rst_n: %0d",
             first_cycle_fetches, first_cycle_accesses);
    $display("FIGURE cycles %0d", cycle);
    finish_test();
  end

endmodule
