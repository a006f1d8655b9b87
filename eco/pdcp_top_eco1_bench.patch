--- a/tb/pdcp_ref_model.sv
+++ b/tb/pdcp_ref_model.sv
@@ -65,9 +65,12 @@
   localparam logic [11:0] ADDR_DROPPED_REPORTS_B = 12'h024;
   localparam logic [11:0] ADDR_ERROR_BEATS_A = 12'h028;
   localparam logic [11:0] ADDR_ERROR_BEATS_B = 12'h02C;
+  localparam logic [11:0] ADDR_NOTICES_A = 12'h030;
+  localparam logic [11:0] ADDR_NOTICES_B = 12'h034;
   localparam logic [11:0] ADDR_BEARER = 12'h100;
 
   localparam logic [31:0] ID_BASE = 32'h5044_0000;
+  localparam logic [7:0] ID_REVISION = 8'd1;
   localparam logic [31:0] TICK_PERIOD_RESET = 32'h0000_03FF;
   localparam logic [31:0] TICK_PERIOD_MASK = 32'h00FF_FFFF;
   localparam logic [31:0] BEARER_RESET = 32'h0001_0000;
@@ -258,6 +261,10 @@
     longint freed[3];
     longint dropped_reports[2];
     longint error_beats[2];
+    longint notices_sent[2];
+
+    // cycles with a notice on both legs, over the whole run
+    longint notice_pairs;
 
     // SDUs
     int next_serial;
@@ -386,6 +393,7 @@
       for (int leg = 0; leg < 2; leg++) begin
         dropped_reports[leg] = 0;
         error_beats[leg] = 0;
+        notices_sent[leg] = 0;
         credits_given[leg] = 0;
         beats_spent[leg] = 0;
         last_burst_end[leg] = leave - 1;
