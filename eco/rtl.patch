diff -ru a/rtl/top/rcp_ctrl.sv b/rtl/top/rcp_ctrl.sv
--- a/rtl/top/rcp_ctrl.sv
+++ b/rtl/top/rcp_ctrl.sv
@@ -113,6 +113,7 @@
     .status_fail_bits (status_fail_bits),
     .status_cycles    (status_cycles),
     .clk              (clk),
+    .core_rst_n       (core_rst_n),
     .run_busy         (run_busy),
     .run_done         (mbist_done),
     .run_failed       (mbist_fail),
diff -ru a/rtl/top/rcp_ctrl_cfg_cdc.sv b/rtl/top/rcp_ctrl_cfg_cdc.sv
--- a/rtl/top/rcp_ctrl_cfg_cdc.sv
+++ b/rtl/top/rcp_ctrl_cfg_cdc.sv
@@ -46,8 +46,10 @@
     .q     (core_ready)
   );
 
+  // No transfer starts at the edge of a configuration write, so each one carries every write that
+  // ended before it.
   assign idle = (request == acknowledge_sync);
-  assign send = idle && (pending || !core_ready);
+  assign send = idle && (pending || !core_ready) && !cfg_write;
 
   assign cfg_done = idle && !pending && core_ready;
 
diff -ru a/rtl/top/rcp_ctrl_status_cdc.sv b/rtl/top/rcp_ctrl_status_cdc.sv
--- a/rtl/top/rcp_ctrl_status_cdc.sv
+++ b/rtl/top/rcp_ctrl_status_cdc.sv
@@ -13,6 +13,7 @@
 
   // CORE DOMAIN
   input  logic        clk,
+  input  logic        core_rst_n,
   input  logic        run_busy,
   input  logic        run_done,
   input  logic        run_failed,
@@ -36,9 +37,10 @@
   logic        copy_done;
   logic        copy_failed;
 
+  // Not reset: mbist_mode is a static strap, so the first transfer after an APB reset sees it.
   sync_2ff u_sync_mode (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (1'b1),
     .d     (mbist_mode),
     .q     (mode_sync)
   );
@@ -113,11 +115,13 @@
     .q     (start_sync)
   );
 
-  // Both acknowledges follow their requests in reset too, so the APB side never waits on a core
-  // reset. A start that arrives during a core reset is acknowledged and dropped.
+  // The poll acknowledge follows its request in reset too, so the APB side never waits on a core
+  // reset for a status answer. The start acknowledge follows a falling request in reset, but a
+  // rising one only out of reset: a start that arrives during a core reset is held, and the run
+  // starts at the first edge out of reset.
   always_ff @(posedge clk) begin
     poll_acknowledge <= poll_sync;
-    start_seen       <= start_sync;
+    start_seen       <= start_sync && (core_rst_n || start_seen);
   end
 
   assign run_start = start_sync && !start_seen;
