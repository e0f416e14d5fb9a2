--- a/rtl/top/rcp_ctrl_apb.sv
+++ b/rtl/top/rcp_ctrl_apb.sv
@@ -30,9 +30,10 @@
   input  logic [15:0] status_cycles
 );
 
-  // The identifier is "RCP" in ASCII above the revision, which release 1.3 keeps at 0x01.
+  // The identifier is "RCP" in ASCII above the revision: 0x01 for releases 1.0 to 1.3, 0x02 for the
+  // metal revision of release 1.4.
   localparam logic [23:0] ID_BLOCK    = 24'h52_4350;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
   localparam logic [11:0] ADDR_CTRL         = 12'h004;
--- a/rtl/top/rcp_ctrl_status_cdc.sv
+++ b/rtl/top/rcp_ctrl_status_cdc.sv
@@ -53,7 +53,9 @@
   );
 
   assign arrived = (poll == poll_acknowledge_sync);
-  assign accept  = start_write && mode_sync && !start_request && !copy_start_seen && !copy_busy;
+  // A start is taken whatever the polled copy of the core's busy flag says, since that copy lags the
+  // core by up to one poll round. The controller drops a start that meets a run in progress.
+  assign accept  = start_write && mode_sync && !start_request && !copy_start_seen;
 
   // The first answer after an APB reset is skipped, because it may predate the reset.
   always_ff @(posedge pclk) begin
