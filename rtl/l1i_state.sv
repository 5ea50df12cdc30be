// Valid and pseudo-LRU bits of the 128 sets, held in flip-flops. The fetch and
// snoop lookups each read one set, the fill reads its set to choose a victim,
// and every update of a cycle lands at the same clock edge, an install winning
// over any clear. The fetch row is also read one cycle early for the F1 set, and
// its next state is registered, so F2 takes it from flops instead of the 128:1
// read.
module l1i_state (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       invalidate_all,

  // fetch lookup
  input  logic [6:0] fetch_set,
  output logic [3:0] fetch_valid,
  input  logic [3:0] fetch_clear,
  input  logic       fetch_hit,
  input  logic [1:0] fetch_hit_way,
  input  logic [6:0] fetch_next_set,
  output logic [3:0] fetch_valid_q,

  // snoop lookup
  input  logic [6:0] snoop_set,
  output logic [3:0] snoop_valid,
  input  logic [3:0] snoop_clear,

  // fill
  input  logic [6:0] fill_set,
  output logic [1:0] fill_victim,
  input  logic       fill_clear,
  input  logic       fill_install,
  input  logic [1:0] fill_way
);

  logic [127:0][3:0] valid_bits;
  logic [127:0][2:0] lru_bits;
  logic [3:0]        fill_valid;
  logic [2:0]        fill_lru;
  logic [3:0]        fill_clear_way;
  logic [3:0]        fill_install_way;
  logic              lru_update;
  logic [6:0]        lru_set;
  logic [1:0]        lru_way;
  logic [3:0]        next_row;
  logic [3:0]        next_clear;
  logic [3:0]        next_install;

  // read ports
  assign fetch_valid = valid_bits[fetch_set];
  assign snoop_valid = valid_bits[snoop_set];
  assign fill_valid = valid_bits[fill_set];
  assign fill_lru = lru_bits[fill_set];

  // victim: first invalid way, else the tree
  always_comb begin
    if (!fill_valid[0]) begin
      fill_victim = 2'd0;
    end else if (!fill_valid[1]) begin
      fill_victim = 2'd1;
    end else if (!fill_valid[2]) begin
      fill_victim = 2'd2;
    end else if (!fill_valid[3]) begin
      fill_victim = 2'd3;
    end else if (!fill_lru[0]) begin
      fill_victim = {1'b0, fill_lru[1]};
    end else begin
      fill_victim = {1'b1, fill_lru[2]};
    end
  end

  assign fill_clear_way = {4{fill_clear}} & (4'b0001 << fill_victim);
  assign fill_install_way = {4{fill_install}} & (4'b0001 << fill_way);

  // a hit and an install never share a cycle
  assign lru_update = fetch_hit | fill_install;
  assign lru_set = fill_install ? fill_set : fetch_set;
  assign lru_way = fill_install ? fill_way : fetch_hit_way;

  // F1 row, with this cycle's updates applied as in g_set
  assign next_row = valid_bits[fetch_next_set];
  assign next_clear = ((fetch_next_set == fetch_set) ? fetch_clear : 4'b0000)
                    | ((fetch_next_set == snoop_set) ? snoop_clear : 4'b0000)
                    | ((fetch_next_set == fill_set) ? fill_clear_way : 4'b0000);
  assign next_install = (fetch_next_set == fill_set) ? fill_install_way : 4'b0000;

  always_ff @(posedge clk) begin
    if (!reset_n || invalidate_all) begin
      fetch_valid_q <= 4'b0000;
    end else begin
      fetch_valid_q <= (next_row & ~next_clear) | next_install;
    end
  end

  for (genvar s = 0; s < 128; s++) begin : g_set
    logic [3:0] valid_row;
    logic [2:0] lru_row;
    logic [3:0] clear_way;
    logic [3:0] install_way;
    logic       lru_here;

    assign clear_way = ((fetch_set == 7'(s)) ? fetch_clear : 4'b0000)
                     | ((snoop_set == 7'(s)) ? snoop_clear : 4'b0000)
                     | ((fill_set == 7'(s)) ? fill_clear_way : 4'b0000);
    assign install_way = (fill_set == 7'(s)) ? fill_install_way : 4'b0000;
    assign lru_here = lru_update && lru_set == 7'(s);

    // valid bits
    always_ff @(posedge clk) begin
      if (!reset_n || invalidate_all) begin
        valid_row <= 4'b0000;
      end else begin
        valid_row <= (valid_row & ~clear_way) | install_way;
      end
    end

    // tree bits point away from the way used
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lru_row <= 3'b000;
      end else if (lru_here) begin
        lru_row[0] <= ~lru_way[1];
        if (lru_way[1]) begin
          lru_row[2] <= ~lru_way[0];
        end else begin
          lru_row[1] <= ~lru_way[0];
        end
      end
    end

    assign valid_bits[s] = valid_row;
    assign lru_bits[s] = lru_row;
  end

endmodule
