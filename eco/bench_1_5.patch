--- a/tb/rcp_tb.sv
+++ b/tb/rcp_tb.sv
@@ -8,6 +8,8 @@
   // CLOCKS AND RESETS
   real  period_ns = 1.0;
   real  apb_half_ns = 5.015;     // 10.03 ns, so the APB phase drifts against the core clock
+  real  pclk_stretch_ns = 0.0;   // added once to the low phase of pclk that ends next
+  realtime pclk_fall_time = 0.0;
   logic clk = 1'b0;
   logic pclk = 1'b0;
   logic rst_n = 1'b0;
@@ -78,7 +80,17 @@
 
   initial begin
     #3.3;
-    forever #(apb_half_ns) pclk = ~pclk;
+    forever begin
+      #(apb_half_ns);
+      if (pclk_stretch_ns > 0.0) begin
+        #(pclk_stretch_ns);
+        pclk_stretch_ns = 0.0;
+      end
+      pclk = 1'b1;
+      #(apb_half_ns);
+      pclk = 1'b0;
+      pclk_fall_time = $realtime;
+    end
   end
 
   // REGISTER MAP
@@ -91,12 +103,18 @@
   localparam bit [11:0] ADDR_BIST_STATUS  = 12'h024;
   localparam bit [11:0] ADDR_BIST_FAIL    = 12'h028;
   localparam bit [11:0] ADDR_BIST_CYCLES  = 12'h02C;
-  localparam bit [31:0] ID_VALUE          = 32'h5243_5002;   // revision 0x02 from release 1.4
+  localparam bit [31:0] ID_VALUE          = 32'h5243_5003;   // revision 0x03 from release 1.5
 
   localparam int  CREDIT_DELAY    = 4;
   localparam int  BIST_LIMIT      = 6000;
   localparam int  BIST_RUN_CYCLES = 2577;
-  localparam real WATCHDOG_NS     = 400_000.0;
+  localparam real WATCHDOG_NS     = 2_000_000.0;
+  localparam int  SWEEP_NS        = 63;      // START offsets of the sweeps, two poll rounds and more
+  localparam int  FAULT_SWEEP_STEP = 16;     // offsets 0, 16, 32 and 48 in the runs with a planted fault
+  localparam int  RESTART_FIRST_NS = 21;     // second START of the restart sweep, after the first
+  localparam int  RESTART_NS      = 105;     // restart offsets, past the end of release 1.4's window
+  localparam int  HANDSHAKE_EDGES = 150;     // a start held behind a busy handshake, at most
+  localparam int  NO_RUN_EDGES    = 300;     // watched after a run for one that must not follow
 
   // BENCH STATE
   rcp_model::scoreboard model;
@@ -123,6 +141,7 @@
   longint    last_accept_edge[1024];
   longint    last_request_edge = -1;
   longint    apb_done_edge = 0;
+  realtime   apb_done_time = 0.0;
   longint    contention_until = -1;
   int        apb_waits = 0;
 
@@ -130,6 +149,8 @@
   bit        bist_started = 1'b0;    // since the last core reset
   bit        bist_done_held = 1'b0;  // mbist_done must stay high until the next start
   bit        bist_restarting = 1'b0; // a start was written, mbist_done may fall
+  longint    done_rise_edge = -1;    // last edge at which mbist_done rose
+  longint    run_edges = -1;         // from a START's landing to the rise of mbist_done
 
   // link model
   bit      link_hold = 1'b0;
@@ -270,6 +291,9 @@
     end
   end
 
+  always @(posedge mbist_done)
+    done_rise_edge = cycle;
+
   // The block must drop its ready outputs as soon as the core reset is asserted.
   always @(negedge rst_n) begin
     if (core_checks) begin
@@ -465,8 +489,14 @@
 
   task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] read_data,
                             output bit error);
-    int waits;
     @(negedge pclk);
+    apb_access_now(write, addr, data, read_data, error);
+  endtask
+
+  // The same transfer with its setup phase from the present pclk fall
+  task automatic apb_access_now(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] read_data,
+                                output bit error);
+    int waits;
     psel    = 1'b1;
     penable = 1'b0;
     pwrite  = write;
@@ -488,6 +518,7 @@
     read_data     = prdata;
     error         = pslverr;
     apb_done_edge = cycle;
+    apb_done_time = $realtime;
     @(negedge pclk);
     psel    = 1'b0;
     penable = 1'b0;
@@ -1656,7 +1687,7 @@
   endtask
 
   // BUSY on the first read after an accepted START, and mbist_done low
