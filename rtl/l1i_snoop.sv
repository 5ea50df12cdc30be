// Snoop pipeline. A snoop is registered at the pins (S0) and queued, the oldest
// one reads both mirror macros (S1) and returns its credit, and in S2 its line is
// compared with the four mirror ways and broadcast so that every unit squashes
// its entries on that line in the same cycle. The acknowledge leaves from a
// register in S3. Fill cycle 4 owns the mirror macros and holds S1.
module l1i_snoop (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_n,
  input  logic              reset_pin_n,

  // snoop port
  input  logic              snoop_valid,
  input  logic [39:6]       snoop_addr,
  output logic              snoop_credit,
  output logic              snoop_ack,

  // fill cycle 4
  input  logic              fill_write,
  input  logic              fill_pair,
  input  logic [6:0]        fill_set,
  input  logic [63:0]       fill_row,

  // mirror macros
  output logic [1:0]        mirror_enable,
  output logic [1:0]        mirror_write,
  output logic [6:0]        mirror_address,
  output logic [63:0]       mirror_write_data,
  input  logic [1:0][63:0]  mirror_read_data,

  // valid bits
  output logic [6:0]        lookup_set,
  input  logic [3:0]        lookup_valid,
  output logic [3:0]        lookup_clear,

  input  logic              parity_enable,
  output logic              parity_error,

  // squash broadcast
  output logic              squash_valid,
  output logic [39:6]       squash_line
);

  logic              held_valid;
  logic [39:6]       held_line;
  logic [15:0][39:6] queue_line;
  logic [3:0]        queue_read;
  logic [3:0]        queue_write;
  logic [4:0]        queue_count;
  logic              queue_empty;
  logic              queue_push;
  logic              queue_pop;
  logic              read_valid;
  logic              read_go;
  logic [39:6]       read_line;
  logic              compare_valid;
  logic [39:6]       compare_line;
  logic [3:0][31:0]  way_word;
  logic [3:0]        way_match;
  logic [3:0]        way_parity_ok;

  // S0 pin register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_valid) begin
      held_line <= snoop_addr;
    end
  end

  // queue
  assign queue_empty = queue_count == 5'd0;
  assign read_valid = held_valid || !queue_empty;
  assign read_go = read_valid && !fill_write;
  assign read_line = queue_empty ? held_line : queue_line[queue_read];
  assign queue_push = held_valid && !(read_go && queue_empty);
  assign queue_pop = read_go && !queue_empty;

  for (genvar e = 0; e < 16; e++) begin : g_queue
    logic       entry_clk;
    logic [39:6] entry_line;

    l1i_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line <= held_line;
    end

    assign queue_line[e] = entry_line;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_read <= 4'd0;
      queue_write <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      queue_read <= queue_read + 4'(queue_pop);
      queue_write <= queue_write + 4'(queue_push);
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // S1 mirror read, or the fill's write
  assign mirror_enable = {2{read_go}} | ({2{fill_write}} & {fill_pair, !fill_pair});
  assign mirror_write = {2{fill_write}} & {fill_pair, !fill_pair};
  assign mirror_address = fill_write ? fill_set : read_line[12:6];
  assign mirror_write_data = fill_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      compare_line <= read_line;
    end
  end

  // S2 compare; a bad parity way may hold the line
  assign lookup_set = compare_line[12:6];

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_word[w] = mirror_read_data[w / 2][32 * (w % 2) +: 32];
    assign way_match[w] = way_word[w][26:0] == compare_line[39:13];
    assign way_parity_ok[w] = (^way_word[w][26:0]) == way_word[w][27];
  end

  assign lookup_clear = {4{compare_valid}} & lookup_valid & (way_match | ({4{parity_enable}} & ~way_parity_ok));
  assign parity_error = compare_valid && parity_enable && |(lookup_valid & ~way_parity_ok);

  assign squash_valid = compare_valid;
  assign squash_line = compare_line;

  // S3 acknowledge and credit
  always_ff @(posedge clk) begin
    snoop_ack <= reset_pin_n && reset_n && compare_valid;
    snoop_credit <= reset_pin_n && reset_n && read_go;
  end

endmodule
