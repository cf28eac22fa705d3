diff -ruN a/rtl/idm_detector.sv b/rtl/idm_detector.sv
--- a/rtl/idm_detector.sv
+++ b/rtl/idm_detector.sv
@@ -34,6 +34,7 @@
   output logic                           decided,
   output logic                           decided_erased,
   output logic                           decided_forced,
+  output logic                           decided_lost,
   output logic [20:0]                    peak_a,
   output logic [4:0]                     lag_a,
   output logic [20:0]                    peak_b,
@@ -94,6 +95,11 @@
   logic                     forced;
   logic                     commit;
   logic [9:0]               window_base;
+  logic [1:0]               lost_run;
+  logic [1:0]               lost_block;
+  logic                     run_starts;
+  logic                     run_extends;
+  logic                     block_lost;
   logic [7:0]               slot_a;
   logic [7:0]               slot_b;
 
@@ -309,12 +315,36 @@
     end
   end
 
+  // run of erased decisions within a block
+  // lost_run counts the erased rows 0 to lost_run - 1 of block lost_block, decided one after another. An erased
+  // row 0 starts a new run, any decision that neither starts nor extends one ends it, and a core reset clears it.
+  assign run_starts = erase && number[1:0] == 2'd0;
+  assign run_extends = erase && number[1:0] != 2'd0 && number[1:0] == lost_run && number[3:2] == lost_block;
+  assign block_lost = run_extends && number[1:0] == 2'd3;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_run <= 2'd0;
+      lost_block <= 2'd0;
+    end else if (stage[4]) begin
+      lost_block <= number[3:2];
+      if (run_starts) begin
+        lost_run <= 2'd1;
+      end else if (run_extends) begin
+        lost_run <= lost_run + 2'd1;
+      end else begin
+        lost_run <= 2'd0;
+      end
+    end
+  end
+
   // erasure register and decision outputs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       decided <= 1'b0;
       decided_erased <= 1'b0;
       decided_forced <= 1'b0;
+      decided_lost <= 1'b0;
       inc_valid_a <= 1'b0;
       inc_slot_a <= 8'd0;
       inc_valid_b <= 1'b0;
@@ -326,6 +356,7 @@
       decided <= stage[4];
       decided_erased <= stage[4] && erase;
       decided_forced <= stage[4] && forced;
+      decided_lost <= stage[4] && block_lost;
       inc_valid_a <= stage[4] && !warmup && detect_a;
       inc_valid_b <= stage[4] && !warmup && detect_b;
       sweep_end <= stage[4] && window == LAST_WINDOW;
diff -ruN a/rtl/idm_regfile.sv b/rtl/idm_regfile.sv
--- a/rtl/idm_regfile.sv
+++ b/rtl/idm_regfile.sv
@@ -2,7 +2,8 @@
 // Each ring access arrives as a one-cycle strobe and is done in that cycle, except SLOT_DATA, which is passed to
 // the scheduler and done with its acc_done. Settings sit behind clock gates that open for their own write.
 // Status bits, counters and the latency record follow their events, and an event wins over a write in the same
-// cycle, except on RP_ERRORSN, where the write wins.
+// cycle, except on RP_ERRORSN, where the write wins. LOST_BLOCKS and the block_lost bits came with version 2 and
+// have their address here, since the package is shared with the partition, whose release 1.0 stands.
 module idm_regfile
   import idm_pkg::*;
 (
@@ -38,6 +39,7 @@
   input  logic                       decided,
   input  logic                       decided_erased,
   input  logic                       decided_forced,
+  input  logic                       decided_lost,
   input  logic                       hop,
   input  logic                       sched_ready,
   input  logic [7:0]                 cur_slot,
@@ -60,7 +62,8 @@
   input  logic [31:0]                acc_rdata
 );
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
+  localparam logic [6:0] REG_LOST_BLOCKS = 7'h18;
 
   logic        write_strobe;
   logic        write_ctrl;
@@ -84,16 +87,19 @@
   logic        sched_margin_clk;
 
   logic [2:0]  irq_mask;
+  logic        irq_mask_lost;
   logic [7:0]  slot_addr;
 
   logic        status_forced;
   logic        status_hop;
   logic        status_rp_error;
   logic        status_erased;
+  logic        status_lost;
   logic        rp_event;
 
   logic [15:0] hop_count;
   logic [15:0] forced_count;
+  logic [15:0] lost_count;
   logic [31:0] erased_count;
   logic [31:0] period_count;
   logic [7:0]  latency_last;
@@ -131,6 +137,7 @@
       cfg_sched_enable <= 1'b1;
       floor_clear <= 1'b0;
       irq_mask <= 3'b000;
+      irq_mask_lost <= 1'b0;
       slot_addr <= 8'h00;
     end else begin
       floor_clear <= write_ctrl & reg_wdata[3];
