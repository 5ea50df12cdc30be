// Fetch queue and response register. Every taken request holds an entry from
// the cycle it is taken until its response is loaded, and the entries form a ring
// with three pointers: head (next response), lookup (oldest request not yet
// looked up) and tail (next free entry). The lookup address for the next cycle is
// kept in a register so that F1 drives the macros straight from flip-flops.
module l1i_fetch_queue #(
  parameter int FQ_DEPTH = 8,
  localparam int IW = $clog2(FQ_DEPTH)
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_n,
  input  logic                reset_pin_n,

  // fetch request
  input  logic                fetch_req_valid,
  output logic                fetch_req_ready,
  input  logic [39:5]         fetch_req_addr,
  input  logic                fetch_flush,

  // fetch response
  output logic                fetch_rsp_valid,
  output logic [39:5]         fetch_rsp_addr,
  output logic [255:0]        fetch_rsp_data,
  output logic [31:0]         fetch_rsp_predecode,
  output logic                fetch_rsp_retry,

  // F1 issue
  output logic                lookup_issue,
  output logic [IW-1:0]       lookup_index,
  output logic [39:5]         lookup_addr,
  output logic [FQ_DEPTH-1:0] entry_open,

  // fill and miss-status state
  input  logic                fill_hold_next,
  input  logic                fill_busy,
  input  logic [1:0]          miss_entry_valid,

  // F2 outcome
  input  logic                f2_valid,
  input  logic [IW-1:0]       f2_index,
  input  logic [39:5]         f2_addr,
  input  logic                f2_done,
  input  logic                f2_join,
  input  logic                f2_wait,
  input  logic                f2_wait_id,
  input  logic                f2_rewind,
  input  logic                f2_rewind_any,
  input  logic                f2_rewind_id,
  input  logic [287:0]        f2_block,

  // joined block, one cycle after F2
  input  logic [287:0]        copy_block,

  // R1 beat
  input  logic                beat_valid,
  input  logic                beat_id,
  input  logic                beat_half,
  input  logic [287:0]        beat_block,

  // squash
  input  logic                squash_valid,
  input  logic [39:6]         squash_line,
  input  logic                invalidate_all,
  output logic                squash_hit
);

  localparam logic [IW-1:0] LAST = IW'(FQ_DEPTH - 1);

  logic [FQ_DEPTH-1:0]          entry_valid;
  logic [FQ_DEPTH-1:0]          entry_looked;
  logic [FQ_DEPTH-1:0]          entry_done;
  logic [FQ_DEPTH-1:0]          entry_squashed;
  logic [FQ_DEPTH-1:0]          entry_copy;
  logic [FQ_DEPTH-1:0][39:5]    entry_addr;
  logic [FQ_DEPTH-1:0][287:0]   entry_block;
  logic [FQ_DEPTH-1:0]          line_match;
  logic [FQ_DEPTH-1:0]          squash_now;
  logic [FQ_DEPTH-1:0]          head_select;
  logic [FQ_DEPTH-1:0]          lookup_select;
  logic [FQ_DEPTH-1:0]          allocate_select;
  logic [FQ_DEPTH-1:0]          pop_select;
  logic [IW-1:0]                head;
  logic [IW-1:0]                tail;
  logic [IW-1:0]                lookup_after;
  logic [IW:0]                  count;
  logic [IW:0]                  count_taken;
  logic                         accept;
  logic                         pending;
  logic                         blocked;
  logic                         blocked_any;
  logic                         blocked_id;
  logic                         blocked_now;
  logic                         head_valid;
  logic                         head_looked;
  logic                         head_done;
  logic                         head_squashed;
  logic                         head_squash_now;
  logic                         head_data_ready;
  logic                         f2_at_head;
  logic                         copy_at_head;
  logic                         copy_ready;
  logic                         pop;
  logic                         response_load;
  logic                         response_clk;
  logic [287:0]                 head_block;
  logic [39:5]                  head_addr;
  logic [287:0]                 response_block;
  logic                         check_valid;
  logic [39:6]                  check_line;
  logic [FQ_DEPTH-1:0]          check_entry;

  assign accept = fetch_req_valid && fetch_req_ready;

  // pointer decode
  assign head_select = FQ_DEPTH'(1) << head;
  assign lookup_select = FQ_DEPTH'(1) << lookup_index;
  assign allocate_select = {FQ_DEPTH{accept}} & (FQ_DEPTH'(1) << tail);
  assign pop_select = {FQ_DEPTH{pop}} & head_select;
  assign lookup_after = (lookup_index == LAST) ? '0 : lookup_index + 1'b1;

  // squash compare
  for (genvar e = 0; e < FQ_DEPTH; e++) begin : g_match
    assign line_match[e] = squash_valid && entry_addr[e][39:6] == squash_line;
  end

  assign squash_now = entry_valid & (line_match | {FQ_DEPTH{invalidate_all}});
  assign squash_hit = |(entry_valid & ~entry_squashed & line_match);
  assign entry_open = entry_valid & ~entry_squashed;

  // F1 issue
  assign pending = |(lookup_select & entry_valid & ~entry_looked);
  assign blocked_now = blocked && (blocked_any ? &miss_entry_valid : miss_entry_valid[blocked_id]);
  assign lookup_issue = pending && !blocked_now && !fill_busy;

  // head
  assign head_valid = |(head_select & entry_valid);
  assign head_looked = |(head_select & entry_looked);
  assign head_done = |(head_select & entry_done);
  assign head_squashed = |(head_select & entry_squashed);
  assign head_squash_now = |(head_select & squash_now);
  assign f2_at_head = f2_valid && f2_index == head;
  assign copy_at_head = |(head_select & entry_copy);
  assign pop = head_valid && head_looked && (head_done || head_squash_now || (f2_at_head && f2_done) || copy_at_head);

  // entries
  for (genvar e = 0; e < FQ_DEPTH; e++) begin : g_entry
    logic         valid_q;
    logic         looked_q;
    logic         done_q;
    logic         squashed_q;
    logic         waiting_q;
    logic         wait_id_q;
    logic         copy_q;
    logic [39:5]  addr_q;
    logic [287:0] block_q;
    logic         block_clk;
    logic         f2_here;
    logic         issue_here;
    logic         beat_here;

    assign f2_here = f2_valid && f2_index == IW'(e);
    assign issue_here = lookup_issue && lookup_index == IW'(e);
    assign beat_here = beat_valid && waiting_q && wait_id_q == beat_id && addr_q[5] == beat_half;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        looked_q <= 1'b0;
        done_q <= 1'b0;
        squashed_q <= 1'b0;
        waiting_q <= 1'b0;
      end else if (allocate_select[e]) begin
        valid_q <= 1'b1;
        looked_q <= 1'b0;
        done_q <= 1'b0;
        squashed_q <= 1'b0;
        waiting_q <= 1'b0;
      end else if (pop_select[e] || fetch_flush) begin
        valid_q <= 1'b0;
      end else begin
        squashed_q <= squashed_q || squash_now[e];
        done_q <= done_q || squash_now[e] || (f2_here && f2_done) || copy_q || beat_here;
        waiting_q <= (waiting_q && !beat_here) || (f2_here && f2_wait);
        if (f2_rewind && (f2_here || issue_here)) begin
          looked_q <= 1'b0;
        end else if (issue_here) begin
          looked_q <= 1'b1;
        end
      end
    end

    // A flush in F2 drops the copy, so it never lands in a reallocated entry.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy_q <= 1'b0;
      end else begin
        copy_q <= f2_here && f2_join && !fetch_flush;
      end
    end

    always_ff @(posedge clk) begin
      if (f2_here && f2_wait) begin
        wait_id_q <= f2_wait_id;
      end
      if (allocate_select[e]) begin
        addr_q <= fetch_req_addr;
      end
    end

    // block, written by an F2 hit, a join copy or a refill beat
    l1i_clock_gate u_gate (
      .clk         (clk),
      .enable      (f2_here || copy_q || beat_here),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (f2_here) begin
        block_q <= f2_block;
      end else if (copy_q) begin
        block_q <= copy_block;
      end else begin
        block_q <= beat_block;
      end
    end

    assign entry_valid[e] = valid_q;
    assign entry_looked[e] = looked_q;
    assign entry_done[e] = done_q;
    assign entry_squashed[e] = squashed_q;
    assign entry_copy[e] = copy_q;
    assign entry_addr[e] = addr_q;
    assign entry_block[e] = block_q;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      lookup_index <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end

      if (fetch_flush) begin
        head <= tail;
      end else if (pop) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end

      if (fetch_flush) begin
        lookup_index <= tail;
      end else if (f2_rewind) begin
        lookup_index <= f2_index;
      end else if (lookup_issue) begin
        lookup_index <= lookup_after;
      end

      if (fetch_flush) begin
        count <= (IW + 1)'(accept);
      end else begin
        count <= count + (IW + 1)'(accept) - (IW + 1)'(pop);
      end
    end
  end

  // next lookup address
  always_ff @(posedge clk) begin
    if (fetch_flush) begin
      lookup_addr <= fetch_req_addr;
    end else if (f2_rewind) begin
      lookup_addr <= f2_addr;
    end else if (lookup_issue) begin
      lookup_addr <= (lookup_after == tail) ? fetch_req_addr : entry_addr[lookup_after];
    end else if (!pending) begin
      lookup_addr <= fetch_req_addr;
    end
  end

  // a rewound request waits for a miss-status entry to free
  always_ff @(posedge clk) begin
    if (!reset_n || fetch_flush) begin
      blocked <= 1'b0;
    end else if (f2_rewind) begin
      blocked <= 1'b1;
    end else begin
      blocked <= blocked_now;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_rewind) begin
      blocked_any <= f2_rewind_any;
      blocked_id <= f2_rewind_id;
    end
  end

  // ready ignores this cycle's response, so it may drop one cycle early
  assign count_taken = fetch_flush ? (IW + 1)'(accept) : count + (IW + 1)'(accept);

  always_ff @(posedge clk) begin
    fetch_req_ready <= reset_pin_n && (!reset_n || (!fill_hold_next && count_taken < (IW + 1)'(FQ_DEPTH)));
  end

  // response register
  assign head_block = entry_block[head];
  assign head_addr = entry_addr[head];
  assign head_data_ready = head_done && !head_squashed && !head_squash_now;
  assign copy_ready = copy_at_head && !head_squash_now;
  assign response_load = head_valid && head_looked && (head_done || head_squash_now || f2_at_head || copy_at_head);
  assign response_block = ({288{head_data_ready}} & head_block)
                        | ({288{f2_at_head}} & f2_block)
                        | ({288{copy_ready}} & copy_block);

  l1i_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    fetch_rsp_addr <= head_addr;
    fetch_rsp_predecode <= response_block[287:256];
    fetch_rsp_data <= response_block[255:0];
  end

  always_ff @(posedge clk) begin
    fetch_rsp_valid <= reset_pin_n && reset_n && !fetch_flush && pop;
    if (!reset_n) begin
      fetch_rsp_retry <= 1'b0;
    end else if (response_load) begin
      fetch_rsp_retry <= head_squashed || head_squash_now;
    end
  end

  // same-cycle squash check
  always_ff @(posedge clk) begin
    check_valid <= reset_n && squash_valid;
    check_line <= squash_line;
    check_entry <= entry_valid & ~allocate_select & ~pop_select & ~{FQ_DEPTH{fetch_flush}};
  end

  for (genvar e = 0; e < FQ_DEPTH; e++) begin : g_check
    always_ff @(posedge clk) begin
      if (check_valid && check_entry[e] && entry_valid[e] && entry_addr[e][39:6] == check_line) begin
        assert (entry_squashed[e]) else $error("fetch queue entry %0d on a snooped line is not squashed", e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && fetch_rsp_valid && fetch_rsp_addr[39:6] == check_line) begin
      assert (fetch_rsp_retry) else $error("response on a snooped line left without retry");
    end
  end

endmodule
