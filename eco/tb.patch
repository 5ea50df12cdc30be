diff --git tb/l1i_reference.sv tb/l1i_reference.sv
index a29f216..548ba29 100644
--- a/tb/l1i_reference.sv
+++ b/tb/l1i_reference.sv
@@ -20,6 +20,11 @@ package l1i_reference;
     end
   endfunction
 
+  // PARITY_ERROR_LOG value of one lookup
+  function automatic logic [31:0] log_entry(bit source, int way, int set);
+    return {21'b0, 7'(set), 2'(way), source, 1'b1};
+  endfunction
+
   // Memory contents
 
   function automatic logic [63:0] mix64(logic [63:0] value);
@@ -101,6 +106,7 @@ package l1i_reference;
     bit cache_enable;
     bit fault_tree;
     int parity_events = 0;
+    logic [31:0] error_entry;
 
     function new();
       reset();
@@ -162,6 +168,15 @@ package l1i_reference;
       return valid[set][way];
     endfunction
 
+    // Lowest valid way whose tag (source 0) or mirror (source 1) parity is wrong, -1 for none
+    function int bad_way(int set, bit source);
+      if (!parity_enable) return -1;
+      for (int way = 0; way < 4; way++) begin
+        if (valid[set][way] && (source ? mirror_bad[set][way] : tag_bad[set][way])) return way;
+      end
+      return -1;
+    endfunction
+
     function int find(line_t line);
       int set;
       set = int'(line[6:0]);
@@ -178,6 +193,7 @@ package l1i_reference;
       bit error;
       set = int'(line[6:0]);
       error = 0;
+      if (bad_way(set, 0) >= 0) error_entry = log_entry(0, bad_way(set, 0), set);
       if (parity_enable) begin
         for (int index = 0; index < 4; index++) begin
           if (valid[set][index] && tag_bad[set][index]) begin
@@ -209,6 +225,8 @@ package l1i_reference;
       tag[set][way] = line[33:7];
       tag_bad[set][way] = inject_tag;
       mirror_bad[set][way] = inject_mirror;
+      // The mirror row is the tag row read in fill cycle 1, so the other way of the pair takes its tag parity
+      mirror_bad[set][way ^ 1] = tag_bad[set][way ^ 1];
       inject_tag = 0;
       inject_mirror = 0;
       touch(set, way);
@@ -219,6 +237,7 @@ package l1i_reference;
       bit error;
       set = int'(line[6:0]);
       error = 0;
+      if (bad_way(set, 1) >= 0) error_entry = log_entry(1, bad_way(set, 1), set);
       if (parity_enable) begin
         for (int index = 0; index < 4; index++) begin
           if (valid[set][index] && mirror_bad[set][index]) begin
@@ -269,8 +288,15 @@ package l1i_reference;
     longint earliest;
     longint latest;
     bit sure;
+    logic [31:0] entry;
   } count_event_t;
 
