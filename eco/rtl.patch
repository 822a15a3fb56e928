--- a/rtl/mag_ahb_slave.sv	2026-12-24 23:28:47.839915189 +0000
+++ b/rtl/mag_ahb_slave.sv	2026-12-24 23:28:48.145843746 +0000
@@ -38,7 +38,7 @@
   localparam logic [2:0] OPERATION_COUNT_READ    = 3'd4;
   localparam logic [2:0] OPERATION_DEREG_COMMAND = 3'd5;
   localparam logic [2:0] OPERATION_DEREG_ABORT   = 3'd6;
-  localparam logic [2:0] OPERATION_ERRORS_READ   = 3'd7;
+  localparam logic [2:0] OPERATION_ERRORS        = 3'd7;
 
   localparam logic [31:0] IDENTIFIER = 32'h4d41_4701;
 
@@ -62,6 +62,7 @@
   logic        core_wait;
   logic [2:0]  pending_operation;
   logic [12:0] pending_address;
+  logic        pending_write;
   logic [2:0]  write_stage;
   logic        write_control;
   logic [10:0] stage_node;
@@ -91,7 +92,7 @@
   always_comb begin
     needs_core   = 1'b0;
     local_access = 1'b0;
-    operation    = OPERATION_ERRORS_READ;
+    operation    = OPERATION_ERRORS;
     if (node_area) begin
       needs_core   = ~stage_write;
       local_access = stage_write;
@@ -114,7 +115,7 @@
         end
         3'd2: local_access = ~ahb_hwrite;
         3'd3: local_access = 1'b1;
-        3'd4: needs_core = ~ahb_hwrite;
+        3'd4: needs_core = 1'b1;
         3'd6: local_access = ~ahb_hwrite;
         3'd7: local_access = ~ahb_hwrite;
         default: ;
@@ -198,6 +199,7 @@
     if (ahb_hreadyout && accept && needs_core) begin
       pending_operation <= operation;
       pending_address   <= ahb_haddr[14:2];
+      pending_write     <= ahb_hwrite;
     end
   end
 
@@ -243,7 +245,8 @@
     assign staged_words[32*word +: 32] = stage_data;
   end
 
-  // request fields change only at a launch and stay put until the next one
+  // request fields change only at a launch and stay put until the next one; a read
+  // sends zero data, which an ERRORS operation takes as a clear of nothing
   mag_clock_gate request_gate (
     .clk         (ahb_hclk),
     .enable      (launch),
@@ -254,7 +257,7 @@
   always_ff @(posedge request_clock) begin
     core_operation  <= pending_operation;
     core_address    <= pending_address;
-    core_write_data <= ahb_hwdata;
+    core_write_data <= pending_write ? ahb_hwdata : 32'd0;
   end
 
   // control
--- a/rtl/mag_cdc.sv	2026-12-24 23:28:47.840020507 +0000
+++ b/rtl/mag_cdc.sv	2026-12-25 00:00:10.760764070 +0000
@@ -46,7 +46,10 @@
   input  logic         dereg_abort_ack,
   input  logic [15:0]  walk_errors,
   input  logic [15:0]  cpl_dropped,
+  output logic         walk_errors_clear,
+  output logic         cpl_dropped_clear,
   input  logic         core_ready,
+  input  logic         ready_level,
   input  logic         dereg_busy,
   input  logic         pipeline_empty,
   output logic         hold
@@ -59,7 +62,7 @@
   localparam logic [2:0] OPERATION_COUNT_READ    = 3'd4;
   localparam logic [2:0] OPERATION_DEREG_COMMAND = 3'd5;
   localparam logic [2:0] OPERATION_DEREG_ABORT   = 3'd6;
-  localparam logic [2:0] OPERATION_ERRORS_READ   = 3'd7;
+  localparam logic [2:0] OPERATION_ERRORS        = 3'd7;
 
   logic         request_seen;
   logic         idle_level;
@@ -131,9 +134,10 @@
     .sync_out (fabric_quiet)
   );
 
-  // a request still high from before this core reset is never served
+  // a request still high from before this core reset is never served, nor one that the fabric
+  // launched before it saw core_ready fall, since the fabric ends that one with ERROR
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n || !ready_level)
       armed <= 1'b0;
     else if (!request_seen)
       armed <= 1'b1;