-  task automatic bist_check_busy(string where);
+  task automatic bist_check_busy(string where, int limit = 100);
     bit [31:0] data;
     int        waited;
 
@@ -1664,7 +1695,7 @@
     if (data !== 32'd1)
       model.fail($sformatf("%s: BIST_STATUS %08h on the first read after START", where, data));
     waited = 0;
-    while (mbist_done === 1'b1 && waited < 100) begin
+    while (mbist_done === 1'b1 && waited < limit) begin
       tick();
       waited++;
     end
@@ -1672,8 +1703,10 @@
       model.fail($sformatf("%s: mbist_done still %b after START", where, mbist_done));
   endtask
 
-  // Waits up to limit cycles for mbist_done and checks the pins and the registers.
-  task automatic bist_check_end(bit [31:0] expected_fail, longint started, int limit, string where);
+  // Waits up to limit cycles for mbist_done and checks the pins and the registers. The run must have
+  // begun between 2 edges before started and slack edges after it.
+  task automatic bist_check_end(bit [31:0] expected_fail, longint started, int limit, string where,
+                                int slack = 40);
     bit [31:0] data;
     longint    finished;
     int        waited;
@@ -1685,7 +1718,7 @@
       tick();
       waited++;
     end
-    finished = cycle;
+    finished = (mbist_done === 1'b1) ? done_rise_edge : cycle;
     if (mbist_done !== 1'b1)
       model.fail($sformatf("%s: mbist_done never rose", where));
     if (mbist_fail !== (expected_fail != 0))
@@ -1706,7 +1739,7 @@
     $display("FIGURE bist_cycles %0d", data);
     if (data !== BIST_RUN_CYCLES)
       model.fail($sformatf("%s: BIST_CYCLES %0d, expected %0d", where, data, BIST_RUN_CYCLES));
-    if (longint'(data) > finished - started + 2 || longint'(data) + 40 < finished - started)
+    if (longint'(data) > finished - started + 2 || longint'(data) + slack < finished - started)
       model.fail($sformatf("%s: BIST_CYCLES %0d, but done came %0d cycles after the start",
                            where, data, finished - started));
     if (mbist_done !== 1'b1 || mbist_fail !== (expected_fail != 0))
@@ -1731,8 +1764,12 @@
     bit [31:0] data;
     bit [31:0] expected_fail;
     bit [9:0]  offered[8];
+    int        step;
 
+    // The runs with a planted fault take a few offsets of each sweep and leave out the review cases,
+    // to keep the three BIST runs short.
     expected_fail = planted_fault_bits();
+    step          = (expected_fail == 0) ? 1 : FAULT_SWEEP_STEP;
 
     // START is ignored outside BIST mode
     apb_write(ADDR_BIST_CTRL, 32'd1);
@@ -1775,8 +1812,11 @@
     bist_run(expected_fail, 1'b1, "bist");
     bist_run(expected_fail, 1'b0, "second bist");
     start_after_reset(expected_fail);
-    start_after_done(expected_fail);
-    start_in_core_reset(expected_fail);
+    start_after_done(expected_fail, step);
+    start_in_core_reset(expected_fail, step);
+    restart_in_core_reset(expected_fail, step);
+    if (expected_fail == 0)
+      review_cases(expected_fail);
     start_in_reset(expected_fail);
 
     // BIST mode ends in a core reset, which clears the results
@@ -1950,83 +1990,158 @@
     wait_config(where);
   endtask
 
-  // START in the poll round after mbist_done rises, before BIST_STATUS shows DONE, and on past that
-  // edge. Each case runs once to get a rising mbist_done, then writes START with its setup phase at
-  // the given pclk fall after the rise (0 is the first transfer after it), and the new run must
-  // start and finish as any other.
-  task automatic start_after_done(bit [31:0] expected_fail);
-    localparam int LAST_OFFSET = 5;
+  // START PLACEMENT
+  // Time of the clk rising edge that the monitor counts as edge n
+  function automatic realtime edge_time(longint n);
+    return (real'(n) - 0.5) * period_ns;
+  endfunction
+
+  // Writes 1 to BIST_CTRL with its access phase ending at a pclk edge placed at time at. The next low
+  // phase of pclk is stretched by less than a period to place it, so every later pclk edge, the
+  // status poll's included, moves with the write against clk. Called at a pclk fall, the setup phase
+  // may start at once, so at can be two periods after the end of the last transfer.
+  task automatic bist_start_at(realtime at, string where);
     bit [31:0] ignored;
     bit        error;
-    longint    started;
-    realtime   rose;
-    int        waited;
-    string     where;
+    real       period;
+    realtime   rise;
+    int        periods;
+    int        fewest;
+
+    period = 2.0 * apb_half_ns;
+    if (pclk !== 1'b0)
+      @(negedge pclk);
+    rise    = pclk_fall_time + apb_half_ns;
+    fewest  = ($realtime == pclk_fall_time) ? 1 : 2;
+    periods = int'($floor((at - rise) / period));
+    if (periods < fewest) begin
+      model.fail($sformatf("%s: START cannot land %0.2f ns from now", where, at - $realtime));
+      periods = fewest;
+    end
+    pclk_stretch_ns = at - rise - real'(periods) * period;
+    if (pclk_stretch_ns < 0.0)
+      pclk_stretch_ns = 0.0;
+    repeat (periods - 1) @(negedge pclk);
+    apb_access_now(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+    if (error !== 1'b0)
+      model.fail($sformatf("%s: START ended with pslverr", where));
+    if (apb_done_time - at > 0.01 || at - apb_done_time > 0.01)
+      model.fail($sformatf("%s: START landed at %0.3f ns, placed at %0.3f ns", where, apb_done_time, at));
+  endtask
 
-    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
-      where = $sformatf("start %0d pclk after mbist_done", offset);
+  // A start written while an earlier one's handshake is busy is held until that handshake ends, up
+  // to two poll lags of 8 clk plus 8 pclk cycles after it lands. Where that bound is later than the
+  // release of a core reset, the window in which the held run must begin widens to it.
+  function automatic int held_slack(realtime landed, longint released);
+    realtime latest;
+    latest = landed + 2.0 * (8.0 * period_ns + 16.0 * apb_half_ns);
+    if (latest <= edge_time(released))
+      return 40;
+    return 40 + int'($ceil((latest - edge_time(released)) / period_ns));
+  endfunction
+
+  // START TESTS
+  // Edges from a START's landing to the rise of mbist_done, from one whole run
+  task automatic measure_run(bit [31:0] expected_fail);
+    longint landed;
+    int     waited;
+
+    bist_started    = 1'b1;
+    bist_restarting = 1'b1;
+    bist_start_at(edge_time(cycle + 40) + period_ns / 4.0, "opening run");
+    landed = apb_done_edge;
+    bist_check_busy("opening run");
+    waited = 0;
+    while (mbist_done !== 1'b1 && waited < 2 * BIST_LIMIT) begin
+      tick();
+      waited++;
+    end
+    run_edges = done_rise_edge - landed;
+    bist_check_end(expected_fail, landed, 2 * BIST_LIMIT, "opening run");
+  endtask
+
+  // START landing 0.25 to 62.25 ns after mbist_done rises, in 1 ns steps. With the length of a run
+  // measured once, the rise of each run is known ahead and the write is placed against it, the pclk
+  // edges moving with it.
+  task automatic start_after_done(bit [31:0] expected_fail, int step);
+    longint  landed;
+    longint  rise_edge;
+    longint  started;
+    realtime at;
+    int      waited;
+    string   where;
+
+    if (run_edges < 0)
+      measure_run(expected_fail);
+
+    for (int offset = 0; offset < SWEEP_NS; offset += step) begin
+      where = $sformatf("start %0d ns after mbist_done", offset);
 
       // a run whose end opens the case
       bist_started    = 1'b1;
       bist_restarting = 1'b1;
-      apb_write(ADDR_BIST_CTRL, 32'd1);
+      bist_start_at(edge_time(cycle + 40) + period_ns / 4.0, {where, ", first run"});
+      landed = apb_done_edge;
       bist_check_busy({where, ", first run"});
-      waited = 0;
-      while (mbist_done !== 1'b1 && waited < 2 * BIST_LIMIT) begin
+      rise_edge = landed + run_edges;
+      while (cycle < rise_edge - 100 && mbist_done !== 1'b1)
         tick();
-        waited++;
-      end
-      if (mbist_done !== 1'b1) begin
-        model.fail($sformatf("%s: mbist_done never rose in the first run", where));
-        continue;
-      end
-      rose = $realtime - period_ns / 4.0;
 
-      // START at the offset
-      repeat (offset) @(negedge pclk);
-      bist_restarting = 1'b1;
-      apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+      // START at the offset, with mbist_done allowed to fall once it has risen
+      at = edge_time(rise_edge) + period_ns / 4.0 + offset;
+      fork
+        begin
+          waited = 0;
+          while (mbist_done !== 1'b1 && waited < 200) begin
+            tick();
+            waited++;
+          end
+          bist_restarting = 1'b1;
+        end
+        bist_start_at(at, where);
+      join
       started = apb_done_edge;
-      if (error !== 1'b0)
-        model.fail($sformatf("%s: START ended with pslverr", where));
-      $display("NOTE %s: START ended %0.1f ns after mbist_done rose", where, $realtime - apb_half_ns - rose);
+      if (done_rise_edge != rise_edge)
+        model.fail($sformatf("%s: mbist_done rose %0d edges after the first START, %0d in the opening run", where,
+                             done_rise_edge - landed, run_edges));
+      $display("NOTE %s: START landed %0.2f ns after mbist_done rose", where, apb_done_time - edge_time(done_rise_edge));
       bist_check_busy(where);
       bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
     end
   endtask
 
-  // A core reset in mid-run, with START written at the given pclk fall after rst_n falls, the first
-  // poll round of the reset included. The start is held, BUSY reads 1 in the reset, and the run
-  // starts when the core leaves reset.
-  task automatic start_in_core_reset(bit [31:0] expected_fail);
-    localparam int LAST_OFFSET = 5;
+  // A core reset in mid-run, with START landing 1 to 63 ns after rst_n falls, in 1 ns steps.
+  // The start is held, BUSY reads 1 in the reset, and the run starts when the core leaves reset.
+  task automatic start_in_core_reset(bit [31:0] expected_fail, int step);
     bit [31:0] data;
-    bit [31:0] ignored;
-    bit        error;
     longint    released;
+    longint    fall_edge;
     realtime   fell;
     string     where;
 
-    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
-      where = $sformatf("start %0d pclk into a core reset in mid-run", offset);
+    for (int offset = 0; offset < SWEEP_NS; offset += step) begin
+      where = $sformatf("start %0d ns into a core reset in mid-run", offset);
 
       // a run to stop
       bist_started    = 1'b1;
       bist_restarting = 1'b1;
       apb_write(ADDR_BIST_CTRL, 32'd1);
       bist_check_busy({where, ", first run"});
-      tick(500);
+      tick(100);
       if (mbist_done !== 1'b0)
         model.fail($sformatf("%s: mbist_done %b in mid-run", where, mbist_done));
 
       // START in the reset
-      rst_n = 1'b0;
-      fell  = $realtime;
-      repeat (offset) @(negedge pclk);
-      apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
-      if (error !== 1'b0)
-        model.fail($sformatf("%s: START ended with pslverr", where));
-      $display("NOTE %s: START ended %0.1f ns after rst_n fell", where, $realtime - apb_half_ns - fell);
+      fall_edge = cycle + 40;
+      fell      = edge_time(fall_edge) + period_ns / 4.0;
+      fork
+        begin
+          tick(int'(fall_edge - cycle));
+          rst_n = 1'b0;
+        end
+        bist_start_at(fell + 1.0 + offset, where);
+      join
+      $display("NOTE %s: START landed %0.2f ns after rst_n fell", where, apb_done_time - fell);
       bist_started = 1'b1;
       apb_read(ADDR_BIST_STATUS, data);
       if (data !== 32'd1)
@@ -2047,21 +2162,20 @@
     end
   endtask
 
-  // A core reset cuts short a run that START began a few pclk cycles before, and START is written
-  // again in the reset. The second start must be held like any other, whatever the polled copy
-  // still shows of the first.
-  task automatic restart_in_core_reset(bit [31:0] expected_fail);
-    localparam int LAST_GAP = 12;
+  // START, rst_n low 6 ns later, once the core has taken it, and START again in the reset, landing
+  // 21 to 125 ns after the first in 1 ns steps, past both ends of the window in which release 1.4 lost
+  // it (about 30 to 110 ns, with the poll phase). The run that the reset stopped must be
+  // followed by a whole run after it, whatever the polled copy still shows of the first handshake.
+  task automatic restart_in_core_reset(bit [31:0] expected_fail, int step);
     bit [31:0] data;
-    bit [31:0] ignored;
-    bit        error;
     int        errors_before;
     longint    released;
     realtime   first;
+    realtime   second;
     string     where;
 
-    for (int gap = 0; gap <= LAST_GAP; gap++) begin
-      where = $sformatf("restart, rst_n %0d pclk after the first START", gap);
+    for (int offset = 0; offset < RESTART_NS; offset += step) begin
+      where = $sformatf("restart %0d ns after the first START", RESTART_FIRST_NS + offset);
 
       // The first START must see mbist_done high, so that its fall is checked too. After a case
       // that failed, a plain run restores that.
@@ -2069,21 +2183,24 @@
         bist_run(expected_fail, 1'b0, {where, ", opening run"});
       errors_before = model.errors;
 
-      // the run to cut short
+      // the run to cut short, and the second START in the reset
       bist_started    = 1'b1;
       bist_restarting = 1'b1;
-      apb_write(ADDR_BIST_CTRL, 32'd1);
-      first = $realtime - apb_half_ns;
-
-      // second START in the reset
-      repeat (gap) @(negedge pclk);
-      #1.0;
-      rst_n = 1'b0;
-      apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
-      if (error !== 1'b0)
-        model.fail($sformatf("%s: START ended with pslverr", where));
+      first = edge_time(cycle + 40) + period_ns / 4.0;
+      fork
+        begin
+          bist_start_at(first, {where, ", first START"});
+          bist_start_at(first + RESTART_FIRST_NS + offset, where);
+        end
+        begin
+          #(first + 6.0 - $realtime);
+          rst_n = 1'b0;
+        end
+      join
       bist_started = 1'b1;
-      $display("NOTE %s: second START ended %0.1f ns after the first", where, $realtime - apb_half_ns - first);
+      second = apb_done_time;
+      $display("NOTE %s: second START landed %0.2f ns after the first, %0.2f ns into the reset", where,
+               second - first, second - first - 6.0);
       apb_read(ADDR_BIST_STATUS, data);
       if (data !== 32'd1)
         model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
@@ -2101,7 +2218,8 @@
       apb_read(ADDR_BIST_STATUS, data);
       if (data !== 32'd1)
         model.fail($sformatf("%s: BIST_STATUS %08h on the first read after the release", where, data));
-      bist_check_end(expected_fail, released, BIST_LIMIT, where);
+      bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(second, released));
+      $display("NOTE %s: the held run began %0d edges after the release", where, done_rise_edge - BIST_RUN_CYCLES - released);
       wait_config(where);
 
       // The bench prints only the first 30 failures, so each case reports its own count.
@@ -2109,6 +2227,385 @@
     end
   endtask
 
+  // REVIEW CASES
+  // No run may follow the one just checked: mbist_done stays high for longer than two handshakes.
+  task automatic check_no_second_run(bit [31:0] expected_fail, string where);
+    bit [31:0] data;
+
+    for (int k = 0; k < NO_RUN_EDGES; k++) begin
+      if (mbist_done !== 1'b1) begin
+        model.fail($sformatf("%s: mbist_done fell %0d edges after the run ended, with no START since", where,
+                             cycle - done_rise_edge));
+        break;
+      end
+      tick();
+    end
+    apb_read(ADDR_BIST_STATUS, data);
+    if (data !== {29'd0, (expected_fail != 0), 2'b10})
+      model.fail($sformatf("%s: BIST_STATUS %08h after the run, with no START since", where, data));
+  endtask
+
+  // Pins low and BIST_STATUS 0 for as long as a run would take, where no run may start
+  task automatic check_no_run(longint released, string where);
+    bit [31:0] data;
+    realtime   start;
+
+    bist_started = 1'b0;
+    start = $realtime;
+    data  = 32'd1;
+    while (data !== 32'd0 && $realtime - start < 2.0 * (8.0 * period_ns + 16.0 * apb_half_ns))
+      apb_read(ADDR_BIST_STATUS, data);
+    if (data !== 32'd0)
+      model.fail($sformatf("%s: BIST_STATUS %08h two poll lags after the release", where, data));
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
+  endtask
+
+  task automatic release_core_reset();
+    tick();
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    model.load_credits(reg_link_credits);
+    tick();
+  endtask
+
+  task automatic apb_reset_pulse();
+    @(negedge pclk);
+    presetn          = 1'b0;
+    reg_ctrl         = 1;
+    reg_timeout      = 512;
+    reg_link_credits = 16;
+    repeat (4) @(posedge pclk);
+    #1.3;
+    presetn = 1'b1;
+  endtask
+
+  // A second START in each phase of the first one's handshake, with no reset: it meets the run in
+  // progress and is dropped, and that run ends as any other.
+  task automatic start_in_handshake(bit [31:0] expected_fail);
+    longint  started;
+    realtime first;
+    string   where;
+
+    for (int gap = 21; gap <= 121; gap += 50) begin
+      where = $sformatf("second START %0d ns after the first, no reset", gap);
+      bist_started    = 1'b1;
+      bist_restarting = 1'b1;
+      first = edge_time(cycle + 40) + period_ns / 4.0;
+      bist_start_at(first, {where, ", first START"});
+      started = apb_done_edge;
+      bist_start_at(first + gap, where);
+      $display("NOTE %s: dropped, as it meets the run in progress", where);
+      bist_check_busy(where);
+      bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
+      check_no_second_run(expected_fail, where);
+    end
+  endtask
+
+  // The restart with a core reset shorter than the handshake (3 ns and 30 ns around the second
+  // START), so that a held start outlives the reset.
+  task automatic restart_short_reset(bit [31:0] expected_fail);
+    bit [31:0] data;
+    longint    released;
+    realtime   first;
+    real       length;
+    string     where;
+
+    for (int lengths = 0; lengths < 2; lengths++) begin
+      for (int gap = 21; gap <= 101; gap += 40) begin
+        length = (lengths == 0) ? 3.0 : 30.0;
+        where  = $sformatf("restart %0d ns after the first START, in a %0.0f ns core reset", gap, length);
+        if (mbist_done !== 1'b1)
+          bist_run(expected_fail, 1'b0, {where, ", opening run"});
+
+        bist_started    = 1'b1;
+        bist_restarting = 1'b1;
+        first = edge_time(cycle + 40) + period_ns / 4.0;
+        fork
+          begin
+            bist_start_at(first, {where, ", first START"});
+            bist_start_at(first + gap, where);
+          end
+          begin
+            #(first + gap - length / 2.0 - $realtime);
+            rst_n = 1'b0;
+            #(length);
+            rst_n = 1'b1;
+            model.load_credits(reg_link_credits);
+          end
+        join
+        bist_started = 1'b1;
+        tick();
+        released = release_edge;
+        apb_read(ADDR_BIST_STATUS, data);
+        if (data !== 32'd1)
+          model.fail($sformatf("%s: BIST_STATUS %08h on the first read after the release", where, data));
+        bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(first + gap, released));
+        $display("NOTE %s: the held run began %0d edges after the release", where,
+                 done_rise_edge - BIST_RUN_CYCLES - released);
+        wait_config(where);
+      end
+    end
+  endtask
+
+  // START held behind a busy handshake in a core reset, with mbist_mode low for three pclk cycles in
+  // that reset. Released in BIST mode the start must run, and released with mbist_mode low it must
+  // not, and BUSY must clear.
+  task automatic mode_drop_pending(bit [31:0] expected_fail);
+    bit [31:0] data;
+    longint    released;
+    realtime   first;
+    string     where;
+
+    for (int released_low = 0; released_low < 2; released_low++) begin
+      where = released_low ? "START pending in a core reset, released with mbist_mode low" :
+                             "START pending in a core reset, mbist_mode low for 3 pclk";
+      bist_started    = 1'b1;
+      bist_restarting = 1'b1;
+      first = edge_time(cycle + 40) + period_ns / 4.0;
+      fork
+        begin
+          bist_start_at(first, {where, ", first START"});
+          bist_start_at(first + 31.0, where);
+        end
+        begin
+          #(first + 6.0 - $realtime);
+          rst_n = 1'b0;
+        end
+      join
+      bist_started = 1'b1;
+      apb_read(ADDR_BIST_STATUS, data);
+      if (data !== 32'd1)
+        model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
+      mbist_mode = 1'b0;
+      repeat (3) @(posedge pclk);
+      mbist_mode = !released_low;
+      release_core_reset();
+      released = release_edge;
+      if (!released_low) begin
+        bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(first + 31.0, released));
+        wait_config(where);
+      end else begin
+        check_no_run(released, where);
+        wait_config(where);
+        enter_bist_mode();
+      end
+    end
+  endtask
+
+  // An APB reset drops a start that has not reached the core: one pending behind a run in progress,
+  // and one held in a core reset. A new START then runs.
+  task automatic apb_reset_pending(bit [31:0] expected_fail);
+    bit [31:0] data;
+    bit [31:0] ignored;
+    bit        error;
+    longint    started;
+    longint    released;
+    realtime   first;
+    string     where;
+
+    // pending behind a run in progress
+    where = "START pending behind a run, then an APB reset";
+    bist_started    = 1'b1;
+    bist_restarting = 1'b1;
+    first = edge_time(cycle + 40) + period_ns / 4.0;
+    bist_start_at(first, {where, ", first START"});
+    started = apb_done_edge;
+    bist_start_at(first + 41.0, where);
+    apb_reset_pulse();
+    apb_read(ADDR_BIST_STATUS, data);
+    if (data !== 32'd0)
+      model.fail($sformatf("%s: BIST_STATUS %08h on the first read after the APB reset", where, data));
+    bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
+    check_no_second_run(expected_fail, where);
+    wait_config(where);
+    bist_run(expected_fail, 1'b0, {where, ", new START"});
+
+    // held in a core reset
+    where = "START held in a core reset, then an APB reset in it";
+    tick();
+    rst_n = 1'b0;
+    tick(8);
+    apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
+    if (error !== 1'b0)
+      model.fail($sformatf("%s: START ended with pslverr", where));
+    apb_read(ADDR_BIST_STATUS, data);
+    if (data !== 32'd1)
+      model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
+    apb_reset_pulse();
+    release_core_reset();
+    released = release_edge;
+    check_no_run(released, where);
+    wait_config(where);
+    bist_run(expected_fail, 1'b0, {where, ", new START"});
+  endtask
+
+  // Three STARTs within 200 ns: with no reset the later two meet the first one's run, and with a core
+  // reset after the first they are held and give one run after the release.
+  task automatic three_starts(bit [31:0] expected_fail);
+    bit [31:0] data;
+    longint    started;
+    longint    released;
+    realtime   first;
+    realtime   third;
+    string     where;
+
+    for (int reset = 0; reset < 2; reset++) begin
+      for (int gap = 0; gap <= 6; gap += reset ? 6 : 3) begin
+        where = $sformatf("three STARTs %0d pclk apart, %s", gap, reset ? "core reset after the first" : "no reset");
+        if (mbist_done !== 1'b1)
+          bist_run(expected_fail, 1'b0, {where, ", opening run"});
+        bist_started    = 1'b1;
+        bist_restarting = 1'b1;
+        first = edge_time(cycle + 40) + period_ns / 4.0;
+        fork
+          begin
+            bist_start_at(first, {where, ", first START"});
+            started = apb_done_edge;
+            repeat (2) begin
+              repeat (gap) @(negedge pclk);
+              apb_write(ADDR_BIST_CTRL, 32'd1);
+            end
+          end
+          begin
+            if (reset) begin
+              #(first + 6.0 - $realtime);
+              rst_n = 1'b0;
+            end
+          end
+        join
+        third = apb_done_time;
+        bist_started = 1'b1;
+        $display("NOTE %s: third START landed %0.2f ns after the first%s", where, third - first,
+                 reset ? "" : ", the later two dropped as they meet the run in progress");
+        if (!reset) begin
+          bist_check_busy(where);
+          bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
+        end else begin
+          apb_read(ADDR_BIST_STATUS, data);
+          if (data !== 32'd1)
+            model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
+          release_core_reset();
+          released = release_edge;
+          bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(third, released));
+          $display("NOTE %s: the held run began %0d edges after the release", where,
+                   done_rise_edge - BIST_RUN_CYCLES - released);
+        end
+        check_no_second_run(expected_fail, where);
+        if (reset)
+          wait_config(where);
+      end
+    end
+  endtask
+
+  // START landing 0.75, 1.75, 2.75 and 5.75 ns before mbist_done rises. It reaches the controller three clk edges
+  // after it lands, so it may meet the ending run and be dropped, or start a new run. Either way
+  // the outcome must be whole: the ending run's results and no run after, or a whole new run.
+  task automatic start_as_run_ends(bit [31:0] expected_fail);
+    longint  landed;
+    longint  rise_edge;
+    longint  started;
+    realtime at;
+    int      waited;
+    string   where;
+
+    if (run_edges < 0)
+      measure_run(expected_fail);
+    for (int early = 6; early >= 1; early -= (early > 3) ? 3 : 1) begin
+      where = $sformatf("start %0d ns before mbist_done", early);
+      bist_started    = 1'b1;
+      bist_restarting = 1'b1;
+      bist_start_at(edge_time(cycle + 40) + period_ns / 4.0, {where, ", first run"});
+      landed = apb_done_edge;
+      bist_check_busy({where, ", first run"});
+      rise_edge = landed + run_edges;
+      while (cycle < rise_edge - 100 && mbist_done !== 1'b1)
+        tick();
+
+      at = edge_time(rise_edge) + period_ns / 4.0 - early;
+      fork
+        begin
+          waited = 0;
+          while (mbist_done !== 1'b1 && waited < 200) begin
+            tick();
+            waited++;
+          end
+          bist_restarting = 1'b1;
+        end
+        bist_start_at(at, where);
+      join
+      started = apb_done_edge;
+      waited  = 0;
+      while (mbist_done === 1'b1 && waited < HANDSHAKE_EDGES) begin
+        tick();
+        waited++;
+      end
+      if (mbist_done !== 1'b1) begin
+        $display("NOTE %s: START landed %0.2f ns before mbist_done rose and started a new run", where,
+                 edge_time(rise_edge) - apb_done_time);
+        bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
+      end else begin
+        $display("NOTE %s: START landed %0.2f ns before mbist_done rose and was dropped, as it met the run",
+                 where, edge_time(rise_edge) - apb_done_time);
+        bist_check_end(expected_fail, landed, 2 * BIST_LIMIT, where);
+        check_no_second_run(expected_fail, where);
+      end
+    end
+  endtask
+
+  // START, a core reset of 8 cycles falling 1 to 121 ns after it, across the phases of its handshake,
+  // and START again as the first transfer after the release. Exactly one run follows: the first
+  // start's if the reset held it, else the second's.
+  task automatic core_reset_in_handshake(bit [31:0] expected_fail);
+    longint  released;
+    realtime first;
+    string   where;
+
+    for (int delay = 1; delay <= 121; delay += 40) begin
+      where = $sformatf("core reset %0d ns after START, START after the release", delay);
+      bist_started    = 1'b1;
+      bist_restarting = 1'b1;
+      first = edge_time(cycle + 40) + period_ns / 4.0;
+      fork
+        bist_start_at(first, {where, ", first START"});
+        begin
+          #(first + delay - $realtime);
+          rst_n = 1'b0;
+        end
+      join
+      tick(8);
+      release_core_reset();
+      released = release_edge;
+      apb_write(ADDR_BIST_CTRL, 32'd1);
+      bist_started = 1'b1;
+      $display("NOTE %s: second START landed %0.2f ns after the first", where, apb_done_time - first);
+      bist_check_busy(where, HANDSHAKE_EDGES);
+      bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(apb_done_time, released));
+      check_no_second_run(expected_fail, where);
+      wait_config(where);
+    end
+  endtask
+
+  // The cases of the review of the start handshake, in one sequence
+  task automatic review_cases(bit [31:0] expected_fail);
+    start_in_handshake(expected_fail);
+    three_starts(expected_fail);
+    start_as_run_ends(expected_fail);
+    core_reset_in_handshake(expected_fail);
+    restart_short_reset(expected_fail);
+    apb_reset_pending(expected_fail);
+    mode_drop_pending(expected_fail);
+  endtask
+
   task automatic run_registers();
     bit [31:0] data;
     bit [31:0] ignored;
@@ -2593,15 +3090,43 @@
       end
       "start_after_done": begin
         enter_bist_mode();
-        start_after_done(planted_fault_bits());
+        start_after_done(planted_fault_bits(), 1);
       end
       "start_in_core_reset": begin
         enter_bist_mode();
-        start_in_core_reset(planted_fault_bits());
+        start_in_core_reset(planted_fault_bits(), 1);
       end
       "restart_in_core_reset": begin
         enter_bist_mode();
-        restart_in_core_reset(planted_fault_bits());
+        restart_in_core_reset(planted_fault_bits(), 1);
+      end
+      "start_in_handshake": begin
+        enter_bist_mode();
+        start_in_handshake(planted_fault_bits());
+      end
+      "three_starts": begin
+        enter_bist_mode();
+        three_starts(planted_fault_bits());
+      end
+      "start_as_run_ends": begin
+        enter_bist_mode();
+        start_as_run_ends(planted_fault_bits());
+      end
+      "core_reset_in_handshake": begin
+        enter_bist_mode();
+        core_reset_in_handshake(planted_fault_bits());
+      end
+      "restart_short_reset": begin
+        enter_bist_mode();
+        restart_short_reset(planted_fault_bits());
+      end
+      "apb_reset_pending": begin
+        enter_bist_mode();
+        apb_reset_pending(planted_fault_bits());
+      end
+      "mode_drop_pending": begin
+        enter_bist_mode();
+        mode_drop_pending(planted_fault_bits());
       end
       default:     model.fail($sformatf("unknown test %s", test_name));
     endcase
