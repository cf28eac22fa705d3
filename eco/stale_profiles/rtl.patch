diff -ruN a/rtl/idm_profile_store.sv b/rtl/idm_profile_store.sv
--- a/rtl/idm_profile_store.sv
+++ b/rtl/idm_profile_store.sv
@@ -37,6 +37,7 @@
   logic [3:0]       erase_period_q;
 
   logic [2:0]       blocks_used;
+  logic             rp_waiting;
   logic             offer;
   logic [3:0]       offer_period;
   logic             offer_keep;
@@ -129,6 +130,9 @@
     .pop(pop)
   );
 
+  // a bin held back at the pins, which the table notes at a period start
+  assign rp_waiting = rp_valid && !rp_ready;
+
   idm_profile_table u_table (
     .clk(clk),
     .rst_n(rst_n),
@@ -137,6 +141,7 @@
     .erase_valid(erase_valid_q),
     .erase_bit(erase_bit_q),
     .erase_period(erase_period_q),
+    .input_waiting(rp_waiting),
     .offer(offer),
     .offer_period(offer_period),
     .offer_keep(offer_keep),
diff -ruN a/rtl/idm_profile_table.sv b/rtl/idm_profile_table.sv
--- a/rtl/idm_profile_table.sv
+++ b/rtl/idm_profile_table.sv
@@ -1,10 +1,11 @@
 // Profile fate, block queue and row state of the range-profile store
 //
-// A profile is judged at its first bin: it is kept when its period was seen since reset, is at most
-// eight periods old and is newer than every profile offered before it, and dropped otherwise. Kept
-// profiles are grouped by block in a four-entry queue whose head is the block being decoded. Each
-// entry holds, per row, the bins written, whether the profile has ended and its erasure bit, and the
-// age of the newest offered period tells which rows of the newest block can still get a profile.
+// A profile is judged at its first bin: it is kept when it is newer than the previous newer profile and
+// at most eight periods old, and dropped otherwise. Its period is the latest with its number after the
+// previous profile's, or the first one after it when the input was held at four period starts or the
+// previous profile was too old, and ages count whole periods up to 65,535. Kept profiles are grouped by
+// block in a four-entry queue whose head is the block being decoded, and each entry holds, per row, the
+// bins written, whether the profile has ended and its erasure bit.
 module idm_profile_table (
   input  logic            clk,
   input  logic            rst_n,
@@ -13,6 +14,7 @@
   input  logic            erase_valid,
   input  logic            erase_bit,
   input  logic [3:0]      erase_period,
+  input  logic            input_waiting,
   input  logic            offer,
   input  logic [3:0]      offer_period,
   output logic            offer_keep,
@@ -37,23 +39,44 @@
 );
 
   localparam int ENTRIES = 4;
+
+  // Ordinary flow control holds the input at a period start now and then. Only a hold across four of them
+  // can leave the compressor sixteen periods behind, so that the latest period with a number is not its own.
+  localparam logic [2:0] HELD_STARTS = 3'd4;
   localparam logic [3:0] MAX_AGE = 4'd8;
-  localparam logic [3:0] SATURATED = 4'd15;
+  localparam logic [15:0] LAST_STEP = 16'hFFFE;
 
   // An open newest block holds the newest offered period in row tail_decided, so a newer period up to
-  // three later with a higher row is in the same block. The ages are exact only up to 11, and past that
-  // every later row of the block is too old to be kept anyway, so the block is closed.
+  // three later with a higher row is in the same block. Past an age of 11 every later row of the block
+  // is too old to be kept, so the block is closed.
   localparam logic [3:0] OPEN_AGE = 4'd11;
 
   logic [3:0]      current;
-  logic [3:0]      seen;
-  logic [3:0]      offered_age;
   logic [3:0]      current_now;
-  logic [3:0]      seen_now;
-  logic [3:0]      offered_now;
-  logic [3:0]      age;
-  logic [3:0]      age_gap;
-  logic            was_seen;
+  logic            previous;
+  logic [3:0]      previous_number;
+  logic [15:0]     previous_age;
+  logic            high_up;
+  logic            high_down;
+  logic            age_full;
+  logic            held;
+  logic            held_now;
+  logic            late;
+  logic [2:0]      held_starts;
+  logic            step;
+  logic [4:0]      age_low;
+  logic            age_carry;
+  logic [10:0]     age_high;
+  logic            below_16;
+  logic            below_32;
+  logic [3:0]      latest_age;
+  logic            latest_newer;
+  logic [3:0]      skipped;
+  logic [4:0]      following_age;
+  logic            following_borrow;
+  logic            following_newer;
+  logic            following_young;
+  logic            young;
   logic            newer;
   logic            same_block;
   logic            create;
@@ -93,18 +116,39 @@
     .lookup_bit(lookup_bit)
   );
 
