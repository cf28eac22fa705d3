diff -ruN a/rtl/idm_period_ctrl.sv b/rtl/idm_period_ctrl.sv
--- a/rtl/idm_period_ctrl.sv
+++ b/rtl/idm_period_ctrl.sv
@@ -12,6 +12,8 @@
   input  logic [3:0]                     period_number,
   output logic                           period_start,
   output logic [3:0]                     period_number_out,
+  output logic                           strobe_seen,
+  output logic [3:0]                     number_seen,
   output logic                           sweep_start,
   output logic                           period_end,
   output logic [idm_pkg::WINDOW_BITS-1:0] end_window,
@@ -38,6 +40,9 @@
     end
   end
 
+  assign strobe_seen = strobe_notch;
+  assign number_seen = number_notch;
+
   // launch to the partitions and window count
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/idm_profile_store.sv b/rtl/idm_profile_store.sv
--- a/rtl/idm_profile_store.sv
+++ b/rtl/idm_profile_store.sv
@@ -37,7 +37,6 @@
   logic [3:0]       erase_period_q;
 
   logic [2:0]       blocks_used;
-  logic             rp_waiting;
   logic             offer;
   logic [3:0]       offer_period;
   logic             offer_keep;
@@ -130,9 +129,6 @@
     .pop(pop)
   );
 
-  // a bin held back at the pins, which the table notes at a period start
-  assign rp_waiting = rp_valid && !rp_ready;
-
   idm_profile_table u_table (
     .clk(clk),
     .rst_n(rst_n),
@@ -141,7 +137,6 @@
     .erase_valid(erase_valid_q),
     .erase_bit(erase_bit_q),
     .erase_period(erase_period_q),
-    .input_waiting(rp_waiting),
     .offer(offer),
     .offer_period(offer_period),
     .offer_keep(offer_keep),
diff -ruN a/rtl/idm_profile_table.sv b/rtl/idm_profile_table.sv
--- a/rtl/idm_profile_table.sv
+++ b/rtl/idm_profile_table.sv
@@ -1,11 +1,11 @@
 // Profile fate, block queue and row state of the range-profile store
 //
-// A profile is judged at its first bin: it is kept when it is newer than the previous newer profile and
-// at most eight periods old, and dropped otherwise. Its period is the latest with its number after the
-// previous profile's, or the first one after it when the input was held at four period starts or the
-// previous profile was too old, and ages count whole periods up to 65,535. Kept profiles are grouped by
-// block in a four-entry queue whose head is the block being decoded, and each entry holds, per row, the
-// bins written, whether the profile has ended and its erasure bit.
+// A profile is judged at its first bin: it is kept when it is newer than the previous newer profile and at most
+// eight periods old, and dropped otherwise. Its age is the latest period's with its number, which the top makes
+// exact: a first bin that waited at the top's pins until its profile was more than 15 periods old comes with
+// the number of the period 15 before the current one. Kept profiles are grouped by block in a four-entry queue
+// whose head is the block being decoded, and each entry holds, per row, the bins written, whether the profile
+// has ended and its erasure bit.
 module idm_profile_table (
   input  logic            clk,
   input  logic            rst_n,
@@ -14,7 +14,6 @@
   input  logic            erase_valid,
   input  logic            erase_bit,
   input  logic [3:0]      erase_period,
-  input  logic            input_waiting,
   input  logic            offer,
   input  logic [3:0]      offer_period,
   output logic            offer_keep,
@@ -39,44 +38,20 @@
 );
 
   localparam int ENTRIES = 4;
-
-  // Ordinary flow control holds the input at a period start now and then. Only a hold across four of them
-  // can leave the compressor sixteen periods behind, so that the latest period with a number is not its own.
-  localparam logic [2:0] HELD_STARTS = 3'd4;
   localparam logic [3:0] MAX_AGE = 4'd8;
-  localparam logic [15:0] LAST_STEP = 16'hFFFE;
+  localparam logic [4:0] PAST_15 = 5'd16;
 
-  // An open newest block holds the newest offered period in row tail_decided, so a newer period up to
-  // three later with a higher row is in the same block. Past an age of 11 every later row of the block
-  // is too old to be kept, so the block is closed.
-  localparam logic [3:0] OPEN_AGE = 4'd11;
+  // An open newest block holds the newest offered period in row tail_decided, so a newer period up to three
+  // later with a higher row is in the same block. Past an age of 11 every later row of the block is too old to
+  // be kept, so the block is closed.
+  localparam logic [4:0] OPEN_AGE = 5'd11;
 
   logic [3:0]      current;
   logic [3:0]      current_now;
-  logic            previous;
-  logic [3:0]      previous_number;
-  logic [15:0]     previous_age;
-  logic            high_up;
-  logic            high_down;
-  logic            age_full;
-  logic            held;
-  logic            held_now;
-  logic            late;
-  logic [2:0]      held_starts;
-  logic            step;
-  logic [4:0]      age_low;
-  logic            age_carry;
-  logic [10:0]     age_high;
-  logic            below_16;
-  logic            below_32;
-  logic [3:0]      latest_age;
-  logic            latest_newer;
-  logic [3:0]      skipped;
-  logic [4:0]      following_age;
-  logic            following_borrow;
-  logic            following_newer;
-  logic            following_young;
-  logic            young;
+  logic [4:0]      offered_age;
+  logic [4:0]      offered_now;
+  logic [3:0]      age;
+  logic [4:0]      age_gap;
   logic            newer;
   logic            same_block;
   logic            create;
@@ -116,39 +91,21 @@
     .lookup_bit(lookup_bit)
   );
 
