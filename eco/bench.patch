--- a/tb/mag_tb.sv
+++ b/tb/mag_tb.sv
@@ -149,6 +149,8 @@
     localparam int HOOK_ABORT = 5;
     localparam int HOOK_NODE_READ = 6;
     localparam int HOOK_JOB_READ = 7;
+    localparam int HOOK_ERRORS_WRITE = 8;
+    localparam int HOOK_ERRORS_READ = 9;
 
     localparam bit [15:0] JOB_BASE = 16'h8000;
     localparam bit [15:0] COUNT_BASE = 16'h9000;
@@ -616,6 +618,15 @@
       prog_read(COUNT_BASE + 16'(4 * pair), expect_resp, 0, 0, 32'hffff_ffff, HOOK_COUNT_READ, pair);
     endfunction
 
+    function automatic void prog_errors_write(bit [31:0] data, int expect_resp = RESP_OKAY);
+      prog_write(ERRORS, data, expect_resp, HOOK_ERRORS_WRITE);
+    endfunction
+
+    function automatic void prog_errors_read(bit check = 0, bit [31:0] data = 0,
+                                             int expect_resp = RESP_OKAY);
+      prog_read(ERRORS, expect_resp, check, data, 32'hffff_ffff, HOOK_ERRORS_READ);
+    endfunction
+
     function automatic void drive_address(int index);
       if (index < 0) begin
         pins.ahb_hsel = 1'b0;
@@ -643,6 +654,8 @@
         HOOK_COUNT_READ: ahb_ops[index].payload[31:0] = model.count_word(ahb_ops[index].index);
         HOOK_ABORT: model.abort_write();
         HOOK_DEREG: model.dereg_start(ahb_ops[index].index >> 11, ahb_ops[index].index & 2047);
+        HOOK_ERRORS_WRITE: model.errors_write_start(ahb_ops[index].wdata);
+        HOOK_ERRORS_READ: ahb_ops[index].payload[31:0] = model.errors_floor();
         default: ;
       endcase
     endfunction
@@ -674,6 +687,13 @@
                            ahb_ops[index].rdata,
                            model.node_value(node)[32 * ahb_ops[index].addr[3:2] +: 32]));
         end
+        HOOK_ERRORS_WRITE: model.errors_write_end(okay);
+        HOOK_ERRORS_READ: begin
+          if (okay) begin
+            message = model.errors_check(ahb_ops[index].payload[31:0], ahb_ops[index].rdata);
+            if (message != "") fail(message);
+          end
+        end
         HOOK_JOB_READ: begin
           if (okay && model.job_settled(ahb_ops[index].index) &&
               ahb_ops[index].rdata !== model.job_value(ahb_ops[index].index))
@@ -688,6 +708,7 @@
       case (ahb_ops[index].hook)
         HOOK_NODE_COMMIT: model.node_write_cut(ahb_ops[index].index);
         HOOK_JOB_WRITE: model.job_write_cut(ahb_ops[index].index);
+        HOOK_ERRORS_WRITE: model.errors_write_cut();
         default: ;
       endcase
     endfunction
@@ -1209,8 +1230,18 @@
       ahb_transfers = 0;
       ahb_started = 0;
       background_on = 0;
-      error_count = 0;
-      first_error = "";
+      plans = {};
+      completions = {};
+      held = {};
+      loose_completions = {};
+      hold_region.delete();
+      inflight_plan.delete();
+      measured = {};
+      background_job = {};
+      background_node = {};
+      background_flags = {};
+      job_nodes.delete();
+      tags_free = {};
       for (int t = 0; t < 256; t++) tags_free.push_back(t);
       for (int n = 0; n < NODES; n++) begin
         node_used[n] = 0;
@@ -1266,16 +1297,20 @@
       clear_completions = 0;
     endtask
 
-    // end of a run
-    task automatic finish_run();
+    // end of a test
+    task automatic finish_test(string name);
       drain();
       $display("checked %0d verdicts (%0d grants, %0d with the hit bound, %0d with the miss bound), %0d events, %0d AHB transfers",
                verdicts_total, grants_total, hits_checked, misses_checked, events_seen, ahb_transfers);
       $display("req_ready probed against req_valid in %0d cycles", ready_probes);