+  // A clear of PARITY_ERRORS and its log acts in one clk cycle of this window, and rst_n in its own cycle
+  typedef struct {
+    longint earliest;
+    longint latest;
+  } clear_window_t;
+
 
   typedef struct {
     longint written;
@@ -306,8 +332,7 @@ package l1i_reference;
     longint invalidates [$];
     longint squash_clear_earliest;
     longint squash_clear_latest;
-    longint parity_clear_earliest;
-    longint parity_clear_latest;
+    clear_window_t parity_clears [$];
     count_event_t parity_events [$];
     control_change_t control_changes [$];
     logic [31:0] control;
@@ -330,8 +355,7 @@ package l1i_reference;
       control = 32'h3;
       squash_clear_earliest = -1;
       squash_clear_latest = -1;
-      parity_clear_earliest = -1;
-      parity_clear_latest = -1;
+      parity_clears.push_back('{0, 0});
       last_flush = -100;
       last_reset = 0;
       last_second_beat = -1000;
@@ -361,8 +385,7 @@ package l1i_reference;
       previous_miss_valid = 0;
       squash_clear_earliest = now;
       squash_clear_latest = now;
-      parity_clear_earliest = now;
-      parity_clear_latest = now;
+      parity_clears.push_back('{now, now});
       last_reset = now;
       cache.reset();
     endfunction
@@ -842,26 +865,128 @@ package l1i_reference;
       end
     endfunction
 
+    // A read taken in cycle T returns the state of some cycle in [T-4, T], so it may come from before the
+    // last clear while that clear may still be ahead of the sampled cycle. Each clear that may be the last one
+    // in effect opens a period. As everywhere in this model, an event or clear is placed one cycle either side
+    // of its window when deciding whether it surely came before or after another.
+    function int first_parity_period(longint taken);
+      for (int index = parity_clears.size() - 1; index > 0; index--) begin
+        if (parity_clears[index].latest + 1 <= taken - 5) return index;
+      end
+      return 0;
+    endfunction
+
+    function bit parity_period_open(int index, longint taken);
+      return parity_clears[index].earliest - 1 <= taken + 1;
+    endfunction
+
+    // Last cycle in which an event of the period may fall and still be seen by the read
+    function longint parity_period_end(int index, longint taken);
+      if (index + 1 < parity_clears.size() && parity_clears[index + 1].latest + 1 < taken + 1) begin
+        return parity_clears[index + 1].latest + 1;
+      end
+      return taken + 1;
+    endfunction
+
+    function bit event_may_count(int event_index, int period, longint taken);
+      return parity_events[event_index].latest >= parity_clears[period].earliest - 1 &&
+             parity_events[event_index].earliest <= parity_period_end(period, taken);
+    endfunction
+
+    function bit event_surely_counts(int event_index, int period, longint taken);
+      return parity_events[event_index].sure && parity_events[event_index].earliest > parity_clears[period].latest + 1 &&
+             parity_events[event_index].latest <= taken - 5;
+    endfunction
+
     function void parity_range(longint taken, output longint low, output longint high);
+      bit first;
+      first = 1;
       low = 0;
       high = 0;
+      for (int period = first_parity_period(taken); period < parity_clears.size(); period++) begin
+        longint period_low;
+        longint period_high;
+        if (!parity_period_open(period, taken)) continue;
+        period_low = 0;
+        period_high = 0;
+        foreach (parity_events[index]) begin
+          if (!event_may_count(index, period, taken)) continue;
+          period_high++;
+          if (event_surely_counts(index, period, taken)) period_low++;
+        end
+        if (first || period_low < low) low = period_low;
+        if (first || period_high > high) high = period_high;
+        first = 0;
+      end
+    endfunction
+
+    // Can this event be the first counted after the period's clear? It can when some cycle of its window leaves
+    // every other sure event either before the clear or after it. A fetch lookup goes first in a cycle that it
+    // shares with a snoop lookup.
+    function bit event_may_log(int event_index, int period, longint taken);
+      count_event_t candidate;
+      longint from;
+      longint to;
+      candidate = parity_events[event_index];
+      from = candidate.earliest;
+      if (from < parity_clears[period].earliest - 1) from = parity_clears[period].earliest - 1;
+      to = candidate.latest;
+      if (to > parity_period_end(period, taken)) to = parity_period_end(period, taken);
+
+      // A sure event wholly between the clear and this window goes first in every case
       foreach (parity_events[index]) begin
-        if (parity_events[index].latest < parity_clear_earliest - 1 || parity_events[index].earliest > taken + 1) begin
-          continue;
+        if (index != event_index && parity_events[index].sure &&
+            parity_events[index].earliest > parity_clears[period].latest + 1 &&
+            parity_events[index].latest < candidate.earliest) begin
+          return 0;
         end
-        high++;
-        if (parity_events[index].sure && parity_events[index].earliest > parity_clear_latest + 1 &&
-            parity_events[index].latest <= taken - 5) begin
-          low++;
+      end
+
+      for (longint place = from; place <= to; place++) begin
+        longint clear_place;
+        bit blocked;
+        clear_place = parity_clears[period].latest + 1;
+        if (clear_place > place) clear_place = place;
+        blocked = 0;
+        foreach (parity_events[index]) begin
+          count_event_t other;
+          other = parity_events[index];
+          if (index == event_index || !other.sure) continue;
+          if (other.earliest >= clear_place && other.latest <= place &&
+              !(other.latest == place && !candidate.entry[1] && other.entry[1])) begin
+            blocked = 1;
+            break;
+          end
+        end
+        if (!blocked) return 1;
+      end
+      return 0;
+    endfunction
+
+    // Every value that a read of PARITY_ERROR_LOG taken in this cycle may return
+    function void parity_log_values(longint taken, ref logic [31:0] values [$]);
+      values.delete();
+      for (int period = first_parity_period(taken); period < parity_clears.size(); period++) begin
+        bit empty;
+        if (!parity_period_open(period, taken)) continue;
+        empty = 1;
+        foreach (parity_events[index]) begin
+          if (event_surely_counts(index, period, taken)) empty = 0;
+        end
+        if (empty) values.push_back('0);
+        foreach (parity_events[index]) begin
+          if (!event_may_count(index, period, taken)) continue;
+          if (event_may_log(index, period, taken)) values.push_back(parity_events[index].entry);
         end
       end
     endfunction
 
-    function void parity_event(longint earliest, longint latest, bit sure);
+    function void parity_event(longint earliest, longint latest, bit sure, logic [31:0] entry);
       count_event_t event_record;
       event_record.earliest = earliest;
       event_record.latest = latest;
       event_record.sure = sure;
+      event_record.entry = entry;
       parity_events.push_back(event_record);
     endfunction
 
@@ -871,8 +996,7 @@ package l1i_reference;
     endfunction
 
     function void parity_cleared();
-      parity_clear_earliest = now;
-      parity_clear_latest = now + 4;
+      parity_clears.push_back('{now, now + 4});
     endfunction
 
     function bit idle();
diff --git tb/omolon_l1i_tb.sv tb/omolon_l1i_tb.sv
index 7a26809..680da23 100644
--- a/tb/omolon_l1i_tb.sv
+++ b/tb/omolon_l1i_tb.sv
@@ -146,7 +146,9 @@ module omolon_l1i_tb;
   bit cfg_low_last_edge = 0;
   bit cfg_first_cycle = 0;
   longint core_first_cycle = -1;
+  longint cfg_first_clk_cycle = -1;
   int first_cycle_fetches = 0;
+  int cfg_first_cycle_fetches = 0;
   int first_cycle_accesses = 0;
   longint last_response_cycle = 0;
 
@@ -197,6 +199,7 @@ module omolon_l1i_tb;
   logic [31:0] r_high = '0;
   logic [31:0] r_mask = '0;
   logic [31:0] r_first = '0;
+  logic [31:0] r_allowed [$];
   int axi_next_id = 1;
   int axi_wait_cycles = 0;
   int axi_bready_percent = 70;
@@ -207,9 +210,11 @@ module omolon_l1i_tb;
   bit inject_known = 1;
   bit counters_known = 1;
   int same_cycle_pairs = 0;
+  longint read_taken_cycle [int];
+  longint write_taken_cycle [int];
 
   function automatic bit axi_mapped(logic [7:0] addr);
-    return addr == 8'h00 || addr == 8'h04 || addr == 8'h08 || addr == 8'h0c || addr == 8'h10;
+    return addr == 8'h00 || addr == 8'h04 || addr == 8'h08 || addr == 8'h0c || addr == 8'h10 || addr == 8'h14;
   endfunction
 
   function automatic void read_expectation(logic [7:0] addr);
@@ -219,6 +224,7 @@ module omolon_l1i_tb;
     r_low = '0;
     r_high = '0;
     r_mask = '1;
+    r_allowed.delete();
     case (addr)
       8'h00: begin
         r_low = model.control & 32'h3;
@@ -236,6 +242,11 @@ module omolon_l1i_tb;
         r_high = 32'(high);
         if (!counters_known) r_mask = '0;
       end
+      8'h14: begin
+        model.parity_log_values(cycle, r_allowed);
+        r_high = '1;
+        if (!counters_known) r_mask = '0;
+      end
       8'h10: begin
         r_low = inject_expected;
         r_high = inject_expected;
@@ -331,6 +342,20 @@ module omolon_l1i_tb;
           fail($sformatf("read of register %h returned %0d, expected %0d to %0d", axi_current.addr, axi_rdata,
                          r_low, r_high));
         end
+        if (r_allowed.size() > 0 && r_mask != 0) begin
+          bit allowed;
+          string choices;
+          allowed = 0;
+          choices = "";
+          foreach (r_allowed[index]) begin
+            if (axi_rdata == r_allowed[index]) allowed = 1;
+            choices = $sformatf("%s %h", choices, r_allowed[index]);
+          end
+          if (!allowed) begin
+            fail($sformatf("read of register %h returned %h, expected one of%s", axi_current.addr, axi_rdata,
+                           choices));
+          end
+        end
         axi_result_data[axi_current.id] = axi_rdata;
         axi_result_resp[axi_current.id] = axi_rresp;
         r_wait = 0;
@@ -354,14 +379,18 @@ module omolon_l1i_tb;
     if (trace && write_taken) $display("%0d axi write %h %h strobe %h", cycle, axi_awaddr, axi_wdata, axi_wstrb);
     if (read_taken && write_taken && axi_araddr == axi_awaddr) same_cycle_pairs++;
     if (read_taken) begin
+      read_taken_cycle[axi_current.id] = cycle;
       read_expectation(axi_araddr);
       r_due = 1;
       axi_read_open = 0;
     end
     if (write_taken) begin
       write_cycles.push_back(cycle);
+      write_taken_cycle[axi_current.id] = cycle;
       b_expected = axi_mapped(axi_awaddr) ? 2'b00 : 2'b10;
       if (axi_mapped(axi_awaddr)) write_effect(axi_awaddr, axi_wdata, axi_wstrb);
+      // A clear taken in the cycle that first samples cfg_rst_n low may be lost or may still act
+      if (!cfg_rst_n && axi_awaddr == 8'h04 && axi_wstrb[0] && axi_wdata[2:1] != 0) counters_known = 0;
       b_due = 1;
       axi_write_open = 0;
     end
@@ -382,10 +411,12 @@ module omolon_l1i_tb;
       model.cache.parity_enable = 1;
       inject_expected = '0;
       inject_known = 1;
-      if (rst_n) counters_known = 0;
     end
     cfg_low_last = !cfg_rst_n;
-    if (cfg_rst_n && cfg_low_last_edge) cfg_first_cycle = 1;
+    if (cfg_rst_n && cfg_low_last_edge) begin
+      cfg_first_cycle = 1;
+      cfg_first_clk_cycle = cycle + 1;
+    end
     cfg_low_last_edge = !cfg_rst_n;
 
     if (axi_busy && !axi_write_open && !axi_read_open && !axi_read_late && !b_due && !b_wait && !r_due && !r_wait) begin
@@ -496,6 +527,7 @@ module omolon_l1i_tb;
       flush_last = fetch_flush;
       if (fetch_req_valid && fetch_req_ready) begin
         if (cycle == core_first_cycle) first_cycle_fetches++;
+        if (cycle == cfg_first_clk_cycle) cfg_first_cycle_fetches++;
         model.take(fetch_req_addr);
         if (front_end_queue.size() > 0) void'(front_end_queue.pop_front());
       end
@@ -735,7 +767,7 @@ module omolon_l1i_tb;
     start = cycle;
     fetch(addr);
     drain();
-    if (model.cache.parity_events != events_before) model.parity_event(start, cycle, 1);
+    if (model.cache.parity_events != events_before) model.parity_event(start, cycle, 1, model.cache.error_entry);
     count = model.misses_since(line, start);
     if (!model.cache.uncertain[set]) begin
       if (predicted && count != 0) fail($sformatf("fetch of %h missed, expected a hit", addr));
@@ -757,7 +789,7 @@ module omolon_l1i_tb;
     start = cycle;
     store(line);
     drain();
-    if (model.cache.parity_events != events_before) model.parity_event(start, cycle, 1);
+    if (model.cache.parity_events != events_before) model.parity_event(start, cycle, 1, model.cache.error_entry);
   endtask
 
   task automatic check_counters();
@@ -765,12 +797,21 @@ module omolon_l1i_tb;
     drain();
     axi_read(8'h08, data);
     axi_read(8'h0c, data);
+    axi_read(8'h14, data);
   endtask
 
+  // PARITY_ERROR_LOG is read after every expected PARITY_ERRORS, and the model judges it
   task automatic expect_counter(logic [7:0] addr, longint expected);
+    logic [7:0] addresses [$];
     logic [31:0] data;
-    axi_read(addr, data);
-    if (data != 32'(expected)) fail($sformatf("counter %h reads %0d, expected %0d", addr, data, expected));
+    addresses = '{addr};
+    if (addr == 8'h08) addresses.push_back(8'h14);
+    foreach (addresses[index]) begin
+      axi_read(addresses[index], data);
+      if (index == 0 && data != 32'(expected)) begin
+        fail($sformatf("counter %h reads %0d, expected %0d", addr, data, expected));
+      end
+    end
   endtask
 
   // Random traffic
@@ -1033,8 +1074,9 @@ module omolon_l1i_tb;
       cycles(2);
       read_check(8'h00, 32'h1);
       read_check(8'h10, 32'h0);
-      // PARITY_ENABLE is low here, so nothing can have been counted since the reset
+      // PARITY_ENABLE is low here, so nothing can have been counted or logged since the reset
       expect_counter(8'h08, 0);
+      read_check(8'h14, 32'h0);
     end
     traffic_on = 0;
     drain();
@@ -1070,6 +1112,7 @@ module omolon_l1i_tb;
       // An access in the first cycle after the reset
       read_check(8'h00, 32'h3);
       axi_read(8'h0c, data);
+      read_check(8'h14, 32'h0);
     end
     traffic_on = 0;
     resynchronize();
@@ -1172,6 +1215,7 @@ module omolon_l1i_tb;
     axi_write(8'h20, 32'h0);
     axi_write(8'hfc, 32'h0);
     axi_read(8'h14, data);
+    axi_read(8'h18, data);
     axi_read(8'h80, data);
     read_check(8'h00, 32'h3);
     read_check(8'h04, 32'h0);
@@ -1188,6 +1232,7 @@ module omolon_l1i_tb;
     axi_write(8'h10, 32'h4);
     axi_write(8'h08, 32'h6);
     axi_write(8'h0c, 32'h6);
+    axi_write(8'h14, 32'h6);
     axi_write(8'h04, 32'h6, 4'h2);
     cycles(8);
     expect_counter(8'h0c, data);
@@ -1277,6 +1322,7 @@ module omolon_l1i_tb;
     serial_fetch(block_of(a_line, 1));
     expected++;
     expect_counter(8'h08, expected);
+    read_check(8'h14, log_entry(0, 0, 90));
     serial_fetch(block_of(a_line, 0));
     expect_counter(8'h08, expected);
 
@@ -1308,7 +1354,7 @@ module omolon_l1i_tb;
     fetch(block_of(e_line, 1));
     fetch(block_of(e_line, 0));
     drain();
-    model.parity_event(pair_start, cycle, 1);
+    model.parity_event(pair_start, cycle, 1, log_entry(0, model.cache.find(e_line), 94));
     expected++;
     expect_counter(8'h08, expected);
 
@@ -1369,7 +1415,9 @@ module omolon_l1i_tb;
         else store(make_line(4001, set));
       end
       drain();
-      for (int set = 0; set < 128; set++) model.parity_event(start, cycle, 1);
+      for (int set = 0; set < 128; set++) begin
+        model.parity_event(start, cycle, 1, log_entry(kind[0], model.cache.find(make_line(4000, set)), set));
+      end
       expected += 128;
       expect_counter(8'h08, expected);
       for (int set = 0; set < 128; set++) fetch(block_of(make_line(4000, set), 0));
@@ -1386,6 +1434,440 @@ module omolon_l1i_tb;
     axi_write(8'h04, 32'h2);
     cycles(8);
     expect_counter(8'h08, 0);
+    read_check(8'h14, 32'h0);
+  endtask
+
+  // PARITY_ERROR_LOG
+
+  // The test is a list of steps run by one loop. Verilator copies a task into every place that calls it, so
+  // the directed cases call the long helpers from one place each to keep the build short.
+  typedef enum {
+    STEP_RESYNCHRONIZE,
+    STEP_CLEAR,
+    STEP_CONTROL,
+    STEP_PLANT,
+    STEP_FETCH,
+    STEP_SNOOP,
+    STEP_PAIR,
+    STEP_EXPECT,
+    STEP_WRITE_LOG,
+    STEP_READ_AFTER_CLEAR,
+    STEP_CLEAR_AGAINST_FETCH,
+    STEP_TRAFFIC,
+    STEP_CFG_RESET,
+    STEP_CORE_RESET
+  } log_step_kind_t;
+
+  typedef struct {
+    log_step_kind_t kind;
+    int set;
+    int way;
+    int tag;
+    int count;
+    bit half;
+    logic [31:0] value;
+    line_t line;
+    line_t other;
+  } log_step_t;
+
+  int log_reads = 0;
+  int log_pairs = 0;
+  int log_cfg_fetches = 0;
+  bit log_offsets [int];
+  bit log_counted_offsets [int];
+
+  // Calls to a class method are not copied, so the many steps of the test cost little to build
+  class log_script;
+    log_step_t steps [$];
+
+    function void add(log_step_kind_t kind);
+      steps.push_back('{kind: kind, set: 0, way: 0, tag: 0, count: 0, half: 0, value: '0, line: '0, other: '0});
+    endfunction
+
+    function void simple(log_step_kind_t kind);
+      add(kind);
+    endfunction
+
+    function void value(log_step_kind_t kind, logic [31:0] value);
+      add(kind);
+      steps[$].value = value;
+    endfunction
+
+    // Clean lines in the ways below the chosen one, then the injected line in that way. The set must be empty.
+    function void plant(int set, int way, logic [1:0] inject, int tag);
+      add(STEP_PLANT);
+      steps[$].set = set;
+      steps[$].way = way;
+      steps[$].value = 32'(inject);
+      steps[$].tag = tag;
+    endfunction
+
+    function void fetch(line_t line, bit half);
+      add(STEP_FETCH);
+      steps[$].line = line;
+      steps[$].half = half;
+    endfunction
+
+    function void snoop(line_t line);
+      add(STEP_SNOOP);
+      steps[$].line = line;
+    endfunction
+
+    function void pair(line_t fetched, line_t snooped);
+      add(STEP_PAIR);
+      steps[$].line = fetched;
+      steps[$].other = snooped;
+    endfunction
+
+    // PARITY_ERRORS and PARITY_ERROR_LOG as stated here, beside the model's own check of each read
+    function void expect_parity(int count, logic [31:0] log);
+      add(STEP_EXPECT);
+      steps[$].count = count;
+      steps[$].value = log;
+    endfunction
+
+    function void against_fetch(int set, line_t probe, int delay);
+      add(STEP_CLEAR_AGAINST_FETCH);
+      steps[$].set = set;
+      steps[$].line = probe;
+      steps[$].count = delay;
+    endfunction
+
+    function void reset(log_step_kind_t kind, int round, int count, logic [31:0] log);
+      add(kind);
+      steps[$].way = round;
+      steps[$].count = count;
+      steps[$].value = log;
+    endfunction
+  endclass
+
+  task automatic expect_parity(int count, logic [31:0] log);
+    logic [7:0] addresses [2] = '{8'h08, 8'h14};
+    logic [31:0] expected [2];
+    logic [31:0] data;
+    expected[0] = 32'(count);
+    expected[1] = log;
+    foreach (addresses[index]) begin
+      axi_read(addresses[index], data);
+      if (data != expected[index]) begin
+        fail($sformatf("register %h reads %h, expected %h", addresses[index], data, expected[index]));
+      end
+    end
+    log_reads++;
+  endtask
+
+  // A read taken in exactly the given cycle, which must be a cfg_clk edge with the AXI master idle three
+  // cycles before
+  task automatic read_at(logic [7:0] addr, longint target, output logic [31:0] data);
+    int id;
+    until_cycle(target - 3);
+    if (cycle != target - 3 || !axi_idle()) fail($sformatf("read for cycle %0d cannot be offered in time", target));
+    id = axi_next_id;
+    axi_read(addr, data);
+    if (read_taken_cycle[id] != target) begin
+      fail($sformatf("read of %h taken in cycle %0d, meant for cycle %0d", addr, read_taken_cycle[id], target));
+    end
+  endtask
+
+  task automatic run_log_step(log_step_t step);
+    logic [31:0] data;
+    logic [31:0] count;
+    int id;
+    longint written;
+    case (step.kind)
+      STEP_RESYNCHRONIZE: resynchronize();
+      STEP_CLEAR: begin
+        axi_write(8'h04, 32'h2);
+        cycles(10);
+      end
+      STEP_CONTROL: begin
+        axi_write(8'h00, step.value);
+        cycles(6);
+      end
+      STEP_PLANT: begin
+        for (int index = 0; index <= step.way; index++) begin
+          if (index == step.way) axi_write(8'h10, step.value);
+          serial_fetch(block_of(make_line(step.tag + index, step.set), 0));
+        end
+        if (model.cache.find(make_line(step.tag + step.way, step.set)) != step.way) begin
+          fail($sformatf("line of tag %0d filled into way %0d of set %0d, expected way %0d", step.tag + step.way,
+                         model.cache.find(make_line(step.tag + step.way, step.set)), step.set, step.way));
+        end
+        read_check(8'h10, 32'h0);
+      end
+      STEP_FETCH: serial_fetch(block_of(step.line, step.half));
+      STEP_SNOOP: serial_snoop(step.line);
+
+      // A fetch and a snoop offered in one cycle, so that the fetch's F2 and the snoop's S2 fall together.
+      // Both lookups see the valid bits from before either clears one.
+      STEP_PAIR: begin
+        int fetch_way;
+        int snoop_way;
+        bit predicted;
+        longint start;
+        longint check;
+        drain();
+        fetch_way = model.cache.bad_way(int'(step.line[6:0]), 0);
+        snoop_way = model.cache.bad_way(int'(step.other[6:0]), 1);
+        predicted = model.cache.lookup(step.line);
+        model.cache.snoop(step.other);
+        start = cycle;
+        fetch(block_of(step.line, 0));
+        store(step.other);
+        drain();
+        check = model.last_take[block_of(step.line, 0)] + 2;
+        if (model.snoops[$].acked - 1 != check) begin
+          fail($sformatf("snoop S2 in cycle %0d, not with the fetch's F2 in cycle %0d", model.snoops[$].acked - 1,
+                         check));
+        end
+        if (fetch_way >= 0) model.parity_event(check, check, 1, log_entry(0, fetch_way, int'(step.line[6:0])));
+        if (snoop_way >= 0) model.parity_event(check, check, 1, log_entry(1, snoop_way, int'(step.other[6:0])));
+        if (!predicted) begin
+          if (model.misses_since(step.line, start) != 1) fail($sformatf("fetch of %h did not miss once", step.line));
+          model.cache.fill(step.line);
+        end
+        log_pairs++;
+      end
+
+      STEP_EXPECT: expect_parity(step.count, step.value);
+      STEP_WRITE_LOG: axi_write(8'h14, step.value);
+
+      // Every bit reads 0 in a read taken five cfg_clk cycles after the clear's write
+      STEP_READ_AFTER_CLEAR: begin
+        id = axi_next_id;
+        axi_post(8'h04, 32'h2);
+        while (!write_taken_cycle.exists(id)) @(negedge clk);
+        read_at(8'h14, write_taken_cycle[id] + 10, data);
+        if (data != 0) fail($sformatf("PARITY_ERROR_LOG reads %h five cfg_clk cycles after a clear", data));
+      end
+
+      // The clear's write and a fetch that meets a bad way, the fetch later by one cycle each round. On either
+      // side of the clear the counter and the log agree, and the error logged before the clear is gone.
+      STEP_CLEAR_AGAINST_FETCH: begin
+        longint taken;
+        bit predicted;
+        drain();
+        id = axi_next_id;
+        axi_post(8'h04, 32'h2);
+        cycles(step.count);
+        predicted = model.cache.lookup(step.line);
+        fetch(block_of(step.line, 0));
+        drain();
+        written = write_taken_cycle[id];
+        taken = model.last_take[block_of(step.line, 0)];
+        model.parity_event(taken + 2, taken + 2, 1, log_entry(0, 0, step.set));
+        if (predicted || model.misses_since(step.line, taken) != 1) begin
+          fail($sformatf("fetch of %h did not miss once", step.line));
+        end
+        model.cache.fill(step.line);
+        log_offsets[int'(taken + 2 - written)] = 1;
+        axi_read(8'h08, count);
+        axi_read(8'h14, data);
+        if (count == 1) log_counted_offsets[int'(taken + 2 - written)] = 1;
+        if (!(count == 1 && data == log_entry(0, 0, step.set)) && !(count == 0 && data == 0)) begin
+          fail($sformatf("error in cycle %0d against a clear written in cycle %0d: PARITY_ERRORS %0d, log %h",
+                         taken + 2, written, count, data));
+        end
+      end
+
+      STEP_TRAFFIC: begin
+        traffic_on = step.value[0];
+        if (traffic_on) begin
+          make_pool(3, 5, 20);
+          front_end_refetch = 1;
+          fork
+            random_traffic();
+          join_none
+        end else begin
+          drain();
+          front_end_refetch = 0;
+        end
+      end
+
+      // The read of the log and a fetch are taken in the first cycle after cfg_rst_n. Fetches pause before the
+      // reset until no request or fill is left, so that fetch_req_ready must be high then, and snoops go on.
+      STEP_CFG_RESET: begin
+        int accesses_before;
+        int fetches_before;
+        cycles(150 + random_below(100));
+        traffic_fetch_percent = 0;
+        while (front_end_queue.size() > 0 || model.outstanding.size() > 0 || !l2_idle()) @(negedge clk);
+        cycles(12);
+        accesses_before = first_cycle_accesses;
+        fetches_before = cfg_first_cycle_fetches;
+        cfg_reset_cycles = 1 + step.way;
+        @(negedge cfg_rst_n);
+        @(posedge cfg_rst_n);
+        for (int index = 0; index < 4; index++) fetch(block_of(pool[index], index[0]));
+        read_check(8'h14, step.value);
+        traffic_fetch_percent = 60;
+        if (first_cycle_accesses != accesses_before + 1) fail("no read of 0x14 in the first cycle after cfg_rst_n");
+        if (cfg_first_cycle_fetches != fetches_before + 1) begin
+          fail($sformatf("no fetch taken in cycle %0d, the first after cfg_rst_n", cfg_first_clk_cycle));
+        end
+        log_cfg_fetches += cfg_first_cycle_fetches - fetches_before;
+        expect_parity(step.count, step.value);
+      end
+
+      // The first cycle after rst_n must end on a cfg_clk edge for the read taken there, and the reset must be
+      // long enough that the read cannot reach back to a cycle before it
+      STEP_CORE_RESET: begin
+        int length;
+        int fetches_before;
+        longint first;
+        cycles(150 + random_below(100));
+        expect_parity(step.count, step.value);
+        @(negedge clk);
+        length = (cfg_clk ? 5 : 6) + 2 * step.way;
+        first = cycle + length + 3;
+        fetches_before = first_cycle_fetches;
+        fetch(block_of(pool[2], 0));
+        core_reset_cycles = length;
+        read_at(8'h14, first, data);
+        if (data != 0) fail($sformatf("PARITY_ERROR_LOG reads %h in the first cycle after rst_n", data));
+        if (core_first_cycle != first) fail($sformatf("first cycle after rst_n is %0d, not %0d", core_first_cycle, first));
+        if (first_cycle_fetches != fetches_before + 1) fail("no fetch taken in the first cycle after rst_n");
+        expect_parity(0, 0);
+      end
+      default: ;
+    endcase
+  endtask
+
+  task automatic test_parity_log();
+    log_script script;
+    script = new();
+    axi_bready_percent = 100;
+    script.simple(STEP_RESYNCHRONIZE);
+
+    // Every bit reads 0 after a clear
+    script.simple(STEP_CLEAR);
+    script.expect_parity(0, 0);
+
+    // Tag and mirror errors of way 2 in set 37, found by a fetch and a snoop in one cycle
+    script.plant(37, 2, 2'b11, 6600);
+    script.expect_parity(0, 0);
+    script.pair(make_line(6609, 37), make_line(6608, 37));
+    script.expect_parity(2, log_entry(0, 2, 37));
+
+    // A later error leaves the log alone, and so do writes to it
+    script.plant(70, 0, 2'b10, 6700);
+    script.snoop(make_line(6709, 70));
+    script.expect_parity(3, log_entry(0, 2, 37));
+    script.value(STEP_WRITE_LOG, 32'hffff_ffff);
+    script.expect_parity(3, log_entry(0, 2, 37));
+    script.value(STEP_WRITE_LOG, 32'h0);
+    script.expect_parity(3, log_entry(0, 2, 37));
+    script.simple(STEP_READ_AFTER_CLEAR);
+    script.expect_parity(0, 0);
+
+    // Fetch to set 5 and snoop to set 9, each meeting a bad valid way in one cycle
+    script.simple(STEP_RESYNCHRONIZE);
+    script.plant(5, 1, 2'b01, 6800);
+    script.plant(9, 3, 2'b10, 6810);
+    script.pair(make_line(6820, 5), make_line(6821, 9));
+    script.expect_parity(2, log_entry(0, 1, 5));
+
+    // An error that only a snoop finds
+    script.simple(STEP_RESYNCHRONIZE);
+    script.simple(STEP_CLEAR);
+    script.plant(81, 1, 2'b10, 6500);
+    script.fetch(make_line(6500, 81), 1);
+    script.fetch(make_line(6501, 81), 1);
+    script.expect_parity(0, 0);
+    script.snoop(make_line(6509, 81));
+    script.expect_parity(1, log_entry(1, 1, 81));
+
+    // Ways 0 and 2 of sets 100 and 101 get bad tag parity, which the fills of ways 1 and 3 copy into the
+    // mirror rows. Way 0 is then snooped away, so its bad parity sits below the valid way 2. Checking stays
+    // off meanwhile, since every lookup of the set would find way 0. A snoop that finds the tag-row error of
+    // way 2 in the mirror row logs SOURCE 1.
+    for (int set = 100; set <= 101; set++) begin
+      script.simple(STEP_RESYNCHRONIZE);
+      script.simple(STEP_CLEAR);
+      script.value(STEP_CONTROL, 32'h1);
+      script.plant(set, 0, 2'b01, 6400);
+      script.fetch(make_line(6401, set), 0);
+      script.plant(set, 2, 2'b01, 6400);
+      script.fetch(make_line(6403, set), 0);
+      script.snoop(make_line(6400, set));
+      script.value(STEP_CONTROL, 32'h3);
+      script.expect_parity(0, 0);
+      if (set == 100) begin
+        script.fetch(make_line(6403, set), 1);
+        script.expect_parity(1, log_entry(0, 2, 100));
+      end else begin
+        script.snoop(make_line(6409, set));
+        script.expect_parity(1, log_entry(1, 2, 101));
+      end
+    end
+
+    // Ways 1 and 3 both bad and valid, with the lower one logged
+    for (int set = 102; set <= 103; set++) begin
+      script.simple(STEP_RESYNCHRONIZE);
+      script.simple(STEP_CLEAR);
+      script.value(STEP_CONTROL, 32'h1);
+      script.plant(set, 1, set == 102 ? 2'b01 : 2'b10, 6420);
+      script.plant(set, 3, set == 102 ? 2'b01 : 2'b10, 6420);
+      script.value(STEP_CONTROL, 32'h3);
+      script.expect_parity(0, 0);
+      if (set == 102) begin
+        script.fetch(make_line(6420, set), 1);
+        script.expect_parity(1, log_entry(0, 1, 102));
+      end else begin
+        script.snoop(make_line(6429, set));
+        script.expect_parity(1, log_entry(1, 1, 103));
+      end
+    end
+
+    // Nothing is checked with PARITY_ENABLE low
+    script.simple(STEP_RESYNCHRONIZE);
+    script.simple(STEP_CLEAR);
+    script.value(STEP_CONTROL, 32'h1);
+    script.plant(110, 0, 2'b11, 6300);
+    script.fetch(make_line(6301, 110), 0);
+    script.snoop(make_line(6302, 110));
+    script.fetch(make_line(6300, 110), 1);
+    script.expect_parity(0, 0);
+    script.value(STEP_CONTROL, 32'h3);
+    script.fetch(make_line(6300, 110), 1);
+    script.expect_parity(1, log_entry(0, 0, 110));
+
+    // A clear meeting an error, with another error logged before it
+    for (int round = 0; round < 9; round++) begin
+      script.simple(STEP_RESYNCHRONIZE);
+      script.simple(STEP_CLEAR);
+      script.plant(10 + round, 0, 2'b01, 6000);
+      script.fetch(make_line(6000, 10 + round), 1);
+      script.expect_parity(1, log_entry(0, 0, 10 + round));
+      script.plant(40 + round, 0, 2'b01, 6100);
+      script.against_fetch(40 + round, make_line(6105, 40 + round), round);
+    end
+
+    // cfg_rst_n alone in mid-traffic keeps the log, and rst_n alone clears it
+    script.simple(STEP_RESYNCHRONIZE);
+    script.simple(STEP_CLEAR);
+    script.plant(120, 3, 2'b01, 6900);
+    script.fetch(make_line(6903, 120), 1);
+    script.expect_parity(1, log_entry(0, 3, 120));
+    script.value(STEP_TRAFFIC, 1);
+    for (int round = 0; round < 3; round++) script.reset(STEP_CFG_RESET, round, 1, log_entry(0, 3, 120));
+    script.reset(STEP_CORE_RESET, 0, 1, log_entry(0, 3, 120));
+    script.value(STEP_TRAFFIC, 0);
+    script.simple(STEP_RESYNCHRONIZE);
+    script.plant(121, 1, 2'b10, 6950);
+    script.snoop(make_line(6959, 121));
+    script.expect_parity(1, log_entry(1, 1, 121));
+    script.value(STEP_TRAFFIC, 1);
+    script.reset(STEP_CORE_RESET, 1, 1, log_entry(1, 1, 121));
+    script.value(STEP_TRAFFIC, 0);
+    script.expect_parity(0, 0);
+
+    foreach (script.steps[index]) run_log_step(script.steps[index]);
+    axi_bready_percent = 70;
+    require_offsets("parity error against the clear's write", log_offsets, -1, 7);
+    $display("parity_log: %0d steps, %0d reads of both registers against stated values, %0d fetch and snoop pairs in one cycle, %0d errors, error at offsets%s from the clear's write, counted after it at%s, fetches in the first cycle after cfg_rst_n %0d",
+             script.steps.size(), log_reads, log_pairs, model.parity_events.size(), offsets_text(log_offsets),
+             offsets_text(log_counted_offsets), log_cfg_fetches);
   endtask
 
   // Squashes
@@ -1824,7 +2306,10 @@ module omolon_l1i_tb;
           axi_write(8'h00, 32'h3);
         end
         2: axi_read(8'h0c, data);
-        3: axi_read(8'h08, data);
+        3: begin
+          axi_read(8'h08, data);
+          axi_read(8'h14, data);
+        end
         4: begin
           traffic_store_per_mille = 300;
           cycles(200);
@@ -2414,6 +2899,24 @@ module omolon_l1i_tb;
 
   // Run
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "core_reset": test_core_reset();
+      "cfg_reset": test_cfg_reset();
+      "flush": test_flush();
+      "control": test_control();
+      "squash": test_squash();
+      "joins": test_joins();
+      "predecode": test_predecode();
+      "random": test_random();
+      "models": test_models();
+      "parity_log": test_parity_log();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     model = new();
     for (int id = 0; id < 2; id++) begin
@@ -2443,20 +2946,18 @@ module omolon_l1i_tb;
 
     wait (rst_n && cfg_rst_n);
     cycles(4);
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "core_reset": test_core_reset();
-      "cfg_reset": test_cfg_reset();
-      "flush": test_flush();
-      "control": test_control();
-      "squash": test_squash();
-      "joins": test_joins();
-      "predecode": test_predecode();
-      "random": test_random();
-      "models": test_models();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Tests joined by + run one after another
+    begin
+      int start;
+      start = 0;
+      for (int index = 0; index <= test_name.len(); index++) begin
+        if (index == test_name.len() || test_name[index] == "+") begin
+          run_test(test_name.substr(start, index - 1));
+          start = index + 1;
+        end
+      end
+    end
     drain();
     if (model.hits_measured > 0) $display("FIGURE hit_latency_cycles %0d", model.max_hit_latency);
     if (model.acks_measured > 0) $display("FIGURE snoop_ack_cycles %0d", model.max_ack_latency);
