--- a/tb/rcp_tb.sv
+++ b/tb/rcp_tb.sv
@@ -107,6 +107,7 @@
   int      apb_edges_out_of_reset = 0;
   bit      previous_rst_n = 1'b0;
   longint  release_edge = 0;
+  longint  ports_open_edge = -1;    // edge at which every ing_ready rose after the last core reset
 
   // register values the APB side must hold
   int      reg_ctrl = 1;
@@ -194,6 +195,8 @@
     if (rst_n && !previous_rst_n)
       release_edge = cycle;
     previous_rst_n = rst_n;
+    if (rst_n && ing_ready === 8'hFF && ports_open_edge < release_edge)
+      ports_open_edge = cycle - 1;
     if ((ing_valid & ~ing_ready) != 8'd0)
       contention_until = cycle + 16;
 
@@ -1528,6 +1531,91 @@
     link_release();
     stream_finish(300);
     drain(6000, "zero credits");
+
+    credit_release();
+  endtask
+
+  // The credit count after a core reset comes from the last LINK_CREDITS write
+  // that ended before the ingress ports opened. The write is moved one pclk
+  // edge at a time across the release, over more than two resend periods of
+  // the configuration, so that one point ends on the edge that starts the
+  // first transfer to land. Edges before the release count down from -1.
+  task automatic credit_release();
+    localparam int HOLD_EDGES = 6;
+    bit [31:0] data;
+    int        expected;
+    int        edge_label;
+    int        waited;
+    string     where;
+
+    stream_gap_min      = 2;
+    stream_gap_max      = 4;
+    stream_expected_min = 1;
+    stream_expected_max = 2;
+    for (int offset = -2; offset <= 6; offset++) begin
+      edge_label = (offset <= 0) ? offset - 1 : offset;
+      where      = $sformatf("credits at core reset release, write ending at pclk edge %0d", edge_label);
+
+      // 16 credits landed before the reset
+      apb_write(ADDR_LINK_CREDITS, 16);
+      wait_config(where);
+
+      // the write ends HOLD_EDGES + offset pclk edges into the reset
+      tick();
+      rst_n = 1'b0;
+      fork
+        begin
+          repeat (HOLD_EDGES) @(posedge pclk);
+          #1.3;
+          rst_n = 1'b1;
+        end
+        begin
+          repeat (HOLD_EDGES + offset - 2) @(posedge pclk);
+          apb_write(ADDR_LINK_CREDITS, 4);
+        end
+      join
+      tick(2);
+      waited = 0;
+      while (ports_open_edge <= release_edge && waited < 200) begin
+        tick();
+        waited++;
+      end
+      if (ports_open_edge <= release_edge) begin
+        model.fail($sformatf("%s: ports still closed %0d cycles after the release", where, waited));
+        continue;
+      end
+      expected = (apb_done_edge < ports_open_edge) ? 4 : 16;
+      model.load_credits(expected);
+      $display("NOTE %s: write ended at edge %0d, ports opened at edge %0d after the release, %0d credits",
+               where, apb_done_edge - release_edge, ports_open_edge - release_edge, expected);
+
+      // link stopped, every credit spent
+      link_stop();
+      flits_total = 0;
+      stream_mode = 1;
+      tick(100);
+      if (flits_total != expected)
+        model.fail($sformatf("%s: %0d flits sent, expected %0d (write ended at edge %0d, ports opened at edge %0d)",
+                             where, flits_total, expected, apb_done_edge - release_edge,
+                             ports_open_edge - release_edge));
+      check_credits_spent(where);
+
+      // The block has spent its count by now, so a wrong count is not carried into the drain.
+      model.credits = 0;
+      link_release();
+      stream_finish(300);
+      drain(1000, where);
+
+      apb_check(ADDR_LINK_CREDITS, where);
+      apb_read(ADDR_STATUS, data);
+      if (data !== 32'd3)
+        model.fail($sformatf("%s: STATUS %08h", where, data));
+    end
+
+    // 16 credits again for the rest of the run
+    apb_write(ADDR_LINK_CREDITS, 16);
+    wait_config("credits at core reset release");
+    core_reset(8);
   endtask
 
   // BIST_FAIL bits of the macros whose instance names end in the fault path
@@ -1551,15 +1639,27 @@
 
   // Starts one BIST run and checks the pins and the registers at its end.
   task automatic bist_run(bit [31:0] expected_fail, bit second_start, string where);
-    bit [31:0] data;
-    longint    started;
-    longint    finished;
-    int        waited;
+    longint started;
 
     bist_started    = 1'b1;
     bist_restarting = 1'b1;
     apb_write(ADDR_BIST_CTRL, 32'd1);
     started = apb_done_edge;
+    bist_check_busy(where);
+
+    // a second start while running is ignored
+    if (second_start) begin
+      tick(1000);
+      apb_write(ADDR_BIST_CTRL, 32'd1);
+    end
+    bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
+  endtask
+
+  // BUSY on the first read after an accepted START, and mbist_done low
+  task automatic bist_check_busy(string where);
+    bit [31:0] data;
+    int        waited;
+
     apb_read(ADDR_BIST_STATUS, data);
     if (data !== 32'd1)
       model.fail($sformatf("%s: BIST_STATUS %08h on the first read after START", where, data));
@@ -1570,14 +1670,16 @@
     end
     if (mbist_done !== 1'b0)
       model.fail($sformatf("%s: mbist_done still %b after START", where, mbist_done));
+  endtask
+
+  // Waits up to limit cycles for mbist_done and checks the pins and the registers.
+  task automatic bist_check_end(bit [31:0] expected_fail, longint started, int limit, string where);
+    bit [31:0] data;
+    longint    finished;
+    int        waited;
 
-    // a second start while running is ignored
-    if (second_start) begin
-      tick(1000);
-      apb_write(ADDR_BIST_CTRL, 32'd1);
-    end
     waited = 0;
-    while (mbist_done !== 1'b1 && waited < 2 * BIST_LIMIT) begin
+    while (mbist_done !== 1'b1 && waited < limit) begin
       if (mbist_fail !== 1'b0)
         model.fail($sformatf("%s: mbist_fail %b while the run goes on", where, mbist_fail));
       tick();
@@ -1611,19 +1713,26 @@
       model.fail($sformatf("%s: mbist_done %b mbist_fail %b after the status reads", where, mbist_done, mbist_fail));
   endtask
 
-  task automatic run_bist();
+  // BIST_FAIL bits of the fault that the run plants with +sram_fault
+  function automatic bit [31:0] planted_fault_bits();
     string     fault;
+    bit [31:0] bits;
+    bits = 32'd0;
+    if ($value$plusargs("sram_fault=%s", fault)) begin
+      bits = fault_bits(fault);
+      if (bits == 32'd0)
+        model.fail($sformatf("bist: no macro is named %s", fault));
+      $display("NOTE fault in %0d macros, BIST_FAIL %05h expected", $countones(bits), bits);
+    end
+    return bits;
+  endfunction
+
+  task automatic run_bist();
     bit [31:0] data;
     bit [31:0] expected_fail;
     bit [9:0]  offered[8];
 
-    expected_fail = 32'd0;
-    if ($value$plusargs("sram_fault=%s", fault)) begin
-      expected_fail = fault_bits(fault);
-      if (expected_fail == 32'd0)
-        model.fail($sformatf("bist: no macro is named %s", fault));
-      $display("NOTE fault in %0d macros, BIST_FAIL %05h expected", $countones(expected_fail), expected_fail);
-    end
+    expected_fail = planted_fault_bits();
 
     // START is ignored outside BIST mode
     apb_write(ADDR_BIST_CTRL, 32'd1);
@@ -1665,6 +1774,8 @@
 
     bist_run(expected_fail, 1'b1, "bist");
     bist_run(expected_fail, 1'b0, "second bist");
+    start_after_reset(expected_fail);
+    start_in_reset(expected_fail);
 
     // BIST mode ends in a core reset, which clears the results
     tick();
@@ -1694,6 +1805,149 @@
     end
   endtask
 
+  // The strap changes only while the core is in reset.
+  task automatic enter_bist_mode();
+    tick();
+    rst_n = 1'b0;
+    tick(4);
+    mbist_mode = 1'b1;
+    tick(4);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    model.load_credits(reg_link_credits);
+    wait_config("entering BIST mode");
+  endtask
+
+  // START as the first transfer after an APB reset alone, and after both
+  // resets as at power-up. Each is written once with its setup phase ending at
+  // the first pclk edge after presetn rises, so that the reset holds it, and
+  // once with its setup phase ending at the third edge, after the reset.
+  task automatic start_after_reset(bit [31:0] expected_fail);
+    bit [31:0] ignored;
+    bit        error;
+    longint    started;
+    string     reset_name;
+    string     setup_name;
+    string     where;
+
+    for (int power_up = 0; power_up < 2; power_up++) begin
+      for (int setup_edge = 1; setup_edge <= 3; setup_edge += 2) begin
+        reset_name = power_up ? "power-up" : "APB";
+        setup_name = (setup_edge == 1) ? "held by reset" : "after reset";
+        where      = $sformatf("start after %s reset (setup %s)", reset_name, setup_name);
+
+        // reset with mbist_mode high
+        @(negedge pclk);
+        presetn = 1'b0;
+        if (power_up)
+          rst_n = 1'b0;
+        reg_ctrl         = 1;
+        reg_timeout      = 512;
+        reg_link_credits = 16;
+        repeat (5) @(posedge pclk);
+        #1.3;
+        presetn = 1'b1;
+        if (power_up) begin
+          rst_n = 1'b1;
+          model.load_credits(reg_link_credits);
+        end
+
+        // START as the first transfer
+        repeat (setup_edge - 1) @(posedge pclk);
+        bist_started    = 1'b1;
+        bist_restarting = 1'b1;
+        apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+        started = apb_done_edge;
+        if (error !== 1'b0)
+          model.fail($sformatf("%s: START ended with pslverr", where));
+        if (apb_waits != 3 - setup_edge)
+          model.fail($sformatf("%s: pready low %0d times in the START, expected %0d", where, apb_waits, 3 - setup_edge));
+        bist_check_busy(where);
+        bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
+        wait_config(where);
+      end
+    end
+  endtask
+
+  // A START written while only the core is in reset waits for the release. A
+  // second one, whose core reset also takes the block out of BIST mode, must
+  // start nothing.
+  task automatic start_in_reset(bit [31:0] expected_fail);
+    bit [31:0] data;
+    bit [31:0] ignored;
+    bit        error;
+    longint    released;
+    int        waited;
+    string     where;
+
+    // held over the reset
+    where = "start in core reset";
+    tick();
+    rst_n = 1'b0;
+    tick(8);
+    apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+    if (error !== 1'b0)
+      model.fail($sformatf("%s: START ended with pslverr", where));
+    bist_started = 1'b1;
+    for (int k = 0; k < 3; k++) begin
+      apb_read(ADDR_BIST_STATUS, data);
+      if (data !== 32'd1)
+        model.fail($sformatf("%s: BIST_STATUS %08h on read %0d while the core is in reset", where, data, k + 1));
+      if (mbist_done !== 1'b0)
+        model.fail($sformatf("%s: mbist_done %b while the core is in reset", where, mbist_done));
+    end
+    tick();
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    model.load_credits(reg_link_credits);
+    tick();
+    released = release_edge;
+    bist_check_end(expected_fail, released, BIST_LIMIT, where);
+    wait_config(where);
+
+    // mbist_mode falls in the same reset
+    where = "start in core reset with mbist_mode falling";
+    tick();
+    rst_n = 1'b0;
+    tick(4);
+    apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+    if (error !== 1'b0)
+      model.fail($sformatf("%s: START ended with pslverr", where));
+    apb_read(ADDR_BIST_STATUS, data);
+    if (data !== 32'd1)
+      model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
+    mbist_mode = 1'b0;
+    tick(4);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    model.load_credits(reg_link_credits);
+    tick();
+    released = release_edge;
+    wait_ready(where);
+    data   = 32'd1;
+    waited = 0;
+    while (data !== 32'd0 && waited < 20) begin
+      apb_read(ADDR_BIST_STATUS, data);
+      waited++;
+    end
+    if (data !== 32'd0)
+      model.fail($sformatf("%s: BIST_STATUS %08h after the release", where, data));
+
+    // the pins stay low for as long as a run would take
+    while (cycle < released + BIST_RUN_CYCLES + 100) begin
+      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
+        model.fail($sformatf("%s: mbist_done %b mbist_fail %b %0d cycles after the release", where, mbist_done,
+                             mbist_fail, cycle - released));
+        break;
+      end
+      tick();
+    end
+    apb_read(ADDR_BIST_STATUS, data);
+    if (data !== 32'd0)
+      model.fail($sformatf("%s: BIST_STATUS %08h a run's length after the release", where, data));
+    wait_config(where);
+  endtask
+
   task automatic run_registers();
     bit [31:0] data;
     bit [31:0] ignored;
@@ -2167,6 +2421,15 @@
         run_resets();
       end
       "cases":     run_cases();
+      "start_after_reset": begin
+        enter_bist_mode();
+        start_after_reset(planted_fault_bits());
+      end
+      "credit_release": credit_release();
+      "start_in_reset": begin
+        enter_bist_mode();
+        start_in_reset(planted_fault_bits());
+      end
       default:     model.fail($sformatf("unknown test %s", test_name));
     endcase
     drain(2000, "end of run");
