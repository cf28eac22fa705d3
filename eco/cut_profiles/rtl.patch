diff -ruN a/rtl/idm_reset_ctrl.sv b/rtl/idm_reset_ctrl.sv
--- a/rtl/idm_reset_ctrl.sv
+++ b/rtl/idm_reset_ctrl.sv
@@ -1,7 +1,9 @@
 // Reset synchronizers and reset distribution
 // Each pin reset is synchronized to its own clock. The core reset then passes one more register stage, one
 // copy for the top's logic and one near each partition, so all of them leave reset in the same cycle. Each
-// domain also sees the other's reset through a synchronizer of its own, for use as a synchronous reset.
+// domain also sees the other's reset through a synchronizer of its own, for use as a synchronous reset. The
+// ring reset pin also has a reset synchronizer of the core clock, so that the core domain knows when both
+// resets are low at once: keep_reset_n clears what a core reset alone keeps.
 module idm_reset_ctrl
   import idm_pkg::*;
 (
@@ -14,6 +16,7 @@
   output logic                core_reset_n,
   output logic [CHANNELS-1:0] chan_reset_n,
   output logic                ring_reset_n,
+  output logic                keep_reset_n,
 
   output logic                core_ready_ring,
   output logic                ring_ready_core
@@ -24,6 +27,7 @@
   logic [CHANNELS-1:0] chan_stage_n;
   logic core_seen_n;
   logic ring_seen_n;
+  logic ring_core_n;
 
   // own-domain synchronizers
   idm_reset_sync u_core_sync (
@@ -40,6 +44,17 @@
     .rst_n_out(ring_reset_n)
   );
 
+  // the ring reset pin in the core domain, asserted at once like the core's own
+  idm_reset_sync u_ring_core_sync (
+    .clk(clk),
+    .rst_n_in(ring_rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(ring_core_n)
+  );
+
+  // low only while both resets are: each asserts at once and is released on a clk edge
+  assign keep_reset_n = core_reset_n | ring_core_n;
+
   // release stage, one copy for the top and one per partition
   always_ff @(posedge clk or negedge core_sync_n) begin
     if (!core_sync_n) begin
diff -ruN a/rtl/idm_rp_skid.sv b/rtl/idm_rp_skid.sv
--- a/rtl/idm_rp_skid.sv
+++ b/rtl/idm_rp_skid.sv
@@ -10,6 +10,7 @@
 module idm_rp_skid (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        keep_rst_n,
 
   input  logic        in_valid,
   output logic        in_ready,
@@ -24,7 +25,10 @@
   input  logic        out_ready,
   output logic [31:0] out_data,
   output logic [3:0]  out_period,
-  output logic        out_last
+  output logic        out_last,
+
+  output logic        cut_drop,
+  output logic        cut_length
 );
 
   logic        spare_valid;
@@ -46,17 +50,27 @@
   logic [3:0]  age_low;
   logic        past_15;
   logic [3:0]  first_period;
+  logic        in_profile;
+  logic        discarding;
+  logic        discard;
+  logic        in_pass;
 
   assign in_fire = in_valid & in_ready;
   assign out_free = ~out_valid | out_ready;
-  assign spare_next = (spare_valid | in_fire) & ~out_free;
+
+  // After a transfer, expect_first is the inverse of in_profile, so both high means that a core reset has cut
+  // a profile and no bin has come since: the bin at the pins continues the cut profile.
+  assign discard = discarding | (expect_first & in_profile);
+  assign in_pass = in_fire & ~discard;
+
+  assign spare_next = (spare_valid | in_pass) & ~out_free;
   assign first_next = in_fire ? in_last : expect_first;
 
   // A first bin waits until the partition is ready (or has just left the reset that this slice shares) and
   // the slice is empty but for a last bin, which must go on in the next cycle at the latest. The partition
   // then keeps room for the first bin right behind it.
   assign first_clear = ~spare_valid & (out_ready | ~started) &
-                       (in_fire ? ~out_valid & ~expect_first : ~(out_valid & out_first));
+                       (in_pass ? ~out_valid & ~expect_first : ~(out_valid & out_first));
 
   // Age of a first bin at the pins. A strobe seen here was at the pins a cycle ago, as was the wait it meets.
   // A bin that met a strobe was waiting a cycle ago, so its number comes from a register, off the pin's path.
@@ -80,6 +94,30 @@
     end
   end
 
+  // a profile in progress at the pins, kept through a core reset alone
+  always_ff @(posedge clk or negedge keep_rst_n) begin
+    if (!keep_rst_n) begin
+      in_profile <= 1'b0;
+    end else if (in_fire) begin
+      in_profile <= ~in_last;
+    end
+  end
+
+  // the rest of a cut profile, discarded and counted
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      discarding <= 1'b0;
+      cut_drop <= 1'b0;
+      cut_length <= 1'b0;
+    end else begin
+      if (in_fire) begin
+        discarding <= discard & ~in_last;
+      end
+      cut_drop <= in_fire & discard & ~discarding;
+      cut_length <= in_fire & discard & in_last;
+    end
+  end
+
   // control
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -90,7 +128,7 @@
       started <= 1'b0;
     end else begin
       if (out_free) begin
-        out_valid <= spare_valid | in_fire;
+        out_valid <= spare_valid | in_pass;
       end
       spare_valid <= spare_next;
       in_ready <= first_next ? first_clear : ~spare_next;
diff -ruN a/rtl/markhor_idm.sv b/rtl/markhor_idm.sv
--- a/rtl/markhor_idm.sv
+++ b/rtl/markhor_idm.sv
@@ -74,6 +74,7 @@
   logic core_reset_n;
   logic [CHANNELS-1:0] chan_reset_n;
   logic ring_reset_n;
+  logic keep_reset_n;
   logic core_ready_ring;
   logic ring_ready_core;
 
@@ -157,6 +158,10 @@
   logic [31:0] cfg_margin;
   logic [CHANNELS-1:0] sts_rp_drop;
   logic [CHANNELS-1:0] sts_rp_len;
+  // The rest of a profile cut by a core reset is discarded at the pins, while the partition has nothing of the
+  // channel's profiles since the release and raises neither pulse, so the two sources never meet.
+  logic [CHANNELS-1:0] cut_drop;
+  logic [CHANNELS-1:0] cut_length;
 
   // register ring
   logic req_toggle;
@@ -185,6 +190,7 @@
     .core_reset_n(core_reset_n),
     .chan_reset_n(chan_reset_n),
     .ring_reset_n(ring_reset_n),
+    .keep_reset_n(keep_reset_n),
     .core_ready_ring(core_ready_ring),
     .ring_ready_core(ring_ready_core)
   );
@@ -225,6 +231,7 @@
   idm_rp_skid u_rp_slice0 (
     .clk(clk),
     .rst_n(core_reset_n),
+    .keep_rst_n(keep_reset_n),
     .in_valid(rp0_valid),
     .in_ready(rp0_ready),
     .in_data(rp0_data),
@@ -236,12 +243,15 @@
     .out_ready(chan_rp_ready[0]),
     .out_data(chan_rp_data[0]),
     .out_period(chan_rp_period[0]),
-    .out_last(chan_rp_last[0])
+    .out_last(chan_rp_last[0]),
+    .cut_drop(cut_drop[0]),
+    .cut_length(cut_length[0])
   );
 
   idm_rp_skid u_rp_slice1 (
     .clk(clk),
     .rst_n(core_reset_n),
+    .keep_rst_n(keep_reset_n),
     .in_valid(rp1_valid),
     .in_ready(rp1_ready),
     .in_data(rp1_data),
@@ -253,12 +263,15 @@
     .out_ready(chan_rp_ready[1]),
     .out_data(chan_rp_data[1]),
     .out_period(chan_rp_period[1]),
-    .out_last(chan_rp_last[1])
+    .out_last(chan_rp_last[1]),
+    .cut_drop(cut_drop[1]),
+    .cut_length(cut_length[1])
   );
 
   idm_rp_skid u_rp_slice2 (
     .clk(clk),
     .rst_n(core_reset_n),
+    .keep_rst_n(keep_reset_n),
     .in_valid(rp2_valid),
     .in_ready(rp2_ready),
     .in_data(rp2_data),
@@ -270,12 +283,15 @@
     .out_ready(chan_rp_ready[2]),
     .out_data(chan_rp_data[2]),
     .out_period(chan_rp_period[2]),
-    .out_last(chan_rp_last[2])
+    .out_last(chan_rp_last[2]),
+    .cut_drop(cut_drop[2]),
+    .cut_length(cut_length[2])
   );
 
   idm_rp_skid u_rp_slice3 (
     .clk(clk),
     .rst_n(core_reset_n),
+    .keep_rst_n(keep_reset_n),
     .in_valid(rp3_valid),
     .in_ready(rp3_ready),
     .in_data(rp3_data),
@@ -287,7 +303,9 @@
     .out_ready(chan_rp_ready[3]),
     .out_data(chan_rp_data[3]),
     .out_period(chan_rp_period[3]),
-    .out_last(chan_rp_last[3])
+    .out_last(chan_rp_last[3]),
+    .cut_drop(cut_drop[3]),
+    .cut_length(cut_length[3])
   );
 
   // partitions
@@ -625,8 +643,8 @@
     .mean_b(mean_b),
     .latency_valid(latency_valid),
     .latency(latency),
-    .sts_rp_drop(sts_rp_drop),
-    .sts_rp_len(sts_rp_len),
+    .sts_rp_drop(sts_rp_drop | cut_drop),
+    .sts_rp_len(sts_rp_len | cut_length),
     .acc_valid(acc_valid),
     .acc_write(acc_write),
     .acc_addr(acc_addr),
