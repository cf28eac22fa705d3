diff -ruN a/tb/idm_rp_source.sv b/tb/idm_rp_source.sv
--- a/tb/idm_rp_source.sv
+++ b/tb/idm_rp_source.sv
@@ -11,15 +11,19 @@
 );
 
   // Queued bins. A bin goes out in cycle "earliest" at the soonest, and "spacing" cycles after the last transfer.
+  // A first bin with a deadline that it would be raised after is skipped with the rest of its profile.
   logic [31:0] bin_data [$];
   logic [3:0]  bin_period [$];
   bit          bin_last [$];
   longint      bin_earliest [$];
   int          bin_spacing [$];
+  bit          bin_first [$];
+  longint      bin_deadline [$];
 
   longint      cycle = -1;
   longint      last_transfer = -1000;
   int unsigned transfers = 0;
+  int unsigned skipped = 0;
 
   initial begin
     rp_valid = 1'b0;
@@ -29,14 +33,30 @@
   end
 
   task automatic push(input logic [31:0] data, input logic [3:0] period, input bit last,
-                      input longint earliest, input int spacing);
+                      input longint earliest, input int spacing, input bit first = 0, input longint deadline = -1);
     bin_data.push_back(data);
     bin_period.push_back(period);
     bin_last.push_back(last);
     bin_earliest.push_back(earliest);
     bin_spacing.push_back(spacing);
+    bin_first.push_back(first);
+    bin_deadline.push_back(deadline);
   endtask
 
+  task automatic pop_bin();
+    void'(bin_data.pop_front());
+    void'(bin_period.pop_front());
+    void'(bin_last.pop_front());
+    void'(bin_earliest.pop_front());
+    void'(bin_spacing.pop_front());
+    void'(bin_first.pop_front());
+    void'(bin_deadline.pop_front());
+  endtask
+
+  function automatic bit ready_to_raise();
+    return bin_data.size() > 0 && cycle >= bin_earliest[0] && cycle >= last_transfer - 1 + bin_spacing[0];
+  endfunction
+
   function automatic int unsigned pending();
     return bin_data.size();
   endfunction
@@ -48,17 +68,20 @@
     if (rp_valid === 1'b1 && rp_ready === 1'b1) begin
       transfers++;
       last_transfer = cycle;
-      void'(bin_data.pop_front());
-      void'(bin_period.pop_front());
-      void'(bin_last.pop_front());
-      void'(bin_earliest.pop_front());
-      void'(bin_spacing.pop_front());
+      pop_bin();
     end
 
     // valid and data hold while a bin waits to be taken
     if (!(rp_valid === 1'b1 && rp_ready !== 1'b1)) begin
-      if (bin_data.size() > 0 && cycle >= bin_earliest[0] &&
-          cycle >= last_transfer - 1 + bin_spacing[0]) begin
+      while (ready_to_raise() && bin_first[0] && bin_deadline[0] >= 0 && cycle > bin_deadline[0]) begin
+        bit last;
+        skipped++;
+        do begin
+          last = bin_last[0];
+          pop_bin();
+        end while (!last && bin_data.size() > 0);
+      end
+      if (ready_to_raise()) begin
         rp_valid <= 1'b1;
         rp_data <= bin_data[0];
         rp_period <= bin_period[0];
diff -ruN a/tb/markhor_idm_tb.sv b/tb/markhor_idm_tb.sv
--- a/tb/markhor_idm_tb.sv
+++ b/tb/markhor_idm_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [7:0] EV_TEST_MODE = 8'h0B;
   localparam logic [7:0] EV_RP_DRAINED = 8'h0C;
   localparam logic [7:0] EV_EDGE = 8'h0D;
+  localparam logic [7:0] EV_WAIT = 8'h0E;
   localparam logic [7:0] EV_END = 8'h0F;
 
   localparam int ERROR_LIMIT = 20;
@@ -322,7 +323,7 @@
       finish_run("no case");
     end
     // the vectors that the patched model wrote into the release's copy of the tree
