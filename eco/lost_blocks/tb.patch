diff -ruN a/tb/idm_made_cases.sv b/tb/idm_made_cases.sv
--- a/tb/idm_made_cases.sv
+++ b/tb/idm_made_cases.sv
@@ -41,6 +41,7 @@
   localparam int PERIOD_COUNT = 'h0E;
   localparam int ERASE_LATENCY = 'h0F;
   localparam int RP_ERRORS0 = 'h10;
+  localparam int LOST_BLOCKS = 'h18;
   localparam int SCHED_MARGIN = 'h07;
   localparam int SLOT_ADDR = 'h20;
   localparam int SLOT_DATA = 'h21;
@@ -63,7 +64,7 @@
   endfunction
 
   function automatic bit is_register(input int address);
-    return address <= 'h17 || address == SLOT_ADDR || address == SLOT_DATA;
+    return address <= LOST_BLOCKS || address == SLOT_ADDR || address == SLOT_DATA;
   endfunction
 
   // events stay in cycle order, and in the order given within a cycle
@@ -112,7 +113,7 @@
       'h05: expect_value[address] = data & 32'h0000_FFFF;
       'h06: expect_value[address] = data & 32'h000F_FFFF;
       'h07: expect_value[address] = data;
-      'h09: expect_value[address] = data & 32'h0000_0007;
+      'h09: expect_value[address] = data & 32'h0000_0027;
       'h20: expect_value[address] = data & 32'h0000_00FF;
       'h10, 'h11, 'h12, 'h13: expect_value[address] = '0;
       default: begin
@@ -137,7 +138,7 @@
       expect_value[address] = '0;
       expect_mask[address] = '1;
     end