-      if (ready_probes == 0 && test_name != "workload" && test_name != "workload_level")
+      if (ready_probes == 0 && name != "workload" && name != "workload_level")
         fail("req_ready never probed against req_valid");
       if (hits_late > 0) $display("%0d hits over 5 cycles", hits_late);
       if (misses_late > 0) $display("%0d misses over 32 cycles", misses_late);
+    endtask
+
+    // end of a run
+    task automatic finish_run();
       if (error_count == 0) $display("BENCH PASS");
       else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
       $finish;
@@ -2129,6 +2164,7 @@
           prog_write(DEREG_COMMAND, {8'b0, 8'd1, 5'b0, 11'(leaf)}, RESP_ERROR);
           prog_write(DEREG_ABORT, 0, RESP_ERROR);
           prog_read(ERRORS, RESP_ERROR);
+          prog_errors_write(32'hffff_ffff, RESP_ERROR);
           prog_write(node_address(1000, 0), 32'h1111, RESP_ERROR);
           prog_write(node_address(1000, 1), 32'h2222, RESP_ERROR);
           prog_write(node_address(1000, 2), 32'h3333, RESP_ERROR);
@@ -2415,7 +2451,6 @@
       prog_write(COUNT_BASE, 32'hffff_ffff, RESP_ERROR);
       prog_write(COUNT_BASE + 16'hffc, 32'hffff_ffff, RESP_ERROR);
       prog_write(STATUS, 32'hffff_ffff, RESP_ERROR);
-      prog_write(ERRORS, 32'hffff_ffff, RESP_ERROR);
       prog_write(CONFIG, 32'hffff_ffff, RESP_ERROR);
       prog_write(ID, 32'hffff_ffff, RESP_ERROR);
       foreach (unmapped[i]) begin
@@ -2716,14 +2751,7 @@
     task automatic saturate_walk_errors();
       bit [31:0] value;
       int count;
-      ahb_ops = {};
-      for (int k = 0; k < 8; k++) begin
-        tree_node[440 + k] = node_word(48'h30_0000 + 48'h1000 * 48'(k), 48'h30_0fff + 48'h1000 * 48'(k),
-                                       2'b01, 2'b01, 2'b01, 0, 440 + (k + 1) % 8, 0, 1, 1, 1);
-        prog_node(440 + k, tree_node[440 + k]);
-      end
-      prog_job(38, job_word(440, 1, 1, 0, 0, 0));
-      ahb_run();
+      build_ring();
       probe_ready = 0;
       while (model.walk_errors_low < 65535) begin
         count = 65535 - model.walk_errors_low;
@@ -2740,6 +2768,294 @@
         fail($sformatf("ERRORS.walk_errors reads %0d after 40 searches past its ceiling", value[15:0]));
     endtask
 
+    task automatic build_ring();
+      ahb_ops = {};
+      for (int k = 0; k < 8; k++) begin
+        tree_node[440 + k] = node_word(48'h30_0000 + 48'h1000 * 48'(k), 48'h30_0fff + 48'h1000 * 48'(k),
+                                       2'b01, 2'b01, 2'b01, 0, 440 + (k + 1) % 8, 0, 1, 1, 1);
+        prog_node(440 + k, tree_node[440 + k]);
+      end
+      prog_job(38, job_word(440, 1, 1, 0, 0, 0));
+      ahb_run();
+    endtask
+
+    function automatic void ring_searches(int count);
+      for (int i = 0; i < count; i++) plans.push_back(exact(access(38, 48'h40_0000, 16, OP_GET), 0, 0));
+    endfunction
+
+    task automatic read_errors(output bit [31:0] value);
+      ahb_ops = {};
+      prog_errors_read();
+      ahb_run();
+      value = ahb_ops[0].rdata;
+    endtask
+
+    // a core reset with completions dropped on both sides of an ERRORS write during the clear,
+    // which must end with ERROR and leave ERRORS.cpl_dropped counting
+    task automatic reset_dropping(int early, int late);
+      bit [31:0] value;
+      int dropped_floor;
+      assert_core_reset();
+      core_cycles(4);
+      #(core_period * real'(random_range(5, 95)) / 100.0);
+      release_core();
+      for (int i = 0; i < early; i++) loose_completions.push_back(random_range(1536, 2047));
+      wait_status(STATUS_CORE_READY, 0);
+      ahb_ops = {};
+      prog_errors_write(32'hffff_ffff, RESP_ERROR);
+      prog_errors_read(0, 0, RESP_ERROR);
+      prog_read(STATUS, RESP_OKAY, 1, 0, 32'h1);
+      ahb_run();
+      for (int i = 0; i < late; i++) loose_completions.push_back(random_range(1536, 2047));
+
+      // a write of 0 in the first cycle after core_ready is seen
+      wait_status(STATUS_CORE_READY, 1);
+      ahb_ops = {};
+      prog_errors_write(0);
+      prog_read(ERRORS);
+      ahb_run(1);
+      value = ahb_ops[1].rdata;
+      dropped_floor = clear_completions > 3 ? clear_completions - 3 : 0;
+      if (value[15:0] != 0 || value[31:16] < dropped_floor || value[31:16] > clear_completions)
+        fail($sformatf("ERRORS reads %h after %0d completions in the clear", value, clear_completions));
+      model.dropped_settle(int'(value[31:16]));
+    endtask
+
+    // core resets shorter than a core cycle, each ahead of an ERRORS write by a swept offset, with
+    // completions dropped in every cycle of the clear
+    task automatic short_core_resets();
+      real core_edge_time;
+      real core_step;
+      real edge_time;
+      real fabric_period;
+      real offset;
+      real width;
+      real reset_time;
+      real edge_delay;
+      int refused;
+      int dropped_floor;
+      bit [31:0] value;
+
+      // clock periods as simulated
+      @(posedge core_clk);
+      core_edge_time = $realtime;
+      @(posedge core_clk);
+      core_step = $realtime - core_edge_time;
+      @(posedge ahb_hclk);
+      edge_time = $realtime;
+      @(posedge ahb_hclk);
+      fabric_period = $realtime - edge_time;
+
+      refused = 0;
+      for (int trial = 0; trial < 40; trial++) begin
+        bit pulsed;
+        bit write_error;
+        offset = 0.25 + 0.1 * real'(trial);
+        width = 0.3 + 0.1 * real'(trial % 6);
+        pulsed = 0;
+
+        // the write's address phase is taken three fabric edges from here, and no offset puts the
+        // reset on a fabric edge. Every pulse spans a core edge, because the block still offers
+        // req_ready at the first edge after a pulse that spans none.
+        do begin
+          @(posedge ahb_hclk);
+          reset_time = $realtime + 3.0 * fabric_period - offset;
+          edge_delay = core_step - (reset_time - core_edge_time) +
+                       core_step * $floor((reset_time - core_edge_time) / core_step);
+        end while (edge_delay < 0.05 || edge_delay > width - 0.05);
+        fork
+          begin
+            repeat (2) @(posedge ahb_hclk);
+            ahb_ops = {};
+            prog_errors_write(32'hffff_ffff, RESP_ANY);
+            ahb_run(1);
+            write_error = ahb_ops[0].resp;
+          end
+          begin
+            #(3.0 * fabric_period - offset);
+            assert_core_reset();
+            #(width - 0.001);
+            release_core();
+            pulsed = 1;
+          end
+          begin
+            while (!pulsed || clear_active) begin
+              if (loose_completions.size() == 0) loose_completions.push_back(random_range(1536, 2047));
+              @(negedge core_clk);
+            end
+          end
+        join
+
+        // a write that ended with OKAY may have cleared, so it only bounds the count from above
+        wait_status(STATUS_CORE_READY, 1);
+        ahb_ops = {};
+        prog_read(ERRORS);
+        ahb_run(1);
+        value = ahb_ops[0].rdata;
+        dropped_floor = clear_completions > 3 ? clear_completions - 3 : 0;
+        if (write_error) refused++;
+        if (value[15:0] != 0 || value[31:16] > clear_completions ||
+            (write_error && value[31:16] < dropped_floor))
+          fail($sformatf("ERRORS reads %h after %0d completions in the clear of a %0.1f ns core reset, with an ERRORS write %0.2f ns later that ended with %s",
+                         value, clear_completions, width, offset, write_error ? "ERROR" : "OKAY"));
+        model.dropped_settle(int'(value[31:16]));
+      end
+      $display("40 core resets of 0.3 to 0.8 ns, each 0.25 to 4.15 ns before an ERRORS write, %0d of which ended with ERROR",
+               refused);
+    endtask
+
+    // ERRORS writes
+    task automatic test_errors_clear();
+      int root;
+      int rounds;
+      int lowest;
+      int highest;
+      bit [31:0] value;
+
+      // both counts raised
+      reset_dropping(30, 10);
+      build_tree(1, 31, 48'h0000_e000_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 0, 2, 0, root);
+      build_ring();
+      ring_searches(10);
+      drain();
+      read_errors(value);
+      if (value != {16'(model.dropped_low), 16'd10}) fail($sformatf("ERRORS reads %h", value));
+
+      // a write of 0, then a write of the value read
+      ahb_ops = {};
+      prog_errors_write(0);
+      prog_errors_read(1, value);
+      prog_errors_write(value);
+      prog_errors_read(1, 0);
+      ahb_run();
+
+      // one field at a time
+      reset_dropping(20, 5);
+      write_job(1, job_word(root, 1, 1, 0, 0, 0));
+      build_ring();
+      ring_searches(6);
+      drain();
+      read_errors(value);
+      ahb_ops = {};
+      prog_errors_write(32'h0000_8000);
+      prog_errors_read(1, {value[31:16], 16'd0});
+      ahb_run();
+      ring_searches(3);
+      drain();
+      ahb_ops = {};
+      prog_errors_read(1, {value[31:16], 16'd3});
+      prog_errors_write(32'h0001_0000);
+      prog_errors_read(1, 32'd3);
+      ahb_run();
+
+      // writes back to back
+      ring_searches(4);
+      drain();
+      ahb_ops = {};
+      prog_errors_write(32'h0000_0000);
+      prog_errors_write(32'hffff_0000);
+      prog_errors_read(1, 32'd7);
+      prog_errors_write(32'h0000_0001);
+      prog_errors_write(32'hffff_ffff);
+      prog_errors_read(1, 0);
+      prog_errors_write(32'h0000_0000);
+      prog_errors_read(1, 0);
+      ahb_run();
+
+      // clears while searches keep ending; the model bounds each read between the increments
+      // counted from the write's response and from its address phase
+      rounds = 0;
+      lowest = 65535;
+      highest = 0;
+      ring_searches(4000);
+      while (plans.size() > 300) begin
+        vrd_ready_percent = rounds % 2 == 0 ? 100 : 60;
+        core_cycles(random_range(5, 80));
+        read_errors(value);
+        ahb_ops = {};
+        prog_errors_write(rounds % 2 == 0 ? value : 32'h0000_ffff);
+        prog_errors_read();
+        ahb_run();
+        value = ahb_ops[1].rdata;
+        if (value[15:0] < lowest) lowest = value[15:0];
+        if (value[15:0] > highest) highest = value[15:0];
+        core_cycles(random_range(40, 150));
+        read_errors(value);
+        rounds++;
+      end
+      drain();
+      vrd_ready_percent = 100;
+      read_errors(value);
+      $display("%0d clears under searches past 16 nodes, read back as %0d to %0d", rounds, lowest,
+               highest);
+
+      // a saturated count cleared, and counting up again
+      saturate_walk_errors();
+      ahb_ops = {};
+      prog_errors_write(32'h0000_ffff);
+      prog_errors_read(1, 0);
+      ahb_run();
+      ring_searches(12);
+      drain();
+      ahb_ops = {};
+      prog_errors_read(1, 32'd12);
+      ahb_run();
+
+      // a clear while a deregistration waits for its counts
+      hold_access(32, 1, 2);
+      unlink(32);
+      dereg_command(1, 32);
+      expect_no_event(100);
+      ring_searches(5);
+      drain();
+      ahb_ops = {};
+      prog_count(16);
+      prog_errors_write(32'hffff_ffff);
+      prog_errors_read(1, 0);
+      prog_count(16);
+      prog_read(STATUS, RESP_OKAY, 1, 32'h3, 32'h3);
+      ahb_run();
+      expect_no_event(200);
+      release_access(32);
+      wait_event(KIND_DEREGISTERED);
+      drain_completions();
+      check_all_counts();
+
+      // a write in flight when the core is reset; only the first trials reset it before the
+      // core can have answered
+      for (int trial = 0; trial < 6; trial++) begin
+        build_ring();
+        ring_searches(3);
+        drain();
+        fork
+          begin
+            ahb_ops = {};
+            prog_errors_write(trial % 2 == 0 ? 32'h0000_0001 : 32'hffff_0000,
+                              trial < 4 ? RESP_ERROR : RESP_ANY);
+            ahb_run();
+          end
+          begin
+            int started;
+            started = ahb_started;
+            while (ahb_started == started) @(posedge ahb_hclk);
+            repeat (trial < 4 ? 0 : trial - 3) @(posedge ahb_hclk);
+            #(core_period * real'(random_range(5, 95)) / 100.0);
+            assert_core_reset();
+            core_cycles(2 + trial % 3);
+            #(core_period * real'(random_range(5, 95)) / 100.0);
+            release_core();
+          end
+        join
+        wait_status(STATUS_CORE_READY, 1);
+        ahb_ops = {};
+        prog_errors_read(1, 0);
+        ahb_run(1);
+      end
+
+      // short core resets just ahead of a write
+      short_core_resets();
+    endtask
+
     // counts under completions in every cycle
     task automatic test_counts();
       int root;
@@ -2877,19 +3193,41 @@
       end
     endtask
 
+    // tests named in one run, separated by commas, each from a reset of both domains
     task automatic run();
+      string names[$];
+      int first;
+      first = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
       void'($urandom(seed));
       ahb_request = 0;
       ahb_active = 0;
       ahb_edge_time = -1.0;
       ahb_completed = 0;
-      start_run();
-      fork
-        probe_ready_independence();
-      join_none
-      $display("test %s, seed %0d, fabric clock phase %0.3f ns, %0d cache entries", test_name, seed,
+      error_count = 0;
+      first_error = "";
+      foreach (names[i]) begin
+        start_run();
+        if (i == 0) begin
+          fork
+            probe_ready_independence();
+          join_none
+        end
+        run_test(names[i]);
+        finish_test(names[i]);
+      end
+      finish_run();
+    endtask
+
+    task automatic run_test(string name);
+      $display("test %s, seed %0d, fabric clock phase %0.3f ns, %0d cache entries", name, seed,
                ahb_phase, cache_entries);
-      case (test_name)
+      case (name)
         "hits": test_hits();
         "miss_latency": test_miss_latency();
         "workload": test_workload(0, "miss_cycles_per_check");
@@ -2902,9 +3240,9 @@
         "ahb": test_ahb();
         "corrupt": test_corrupt();
         "counts": test_counts();
-        default: fail($sformatf("unknown test %s", test_name));
+        "errors_clear": test_errors_clear();
+        default: fail($sformatf("unknown test %s", name));
       endcase
-      finish_run();
     endtask
 
   endclass
@@ -2926,7 +3264,7 @@
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
-      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
+      for (int i = 0; i < test_name.len() && test_name[i] != ","; i++) seed = seed * 31 + int'(test_name[i]);
       seed = seed & 32'h7fff_ffff;
     end
     ahb_phase = real'(seed % 2500) / 1000.0;
--- a/design.json
+++ b/design.json
@@ -35,8 +35,9 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=hits", "+test=miss_latency", "+test=workload", "+test=workload_level", "+test=deep", "+test=random",
-                 "+test=dereg", "+test=core_reset", "+test=fabric_reset", "+test=ahb", "+test=corrupt", "+test=counts"]
+    "plusargs": ["+test=hits,miss_latency", "+test=workload", "+test=workload_level", "+test=deep", "+test=random",
+                 "+test=dereg", "+test=core_reset", "+test=fabric_reset", "+test=ahb", "+test=corrupt", "+test=counts",
+                 "+test=errors_clear"]
   },
   "spec": "doc/interface.rst",
   "model": "tb/mag_reference_model.sv",