@@ -182,8 +186,8 @@
         read_req        <= operation == OPERATION_COUNT_READ;
         dereg_cmd_req   <= operation == OPERATION_DEREG_COMMAND;
         dereg_abort_req <= operation == OPERATION_DEREG_ABORT;
-        unit_wait       <= operation != OPERATION_ERRORS_READ;
-        core_acknowledge_level <= operation == OPERATION_ERRORS_READ;
+        unit_wait       <= operation != OPERATION_ERRORS;
+        core_acknowledge_level <= operation == OPERATION_ERRORS;
       end
 
       if (unit_wait && unit_ack) begin
@@ -232,6 +236,17 @@
     end
   end
 
+  // error count clears, one cycle after the counts are copied for the response
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      walk_errors_clear <= 1'b0;
+      cpl_dropped_clear <= 1'b0;
+    end else begin
+      walk_errors_clear <= issue & (operation == OPERATION_ERRORS) & (|data[111:96]);
+      cpl_dropped_clear <= issue & (operation == OPERATION_ERRORS) & (|data[127:112]);
+    end
+  end
+
   // unit fields
   assign job_we           = operation == OPERATION_JOB_WRITE;
   assign job_index        = address[7:0];
--- a/rtl/mag_counters.sv	2026-12-24 23:28:47.840179355 +0000
+++ b/rtl/mag_counters.sv	2026-12-24 23:28:48.147491035 +0000
@@ -22,7 +22,8 @@
   input  logic [9:0]  read_pair,
   output logic        read_ack,
   output logic [31:0] read_data,
-  output logic [15:0] cpl_dropped
+  output logic [15:0] cpl_dropped,
+  input  logic        cpl_dropped_clear
 );
 
   logic        completion_valid;
@@ -108,6 +109,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n)
       cpl_dropped <= '0;
+    else if (cpl_dropped_clear)
+      cpl_dropped <= {15'd0, completion_dropped};
     else if (completion_dropped && !(&cpl_dropped))
       cpl_dropped <= cpl_dropped + 16'd1;
   end
--- a/rtl/mag_walk_engine.sv	2026-12-24 23:28:47.840795290 +0000
+++ b/rtl/mag_walk_engine.sv	2026-12-24 23:28:48.147114198 +0000
@@ -31,6 +31,7 @@
   output logic         marked_present,
   output logic         busy,
   output logic [15:0]  walk_errors,
+  input  logic         walk_errors_clear,
 
   input  logic         host_node_req,
   input  logic         host_node_we,
@@ -437,6 +438,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       walk_errors <= '0;
+    end else if (walk_errors_clear) begin
+      walk_errors <= {15'd0, result_limit};
     end else if (result_limit & ~&walk_errors) begin
       walk_errors <= walk_errors + 16'd1;
     end
--- a/rtl/yarkergate_mag.sv	2026-12-24 23:28:47.840850994 +0000
+++ b/rtl/yarkergate_mag.sv	2026-12-25 00:00:10.761520499 +0000
@@ -159,6 +159,8 @@
   logic        watch_equal;
   logic        watch_stop;
   logic [15:0] cpl_dropped;
+  logic        walk_errors_clear;
+  logic        cpl_dropped_clear;
 
   // host operations
   logic         job_req;
@@ -426,6 +428,7 @@
     .marked_present   (walk_marked),
     .busy             (walk_busy),
     .walk_errors      (walk_errors),
+    .walk_errors_clear (walk_errors_clear),
     .host_node_req    (host_node_req),
     .host_node_we     (host_node_we),
     .host_node_index  (host_node_index),
@@ -462,7 +465,8 @@
     .read_pair      (read_pair),
     .read_ack       (read_ack),
     .read_data      (read_data),
-    .cpl_dropped    (cpl_dropped)
+    .cpl_dropped    (cpl_dropped),
+    .cpl_dropped_clear (cpl_dropped_clear)
   );
 
   mag_dereg sequencer (
@@ -549,7 +553,10 @@
     .dereg_abort_ack   (dereg_abort_ack),
     .walk_errors       (walk_errors),
     .cpl_dropped       (cpl_dropped),
+    .walk_errors_clear (walk_errors_clear),
+    .cpl_dropped_clear (cpl_dropped_clear),
     .core_ready        (core_ready),
+    .ready_level       (ready_level),
     .dereg_busy        (dereg_busy),
     .pipeline_empty    (pipeline_empty),
     .hold              (control_hold)