-  // A first bin is judged two cycles after its transfer at the top's pins. A period start seen in that
-  // cycle comes from a strobe one cycle before the transfer, so it counts.
+  // A first bin is judged two cycles after its transfer at the top's pins. A period start seen in that cycle
+  // comes from a strobe one cycle before the transfer, so it counts.
   assign current_now = period_start ? period_number : current;
-  assign held_now = period_start && input_waiting;
-  assign held = late || held_starts == HELD_STARTS;
 
-  // Age of the previous newer profile in this cycle, which stops at 65,535. Until the first one it counts
-  // the period starts since reset, so a profile whose period began before the reset is not newer. A carry
-  // or borrow out of the low five bits reaches the upper ones a cycle late, through high_up and high_down,
-  // which keeps every path through the age five bits long.
-  assign step = period_start && !age_full;
-  assign {age_carry, age_low} = {1'b0, previous_age[4:0]} + {5'd0, step};
-  assign age_high = previous_age[15:5] + {10'd0, high_up} - {10'd0, high_down};
-  assign below_32 = !age_carry && (high_up ? high_down && previous_age[15:5] == 11'd0 :
-                                             previous_age[15:5] == {10'd0, high_down});
-  assign below_16 = below_32 && !age_low[4];
-
-  // latest period with the offered number
-  assign latest_age = current_now - offer_period;
-  assign latest_newer = !below_16 || latest_age < age_low[3:0];
-
-  // first period with the offered number after the previous profile's, skipped + 1 periods later
-  assign skipped = offer_period + ~previous_number;
-  assign following_newer = !below_16 || skipped < age_low[3:0];
-  assign following_age = age_low + ~{1'b0, skipped};
-  assign following_borrow = age_low <= {1'b0, skipped};
-  assign following_young = below_32 && following_age <= 5'(MAX_AGE);
+  // Age of the previous newer profile, up to 16. Until the first one it counts the period starts since reset,
+  // so a profile whose period began before the reset is not newer.
+  assign offered_now = (period_start && offered_age != PAST_15) ? offered_age + 5'd1 : offered_age;
 
   // fate of an offered profile
-  assign newer = held ? following_newer : latest_newer;
-  assign young = held ? following_young : latest_age <= MAX_AGE;
-  assign offer_keep = newer && young;
-  assign same_block = newer && tail_open && used != 3'd0 && below_16 && age_low[3:0] <= OPEN_AGE && skipped <= 4'd2 && offer_period[1:0] > tail_decided;
+  assign age = current_now - offer_period;
+  assign age_gap = offered_now - {1'b0, age};
+  assign newer = {1'b0, age} < offered_now;
+  assign offer_keep = newer && age <= MAX_AGE;
+  assign same_block = newer && tail_open && used != 3'd0 && offered_now <= OPEN_AGE && age_gap <= 5'd3 &&
+                      offer_period[1:0] > tail_decided;
   assign create = offer && offer_keep && !same_block;
   assign merge = offer && offer_keep && same_block;
   assign offer_entry = same_block ? tail : tail + 2'd1;
@@ -157,40 +114,15 @@
   assign offer_erase_valid = lookup_valid || incoming;
   assign offer_erase_bit = incoming ? erase_bit : lookup_bit;
 
-  // Period count and the previous newer profile. The next profile's period follows its period when the
-  // input was held at four period starts since its first bin, or when it was dropped as too old.
+  // period count and age of the previous newer profile
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       current <= 4'd0;
-      previous <= 1'b0;
-      previous_number <= 4'd0;
-      previous_age <= 16'd0;
-      high_up <= 1'b0;
-      high_down <= 1'b0;
-      age_full <= 1'b0;
-      late <= 1'b0;
-      held_starts <= 3'd0;
+      offered_age <= 5'd0;
       drop <= 1'b0;
     end else begin
       current <= current_now;
-      if (offer && newer) begin
-        previous <= 1'b1;
-        previous_number <= offer_period;
-        previous_age <= held ? {age_high, following_age} : {12'd0, latest_age};
-        high_up <= held && age_carry;
-        high_down <= held && following_borrow;
-        age_full <= 1'b0;
-        late <= !young;
-        held_starts <= {2'd0, held_now};
-      end else begin
-        previous_age <= {age_high, age_low};
-        high_up <= age_carry;
-        high_down <= 1'b0;
-        age_full <= age_full || (step && previous_age == LAST_STEP && !high_up && !high_down);
-        if (held_now && previous && held_starts != HELD_STARTS) begin
-          held_starts <= held_starts + 3'd1;
-        end
-      end
+      offered_age <= (offer && newer) ? {1'b0, age} : offered_now;
       drop <= offer && !offer_keep;
     end
   end
diff -ruN a/rtl/idm_rp_skid.sv b/rtl/idm_rp_skid.sv
--- a/rtl/idm_rp_skid.sv
+++ b/rtl/idm_rp_skid.sv
@@ -3,6 +3,10 @@
 // Bins pass as through idm_skid, except a profile's first bin. That one is taken at the pins only when the
 // partition will take it in the next cycle, so the partition judges its age exactly two cycles after its
 // transfer here. This costs a cycle between profiles only for a source that sends every cycle.
+//
+// The partition takes a profile's age from its 4-bit number, which is exact only up to 15. The compressor
+// raises a first bin at an age of 15 at most, so we count the strobes while it waits here, and when its age
+// is past 15 at the transfer we pass it on with the number of the period 15 before the current one.
 module idm_rp_skid (
   input  logic        clk,
   input  logic        rst_n,
@@ -13,6 +17,9 @@
   input  logic [3:0]  in_period,
   input  logic        in_last,
 
+  input  logic        strobe_seen,
+  input  logic [3:0]  number_seen,
+
   output logic        out_valid,
   input  logic        out_ready,
   output logic [31:0] out_data,
@@ -30,6 +37,15 @@
   logic        first_next;
   logic        first_clear;
   logic        started;
+  logic [3:0]  current;
+  logic [3:0]  current_now;
+  logic        waiting;
+  logic [3:0]  waiting_period;
+  logic [4:0]  waited;
+  logic [4:0]  waited_now;
+  logic [3:0]  age_low;
+  logic        past_15;
+  logic [3:0]  first_period;
 
   assign in_fire = in_valid & in_ready;
   assign out_free = ~out_valid | out_ready;
@@ -42,6 +58,28 @@
   assign first_clear = ~spare_valid & (out_ready | ~started) &
                        (in_fire ? ~out_valid & ~expect_first : ~(out_valid & out_first));
 
+  // Age of a first bin at the pins. A strobe seen here was at the pins a cycle ago, as was the wait it meets.
+  // A bin that met a strobe was waiting a cycle ago, so its number comes from a register, off the pin's path.
+  assign current_now = strobe_seen ? number_seen : current;
+  assign waited_now = (strobe_seen && waiting && waited != 5'd16) ? waited + 5'd1 : waited;
+  assign age_low = current_now - waiting_period;
+  assign past_15 = waited_now[4] || age_low < waited_now[3:0];
+  assign first_period = past_15 ? current_now + 4'd1 : in_period;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      current <= 4'd0;
+      waiting <= 1'b0;
+      waiting_period <= 4'd0;
+      waited <= 5'd0;
+    end else begin
+      current <= current_now;
+      waiting <= in_valid & ~in_ready & expect_first;
+      waiting_period <= in_period;
+      waited <= (in_fire & expect_first) ? 5'd0 : waited_now;
+    end
+  end
+
   // control
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -67,7 +105,8 @@
       spare_data <= {in_data, in_period, in_last};
     end
     if (out_free) begin
-      {out_data, out_period, out_last} <= spare_valid ? spare_data : {in_data, in_period, in_last};
+      {out_data, out_period, out_last} <= spare_valid ? spare_data :
+                                          {in_data, expect_first ? first_period : in_period, in_last};
       out_first <= ~spare_valid & expect_first;
     end
   end
diff -ruN a/rtl/markhor_idm.sv b/rtl/markhor_idm.sv
--- a/rtl/markhor_idm.sv
+++ b/rtl/markhor_idm.sv
@@ -93,6 +93,8 @@
   // period control
   logic period_start;
   logic [3:0] chan_period_number;
+  logic strobe_seen;
+  logic [3:0] number_seen;
   logic sweep_start;
   logic period_end;
   logic [WINDOW_BITS-1:0] end_window;
@@ -228,6 +230,8 @@
     .in_data(rp0_data),
     .in_period(rp0_period),
     .in_last(rp0_last),
+    .strobe_seen(strobe_seen),
+    .number_seen(number_seen),
     .out_valid(chan_rp_valid[0]),
     .out_ready(chan_rp_ready[0]),
     .out_data(chan_rp_data[0]),
@@ -243,6 +247,8 @@
     .in_data(rp1_data),
     .in_period(rp1_period),
     .in_last(rp1_last),
+    .strobe_seen(strobe_seen),
+    .number_seen(number_seen),
     .out_valid(chan_rp_valid[1]),
     .out_ready(chan_rp_ready[1]),
     .out_data(chan_rp_data[1]),
@@ -258,6 +264,8 @@
     .in_data(rp2_data),
     .in_period(rp2_period),
     .in_last(rp2_last),
+    .strobe_seen(strobe_seen),
+    .number_seen(number_seen),
     .out_valid(chan_rp_valid[2]),
     .out_ready(chan_rp_ready[2]),
     .out_data(chan_rp_data[2]),
@@ -273,6 +281,8 @@
     .in_data(rp3_data),
     .in_period(rp3_period),
     .in_last(rp3_last),
+    .strobe_seen(strobe_seen),
+    .number_seen(number_seen),
     .out_valid(chan_rp_valid[3]),
     .out_ready(chan_rp_ready[3]),
     .out_data(chan_rp_data[3]),
@@ -485,6 +495,8 @@
     .period_number(period_number),
     .period_start(period_start),
     .period_number_out(chan_period_number),
+    .strobe_seen(strobe_seen),
+    .number_seen(number_seen),
     .sweep_start(sweep_start),
     .period_end(period_end),
     .end_window(end_window),
