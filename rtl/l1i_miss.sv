// Two miss-status entries with one refill buffer each, the miss channel and the
// fill sequencer. Refill beats are registered at the pins (R0), predecoded and
// stored in the next cycle (R1); once both beats are in, the sequencer waits for
// the lookups to drain and then owns the memories for four cycles. A squashed or
// disabled entry is freed when its beats are in, without a fill.
module l1i_miss (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_n,
  input  logic              reset_pin_n,

  // miss channel
  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [39:5]       miss_addr,
  output logic              miss_id,

  // refill channel
  input  logic              refill_valid,
  input  logic              refill_id,
  input  logic [255:0]      refill_data,

  // predecoder around R1
  output logic [255:0]      beat_data,
  input  logic [31:0]       beat_predecode,

  // R1 beat
  output logic              beat_valid,
  output logic              beat_id,
  output logic              beat_half,
  output logic [287:0]      beat_block,

  // allocation from the lookup
  input  logic              allocate,
  input  logic              allocate_id,
  input  logic [39:5]       allocate_addr,

  // entry state
  output logic [1:0]        entry_valid,
  output logic [1:0]        entry_squashed,
  output logic [1:0][39:6]  entry_line,
  output logic [3:0]        entry_present,
  output logic [3:0][287:0] refill_buffer,

  // fill sequencer
  input  logic              cache_enable,
  input  logic [1:0]        fill_victim,
  input  logic              fetch_ready,
  input  logic              lookup_issue,
  output logic              fill_hold_next,
  output logic [3:0]        fill_cycle,
  output logic [6:0]        fill_set,
  output logic [1:0]        fill_way,
  output logic              fill_clear,
  output logic              fill_install,
  output logic [255:0]      fill_data,
  output logic [63:0]       fill_predecode_row,
  output logic [63:0]       fill_tag_row,
  output logic [63:0]       fill_mirror_row,
  input  logic [1:0][63:0]  tag_read_data,
  input  logic [1:0][63:0]  predecode_read_data,

  // parity error injection
  input  logic              inject_tag_parity,
  input  logic              inject_mirror_parity,
  output logic              inject_tag_used,
  output logic              inject_mirror_used,

  // squash
  input  logic              squash_valid,
  input  logic [39:6]       squash_line,
  input  logic              invalidate_all,
  output logic              squash_hit
);

  logic              pin_valid;
  logic              pin_id;
  logic              pin_clk;
  logic [1:0]        entry_critical;
  logic [1:0]        entry_unsent;
  logic [1:0]        entry_complete;
  logic [39:6]       fill_line;
  logic [39:6]       send_line;
  logic [1:0]        line_match;
  logic [1:0]        squash_now;
  logic [1:0]        beat_here;
  logic [1:0]        beat_last;
  logic [1:0]        fill_request;
  logic [1:0]        fill_done;
  logic [1:0]        skip_done;
  logic [1:0]        entry_free;
  logic              send_ready;
  logic              send_id;
  logic              fill_waiting;
  logic              fill_waiting_next;
  logic [3:0]        fill_cycle_next;
  logic              fill_id;
  logic              fill_id_next;
  logic              fill_busy;
  logic              fill_half;
  logic              fill_pair;
  logic [287:0]      fill_block;
  logic [63:0]       tag_held;
  logic [63:0]       predecode_held;
  logic [39:13]      fill_tag;
  logic              fill_tag_parity;
  logic [31:0]       tag_word;
  logic [31:0]       mirror_word;
  logic              check_valid;
  logic [39:6]       check_line;
  logic [1:0]        check_entry;

  // R0 pin register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= refill_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_id <= refill_id;
  end

  l1i_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (refill_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    beat_data <= refill_data;
  end

  // R1: the first beat is the critical half
  assign beat_valid = pin_valid && entry_valid[pin_id];
  assign beat_id = pin_id;
  assign beat_half = entry_present[{pin_id, entry_critical[pin_id]}] ^ entry_critical[pin_id];
  assign beat_block = {beat_predecode, beat_data};

  // squash compare
  for (genvar m = 0; m < 2; m++) begin : g_match
    assign line_match[m] = squash_valid && entry_line[m] == squash_line;
  end

  assign squash_now = entry_valid & (line_match | {2{invalidate_all}});
  assign squash_hit = |(entry_valid & ~entry_squashed & line_match);

  // entries
  for (genvar m = 0; m < 2; m++) begin : g_entry
    logic        valid_q;
    logic        squashed_q;
    logic        unsent_q;
    logic        fill_ok_q;
    logic [1:0]  present_q;
    logic [39:6] line_q;
    logic        critical_q;

    assign beat_here[m] = beat_valid && beat_id == 1'(m);
    assign beat_last[m] = beat_half ? present_q[0] : present_q[1];
    assign entry_complete[m] = &present_q;
    assign fill_request[m] = valid_q && entry_complete[m] && fill_ok_q && !squashed_q;
    assign fill_done[m] = fill_cycle[3] && fill_id == 1'(m);
    assign skip_done[m] = valid_q && entry_complete[m] && (squashed_q || !fill_ok_q) && !(fill_busy && fill_id == 1'(m));
    assign entry_free[m] = fill_done[m] || skip_done[m];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        squashed_q <= 1'b0;
        unsent_q <= 1'b0;
        fill_ok_q <= 1'b0;
        present_q <= 2'b00;
      end else if (allocate && allocate_id == 1'(m)) begin
        valid_q <= 1'b1;
        squashed_q <= 1'b0;
        unsent_q <= 1'b1;
        fill_ok_q <= 1'b0;
        present_q <= 2'b00;
      end else if (entry_free[m]) begin
        valid_q <= 1'b0;
      end else begin
        squashed_q <= squashed_q || squash_now[m];
        if (send_ready && send_id == 1'(m)) begin
          unsent_q <= 1'b0;
        end
        if (beat_here[m]) begin
          present_q[beat_half] <= 1'b1;
        end
        if (beat_here[m] && beat_last[m]) begin
          fill_ok_q <= cache_enable;
        end
      end
    end

    // a free entry follows the lookup address, so allocation only sets valid
    always_ff @(posedge clk) begin
      if (!valid_q) begin
        line_q <= allocate_addr[39:6];
        critical_q <= allocate_addr[5];
      end
    end

    assign entry_valid[m] = valid_q;
    assign entry_squashed[m] = squashed_q;
    assign entry_unsent[m] = unsent_q;
    assign entry_present[2 * m +: 2] = present_q;
    assign entry_line[m] = line_q;
    assign entry_critical[m] = critical_q;

    // Refill buffer halves. A lookup that joins in F2 copies its half in the next cycle,
    // which may be after the entry frees without a fill. Only a beat of the entry's next
    // miss rewrites a half, and that comes cycles after a new allocation.
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clk;
      logic [287:0] half_block;

      l1i_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_here[m] && beat_half == 1'(h)),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_block <= beat_block;
      end

      assign refill_buffer[2 * m + h] = half_block;
    end
  end

  // miss channel
  assign send_ready = (!miss_valid || miss_ready) && |(entry_unsent & entry_valid);
  assign send_id = !(entry_unsent[0] && entry_valid[0]);
  assign send_line = entry_line[send_id];

  always_ff @(posedge clk) begin
    if (!reset_pin_n || !reset_n) begin
      miss_valid <= 1'b0;
    end else if (!miss_valid || miss_ready) begin
      miss_valid <= send_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (send_ready) begin
      miss_addr <= {send_line, entry_critical[send_id]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_id <= 1'b0;
    end else if (send_ready) begin
      miss_id <= send_id;
    end
  end

  // fill sequencer
  assign fill_busy = |fill_cycle;

  always_comb begin
    fill_waiting_next = fill_waiting;
    fill_cycle_next = {fill_cycle[2:0], 1'b0};
    fill_id_next = fill_id;
    if (!fill_waiting && !fill_busy && |fill_request) begin
      fill_waiting_next = 1'b1;
      fill_id_next = !fill_request[0];
    end
    if (fill_waiting && entry_squashed[fill_id]) begin
      fill_waiting_next = 1'b0;
    end
    // every taken request has passed F1
    if (fill_waiting && !entry_squashed[fill_id] && !squash_now[fill_id] && !fetch_ready && !lookup_issue) begin
      fill_waiting_next = 1'b0;
      fill_cycle_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_waiting <= 1'b0;
      fill_cycle <= 4'b0000;
      fill_id <= 1'b0;
    end else begin
      fill_waiting <= fill_waiting_next;
      fill_cycle <= fill_cycle_next;
      fill_id <= fill_id_next;
    end
  end

  assign fill_hold_next = fill_waiting_next || |fill_cycle_next;

  // set registered while waiting, victim chosen in cycle 1 and held
  assign fill_line = entry_line[fill_id];

  always_ff @(posedge clk) begin
    if (fill_waiting) begin
      fill_set <= fill_line[12:6];
    end
    if (fill_cycle[0]) begin
      fill_way <= fill_victim;
    end
  end

  assign fill_pair = fill_way[1];
  assign fill_half = fill_cycle[1] || fill_cycle[3];
  assign fill_block = refill_buffer[{fill_id, fill_half}];
  assign fill_data = fill_block[255:0];
  assign fill_clear = fill_cycle[0];
  assign fill_install = fill_cycle[3] && !entry_squashed[fill_id] && !squash_now[fill_id];

  // rows read in cycles 1 and 2 arrive one cycle later
  always_ff @(posedge clk) begin
    if (fill_cycle[1]) begin
      tag_held <= tag_read_data[fill_pair];
    end
    if (fill_cycle[1] || fill_cycle[2]) begin
      predecode_held <= predecode_read_data[fill_pair];
    end
  end

  // merged rows
  assign fill_tag = fill_line[39:13];
  assign fill_tag_parity = ^fill_tag;
  assign tag_word = {4'b0000, fill_tag_parity ^ inject_tag_parity, fill_tag};
  assign mirror_word = {4'b0000, fill_tag_parity ^ inject_mirror_parity, fill_tag};

  always_comb begin
    fill_predecode_row = predecode_held;
    fill_tag_row = tag_held;
    fill_mirror_row = tag_held;
    if (fill_way[0]) begin
      fill_predecode_row[63:32] = fill_block[287:256];
      fill_tag_row[63:32] = tag_word;
      fill_mirror_row[63:32] = mirror_word;
    end else begin
      fill_predecode_row[31:0] = fill_block[287:256];
      fill_tag_row[31:0] = tag_word;
      fill_mirror_row[31:0] = mirror_word;
    end
  end

  assign inject_tag_used = fill_cycle[3] && inject_tag_parity;
  assign inject_mirror_used = fill_cycle[3] && inject_mirror_parity;

  // same-cycle squash check
  always_ff @(posedge clk) begin
    check_valid <= reset_n && squash_valid;
    check_line <= squash_line;
    check_entry <= entry_valid & ~entry_free;
  end

  for (genvar m = 0; m < 2; m++) begin : g_check
    always_ff @(posedge clk) begin
      if (check_valid && check_entry[m] && entry_valid[m] && entry_line[m] == check_line) begin
        assert (entry_squashed[m]) else $error("miss entry %0d on a snooped line is not squashed", m);
      end
    end
  end

endmodule
