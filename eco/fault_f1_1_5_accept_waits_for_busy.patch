deliberate test bug: F1 on the sources of release 1.5.
A start is taken only while the polled copy of the core's busy flag is low, so a START written
within a poll round of DONE or of a core reset is dropped.

--- a/build/eco15/src/rtl/top/rcp_ctrl_status_cdc.sv
+++ b/build/eco15/src/rtl/top/rcp_ctrl_status_cdc.sv
@@ -64,7 +64,7 @@
   // request held in a core reset, and the controller drops a start that arrives outside BIST mode.
   assign handshake_idle = !start_request && !copy_start_seen;
   assign start_take     = (mode_sync && start_write) || start_pending;
-  assign accept         = start_take && handshake_idle;
+  assign accept         = start_take && handshake_idle && !copy_busy;
 
   // The first answer after an APB reset is skipped, because it may predate the reset.
   always_ff @(posedge pclk) begin