@@ -141,6 +148,7 @@
       end
       if (write_irq_mask) begin
         irq_mask <= reg_wdata[2:0];
+        irq_mask_lost <= reg_wdata[5];
       end
       if (write_slot_addr) begin
         slot_addr <= reg_wdata[7:0];
@@ -263,10 +271,12 @@
       status_hop <= 1'b0;
       status_rp_error <= 1'b0;
       status_erased <= 1'b0;
+      status_lost <= 1'b0;
     end else begin
       status_forced <= (decided & decided_forced) | (status_forced & ~(write_status & reg_wdata[0]));
       status_hop <= hop | (status_hop & ~(write_status & reg_wdata[1]));
       status_rp_error <= rp_event | (status_rp_error & ~(write_status & reg_wdata[2]));
+      status_lost <= (decided & decided_lost) | (status_lost & ~(write_status & reg_wdata[5]));
       if (decided) begin
         status_erased <= decided_erased;
       end
@@ -277,7 +287,7 @@
     if (!rst_n) begin
       irq_status <= 1'b0;
     end else begin
-      irq_status <= |({status_rp_error, status_hop, status_forced} & irq_mask);
+      irq_status <= |({status_rp_error, status_hop, status_forced} & irq_mask) | (status_lost & irq_mask_lost);
     end
   end
 
@@ -286,6 +296,7 @@
     if (!rst_n) begin
       hop_count <= 16'h0000;
       forced_count <= 16'h0000;
+      lost_count <= 16'h0000;
       erased_count <= 32'h0000_0000;
       period_count <= 32'h0000_0000;
     end else begin
@@ -295,6 +306,9 @@
       if (decided && decided_forced && forced_count != 16'hFFFF) begin
         forced_count <= forced_count + 16'd1;
       end
+      if (decided && decided_lost && lost_count != 16'hFFFF) begin
+        lost_count <= lost_count + 16'd1;
+      end
       if (decided && decided_erased && erased_count != 32'hFFFF_FFFF) begin
         erased_count <= erased_count + 32'd1;
       end
@@ -368,8 +382,8 @@
       REG_THRESHOLD: reg_rdata[15:0] = cfg_threshold;
       REG_SCHED_CFG: reg_rdata[19:0] = {cfg_decay, cfg_weight};
       REG_SCHED_MARGIN: reg_rdata = cfg_margin;
-      REG_STATUS: reg_rdata[4:0] = {status_erased, sched_ready, status_rp_error, status_hop, status_forced};
-      REG_IRQ_MASK: reg_rdata[2:0] = irq_mask;
+      REG_STATUS: reg_rdata[5:0] = {status_lost, status_erased, sched_ready, status_rp_error, status_hop, status_forced};
+      REG_IRQ_MASK: reg_rdata[5:0] = {irq_mask_lost, 2'b00, irq_mask};
       REG_CUR_SLOT: reg_rdata[7:0] = cur_slot;
       REG_HOP_COUNT: reg_rdata[15:0] = hop_count;
       REG_FORCED_COUNT: reg_rdata[15:0] = forced_count;
@@ -384,6 +398,7 @@
       REG_FLOOR_MEAN_B: reg_rdata[SUM_BITS-1:0] = mean_b;
       REG_PEAK_A: reg_rdata[28:0] = {lag_a, 3'b000, peak_a};
       REG_PEAK_B: reg_rdata[28:0] = {lag_b, 3'b000, peak_b};
+      REG_LOST_BLOCKS: reg_rdata[15:0] = lost_count;
       REG_SLOT_ADDR: reg_rdata[7:0] = slot_addr;
       REG_SLOT_DATA: reg_rdata = acc_rdata;
       default: known = 1'b0;
diff -ruN a/rtl/markhor_idm.sv b/rtl/markhor_idm.sv
--- a/rtl/markhor_idm.sv
+++ b/rtl/markhor_idm.sv
@@ -116,6 +116,7 @@
   logic decided;
   logic decided_erased;
   logic decided_forced;
+  logic decided_lost;
   logic [SUM_BITS-1:0] peak_a;
   logic [4:0] lag_a;
   logic [SUM_BITS-1:0] peak_b;
@@ -523,6 +524,7 @@
     .decided(decided),
     .decided_erased(decided_erased),
     .decided_forced(decided_forced),
+    .decided_lost(decided_lost),
     .peak_a(peak_a),
     .lag_a(lag_a),
     .peak_b(peak_b),
@@ -591,6 +593,7 @@
     .decided(decided),
     .decided_erased(decided_erased),
     .decided_forced(decided_forced),
+    .decided_lost(decided_lost),
     .hop(hop),
     .sched_ready(sched_ready),
     .cur_slot(cur_slot),