-    expect_value['h00] = {16'h4D49, 8'h01, 8'(LAGS)};
+    expect_value['h00] = {16'h4D49, 8'h02, 8'(LAGS)};
     expect_value['h01] = 32'h0000_0005;
     expect_value['h02] = 32'h0100_0001;
     expect_value['h03] = 32'h013C_00B5;
@@ -433,7 +434,7 @@
     add_forward(40, 8'h12, 8'h05, 32'h1234_5678, 0);
     add_forward(0, 8'hCD, 8'hCD, 32'hA5C3_0F96, 2);
     readback(0);
-    add_access(0, 1'b0, 'h18, '0, NO_REGISTER, '0, '1, 0, 0, 0, 0);
+    add_access(0, 1'b0, 'h19, '0, NO_REGISTER, '0, '1, 0, 0, 0, 0);
     add_access(0, 1'b0, 'h1F, '0, NO_REGISTER, '0, '1, 0, 0, 1, 0);
     add_access(0, 1'b0, 'h22, '0, NO_REGISTER, '0, '1, 0, 0, 0, 0);
     add_access(0, 1'b1, 'h7F, 32'h7654_3210, NO_REGISTER, '0, '1, 0, 0, 0, 0);
@@ -666,9 +667,10 @@
     expected_slots.push_back(32'(strobe[HOP_PERIOD] + 2400));
     expected_slots.push_back(32'h0000_0001);
 
-    // last reads once every period has been decided
+    // last reads once every period has been decided, with block 4 lost
     expect_value[CTRL] = 32'h0000_0005;
-    expect_value[STATUS] = 32'h0000_000C;
+    expect_value[STATUS] = 32'h0000_002C;
+    expect_value[LOST_BLOCKS] = 32'h0000_0001;
     expect_value[IRQ_MASK] = 32'h0000_0000;
     expect_value[CUR_SLOT] = 32'h0000_0001;
     expect_value[HOP_COUNT] = 32'h0000_0001;
diff -ruN a/tb/idm_ring_host.sv b/tb/idm_ring_host.sv
--- a/tb/idm_ring_host.sv
+++ b/tb/idm_ring_host.sv
@@ -10,6 +10,7 @@
   output logic [7:0]  ring_in_data,
   input  logic        ring_out_valid,
   input  logic [7:0]  ring_out_data,
+  input  logic        ring_irq,
   output logic        host_rst_n,
   output logic        host_ring_rst_n
 );
@@ -43,6 +44,15 @@
   bit          latency_read = 0;
   logic [31:0] latency_data;
 
+  // STATUS read back after each write of a same-cycle sweep (tag 3)
+  logic [31:0] sweep_data [$];
+
+  // ring_irq moved by the access in progress (word 7 bit 31, new level in bit 0)
+  longint unsigned data_sent;
+  bit          irq_check;
+  logic        irq_level;
+  longint      irq_moved;
+
   // access in progress
   state_t          state = IDLE;
   int unsigned     index;
@@ -67,6 +77,7 @@
   logic [7:0]      response [7];
   int              response_count;
   longint unsigned response_last;
+  longint unsigned response_first;
   bit              response_broken;
 
   initial begin
@@ -139,6 +150,54 @@
       latency_read = 1;
       latency_data = data;
     end
+    if (record[8 * index + 1][7:0] == 8'd3 && outcome == DONE) begin
+      sweep_data.push_back(data);
+    end
+  endtask
+
+  // The sweep's writes meet the event at offsets from about a ring cycle before it to one after, so bit 5 must
+  // read set after some of them and clear after others. The expected values of each read tie bit 0 to bit 5.
+  function automatic string sweep_verdict();
+    int unsigned set_count;
+    string       pattern;
+    set_count = 0;
+    pattern = "";
+    foreach (sweep_data[i]) begin
+      pattern = {pattern, sweep_data[i][5] ? "s" : "c"};
+      set_count += sweep_data[i][5];
+    end
+    $display("sweep: bit 5 after each write %s", pattern);
+    if (set_count == 0 || set_count == sweep_data.size()) begin
+      return $sformatf("sweep: bit 5 read set after %0d of %0d writes, so no write met the event", set_count,
+                       sweep_data.size());
+    end
+    return "";
+  endfunction
+
+  // Byte 6 of a request is ignored, so the access may start once the node has taken byte 5, one ring edge
+  // after it was sent. The request crosses in three core edges and the masked status follows one core edge
+  // later, both within that ring cycle, and ring_irq then moves at the third or fourth ring edge. So the old
+  // level must still be seen four edges after byte 5 was sent. The first response byte leaves from a register
+  // behind an acknowledge that crossed three ring stages from the cycle of the write, and the masked status
+  // takes at most one ring edge more, so the new level must be seen one edge after that byte at the latest.
+  // It must not move back within the access.
+  task automatic watch_irq();
+    if (!irq_check || ring_rst_n !== 1'b1 || state != AWAIT || forwarded) begin
+      return;
+    end
+    if (irq_moved < 0) begin
+      if (ring_irq === irq_level) begin
+        irq_moved = longint'(cycle);
+        if (cycle <= data_sent + 4) begin
+          fail($sformatf("%s: ring_irq %b at ring edge %0d after request byte 5, too early", describe(),
+                         ring_irq, cycle - data_sent));
+        end
+      end else if (ring_irq !== !irq_level) begin
+        fail($sformatf("%s: ring_irq %b", describe(), ring_irq));
+      end
+    end else if (ring_irq !== irq_level) begin
+      fail($sformatf("%s: ring_irq went back to %b", describe(), ring_irq));
+    end
   endtask
 
   task automatic end_response();
@@ -153,6 +212,13 @@
       if (response[1] !== frame[1]) begin
         fail($sformatf("%s: echo 0x%02h", describe(), response[1]));
       end
+      if (irq_check && (irq_moved < 0 || irq_moved > longint'(response_first) + 1)) begin
+        fail($sformatf("%s: ring_irq not yet %b one ring edge after the first response byte", describe(),
+                       irq_level));
+      end else if (irq_check) begin
+        $display("%s: ring_irq %b from ring edge %0d after request byte 5, response from edge %0d", describe(),
+                 irq_level, irq_moved - longint'(data_sent), response_first - data_sent);
+      end
       case (response[6])
         8'h00: outcome = DONE;
         8'h01: outcome = NOT_READY;
@@ -201,6 +267,9 @@
     reset_kind = int'(record[8 * index + 6][31:24]);
     reset_at = cycle + longint'(record[8 * index + 6][23:16]);
     gap = int'(record[8 * index + 6][7:0]);
+    irq_check = record[8 * index + 7][31];
+    irq_level = record[8 * index + 7][0];
+    irq_moved = -1;
     reset_done = reset_kind == 0;
     judged = 0;
     byte_index = 0;
@@ -254,6 +323,9 @@
           if (response_count < 7) begin
             response[response_count] = ring_out_data;
           end
+          if (response_count == 0) begin
+            response_first = cycle;
+          end
           response_count++;
           response_last = cycle;
         end else begin
@@ -262,6 +334,8 @@
       end
     end
 
+    watch_irq();
+
     // the record's reset ends five cycles after it began
     if (!reset_done && state != IDLE && cycle == reset_at + RESET_CYCLES) begin
       host_rst_n <= 1'b1;
@@ -335,6 +409,9 @@
           forward_data.push_back(frame[byte_index]);
           forward_due.push_back(cycle + 2);
         end
+        if (byte_index == 5) begin
+          data_sent = cycle;
+        end
         byte_index++;
         gap_left = gap;
         if (byte_index == 7) begin
diff -ruN a/tb/markhor_idm_tb.sv b/tb/markhor_idm_tb.sv
--- a/tb/markhor_idm_tb.sv
+++ b/tb/markhor_idm_tb.sv
@@ -236,6 +236,7 @@
     .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
     .ring_out_data(ring_out_data),
+    .ring_irq(ring_irq),
     .host_rst_n(host_rst_n),
     .host_ring_rst_n(host_ring_rst_n)
   );
@@ -319,7 +320,8 @@
       fail("no +test=<case> given");
       finish_run("no case");
     end
-    case_dir = {"tests/cases/", test_name, "/"};
+    // the vectors that the patched model wrote into the ECO's copy of the tree
+    case_dir = {"build/release-1.1/markhor_idm/src/tests/cases/", test_name, "/"};
     for (int i = 0; i < 16; i++) begin
       header[i] = 'x;
     end
@@ -797,6 +799,13 @@
     if (u_ring.busy()) begin
       fail($sformatf("ring records left: %0d of %0d made", u_ring.next_record, u_ring.records));
     end
+    if (u_ring.sweep_data.size() > 0) begin
+      string verdict;
+      verdict = u_ring.sweep_verdict();
+      if (verdict != "") begin
+        fail(verdict);
+      end
+    end
     if (u_rp0.pending() + u_rp1.pending() + u_rp2.pending() + u_rp3.pending() != 0) begin
       fail($sformatf("profile bins not taken: %0d %0d %0d %0d", u_rp0.pending(), u_rp1.pending(),
                      u_rp2.pending(), u_rp3.pending()));