-  // ages count a period start that comes in the cycle of the first bin's transfer
+  // A first bin is judged two cycles after its transfer at the top's pins. A period start seen in that
+  // cycle comes from a strobe one cycle before the transfer, so it counts.
   assign current_now = period_start ? period_number : current;
-  assign seen_now = (period_start && seen != SATURATED) ? seen + 4'd1 : seen;
-  assign offered_now = (period_start && offered_age != SATURATED) ? offered_age + 4'd1 : offered_age;
+  assign held_now = period_start && input_waiting;
+  assign held = late || held_starts == HELD_STARTS;
+
+  // Age of the previous newer profile in this cycle, which stops at 65,535. Until the first one it counts
+  // the period starts since reset, so a profile whose period began before the reset is not newer. A carry
+  // or borrow out of the low five bits reaches the upper ones a cycle late, through high_up and high_down,
+  // which keeps every path through the age five bits long.
+  assign step = period_start && !age_full;
+  assign {age_carry, age_low} = {1'b0, previous_age[4:0]} + {5'd0, step};
+  assign age_high = previous_age[15:5] + {10'd0, high_up} - {10'd0, high_down};
+  assign below_32 = !age_carry && (high_up ? high_down && previous_age[15:5] == 11'd0 :
+                                             previous_age[15:5] == {10'd0, high_down});
+  assign below_16 = below_32 && !age_low[4];
+
+  // latest period with the offered number
+  assign latest_age = current_now - offer_period;
+  assign latest_newer = !below_16 || latest_age < age_low[3:0];
+
+  // first period with the offered number after the previous profile's, skipped + 1 periods later
+  assign skipped = offer_period + ~previous_number;
+  assign following_newer = !below_16 || skipped < age_low[3:0];
+  assign following_age = age_low + ~{1'b0, skipped};
+  assign following_borrow = age_low <= {1'b0, skipped};
+  assign following_young = below_32 && following_age <= 5'(MAX_AGE);
 
   // fate of an offered profile
-  assign age = current_now - offer_period;
-  assign age_gap = offered_now - age;
-  assign was_seen = seen_now > age;
-  assign newer = age < offered_now;
-  assign offer_keep = was_seen && age <= MAX_AGE && newer;
-  assign same_block = newer && tail_open && used != 3'd0 && offered_now <= OPEN_AGE && age_gap <= 4'd3 && offer_period[1:0] > tail_decided;
+  assign newer = held ? following_newer : latest_newer;
+  assign young = held ? following_young : latest_age <= MAX_AGE;
+  assign offer_keep = newer && young;
+  assign same_block = newer && tail_open && used != 3'd0 && below_16 && age_low[3:0] <= OPEN_AGE && skipped <= 4'd2 && offer_period[1:0] > tail_decided;
   assign create = offer && offer_keep && !same_block;
   assign merge = offer && offer_keep && same_block;
   assign offer_entry = same_block ? tail : tail + 2'd1;
@@ -113,17 +157,40 @@
   assign offer_erase_valid = lookup_valid || incoming;
   assign offer_erase_bit = incoming ? erase_bit : lookup_bit;
 
-  // period count and age of the newest offered period
+  // Period count and the previous newer profile. The next profile's period follows its period when the
+  // input was held at four period starts since its first bin, or when it was dropped as too old.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       current <= 4'd0;
-      seen <= 4'd0;
-      offered_age <= 4'd0;
+      previous <= 1'b0;
+      previous_number <= 4'd0;
+      previous_age <= 16'd0;
+      high_up <= 1'b0;
+      high_down <= 1'b0;
+      age_full <= 1'b0;
+      late <= 1'b0;
+      held_starts <= 3'd0;
       drop <= 1'b0;
     end else begin
       current <= current_now;
-      seen <= seen_now;
-      offered_age <= (offer && newer) ? age : offered_now;
+      if (offer && newer) begin
+        previous <= 1'b1;
+        previous_number <= offer_period;
+        previous_age <= held ? {age_high, following_age} : {12'd0, latest_age};
+        high_up <= held && age_carry;
+        high_down <= held && following_borrow;
+        age_full <= 1'b0;
+        late <= !young;
+        held_starts <= {2'd0, held_now};
+      end else begin
+        previous_age <= {age_high, age_low};
+        high_up <= age_carry;
+        high_down <= 1'b0;
+        age_full <= age_full || (step && previous_age == LAST_STEP && !high_up && !high_down);
+        if (held_now && previous && held_starts != HELD_STARTS) begin
+          held_starts <= held_starts + 3'd1;
+        end
+      end
       drop <= offer && !offer_keep;
     end
   end
diff -ruN a/rtl/idm_rp_skid.sv b/rtl/idm_rp_skid.sv
--- a/rtl/idm_rp_skid.sv
+++ b/rtl/idm_rp_skid.sv
@@ -0,0 +1,75 @@
+// Range-profile register slice at the west edge, in_ready and out_valid from flops
+//
+// Bins pass as through idm_skid, except a profile's first bin. That one is taken at the pins only when the
+// partition will take it in the next cycle, so the partition judges its age exactly two cycles after its
+// transfer here. This costs a cycle between profiles only for a source that sends every cycle.
+module idm_rp_skid (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        in_valid,
+  output logic        in_ready,
+  input  logic [31:0] in_data,
+  input  logic [3:0]  in_period,
+  input  logic        in_last,
+
+  output logic        out_valid,
+  input  logic        out_ready,
+  output logic [31:0] out_data,
+  output logic [3:0]  out_period,
+  output logic        out_last
+);
+
+  logic        spare_valid;
+  logic [36:0] spare_data;
+  logic        out_first;
+  logic        in_fire;
+  logic        out_free;
+  logic        spare_next;
+  logic        expect_first;
+  logic        first_next;
+  logic        first_clear;
+  logic        started;
+
+  assign in_fire = in_valid & in_ready;
+  assign out_free = ~out_valid | out_ready;
+  assign spare_next = (spare_valid | in_fire) & ~out_free;
+  assign first_next = in_fire ? in_last : expect_first;
+
+  // A first bin waits until the partition is ready (or has just left the reset that this slice shares) and
+  // the slice is empty but for a last bin, which must go on in the next cycle at the latest. The partition
+  // then keeps room for the first bin right behind it.
+  assign first_clear = ~spare_valid & (out_ready | ~started) &
+                       (in_fire ? ~out_valid & ~expect_first : ~(out_valid & out_first));
+
+  // control
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_valid <= 1'b0;
+      spare_valid <= 1'b0;
+      in_ready <= 1'b0;
+      expect_first <= 1'b1;
+      started <= 1'b0;
+    end else begin
+      if (out_free) begin
+        out_valid <= spare_valid | in_fire;
+      end
+      spare_valid <= spare_next;
+      in_ready <= first_next ? first_clear : ~spare_next;
+      expect_first <= first_next;
+      started <= 1'b1;
+    end
+  end
+
+  // data, loaded as in idm_skid; a first bin never waits in the spare
+  always_ff @(posedge clk) begin
+    if (in_ready) begin
+      spare_data <= {in_data, in_period, in_last};
+    end
+    if (out_free) begin
+      {out_data, out_period, out_last} <= spare_valid ? spare_data : {in_data, in_period, in_last};
+      out_first <= ~spare_valid & expect_first;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/idm_rp_slice.sv b/rtl/idm_rp_slice.sv
--- a/rtl/idm_rp_slice.sv
+++ b/rtl/idm_rp_slice.sv
@@ -1,4 +1,4 @@
-// Two-entry register slice at the range-profile pins, holding the fate of each profile's first bin
+// Three-entry register slice at the range-profile pins, holding the fate of each profile's first bin
 module idm_rp_slice (
   input  logic        clk,
   input  logic        rst_n,
@@ -23,30 +23,36 @@
   input  logic        pop
 );
 
+  localparam int SLOTS = 3;
+
   logic        push;
-  logic        write_slot;
-  logic        read_slot;
+  logic [1:0]  write_slot;
+  logic [1:0]  read_slot;
   logic [1:0]  fill;
   logic [1:0]  fill_next;
   logic        expect_first;
+  logic        first_next;
   logic        fresh;
-  logic        fresh_slot;
+  logic [1:0]  fresh_slot;
+  logic        fresh_first;
+  logic [3:0]  fresh_period;
   logic        head_fresh;
   logic        room;
+  logic        space;
   logic [2:0]  reserved;
-  logic [37:0] slot_bits [2];
-  logic [1:0]  slot_keep;
-  logic [1:0]  slot_entry [2];
+  logic [37:0] slot_bits [SLOTS];
+  logic [2:0]  slot_keep;
+  logic [1:0]  slot_entry [SLOTS];
 
   assign push = rp_valid && rp_ready;
 
   // slot banks, loaded from the pins
-  for (genvar i = 0; i < 2; i++) begin : g_slot
+  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
     logic        load;
     logic        slot_clk;
     logic [37:0] bits;
 
-    assign load = push && write_slot == 1'(i);
+    assign load = push && write_slot == 2'(i);
 
     idm_clock_gate u_gate (
       .clk(clk),
@@ -64,44 +70,51 @@
 
   // pointers and fill
   assign fill_next = fill + {1'b0, push} - {1'b0, pop};
+  assign first_next = push ? rp_last : expect_first;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      write_slot <= 1'b0;
-      read_slot <= 1'b0;
+      write_slot <= 2'd0;
+      read_slot <= 2'd0;
       fill <= 2'd0;
       expect_first <= 1'b1;
     end else begin
       if (push) begin
-        write_slot <= !write_slot;
-        expect_first <= rp_last;
+        write_slot <= (write_slot == 2'(SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
       end
       if (pop) begin
-        read_slot <= !read_slot;
+        read_slot <= (read_slot == 2'(SLOTS - 1)) ? 2'd0 : read_slot + 2'd1;
       end
+      expect_first <= first_next;
       fill <= fill_next;
     end
   end
 
-  // bin transferred last cycle, judged in this one
+  // Bin transferred last cycle, judged in this one. Its first flag and period are also kept outside the
+  // slots, so that the fate does not wait for a slot select.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fresh <= 1'b0;
-      fresh_slot <= 1'b0;
+      fresh_slot <= 2'd0;
+      fresh_first <= 1'b0;
+      fresh_period <= 4'd0;
     end else begin
       fresh <= push;
       fresh_slot <= write_slot;
+      fresh_first <= expect_first;
+      fresh_period <= rp_period;
     end
   end
 
-  assign offer = fresh && slot_bits[fresh_slot][0];
-  assign offer_period = slot_bits[fresh_slot][5:2];
+  assign offer = fresh && fresh_first;
+  assign offer_period = fresh_period;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot_keep <= 2'b00;
-      slot_entry[0] <= 2'd0;
-      slot_entry[1] <= 2'd0;
+      slot_keep <= '0;
+      for (int i = 0; i < SLOTS; i++) begin
+        slot_entry[i] <= 2'd0;
+      end
     end else if (offer) begin
       slot_keep[fresh_slot] <= offer_keep;
       slot_entry[fresh_slot] <= offer_entry;
@@ -123,11 +136,15 @@
   assign reserved = blocks_used + {2'd0, offer} + {2'd0, push && expect_first};
   assign room = reserved <= 3'd3;
 
+  // A third bin is taken only when it is a first bin. The top sends a first bin right behind a last bin
+  // before it can see rp_ready after that last bin, so this room must stay free for it.
+  assign space = fill_next <= 2'd1 || (fill_next == 2'd2 && first_next);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rp_ready <= 1'b0;
     end else begin
-      rp_ready <= fill_next != 2'd2 && room;
+      rp_ready <= space && room;
     end
   end
 
diff -ruN a/rtl/markhor_idm.sv b/rtl/markhor_idm.sv
--- a/rtl/markhor_idm.sv
+++ b/rtl/markhor_idm.sv
@@ -220,56 +220,64 @@
     .out_q(chan_smp_q[3])
   );
 
-  idm_skid #(
-    .WIDTH(37)
-  ) u_rp_slice0 (
+  idm_rp_skid u_rp_slice0 (
     .clk(clk),
     .rst_n(core_reset_n),
     .in_valid(rp0_valid),
     .in_ready(rp0_ready),
-    .in_data({rp0_data, rp0_period, rp0_last}),
+    .in_data(rp0_data),
+    .in_period(rp0_period),
+    .in_last(rp0_last),
     .out_valid(chan_rp_valid[0]),
     .out_ready(chan_rp_ready[0]),
-    .out_data({chan_rp_data[0], chan_rp_period[0], chan_rp_last[0]})
+    .out_data(chan_rp_data[0]),
+    .out_period(chan_rp_period[0]),
+    .out_last(chan_rp_last[0])
   );
 
-  idm_skid #(
-    .WIDTH(37)
-  ) u_rp_slice1 (
+  idm_rp_skid u_rp_slice1 (
     .clk(clk),
     .rst_n(core_reset_n),
     .in_valid(rp1_valid),
     .in_ready(rp1_ready),
-    .in_data({rp1_data, rp1_period, rp1_last}),
+    .in_data(rp1_data),
+    .in_period(rp1_period),
+    .in_last(rp1_last),
     .out_valid(chan_rp_valid[1]),
     .out_ready(chan_rp_ready[1]),
-    .out_data({chan_rp_data[1], chan_rp_period[1], chan_rp_last[1]})
+    .out_data(chan_rp_data[1]),
+    .out_period(chan_rp_period[1]),
+    .out_last(chan_rp_last[1])
   );
 
-  idm_skid #(
-    .WIDTH(37)
-  ) u_rp_slice2 (
+  idm_rp_skid u_rp_slice2 (
     .clk(clk),
     .rst_n(core_reset_n),
     .in_valid(rp2_valid),
     .in_ready(rp2_ready),
-    .in_data({rp2_data, rp2_period, rp2_last}),
+    .in_data(rp2_data),
+    .in_period(rp2_period),
+    .in_last(rp2_last),
     .out_valid(chan_rp_valid[2]),
     .out_ready(chan_rp_ready[2]),
-    .out_data({chan_rp_data[2], chan_rp_period[2], chan_rp_last[2]})
+    .out_data(chan_rp_data[2]),
+    .out_period(chan_rp_period[2]),
+    .out_last(chan_rp_last[2])
   );
 
-  idm_skid #(
-    .WIDTH(37)
-  ) u_rp_slice3 (
+  idm_rp_skid u_rp_slice3 (
     .clk(clk),
     .rst_n(core_reset_n),
     .in_valid(rp3_valid),
     .in_ready(rp3_ready),
-    .in_data({rp3_data, rp3_period, rp3_last}),
+    .in_data(rp3_data),
+    .in_period(rp3_period),
+    .in_last(rp3_last),
     .out_valid(chan_rp_valid[3]),
     .out_ready(chan_rp_ready[3]),
-    .out_data({chan_rp_data[3], chan_rp_period[3], chan_rp_last[3]})
+    .out_data(chan_rp_data[3]),
+    .out_period(chan_rp_period[3]),
+    .out_last(chan_rp_last[3])
   );
 
   // partitions
