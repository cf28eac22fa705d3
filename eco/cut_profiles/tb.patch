diff -ruN a/tb/markhor_idm_tb.sv b/tb/markhor_idm_tb.sv
--- a/tb/markhor_idm_tb.sv
+++ b/tb/markhor_idm_tb.sv
@@ -31,6 +31,7 @@
   localparam logic [7:0] EV_EDGE = 8'h0D;
   localparam logic [7:0] EV_WAIT = 8'h0E;
   localparam logic [7:0] EV_END = 8'h0F;
+  localparam logic [7:0] EV_CUT = 8'h10;
 
   localparam int ERROR_LIMIT = 20;
   localparam int LATENCY_LIMIT = 48;
@@ -323,7 +324,7 @@
       finish_run("no case");
     end
     // the vectors that the patched model wrote into the release's copy of the tree
-    case_dir = {"build/release-2.2/src/tests/cases/", test_name, "/"};
+    case_dir = {"build/release-2.3/src/tests/cases/", test_name, "/"};
     for (int i = 0; i < 16; i++) begin
       header[i] = 'x;
     end
@@ -441,30 +442,38 @@
   endtask
 
   // Queue one profile on its channel. The upper bits of the length word give the deadline of its first bin as
-  // cycles after the event plus one, or zero for none.
-  task automatic queue_profile(input int channel, input logic [15:0] argument, input logic [31:0] block,
+  // cycles after the event plus one, or zero for none. A profile sent in two parts has an event for each: the
+  // first part's argument has bit 12 set and ends without rp_last, and the second gives the place of its first
+  // bin in the upper half of the block word.
+  task automatic queue_profile(input int channel, input logic [15:0] argument, input logic [31:0] word_a,
                                input logic [31:0] word, input longint start);
     logic [31:0] data;
     int          spacing;
     int          length;
+    int          block;
+    int          offset;
     longint      deadline;
     bit          first;
+    bit          last;
     spacing = int'(argument[11:8]);
     length = int'(word[11:0]);
+    block = int'(word_a[15:0]);
+    offset = int'(word_a[31:16]);
     deadline = (word[31:12] == 0) ? -1 : start + longint'(word[31:12]) - 1;
-    if (block >= header[6] || length == 0) begin
+    if (block >= int'(header[6]) || length == 0) begin
       fail($sformatf("profile event names block %0d of %0d, %0d bins", block, header[6], length));
       return;
     end
     for (int i = 0; i < length; i++) begin
       // The vector files repeat a block past bin 255, while a made case gives every bin its own word.
-      data = profiles[256 * block + (made ? i : i % 256)];
-      first = i == 0;
+      data = profiles[256 * block + (made ? offset + i : (offset + i) % 256)];
+      first = i == 0 && offset == 0;
+      last = i == length - 1 && !argument[12];
       case (channel)
-        0: u_rp0.push(data, argument[3:0], i == length - 1, start, first ? 1 : spacing, first, deadline);
-        1: u_rp1.push(data, argument[3:0], i == length - 1, start, first ? 1 : spacing, first, deadline);
-        2: u_rp2.push(data, argument[3:0], i == length - 1, start, first ? 1 : spacing, first, deadline);
-        default: u_rp3.push(data, argument[3:0], i == length - 1, start, first ? 1 : spacing, first, deadline);
+        0: u_rp0.push(data, argument[3:0], last, start, i == 0 ? 1 : spacing, first, first ? deadline : -1);
+        1: u_rp1.push(data, argument[3:0], last, start, i == 0 ? 1 : spacing, first, first ? deadline : -1);
+        2: u_rp2.push(data, argument[3:0], last, start, i == 0 ? 1 : spacing, first, first ? deadline : -1);
+        default: u_rp3.push(data, argument[3:0], last, start, i == 0 ? 1 : spacing, first, first ? deadline : -1);
       endcase
     end
   endtask
@@ -501,6 +510,31 @@
   int     wait_window [$];
   longint wait_raised [$];
 
+  // Profiles at the pins. A core reset alone leaves a profile in progress, and the bins after the release go on
+  // with it as its rest, while both resets at once make the next bin a first bin. The state of every channel is
+  // kept at each core reset, and the first bin of each rest with the strobes before its raise.
+  logic [3:0] strobe_numbers [$];
+  int         pins_bins [4] = '{0, 0, 0, 0};
+  logic [3:0] pins_period [4];
+  bit         rest_next [4] = '{0, 0, 0, 0};
+  bit         core_low = 0;
+  int         ring_edges = 3;
+  longint     release_cycle = -1;
+  longint     reset_cycles [$];
+  bit         reset_busy [4][$];
+  int         reset_bins [4][$];
+  logic [3:0] reset_period [4][$];
+  longint     rest_reset [4][$];
+  longint     rest_raise [4][$];
+  logic [3:0] rest_period [4][$];
+  int         rest_strobes [4][$];
+  logic [3:0] rest_number [4][$];
+  int         cut_channel [$];
+  longint     cut_reset [$];
+  int         cut_bins [$];
+  logic [3:0] cut_period [$];
+  longint     cut_strobe [$];
+
   function automatic int unsigned blocks_ended(input int channel);
     case (channel)
       0: return u_dec0.block_end.size();
@@ -646,6 +680,13 @@
             wait_strobe.push_back(cycle);
             wait_raised.push_back(longint'(events[4 * next_event + 3]));
           end
+          EV_CUT: begin
+            cut_channel.push_back(int'(control[17:16]));
+            cut_bins.push_back(int'(control[15:0]));
+            cut_period.push_back(a[3:0]);
+            cut_reset.push_back(cycle);
+            cut_strobe.push_back(longint'(events[4 * next_event + 3]));
+          end
           EV_END: begin
           end
           default: fail($sformatf("event %0d of unknown type %h", next_event, control[31:24]));
@@ -687,19 +728,64 @@
     if (loaded) begin
       if (period_strobe === 1'b1) begin
         strobe_cycles.push_back(longint'(core_cycle));
+        strobe_numbers.push_back(period_number);
+      end
+
+      // the ring reset counts until two edges after its release, as the core domain sees it
+      ring_edges = (ring_rst_n !== 1'b1) ? 0 : ring_edges + (ring_edges < 3);
+      if (rst_n !== 1'b1 && !core_low) begin
+        reset_cycles.push_back(longint'(core_cycle));
+        for (int n = 0; n < 4; n++) begin
+          reset_busy[n].push_back(!first_next[n]);
+          reset_bins[n].push_back(pins_bins[n]);
+          reset_period[n].push_back(pins_period[n]);
+          rest_next[n] = !first_next[n];
+          if (rest_next[n]) begin
+            raise_cycle[n] = -1;
+          end
+        end
+      end
+      if (rst_n === 1'b1 && core_low) begin
+        release_cycle = longint'(core_cycle);
       end
+      core_low = rst_n !== 1'b1;
+
       for (int n = 0; n < 4; n++) begin
-        if (first_next[n] && rp_valid[n] === 1'b1 && raise_cycle[n] < 0) begin
+        if ((first_next[n] || rest_next[n]) && rp_valid[n] === 1'b1 && raise_cycle[n] < 0) begin
           raise_cycle[n] = longint'(core_cycle);
         end
         if (rst_n !== 1'b1) begin
-          first_next[n] = 1;
+          if (ring_edges <= 2) begin
+            first_next[n] = 1;
+            rest_next[n] = 0;
+            pins_bins[n] = 0;
+          end
         end else if (rp_valid[n] === 1'b1 && rp_ready[n] === 1'b1) begin
           if (first_next[n]) begin
             first_transfer[n].push_back(longint'(core_cycle));
             first_raise[n].push_back(raise_cycle[n]);
+            pins_period[n] = rp_period[n];
+          end
+          if (rest_next[n]) begin
+            int         strobes;
+            logic [3:0] latest;
+            strobes = 0;
+            latest = 'x;
+            foreach (strobe_cycles[s]) begin
+              if (strobe_cycles[s] >= release_cycle && strobe_cycles[s] < raise_cycle[n]) begin
+                strobes++;
+                latest = strobe_numbers[s];
+              end
+            end
+            rest_number[n].push_back(latest);
+            rest_reset[n].push_back(reset_cycles[reset_cycles.size() - 1]);
+            rest_raise[n].push_back(raise_cycle[n]);
+            rest_period[n].push_back(rp_period[n]);
+            rest_strobes[n].push_back(strobes);
+            rest_next[n] = 0;
           end
           first_next[n] = rp_last[n] === 1'b1;
+          pins_bins[n] = (rp_last[n] === 1'b1) ? 0 : pins_bins[n] + 1;
           raise_cycle[n] = -1;
         end
       end
@@ -785,6 +871,58 @@
     end
   endtask
 
+  // Cut events name a core reset, a channel, the bins of its profile that the pins had taken before the reset,
+  // that profile's rp_period and a strobe. The profile must have been in progress with exactly those bins taken,
+  // and the first bin of its rest must be raised after the strobe, where its number is younger than the strobes
+  // since the release: release 2.2 took such a rest as a newer profile.
+  task automatic check_cuts();
+    foreach (cut_channel[i]) begin
+      int n;
+      int k;
+      int r;
+      n = cut_channel[i];
+      k = -1;
+      r = -1;
+      foreach (reset_cycles[j]) begin
+        if (reset_cycles[j] == cut_reset[i]) begin
+          k = j;
+        end
+      end
+      foreach (rest_reset[n][j]) begin
+        if (rest_reset[n][j] == cut_reset[i] && r < 0) begin
+          r = j;
+        end
+      end
+      if (k < 0) begin
+        fail($sformatf("cut: no core reset in cycle %0d", cut_reset[i]));
+        continue;
+      end
+      $display("cut: channel %0d at the reset in cycle %0d: %s, %0d bins taken, rp_period %0d", n, cut_reset[i],
+               reset_busy[n][k] ? "in a profile" : "between profiles", reset_bins[n][k], reset_period[n][k]);
+      if (!reset_busy[n][k] || reset_bins[n][k] != cut_bins[i] || reset_period[n][k] !== cut_period[i]) begin
+        fail($sformatf("cut: channel %0d had not taken bins 0 to %0d of a profile of rp_period %0d, without its last, at the reset in cycle %0d",
+                       n, cut_bins[i] - 1, cut_period[i], cut_reset[i]));
+      end
+      if (r < 0) begin
+        fail($sformatf("cut: channel %0d sent no rest after the reset in cycle %0d", n, cut_reset[i]));
+        continue;
+      end
+      $display("cut: channel %0d rest raised in cycle %0d with rp_period %0d, %0d strobes since the release, the last numbered %0d",
+               n, rest_raise[n][r], rest_period[n][r], rest_strobes[n][r], rest_number[n][r]);
+      if (rest_raise[n][r] <= cut_strobe[i]) begin
+        fail($sformatf("cut: channel %0d rest raised in cycle %0d, not after the strobe in cycle %0d", n,
+                       rest_raise[n][r], cut_strobe[i]));
+      end
+      if (rest_period[n][r] !== cut_period[i]) begin
+        fail($sformatf("cut: channel %0d rest sent with rp_period %0d, not the cut profile's %0d", n, rest_period[n][r],
+                       cut_period[i]));
+      end else if (rest_strobes[n][r] == 0 || int'(4'(rest_number[n][r] - rest_period[n][r])) >= rest_strobes[n][r]) begin
+        fail($sformatf("cut: channel %0d rest of rp_period %0d is not younger than the %0d strobes since the release",
+                       n, rest_period[n][r], rest_strobes[n][r]));
+      end
+    end
+  endtask
+
   // Clock stop: the resets fall while both clocks are stopped, so only their asynchronous assertion can act, and
   // the outputs that a reset clears must be low before the next edge.
   event     stop_request;
@@ -958,6 +1096,7 @@
       check_edges();
     end
     check_waits();
+    check_cuts();
     if (u_rp0.pending() + u_rp1.pending() + u_rp2.pending() + u_rp3.pending() != 0) begin
       fail($sformatf("profile bins not taken: %0d %0d %0d %0d", u_rp0.pending(), u_rp1.pending(),
                      u_rp2.pending(), u_rp3.pending()));
