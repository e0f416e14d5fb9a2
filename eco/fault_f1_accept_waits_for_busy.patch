deliberate test bug: F1 of the ECO, on the sources that the ECO patched.
A start is taken only while the polled copy of the core's busy flag is low, so a START written
within a poll round of DONE or of a core reset is dropped.

--- a/build/eco/src/rtl/top/rcp_ctrl_status_cdc.sv
+++ b/build/eco/src/rtl/top/rcp_ctrl_status_cdc.sv
@@ -55,7 +55,7 @@
   assign arrived = (poll == poll_acknowledge_sync);
   // A start is taken whatever the polled copy of the core's busy flag says, since that copy lags the
   // core by up to one poll round. The controller drops a start that meets a run in progress.
-  assign accept  = start_write && mode_sync && !start_request && !copy_start_seen;
+  assign accept  = start_write && mode_sync && !start_request && !copy_start_seen && !copy_busy;
 
   // The first answer after an APB reset is skipped, because it may predate the reset.
   always_ff @(posedge pclk) begin
