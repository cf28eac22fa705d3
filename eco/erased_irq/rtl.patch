diff -ruN a/rtl/idm_regfile.sv b/rtl/idm_regfile.sv
--- a/rtl/idm_regfile.sv
+++ b/rtl/idm_regfile.sv
@@ -3,7 +3,8 @@
 // the scheduler and done with its acc_done. Settings sit behind clock gates that open for their own write.
 // Status bits, counters and the latency record follow their events, and an event wins over a write in the same
 // cycle, except on RP_ERRORSN, where the write wins. LOST_BLOCKS and the block_lost bits came with version 2 and
-// have their address here, since the package is shared with the partition, whose release 1.0 stands.
+// have their address here, since the package is shared with the partition, whose release 1.0 stands. The
+// period_erased bit of STATUS and IRQ_MASK came with version 3.
 module idm_regfile
   import idm_pkg::*;
 (
@@ -62,7 +63,7 @@
   input  logic [31:0]                acc_rdata
 );
 
-  localparam logic [7:0] VERSION = 8'h02;
+  localparam logic [7:0] VERSION = 8'h03;
   localparam logic [6:0] REG_LOST_BLOCKS = 7'h18;
 
   logic        write_strobe;
@@ -88,6 +89,7 @@
 
   logic [2:0]  irq_mask;
   logic        irq_mask_lost;
+  logic        irq_mask_erased;
   logic [7:0]  slot_addr;
 
   logic        status_forced;
@@ -95,6 +97,7 @@
   logic        status_rp_error;
   logic        status_erased;
   logic        status_lost;
+  logic        status_period_erased;
   logic        rp_event;
 
   logic [15:0] hop_count;
@@ -138,6 +141,7 @@
       floor_clear <= 1'b0;
       irq_mask <= 3'b000;
       irq_mask_lost <= 1'b0;
+      irq_mask_erased <= 1'b0;
       slot_addr <= 8'h00;
     end else begin
       floor_clear <= write_ctrl & reg_wdata[3];
@@ -149,6 +153,7 @@
       if (write_irq_mask) begin
         irq_mask <= reg_wdata[2:0];
         irq_mask_lost <= reg_wdata[5];
+        irq_mask_erased <= reg_wdata[6];
       end
       if (write_slot_addr) begin
         slot_addr <= reg_wdata[7:0];
@@ -272,11 +277,14 @@
       status_rp_error <= 1'b0;
       status_erased <= 1'b0;
       status_lost <= 1'b0;
+      status_period_erased <= 1'b0;
     end else begin
       status_forced <= (decided & decided_forced) | (status_forced & ~(write_status & reg_wdata[0]));
       status_hop <= hop | (status_hop & ~(write_status & reg_wdata[1]));
       status_rp_error <= rp_event | (status_rp_error & ~(write_status & reg_wdata[2]));
       status_lost <= (decided & decided_lost) | (status_lost & ~(write_status & reg_wdata[5]));
+      // set by every erased decision, the event that ERASED_COUNT counts, also once the count has saturated
+      status_period_erased <= (decided & decided_erased) | (status_period_erased & ~(write_status & reg_wdata[6]));
       if (decided) begin
         status_erased <= decided_erased;
       end
@@ -287,7 +295,8 @@
     if (!rst_n) begin
       irq_status <= 1'b0;
     end else begin
-      irq_status <= |({status_rp_error, status_hop, status_forced} & irq_mask) | (status_lost & irq_mask_lost);
+      irq_status <= |({status_rp_error, status_hop, status_forced} & irq_mask) | (status_lost & irq_mask_lost)
+                    | (status_period_erased & irq_mask_erased);
     end
   end
 
@@ -382,8 +391,9 @@
       REG_THRESHOLD: reg_rdata[15:0] = cfg_threshold;
       REG_SCHED_CFG: reg_rdata[19:0] = {cfg_decay, cfg_weight};
       REG_SCHED_MARGIN: reg_rdata = cfg_margin;
-      REG_STATUS: reg_rdata[5:0] = {status_lost, status_erased, sched_ready, status_rp_error, status_hop, status_forced};
-      REG_IRQ_MASK: reg_rdata[5:0] = {irq_mask_lost, 2'b00, irq_mask};
+      REG_STATUS: reg_rdata[6:0] = {status_period_erased, status_lost, status_erased, sched_ready, status_rp_error,
+                                    status_hop, status_forced};
+      REG_IRQ_MASK: reg_rdata[6:0] = {irq_mask_erased, irq_mask_lost, 2'b00, irq_mask};
       REG_CUR_SLOT: reg_rdata[7:0] = cur_slot;
       REG_HOP_COUNT: reg_rdata[15:0] = hop_count;
       REG_FORCED_COUNT: reg_rdata[15:0] = forced_count;
