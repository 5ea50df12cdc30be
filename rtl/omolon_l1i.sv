// Omolon-L1I, the 32 KB four-way instruction cache of one core. Requests queue
// in the fetch queue and are looked up in order (F1 to F3), misses are fetched
// through two miss-status entries and filled in four cycles, and snoops look up
// a mirror of the tags and squash every in-flight entry on their line.
module omolon_l1i #(
  parameter int FQ_DEPTH = 12
) (
  // clocks and resets
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // fetch request
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic [39:5]  fetch_req_addr,
  input  logic         fetch_flush,

  // fetch response
  output logic         fetch_rsp_valid,
  output logic [39:5]  fetch_rsp_addr,
  output logic [255:0] fetch_rsp_data,
  output logic [31:0]  fetch_rsp_predecode,
  output logic         fetch_rsp_retry,

  // miss request to the cluster L2
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [39:5]  miss_addr,
  output logic         miss_id,

  // refill beats from the cluster L2
  input  logic         refill_valid,
  input  logic         refill_id,
  input  logic [255:0] refill_data,

  // snoops from the cluster
  input  logic         snoop_valid,
  input  logic [39:6]  snoop_addr,
  output logic         snoop_credit,
  output logic         snoop_ack,

  // AXI4-Lite configuration slave on cfg_clk
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                 core_reset_n;
  logic                 cfg_reset_n;

  // configuration
  logic                 cache_enable;
  logic                 parity_enable;
  logic                 invalidate_all;
  logic                 inject_tag_parity;
  logic                 inject_mirror_parity;
  logic                 inject_tag_used;
  logic                 inject_mirror_used;
  logic                 parity_error_fetch;
  logic                 parity_error_snoop;
  logic                 squash_event;
  logic                 fetch_parity_error;
  logic                 snoop_parity_error;
  logic                 fetch_squash_hit;
  logic                 miss_squash_hit;

  // F1 and F2
  logic                 lookup_issue;
  logic [$clog2(FQ_DEPTH)-1:0] lookup_index;
  logic [39:5]          lookup_addr;
  logic [FQ_DEPTH-1:0]  entry_open;
  logic                 f2_valid;
  logic [$clog2(FQ_DEPTH)-1:0] f2_index;
  logic [39:5]          f2_addr;
  logic                 f2_done;
  logic                 f2_join;
  logic                 f2_wait;
  logic                 f2_wait_id;
  logic                 f2_rewind;
  logic                 f2_rewind_any;
  logic                 f2_rewind_id;
  logic [287:0]         f2_block;
  logic [287:0]         copy_block;

  // miss-status entries and refill beats
  logic                 miss_allocate;
  logic                 miss_allocate_id;
  logic [1:0]           miss_entry_valid;
  logic [1:0]           miss_entry_squashed;
  logic [1:0][39:6]     miss_entry_line;
  logic [3:0]           miss_entry_present;
  logic [3:0][287:0]    refill_buffer;
  logic [255:0]         beat_data;
  logic [15:0]          beat_length;
  logic [15:0]          beat_branch;
  logic                 beat_valid;
  logic                 beat_id;
  logic                 beat_half;
  logic [287:0]         beat_block;

  // fill
  logic                 fill_hold_next;
  logic [3:0]           fill_cycle;
  logic [6:0]           fill_set;
  logic [1:0]           fill_way;
  logic [1:0]           fill_victim;
  logic                 fill_clear;
  logic                 fill_install;
  logic [255:0]         fill_data;
  logic [63:0]          fill_predecode_row;
  logic [63:0]          fill_tag_row;
  logic [63:0]          fill_mirror_row;

  // snoop
  logic                 squash_valid;
  logic [39:6]          squash_line;

  // valid and tree bits
  logic [6:0]           fetch_state_set;
  logic [3:0]           fetch_state_valid;
  logic [3:0]           fetch_state_valid_q;
  logic [3:0]           fetch_state_clear;
  logic                 fetch_state_hit;
  logic [1:0]           fetch_state_hit_way;
  logic [6:0]           snoop_state_set;
  logic [3:0]           snoop_state_valid;
  logic [3:0]           snoop_state_clear;

  // macro ports
  logic [3:0]           data_enable;
  logic [3:0]           data_write;
  logic [7:0]           data_address;
  logic [255:0]         data_write_data;
  logic [3:0][255:0]    data_read_data;
  logic [1:0]           predecode_enable;
  logic [1:0]           predecode_write;
  logic [7:0]           predecode_address;
  logic [63:0]          predecode_write_data;
  logic [1:0][63:0]     predecode_read_data;
  logic [1:0]           tag_enable;
  logic [1:0]           tag_write;
  logic [6:0]           tag_address;
  logic [63:0]          tag_write_data;
  logic [1:0][63:0]     tag_read_data;
  logic [1:0]           mirror_enable;
  logic [1:0]           mirror_write;
  logic [6:0]           mirror_address;
  logic [63:0]          mirror_write_data;
  logic [1:0][63:0]     mirror_read_data;

  // reset pins
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset_n <= cfg_rst_n;
  end

  // chains are stitched by the flow
  assign scan_out = 8'h00;

  l1i_fetch_queue #(
    .FQ_DEPTH (FQ_DEPTH)
  ) u_fetch_queue (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_n             (core_reset_n),
    .reset_pin_n         (rst_n),
    .fetch_req_valid     (fetch_req_valid),
    .fetch_req_ready     (fetch_req_ready),
    .fetch_req_addr      (fetch_req_addr),
    .fetch_flush         (fetch_flush),
    .fetch_rsp_valid     (fetch_rsp_valid),
    .fetch_rsp_addr      (fetch_rsp_addr),
    .fetch_rsp_data      (fetch_rsp_data),
    .fetch_rsp_predecode (fetch_rsp_predecode),
    .fetch_rsp_retry     (fetch_rsp_retry),
    .lookup_issue        (lookup_issue),
    .lookup_index        (lookup_index),
    .lookup_addr         (lookup_addr),
    .entry_open          (entry_open),
    .fill_hold_next      (fill_hold_next),
    .fill_busy           (|fill_cycle),
    .miss_entry_valid    (miss_entry_valid),
    .f2_valid            (f2_valid),
    .f2_index            (f2_index),
    .f2_addr             (f2_addr),
    .f2_done             (f2_done),
    .f2_join             (f2_join),
    .f2_wait             (f2_wait),
    .f2_wait_id          (f2_wait_id),
    .f2_rewind           (f2_rewind),
    .f2_rewind_any       (f2_rewind_any),
    .f2_rewind_id        (f2_rewind_id),
    .f2_block            (f2_block),
    .copy_block          (copy_block),
    .beat_valid          (beat_valid),
    .beat_id             (beat_id),
    .beat_half           (beat_half),
    .beat_block          (beat_block),
    .squash_valid        (squash_valid),
    .squash_line         (squash_line),
    .invalidate_all      (invalidate_all),
    .squash_hit          (fetch_squash_hit)
  );

  l1i_lookup #(
    .FQ_DEPTH (FQ_DEPTH)
  ) u_lookup (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .fetch_flush          (fetch_flush),
    .lookup_issue         (lookup_issue),
    .lookup_index         (lookup_index),
    .lookup_addr          (lookup_addr),
    .entry_open           (entry_open),
    .f2_valid             (f2_valid),
    .f2_index             (f2_index),
    .f2_addr              (f2_addr),
    .f2_done              (f2_done),
    .f2_join              (f2_join),
    .f2_wait              (f2_wait),
    .f2_wait_id           (f2_wait_id),
    .f2_rewind            (f2_rewind),
    .f2_rewind_any        (f2_rewind_any),
    .f2_rewind_id         (f2_rewind_id),
    .f2_block             (f2_block),
    .copy_block           (copy_block),
    .miss_allocate        (miss_allocate),
    .miss_allocate_id     (miss_allocate_id),
    .miss_entry_valid     (miss_entry_valid),
    .miss_entry_squashed  (miss_entry_squashed),
    .miss_entry_line      (miss_entry_line),
    .miss_entry_present   (miss_entry_present),
    .refill_buffer        (refill_buffer),
    .beat_valid           (beat_valid),
    .beat_id              (beat_id),
    .beat_half            (beat_half),
    .state_set            (fetch_state_set),
    .state_valid          (fetch_state_valid_q),
    .state_clear          (fetch_state_clear),
    .state_hit            (fetch_state_hit),
    .state_hit_way        (fetch_state_hit_way),
    .cache_enable         (cache_enable),
    .parity_enable        (parity_enable),
    .parity_error         (fetch_parity_error),
    .squash_valid         (squash_valid),
    .squash_line          (squash_line),
    .invalidate_all       (invalidate_all),
    .fill_cycle           (fill_cycle),
    .fill_set             (fill_set),
    .fill_victim          (fill_victim),
    .fill_way             (fill_way),
    .fill_data            (fill_data),
    .fill_predecode_row   (fill_predecode_row),
    .fill_tag_row         (fill_tag_row),
    .data_enable          (data_enable),
    .data_write           (data_write),
    .data_address         (data_address),
    .data_write_data      (data_write_data),
    .data_read_data       (data_read_data),
    .predecode_enable     (predecode_enable),
    .predecode_write      (predecode_write),
    .predecode_address    (predecode_address),
    .predecode_write_data (predecode_write_data),
    .predecode_read_data  (predecode_read_data),
    .tag_enable           (tag_enable),
    .tag_write            (tag_write),
    .tag_address          (tag_address),
    .tag_write_data       (tag_write_data),
    .tag_read_data        (tag_read_data)
  );

  l1i_miss u_miss (
    .clk                  (clk),
    .scan_en              (scan_en),
    .reset_n              (core_reset_n),
    .reset_pin_n          (rst_n),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_addr            (miss_addr),
    .miss_id              (miss_id),
    .refill_valid         (refill_valid),
    .refill_id            (refill_id),
    .refill_data          (refill_data),
    .beat_data            (beat_data),
    .beat_predecode       ({beat_branch, beat_length}),
    .beat_valid           (beat_valid),
    .beat_id              (beat_id),
    .beat_half            (beat_half),
    .beat_block           (beat_block),
    .allocate             (miss_allocate),
    .allocate_id          (miss_allocate_id),
    .allocate_addr        (f2_addr),
    .entry_valid          (miss_entry_valid),
    .entry_squashed       (miss_entry_squashed),
    .entry_line           (miss_entry_line),
    .entry_present        (miss_entry_present),
    .refill_buffer        (refill_buffer),
    .cache_enable         (cache_enable),
    .fetch_ready          (fetch_req_ready),
    .lookup_issue         (lookup_issue),
    .fill_hold_next       (fill_hold_next),
    .fill_cycle           (fill_cycle),
    .fill_set             (fill_set),
    .fill_way             (fill_way),
    .fill_victim          (fill_victim),
    .fill_clear           (fill_clear),
    .fill_install         (fill_install),
    .fill_data            (fill_data),
    .fill_predecode_row   (fill_predecode_row),
    .fill_tag_row         (fill_tag_row),
    .fill_mirror_row      (fill_mirror_row),
    .tag_read_data        (tag_read_data),
    .predecode_read_data  (predecode_read_data),
    .inject_tag_parity    (inject_tag_parity),
    .inject_mirror_parity (inject_mirror_parity),
    .inject_tag_used      (inject_tag_used),
    .inject_mirror_used   (inject_mirror_used),
    .squash_valid         (squash_valid),
    .squash_line          (squash_line),
    .invalidate_all       (invalidate_all),
    .squash_hit           (miss_squash_hit)
  );

  // R1 predecode
  l1i_predecode u_predecode (
    .block  (beat_data),
    .length (beat_length),
    .branch (beat_branch)
  );

  l1i_snoop u_snoop (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_n           (core_reset_n),
    .reset_pin_n       (rst_n),
    .snoop_valid       (snoop_valid),
    .snoop_addr        (snoop_addr),
    .snoop_credit      (snoop_credit),
    .snoop_ack         (snoop_ack),
    .fill_write        (fill_cycle[3]),
    .fill_pair         (fill_way[1]),
    .fill_set          (fill_set),
    .fill_row          (fill_mirror_row),
    .mirror_enable     (mirror_enable),
    .mirror_write      (mirror_write),
    .mirror_address    (mirror_address),
    .mirror_write_data (mirror_write_data),
    .mirror_read_data  (mirror_read_data),
    .lookup_set        (snoop_state_set),
    .lookup_valid      (snoop_state_valid),
    .lookup_clear      (snoop_state_clear),
    .parity_enable     (parity_enable),
    .parity_error      (snoop_parity_error),
    .squash_valid      (squash_valid),
    .squash_line       (squash_line)
  );

  l1i_state u_state (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .invalidate_all (invalidate_all),
    .fetch_set      (fetch_state_set),
    .fetch_valid    (fetch_state_valid),
    .fetch_clear    (fetch_state_clear),
    .fetch_hit      (fetch_state_hit),
    .fetch_hit_way  (fetch_state_hit_way),
    .fetch_next_set (lookup_addr[12:6]),
    .fetch_valid_q  (fetch_state_valid_q),
    .snoop_set      (snoop_state_set),
    .snoop_valid    (snoop_state_valid),
    .snoop_clear    (snoop_state_clear),
    .fill_set       (fill_set),
    .fill_victim    (fill_victim),
    .fill_clear     (fill_clear),
    .fill_install   (fill_install),
    .fill_way       (fill_way)
  );

  // F2 takes the valid row registered in F1, which must equal the flops' row
  always_ff @(posedge clk) begin
    if (core_reset_n && f2_valid) begin
      assert (fetch_state_valid_q == fetch_state_valid) else $error("F2 valid row %b, set %0d holds %b", fetch_state_valid_q, fetch_state_set, fetch_state_valid);
    end
  end

  // counter events; the csr registers them
  assign parity_error_fetch = fetch_parity_error;
  assign parity_error_snoop = snoop_parity_error;
  assign squash_event = fetch_squash_hit || miss_squash_hit;

  l1i_csr u_csr (
    .cfg_clk              (cfg_clk),
    .cfg_rst_pin_n        (cfg_rst_n),
    .cfg_reset_n          (cfg_reset_n),
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .cache_enable         (cache_enable),
    .parity_enable        (parity_enable),
    .invalidate_all       (invalidate_all),
    .inject_tag_parity    (inject_tag_parity),
    .inject_mirror_parity (inject_mirror_parity),
    .inject_tag_used      (inject_tag_used),
    .inject_mirror_used   (inject_mirror_used),
    .parity_error_fetch   (parity_error_fetch),
    .parity_error_snoop   (parity_error_snoop),
    .squash_event         (squash_event)
  );


  // data macros: bytes 0 to 15 in _lo, 16 to 31 in _hi
  l1i_sram_256x128 u_data_way0_lo (
    .clk          (clk),
    .enable       (data_enable[0]),
    .write_enable (data_write[0]),
    .address      (data_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (data_read_data[0][127:0])
  );

  l1i_sram_256x128 u_data_way0_hi (
    .clk          (clk),
    .enable       (data_enable[0]),
    .write_enable (data_write[0]),
    .address      (data_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (data_read_data[0][255:128])
  );

  l1i_sram_256x128 u_data_way1_lo (
    .clk          (clk),
    .enable       (data_enable[1]),
    .write_enable (data_write[1]),
    .address      (data_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (data_read_data[1][127:0])
  );

  l1i_sram_256x128 u_data_way1_hi (
    .clk          (clk),
    .enable       (data_enable[1]),
    .write_enable (data_write[1]),
    .address      (data_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (data_read_data[1][255:128])
  );

  l1i_sram_256x128 u_data_way2_lo (
    .clk          (clk),
    .enable       (data_enable[2]),
    .write_enable (data_write[2]),
    .address      (data_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (data_read_data[2][127:0])
  );

  l1i_sram_256x128 u_data_way2_hi (
    .clk          (clk),
    .enable       (data_enable[2]),
    .write_enable (data_write[2]),
    .address      (data_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (data_read_data[2][255:128])
  );

  l1i_sram_256x128 u_data_way3_lo (
    .clk          (clk),
    .enable       (data_enable[3]),
    .write_enable (data_write[3]),
    .address      (data_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (data_read_data[3][127:0])
  );

  l1i_sram_256x128 u_data_way3_hi (
    .clk          (clk),
    .enable       (data_enable[3]),
    .write_enable (data_write[3]),
    .address      (data_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (data_read_data[3][255:128])
  );

  // predecode, tag and mirror macros: even way in [31:0], odd way in [63:32]
  l1i_sram_256x64 u_predecode_ways01 (
    .clk          (clk),
    .enable       (predecode_enable[0]),
    .write_enable (predecode_write[0]),
    .address      (predecode_address),
    .write_data   (predecode_write_data),
    .read_data    (predecode_read_data[0])
  );

  l1i_sram_256x64 u_predecode_ways23 (
    .clk          (clk),
    .enable       (predecode_enable[1]),
    .write_enable (predecode_write[1]),
    .address      (predecode_address),
    .write_data   (predecode_write_data),
    .read_data    (predecode_read_data[1])
  );

  l1i_sram_128x64 u_tag_ways01 (
    .clk          (clk),
    .enable       (tag_enable[0]),
    .write_enable (tag_write[0]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[0])
  );

  l1i_sram_128x64 u_tag_ways23 (
    .clk          (clk),
    .enable       (tag_enable[1]),
    .write_enable (tag_write[1]),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data[1])
  );

  l1i_sram_128x64 u_mirror_ways01 (
    .clk          (clk),
    .enable       (mirror_enable[0]),
    .write_enable (mirror_write[0]),
    .address      (mirror_address),
    .write_data   (mirror_write_data),
    .read_data    (mirror_read_data[0])
  );

  l1i_sram_128x64 u_mirror_ways23 (
    .clk          (clk),
    .enable       (mirror_enable[1]),
    .write_enable (mirror_write[1]),
    .address      (mirror_address),
    .write_data   (mirror_write_data),
    .read_data    (mirror_read_data[1])
  );

endmodule
