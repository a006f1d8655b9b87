--- a/rtl/pdcp_hub_regs.sv
+++ b/rtl/pdcp_hub_regs.sv
@@ -25,6 +25,8 @@
   input  logic              slice_drop_b,
   input  logic              error_beat_a,
   input  logic              error_beat_b,
+  input  logic              notice_a,
+  input  logic              notice_b,
 
   // Bearers and ticks
   output logic [31:0][11:0] bearer_cfg,
@@ -33,7 +35,8 @@
   output logic [9:0]        spine_tick_now
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5044_0000 | 32'(NUM_SLICES);
+  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = 32'h5044_0000 | {16'd0, REVISION, 8'd0} | 32'(NUM_SLICES);
 
   logic [23:0] tick_period;
   logic [23:0] tick_countdown;
@@ -49,6 +52,8 @@
   logic [31:0] dropped_reports_b;
   logic [31:0] error_beats_a;
   logic [31:0] error_beats_b;
+  logic [31:0] notices_a;
+  logic [31:0] notices_b;
 
   logic        access_start;
   logic        write_start;
@@ -106,6 +111,8 @@
       10'h009: read_value = dropped_reports_b;
       10'h00A: read_value = error_beats_a;
       10'h00B: read_value = error_beats_b;
+      10'h00C: read_value = notices_a;
+      10'h00D: read_value = notices_b;
       default: begin
         if (access_addr[9:5] == 5'b00010) begin
           read_value = bearer_word;
@@ -157,6 +164,8 @@
       dropped_reports_b <= 32'd0;
       error_beats_a <= 32'd0;
       error_beats_b <= 32'd0;
+      notices_a <= 32'd0;
+      notices_b <= 32'd0;
     end else begin
       sdus_in <= sdus_in + 32'(sdu_issued);
       freed_delivered <= freed_delivered + 32'(free_taken && free_cause == 2'd0);
@@ -166,6 +175,8 @@
       dropped_reports_b <= dropped_reports_b + 32'(hub_drop_b) + 32'(slice_drop_b);
       error_beats_a <= error_beats_a + 32'(error_beat_a);
       error_beats_b <= error_beats_b + 32'(error_beat_b);
+      notices_a <= notices_a + 32'(notice_a);
+      notices_b <= notices_b + 32'(notice_b);
     end
   end
 
--- a/rtl/pdcp_top.sv
+++ b/rtl/pdcp_top.sv
@@ -318,6 +318,8 @@
     .slice_drop_b       (slice_drop_b),
     .error_beat_a       (error_beat_a),
     .error_beat_b       (error_beat_b),
+    .notice_a           (lega_notice_valid),
+    .notice_b           (legb_notice_valid),
     .bearer_cfg         (bearer_cfg),
     .tick_now           (tick_now),
     .spine_tick_advance (spine_tick_advance),
