--- a/tb/rcp_tb.sv
+++ b/tb/rcp_tb.sv
@@ -91,7 +91,7 @@
   localparam bit [11:0] ADDR_BIST_STATUS  = 12'h024;
   localparam bit [11:0] ADDR_BIST_FAIL    = 12'h028;
   localparam bit [11:0] ADDR_BIST_CYCLES  = 12'h02C;
-  localparam bit [31:0] ID_VALUE          = 32'h5243_5001;
+  localparam bit [31:0] ID_VALUE          = 32'h5243_5002;   // revision 0x02 from release 1.4
 
   localparam int  CREDIT_DELAY    = 4;
   localparam int  BIST_LIMIT      = 6000;
@@ -1775,6 +1775,8 @@
     bist_run(expected_fail, 1'b1, "bist");
     bist_run(expected_fail, 1'b0, "second bist");
     start_after_reset(expected_fail);
+    start_after_done(expected_fail);
+    start_in_core_reset(expected_fail);
     start_in_reset(expected_fail);
 
     // BIST mode ends in a core reset, which clears the results
@@ -1948,6 +1950,165 @@
     wait_config(where);
   endtask
 
+  // START in the poll round after mbist_done rises, before BIST_STATUS shows DONE, and on past that
+  // edge. Each case runs once to get a rising mbist_done, then writes START with its setup phase at
+  // the given pclk fall after the rise (0 is the first transfer after it), and the new run must
+  // start and finish as any other.
+  task automatic start_after_done(bit [31:0] expected_fail);
+    localparam int LAST_OFFSET = 5;
+    bit [31:0] ignored;
+    bit        error;
+    longint    started;
+    realtime   rose;
+    int        waited;
+    string     where;
+
+    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
+      where = $sformatf("start %0d pclk after mbist_done", offset);
+
+      // a run whose end opens the case
+      bist_started    = 1'b1;
+      bist_restarting = 1'b1;
+      apb_write(ADDR_BIST_CTRL, 32'd1);
+      bist_check_busy({where, ", first run"});
+      waited = 0;
+      while (mbist_done !== 1'b1 && waited < 2 * BIST_LIMIT) begin
+        tick();
+        waited++;
+      end
+      if (mbist_done !== 1'b1) begin
+        model.fail($sformatf("%s: mbist_done never rose in the first run", where));
+        continue;
+      end
+      rose = $realtime - period_ns / 4.0;
+
+      // START at the offset
+      repeat (offset) @(negedge pclk);
+      bist_restarting = 1'b1;
+      apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+      started = apb_done_edge;
+      if (error !== 1'b0)
+        model.fail($sformatf("%s: START ended with pslverr", where));
+      $display("NOTE %s: START ended %0.1f ns after mbist_done rose", where, $realtime - apb_half_ns - rose);
+      bist_check_busy(where);
+      bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
+    end
+  endtask
+
+  // A core reset in mid-run, with START written at the given pclk fall after rst_n falls, the first
+  // poll round of the reset included. The start is held, BUSY reads 1 in the reset, and the run
+  // starts when the core leaves reset.
+  task automatic start_in_core_reset(bit [31:0] expected_fail);
+    localparam int LAST_OFFSET = 5;
+    bit [31:0] data;
+    bit [31:0] ignored;
+    bit        error;
+    longint    released;
+    realtime   fell;
+    string     where;
+
+    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
+      where = $sformatf("start %0d pclk into a core reset in mid-run", offset);
+
+      // a run to stop
+      bist_started    = 1'b1;
+      bist_restarting = 1'b1;
+      apb_write(ADDR_BIST_CTRL, 32'd1);
+      bist_check_busy({where, ", first run"});
+      tick(500);
+      if (mbist_done !== 1'b0)
+        model.fail($sformatf("%s: mbist_done %b in mid-run", where, mbist_done));
+
+      // START in the reset
+      rst_n = 1'b0;
+      fell  = $realtime;
+      repeat (offset) @(negedge pclk);
+      apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+      if (error !== 1'b0)
+        model.fail($sformatf("%s: START ended with pslverr", where));
+      $display("NOTE %s: START ended %0.1f ns after rst_n fell", where, $realtime - apb_half_ns - fell);
+      bist_started = 1'b1;
+      apb_read(ADDR_BIST_STATUS, data);
+      if (data !== 32'd1)
+        model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
+      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
+        model.fail($sformatf("%s: mbist_done %b mbist_fail %b while the core is in reset", where, mbist_done,
+                             mbist_fail));
+
+      // the held run
+      tick();
+      #(period_ns * 0.3);
+      rst_n = 1'b1;
+      model.load_credits(reg_link_credits);
+      tick();
+      released = release_edge;
+      bist_check_end(expected_fail, released, BIST_LIMIT, where);
+      wait_config(where);
+    end
+  endtask
+
+  // A core reset cuts short a run that START began a few pclk cycles before, and START is written
+  // again in the reset. The second start must be held like any other, whatever the polled copy
+  // still shows of the first.
+  task automatic restart_in_core_reset(bit [31:0] expected_fail);
+    localparam int LAST_GAP = 12;
+    bit [31:0] data;
+    bit [31:0] ignored;
+    bit        error;
+    int        errors_before;
+    longint    released;
+    realtime   first;
+    string     where;
+
+    for (int gap = 0; gap <= LAST_GAP; gap++) begin
+      where = $sformatf("restart, rst_n %0d pclk after the first START", gap);
+
+      // The first START must see mbist_done high, so that its fall is checked too. After a case
+      // that failed, a plain run restores that.
+      if (mbist_done !== 1'b1)
+        bist_run(expected_fail, 1'b0, {where, ", opening run"});
+      errors_before = model.errors;
+
+      // the run to cut short
+      bist_started    = 1'b1;
+      bist_restarting = 1'b1;
+      apb_write(ADDR_BIST_CTRL, 32'd1);
+      first = $realtime - apb_half_ns;
+
+      // second START in the reset
+      repeat (gap) @(negedge pclk);
+      #1.0;
+      rst_n = 1'b0;
+      apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+      if (error !== 1'b0)
+        model.fail($sformatf("%s: START ended with pslverr", where));
+      bist_started = 1'b1;
+      $display("NOTE %s: second START ended %0.1f ns after the first", where, $realtime - apb_half_ns - first);
+      apb_read(ADDR_BIST_STATUS, data);
+      if (data !== 32'd1)
+        model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
+      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
+        model.fail($sformatf("%s: mbist_done %b mbist_fail %b while the core is in reset", where, mbist_done,
+                             mbist_fail));
+
+      // the held run
+      tick();
+      #(period_ns * 0.3);
+      rst_n = 1'b1;
+      model.load_credits(reg_link_credits);
+      tick();
+      released = release_edge;
+      apb_read(ADDR_BIST_STATUS, data);
+      if (data !== 32'd1)
+        model.fail($sformatf("%s: BIST_STATUS %08h on the first read after the release", where, data));
+      bist_check_end(expected_fail, released, BIST_LIMIT, where);
+      wait_config(where);
+
+      // The bench prints only the first 30 failures, so each case reports its own count.
+      $display("NOTE %s: %0d errors", where, model.errors - errors_before);
+    end
+  endtask
+
   task automatic run_registers();
     bit [31:0] data;
     bit [31:0] ignored;
@@ -2430,6 +2591,18 @@
         enter_bist_mode();
         start_in_reset(planted_fault_bits());
       end
+      "start_after_done": begin
+        enter_bist_mode();
+        start_after_done(planted_fault_bits());
+      end
+      "start_in_core_reset": begin
+        enter_bist_mode();
+        start_in_core_reset(planted_fault_bits());
+      end
+      "restart_in_core_reset": begin
+        enter_bist_mode();
+        restart_in_core_reset(planted_fault_bits());
+      end
       default:     model.fail($sformatf("unknown test %s", test_name));
     endcase
     drain(2000, "end of run");
