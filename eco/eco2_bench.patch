--- a/tb/txc_model.sv
+++ b/tb/txc_model.sv
@@ -529,9 +529,13 @@
           inject_used[p] = 0;
 
       // core first, so that it sees the configuration from before the edge
+      // a port runs on the second core stage, both register-side stages and its
+      // enable, the register-side stages as they stand before axi_step moves them
       for (int p = 0; p < 2; p++) begin
+        bit run_next;
         bit take;
-        take = run_before[p] && core_sync1_before && enable_before[p];
+        run_next = core_sync1_before && axi_sync1 && axi_sync2 && enable_before[p];
+        take = run_before[p] && run_next;
         if (!core_sync2_before)
           for (int k = 0; k < COUNTERS; k++)
             counter[p][k] = '0;
@@ -540,7 +544,7 @@
           event_clear[p] = 1;
         end else
           port_step(p, take, client_valid[p], client_blk0[p], client_blk1[p], request[p], inject_before[p]);
-        run[p] = core_sync1_before && enable_before[p];
+        run[p] = run_next;
       end
 
       for (int p = 0; p < 2; p++)
--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -814,6 +814,12 @@
       end
   endtask
 
+  task automatic expect_counters_zero(string what);
+    for (int p = 0; p < 2; p++)
+      for (int k = 0; k < COUNTERS; k++)
+        expect_read(counter_address(p, k), 32'h0, $sformatf("%s: counter %0d of port %0d", what, k, p));
+  endtask
+
   task automatic wait_level(int p, int target, bit above, int limit);
     int count;
     count = 0;
@@ -825,9 +831,7 @@
       fail($sformatf("port %0d level %0d did not reach %0d", p, model.level(p), target));
   endtask
 
-  task automatic start_up();
-    rst_n = 0;
-    axi_rst_n = 0;
+  function automatic void bench_defaults();
     checking = 0;
     for (int p = 0; p < 2; p++) begin
       scrambler[p] = {$urandom(), $urandom()};
@@ -877,6 +881,12 @@
     write_samples = 0;
     worst_read = 0;
     record_delivered = 0;
+  endfunction
+
+  task automatic start_up();
+    rst_n = 0;
+    axi_rst_n = 0;
+    bench_defaults();
     cycles(5);
     checking = 1;
     cycles(5);
@@ -993,22 +1003,42 @@
     cycles(900);
     require_full_rate("workload");
 
-    // write latency: buffer nearly empty, mapper requesting at every chance
+    // write latency: buffer nearly empty, mapper requesting at every chance,
+    // long fill runs deleted and inserted at full rate
     forbid_empty[0] = 0;
     forbid_empty[1] = 0;
     set_enable(2'b00);
     for (int p = 0; p < 2; p++) begin
-      write_thresholds(p, 1, 4, 1);
+      write_thresholds(p, 0, 0, 1);
       standard_traffic(p);
+      frame_min[p] = 10;
+      frame_max[p] = 20;
+      idle_min[p] = 20;
+      idle_max[p] = 60;
       client_mode[p] = CLIENT_PERCENT;
       client_percent[p] = 85;
     end
     axi_idle();
     set_enable(2'b11);
     cycles(100);
+    for (int p = 0; p < 2; p++) begin
+      full_delete_cycles[p] = 0;
+      full_insert_cycles[p] = 0;
+    end
     measure_write = 1;
-    cycles(3000);
+
+    // Insertion needs LOW of 1 or more and deletion a level above HIGH, so with
+    // one setting fills are deleted only while an entry waits behind another,
+    // and that wait would be counted as write latency. The thresholds
+    // therefore switch between 0 and 1, which keeps the level at 0 or 1.
+    for (int round = 0; round < 30; round++) begin
+      for (int p = 0; p < 2; p++)
+        write_thresholds(p, round % 2, round % 2, 1);
+      cycles(100);
+    end
     measure_write = 0;
+    require_full_rate("write latency window");
+    $display("write latency window: %0d entries measured", write_samples);
     if (write_samples < 500)
       fail($sformatf("write latency measured on only %0d entries", write_samples));
     if (worst_write > 10)
@@ -2158,6 +2188,85 @@
     expect_read(12'h038, 32'h2, "FILL_HEADER after register reset");
   endtask
 
+  // both resets at their minimum length, from power-up and in mid-traffic
+  task automatic test_reset_pair();
+    // power-up in traffic, rst_n low at edges 1 and 2, axi_rst_n at edges 1 and 3
+    rst_n = 0;
+    axi_rst_n = 0;
+    bench_defaults();
+    for (int p = 0; p < 2; p++) begin
+      client_mode[p] = CLIENT_FULL;
+      request_mode[p] = REQUEST_HELD;
+    end
+    drive();
+    while (model.edge_number < 2)
+      tick();
+    rst_n = 1;
+    while (model.edge_number < 3)
+      tick();
+    axi_rst_n = 1;
+
+    // both resets have acted by edge 7, so nothing is judged before it
+    while (model.edge_number < 8)
+      tick();
+    checking = 1;
+    cycles(4);
+    for (int p = 0; p < 2; p++) begin
+      client_mode[p] = CLIENT_OFF;
+      request_mode[p] = REQUEST_OFF;
+    end
+    cycles(4);
+    expect_counters_zero("power-up in traffic");
+
+    // mid-traffic, rst_n first low from one edge before axi_rst_n to three after
+    // One port takes its requests at axi_clk edges and the other between them,
+    // and the ports swap on the second pass.
+    for (int round = 0; round < 10; round++) begin
+      int offset;
+      int phase;
+      string what;
+      offset = round % 5 - 1;
+      phase = round / 5;
+      what = $sformatf("reset pair, rst_n at offset %0d, port %0d requests at axi_clk edges", offset, phase);
+      standard_table();
+      for (int p = 0; p < 2; p++) begin
+        write_thresholds(p, 96, 160, 20);
+        client_mode[p] = CLIENT_FULL;
+        request_mode[p] = REQUEST_HELD;
+      end
+      set_enable(2'b11);
+      cycles(30 + $urandom_range(60));
+      for (int p = 0; p < 2; p++)
+        if (model.counter[p][K_BLOCKS_IN] == 0 || model.counter[p][K_FILLS_INSERTED] == 0 ||
+            model.counter[p][K_EMPTY_REQUESTS] == 0)
+          fail($sformatf("%s: port %0d had not counted blocks, fills inserted and empty requests before the reset", what, p));
+
+      // a request dropped for one edge moves the port's request phase
+      for (int p = 0; p < 2; p++)
+        while (model.request_reg[p] != (axi_clk ^ (p != phase))) begin
+          request[p] = 0;
+          tick();
+        end
+      if (!axi_clk)
+        tick();
+
+      // values set at step t are captured at edge j + t, j being an axi_clk edge
+      for (int t = -1; t < 6; t++) begin
+        if (t == offset)
+          rst_n = 0;
+        if (t == offset + 2)
+          rst_n = 1;
+        if (t == 0)
+          axi_rst_n = 0;
+        if (t == 4)
+          axi_rst_n = 1;
+        tick();
+      end
+      cycles(12);
+      expect_counters_zero(what);
+    end
+  endtask
+
 
   initial begin
     model = new();
@@ -2168,7 +2277,8 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
-    start_up();
+    if (test != "reset_pair")
+      start_up();
     case (test)
       "workload": test_workload();
       "fill": test_fill();
@@ -2180,6 +2290,7 @@
       "min_reset": test_min_reset();
       "axi": test_axi();
       "unmapped": test_unmapped();
+      "reset_pair": test_reset_pair();
       default: fail({"unknown test ", test});
     endcase
     finish_pass();
