diff -ruN a/tb/idm_made_cases.sv b/tb/idm_made_cases.sv
--- a/tb/idm_made_cases.sv
+++ b/tb/idm_made_cases.sv
@@ -113,7 +113,7 @@
       'h05: expect_value[address] = data & 32'h0000_FFFF;
       'h06: expect_value[address] = data & 32'h000F_FFFF;
       'h07: expect_value[address] = data;
-      'h09: expect_value[address] = data & 32'h0000_0027;
+      'h09: expect_value[address] = data & 32'h0000_0067;
       'h20: expect_value[address] = data & 32'h0000_00FF;
       'h10, 'h11, 'h12, 'h13: expect_value[address] = '0;
       default: begin
@@ -138,7 +138,7 @@
       expect_value[address] = '0;
       expect_mask[address] = '1;
     end
-    expect_value['h00] = {16'h4D49, 8'h02, 8'(LAGS)};
+    expect_value['h00] = {16'h4D49, 8'h03, 8'(LAGS)};
     expect_value['h01] = 32'h0000_0005;
     expect_value['h02] = 32'h0100_0001;
     expect_value['h03] = 32'h013C_00B5;
@@ -667,9 +667,9 @@
     expected_slots.push_back(32'(strobe[HOP_PERIOD] + 2400));
     expected_slots.push_back(32'h0000_0001);
 
-    // last reads once every period has been decided, with block 4 lost
+    // last reads once every period has been decided, with block 4 lost and erased periods seen
     expect_value[CTRL] = 32'h0000_0005;
-    expect_value[STATUS] = 32'h0000_002C;
+    expect_value[STATUS] = 32'h0000_006C;
     expect_value[LOST_BLOCKS] = 32'h0000_0001;
     expect_value[IRQ_MASK] = 32'h0000_0000;
     expect_value[CUR_SLOT] = 32'h0000_0001;
@@ -914,8 +914,8 @@
     expect_value[ERASED_COUNT] = 32'(erased_count);
     expect_value[PERIOD_COUNT] = 32'(ROWS_LAST + 1);
 
-    // the profile of one bin is a length error on every channel
-    expect_value[STATUS] |= 32'h0000_0004;
+    // the profile of one bin is a length error on every channel, and the erased periods left bit 6
+    expect_value[STATUS] |= 32'h0000_0044;
     for (int n = 0; n < 4; n++) begin
       expect_value[RP_ERRORS0 + n] = 32'h0000_0100;
     end
diff -ruN a/tb/idm_ring_host.sv b/tb/idm_ring_host.sv
--- a/tb/idm_ring_host.sv
+++ b/tb/idm_ring_host.sv
@@ -44,8 +44,9 @@
   bit          latency_read = 0;
   logic [31:0] latency_data;
 
-  // STATUS read back after each write of a same-cycle sweep (tag 3)
+  // STATUS read back after each write of a same-cycle sweep, tag 3 for bit 5 and tag 4 for bit 6
   logic [31:0] sweep_data [$];
+  logic [31:0] erased_sweep_data [$];
 
   // ring_irq moved by the access in progress (word 7 bit 31, new level in bit 0)
   longint unsigned data_sent;
@@ -153,23 +154,27 @@
     if (record[8 * index + 1][7:0] == 8'd3 && outcome == DONE) begin
       sweep_data.push_back(data);
     end
+    if (record[8 * index + 1][7:0] == 8'd4 && outcome == DONE) begin
+      erased_sweep_data.push_back(data);
+    end
   endtask
 
-  // The sweep's writes meet the event at offsets from about a ring cycle before it to one after, so bit 5 must
-  // read set after some of them and clear after others. The expected values of each read tie bit 0 to bit 5.
-  function automatic string sweep_verdict();
+  // The sweep's writes meet the event at offsets from about a ring cycle before it to one after, so the swept
+  // bit must read set after some of them and clear after others. The expected values of each read tie bit 0 to
+  // the swept bit.
+  function automatic string sweep_verdict(input logic [31:0] reads [$], input int bit_index);
     int unsigned set_count;
     string       pattern;
     set_count = 0;
     pattern = "";
-    foreach (sweep_data[i]) begin
-      pattern = {pattern, sweep_data[i][5] ? "s" : "c"};
-      set_count += sweep_data[i][5];
-    end
-    $display("sweep: bit 5 after each write %s", pattern);
-    if (set_count == 0 || set_count == sweep_data.size()) begin
-      return $sformatf("sweep: bit 5 read set after %0d of %0d writes, so no write met the event", set_count,
-                       sweep_data.size());
+    foreach (reads[i]) begin
+      pattern = {pattern, reads[i][bit_index] ? "s" : "c"};
+      set_count += reads[i][bit_index];
+    end
+    $display("sweep: bit %0d after each write %s", bit_index, pattern);
+    if (set_count == 0 || set_count == reads.size()) begin
+      return $sformatf("sweep: bit %0d read set after %0d of %0d writes, so no write met the event", bit_index,
+                       set_count, reads.size());
     end
     return "";
   endfunction
diff -ruN a/tb/markhor_idm_tb.sv b/tb/markhor_idm_tb.sv
--- a/tb/markhor_idm_tb.sv
+++ b/tb/markhor_idm_tb.sv
@@ -321,7 +321,7 @@
       finish_run("no case");
     end
     // the vectors that the patched model wrote into the ECO's copy of the tree
-    case_dir = {"build/release-1.1/markhor_idm/src/tests/cases/", test_name, "/"};
+    case_dir = {"build/release-1.3/markhor_idm/src/tests/cases/", test_name, "/"};
     for (int i = 0; i < 16; i++) begin
       header[i] = 'x;
     end
@@ -801,7 +801,14 @@
     end
     if (u_ring.sweep_data.size() > 0) begin
       string verdict;
-      verdict = u_ring.sweep_verdict();
+      verdict = u_ring.sweep_verdict(u_ring.sweep_data, 5);
+      if (verdict != "") begin
+        fail(verdict);
+      end
+    end
+    if (u_ring.erased_sweep_data.size() > 0) begin
+      string verdict;
+      verdict = u_ring.sweep_verdict(u_ring.erased_sweep_data, 6);
       if (verdict != "") begin
         fail(verdict);
       end
