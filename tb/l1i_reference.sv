// Reference model and scoreboard for the Omolon-L1I testbench
package l1i_reference;

  typedef logic [33:0] line_t;
  typedef logic [39:5] block_t;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int FILL_WINDOW = 64;

  longint now = 0;
  int error_count = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", now, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Memory contents

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  logic [511:0] program_image [logic [63:0]];

  function automatic logic [63:0] image_key(line_t line, int unsigned version);
    return {version[29:0], line};
  endfunction

  function automatic logic [511:0] line_image(line_t line, int unsigned version);
    logic [511:0] image;
    logic [63:0] seed;
    logic [63:0] key;
    key = image_key(line, version);
    if (program_image.exists(key)) begin
      return program_image[key];
    end
    seed = mix64(key);
    for (int word = 0; word < 8; word++) begin
      image[64*word +: 64] = mix64(seed + 64'(word));
    end
    return image;
  endfunction

  function automatic logic [255:0] block_image(line_t line, logic half, int unsigned version);
    logic [511:0] image;
    image = line_image(line, version);
    return half ? image[511:256] : image[255:0];
  endfunction

  // Predecoder

  function automatic logic branch_parcel(logic [15:0] parcel);
    case (parcel[1:0])
      2'b11: begin
        if (parcel[6:0] == 7'b1100011) return 1'b1;
        if (parcel[6:0] == 7'b1101111) return 1'b1;
        if (parcel[6:0] == 7'b1100111) return parcel[14:12] == 3'b000;
        return 1'b0;
      end
      2'b01: return parcel[15:13] == 3'b101 || parcel[15:13] == 3'b110 || parcel[15:13] == 3'b111;
      2'b10: return (parcel[15:12] == 4'b1000 || parcel[15:12] == 4'b1001) && parcel[11:7] != 5'd0 &&
                    parcel[6:2] == 5'd0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] predecode(logic [255:0] block);
    logic [31:0] bits;
    for (int parcel = 0; parcel < 16; parcel++) begin
      bits[parcel] = block[16*parcel +: 2] == 2'b11;
      bits[16 + parcel] = branch_parcel(block[16*parcel +: 16]);
    end
    return bits;
  endfunction

  // Tags, valid bits and pseudo-LRU of the cache, exact while requests are issued one at a time. The bench
  // updates it only for traffic whose outcome the ports decide. A fill that a snoop or an invalidate-all may
  // squash, or that samples an enable being changed, leaves its victim open, so such traffic is sent unchecked
  // and followed by an invalidate-all before the model is used again.

  class cache_model;
    bit valid [128][4];
    logic [26:0] tag [128][4];
    bit tag_bad [128][4];
    bit mirror_bad [128][4];
    bit plru [128][3];
    bit uncertain [128];
    bit inject_tag;
    bit inject_mirror;
    bit parity_enable;
    bit cache_enable;
    bit fault_tree;
    int parity_events = 0;

    function new();
      reset();
      parity_enable = 1;
      cache_enable = 1;
      fault_tree = 0;
    endfunction

    function void reset();
      for (int set = 0; set < 128; set++) begin
        uncertain[set] = 0;
        for (int way = 0; way < 4; way++) begin
          valid[set][way] = 0;
          tag_bad[set][way] = 0;
          mirror_bad[set][way] = 0;
        end
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          plru[set][bit_index] = 0;
        end
      end
      inject_tag = 0;
      inject_mirror = 0;
    endfunction

    // Fills rewrite every pseudo-LRU bit before a set is full again, so the set is exact once more
    function void invalidate_all();
      for (int set = 0; set < 128; set++) begin
        uncertain[set] = 0;
        for (int way = 0; way < 4; way++) begin
          valid[set][way] = 0;
        end
      end
    endfunction

    // Hit or install: bit 0 and the bit of the way's pair point away from it
    function void touch(int set, int way);
      plru[set][0] = way < 2;
      if (way < 2) begin
        plru[set][1] = way == 0;
      end else begin
        plru[set][2] = (way == 2) ^ fault_tree;
      end
    endfunction

    // First invalid way, else bit 0 picks the pair and bit 1 or 2 the way
    function int victim(int set);
      for (int way = 0; way < 4; way++) begin
        if (!valid[set][way]) return way;
      end
      if (!plru[set][0]) return plru[set][1] ? 1 : 0;
      return plru[set][2] ? 3 : 2;
    endfunction

    // The line that the next fill of the set evicts, if its victim way is valid
    function bit evicted_line(int set, output line_t line);
      int way;
      way = victim(set);
      line = {tag[set][way], 7'(set)};
      return valid[set][way];
    endfunction

    function int find(line_t line);
      int set;
      set = int'(line[6:0]);
      for (int way = 0; way < 4; way++) begin
        if (valid[set][way] && tag[set][way] == line[33:7]) return way;
      end
      return -1;
    endfunction

    // One fetch lookup, 1 on a hit
    function bit lookup(line_t line);
      int set;
      int way;
      bit error;
      set = int'(line[6:0]);
      error = 0;
      if (parity_enable) begin
        for (int index = 0; index < 4; index++) begin
          if (valid[set][index] && tag_bad[set][index]) begin
            valid[set][index] = 0;
            error = 1;
          end
        end
      end
      if (error) parity_events++;
      if (!cache_enable) return 0;
      way = find(line);
      if (way < 0) return 0;
      touch(set, way);
      return 1;
    endfunction

    function void fill(line_t line);
      int set;
      int way;
      set = int'(line[6:0]);
      // A disabled fill may or may not touch its victim, which only shows in a full set. The ports cannot tell
      // which, so the set stays unchecked until an invalidate-all.
      if (!cache_enable) begin
        if (valid[set][0] && valid[set][1] && valid[set][2] && valid[set][3]) uncertain[set] = 1;
        return;
      end
      way = victim(set);
      valid[set][way] = 1;
      tag[set][way] = line[33:7];
      tag_bad[set][way] = inject_tag;
      mirror_bad[set][way] = inject_mirror;
      inject_tag = 0;
      inject_mirror = 0;
      touch(set, way);
    endfunction

    function void snoop(line_t line);
      int set;
      bit error;
      set = int'(line[6:0]);
      error = 0;
      if (parity_enable) begin
        for (int index = 0; index < 4; index++) begin
          if (valid[set][index] && mirror_bad[set][index]) begin
            valid[set][index] = 0;
            error = 1;
          end
        end
      end
      if (error) parity_events++;

      // A line filled again after the cache was enabled can sit in two ways
      for (int index = 0; index < 4; index++) begin
        if (valid[set][index] && tag[set][index] == line[33:7]) valid[set][index] = 0;
      end
    endfunction
  endclass

  // Scoreboard

  typedef struct {
    block_t addr;
    longint taken;
    int older;
  } request_t;

  typedef struct {
    longint taken;
    longint ended;
    bit flushed;
  } request_record_t;

  typedef struct {
    line_t line;
    longint sent;
    longint acked;
    int unsigned version;
    bit quiet;
  } snoop_t;

  typedef struct {
    longint presented;
    longint taken;
    longint last_beat;
    int beats;
  } miss_record_t;

  typedef struct {
    longint earliest;
    longint latest;
    bit sure;
  } count_event_t;


  typedef struct {
    longint written;
    logic [31:0] value;
  } control_change_t;

  class scoreboard;
    request_t outstanding [$];
    request_record_t requests [line_t][$];
    longint last_take [block_t];

    snoop_t snoops [$];
    int unacked [$];
    int line_snoops [line_t][$];
    int unsigned version [line_t];
    int snoops_sent = 0;
    int credits_returned = 0;
    int acks_returned = 0;
    longint credit_cycles [$];
    int queue_peak = 0;

    miss_record_t misses [line_t][$];
    longint last_presented [line_t];
    longint last_second_beat;
    longint ready_low_from = -1;
    longint ready_low_first [$];
    longint ready_low_end [$];
    bit previous_miss_valid = 0;
    bit previous_miss_ready = 0;
    logic [39:5] previous_miss_addr;
    logic previous_miss_id;

    longint invalidates [$];
    longint squash_clear_earliest;
    longint squash_clear_latest;
    longint parity_clear_earliest;
    longint parity_clear_latest;
    count_event_t parity_events [$];
    control_change_t control_changes [$];
    logic [31:0] control;
    longint last_flush;
    longint last_reset;

    int responses = 0;
    int retries = 0;
    int hits_measured = 0;
    int joins_measured = 0;
    int max_hit_latency;
    int acks_measured = 0;
    int max_ack_latency;
    int flushed_requests = 0;

    cache_model cache;

    function new();
      cache = new();
      control = 32'h3;
      squash_clear_earliest = -1;
      squash_clear_latest = -1;
      parity_clear_earliest = -1;
      parity_clear_latest = -1;
      last_flush = -100;
      last_reset = 0;
      last_second_beat = -1000;
      max_hit_latency = -1;
      max_ack_latency = -1;
    endfunction

    function int unsigned line_version(line_t line);
      if (!version.exists(line)) return 0;
      return version[line];
    endfunction

    // Core reset sampled at this edge
    function void core_reset();
      foreach (outstanding[index]) begin
        end_request(outstanding[index].addr, outstanding[index].taken, now, 1);
      end
      outstanding.delete();
      foreach (unacked[index]) begin
        snoops[unacked[index]].acked = now;
      end
      unacked.delete();
      snoops_sent = 0;
      credits_returned = 0;
      acks_returned = 0;
      credit_cycles.delete();
      previous_miss_valid = 0;
      squash_clear_earliest = now;
      squash_clear_latest = now;
      parity_clear_earliest = now;
      parity_clear_latest = now;
      last_reset = now;
      cache.reset();
    endfunction

    function void end_request(block_t addr, longint taken, longint ended, bit flushed);
      request_record_t record;
      line_t line;
      line = addr[39:6];
      record.taken = taken;
      record.ended = ended;
      record.flushed = flushed;
      requests[line].push_back(record);
    endfunction

    // Handshakes must be low in the cycle after an edge that samples a reset low
    function void check_reset_outputs(bit ready, bit response, bit miss, bit credit, bit ack);
      if (ready) fail("fetch_req_ready high in the cycle after rst_n was sampled low");
      if (response) fail("fetch_rsp_valid high in the cycle after rst_n was sampled low");
      if (miss) fail("miss_valid high in the cycle after rst_n was sampled low");
      if (credit) fail("snoop_credit high in the cycle after rst_n was sampled low");
      if (ack) fail("snoop_ack high in the cycle after rst_n was sampled low");
    endfunction

    // Credits and acknowledges follow the snoops in order, so pulse n of each belongs to one snoop. That snoop
    // left its queue for the mirror read two cycles before its acknowledge at the latest.
    function void credit_returned();
      credits_returned++;
      credit_cycles.push_back(now);
      if (credits_returned > snoops_sent) begin
        fail($sformatf("snoop_credit returned %0d credits for %0d snoops received", credits_returned,
                       snoops_sent));
      end
    endfunction

    function void ack_received();
      int index;
      int latency;
      if (unacked.size() == 0) begin
        fail("snoop_ack with no snoop outstanding");
        return;
      end
      index = unacked.pop_front();
      snoops[index].acked = now;
      acks_returned++;
      if (credit_cycles.size() >= acks_returned && credit_cycles[acks_returned - 1] < now - 2) begin
        fail($sformatf("snoop_credit in cycle %0d for the snoop acknowledged in cycle %0d, before it left the queue",
                       credit_cycles[acks_returned - 1], now));
      end
      latency = int'(now - snoops[index].sent);
      if (latency < 3) begin
        fail($sformatf("snoop to line %h sent in cycle %0d acknowledged after %0d cycles, before s+3",
                       snoops[index].line, snoops[index].sent, latency));
      end
      if (latency > 400) begin
        fail($sformatf("snoop sent in cycle %0d acknowledged after %0d cycles", snoops[index].sent, latency));
      end
      if (snoops[index].quiet && last_second_beat < snoops[index].sent - 16) begin
        acks_measured++;
        if (latency > max_ack_latency) max_ack_latency = latency;
        if (latency != 3) begin
          fail($sformatf("uncontended snoop sent in cycle %0d acknowledged in s+%0d, not s+3",
                         snoops[index].sent, latency));
        end
      end
    endfunction

    function void snoop_sent(line_t line);
      snoop_t snoop;
      version[line] = line_version(line) + 1;
      snoop.line = line;
      snoop.sent = now;
      snoop.acked = NEVER;
      snoop.version = version[line];
      snoop.quiet = unacked.size() == 0 && outstanding.size() == 0 && last_flush < now - 10 &&
                    last_reset < now - 10;
      snoops.push_back(snoop);
      unacked.push_back(snoops.size() - 1);
      line_snoops[line].push_back(snoops.size() - 1);
      snoops_sent++;
      if (snoops_sent - credits_returned > queue_peak) queue_peak = snoops_sent - credits_returned;
    endfunction

    // Newest version of the line among snoops sent before the given cycle
    function int unsigned version_sent_before(line_t line, longint cycle);
      int unsigned newest;
      newest = 0;
      if (!line_snoops.exists(line)) return 0;
      foreach (line_snoops[line][position]) begin
        snoop_t snoop;
        snoop = snoops[line_snoops[line][position]];
        if (snoop.sent < cycle && snoop.version > newest) newest = snoop.version;
      end
      return newest;
    endfunction

    function void miss_channel(bit valid, bit ready, logic [39:5] addr, logic id, bit reset_near);
      if (previous_miss_valid && !previous_miss_ready && !reset_near) begin
        if (!valid) fail("miss_valid fell before miss_ready");
        else if (addr != previous_miss_addr || id != previous_miss_id) begin
          fail($sformatf("miss_addr or miss_id changed while waiting: %h/%0d to %h/%0d", previous_miss_addr,
                         previous_miss_id, addr, id));
        end
      end
      if (valid) begin
        line_t line;
        line = addr[39:6];
        last_presented[line] = now;
        if (!misses.exists(line) || misses[line].size() == 0 || misses[line][$].taken != NEVER) begin
          miss_record_t record;
          record.presented = now;
          record.taken = NEVER;
          record.last_beat = NEVER;
          record.beats = 0;
          misses[line].push_back(record);
        end
      end
      previous_miss_valid = valid;
      previous_miss_ready = ready;
      previous_miss_addr = addr;
      previous_miss_id = id;
    endfunction

    function void miss_taken(logic [39:5] addr);
      line_t line;
      line = addr[39:6];
      if (!last_take.exists(addr) || last_take[addr] < last_reset) begin
        fail($sformatf("miss for block %h that no request since reset asked for", addr));
      end
      foreach (misses[line][index]) begin
        if (misses[line][index].taken != NEVER && misses[line][index].beats < 2) begin
          fail($sformatf("second miss for line %h while one is outstanding", line));
        end
      end
      misses[line][$].taken = now;
    endfunction

    function void beat_delivered(line_t line, longint miss_taken_cycle);
      foreach (misses[line][index]) begin
        if (misses[line][index].taken == miss_taken_cycle) begin
          misses[line][index].beats++;
          misses[line][index].last_beat = now;
          if (misses[line][index].beats == 2) last_second_beat = now;
        end
      end
    endfunction

    function void misses_dropped();
      foreach (misses[line]) begin
        foreach (misses[line][index]) begin
          if (misses[line][index].taken == NEVER) begin
            misses[line][index].taken = now;
          end
          if (misses[line][index].beats < 2) begin
            misses[line][index].beats = 2;
            misses[line][index].last_beat = now;
          end
        end
      end
    endfunction

    // Stretches of fetch_req_ready low; a fill lowers it from after its second beat to its last cycle
    function void ready_sampled(bit ready);
      if (!ready && ready_low_from < 0) ready_low_from = now;
      if (ready && ready_low_from >= 0) begin
        ready_low_first.push_back(ready_low_from);
        ready_low_end.push_back(now);
        ready_low_from = -1;
      end
    endfunction

    // fetch_req_ready in a cycle already sampled
    function bit ready_high(longint cycle);
      if (ready_low_from >= 0 && cycle >= ready_low_from) return 0;
      foreach (ready_low_first[index]) begin
        if (cycle >= ready_low_first[index] && cycle < ready_low_end[index]) return 0;
      end
      return 1;
    endfunction

    // The line counts as filled once a stretch of ready low that began after its second beat has ended by
    // the given cycle. A stretch followed by another after one cycle high may be an earlier fill, with this
    // line's fill waiting behind it, and a stretch that began before the beat may or may not hold the fill.
    // In those cases the line may still be in its refill buffer, where a lookup joins its miss.
    function bit line_in_buffer(line_t line, longint taken);
      longint beat;
      longint next_first;
      if (!misses.exists(line) || misses[line].size() == 0) return 0;
      beat = misses[line][$].last_beat;
      next_first = ready_low_from;
      for (int index = ready_low_end.size() - 1; index >= 0 && ready_low_end[index] > beat; index--) begin
        if (ready_low_first[index] > beat && ready_low_end[index] <= taken && next_first != ready_low_end[index] + 1) begin
          return 0;
        end
        next_first = ready_low_first[index];
      end
      return 1;
    endfunction

    // Open miss, or a beat after the given cycle
    function bit line_busy(line_t line, longint since);
      if (!misses.exists(line)) return 0;
      foreach (misses[line][index]) begin
        if (misses[line][index].taken == NEVER) return 1;
        if (misses[line][index].beats < 2) return 1;
        if (misses[line][index].last_beat >= since) return 1;
      end
      return 0;
    endfunction

    function void take(block_t addr);
      request_t request;
      request.addr = addr;
      request.taken = now;
      request.older = outstanding.size();
      outstanding.push_back(request);
      last_take[addr] = now;
    endfunction

    function void flush();
      last_flush = now;
      foreach (outstanding[index]) begin
        end_request(outstanding[index].addr, outstanding[index].taken, now, 1);
        flushed_requests++;
      end
      outstanding.delete();
    endfunction

    function void invalidate_written();
      invalidates.push_back(now);
    endfunction

    function void control_written(logic [31:0] value);
      control_change_t change;
      change.written = now;
      change.value = value;
      control_changes.push_back(change);
      control = value;
    endfunction

    // Enable state over [from-4, to]: 1 or 0 when steady, -1 when it may have changed
    function int enable_steady(longint from, longint to);
      logic [31:0] value;
      bit seen;
      int state;
      value = 32'h3;
      state = -1;
      seen = 0;
      foreach (control_changes[index]) begin
        if (control_changes[index].written < from - 5) begin
          value = control_changes[index].value;
        end else if (control_changes[index].written <= to) begin
          if (control_changes[index].value[0] != value[0]) seen = 1;
          value = control_changes[index].value;
        end
      end
      if (seen) return -1;
      return int'(value[0]);
    endfunction

    function bit snoop_squashes(line_t line, longint taken, longint responded);
      if (!line_snoops.exists(line)) return 0;
      foreach (line_snoops[line][position]) begin
        longint acked;
        acked = snoops[line_snoops[line][position]].acked;
        if (acked >= taken + 2 && acked <= responded) return 1;
      end
      return 0;
    endfunction

    function int unsigned oldest_version(line_t line, longint taken);
      int unsigned oldest;
      oldest = 0;
      if (!line_snoops.exists(line)) return 0;
      foreach (line_snoops[line][position]) begin
        snoop_t snoop;
        snoop = snoops[line_snoops[line][position]];
        if (snoop.acked <= taken + 1 && snoop.version > oldest) oldest = snoop.version;
      end
      return oldest;
    endfunction

    function bit invalidate_allows(longint taken, longint responded);
      foreach (invalidates[index]) begin
        if (taken <= invalidates[index] + 4 && responded >= invalidates[index] + 1) return 1;
      end
      return 0;
    endfunction

    function bit invalidate_requires(longint taken, longint responded);
      foreach (invalidates[index]) begin
        if (taken <= invalidates[index] && responded >= invalidates[index] + 6) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void response(block_t addr, logic [255:0] data, logic [31:0] bits, bit retry);
      request_t request;
      line_t line;
      longint taken;
      int unsigned oldest;
      int unsigned newest;
      bit matched;
      if (outstanding.size() == 0) begin
        fail($sformatf("response for %h with no request outstanding", addr));
        return;
      end
      request = outstanding.pop_front();
      responses++;
      end_request(request.addr, request.taken, now, 0);
      if (addr != request.addr) begin
        fail($sformatf("response address %h, expected %h taken in cycle %0d", addr, request.addr,
                       request.taken));
        return;
      end
      line = addr[39:6];
      taken = request.taken;

      if (retry) begin
        retries++;
        if (!snoop_squashes(line, taken, now) && !invalidate_allows(taken, now)) begin
          fail($sformatf("retry for %h taken in cycle %0d with no squash", addr, taken));
        end
        if (data != '0 || bits != '0) fail($sformatf("retry response for %h with nonzero data", addr));
        return;
      end

      if (snoop_squashes(line, taken, now)) begin
        fail($sformatf("no retry for %h taken in cycle %0d although a snoop to it was acknowledged in [a+2, r]",
                       addr, taken));
      end
      if (invalidate_requires(taken, now)) begin
        fail($sformatf("no retry for %h taken in cycle %0d across an invalidate-all", addr, taken));
      end

      oldest = oldest_version(line, taken);
      newest = line_version(line);
      matched = 0;
      for (int unsigned candidate = oldest; candidate <= newest; candidate++) begin
        if (block_image(line, addr[5], candidate) == data) begin
          matched = 1;
          break;
        end
      end
      if (!matched) begin
        string versions;
        versions = "";
        for (int unsigned candidate = 0; candidate <= newest && candidate < 64; candidate++) begin
          if (block_image(line, addr[5], candidate) == data) versions = $sformatf("%s %0d", versions, candidate);
        end
        fail($sformatf("data for %h taken in cycle %0d matches no allowed version %0d..%0d (matches:%s)", addr,
                       taken, oldest, newest, versions));
      end
      if (bits != predecode(data)) begin
        fail($sformatf("predecode for %h is %h, expected %h", addr, bits, predecode(data)));
      end

      // Uncontended hit
      if (request.older == 0 && !line_busy(line, taken - 1) &&
          (!last_presented.exists(line) || last_presented[line] < taken)) begin
        int latency;
        int enable;
        latency = int'(now - taken);
        enable = enable_steady(taken, now);

        // A first lookup made while the cache was disabled misses, and with both miss-status entries busy
        // the request waits without a miss and may hit on its second lookup once the cache is enabled
        // A join takes its block from the refill buffer one cycle after its lookup
        if (enable == 1 && line_in_buffer(line, taken) && latency != 3) begin
          joins_measured++;
          if (latency != 4) begin
            fail($sformatf("hit or join on %h taken in cycle %0d with its line perhaps in the refill buffer returned in a+%0d, not a+3 or a+4",
                           addr, taken, latency));
          end
        end else if (enable == 1) begin
          hits_measured++;
          if (latency > max_hit_latency) max_hit_latency = latency;
          if (latency != 3) begin
            fail($sformatf("hit on %h taken in cycle %0d with no older request returned in a+%0d, not a+3", addr,
                           taken, latency));
          end
        end
        if (enable == 0 && !line_busy(line, taken - FILL_WINDOW)) begin
          fail($sformatf("hit on %h taken in cycle %0d while the cache is disabled", addr, taken));
        end
      end
    endfunction

    function int misses_since(line_t line, longint since);
      int count;
      count = 0;
      if (!misses.exists(line)) return 0;
      foreach (misses[line][index]) begin
        if (misses[line][index].presented >= since) count++;
      end
      return count;
    endfunction

    // An earlier snoop or an invalidate-all may already have squashed an entry, and whether a second
    // squash of the same entry counts is left open, so such a snoop only may count
    function bit squashed_before(line_t line, longint from, longint acked);
      foreach (line_snoops[line][position]) begin
        longint earlier;
        earlier = snoops[line_snoops[line][position]].acked;
        if (earlier >= from && earlier < acked) return 1;
      end
      foreach (invalidates[index]) begin
        if (invalidates[index] >= from - 6 && invalidates[index] <= acked) return 1;
      end
      return 0;
    endfunction

    // Squash events of one snoop: 2 sure, 1 possible, 0 none
    function int squash_class(int index);
      snoop_t snoop;
      longint acked;
      int result;
      snoop = snoops[index];
      acked = snoop.acked;
      result = 0;
      if (acked == NEVER) return 1;
      foreach (outstanding[position]) begin
        if (outstanding[position].addr[39:6] == snoop.line) begin
          if (outstanding[position].taken <= acked - 2 &&
              !squashed_before(snoop.line, outstanding[position].taken + 2, acked)) return 2;
          if (outstanding[position].taken <= acked + 1) result = 1;
        end
      end
      if (requests.exists(snoop.line)) begin
        foreach (requests[snoop.line][position]) begin
          request_record_t record;
          record = requests[snoop.line][position];
          if (!squashed_before(snoop.line, record.taken + 2, acked)) begin
            if (!record.flushed && record.taken <= acked - 2 && record.ended >= acked) return 2;
            if (record.flushed && record.taken <= acked - 2 && record.ended >= acked + 1) return 2;
          end
          if (record.taken <= acked + 1 && record.ended >= acked - 3) result = 1;
        end
      end
      if (misses.exists(snoop.line)) begin
        foreach (misses[snoop.line][position]) begin
          miss_record_t record;
          record = misses[snoop.line][position];
          if (!squashed_before(snoop.line, record.presented - 2, acked)) begin
            if (record.presented <= acked - 2 && record.beats < 2) return 2;
            if (record.presented <= acked - 2 && record.last_beat >= acked) return 2;
          end
          if (record.presented <= acked + 1 && (record.beats < 2 || record.last_beat >= acked - FILL_WINDOW)) begin
            result = 1;
          end
        end
      end
      return result;
    endfunction

    function void squash_range(longint taken, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (snoops[index]) begin
        longint acked;
        int kind;
        acked = snoops[index].acked;
        if (acked == NEVER) begin
          if (snoops[index].sent < last_reset) continue;
          if (snoops[index].sent + 3 <= taken + 1 && snoops[index].sent >= squash_clear_earliest - 2) begin
            if (squash_class(index) != 0) high++;
          end
          continue;
        end
        if (acked < squash_clear_earliest - 2 || acked > taken + 2) continue;
        if (snoops[index].sent < last_reset) continue;
        kind = squash_class(index);
        if (kind == 0) continue;
        high++;
        if (kind == 2 && acked > squash_clear_latest + 2 && acked <= taken - 6) low++;
      end
    endfunction

    function void parity_range(longint taken, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (parity_events[index]) begin
        if (parity_events[index].latest < parity_clear_earliest - 1 || parity_events[index].earliest > taken + 1) begin
          continue;
        end
        high++;
        if (parity_events[index].sure && parity_events[index].earliest > parity_clear_latest + 1 &&
            parity_events[index].latest <= taken - 5) begin
          low++;
        end
      end
    endfunction

    function void parity_event(longint earliest, longint latest, bit sure);
      count_event_t event_record;
      event_record.earliest = earliest;
      event_record.latest = latest;
      event_record.sure = sure;
      parity_events.push_back(event_record);
    endfunction

    function void squashes_cleared();
      squash_clear_earliest = now;
      squash_clear_latest = now + 4;
    endfunction

    function void parity_cleared();
      parity_clear_earliest = now;
      parity_clear_latest = now + 4;
    endfunction

    function bit idle();
      if (outstanding.size() != 0) return 0;
      if (unacked.size() != 0) return 0;
      return 1;
    endfunction
  endclass

endpackage
