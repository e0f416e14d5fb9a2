deliberate test bug: F2 on the sources of release 1.5.
The pending start is never taken, which is release 1.4's accept: a START written while the
handshake is busy is dropped, even where a core reset stopped the run that it met.

--- a/build/eco15/src/rtl/top/rcp_ctrl_status_cdc.sv
+++ b/build/eco15/src/rtl/top/rcp_ctrl_status_cdc.sv
@@ -63,7 +63,7 @@
   // that stopped the previous run is never lost. The mode applies when the write is taken, as for a
   // request held in a core reset, and the controller drops a start that arrives outside BIST mode.
   assign handshake_idle = !start_request && !copy_start_seen;
-  assign start_take     = (mode_sync && start_write) || start_pending;
+  assign start_take     = mode_sync && start_write;
   assign accept         = start_take && handshake_idle;
 
   // The first answer after an APB reset is skipped, because it may predate the reset.
