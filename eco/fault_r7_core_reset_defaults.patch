deliberate test bug: design review R7, as in tests/cases, on the sources that the ECO patched.
After a core reset the core opens with its default configuration, and the
APB side sends the registers again only after a write.

--- a/build/eco/src/rtl/top/rcp_ctrl_cfg_cdc.sv
+++ b/build/eco/src/rtl/top/rcp_ctrl_cfg_cdc.sv
@@ -49,7 +49,7 @@
   // No transfer starts at the edge of a configuration write, so each one carries every write that
   // ended before it.
   assign idle = (request == acknowledge_sync);
-  assign send = idle && (pending || !core_ready) && !cfg_write;
+  assign send = idle && pending && !cfg_write;
 
   assign cfg_done = idle && !pending && core_ready;
 
@@ -103,9 +103,9 @@
       cfg_timeout      <= 10'd512;
       cfg_link_credits <= 8'd16;
     end else begin
-      cfg_credit_load <= land && !cfg_valid;
+      cfg_credit_load <= !cfg_valid;
+      cfg_valid       <= 1'b1;
       if (land) begin
-        cfg_valid        <= 1'b1;
         cfg_timeout_en   <= bundle[18];
         cfg_timeout      <= bundle[17:8];
         cfg_link_credits <= bundle[7:0];