@@ -1119,12 +1127,12 @@
       word = {address[11:2], 2'b00};
       value = '0;
       if (word == ADDR_ID)
-        value = ID_BASE | 32'(num_slices);
+        value = ID_BASE | {16'd0, ID_REVISION, 8'd0} | 32'(num_slices);
       else if (word == ADDR_TICK_PERIOD)
         value = tick_period;
       else if (word >= ADDR_BEARER && word < ADDR_BEARER + 12'h080)
         value = bearer_value[(word - ADDR_BEARER) >> 2];
-      else if (word == ADDR_TICK_NOW || (word >= ADDR_SDUS_IN && word <= ADDR_ERROR_BEATS_B))
+      else if (word == ADDR_TICK_NOW || (word >= ADDR_SDUS_IN && word <= ADDR_NOTICES_B))
         return 0;
       return 1;
     endfunction
@@ -1139,10 +1147,20 @@
         ADDR_DROPPED_REPORTS_B: return dropped_reports[1];
         ADDR_ERROR_BEATS_A: return error_beats[0];
         ADDR_ERROR_BEATS_B: return error_beats[1];
+        ADDR_NOTICES_A: return notices_sent[0];
+        ADDR_NOTICES_B: return notices_sent[1];
         default: return -1;
       endcase
     endfunction
 
+    // Count the notices on the leg ports in one cycle, as NOTICES_A and NOTICES_B do
+    function void notice_cycle(bit notice_a, bit notice_b);
+      notices_sent[0] += notice_a;
+      notices_sent[1] += notice_b;
+      if (notice_a && notice_b)
+        notice_pairs++;
+    endfunction
+
     function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
       logic [11:0] word;
       word = {address[11:2], 2'b00};
--- a/tb/pdcp_tb.sv
+++ b/tb/pdcp_tb.sv
@@ -461,6 +461,7 @@
     // Watch the outputs
     if (core_run) begin
       model.check_handle_deadline();
+      model.notice_cycle(notice_valid[0], notice_valid[1]);
       if (pdcp_handle_valid === 1'b1) begin
         s = model.handle_issued(int'(pdcp_handle));
         if (s != null) begin
@@ -810,20 +811,22 @@
   task automatic read_id();
     logic [31:0] value;
     reg_read(ADDR_ID, value, 0);
-    if (value[31:8] != ID_BASE[31:8])
+    if (value[31:16] != ID_BASE[31:16])
       model.fail($sformatf("ID reads %08h", value));
+    if (value[15:8] != ID_REVISION)
+      model.fail($sformatf("ID reads %08h, revision %0d, expected %0d", value, value[15:8], ID_REVISION));
     if (value[7:0] < 5 || value[7:0] > 8)
       model.fail($sformatf("ID gives %0d slices, outside 5 to 8", value[7:0]));
     else
       model.num_slices = int'(value[7:0]);
-    note($sformatf("ID %08h, %0d slices", value, model.num_slices));
+    note($sformatf("ID %08h, revision %0d, %0d slices", value, value[15:8], model.num_slices));
   endtask
 
   task automatic check_counters(string when);
     logic [11:0] address;
     logic [31:0] value;
     longint expected;
-    for (address = ADDR_SDUS_IN; address <= ADDR_ERROR_BEATS_B; address += 4) begin
+    for (address = ADDR_SDUS_IN; address <= ADDR_NOTICES_B; address += 4) begin
       reg_read(address, value);
       expected = model.counter_value(address);
       if (value != 32'(expected))
@@ -832,6 +835,8 @@
     note($sformatf("%s: counters match (SDUs %0d, freed %0d/%0d/%0d, dropped reports %0d/%0d, error beats %0d/%0d)",
                    when, model.sdus_in, model.freed[0], model.freed[1], model.freed[2], model.dropped_reports[0],
                    model.dropped_reports[1], model.error_beats[0], model.error_beats[1]));
+    note($sformatf("%s: notices %0d/%0d, cycles with a notice on both legs %0d", when, model.notices_sent[0],
+                   model.notices_sent[1], model.notice_pairs));
   endtask
 
   // Find where ticks start by polling TICK_NOW, once the written period is in effect.
@@ -2156,8 +2161,9 @@
     pdcp_plan plan;
     pdcp_sdu s;
     logic [31:0] value;
-    logic [11:0] unmapped[6] = '{12'h00C, 12'h030, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
-    logic [11:0] read_only[4] = '{ADDR_ID, ADDR_TICK_NOW, ADDR_SDUS_IN, ADDR_ERROR_BEATS_B};
+    logic [11:0] unmapped[6] = '{12'h00C, 12'h038, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
+    logic [11:0] read_only[6] = '{ADDR_ID, ADDR_TICK_NOW, ADDR_SDUS_IN, ADDR_ERROR_BEATS_B, ADDR_NOTICES_A,
+                                  ADDR_NOTICES_B};
     power_up();
 
     // read the reset values
@@ -2285,12 +2291,44 @@
     end
     wait_quiet("mixed traffic", 40000);
     check_counters("mixed traffic");
+    notices_on_both_legs();
 
     // write the top byte of the period last, because a long period holds the next tick back
     reg_write(ADDR_TICK_PERIOD, 32'h5A12_3456, 4'b0100);
     reg_read(ADDR_TICK_PERIOD, value);
   endtask
 
+  // Expire SDUs that both legs hold until their notice, whose two notices of one expiry can leave in
+  // one cycle. The SDUs delivered on leg A owe a notice to leg B alone, which keeps the two counts apart.
+  task automatic notices_on_both_legs();
+    longint start_notices[2];
+    longint start_pairs;
+    longint added[2];
+    longint pairs;
+    note("notices on both legs in one cycle");
+    set_bearer(15, 1, 1'b1, 1'b0);
+    set_bearer(16, 0, 1'b1, 1'b0);
+    start_notices = model.notices_sent;
+    start_pairs = model.notice_pairs;
+    for (int i = 0; i < 24; i++)
+      void'(send(16, 15, plan_of(POL_NOTICE, POL_NOTICE)));
+    for (int i = 0; i < 8; i++)
+      void'(send(16 * (1 + i), 16, plan_of(POL_REPORT, POL_NOTICE)));
+    wait_quiet("notices on both legs", 20000);
+    check_counters("notices on both legs");
+
+    // require both kinds of notice cycle
+    added[0] = model.notices_sent[0] - start_notices[0];
+    added[1] = model.notices_sent[1] - start_notices[1];
+    pairs = model.notice_pairs - start_pairs;
+    note($sformatf("%0d notices on leg A, %0d on leg B, %0d cycles with a notice on both", added[0], added[1],
+                   pairs));
+    if (pairs == 0)
+      model.fail("no cycle had a notice on both legs");
+    if (added[1] <= added[0])
+      model.fail($sformatf("bench: leg B got %0d notices, not more than leg A's %0d", added[1], added[0]));
+  endtask
+
   // ---------------------------------------------------------------------
   // Every entry and chunk of one slice
 