-    case_dir = {"build/release-2.1/src/tests/cases/", test_name, "/"};
+    case_dir = {"build/release-2.2/src/tests/cases/", test_name, "/"};
     for (int i = 0; i < 16; i++) begin
       header[i] = 'x;
     end
@@ -439,24 +440,31 @@
     end
   endtask
 
-  // queue one profile on its channel
+  // Queue one profile on its channel. The upper bits of the length word give the deadline of its first bin as
+  // cycles after the event plus one, or zero for none.
   task automatic queue_profile(input int channel, input logic [15:0] argument, input logic [31:0] block,
-                               input logic [31:0] length, input longint start);
+                               input logic [31:0] word, input longint start);
     logic [31:0] data;
     int          spacing;
+    int          length;
+    longint      deadline;
+    bit          first;
     spacing = int'(argument[11:8]);
+    length = int'(word[11:0]);
+    deadline = (word[31:12] == 0) ? -1 : start + longint'(word[31:12]) - 1;
     if (block >= header[6] || length == 0) begin
       fail($sformatf("profile event names block %0d of %0d, %0d bins", block, header[6], length));
       return;
     end
-    for (int i = 0; i < int'(length); i++) begin
+    for (int i = 0; i < length; i++) begin
       // The vector files repeat a block past bin 255, while a made case gives every bin its own word.
       data = profiles[256 * block + (made ? i : i % 256)];
+      first = i == 0;
       case (channel)
-        0: u_rp0.push(data, argument[3:0], i == int'(length) - 1, start, (i == 0) ? 1 : spacing);
-        1: u_rp1.push(data, argument[3:0], i == int'(length) - 1, start, (i == 0) ? 1 : spacing);
-        2: u_rp2.push(data, argument[3:0], i == int'(length) - 1, start, (i == 0) ? 1 : spacing);
-        default: u_rp3.push(data, argument[3:0], i == int'(length) - 1, start, (i == 0) ? 1 : spacing);
+        0: u_rp0.push(data, argument[3:0], i == length - 1, start, first ? 1 : spacing, first, deadline);
+        1: u_rp1.push(data, argument[3:0], i == length - 1, start, first ? 1 : spacing, first, deadline);
+        2: u_rp2.push(data, argument[3:0], i == length - 1, start, first ? 1 : spacing, first, deadline);
+        default: u_rp3.push(data, argument[3:0], i == length - 1, start, first ? 1 : spacing, first, deadline);
       endcase
     end
   endtask
@@ -485,6 +493,13 @@
   int     edge_profile [$];
   longint edge_strobe [$];
   int     edge_window [$];
+  longint first_raise [4][$];
+  longint raise_cycle [4] = '{-1, -1, -1, -1};
+  int     wait_channel [$];
+  int     wait_profile [$];
+  longint wait_strobe [$];
+  int     wait_window [$];
+  longint wait_raised [$];
 
   function automatic int unsigned blocks_ended(input int channel);
     case (channel)
@@ -624,6 +639,13 @@
             edge_profile.push_back(int'(a));
             edge_strobe.push_back(cycle);
           end
+          EV_WAIT: begin
+            wait_channel.push_back(int'(control[17:16]));
+            wait_window.push_back(int'(control[15:0]));
+            wait_profile.push_back(int'(a));
+            wait_strobe.push_back(cycle);
+            wait_raised.push_back(longint'(events[4 * next_event + 3]));
+          end
           EV_END: begin
           end
           default: fail($sformatf("event %0d of unknown type %h", next_event, control[31:24]));
@@ -667,13 +689,18 @@
         strobe_cycles.push_back(longint'(core_cycle));
       end
       for (int n = 0; n < 4; n++) begin
+        if (first_next[n] && rp_valid[n] === 1'b1 && raise_cycle[n] < 0) begin
+          raise_cycle[n] = longint'(core_cycle);
+        end
         if (rst_n !== 1'b1) begin
           first_next[n] = 1;
         end else if (rp_valid[n] === 1'b1 && rp_ready[n] === 1'b1) begin
           if (first_next[n]) begin
             first_transfer[n].push_back(longint'(core_cycle));
+            first_raise[n].push_back(raise_cycle[n]);
           end
           first_next[n] = rp_last[n] === 1'b1;
+          raise_cycle[n] = -1;
         end
       end
     end
@@ -703,8 +730,14 @@
         $display("edge: channel %0d profile %0d, first bin never transferred", n, edge_profile[i]);
       end else begin
         transfer = first_transfer[n][edge_profile[i]];
-        $display("edge: channel %0d profile %0d, first bin transferred in cycle %0d, strobe in cycle %0d (%0d)", n,
-                 edge_profile[i], transfer, edge_strobe[i], transfer - edge_strobe[i]);
+        $display("edge: channel %0d profile %0d, first bin raised in cycle %0d, transferred in cycle %0d, strobe in cycle %0d (%0d)",
+                 n, edge_profile[i], first_raise[n][edge_profile[i]], transfer, edge_strobe[i],
+                 transfer - edge_strobe[i]);
+        // the contract lets a first bin be raised at an age of 15 at the latest, in the strobe's own cycle
+        if (first_raise[n][edge_profile[i]] > edge_strobe[i]) begin
+          fail($sformatf("edge: channel %0d first bin %0d raised after the strobe in cycle %0d", n, edge_profile[i],
+                         edge_strobe[i]));
+        end
         if (transfer < edge_strobe[i] && transfer >= edge_strobe[i] - longint'(edge_window[i])) begin
           hit = 1;
         end
@@ -715,6 +748,43 @@
     end
   endtask
 
+  // Wait events name a first bin, by its place among the channel's first bins at the pins, and a strobe. The
+  // bin must have been raised before the cycle that the event gives, and be transferred in one of the window's
+  // cycles after the strobe, so that a run whose first bin did not wait where the case means it to fails.
+  task automatic check_waits();
+    foreach (wait_channel[i]) begin
+      int     n;
+      longint transfer;
+      longint raised;
+      bit     strobed;
+      n = wait_channel[i];
+      strobed = 0;
+      foreach (strobe_cycles[s]) begin
+        if (strobe_cycles[s] == wait_strobe[i]) begin
+          strobed = 1;
+        end
+      end
+      if (!strobed) begin
+        fail($sformatf("wait: no strobe at the pins in cycle %0d", wait_strobe[i]));
+      end else if (wait_profile[i] >= first_transfer[n].size()) begin
+        fail($sformatf("wait: channel %0d first bin %0d never transferred", n, wait_profile[i]));
+      end else begin
+        transfer = first_transfer[n][wait_profile[i]];
+        raised = first_raise[n][wait_profile[i]];
+        $display("wait: channel %0d first bin %0d raised in cycle %0d, transferred in cycle %0d, strobe in cycle %0d (%0d)",
+                 n, wait_profile[i], raised, transfer, wait_strobe[i], transfer - wait_strobe[i]);
+        if (raised < 0 || raised >= wait_raised[i]) begin
+          fail($sformatf("wait: channel %0d first bin %0d raised in cycle %0d, not before cycle %0d", n,
+                         wait_profile[i], raised, wait_raised[i]));
+        end
+        if (transfer <= wait_strobe[i] || transfer > wait_strobe[i] + longint'(wait_window[i])) begin
+          fail($sformatf("wait: channel %0d first bin %0d transferred in cycle %0d, outside %0d cycles from the strobe in cycle %0d",
+                         n, wait_profile[i], transfer, wait_window[i], wait_strobe[i]));
+        end
+      end
+    end
+  endtask
+
   // Clock stop: the resets fall while both clocks are stopped, so only their asynchronous assertion can act, and
   // the outputs that a reset clears must be low before the next edge.
   event     stop_request;
@@ -887,6 +957,7 @@
     if (edge_channel.size() > 0) begin
       check_edges();
     end
+    check_waits();
     if (u_rp0.pending() + u_rp1.pending() + u_rp2.pending() + u_rp3.pending() != 0) begin
       fail($sformatf("profile bins not taken: %0d %0d %0d %0d", u_rp0.pending(), u_rp1.pending(),
                      u_rp2.pending(), u_rp3.pending()));
