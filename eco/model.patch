--- a/tb/mag_reference_model.sv
+++ b/tb/mag_reference_model.sv
@@ -164,6 +164,12 @@
     int dropped_low;
     int dropped_high;
 
+    // an ERRORS write from its address phase to its response
+    bit        errors_write_open;
+    bit [31:0] errors_write_data;
+    int        cleared_walk_errors_high;
+    longint    walk_errors_since;
+
     string last_expected;
 
     function new();
@@ -211,6 +217,9 @@
       walk_errors_high = 0;
       dropped_low = 0;
       dropped_high = 0;
+      errors_write_open = 0;
+      cleared_walk_errors_high = 0;
+      walk_errors_since = 0;
     endfunction
 
     // history of one job entry or node
@@ -555,9 +564,13 @@
       end
       errors = 0;
       foreach (matching[i]) if (matching[i].walk_error) errors++;
-      // ERRORS.walk_errors saturates
-      if (errors == matching.size() && walk_errors_low < 65535) walk_errors_low++;
+      // ERRORS.walk_errors saturates. A search ends before its verdict leaves, so after a clear
+      // only requests accepted after the write's response raise the lower bound.
+      if (errors == matching.size() && request.accepted > walk_errors_since &&
+          walk_errors_low < 65535)
+        walk_errors_low++;
       if (errors > 0 && walk_errors_high < 65535) walk_errors_high++;
+      if (errors > 0 && cleared_walk_errors_high < 65535) cleared_walk_errors_high++;
       foreach (matching[i])
         if (matching[i].fill && !suppressed_fill(request, matching[i]))
           add_record(request.job, matching[i]);
@@ -596,6 +609,64 @@
       return "";
     endfunction
 
+    // ERRORS write: the clear falls at one edge between the address phase and the response, so a
+    // cleared count is bounded above by the increments since the address phase
+    function void errors_write_start(bit [31:0] data);
+      errors_write_open = 1;
+      errors_write_data = data;
+      cleared_walk_errors_high = 0;
+    endfunction
+
+    function void errors_write_end(bit applied);
+      if (!errors_write_open) return;
+      errors_write_open = 0;
+      if (!applied) return;
+      if (errors_write_data[15:0] != 0) begin
+        walk_errors_low = 0;
+        walk_errors_high = cleared_walk_errors_high;
+        walk_errors_since = tick();
+      end
+      if (errors_write_data[31:16] != 0) begin
+        dropped_low = 0;
+        dropped_high = 0;
+      end
+    endfunction
+
+    // a write cut by a fabric reset may still clear, at an edge that the bench cannot see
+    function void errors_write_cut();
+      if (!errors_write_open) return;
+      errors_write_open = 0;
+      if (errors_write_data[15:0] != 0) begin
+        walk_errors_low = 0;
+        walk_errors_since = NEVER;
+      end
+      if (errors_write_data[31:16] != 0) dropped_low = 0;
+    endfunction
+
+    function void dropped_settle(int value);
+      dropped_low = value;
+      dropped_high = value;
+    endfunction
+
+    function bit [31:0] errors_floor();
+      return {16'(dropped_low), 16'(walk_errors_low)};
+    endfunction
+
+    // an ERRORS read returns each count between its lower bound at the address phase and its upper
+    // bound at the response; a request still in flight may have ended its search already
+    function string errors_check(bit [31:0] start_floor, bit [31:0] data);
+      int walk_ceiling;
+      walk_ceiling = walk_errors_high + inflight.num();
+      if (walk_ceiling > 65535) walk_ceiling = 65535;
+      if (data[15:0] < start_floor[15:0] || data[15:0] > walk_ceiling)
+        return $sformatf("ERRORS.walk_errors reads %0d, expected %0d to %0d", data[15:0],
+                         start_floor[15:0], walk_ceiling);
+      if (data[31:16] < start_floor[31:16] || data[31:16] > dropped_high)
+        return $sformatf("ERRORS.cpl_dropped reads %0d, expected %0d to %0d", data[31:16],
+                         start_floor[31:16], dropped_high);
+      return "";
+    endfunction
+
     // deregistration: a command is pending from its address phase and in flight from its
     // response, and its event may come before the response
     function void dereg_start(int job, int region);
