diff -ruN a/tb/markhor_idm_tb.sv b/tb/markhor_idm_tb.sv
--- a/tb/markhor_idm_tb.sv
+++ b/tb/markhor_idm_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [7:0] EV_CLOCK_STOP = 8'h0A;
   localparam logic [7:0] EV_TEST_MODE = 8'h0B;
   localparam logic [7:0] EV_RP_DRAINED = 8'h0C;
+  localparam logic [7:0] EV_EDGE = 8'h0D;
   localparam logic [7:0] EV_END = 8'h0F;
 
   localparam int ERROR_LIMIT = 20;
@@ -320,8 +321,8 @@
       fail("no +test=<case> given");
       finish_run("no case");
     end
-    // the vectors that the patched model wrote into the ECO's copy of the tree
-    case_dir = {"build/release-1.3/markhor_idm/src/tests/cases/", test_name, "/"};
+    // the vectors that the patched model wrote into the release's copy of the tree
+    case_dir = {"build/release-2.1/src/tests/cases/", test_name, "/"};
     for (int i = 0; i < 16; i++) begin
       header[i] = 'x;
     end
@@ -476,6 +477,15 @@
   int drain_block [4] = '{-1, -1, -1, -1};
   int drain_margin [4];
 
+  // first bins and strobes seen at the pins, and the edges that the case names
+  longint first_transfer [4][$];
+  longint strobe_cycles [$];
+  bit     first_next [4] = '{1, 1, 1, 1};
+  int     edge_channel [$];
+  int     edge_profile [$];
+  longint edge_strobe [$];
+  int     edge_window [$];
+
   function automatic int unsigned blocks_ended(input int channel);
     case (channel)
       0: return u_dec0.block_end.size();
@@ -608,6 +618,12 @@
             irq_check_cycle = cycle;
             irq_expected = control[0];
           end
+          EV_EDGE: begin
+            edge_channel.push_back(int'(control[17:16]));
+            edge_window.push_back(int'(control[15:0]));
+            edge_profile.push_back(int'(a));
+            edge_strobe.push_back(cycle);
+          end
           EV_END: begin
           end
           default: fail($sformatf("event %0d of unknown type %h", next_event, control[31:24]));
@@ -644,6 +660,61 @@
     end
   end
 
+  // first bins and strobes at the pins, each in the cycle in which it is high there
+  always @(posedge clk) begin
+    if (loaded) begin
+      if (period_strobe === 1'b1) begin
+        strobe_cycles.push_back(longint'(core_cycle));
+      end
+      for (int n = 0; n < 4; n++) begin
+        if (rst_n !== 1'b1) begin
+          first_next[n] = 1;
+        end else if (rp_valid[n] === 1'b1 && rp_ready[n] === 1'b1) begin
+          if (first_next[n]) begin
+            first_transfer[n].push_back(longint'(core_cycle));
+          end
+          first_next[n] = rp_last[n] === 1'b1;
+        end
+      end
+    end
+  end
+
+  // Edge events name the first bin of a profile, by its place among the channel's profiles, and a strobe. At
+  // least one of the first bins named must be transferred within its window before its strobe. The channels end
+  // their holds a few cycles apart, so that one of them meets the strobe for any latency from the pins to the
+  // channel's judgement within a few cycles of the design's.
+  task automatic check_edges();
+    bit hit;
+    hit = 0;
+    foreach (edge_channel[i]) begin
+      int     n;
+      bit     strobed;
+      longint transfer;
+      n = edge_channel[i];
+      strobed = 0;
+      foreach (strobe_cycles[s]) begin
+        if (strobe_cycles[s] == edge_strobe[i]) begin
+          strobed = 1;
+        end
+      end
+      if (!strobed) begin
+        fail($sformatf("edge: no strobe at the pins in cycle %0d", edge_strobe[i]));
+      end else if (edge_profile[i] >= first_transfer[n].size()) begin
+        $display("edge: channel %0d profile %0d, first bin never transferred", n, edge_profile[i]);
+      end else begin
+        transfer = first_transfer[n][edge_profile[i]];
+        $display("edge: channel %0d profile %0d, first bin transferred in cycle %0d, strobe in cycle %0d (%0d)", n,
+                 edge_profile[i], transfer, edge_strobe[i], transfer - edge_strobe[i]);
+        if (transfer < edge_strobe[i] && transfer >= edge_strobe[i] - longint'(edge_window[i])) begin
+          hit = 1;
+        end
+      end
+    end
+    if (!hit) begin
+      fail("edge: no first bin that the edge events name came within its window before its strobe");
+    end
+  endtask
+
   // Clock stop: the resets fall while both clocks are stopped, so only their asynchronous assertion can act, and
   // the outputs that a reset clears must be low before the next edge.
   event     stop_request;
@@ -813,6 +884,9 @@
         fail(verdict);
       end
     end
+    if (edge_channel.size() > 0) begin
+      check_edges();
+    end
     if (u_rp0.pending() + u_rp1.pending() + u_rp2.pending() + u_rp3.pending() != 0) begin
       fail($sformatf("profile bins not taken: %0d %0d %0d %0d", u_rp0.pending(), u_rp1.pending(),
                      u_rp2.pending(), u_rp3.pending()));
