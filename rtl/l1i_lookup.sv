// Fetch lookup and memory port arbitration. In F1 the fetch queue's lookup
// address drives the tag, data and predecode macros, unless a fill owns them. In
// F2 the four tag ways are compared and parity checked, the hit way's block is
// selected one-hot, and a miss joins or allocates a miss-status entry or is sent
// back to be looked up again. A hit block goes to the response register or to the
// request's fetch-queue entry in F2. A join whose half is in the refill buffer, or
// is the R1 beat, is copied from the buffer one cycle later.
module l1i_lookup #(
  parameter int FQ_DEPTH = 8,
  localparam int IW = $clog2(FQ_DEPTH)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                fetch_flush,

  // F1 issue
  input  logic                lookup_issue,
  input  logic [IW-1:0]       lookup_index,
  input  logic [39:5]         lookup_addr,
  input  logic [FQ_DEPTH-1:0] entry_open,

  // F2 outcome
  output logic                f2_valid,
  output logic [IW-1:0]       f2_index,
  output logic [39:5]         f2_addr,
  output logic                f2_done,
  output logic                f2_join,
  output logic                f2_wait,
  output logic                f2_wait_id,
  output logic                f2_rewind,
  output logic                f2_rewind_any,
  output logic                f2_rewind_id,
  output logic [287:0]        f2_block,
  output logic [287:0]        copy_block,

  // miss-status entries
  output logic                miss_allocate,
  output logic                miss_allocate_id,
  input  logic [1:0]          miss_entry_valid,
  input  logic [1:0]          miss_entry_squashed,
  input  logic [1:0][39:6]    miss_entry_line,
  input  logic [3:0]          miss_entry_present,
  input  logic [3:0][287:0]   refill_buffer,
  input  logic                beat_valid,
  input  logic                beat_id,
  input  logic                beat_half,

  // valid and tree bits
  output logic [6:0]          state_set,
  input  logic [3:0]          state_valid,
  output logic [3:0]          state_clear,
  output logic                state_hit,
  output logic [1:0]          state_hit_way,

  input  logic                cache_enable,
  input  logic                parity_enable,
  output logic                parity_error,

  // squash
  input  logic                squash_valid,
  input  logic [39:6]         squash_line,
  input  logic                invalidate_all,

  // fill
  input  logic [3:0]          fill_cycle,
  input  logic [6:0]          fill_set,
  input  logic [1:0]          fill_victim,
  input  logic [1:0]          fill_way,
  input  logic [255:0]        fill_data,
  input  logic [63:0]         fill_predecode_row,
  input  logic [63:0]         fill_tag_row,

  // data macros, way w at [w]
  output logic [3:0]          data_enable,
  output logic [3:0]          data_write,
  output logic [7:0]          data_address,
  output logic [255:0]        data_write_data,
  input  logic [3:0][255:0]   data_read_data,

  // predecode macros, pair p at [p]
  output logic [1:0]          predecode_enable,
  output logic [1:0]          predecode_write,
  output logic [7:0]          predecode_address,
  output logic [63:0]         predecode_write_data,
  input  logic [1:0][63:0]    predecode_read_data,

  // tag macros, pair p at [p]
  output logic [1:0]          tag_enable,
  output logic [1:0]          tag_write,
  output logic [6:0]          tag_address,
  output logic [63:0]         tag_write_data,
  input  logic [1:0][63:0]    tag_read_data
);

  logic              fill_busy;
  logic              fill_data_cycle;
  logic              fill_row_write;
  logic [1:0]        fill_pair;
  logic [3:0]        fill_way_select;
  logic              f2_tag_parity;
  logic              f2_open;
  logic              f2_kill;
  logic              f2_live;
  logic [3:0][31:0]  way_word;
  logic [3:0][287:0] way_block;
  logic [3:0]        way_match;
  logic [3:0]        way_parity_ok;
  logic [3:0]        way_hit;
  logic              hit_any;
  logic [1:0]        miss_match;
  logic [1:0]        miss_join;
  logic [1:0]        buffer_present;
  logic              beat_present;
  logic              join_found;
  logic              join_present;
  logic              squashed_match;
  logic              free_any;
  logic [3:0]        way_select;
  logic [1:0]        copy_source;

  // F1 ports, or the fill's
  assign fill_busy = |fill_cycle;
  assign fill_data_cycle = fill_cycle[0] || fill_cycle[1];
  assign fill_row_write = fill_cycle[2] || fill_cycle[3];
  assign fill_pair = {fill_way[1], !fill_way[1]};
  assign fill_way_select = fill_cycle[0] ? 4'b0001 << fill_victim : 4'b0001 << fill_way;

  assign data_enable = {4{lookup_issue}} | ({4{fill_data_cycle}} & fill_way_select);
  assign data_write = {4{fill_data_cycle}} & fill_way_select;
  assign data_address = fill_busy ? {fill_set, fill_cycle[1]} : lookup_addr[12:5];
  assign data_write_data = fill_data;

  // both rows are read in fill cycles 1 and 2, only the victim's pair is written
  assign predecode_enable = {2{lookup_issue || fill_data_cycle}} | ({2{fill_row_write}} & fill_pair);
  assign predecode_write = {2{fill_row_write}} & fill_pair;
  assign predecode_address = fill_busy ? {fill_set, fill_cycle[1] || fill_cycle[3]} : lookup_addr[12:5];
  assign predecode_write_data = fill_predecode_row;

  assign tag_enable = {2{lookup_issue || fill_cycle[0]}} | ({2{fill_cycle[3]}} & fill_pair);
  assign tag_write = {2{fill_cycle[3]}} & fill_pair;
  assign tag_address = fill_busy ? fill_set : lookup_addr[12:6];
  assign tag_write_data = fill_tag_row;

  // F2 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= lookup_issue && !fetch_flush && !f2_rewind;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_issue) begin
      f2_index <= lookup_index;
      f2_addr <= lookup_addr;
      f2_tag_parity <= ^lookup_addr[39:13];
    end
  end

  // request still open, and not squashed in this cycle
  assign f2_open = |(entry_open & (FQ_DEPTH'(1) << f2_index));
  assign f2_kill = (squash_valid && f2_addr[39:6] == squash_line) || invalidate_all;
  assign f2_live = f2_valid && f2_open && !f2_kill;

  // tag compare and parity
  assign state_set = f2_addr[12:6];

  // A matching way holds the lookup's own tag, so a hit checks its parity bit
  // against the lookup's parity and the XOR tree stays off the hit path.
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_word[w] = tag_read_data[w / 2][32 * (w % 2) +: 32];
    assign way_block[w] = {predecode_read_data[w / 2][32 * (w % 2) +: 32], data_read_data[w]};
    assign way_match[w] = way_word[w][26:0] == f2_addr[39:13];
    assign way_parity_ok[w] = (^way_word[w][26:0]) == way_word[w][27];
    assign way_hit[w] = f2_valid && cache_enable && state_valid[w] && way_match[w] && (way_word[w][27] == f2_tag_parity || !parity_enable);
  end

  assign hit_any = |way_hit;
  assign state_clear = {4{f2_valid && parity_enable}} & state_valid & ~way_parity_ok;
  assign parity_error = |state_clear;
  assign state_hit = hit_any;
  assign state_hit_way = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};

  // miss-status compare
  for (genvar m = 0; m < 2; m++) begin : g_miss
    assign miss_match[m] = miss_entry_valid[m] && miss_entry_line[m] == f2_addr[39:6];
    assign miss_join[m] = miss_match[m] && !miss_entry_squashed[m];
    assign buffer_present[m] = miss_join[m] && miss_entry_present[2 * m + (f2_addr[5] ? 1 : 0)];
  end

  // a beat in R1 is in the buffer by the copy cycle
  assign beat_present = beat_valid && miss_join[beat_id] && beat_half == f2_addr[5];

  assign join_found = |miss_join;
  assign join_present = |buffer_present || beat_present;
  assign squashed_match = |(miss_match & miss_entry_squashed);
  assign free_any = !(&miss_entry_valid);

  // outcome
  assign f2_done = f2_live && hit_any;
  assign f2_join = f2_live && !hit_any && join_present;
  assign f2_wait = f2_live && !hit_any && !join_present && (join_found || (!squashed_match && free_any));
  assign f2_wait_id = join_found ? miss_join[1] : miss_entry_valid[0];
  assign miss_allocate = f2_live && !hit_any && !join_found && !squashed_match && free_any;
  assign miss_allocate_id = miss_entry_valid[0];
  assign f2_rewind = f2_live && !hit_any && !join_found && (squashed_match || !free_any);
  assign f2_rewind_any = !squashed_match;
  assign f2_rewind_id = miss_match[1];

  // one-hot hit select
  assign way_select = {4{f2_live}} & way_hit;

  assign f2_block = ({288{way_select[0]}} & way_block[0])
                  | ({288{way_select[1]}} & way_block[1])
                  | ({288{way_select[2]}} & way_block[2])
                  | ({288{way_select[3]}} & way_block[3]);

  // Only one valid miss-status entry can match a line, so miss_join[1] names the
  // joined entry. The copy select is taken from flops to keep the F2 compare off
  // the wide copy path.
  always_ff @(posedge clk) begin
    copy_source <= {miss_join[1], f2_addr[5]};
  end

  assign copy_block = refill_buffer[copy_source];

endmodule
