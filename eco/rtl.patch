--- a/rtl/l1i_csr.sv
+++ b/rtl/l1i_csr.sv
@@ -36,6 +36,10 @@
   input  logic        inject_mirror_used,
   input  logic        parity_error_fetch,
   input  logic        parity_error_snoop,
+  input  logic [3:0]  fetch_error_ways,
+  input  logic [6:0]  fetch_error_set,
+  input  logic [3:0]  snoop_error_ways,
+  input  logic [6:0]  snoop_error_set,
   input  logic        squash_event
 );
 
@@ -44,6 +48,7 @@
   localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h08;
   localparam logic [7:0] ADDRESS_SQUASHES      = 8'h0C;
   localparam logic [7:0] ADDRESS_ERROR_INJECT  = 8'h10;
+  localparam logic [7:0] ADDRESS_PARITY_ERROR_LOG = 8'h14;
 
   localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
@@ -82,6 +87,14 @@
   logic [31:0] squash_sum;
   logic [31:0] squash_count;
 
+  logic [3:0]  error_ways;
+  logic [1:0]  error_way;
+  logic [9:0]  error_lookup;
+  logic [9:0]  error_lookup_registered;
+  logic        error_counted;
+  logic        log_valid;
+  logic [9:0]  log_lookup;
+
   logic        unused_write_bits;
 
   assign unused_write_bits = ^{axi_wdata[31:3], axi_wstrb[3:1]};
@@ -99,7 +112,8 @@
       ADDRESS_COMMAND,
       ADDRESS_PARITY_ERRORS,
       ADDRESS_SQUASHES,
-      ADDRESS_ERROR_INJECT: write_mapped = 1'b1;
+      ADDRESS_ERROR_INJECT,
+      ADDRESS_PARITY_ERROR_LOG: write_mapped = 1'b1;
       default:              write_mapped = 1'b0;
     endcase
   end
@@ -208,6 +222,30 @@
     end
   end
 
+  // parity error log
+  // The lookup is registered beside the error flags, so the log takes it in the same cycle as the counter and a
+  // clear treats both alike. A fetch lookup goes first when both sides find an error in one cycle.
+  assign error_ways = parity_error_fetch ? fetch_error_ways : snoop_error_ways;
+  assign error_way = error_ways[0] ? 2'd0 : error_ways[1] ? 2'd1 : error_ways[2] ? 2'd2 : 2'd3;
+  assign error_lookup = {parity_error_fetch ? fetch_error_set : snoop_error_set, error_way, !parity_error_fetch};
+
+  always_ff @(posedge clk) begin
+    error_lookup_registered <= error_lookup;
+  end
+
+  assign error_counted = parity_error_fetch_registered || parity_error_snoop_registered;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      log_valid <= 1'b0;
+      log_lookup <= 10'd0;
+    end
+    else if (clear_parity_pulse || !log_valid) begin
+      log_valid <= error_counted;
+      log_lookup <= error_counted ? error_lookup_registered : 10'd0;
+    end
+  end
+
   // error injection arms
   // A write in the same cycle as a use wins, because it is the newer request.
   always_ff @(posedge clk) begin
@@ -238,6 +276,7 @@
       ADDRESS_PARITY_ERRORS: read_value = parity_error_count;
       ADDRESS_SQUASHES:      read_value = squash_count;
       ADDRESS_ERROR_INJECT:  read_value = {30'd0, inject_mirror_parity, inject_tag_parity};
+      ADDRESS_PARITY_ERROR_LOG: read_value = {21'd0, log_lookup, log_valid};
       default:               read_mapped = 1'b0;
     endcase
   end
--- a/rtl/l1i_snoop.sv
+++ b/rtl/l1i_snoop.sv
@@ -35,6 +35,7 @@
 
   input  logic              parity_enable,
   output logic              parity_error,
+  output logic [3:0]        parity_error_ways,
 
   // squash broadcast
   output logic              squash_valid,
@@ -142,7 +143,8 @@
   end
 
   assign lookup_clear = {4{compare_valid}} & lookup_valid & (way_match | ({4{parity_enable}} & ~way_parity_ok));
-  assign parity_error = compare_valid && parity_enable && |(lookup_valid & ~way_parity_ok);
+  assign parity_error_ways = {4{compare_valid && parity_enable}} & lookup_valid & ~way_parity_ok;
+  assign parity_error = |parity_error_ways;
 
   assign squash_valid = compare_valid;
   assign squash_line = compare_line;
--- a/rtl/omolon_l1i.sv
+++ b/rtl/omolon_l1i.sv
@@ -82,6 +82,7 @@
   logic                 squash_event;
   logic                 fetch_parity_error;
   logic                 snoop_parity_error;
+  logic [3:0]           snoop_parity_error_ways;
   logic                 fetch_squash_hit;
   logic                 miss_squash_hit;
 
@@ -375,6 +376,7 @@
     .lookup_clear      (snoop_state_clear),
     .parity_enable     (parity_enable),
     .parity_error      (snoop_parity_error),
+    .parity_error_ways (snoop_parity_error_ways),
     .squash_valid      (squash_valid),
     .squash_line       (squash_line)
   );
@@ -444,6 +446,10 @@
     .inject_mirror_used   (inject_mirror_used),
     .parity_error_fetch   (parity_error_fetch),
     .parity_error_snoop   (parity_error_snoop),
+    .fetch_error_ways     (fetch_state_clear),
+    .fetch_error_set      (fetch_state_set),
+    .snoop_error_ways     (snoop_parity_error_ways),
+    .snoop_error_set      (snoop_state_set),
     .squash_event         (squash_event)
   );
 
