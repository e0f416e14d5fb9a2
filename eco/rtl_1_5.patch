--- a/rtl/top/rcp_ctrl_apb.sv
+++ b/rtl/top/rcp_ctrl_apb.sv
@@ -31,9 +31,9 @@
 );
 
   // The identifier is "RCP" in ASCII above the revision: 0x01 for releases 1.0 to 1.3, 0x02 for the
-  // metal revision of release 1.4.
+  // metal revision of release 1.4, 0x03 for the metal revision of release 1.5.
   localparam logic [23:0] ID_BLOCK    = 24'h52_4350;
-  localparam logic [7:0]  ID_REVISION = 8'h02;
+  localparam logic [7:0]  ID_REVISION = 8'h03;
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
   localparam logic [11:0] ADDR_CTRL         = 12'h004;
--- a/rtl/top/rcp_ctrl_status_cdc.sv
+++ b/rtl/top/rcp_ctrl_status_cdc.sv
@@ -30,6 +30,9 @@
   logic        arrived;
   logic        primed;
   logic        start_request;
+  logic        start_pending;    // a start written while the handshake was busy, taken once it is idle
+  logic        start_take;
+  logic        handshake_idle;
   logic        accept;
   logic [39:0] snapshot;
   logic        copy_start_seen;
@@ -55,7 +58,13 @@
   assign arrived = (poll == poll_acknowledge_sync);
   // A start is taken whatever the polled copy of the core's busy flag says, since that copy lags the
   // core by up to one poll round. The controller drops a start that meets a run in progress.
-  assign accept  = start_write && mode_sync && !start_request && !copy_start_seen;
+  // A start written while the handshake is busy (the request up, or its acknowledge still seen in the
+  // copy) is held as pending and taken once the handshake is idle, so that a start after a core reset
+  // that stopped the previous run is never lost. The mode applies when the write is taken, as for a
+  // request held in a core reset, and the controller drops a start that arrives outside BIST mode.
+  assign handshake_idle = !start_request && !copy_start_seen;
+  assign start_take     = (mode_sync && start_write) || start_pending;
+  assign accept         = start_take && handshake_idle;
 
   // The first answer after an APB reset is skipped, because it may predate the reset.
   always_ff @(posedge pclk) begin
@@ -63,6 +71,7 @@
       poll             <= 1'b0;
       primed           <= 1'b0;
       start_request    <= 1'b0;
+      start_pending    <= 1'b0;
       copy_start_seen  <= 1'b0;
       copy_busy        <= 1'b0;
       copy_done        <= 1'b0;
@@ -89,14 +98,17 @@
       end else if (copy_start_seen) begin
         start_request <= 1'b0;
       end
+
+      start_pending <= start_take && !handshake_idle;
     end
   end
 
   // APB VIEW
-  // A start shows as busy at once, so the previous run's DONE is never read after a new START.
-  assign status_busy   = start_request || copy_busy;
-  assign status_done   = copy_done && !start_request;
-  assign status_failed = copy_failed && !start_request;
+  // A start shows as busy at once, pending or requested, so the previous run's DONE is never read
+  // after a new START.
+  assign status_busy   = start_request || start_pending || copy_busy;
+  assign status_done   = copy_done && !start_request && !start_pending;
+  assign status_failed = copy_failed && !start_request && !start_pending;
 
   // ANSWERING SIDE
   logic poll_sync;
