// Self-checking top-level testbench of the snoop-response packer.
`timescale 1ns/1ps

module rcp_tb;

  import rcp_model::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.0;
  real  apb_half_ns = 5.015;     // 10.03 ns, so the APB phase drifts against the core clock
  real  pclk_stretch_ns = 0.0;   // added once to the low phase of pclk that ends next
  realtime pclk_fall_time = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // DUT PORTS
  logic [7:0]   ing_valid = '0;
  logic [511:0] ing_data = '0;
  logic [7:0]   ing_ready;
  logic         req_valid = 1'b0;
  logic [63:0]  req_data = '0;
  logic         req_ready;
  logic         flit_valid;
  logic [255:0] flit_data;
  logic         credit_valid = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         mbist_mode = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  rcp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_ready    (ing_ready),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .credit_valid (credit_valid),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .mbist_mode   (mbist_mode),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever begin
      #(apb_half_ns);
      if (pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
      pclk = 1'b1;
      #(apb_half_ns);
      pclk = 1'b0;
      pclk_fall_time = $realtime;
    end
  end

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_CTRL         = 12'h004;
  localparam bit [11:0] ADDR_TIMEOUT      = 12'h008;
  localparam bit [11:0] ADDR_LINK_CREDITS = 12'h00C;
  localparam bit [11:0] ADDR_STATUS       = 12'h010;
  localparam bit [11:0] ADDR_BIST_CTRL    = 12'h020;
  localparam bit [11:0] ADDR_BIST_STATUS  = 12'h024;
  localparam bit [11:0] ADDR_BIST_FAIL    = 12'h028;
  localparam bit [11:0] ADDR_BIST_CYCLES  = 12'h02C;
  localparam bit [31:0] ID_VALUE          = 32'h5243_5004;   // revision 0x04

  localparam int  CREDIT_DELAY    = 4;
  localparam int  BIST_LIMIT      = 6000;
  localparam int  BIST_RUN_CYCLES = 2577;
  localparam real WATCHDOG_NS     = 2_000_000.0;
  localparam int  SWEEP_NS        = 63;      // START offsets of the sweeps, two poll rounds and more
  localparam int  FAULT_SWEEP_STEP = 16;     // offsets 0, 16, 32 and 48 in the runs with a planted fault
  localparam int  RESTART_FIRST_NS = 21;     // second START of the restart sweep, after the first
  localparam int  RESTART_NS      = 105;     // restart offsets, past the end of release 1.4's window
  localparam int  HANDSHAKE_EDGES = 150;     // a start held behind a busy handshake, at most
  localparam int  NO_RUN_EDGES    = 300;     // watched after a run for one that must not follow

  // BENCH STATE
  rcp_model::scoreboard model;
  string   test_name = "";
  longint  cycle = 0;
  bit      core_checks = 1'b0;
  bit      apb_checks = 1'b0;
  int      apb_edges_out_of_reset = 0;
  bit      previous_rst_n = 1'b0;
  longint  release_edge = 0;
  longint  ports_open_edge = -1;    // edge at which every ing_ready rose after the last core reset

  // register values the APB side must hold
  int      reg_ctrl = 1;
  int      reg_timeout = 512;
  int      reg_link_credits = 16;

  // ingress and request queues
  bit [63:0] port_queue[8][$];
  bit        port_taken[8];
  bit [63:0] request_queue[$];
  bit        request_taken = 1'b0;
  int        at_ports[1024];
  longint    last_accept_edge[1024];
  longint    last_request_edge = -1;
  longint    apb_done_edge = 0;
  realtime   apb_done_time = 0.0;
  longint    contention_until = -1;
  bit        landing_open = 1'b0;    // partials are opened while the configuration crosses
  int        landing_opened = 0;
  int        apb_waits = 0;

  // BIST results the block may show
  bit        bist_started = 1'b0;    // since the last core reset
  bit        bist_done_held = 1'b0;  // mbist_done must stay high until the next start
  bit        bist_restarting = 1'b0; // a start was written, mbist_done may fall
  longint    done_rise_edge = -1;    // last edge at which mbist_done rose
  longint    run_edges = -1;         // from a START's landing to the rise of mbist_done

  // link model
  bit      link_hold = 1'b0;
  int      link_held = 0;
  int      link_returning = 0;
  longint  credit_due[$];
  longint  flits_total = 0;

  // rate window
  bit      window_open = 1'b0;
  longint  window_cycles = 0;
  longint  window_responses = 0;
  longint  window_flits = 0;
  longint  window_offered = 0;
  longint  window_port_responses[8];

  // STREAM STATE
  // Modes: 0 off, 1 lane (p + cycle) mod 8 for port p, 2 random lanes, 3 fixed lane per port.
  int        stream_mode = 0;
  int        stream_gap_min = 2;
  int        stream_gap_max = 6;
  int        stream_expected_min = 2;
  int        stream_expected_max = 2;
  int        stream_lane_cap = 128;       // open transactions a lane may hold
  int        stream_port_lane[8];
  bit        stream_new_allowed = 1'b1;
  bit        stream_avoid_hash = 1'b0;
  bit [9:0]  stream_hash_avoided = '0;
  bit        stream_busy[1024];
  int        stream_left[1024];
  longint    stream_due[1024];
  bit [63:0] stream_responders[1024];
  bit [2:0]  stream_expected[1024];
  bit [9:0]  stream_hash[1024];
  bit [9:0]  lane_open[8][$];
  int        lane_pointer[8];

  function automatic void bench_init();
    model = new();
    for (int t = 0; t < 1024; t++) begin
      at_ports[t]          = 0;
      last_accept_edge[t]  = -1;
      stream_busy[t]       = 1'b0;
      stream_left[t]       = 0;
      stream_due[t]        = 0;
      stream_responders[t] = '0;
      stream_expected[t]   = '0;
      stream_hash[t]       = '0;
    end
    for (int p = 0; p < 8; p++) begin
      port_taken[p]            = 1'b0;
      window_port_responses[p] = 0;
      stream_port_lane[p]      = -1;
      lane_pointer[p]          = 0;
    end
  endfunction

  // CORE MONITOR
  // Everything is sampled at the rising edge, and the bench drives at the falling edge.
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (rst_n && !previous_rst_n)
      release_edge = cycle;
    previous_rst_n = rst_n;
    if (rst_n && ing_ready === 8'hFF && ports_open_edge < release_edge)
      ports_open_edge = cycle - 1;
    if ((ing_valid & ~ing_ready) != 8'd0)
      contention_until = cycle + 16;

    if (core_checks) begin
      if ($isunknown({ing_ready, req_ready, flit_valid, mbist_done, mbist_fail}))
        model.fail($sformatf("edge %0d: control output unknown: ing_ready %b req_ready %b flit_valid %b mbist %b%b",
                             cycle, ing_ready, req_ready, flit_valid, mbist_done, mbist_fail));
      if (!rst_n && (ing_ready != 8'd0 || req_ready || flit_valid))
        model.fail($sformatf("edge %0d: ready or flit_valid high during core reset", cycle));
      if (rst_n && cycle <= release_edge + 2 && (ing_ready != 8'd0 || req_ready))
        model.fail($sformatf("edge %0d: ready high %0d edges after the core reset was released",
                             cycle, cycle - release_edge));
      if (mbist_mode && (ing_ready != 8'd0 || req_ready || flit_valid))
        model.fail($sformatf("edge %0d: ready or flit_valid high in BIST mode", cycle));
      if (rst_n && mbist_fail === 1'b1 && mbist_done !== 1'b1)
        model.fail($sformatf("edge %0d: mbist_fail high without mbist_done", cycle));
      if (rst_n && !bist_started && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
        model.fail($sformatf("edge %0d: mbist_done %b mbist_fail %b with no BIST run since the core reset",
                             cycle, mbist_done, mbist_fail));
      if (rst_n && bist_done_held && mbist_done !== 1'b1) begin
        if (!bist_restarting)
          model.fail($sformatf("edge %0d: mbist_done fell before the next start", cycle));
        bist_done_held = 1'b0;
      end
      if (bist_restarting && mbist_done !== 1'b1)
        bist_restarting = 1'b0;
      if (rst_n && mbist_done === 1'b1 && !bist_restarting)
        bist_done_held = 1'b1;
      if (rst_n && flit_valid !== 1'b1 && flit_data !== 256'd0)
        model.fail($sformatf("edge %0d: flit_data %064h while flit_valid is low", cycle, flit_data));
    end

    if (core_checks && rst_n) begin
      // flits first: nothing accepted at this edge can be in them
      if (flit_valid === 1'b1) begin
        flits_total++;
        model.observe_flit(flit_data, cycle);
        if (window_open)
          window_flits++;
        if (link_hold)
          link_held++;
        else
          credit_due.push_back(cycle + longint'(CREDIT_DELAY));
      end
      model.observe_link(flit_valid === 1'b1, credit_valid, cycle);

      for (int p = 0; p < 8; p++) begin
        if (ing_valid[p] && ing_ready[p] === 1'b1) begin
          bit [63:0] data;
          data = ing_data[64*p +: 64];
          model.accept_response(data, p, cycle, cycle <= contention_until || stream_mode == 2);
          port_taken[p] = 1'b1;
          at_ports[data[9:0]]--;
          last_accept_edge[data[9:0]] = cycle;
          if (window_open) begin
            window_responses++;
            window_port_responses[p]++;
          end
        end
      end
      if (req_valid && req_ready === 1'b1) begin
        model.accept_request(req_data, cycle);
        request_taken     = 1'b1;
        last_request_edge = cycle;
      end
      if (window_open) begin
        window_cycles++;
        for (int p = 0; p < 8; p++)
          window_offered += ing_valid[p];
      end
    end
  end

  always @(posedge mbist_done)
    done_rise_edge = cycle;

  // The block must drop its ready outputs as soon as the core reset is asserted.
  always @(negedge rst_n) begin
    if (core_checks) begin
      #0.01;
      if (ing_ready !== 8'd0 || req_ready !== 1'b0 || flit_valid !== 1'b0)
        model.fail($sformatf("edge %0d: ready or flit_valid still high just after rst_n fell", cycle));
    end
  end

  // An APB reset sends the register defaults to the core.
  always @(negedge presetn)
    model.timeout_setting_written(1'b1, 512);

  // A core reset empties the block and the link layer with it.
  always @(negedge rst_n) begin
    model.reset_state();
    bist_started    = 1'b0;
    bist_done_held  = 1'b0;
    bist_restarting = 1'b0;
    credit_due.delete();
    link_held      = 0;
    link_returning = 0;
  end

  // CORE DRIVER
  always @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (port_taken[p]) begin
        void'(port_queue[p].pop_front());
        port_taken[p] = 1'b0;
      end
    end
    if (request_taken) begin
      void'(request_queue.pop_front());
      request_taken = 1'b0;
    end

    if (stream_mode != 0)
      stream_fill();

    for (int p = 0; p < 8; p++) begin
      if (port_queue[p].size() != 0) begin
        ing_valid[p]           = 1'b1;
        ing_data[64*p +: 64]   = port_queue[p][0];
      end else begin
        ing_valid[p]           = 1'b0;
        ing_data[64*p +: 64]   = {$urandom, $urandom};
      end
    end
    if (request_queue.size() != 0) begin
      req_valid = 1'b1;
      req_data  = request_queue[0];
    end else begin
      req_valid = 1'b0;
      req_data  = {$urandom, $urandom};
    end

    // link credits for the next edge
    credit_valid = 1'b0;
    if (rst_n) begin
      if (link_returning > 0) begin
        credit_valid = 1'b1;
        link_returning--;
      end else if (credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
        void'(credit_due.pop_front());
        credit_valid = 1'b1;
      end
    end
  end

  // APB MONITOR
  always @(posedge pclk) begin
    if (presetn)
      apb_edges_out_of_reset++;
    else
      apb_edges_out_of_reset = 0;

    if (apb_checks) begin
      if (!presetn && pready !== 1'b0)
        model.fail($sformatf("edge %0d: pready high during APB reset", cycle));
      if ($isunknown({pready, pslverr, prdata}))
        model.fail($sformatf("edge %0d: APB output unknown: pready %b pslverr %b prdata %h", cycle, pready, pslverr, prdata));
      if (!(psel && penable) && (prdata !== 32'd0 || pslverr !== 1'b0))
        model.fail($sformatf("edge %0d: prdata %08h pslverr %b outside an access phase", cycle, prdata, pslverr));
    end
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    model.fail($sformatf("watchdog: test %s still running at edge %0d", test_name, cycle));
    finish_run();
  end

  // SEQUENCING HELPERS
  // The sequence acts a quarter cycle after the rising edge, between the monitor and the driver.
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic send(int port, bit [9:0] txn_id, bit [5:0] responder, bit [2:0] state, bit [2:0] expected,
                      bit [9:0] addr_hash, bit [31:0] payload);
    port_queue[port].push_back(make_response(txn_id, responder, state, expected, addr_hash, payload));
    at_ports[txn_id]++;
  endtask

  task automatic send_request(bit [9:0] addr_hash, bit [63:0] data);
    data[31:22] = addr_hash;
    request_queue.push_back(data);
  endtask

  function automatic bit queues_empty();
    for (int p = 0; p < 8; p++)
      if (port_queue[p].size() != 0)
        return 0;
    return request_queue.size() == 0;
  endfunction

  function automatic bit block_empty();
    return queues_empty() && model.pending_total() == 0 && model.requests.size() == 0;
  endfunction

  // Waits until every queued item has been accepted and every accepted one has left.
  task automatic drain(int limit, string where);
    int waited;
    waited = 0;
    while (!block_empty() && waited < limit) begin
      tick();
      waited++;
    end
    if (block_empty() && !link_hold)
      model.timeout_bound_resting = 1'b0;
    if (!block_empty()) begin
      model.fail($sformatf("%s: not drained after %0d cycles", where, limit));
      model.report_pending(where);
      for (int p = 0; p < 8; p++)
        if (port_queue[p].size() != 0)
          model.fail($sformatf("%s: port %0d still holds %0d responses", where, p, port_queue[p].size()));
    end
  endtask

  task automatic check_expectations(string where);
    if (model.expectations_total() != 0) begin
      model.fail($sformatf("%s: %0d expected messages never came", where, model.expectations_total()));
      model.report_pending(where);
      model.drop_expectations();
    end
  endtask

  task automatic wait_ready(string where);
    int waited;
    int limit;
    limit   = 2 + 40 + int'($ceil(6.0 * 2.0 * apb_half_ns / period_ns)) + 4;
    waited  = 0;
    while (!(ing_ready === 8'hFF && req_ready === 1'b1) && waited < 4 * limit) begin
      tick();
      waited++;
    end
    if (!(ing_ready === 8'hFF && req_ready === 1'b1))
      model.fail($sformatf("%s: ports not ready %0d cycles after the reset", where, waited));
    else if (presetn && waited > limit)
      model.fail($sformatf("%s: ports ready %0d cycles after the reset, limit %0d", where, waited, limit));
  endtask

  // APB
  function automatic int register_value(bit [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID:           return ID_VALUE;
      ADDR_CTRL:         return reg_ctrl;
      ADDR_TIMEOUT:      return reg_timeout;
      ADDR_LINK_CREDITS: return reg_link_credits;
      default:           return 0;
    endcase
  endfunction

  function automatic bit register_exists(bit [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID, ADDR_CTRL, ADDR_TIMEOUT, ADDR_LINK_CREDITS, ADDR_STATUS,
      ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_BIST_FAIL, ADDR_BIST_CYCLES:
        return 1;
      default:
        return 0;
    endcase
  endfunction

  function automatic bit register_writable(bit [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_CTRL, ADDR_TIMEOUT, ADDR_LINK_CREDITS, ADDR_BIST_CTRL:
        return 1;
      default:
        return 0;
    endcase
  endfunction

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] read_data,
                            output bit error);
    @(negedge pclk);
    apb_access_now(write, addr, data, read_data, error);
  endtask

  // The same transfer with its setup phase from the present pclk fall
  task automatic apb_access_now(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] read_data,
                                output bit error);
    int waits;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < 200) begin
      if (presetn && apb_edges_out_of_reset > 3)
        model.fail($sformatf("edge %0d: APB wait state at address %03h", cycle, addr));
      waits++;
      @(posedge pclk);
    end
    if (pready !== 1'b1)
      model.fail($sformatf("edge %0d: APB access to %03h never completed", cycle, addr));
    apb_waits     = waits;
    read_data     = prdata;
    error         = pslverr;
    apb_done_edge = cycle;
    apb_done_time = $realtime;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 12'($urandom);
    pwdata  = $urandom;
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    apb_access(1'b0, addr, 32'd0, data, error);
    if (error !== !register_exists(addr))
      model.fail($sformatf("APB read of %03h: pslverr %b", addr, error));
    if (!register_exists(addr) && data !== 32'd0)
      model.fail($sformatf("APB read of unmapped %03h returned %08h", addr, data));
  endtask

  // Reads a register whose value the bench knows and compares it.
  task automatic apb_check(bit [11:0] addr, string where);
    bit [31:0] data;
    apb_read(addr, data);
    if (data !== register_value(addr))
      model.fail($sformatf("%s: register %03h reads %08h, expected %08h", where, addr, data, register_value(addr)));
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    apb_access(1'b1, addr, data, ignored, error);
    if (error !== !register_writable(addr))
      model.fail($sformatf("APB write of %08h to %03h: pslverr %b", data, addr, error));
    if (!error) begin
      case ({addr[11:2], 2'b00})
        ADDR_CTRL:         reg_ctrl = int'(data[0]);
        ADDR_TIMEOUT:      reg_timeout = int'(data[9:0]);
        ADDR_LINK_CREDITS: reg_link_credits = int'(data[7:0]);
        default: ;
      endcase
      if (register_writable(addr) && {addr[11:2], 2'b00} != ADDR_BIST_CTRL)
        model.timeout_setting_written(reg_ctrl[0], reg_timeout);
    end
  endtask

  // Polls STATUS until the core holds the current registers.
  task automatic wait_config(string where);
    bit [31:0] status;
    realtime   start;
    realtime   limit;
    start = $realtime;
    limit = 40.0 * period_ns + 6.0 * 2.0 * apb_half_ns + 4.0 * 2.0 * apb_half_ns;
    apb_read(ADDR_STATUS, status);
    while (status[1:0] != 2'b11 && $realtime - start < 4.0 * limit)
      apb_read(ADDR_STATUS, status);
    if (status[1:0] == 2'b11)
      model.timeout_settings_landed(cycle);
    if (status[1:0] != 2'b11)
      model.fail($sformatf("%s: STATUS stays %08h", where, status));
    else if ($realtime - start > limit)
      model.fail($sformatf("%s: configuration landed after %0.1f ns, limit %0.1f ns", where, $realtime - start, limit));
    if (status[31:2] != 30'd0)
      model.fail($sformatf("%s: STATUS unused bits set: %08h", where, status));
    tick();
  endtask

  // Programs the registers that the core uses and waits until they land.
  task automatic configure(int timeout, bit timeout_enable, int link_credits);
    apb_write(ADDR_CTRL, {31'd0, timeout_enable});
    apb_write(ADDR_TIMEOUT, timeout);
    apb_write(ADDR_LINK_CREDITS, link_credits);
    wait_config("configure");
    model.timeout_enabled = timeout_enable;
    model.timeout_floor   = (timeout == 0) ? 1 : timeout;
    model.timeout_ceiling = (timeout == 0) ? 1 : timeout;
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    tick();
    rst_n = 1'b0;
    tick(cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    wait_ready("core reset");
  endtask

  // Both domains from scratch, as at power-up.
  task automatic full_reset();
    rst_n   = 1'b0;
    presetn = 1'b0;
    stream_mode = 0;
    repeat (4) @(posedge clk);
    core_checks = 1'b1;
    repeat (3) @(posedge pclk);
    apb_checks = 1'b1;
    repeat (2) @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    reg_ctrl         = 1;
    reg_timeout      = 512;
    reg_link_credits = 16;
    tick(4);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    model.timeout_enabled = 1;
    model.timeout_floor   = 512;
    model.timeout_ceiling = 512;
    wait_ready("power-up reset");
    wait_config("power-up reset");
  endtask

  // STREAM GENERATOR
  function automatic bit stream_txn_free(bit [9:0] txn_id);
    return !stream_busy[txn_id] && at_ports[txn_id] == 0 && model.idle(txn_id);
  endfunction

  // An idle ID of the lane that neither the stream nor a queue holds.
  function automatic bit [9:0] free_txn(int lane);
    for (int row = 0; row < 128; row++) begin
      bit [9:0] txn_id;
      txn_id = txn_at(3'(lane), 7'(127 - row));
      if (stream_txn_free(txn_id))
        return txn_id;
    end
    model.fail($sformatf("no idle ID on lane %0d", lane));
    return 10'd0;
  endfunction

  function automatic bit [63:0] stream_response(bit [9:0] txn_id);
    bit [5:0] responder;
    responder = 6'($urandom);
    while (stream_responders[txn_id][responder])
      responder = responder + 6'd1;
    stream_responders[txn_id][responder] = 1'b1;
    return make_response(txn_id, responder, 3'($urandom), stream_expected[txn_id], stream_hash[txn_id], $urandom);
  endfunction

  // Next response for one lane: a due follow-up first, else a new transaction.
  function automatic bit stream_next(int lane, output bit [63:0] data);
    bit [9:0] txn_id;
    int       expected;
    if (lane_open[lane].size() != 0 && stream_due[lane_open[lane][0]] <= cycle) begin
      txn_id = lane_open[lane].pop_front();
      data   = stream_response(txn_id);
      stream_left[txn_id]--;
      if (stream_left[txn_id] > 0) begin
        stream_due[txn_id] = cycle + longint'(stream_gap_min + int'($urandom % (stream_gap_max - stream_gap_min + 1)));
        lane_open[lane].push_back(txn_id);
      end else begin
        stream_busy[txn_id] = 1'b0;
      end
      return 1;
    end
    if (!stream_new_allowed || lane_open[lane].size() >= stream_lane_cap)
      return 0;

    for (int i = 0; i < 128; i++) begin
      lane_pointer[lane] = (lane_pointer[lane] + 1) % 128;
      txn_id = txn_at(3'(lane), 7'(lane_pointer[lane]));
      if (stream_txn_free(txn_id)) begin
        expected = stream_expected_min + ($urandom % (stream_expected_max - stream_expected_min + 1));
        stream_busy[txn_id]       = 1'b1;
        stream_responders[txn_id] = '0;
        stream_expected[txn_id]   = 3'(expected);
        stream_hash[txn_id]       = 10'($urandom);
        if (stream_avoid_hash && stream_hash[txn_id] == stream_hash_avoided)
          stream_hash[txn_id] = stream_hash[txn_id] + 10'd1;
        data = stream_response(txn_id);
        stream_left[txn_id] = expected - 1;
        if (stream_left[txn_id] > 0) begin
          stream_due[txn_id] = cycle + longint'(stream_gap_min + int'($urandom % (stream_gap_max - stream_gap_min + 1)));
          lane_open[lane].push_back(txn_id);
        end else begin
          stream_busy[txn_id] = 1'b0;
        end
        return 1;
      end
    end
    return 0;
  endfunction

  // In the evenly spread mode a new head takes a lane that no other head holds,
  // so a port that was kept waiting does not make two heads collide.
  function automatic void stream_fill();
    bit [63:0] data;
    bit [7:0]  lane_held;
    int        lane;
    lane_held = 8'd0;
    for (int p = 0; p < 8; p++)
      if (port_queue[p].size() != 0)
        lane_held[home_lane(port_queue[p][0][9:0])] = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (port_queue[p].size() != 0)
        continue;
      case (stream_mode)
        1: begin
          lane = (p + int'(cycle)) % 8;
          for (int i = 0; i < 8 && lane_held[lane]; i++)
            lane = (lane + 1) % 8;
        end
        2:       lane = $urandom % 8;
        default: lane = stream_port_lane[p];
      endcase
      if (lane < 0)
        continue;
      if (stream_next(lane, data)) begin
        port_queue[p].push_back(data);
        at_ports[data[9:0]]++;
        lane_held[lane] = 1'b1;
      end
    end
  endfunction

  // Stops new transactions and lets the open ones finish.
  task automatic stream_finish(int limit);
    int waited;
    int open;
    stream_new_allowed = 1'b0;
    waited = 0;
    open   = 1;
    while (waited < limit) begin
      open = 0;
      for (int l = 0; l < 8; l++)
        open += lane_open[l].size();
      if (open == 0)
        break;
      tick();
      waited++;
    end
    stream_mode        = 0;
    stream_new_allowed = 1'b1;
    if (open != 0)
      model.fail($sformatf("stream: %0d transactions still open after %0d cycles", open, limit));
  endtask

  // A core reset loses the stream's half-sent transactions.
  function automatic void stream_forget();
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < lane_open[l].size(); i++)
        stream_busy[lane_open[l][i]] = 1'b0;
      lane_open[l].delete();
    end
  endfunction

  function automatic void window_start();
    window_open      = 1'b1;
    window_cycles    = 0;
    window_responses = 0;
    window_flits     = 0;
    window_offered   = 0;
    for (int p = 0; p < 8; p++)
      window_port_responses[p] = 0;
  endfunction

  function automatic real window_rate(longint events);
    return (window_cycles == 0) ? 0.0 : real'(events) / real'(window_cycles);
  endfunction

  // Withholds credit until every port has stalled, so the whole block is full.
  task automatic fill_until_stalled(int limit, string where);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 40 && waited < limit) begin
      tick();
      waited++;
      if (ing_ready === 8'h00)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 40)
      model.fail($sformatf("%s: ports never stalled in %0d cycles", where, limit));
  endtask

  // The block must have spent every credit while messages wait.
  task automatic check_credits_spent(string where);
    if (model.credits != 0)
      model.fail($sformatf("%s: the block stopped with %0d link credits unused", where, model.credits));
  endtask

  // The timeout bound of the interface assumes credit, so it rests until the block has drained.
  task automatic link_stop();
    link_hold                   = 1'b1;
    model.timeout_bound_resting = 1'b1;
  endtask

  task automatic link_release();
    link_hold      = 1'b0;
    link_returning = link_returning + link_held;
    link_held      = 0;
  endtask

  // TESTS
  task automatic run_workload();
    model.strict_lane_order = 1'b1;
    stream_mode         = 1;
    stream_gap_min      = 2;
    stream_gap_max      = 6;
    stream_expected_min = 2;
    stream_expected_max = 2;
    tick(500);
    window_start();
    tick(3000);
    window_open = 1'b0;
    $display("FIGURE responses_per_cycle %0.4f", window_rate(window_responses));
    $display("FIGURE flits_per_cycle %0.4f", window_rate(window_flits));
    stream_finish(200);
    drain(400, "workload");
  endtask

  task automatic run_latency();
    int other;
    model.check_latency = 1'b1;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 8; l++) begin
        bit [9:0] txn_id;
        bit [9:0] hash;
        txn_id = txn_at(3'(l), 7'($urandom));
        hash   = 10'($urandom);
        model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
        send(p, txn_id, 6'($urandom), 3'($urandom), 3'd1, hash, $urandom);
        drain(40, "latency, one response");
        tick(3);

        txn_id = txn_at(3'(l), 7'($urandom));
        other  = (p + 1 + ($urandom % 7)) % 8;
        model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
        send(other, txn_id, 6'd3, 3'($urandom), 3'd2, hash, $urandom);
        tick(6);
        send(p, txn_id, 6'd40, 3'($urandom), 3'd2, hash, $urandom);
        drain(40, "latency, two responses");
        tick(3);
      end
    end
    check_expectations("latency");
    $display("FIGURE latency_cycles %0d", model.worst_latency);
  endtask

  // Requests on matching and other hashes, in and around the cycle of a fill.
  task automatic run_order();
    bit [9:0] txn_id;
    bit [9:0] hash;
    bit [9:0] stalled_txn[8];
    int       entered;

    model.check_latency = 1'b0;

    // matching partial
    txn_id = txn_at(3'd2, 7'd10);
    hash   = 10'd100;
    model.expect_message(txn_id, KIND_EARLY, CAUSE_REQUEST, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(0, txn_id, 6'd1, 3'd2, 3'd2, hash, 32'h1111_0001);
    tick(20);
    send_request(hash, 64'h0000_0000_0000_0000);
    tick(40);
    send(5, txn_id, 6'd2, 3'd3, 3'd2, hash, 32'h1111_0002);
    drain(100, "matching partial");

    // partial on another hash
    txn_id = txn_at(3'd5, 7'd11);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    send(1, txn_id, 6'd1, 3'd2, 3'd2, 10'd101, 32'h2222_0001);
    tick(20);
    send_request(10'd102, 64'h4000_0000_0000_0001);
    tick(60);
    send(2, txn_id, 6'd2, 3'd2, 3'd2, 10'd101, 32'h2222_0002);
    drain(100, "partial on another hash");

    // response and request in one cycle, response first
    txn_id = txn_at(3'd7, 7'd12);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_REQUEST, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(3, txn_id, 6'd7, 3'd1, 3'd2, 10'd103, 32'h3333_0001);
    send_request(10'd103, 64'h8000_0000_0000_0002);
    tick(30);
    if (last_accept_edge[txn_id] != last_request_edge)
      model.fail($sformatf("same-cycle case: response at edge %0d, request at edge %0d",
                           last_accept_edge[txn_id], last_request_edge));
    send(4, txn_id, 6'd8, 3'd1, 3'd2, 10'd103, 32'h3333_0002);
    drain(100, "same cycle, partial");

    // a fill and a request in one cycle
    txn_id = txn_at(3'd1, 7'd13);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    send(6, txn_id, 6'd9, 3'd4, 3'd2, 10'd104, 32'h4444_0001);
    tick(20);
    send(7, txn_id, 6'd10, 3'd5, 3'd2, 10'd104, 32'h4444_0002);
    send_request(10'd104, 64'hC000_0000_0000_0003);
    drain(100, "same cycle, fill");
    if (last_accept_edge[txn_id] != last_request_edge)
      model.fail($sformatf("same-cycle fill: response at edge %0d, request at edge %0d",
                           last_accept_edge[txn_id], last_request_edge));

    // fill and request in adjacent cycles, both ways, on every lane
    for (int offset = -3; offset <= 3; offset++) begin
      for (int l = 0; l < 8; l++) begin
        txn_id = txn_at(3'(l), 7'(20 + offset + 3));
        hash   = 10'(200 + l);
        send(l, txn_id, 6'd11, 3'($urandom), 3'd2, hash, $urandom);
      end
      tick(20);
      if (offset < 0) begin
        send_request(10'd200 + 10'(offset + 3), {$urandom, $urandom});
        tick(-offset);
      end
      for (int l = 0; l < 8; l++) begin
        txn_id = txn_at(3'(l), 7'(20 + offset + 3));
        send((l + 3) % 8, txn_id, 6'd12, 3'($urandom), 3'd2, 10'(200 + l), $urandom);
      end
      if (offset >= 0) begin
        tick(offset);
        send_request(10'd200 + 10'(offset + 3), {$urandom, $urandom});
      end
      drain(200, $sformatf("fill and request %0d cycles apart", offset));
    end

    // request flit carries the request unchanged
    for (int k = 0; k < 4; k++) begin
      send_request(10'($urandom), {2'(k), 62'({$urandom, $urandom})});
      tick(3);
    end
    for (int k = 0; k < 4; k++)
      send_request(10'($urandom), {$urandom, $urandom});
    drain(200, "request flits");

    // A request must stay behind a response that entered long before it while
    // the block was stalled on link credit.
    hash = 10'd321;
    stream_avoid_hash   = 1'b1;
    stream_hash_avoided = hash;
    stream_mode         = 1;
    stream_expected_min = 1;
    stream_expected_max = 2;
    stream_gap_min      = 2;
    stream_gap_max      = 4;
    link_stop();
    while (ing_ready === 8'hFF)
      tick();
    for (int p = 0; p < 8; p++) begin
      stalled_txn[p] = txn_at(3'(p), 7'(100 + p));
      if (stream_busy[stalled_txn[p]] || !model.idle(stalled_txn[p]) || at_ports[stalled_txn[p]] != 0)
        stalled_txn[p] = txn_at(3'(p), 7'(120 + p));
      send(p, stalled_txn[p], 6'd13, 3'd6, (p % 2 == 0) ? 3'd1 : 3'd2, hash, 32'h5555_0000 + p);
    end
    fill_until_stalled(3000, "stall before request");
    entered = 0;
    for (int p = 0; p < 8; p++)
      if (at_ports[stalled_txn[p]] == 0)
        entered++;
    $display("NOTE %0d responses on hash %0d entered before the stall", entered, hash);
    if (entered == 0)
      model.fail("stall before request: no response on the hash entered before the stall");
    tick(1000);
    send_request(hash, 64'h3FFF_0000_DEAD_BEEF);
    tick(200);
    check_credits_spent("stall before request");
    link_release();
    stream_finish(3000);
    tick(200);
    for (int p = 1; p < 8; p += 2)
      if (model.count[stalled_txn[p]] != 0 && at_ports[stalled_txn[p]] == 0)
        send(p, stalled_txn[p], 6'd14, 3'd1, 3'd2, hash, 32'h5555_1000 + p);
    stream_avoid_hash = 1'b0;
    drain(2000, "stall before request");
    check_expectations("order");

    request_behind_queued_response();

    request_every_slot(0, 1'b0);
    request_every_slot(0, 1'b1);
    request_every_slot(1, 1'b0);
    request_every_slot(1, 1'b1);
  endtask

  // A response on the request's hash waits in its bank's input FIFO behind a
  // link stall, and the request follows 1,000 cycles later. A first stall
  // measures how many responses the lane holds, and the second leaves the
  // lane five short of that, so the response sits in the slice and the lane
  // still has credit for the marker.
  task automatic request_behind_queued_response();
    localparam bit [2:0] LANE = 3'd6;
    bit [9:0] hash;
    bit [9:0] queued_txn;
    longint   accepted;
    int       capacity;
    int       quiet;
    int       waited;
    int       row;

    hash = 10'd777;
    link_stop();
    accepted = model.responses_accepted;
    row    = 0;
    quiet  = 0;
    waited = 0;
    while (quiet < 40 && waited < 3000) begin
      if (port_queue[0].size() < 2) begin
        send(0, txn_at(LANE, 7'(row)), 6'd2, 3'($urandom), 3'd1, hash + 10'd1, $urandom);
        row = (row + 1) % 128;
      end
      tick();
      waited++;
      quiet = (ing_ready[0] === 1'b0) ? quiet + 1 : 0;
    end
    capacity = int'(model.responses_accepted - accepted);
    $display("NOTE lane %0d holds %0d responses on a link stall", LANE, capacity);
    link_release();
    drain(2000, "queued response, first stall");
    while (link_returning != 0 || credit_due.size() != 0)
      tick();
    tick(20);

    link_stop();
    for (int k = 0; k < capacity - 6; k++)
      send(0, txn_at(LANE, 7'(k % 128)), 6'd2, 3'($urandom), 3'd1, hash + 10'd1, $urandom);
    queued_txn = txn_at(LANE, 7'((capacity - 6) % 128));
    send(0, queued_txn, 6'd3, 3'd6, 3'd1, hash, 32'h5A5A_0006);
    waited = 0;
    while (at_ports[queued_txn] != 0 && waited < 3000) begin
      tick();
      waited++;
    end
    tick(1000);
    send_request(hash, 64'h0123_4567_89AB_CDEF);
    tick(100);
    link_release();
    drain(3000, "request behind a queued response");
  endtask

  // One bank of every slice opens a partial on each tracker slot, each slot
  // with its own hash of even parity, and each hash gets a request. The
  // request on the hash must close exactly that partial, and a request on the
  // hash with one bit flipped, which no partial holds, must close nothing.
  // The second pass stores the inverted hashes, so every hash bit of every
  // slot is seen at both values.
  task automatic request_every_slot(int bank, bit inverted);
    bit [9:0] txn_id;
    bit [9:0] hash[OPEN_PARTIALS];
    bit [8:0] code;
    string    where;

    where = $sformatf("request on every slot of bank %0d%s", bank, inverted ? ", inverted hashes" : "");
    configure(1000, 1'b0, 16);
    for (int i = 0; i < OPEN_PARTIALS; i++) begin
      code    = 9'(37 * i + 101 * bank + 5);
      hash[i] = {code, ^code};
      if (inverted)
        hash[i] = ~hash[i];
      for (int s = 0; s < 4; s++) begin
        txn_id = txn_at(3'(2 * s + bank), 7'(i));
        model.expect_message(txn_id, KIND_EARLY, CAUSE_REQUEST, 1);
        model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
        send(4 * bank + s, txn_id, 6'(i % 64), 3'($urandom), 3'd2, hash[i], $urandom);
      end
    end
    while (!queues_empty())
      tick();
    tick(20);

    for (int i = 0; i < OPEN_PARTIALS; i++) begin
      send_request(hash[i] ^ (10'd1 << (i % 10)), {$urandom, $urandom});
      send_request(hash[i], {$urandom, $urandom});
    end
    drain(OPEN_PARTIALS * 100, where);

    for (int i = 0; i < OPEN_PARTIALS; i++)
      for (int s = 0; s < 4; s++)
        send(4 * bank + s, txn_at(3'(2 * s + bank), 7'(i)), 6'(i % 64 + 1), 3'($urandom), 3'd2, hash[i], $urandom);
    drain(400, where);
    check_expectations(where);
    configure(512, 1'b1, 16);
  endtask

  // Early closes by timeout and request, and what is left of the transaction.
  task automatic run_split();
    bit [9:0] txn_id;

    configure(60, 1'b1, 16);
    model.check_latency = 1'b1;

    // timeout after one response
    txn_id = txn_at(3'd0, 7'd30);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    send(0, txn_id, 6'd1, 3'd1, 3'd3, 10'd10, 32'hA000_0001);
    tick(100);
    send(1, txn_id, 6'd2, 3'd2, 3'd3, 10'd10, 32'hA000_0002);
    tick(5);
    send(2, txn_id, 6'd3, 3'd1, 3'd3, 10'd10, 32'hA000_0003);
    drain(100, "timeout split");

    // timeout after two responses
    txn_id = txn_at(3'd3, 7'd31);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 2);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(3, txn_id, 6'd4, 3'd3, 3'd3, 10'd11, 32'hA100_0001);
    tick(5);
    send(4, txn_id, 6'd5, 3'd7, 3'd3, 10'd11, 32'hA100_0002);
    tick(100);
    send(5, txn_id, 6'd6, 3'd1, 3'd3, 10'd11, 32'hA100_0003);
    drain(100, "timeout split of two");

    // a request after one response
    txn_id = txn_at(3'd6, 7'd32);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_REQUEST, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    send(6, txn_id, 6'd7, 3'd2, 3'd3, 10'd12, 32'hA200_0001);
    tick(10);
    send_request(10'd12, 64'h0123_4567_89AB_CDEF);
    tick(30);
    send(7, txn_id, 6'd8, 3'd2, 3'd3, 10'd12, 32'hA200_0002);
    tick(5);
    send(0, txn_id, 6'd9, 3'd2, 3'd3, 10'd12, 32'hA200_0003);
    drain(100, "request split");

    // a second request on a flushed transaction sends nothing twice
    txn_id = txn_at(3'd4, 7'd33);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_REQUEST, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(1, txn_id, 6'd10, 3'd2, 3'd2, 10'd13, 32'hA300_0001);
    tick(10);
    send_request(10'd13, 64'h1000_0000_0000_0013);
    tick(30);
    send_request(10'd13, 64'h2000_0000_0000_0013);
    tick(150);
    send(2, txn_id, 6'd11, 3'd2, 3'd2, 10'd13, 32'hA300_0002);
    drain(100, "second request on a flushed transaction");

    // a request on a transaction flushed by timeout
    txn_id = txn_at(3'd5, 7'd34);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(3, txn_id, 6'd12, 3'd2, 3'd2, 10'd14, 32'hA400_0001);
    tick(90);
    send_request(10'd14, 64'h3000_0000_0000_0014);
    tick(150);
    send(4, txn_id, 6'd13, 3'd2, 3'd2, 10'd14, 32'hA400_0002);
    drain(100, "request after a timeout");

    // the remainder times out on its own age
    txn_id = txn_at(3'd1, 7'd35);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(5, txn_id, 6'd14, 3'd2, 3'd3, 10'd15, 32'hA500_0001);
    tick(100);
    send(6, txn_id, 6'd15, 3'd2, 3'd3, 10'd15, 32'hA500_0002);
    tick(100);
    send(7, txn_id, 6'd16, 3'd2, 3'd3, 10'd15, 32'hA500_0003);
    drain(100, "two timeouts");

    // timeouts disabled
    configure(60, 1'b0, 16);
    txn_id = txn_at(3'd2, 7'd36);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    send(0, txn_id, 6'd17, 3'd2, 3'd2, 10'd16, 32'hA600_0001);
    tick(250);
    send(1, txn_id, 6'd18, 3'd2, 3'd2, 10'd16, 32'hA600_0002);
    drain(100, "timeouts disabled");

    // TIMEOUT 0 acts as 1
    configure(0, 1'b1, 16);
    txn_id = txn_at(3'd7, 7'd37);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(2, txn_id, 6'd19, 3'd2, 3'd2, 10'd17, 32'hA700_0001);
    tick(40);
    send(3, txn_id, 6'd20, 3'd2, 3'd2, 10'd17, 32'hA700_0002);
    drain(100, "timeout 0");

    // every slot of every slice, from both banks, with each row bit at both values
    timeout_every_slot(1000, 0, 1'b0);
    timeout_every_slot(555, 0, 1'b1);
    timeout_every_slot(682, 1, 1'b0);
    timeout_every_slot(341, 1, 1'b1);
    check_expectations("split");
  endtask

  // Bank 0 takes the lowest free slot and bank 1 the highest. With one
  // transaction opened in turn on one bank of each slice for every slot, slot
  // k holds row k or row 127 - k, depending on the order of the rows.
  //
  // The openers are four cycles apart and every opener's timeout is alone in
  // its bank, so each one must leave exactly TIMEOUT + 3 edges later than a
  // single response on the same lane: the slice clears the age in the S0
  // cycle of the opener and loads the close four edges after the age reaches
  // TIMEOUT, where a closing response is loaded one edge after its S0 cycle.
  task automatic timeout_every_slot(int timeout, int bank, bit descending);
    bit [9:0] txn_id;
    bit [6:0] row[OPEN_PARTIALS];
    bit [9:0] hash[4][OPEN_PARTIALS];
    string    where;

    where = $sformatf("timeout %0d on every slot of bank %0d", timeout, bank);
    for (int i = 0; i < OPEN_PARTIALS; i++) begin
      if (bank == 0)
        row[i] = descending ? 7'(127 - i) : 7'(i);
      else
        row[i] = descending ? 7'(OPEN_PARTIALS - 1 - i) : 7'(128 - OPEN_PARTIALS + i);
    end

    configure(timeout, 1'b1, 16);

    // single-response latency of each lane, with the port the lane uses below
    for (int s = 0; s < 4; s++) begin
      txn_id = txn_at(3'(2 * s + bank), 7'(row[0] ^ 7'h40));
      model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
      send(4 * bank + s, txn_id, 6'd63, 3'($urandom), 3'd1, 10'($urandom), $urandom);
      drain(40, where);
      model.timeout_latency[2 * s + bank] = model.last_latency + timeout + 3;
    end

    for (int i = 0; i < OPEN_PARTIALS; i++) begin
      for (int s = 0; s < 4; s++) begin
        txn_id     = txn_at(3'(2 * s + bank), row[i]);
        hash[s][i] = 10'($urandom);
        model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
        model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
        send(4 * bank + s, txn_id, 6'(i), 3'($urandom), 3'd2, hash[s][i], $urandom);
        tick();
      end
    end
    drain(timeout + 400, where);
    for (int l = 0; l < 8; l++)
      model.timeout_latency[l] = 0;

    // the remainders close complete on their own
    for (int i = 0; i < OPEN_PARTIALS; i++)
      for (int s = 0; s < 4; s++)
        send(4 * bank + s, txn_at(3'(2 * s + bank), row[i]), 6'(i + 1), 3'($urandom), 3'd2, hash[s][i], $urandom);
    drain(400, where);
    check_expectations(where);
  endtask

  // Duplicates, expected 0, and two IDs on one row.
  task automatic run_duplicate();
    bit [9:0] txn_id;

    configure(60, 1'b1, 16);
    model.check_latency = 1'b1;

    // R1, its copy, then R2 must not complete three expected
    txn_id = txn_at(3'd3, 7'd40);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 3);
    send(0, txn_id, 6'd5, 3'd2, 3'd3, 10'd20, 32'hB000_0001);
    tick();
    send(1, txn_id, 6'd5, 3'd2, 3'd3, 10'd20, 32'hB000_0001);
    tick();
    send(2, txn_id, 6'd9, 3'd1, 3'd3, 10'd20, 32'hB000_0002);
    tick(20);
    send(3, txn_id, 6'd11, 3'd1, 3'd3, 10'd20, 32'hB000_0003);
    drain(100, "duplicate in the next cycle");

    // the copy in the same cycle on another port
    txn_id = txn_at(3'd4, 7'd41);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 3);
    send(4, txn_id, 6'd21, 3'd4, 3'd3, 10'd21, 32'hB100_0001);
    send(5, txn_id, 6'd21, 3'd4, 3'd3, 10'd21, 32'hB100_0001);
    tick();
    send(6, txn_id, 6'd22, 3'd1, 3'd3, 10'd21, 32'hB100_0002);
    tick(20);
    send(7, txn_id, 6'd23, 3'd1, 3'd3, 10'd21, 32'hB100_0003);
    drain(100, "duplicate in the same cycle");

    // a stronger copy is dropped all the same
    txn_id = txn_at(3'd5, 7'd42);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    send(0, txn_id, 6'd24, 3'd2, 3'd2, 10'd22, 32'hB200_0001);
    tick();
    send(0, txn_id, 6'd24, 3'd7, 3'd2, 10'd22, 32'hB200_00FF);
    tick(20);
    send(1, txn_id, 6'd25, 3'd1, 3'd2, 10'd22, 32'hB200_0002);
    drain(100, "stronger duplicate");

    // a copy of a response that has left counts again
    txn_id = txn_at(3'd6, 7'd43);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(2, txn_id, 6'd26, 3'd2, 3'd2, 10'd23, 32'hB300_0001);
    tick(100);
    send(3, txn_id, 6'd26, 3'd2, 3'd2, 10'd23, 32'hB300_0001);
    drain(100, "copy after a timeout");

    // expected 0 is flagged and taken as 1
    txn_id = txn_at(3'd0, 7'd44);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(4, txn_id, 6'd27, 3'd3, 3'd0, 10'd24, 32'hB400_0001);
    drain(100, "expected 0");
    txn_id = txn_at(3'd1, 7'd45);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    send(5, txn_id, 6'd28, 3'd3, 3'd2, 10'd25, 32'hB500_0001);
    tick(10);
    send(6, txn_id, 6'd29, 3'd2, 3'd0, 10'd25, 32'hB500_0002);
    drain(100, "expected 0 after a partial");

    // two IDs on one row, one in each bank, in every slice
    for (int s = 0; s < 4; s++) begin
      for (int row = 0; row < 2; row++) begin
        bit [9:0] first;
        bit [9:0] second;
        first  = txn_at(3'(2 * s), 7'(row));
        second = txn_at(3'(2 * s + 1), 7'(row));
        model.expect_message(first, KIND_COMPLETE, 2'd0, 2);
        model.expect_message(second, KIND_COMPLETE, 2'd0, 2);
        send(0, first, 6'd30, 3'd5, 3'd2, 10'd30, 32'hC000_0001);
        send(1, second, 6'd31, 3'd2, 3'd2, 10'd31, 32'hC000_0002);
        tick(4);
        send(2, second, 6'd32, 3'd6, 3'd2, 10'd31, 32'hC000_0003);
        tick(1);
        send(3, first, 6'd33, 3'd1, 3'd2, 10'd30, 32'hC000_0004);
        drain(100, "one row in both banks");
      end
    end
    if (txn_at(3'd0, 7'd0) != 10'h000 || txn_at(3'd1, 7'd0) != 10'h001)
      model.fail("home map inverse is wrong for row 0");

    check_expectations("duplicate");
  endtask

  // Lanes whose bank has the planted fault in its u_ram_lo macro
  function automatic bit [7:0] planted_parity_lanes();
    string     fault;
    bit [31:0] bits;
    bit [7:0]  lanes;
    bits  = 32'd0;
    lanes = 8'd0;
    if ($value$plusargs("sram_fault=%s", fault))
      bits = fault_bits(fault);
    for (int l = 0; l < 8; l++)
      lanes[l] = bits[2 * l];
    return lanes;
  endfunction

  // Responses of one transaction, each accepted once the one before has
  // settled, and the last one after a gap of its own. An empty where leaves
  // the transaction open.
  task automatic parity_sequence(bit [9:0] txn_id, int responses, bit [2:0] states[3], bit [2:0] expected,
                                 bit [9:0] hash, int first, bit [31:0] payload, int last_gap, string where);
    for (int k = 0; k < responses; k++) begin
      if (k == responses - 1 && k != 0)
        tick(last_gap - 20);
      send((first + k) % 8, txn_id, 6'(first + k + 1), states[k], expected, hash, payload + 32'h1000 * k);
      if (k != responses - 1)
        tick(20);
    end
    if (where.len() != 0)
      drain(100, where);
  endtask

  // Row 0 of a faulty bank reads payload bit 0 as 1. Every partial below
  // writes 0 there, and each response is accepted once the one before it has
  // settled, so every read after the opener meets the fault. The model expects
  // err_parity on each such message, whatever the merge writes back.
  task automatic run_parity();
    bit [9:0] txn_id;
    longint   due_before;

    int       lane;

    lane = -1;
    for (int l = 7; l >= 0; l--)
      if (model.parity_fault_lanes[l])
        lane = l;
    if (lane < 0) begin
      model.fail("parity: no fault is planted in the u_ram_lo macro of a bank, so err_parity cannot be checked");
      return;
    end
    configure(60, 1'b1, 16);
    model.check_latency = 1'b1;
    txn_id     = txn_at(3'(lane), 7'd0);
    due_before = model.parity_errors_due;
    $display("NOTE parity: planted fault in row 0 of lane %0d, txn %0d", lane, txn_id);

    // the merge replaces owner, state and payload
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 3);
    parity_sequence(txn_id, 3, '{3'd4, 3'd7, 3'd1}, 3'd3, 10'd40, 0, 32'h0000_1000, 20, "parity, owner replaced");

    // the same merge, and a timeout close reads the entry again
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 2);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    parity_sequence(txn_id, 3, '{3'd4, 3'd7, 3'd1}, 3'd3, 10'd41, 3, 32'h0000_4000, 120, "parity, owner replaced and timeout");

    // the merge keeps the owner
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 3);
    parity_sequence(txn_id, 3, '{3'd7, 3'd4, 3'd1}, 3'd3, 10'd42, 6, 32'h0000_7000, 20, "parity, owner kept");

    // the fill reads the fault
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    parity_sequence(txn_id, 2, '{3'd4, 3'd1, 3'd0}, 3'd2, 10'd43, 9, 32'h0000_A000, 20, "parity at the fill");

    // a request close reads the fault
    model.expect_message(txn_id, KIND_EARLY, CAUSE_REQUEST, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    parity_sequence(txn_id, 1, '{3'd4, 3'd0, 3'd0}, 3'd2, 10'd44, 11, 32'h0000_C000, 20, "");
    tick(20);
    send_request(10'd44, 64'h0000_0000_0000_0044);
    tick(40);
    send(4, txn_id, 6'd13, 3'd1, 3'd2, 10'd44, 32'h0000_D000);
    drain(100, "parity at a request close");

    // where the row holds 1 in that bit, the fault changes nothing
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    parity_sequence(txn_id, 2, '{3'd4, 3'd1, 3'd0}, 3'd2, 10'd45, 14, 32'h0000_E001, 20, "parity, bit 0 written as 1");
    check_expectations("parity");

    if (model.parity_errors_due - due_before != 5)
      model.fail($sformatf("parity: the model expected err_parity on %0d messages, the cases make 5",
                           model.parity_errors_due - due_before));
  endtask

  // More open transactions than trackers, with the input rate kept.
  task automatic run_overflow();
    stream_gap_min      = 58;
    stream_gap_max      = 64;
    stream_expected_min = 3;
    stream_expected_max = 3;
    stream_mode         = 1;
    for (int k = 1; k <= 44; k++) begin
      stream_lane_cap = k;
      tick(4);
    end
    tick(150);
    window_start();
    tick(700);
    window_open = 1'b0;
    $display("FIGURE overflow_responses_per_cycle %0.4f", window_rate(window_responses));
    $display("NOTE %0d of %0d offered responses taken", window_responses, window_offered);
    if (window_responses < window_offered * 98 / 100)
      model.fail($sformatf("overflow: only %0d of %0d offered responses taken", window_responses, window_offered));
    stream_finish(400);
    stream_lane_cap = 128;
    drain(1000, "overflow");
    $display("NOTE %0d untracked messages", model.untracked_seen);
    if (model.untracked_seen == 0)
      model.fail("overflow: no untracked message, the trackers never filled");

    // the IDs are reused with the trackers free again
    stream_mode         = 1;
    stream_gap_min      = 2;
    stream_gap_max      = 5;
    stream_expected_min = 1;
    stream_expected_max = 3;
    tick(400);
    stream_finish(200);
    drain(500, "reuse after overflow");

    stalled_lane_bypass();
  endtask

  // A burst of timeouts holds the S0 of lane 2's bank. Port 1 fills the lane,
  // and port 0 then offers one response for lane 2 followed by a run for lane
  // 5, which must pass through the port's other skid entry while the response
  // for lane 2 waits.
  task automatic stalled_lane_bypass();
    localparam int PARTIALS = 76;
    localparam int BYPASSED = 16;
    bit [9:0] blocked_txn;
    longint   start;
    longint   offered;

    // The timeouts compete in one bank, so the interface's bound does not apply.
    model.timeout_bound_resting = 1'b1;
    start = cycle;
    for (int k = 0; k < PARTIALS; k++)
      send(2 + k % 6, txn_at(3'd2, 7'(k)), 6'd1, 3'($urandom), 3'd2, 10'($urandom), $urandom);
    while (cycle < start + longint'(reg_timeout) + 8)
      tick();

    for (int k = 0; k < 20; k++)
      send(1, txn_at(3'd2, 7'(PARTIALS + k)), 6'd1, 3'($urandom), 3'd1, 10'($urandom), $urandom);
    tick(8);
    blocked_txn = txn_at(3'd2, 7'(PARTIALS + 20));
    send(0, blocked_txn, 6'd1, 3'($urandom), 3'd1, 10'($urandom), $urandom);
    for (int k = 0; k < BYPASSED; k++)
      send(0, txn_at(3'd5, 7'(k)), 6'd1, 3'($urandom), 3'd1, 10'($urandom), $urandom);
    offered = cycle;

    while (port_queue[0].size() != 0 && !(at_ports[blocked_txn] == 0 && model.idle(blocked_txn)) &&
           cycle < offered + 400)
      tick();
    $display("NOTE stalled lane: port 0 took %0d of %0d responses in %0d cycles", BYPASSED + 1 - port_queue[0].size(),
             BYPASSED + 1, cycle - offered);
    if (port_queue[0].size() != 0)
      model.fail($sformatf("stalled lane: port 0 took %0d of %0d responses before its response for lane 2 left",
                           BYPASSED + 1 - port_queue[0].size(), BYPASSED + 1));
    drain(2000, "stalled lane");
  endtask

  // The depths on the path of a lane are the same for every lane, so with one
  // lane fed alone through port 0 while the link is stalled, every lane must
  // take the same number of responses before the port stalls. Each response
  // closes alone, so the flit buffer holds one message a flit.
  task automatic stall_every_lane();
    longint accepted;
    int     taken[8];
    int     quiet;
    int     waited;
    int     row;
    string  where;

    for (int l = 0; l < 8; l++) begin
      where = $sformatf("stall of lane %0d alone", l);
      link_stop();
      accepted = model.responses_accepted;
      row    = 0;
      quiet  = 0;
      waited = 0;
      while (quiet < 40 && waited < 3000) begin
        if (port_queue[0].size() < 2) begin
          send(0, txn_at(3'(l), 7'(row)), 6'd2, 3'($urandom), 3'd1, 10'($urandom), $urandom);
          row = (row + 1) % 128;
        end
        tick();
        waited++;
        quiet = (ing_ready[0] === 1'b0) ? quiet + 1 : 0;
      end
      taken[l] = int'(model.responses_accepted - accepted);
      if (quiet < 40)
        model.fail($sformatf("%s: port 0 never stalled", where));
      check_credits_spent(where);
      link_release();
      drain(2000, where);
      while (link_returning != 0 || credit_due.size() != 0)
        tick();
      tick(20);
    end

    $display("NOTE %0d responses taken by one lane on a link stall", taken[0]);
    for (int l = 1; l < 8; l++)
      if (taken[l] != taken[0])
        model.fail($sformatf("lane %0d took %0d responses on a link stall, lane 0 took %0d", l, taken[l], taken[0]));
  endtask

  // Link stalls: exact credit use, ordered drain, and no lost lane credit.
  task automatic run_credit();
    stall_every_lane();
    flits_total = 0;

    // stall the link until the whole block is full
    stream_mode         = 1;
    stream_gap_min      = 2;
    stream_gap_max      = 4;
    stream_expected_min = 1;
    stream_expected_max = 2;
    link_stop();
    fill_until_stalled(3000, "first stall");
    check_credits_spent("first stall");
    if (flits_total != 16)
      model.fail($sformatf("first stall: %0d flits sent on 16 credits", flits_total));
    $display("NOTE %0d responses wait in the block", model.pending_total());

    // drain while traffic goes on
    link_release();
    tick(300);
    stream_finish(300);
    drain(2000, "first drain");

    // five credits, stalls of varying length
    apb_write(ADDR_LINK_CREDITS, 5);
    wait_config("five credits");
    core_reset(8);
    stream_forget();
    stream_mode = 1;
    for (int k = 0; k < 6; k++) begin
      link_stop();
      tick(20 + 60 * k);
      check_credits_spent("short stalls");
      link_release();
      tick(15 + 7 * k);
    end
    stream_finish(300);
    drain(2000, "short stalls");
    apb_write(ADDR_LINK_CREDITS, 16);
    wait_config("sixteen credits");
    core_reset(8);

    // the far lanes, two ports each, stalled and drained several times
    for (int p = 0; p < 8; p++)
      stream_port_lane[p] = (p < 2) ? 6 : (p < 4) ? 7 : -1;
    stream_mode         = 3;
    stream_expected_min = 1;
    stream_expected_max = 1;
    for (int k = 0; k < 4; k++) begin
      link_stop();
      tick(400);
      check_credits_spent("far lanes stalled");
      link_release();
      tick(100);
    end
    stream_finish(200);
    drain(2000, "far lanes");

    // each far lane still takes one response a cycle
    for (int p = 0; p < 8; p++)
      stream_port_lane[p] = (p == 0) ? 6 : (p == 2) ? 7 : -1;
    stream_expected_min = 2;
    stream_expected_max = 2;
    stream_mode = 3;
    tick(50);
    window_start();
    tick(400);
    window_open = 1'b0;
    if (window_port_responses[0] < window_cycles - 2 || window_port_responses[2] < window_cycles - 2)
      model.fail($sformatf("far lanes: %0d and %0d responses in %0d cycles", window_port_responses[0],
                           window_port_responses[2], window_cycles));
    stream_finish(200);
    drain(500, "far lanes after stalls");
    for (int p = 0; p < 8; p++)
      stream_port_lane[p] = -1;

    // every credit is back
    link_stop();
    stream_mode = 1;
    tick(400);
    check_credits_spent("final stall");
    link_release();
    stream_finish(300);
    drain(2000, "final drain");

    // LINK_CREDITS 0 reads back as 0 and loads one credit
    apb_write(ADDR_LINK_CREDITS, 0);
    apb_check(ADDR_LINK_CREDITS, "zero credits");
    wait_config("zero credits");
    core_reset(8);
    link_stop();
    flits_total = 0;
    stream_mode = 1;
    tick(300);
    check_credits_spent("zero credits");
    if (flits_total != 1)
      model.fail($sformatf("zero credits: %0d flits sent on one credit", flits_total));
    link_release();
    stream_finish(300);
    drain(6000, "zero credits");

    credit_release();
  endtask

  // The credit count after a core reset comes from the last LINK_CREDITS write
  // that ended before the ingress ports opened. The write is moved one pclk
  // edge at a time across the release, over more than two resend periods of
  // the configuration, so that one point ends on the edge that starts the
  // first transfer to land. Edges before the release count down from -1.
  task automatic credit_release();
    localparam int HOLD_EDGES = 6;
    bit [31:0] data;
    int        expected;
    int        edge_label;
    int        waited;
    string     where;

    stream_gap_min      = 2;
    stream_gap_max      = 4;
    stream_expected_min = 1;
    stream_expected_max = 2;
    for (int offset = -2; offset <= 6; offset++) begin
      edge_label = (offset <= 0) ? offset - 1 : offset;
      where      = $sformatf("credits at core reset release, write ending at pclk edge %0d", edge_label);

      // 16 credits landed before the reset
      apb_write(ADDR_LINK_CREDITS, 16);
      wait_config(where);

      // the write ends HOLD_EDGES + offset pclk edges into the reset
      tick();
      rst_n = 1'b0;
      fork
        begin
          repeat (HOLD_EDGES) @(posedge pclk);
          #1.3;
          rst_n = 1'b1;
        end
        begin
          repeat (HOLD_EDGES + offset - 2) @(posedge pclk);
          apb_write(ADDR_LINK_CREDITS, 4);
        end
      join
      tick(2);
      waited = 0;
      while (ports_open_edge <= release_edge && waited < 200) begin
        tick();
        waited++;
      end
      if (ports_open_edge <= release_edge) begin
        model.fail($sformatf("%s: ports still closed %0d cycles after the release", where, waited));
        continue;
      end
      expected = (apb_done_edge < ports_open_edge) ? 4 : 16;
      model.load_credits(expected);
      $display("NOTE %s: write ended at edge %0d, ports opened at edge %0d after the release, %0d credits",
               where, apb_done_edge - release_edge, ports_open_edge - release_edge, expected);

      // link stopped, every credit spent
      link_stop();
      flits_total = 0;
      stream_mode = 1;
      tick(100);
      if (flits_total != expected)
        model.fail($sformatf("%s: %0d flits sent, expected %0d (write ended at edge %0d, ports opened at edge %0d)",
                             where, flits_total, expected, apb_done_edge - release_edge,
                             ports_open_edge - release_edge));
      check_credits_spent(where);

      // The block has spent its count by now, so a wrong count is not carried into the drain.
      model.credits = 0;
      link_release();
      stream_finish(300);
      drain(1000, where);

      apb_check(ADDR_LINK_CREDITS, where);
      apb_read(ADDR_STATUS, data);
      if (data !== 32'd3)
        model.fail($sformatf("%s: STATUS %08h", where, data));
    end

    // 16 credits again for the rest of the run
    apb_write(ADDR_LINK_CREDITS, 16);
    wait_config("credits at core reset release");
    core_reset(8);
  endtask

  // BIST_FAIL bits of the macros whose instance names end in the fault path
  function automatic bit [31:0] fault_bits(string path);
    bit [31:0] bits;
    string     names[20];
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 2; b++) begin
        names[4 * s + 2 * b]     = $sformatf("dut.u_slice%0d.u_bank%0d.u_ram_lo.u_macro", s, b);
        names[4 * s + 2 * b + 1] = $sformatf("dut.u_slice%0d.u_bank%0d.u_ram_hi.u_macro", s, b);
      end
    for (int k = 0; k < 4; k++)
      names[16 + k] = $sformatf("dut.u_packer.u_flit_buffer.u_ram%0d.u_macro", k);
    bits = 32'd0;
    foreach (names[i])
      if (path.len() != 0 && path.len() <= names[i].len() &&
          names[i].substr(names[i].len() - path.len(), names[i].len() - 1) == path)
        bits[i] = 1'b1;
    return bits;
  endfunction

  // Starts one BIST run and checks the pins and the registers at its end.
  task automatic bist_run(bit [31:0] expected_fail, bit second_start, string where);
    longint started;

    bist_started    = 1'b1;
    bist_restarting = 1'b1;
    apb_write(ADDR_BIST_CTRL, 32'd1);
    started = apb_done_edge;
    bist_check_busy(where);

    // a second start while running is ignored
    if (second_start) begin
      tick(1000);
      apb_write(ADDR_BIST_CTRL, 32'd1);
    end
    bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
  endtask

  // BUSY on the first read after an accepted START, and mbist_done low
  task automatic bist_check_busy(string where, int limit = 100);
    bit [31:0] data;
    int        waited;

    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd1)
      model.fail($sformatf("%s: BIST_STATUS %08h on the first read after START", where, data));
    waited = 0;
    while (mbist_done === 1'b1 && waited < limit) begin
      tick();
      waited++;
    end
    if (mbist_done !== 1'b0)
      model.fail($sformatf("%s: mbist_done still %b after START", where, mbist_done));
  endtask

  // Waits up to limit cycles for mbist_done and checks the pins and the registers. The run must have
  // begun between 2 edges before started and slack edges after it.
  task automatic bist_check_end(bit [31:0] expected_fail, longint started, int limit, string where,
                                int slack = 40);
    bit [31:0] data;
    longint    finished;
    int        waited;

    waited = 0;
    while (mbist_done !== 1'b1 && waited < limit) begin
      if (mbist_fail !== 1'b0)
        model.fail($sformatf("%s: mbist_fail %b while the run goes on", where, mbist_fail));
      tick();
      waited++;
    end
    finished = (mbist_done === 1'b1) ? done_rise_edge : cycle;
    if (mbist_done !== 1'b1)
      model.fail($sformatf("%s: mbist_done never rose", where));
    if (mbist_fail !== (expected_fail != 0))
      model.fail($sformatf("%s: mbist_fail %b", where, mbist_fail));

    data   = 32'd0;
    waited = 0;
    while (data[1] !== 1'b1 && waited < 20) begin
      apb_read(ADDR_BIST_STATUS, data);
      waited++;
    end
    if (data !== {29'd0, (expected_fail != 0), 2'b10})
      model.fail($sformatf("%s: BIST_STATUS %08h at the end", where, data));
    apb_read(ADDR_BIST_FAIL, data);
    if (data !== expected_fail)
      model.fail($sformatf("%s: BIST_FAIL %08h, expected %08h", where, data, expected_fail));
    apb_read(ADDR_BIST_CYCLES, data);
    $display("FIGURE bist_cycles %0d", data);
    if (data !== BIST_RUN_CYCLES)
      model.fail($sformatf("%s: BIST_CYCLES %0d, expected %0d", where, data, BIST_RUN_CYCLES));
    if (longint'(data) > finished - started + 2 || longint'(data) + slack < finished - started)
      model.fail($sformatf("%s: BIST_CYCLES %0d, but done came %0d cycles after the start",
                           where, data, finished - started));
    if (mbist_done !== 1'b1 || mbist_fail !== (expected_fail != 0))
      model.fail($sformatf("%s: mbist_done %b mbist_fail %b after the status reads", where, mbist_done, mbist_fail));
  endtask

  // BIST_FAIL bits of the fault that the run plants with +sram_fault
  function automatic bit [31:0] planted_fault_bits();
    string     fault;
    bit [31:0] bits;
    bits = 32'd0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      bits = fault_bits(fault);
      if (bits == 32'd0)
        model.fail($sformatf("bist: no macro is named %s", fault));
      $display("NOTE fault in %0d macros, BIST_FAIL %05h expected", $countones(bits), bits);
    end
    return bits;
  endfunction

  task automatic run_bist();
    bit [31:0] data;
    bit [31:0] expected_fail;
    bit [9:0]  offered[8];
    int        step;

    // The runs with a planted fault take a few offsets of each sweep and leave out the review cases,
    // to keep the three BIST runs short.
    expected_fail = planted_fault_bits();
    step          = (expected_fail == 0) ? 1 : FAULT_SWEEP_STEP;

    // START is ignored outside BIST mode
    apb_write(ADDR_BIST_CTRL, 32'd1);
    tick(100);
    apb_read(ADDR_BIST_STATUS, data);
    if (data != 32'd0 || mbist_done !== 1'b0)
      model.fail($sformatf("bist: START acted outside BIST mode, BIST_STATUS %08h", data));
    apb_check(ADDR_BIST_CTRL, "bist");

    // The strap is raised here outside a core reset, to check that the ready
    // outputs fall at the next edge and that nothing offered is taken.
    mbist_mode = 1'b1;
    for (int p = 0; p < 8; p++) begin
      offered[p] = free_txn(p);
      send(p, offered[p], 6'd1, 3'd1, 3'd2, 10'd9, 32'hF000_0000 + p);
    end
    send_request(10'd9, 64'hF0F0_0000_0000_0009);
    tick(100);
    for (int p = 0; p < 8; p++)
      if (port_queue[p].size() != 1)
        model.fail($sformatf("bist: port %0d took a response in BIST mode", p));
    if (request_queue.size() != 1)
      model.fail("bist: a request was taken in BIST mode");
    for (int p = 0; p < 8; p++) begin
      port_queue[p].delete();
      at_ports[offered[p]] = 0;
    end
    request_queue.delete();

    // a core reset in BIST mode, after which the ports stay closed
    tick();
    rst_n = 1'b0;
    tick(8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    wait_config("reset in BIST mode");
    tick(50);

    bist_run(expected_fail, 1'b1, "bist");
    bist_run(expected_fail, 1'b0, "second bist");
    start_after_reset(expected_fail);
    start_after_done(expected_fail, step);
    start_in_core_reset(expected_fail, step);
    restart_in_core_reset(expected_fail, step);
    if (expected_fail == 0)
      review_cases(expected_fail);
    start_in_reset(expected_fail);

    // BIST mode ends in a core reset, which clears the results
    tick();
    rst_n = 1'b0;
    tick(4);
    mbist_mode = 1'b0;
    tick(4);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    wait_ready("after BIST");
    wait_config("after BIST");
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd0)
      model.fail($sformatf("bist: BIST_STATUS %08h after a core reset", data));
    apb_read(ADDR_BIST_FAIL, data);
    if (data !== 32'd0)
      model.fail($sformatf("bist: BIST_FAIL %08h after a core reset", data));
    apb_read(ADDR_BIST_CYCLES, data);
    if (data !== 32'd0)
      model.fail($sformatf("bist: BIST_CYCLES %08h after a core reset", data));
    if (expected_fail == 0) begin
      stream_mode = 1;
      tick(300);
      stream_finish(200);
      drain(500, "after BIST");
    end

    // A fault in a partial entry macro is also seen in functional mode.
    if (model.parity_fault_lanes != 8'd0)
      run_parity();
  endtask

  // The strap changes only while the core is in reset.
  task automatic enter_bist_mode();
    tick();
    rst_n = 1'b0;
    tick(4);
    mbist_mode = 1'b1;
    tick(4);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    wait_config("entering BIST mode");
  endtask

  // START as the first transfer after an APB reset alone, and after both
  // resets as at power-up. Each is written once with its setup phase ending at
  // the first pclk edge after presetn rises, so that the reset holds it, and
  // once with its setup phase ending at the third edge, after the reset.
  task automatic start_after_reset(bit [31:0] expected_fail);
    bit [31:0] ignored;
    bit        error;
    longint    started;
    string     reset_name;
    string     setup_name;
    string     where;

    for (int power_up = 0; power_up < 2; power_up++) begin
      for (int setup_edge = 1; setup_edge <= 3; setup_edge += 2) begin
        reset_name = power_up ? "power-up" : "APB";
        setup_name = (setup_edge == 1) ? "held by reset" : "after reset";
        where      = $sformatf("start after %s reset (setup %s)", reset_name, setup_name);

        // reset with mbist_mode high
        @(negedge pclk);
        presetn = 1'b0;
        if (power_up)
          rst_n = 1'b0;
        reg_ctrl         = 1;
        reg_timeout      = 512;
        reg_link_credits = 16;
        repeat (5) @(posedge pclk);
        #1.3;
        presetn = 1'b1;
        if (power_up) begin
          rst_n = 1'b1;
          model.load_credits(reg_link_credits);
        end

        // START as the first transfer
        repeat (setup_edge - 1) @(posedge pclk);
        bist_started    = 1'b1;
        bist_restarting = 1'b1;
        apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
        started = apb_done_edge;
        if (error !== 1'b0)
          model.fail($sformatf("%s: START ended with pslverr", where));
        if (apb_waits != 3 - setup_edge)
          model.fail($sformatf("%s: pready low %0d times in the START, expected %0d", where, apb_waits, 3 - setup_edge));
        bist_check_busy(where);
        bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
        wait_config(where);
      end
    end
  endtask

  // A START written while only the core is in reset waits for the release. A
  // second one, whose core reset also takes the block out of BIST mode, must
  // start nothing.
  task automatic start_in_reset(bit [31:0] expected_fail);
    bit [31:0] data;
    bit [31:0] ignored;
    bit        error;
    longint    released;
    int        waited;
    string     where;

    // held over the reset
    where = "start in core reset";
    tick();
    rst_n = 1'b0;
    tick(8);
    apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
    if (error !== 1'b0)
      model.fail($sformatf("%s: START ended with pslverr", where));
    bist_started = 1'b1;
    for (int k = 0; k < 3; k++) begin
      apb_read(ADDR_BIST_STATUS, data);
      if (data !== 32'd1)
        model.fail($sformatf("%s: BIST_STATUS %08h on read %0d while the core is in reset", where, data, k + 1));
      if (mbist_done !== 1'b0)
        model.fail($sformatf("%s: mbist_done %b while the core is in reset", where, mbist_done));
    end
    tick();
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    tick();
    released = release_edge;
    bist_check_end(expected_fail, released, BIST_LIMIT, where);
    wait_config(where);

    // mbist_mode falls in the same reset
    where = "start in core reset with mbist_mode falling";
    tick();
    rst_n = 1'b0;
    tick(4);
    apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
    if (error !== 1'b0)
      model.fail($sformatf("%s: START ended with pslverr", where));
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd1)
      model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
    mbist_mode = 1'b0;
    tick(4);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    tick();
    released = release_edge;
    wait_ready(where);
    data   = 32'd1;
    waited = 0;
    while (data !== 32'd0 && waited < 20) begin
      apb_read(ADDR_BIST_STATUS, data);
      waited++;
    end
    if (data !== 32'd0)
      model.fail($sformatf("%s: BIST_STATUS %08h after the release", where, data));

    // the pins stay low for as long as a run would take
    while (cycle < released + BIST_RUN_CYCLES + 100) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        model.fail($sformatf("%s: mbist_done %b mbist_fail %b %0d cycles after the release", where, mbist_done,
                             mbist_fail, cycle - released));
        break;
      end
      tick();
    end
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd0)
      model.fail($sformatf("%s: BIST_STATUS %08h a run's length after the release", where, data));
    wait_config(where);
  endtask

  // START PLACEMENT
  // Time of the clk rising edge that the monitor counts as edge n
  function automatic realtime edge_time(longint n);
    return (real'(n) - 0.5) * period_ns;
  endfunction

  // Writes 1 to BIST_CTRL with its access phase ending at a pclk edge placed at time at. The next low
  // phase of pclk is stretched by less than a period to place it, so every later pclk edge, the
  // status poll's included, moves with the write against clk. Called at a pclk fall, the setup phase
  // may start at once, so at can be two periods after the end of the last transfer.
  task automatic bist_start_at(realtime at, string where);
    bit [31:0] ignored;
    bit        error;
    real       period;
    realtime   rise;
    int        periods;
    int        fewest;

    period = 2.0 * apb_half_ns;
    if (pclk !== 1'b0)
      @(negedge pclk);
    rise    = pclk_fall_time + apb_half_ns;
    fewest  = ($realtime == pclk_fall_time) ? 1 : 2;
    periods = int'($floor((at - rise) / period));
    if (periods < fewest) begin
      model.fail($sformatf("%s: START cannot land %0.2f ns from now", where, at - $realtime));
      periods = fewest;
    end
    pclk_stretch_ns = at - rise - real'(periods) * period;
    if (pclk_stretch_ns < 0.0)
      pclk_stretch_ns = 0.0;
    repeat (periods - 1) @(negedge pclk);
    apb_access_now(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
    if (error !== 1'b0)
      model.fail($sformatf("%s: START ended with pslverr", where));
    if (apb_done_time - at > 0.01 || at - apb_done_time > 0.01)
      model.fail($sformatf("%s: START landed at %0.3f ns, placed at %0.3f ns", where, apb_done_time, at));
  endtask

  // A start written while an earlier one's handshake is busy is held until that handshake ends, up
  // to two poll lags of 8 clk plus 8 pclk cycles after it lands. Where that bound is later than the
  // release of a core reset, the window in which the held run must begin widens to it.
  function automatic int held_slack(realtime landed, longint released);
    realtime latest;
    latest = landed + 2.0 * (8.0 * period_ns + 16.0 * apb_half_ns);
    if (latest <= edge_time(released))
      return 40;
    return 40 + int'($ceil((latest - edge_time(released)) / period_ns));
  endfunction

  // START TESTS
  // Edges from a START's landing to the rise of mbist_done, from one whole run
  task automatic measure_run(bit [31:0] expected_fail);
    longint landed;
    int     waited;

    bist_started    = 1'b1;
    bist_restarting = 1'b1;
    bist_start_at(edge_time(cycle + 40) + period_ns / 4.0, "opening run");
    landed = apb_done_edge;
    bist_check_busy("opening run");
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 2 * BIST_LIMIT) begin
      tick();
      waited++;
    end
    run_edges = done_rise_edge - landed;
    bist_check_end(expected_fail, landed, 2 * BIST_LIMIT, "opening run");
  endtask

  // START landing 0.25 to 62.25 ns after mbist_done rises, in 1 ns steps. With the length of a run
  // measured once, the rise of each run is known ahead and the write is placed against it, the pclk
  // edges moving with it.
  task automatic start_after_done(bit [31:0] expected_fail, int step);
    longint  landed;
    longint  rise_edge;
    longint  started;
    realtime at;
    int      waited;
    string   where;

    if (run_edges < 0)
      measure_run(expected_fail);

    for (int offset = 0; offset < SWEEP_NS; offset += step) begin
      where = $sformatf("start %0d ns after mbist_done", offset);

      // a run whose end opens the case
      bist_started    = 1'b1;
      bist_restarting = 1'b1;
      bist_start_at(edge_time(cycle + 40) + period_ns / 4.0, {where, ", first run"});
      landed = apb_done_edge;
      bist_check_busy({where, ", first run"});
      rise_edge = landed + run_edges;
      while (cycle < rise_edge - 100 && mbist_done !== 1'b1)
        tick();

      // START at the offset, with mbist_done allowed to fall once it has risen
      at = edge_time(rise_edge) + period_ns / 4.0 + offset;
      fork
        begin
          waited = 0;
          while (mbist_done !== 1'b1 && waited < 200) begin
            tick();
            waited++;
          end
          bist_restarting = 1'b1;
        end
        bist_start_at(at, where);
      join
      started = apb_done_edge;
      if (done_rise_edge != rise_edge)
        model.fail($sformatf("%s: mbist_done rose %0d edges after the first START, %0d in the opening run", where,
                             done_rise_edge - landed, run_edges));
      $display("NOTE %s: START landed %0.2f ns after mbist_done rose", where, apb_done_time - edge_time(done_rise_edge));
      bist_check_busy(where);
      bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
    end
  endtask

  // A core reset in mid-run, with START landing 1 to 63 ns after rst_n falls, in 1 ns steps.
  // The start is held, BUSY reads 1 in the reset, and the run starts when the core leaves reset.
  task automatic start_in_core_reset(bit [31:0] expected_fail, int step);
    bit [31:0] data;
    longint    released;
    longint    fall_edge;
    realtime   fell;
    string     where;

    for (int offset = 0; offset < SWEEP_NS; offset += step) begin
      where = $sformatf("start %0d ns into a core reset in mid-run", offset);

      // a run to stop
      bist_started    = 1'b1;
      bist_restarting = 1'b1;
      apb_write(ADDR_BIST_CTRL, 32'd1);
      bist_check_busy({where, ", first run"});
      tick(100);
      if (mbist_done !== 1'b0)
        model.fail($sformatf("%s: mbist_done %b in mid-run", where, mbist_done));

      // START in the reset
      fall_edge = cycle + 40;
      fell      = edge_time(fall_edge) + period_ns / 4.0;
      fork
        begin
          tick(int'(fall_edge - cycle));
          rst_n = 1'b0;
        end
        bist_start_at(fell + 1.0 + offset, where);
      join
      $display("NOTE %s: START landed %0.2f ns after rst_n fell", where, apb_done_time - fell);
      bist_started = 1'b1;
      apb_read(ADDR_BIST_STATUS, data);
      if (data !== 32'd1)
        model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        model.fail($sformatf("%s: mbist_done %b mbist_fail %b while the core is in reset", where, mbist_done,
                             mbist_fail));

      // the held run
      tick();
      #(period_ns * 0.3);
      rst_n = 1'b1;
      model.load_credits(reg_link_credits);
      tick();
      released = release_edge;
      bist_check_end(expected_fail, released, BIST_LIMIT, where);
      wait_config(where);
    end
  endtask

  // START, rst_n low 6 ns later, once the core has taken it, and START again in the reset, landing
  // 21 to 125 ns after the first in 1 ns steps, past both ends of the window in which release 1.4 lost
  // it (about 30 to 110 ns, with the poll phase). The run that the reset stopped must be
  // followed by a whole run after it, whatever the polled copy still shows of the first handshake.
  task automatic restart_in_core_reset(bit [31:0] expected_fail, int step);
    bit [31:0] data;
    int        errors_before;
    longint    released;
    realtime   first;
    realtime   second;
    string     where;

    for (int offset = 0; offset < RESTART_NS; offset += step) begin
      where = $sformatf("restart %0d ns after the first START", RESTART_FIRST_NS + offset);

      // The first START must see mbist_done high, so that its fall is checked too. After a case
      // that failed, a plain run restores that.
      if (mbist_done !== 1'b1)
        bist_run(expected_fail, 1'b0, {where, ", opening run"});
      errors_before = model.errors;

      // the run to cut short, and the second START in the reset
      bist_started    = 1'b1;
      bist_restarting = 1'b1;
      first = edge_time(cycle + 40) + period_ns / 4.0;
      fork
        begin
          bist_start_at(first, {where, ", first START"});
          bist_start_at(first + RESTART_FIRST_NS + offset, where);
        end
        begin
          #(first + 6.0 - $realtime);
          rst_n = 1'b0;
        end
      join
      bist_started = 1'b1;
      second = apb_done_time;
      $display("NOTE %s: second START landed %0.2f ns after the first, %0.2f ns into the reset", where,
               second - first, second - first - 6.0);
      apb_read(ADDR_BIST_STATUS, data);
      if (data !== 32'd1)
        model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        model.fail($sformatf("%s: mbist_done %b mbist_fail %b while the core is in reset", where, mbist_done,
                             mbist_fail));

      // the held run
      tick();
      #(period_ns * 0.3);
      rst_n = 1'b1;
      model.load_credits(reg_link_credits);
      tick();
      released = release_edge;
      apb_read(ADDR_BIST_STATUS, data);
      if (data !== 32'd1)
        model.fail($sformatf("%s: BIST_STATUS %08h on the first read after the release", where, data));
      bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(second, released));
      $display("NOTE %s: the held run began %0d edges after the release", where, done_rise_edge - BIST_RUN_CYCLES - released);
      wait_config(where);

      // The bench prints only the first 30 failures, so each case reports its own count.
      $display("NOTE %s: %0d errors", where, model.errors - errors_before);
    end
  endtask

  // REVIEW CASES
  // No run may follow the one just checked: mbist_done stays high for longer than two handshakes.
  task automatic check_no_second_run(bit [31:0] expected_fail, string where);
    bit [31:0] data;

    for (int k = 0; k < NO_RUN_EDGES; k++) begin
      if (mbist_done !== 1'b1) begin
        model.fail($sformatf("%s: mbist_done fell %0d edges after the run ended, with no START since", where,
                             cycle - done_rise_edge));
        break;
      end
      tick();
    end
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== {29'd0, (expected_fail != 0), 2'b10})
      model.fail($sformatf("%s: BIST_STATUS %08h after the run, with no START since", where, data));
  endtask

  // Pins low and BIST_STATUS 0 for as long as a run would take, where no run may start
  task automatic check_no_run(longint released, string where);
    bit [31:0] data;
    realtime   start;

    bist_started = 1'b0;
    start = $realtime;
    data  = 32'd1;
    while (data !== 32'd0 && $realtime - start < 2.0 * (8.0 * period_ns + 16.0 * apb_half_ns))
      apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd0)
      model.fail($sformatf("%s: BIST_STATUS %08h two poll lags after the release", where, data));
    while (cycle < released + BIST_RUN_CYCLES + 100) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        model.fail($sformatf("%s: mbist_done %b mbist_fail %b %0d cycles after the release", where, mbist_done,
                             mbist_fail, cycle - released));
        break;
      end
      tick();
    end
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd0)
      model.fail($sformatf("%s: BIST_STATUS %08h a run's length after the release", where, data));
  endtask

  task automatic release_core_reset();
    tick();
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    tick();
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    presetn          = 1'b0;
    reg_ctrl         = 1;
    reg_timeout      = 512;
    reg_link_credits = 16;
    repeat (4) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
  endtask

  // A second START in each phase of the first one's handshake, with no reset: it meets the run in
  // progress and is dropped, and that run ends as any other.
  task automatic start_in_handshake(bit [31:0] expected_fail);
    longint  started;
    realtime first;
    string   where;

    for (int gap = 21; gap <= 121; gap += 50) begin
      where = $sformatf("second START %0d ns after the first, no reset", gap);
      bist_started    = 1'b1;
      bist_restarting = 1'b1;
      first = edge_time(cycle + 40) + period_ns / 4.0;
      bist_start_at(first, {where, ", first START"});
      started = apb_done_edge;
      bist_start_at(first + gap, where);
      $display("NOTE %s: dropped, as it meets the run in progress", where);
      bist_check_busy(where);
      bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
      check_no_second_run(expected_fail, where);
    end
  endtask

  // The restart with a core reset shorter than the handshake (3 ns and 30 ns around the second
  // START), so that a held start outlives the reset.
  task automatic restart_short_reset(bit [31:0] expected_fail);
    bit [31:0] data;
    longint    released;
    realtime   first;
    real       length;
    string     where;

    for (int lengths = 0; lengths < 2; lengths++) begin
      for (int gap = 21; gap <= 101; gap += 40) begin
        length = (lengths == 0) ? 3.0 : 30.0;
        where  = $sformatf("restart %0d ns after the first START, in a %0.0f ns core reset", gap, length);
        if (mbist_done !== 1'b1)
          bist_run(expected_fail, 1'b0, {where, ", opening run"});

        bist_started    = 1'b1;
        bist_restarting = 1'b1;
        first = edge_time(cycle + 40) + period_ns / 4.0;
        fork
          begin
            bist_start_at(first, {where, ", first START"});
            bist_start_at(first + gap, where);
          end
          begin
            #(first + gap - length / 2.0 - $realtime);
            rst_n = 1'b0;
            #(length);
            rst_n = 1'b1;
            model.load_credits(reg_link_credits);
          end
        join
        bist_started = 1'b1;
        tick();
        released = release_edge;
        apb_read(ADDR_BIST_STATUS, data);
        if (data !== 32'd1)
          model.fail($sformatf("%s: BIST_STATUS %08h on the first read after the release", where, data));
        bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(first + gap, released));
        $display("NOTE %s: the held run began %0d edges after the release", where,
                 done_rise_edge - BIST_RUN_CYCLES - released);
        wait_config(where);
      end
    end
  endtask

  // START held behind a busy handshake in a core reset, with mbist_mode low for three pclk cycles in
  // that reset. Released in BIST mode the start must run, and released with mbist_mode low it must
  // not, and BUSY must clear.
  task automatic mode_drop_pending(bit [31:0] expected_fail);
    bit [31:0] data;
    longint    released;
    realtime   first;
    string     where;

    for (int released_low = 0; released_low < 2; released_low++) begin
      where = released_low ? "START pending in a core reset, released with mbist_mode low" :
                             "START pending in a core reset, mbist_mode low for 3 pclk";
      bist_started    = 1'b1;
      bist_restarting = 1'b1;
      first = edge_time(cycle + 40) + period_ns / 4.0;
      fork
        begin
          bist_start_at(first, {where, ", first START"});
          bist_start_at(first + 31.0, where);
        end
        begin
          #(first + 6.0 - $realtime);
          rst_n = 1'b0;
        end
      join
      bist_started = 1'b1;
      apb_read(ADDR_BIST_STATUS, data);
      if (data !== 32'd1)
        model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
      mbist_mode = 1'b0;
      repeat (3) @(posedge pclk);
      mbist_mode = !released_low;
      release_core_reset();
      released = release_edge;
      if (!released_low) begin
        bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(first + 31.0, released));
        wait_config(where);
      end else begin
        check_no_run(released, where);
        wait_config(where);
        enter_bist_mode();
      end
    end
  endtask

  // An APB reset drops a start that has not reached the core: one pending behind a run in progress,
  // and one held in a core reset. A new START then runs.
  task automatic apb_reset_pending(bit [31:0] expected_fail);
    bit [31:0] data;
    bit [31:0] ignored;
    bit        error;
    longint    started;
    longint    released;
    realtime   first;
    string     where;

    // pending behind a run in progress
    where = "START pending behind a run, then an APB reset";
    bist_started    = 1'b1;
    bist_restarting = 1'b1;
    first = edge_time(cycle + 40) + period_ns / 4.0;
    bist_start_at(first, {where, ", first START"});
    started = apb_done_edge;
    bist_start_at(first + 41.0, where);
    apb_reset_pulse();
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd0)
      model.fail($sformatf("%s: BIST_STATUS %08h on the first read after the APB reset", where, data));
    bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
    check_no_second_run(expected_fail, where);
    wait_config(where);
    bist_run(expected_fail, 1'b0, {where, ", new START"});

    // held in a core reset
    where = "START held in a core reset, then an APB reset in it";
    tick();
    rst_n = 1'b0;
    tick(8);
    apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored, error);
    if (error !== 1'b0)
      model.fail($sformatf("%s: START ended with pslverr", where));
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd1)
      model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
    apb_reset_pulse();
    release_core_reset();
    released = release_edge;
    check_no_run(released, where);
    wait_config(where);
    bist_run(expected_fail, 1'b0, {where, ", new START"});
  endtask

  // Three STARTs within 200 ns: with no reset the later two meet the first one's run, and with a core
  // reset after the first they are held and give one run after the release.
  task automatic three_starts(bit [31:0] expected_fail);
    bit [31:0] data;
    longint    started;
    longint    released;
    realtime   first;
    realtime   third;
    string     where;

    for (int reset = 0; reset < 2; reset++) begin
      for (int gap = 0; gap <= 6; gap += reset ? 6 : 3) begin
        where = $sformatf("three STARTs %0d pclk apart, %s", gap, reset ? "core reset after the first" : "no reset");
        if (mbist_done !== 1'b1)
          bist_run(expected_fail, 1'b0, {where, ", opening run"});
        bist_started    = 1'b1;
        bist_restarting = 1'b1;
        first = edge_time(cycle + 40) + period_ns / 4.0;
        fork
          begin
            bist_start_at(first, {where, ", first START"});
            started = apb_done_edge;
            repeat (2) begin
              repeat (gap) @(negedge pclk);
              apb_write(ADDR_BIST_CTRL, 32'd1);
            end
          end
          begin
            if (reset) begin
              #(first + 6.0 - $realtime);
              rst_n = 1'b0;
            end
          end
        join
        third = apb_done_time;
        bist_started = 1'b1;
        $display("NOTE %s: third START landed %0.2f ns after the first%s", where, third - first,
                 reset ? "" : ", the later two dropped as they meet the run in progress");
        if (!reset) begin
          bist_check_busy(where);
          bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
        end else begin
          apb_read(ADDR_BIST_STATUS, data);
          if (data !== 32'd1)
            model.fail($sformatf("%s: BIST_STATUS %08h while the core is in reset", where, data));
          release_core_reset();
          released = release_edge;
          bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(third, released));
          $display("NOTE %s: the held run began %0d edges after the release", where,
                   done_rise_edge - BIST_RUN_CYCLES - released);
        end
        check_no_second_run(expected_fail, where);
        if (reset)
          wait_config(where);
      end
    end
  endtask

  // START landing 0.75, 1.75, 2.75 and 5.75 ns before mbist_done rises. It reaches the controller three clk edges
  // after it lands, so it may meet the ending run and be dropped, or start a new run. Either way
  // the outcome must be whole: the ending run's results and no run after, or a whole new run.
  task automatic start_as_run_ends(bit [31:0] expected_fail);
    longint  landed;
    longint  rise_edge;
    longint  started;
    realtime at;
    int      waited;
    string   where;

    if (run_edges < 0)
      measure_run(expected_fail);
    for (int early = 6; early >= 1; early -= (early > 3) ? 3 : 1) begin
      where = $sformatf("start %0d ns before mbist_done", early);
      bist_started    = 1'b1;
      bist_restarting = 1'b1;
      bist_start_at(edge_time(cycle + 40) + period_ns / 4.0, {where, ", first run"});
      landed = apb_done_edge;
      bist_check_busy({where, ", first run"});
      rise_edge = landed + run_edges;
      while (cycle < rise_edge - 100 && mbist_done !== 1'b1)
        tick();

      at = edge_time(rise_edge) + period_ns / 4.0 - early;
      fork
        begin
          waited = 0;
          while (mbist_done !== 1'b1 && waited < 200) begin
            tick();
            waited++;
          end
          bist_restarting = 1'b1;
        end
        bist_start_at(at, where);
      join
      started = apb_done_edge;
      waited  = 0;
      while (mbist_done === 1'b1 && waited < HANDSHAKE_EDGES) begin
        tick();
        waited++;
      end
      if (mbist_done !== 1'b1) begin
        $display("NOTE %s: START landed %0.2f ns before mbist_done rose and started a new run", where,
                 edge_time(rise_edge) - apb_done_time);
        bist_check_end(expected_fail, started, 2 * BIST_LIMIT, where);
      end else begin
        $display("NOTE %s: START landed %0.2f ns before mbist_done rose and was dropped, as it met the run",
                 where, edge_time(rise_edge) - apb_done_time);
        bist_check_end(expected_fail, landed, 2 * BIST_LIMIT, where);
        check_no_second_run(expected_fail, where);
      end
    end
  endtask

  // START, a core reset of 8 cycles falling 1 to 121 ns after it, across the phases of its handshake,
  // and START again as the first transfer after the release. Exactly one run follows: the first
  // start's if the reset held it, else the second's.
  task automatic core_reset_in_handshake(bit [31:0] expected_fail);
    longint  released;
    realtime first;
    string   where;

    for (int delay = 1; delay <= 121; delay += 40) begin
      where = $sformatf("core reset %0d ns after START, START after the release", delay);
      bist_started    = 1'b1;
      bist_restarting = 1'b1;
      first = edge_time(cycle + 40) + period_ns / 4.0;
      fork
        bist_start_at(first, {where, ", first START"});
        begin
          #(first + delay - $realtime);
          rst_n = 1'b0;
        end
      join
      tick(8);
      release_core_reset();
      released = release_edge;
      apb_write(ADDR_BIST_CTRL, 32'd1);
      bist_started = 1'b1;
      $display("NOTE %s: second START landed %0.2f ns after the first", where, apb_done_time - first);
      bist_check_busy(where, HANDSHAKE_EDGES);
      bist_check_end(expected_fail, released, BIST_LIMIT, where, held_slack(apb_done_time, released));
      check_no_second_run(expected_fail, where);
      wait_config(where);
    end
  endtask

  // The cases of the review of the start handshake, in one sequence
  task automatic review_cases(bit [31:0] expected_fail);
    start_in_handshake(expected_fail);
    three_starts(expected_fail);
    start_as_run_ends(expected_fail);
    core_reset_in_handshake(expected_fail);
    restart_short_reset(expected_fail);
    apb_reset_pending(expected_fail);
    mode_drop_pending(expected_fail);
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] ignored;
    bit        error;
    bit [11:0] unmapped[8];

    // reset values
    apb_check(ADDR_ID, "reset value");
    apb_check(ADDR_CTRL, "reset value");
    apb_check(ADDR_TIMEOUT, "reset value");
    apb_check(ADDR_LINK_CREDITS, "reset value");
    apb_read(ADDR_STATUS, data);
    if (data !== 32'd3)
      model.fail($sformatf("STATUS %08h after reset", data));
    apb_check(ADDR_BIST_CTRL, "reset value");
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd0)
      model.fail($sformatf("BIST_STATUS %08h after reset", data));
    apb_read(ADDR_BIST_FAIL, data);
    if (data !== 32'd0)
      model.fail($sformatf("BIST_FAIL %08h after reset", data));
    apb_read(ADDR_BIST_CYCLES, data);
    if (data !== 32'd0)
      model.fail($sformatf("BIST_CYCLES %08h after reset", data));

    // address bits [1:0] are ignored
    apb_check(ADDR_ID | 12'd3, "low address bits");
    apb_check(ADDR_TIMEOUT | 12'd2, "low address bits");

    // writable bits
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_check(ADDR_CTRL, "CTRL bits");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_check(ADDR_CTRL, "CTRL bits");
    apb_write(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    apb_check(ADDR_TIMEOUT, "TIMEOUT bits");
    apb_write(ADDR_TIMEOUT, 32'h0000_0155);
    apb_check(ADDR_TIMEOUT, "TIMEOUT bits");
    apb_write(ADDR_TIMEOUT | 12'd1, 32'hAAAA_A2AA);
    apb_check(ADDR_TIMEOUT, "TIMEOUT bits");
    apb_write(ADDR_LINK_CREDITS, 32'h1234_56A5);
    apb_check(ADDR_LINK_CREDITS, "LINK_CREDITS bits");
    apb_write(ADDR_LINK_CREDITS, 32'h0000_005A);
    apb_check(ADDR_LINK_CREDITS, "LINK_CREDITS bits");

    // CFG_DONE falls after a write and rises once the core has the values
    apb_access(1'b1, ADDR_TIMEOUT, 32'd300, ignored, error);
    reg_timeout = 300;
    apb_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1)
      model.fail($sformatf("STATUS %08h: CORE_READY fell on a register write", data));
    if (data[0] !== 1'b0)
      $display("NOTE CFG_DONE already set on the read after a write");
    wait_config("CFG_DONE");

    // read-only registers refuse writes
    apb_write(ADDR_ID, 32'h0);
    apb_check(ADDR_ID, "write to ID");
    apb_write(ADDR_STATUS, 32'h0);
    apb_write(ADDR_BIST_STATUS, 32'h7);
    apb_write(ADDR_BIST_FAIL, 32'hFFFFF);
    apb_write(ADDR_BIST_CYCLES, 32'hFFFF);
    apb_read(ADDR_STATUS, data);
    if (data !== 32'd3)
      model.fail($sformatf("STATUS %08h after a write to it", data));
    apb_read(ADDR_BIST_STATUS, data);
    if (data !== 32'd0)
      model.fail($sformatf("BIST_STATUS %08h after a write to it", data));
    apb_read(ADDR_BIST_FAIL, data);
    if (data !== 32'd0)
      model.fail($sformatf("BIST_FAIL %08h after a write to it", data));
    apb_read(ADDR_BIST_CYCLES, data);
    if (data !== 32'd0)
      model.fail($sformatf("BIST_CYCLES %08h after a write to it", data));

    // addresses outside the map
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h040, 12'h100, 12'h804, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_read(unmapped[i], data);
    end
    apb_check(ADDR_CTRL, "after unmapped writes");
    apb_check(ADDR_TIMEOUT, "after unmapped writes");
    apb_check(ADDR_LINK_CREDITS, "after unmapped writes");

    // the programmed values act in the core
    configure(40, 1'b1, 16);
    model.expect_message(txn_at(3'd4, 7'd50), KIND_EARLY, CAUSE_TIMEOUT, 1);
    send(0, txn_at(3'd4, 7'd50), 6'd1, 3'd1, 3'd2, 10'd77, 32'hD000_0001);
    tick(80);
    model.expect_message(txn_at(3'd4, 7'd50), KIND_COMPLETE, 2'd0, 1);
    send(0, txn_at(3'd4, 7'd50), 6'd2, 3'd1, 3'd2, 10'd77, 32'hD000_0002);
    drain(100, "programmed timeout");
    check_expectations("registers");
  endtask

  // Core reset and APB reset, each alone and in mid-traffic.
  task automatic run_resets();
    bit [31:0] data;
    bit [9:0]  txn_id;
    bit [9:0]  first_txn[8];
    longint    accepted;
    int        waited;

    // program and load, then traffic
    configure(200, 1'b1, 20);
    core_reset(8);
    stream_mode         = 1;
    stream_gap_min      = 2;
    stream_gap_max      = 8;
    stream_expected_min = 1;
    stream_expected_max = 3;
    tick(300);

    // core reset alone in mid-traffic, the ports still offering
    rst_n = 1'b0;
    stream_forget();
    stream_mode = 0;
    tick(3);
    for (int p = 0; p < 8; p++) begin
      first_txn[p] = free_txn(p);
      model.expect_message(first_txn[p], KIND_EARLY, CAUSE_TIMEOUT, 1);
      send(p, first_txn[p], 6'd1, 3'd1, 3'd2, 10'd5, 32'hE000_0000 + p);
    end
    data   = 32'd2;
    waited = 0;
    while (data[1] !== 1'b0 && waited < 8) begin
      apb_read(ADDR_STATUS, data);
      waited++;
    end
    if (data[1] !== 1'b0)
      model.fail($sformatf("STATUS %08h after %0d reads during a core reset", data, waited));
    apb_check(ADDR_TIMEOUT, "during a core reset");
    tick(5);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    model.timeout_floor       = 200;
    model.timeout_ceiling     = 200;
    wait_ready("core reset in traffic");

    // responses offered since the reset time out at 200, not at the default
    tick(20);
    drain(1000, "after core reset");
    check_expectations("core reset in traffic");
    for (int p = 0; p < 8; p++)
      send(p, first_txn[p], 6'd2, 3'd1, 3'd2, 10'd5, 32'hE000_1000 + p);
    drain(100, "after core reset");

    // the programmed timeout acts after the core reset
    model.timeout_ceiling = 200;
    txn_id = txn_at(3'd2, 7'd60);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 1);
    send(3, txn_id, 6'd1, 3'd1, 3'd2, 10'd60, 32'hE100_0001);
    tick(240);
    send(3, txn_id, 6'd2, 3'd1, 3'd2, 10'd60, 32'hE100_0002);
    drain(100, "timeout after core reset");
    check_expectations("core reset");

    // the link restarts with the programmed 20 credits
    link_stop();
    stream_mode = 1;
    flits_total = 0;
    tick(300);
    check_credits_spent("credits after core reset");
    if (flits_total != 20)
      model.fail($sformatf("after core reset: %0d flits sent on 20 credits", flits_total));
    link_release();
    stream_finish(300);
    drain(1000, "credits after core reset");

    // APB reset alone in mid-traffic
    model.check_timeout_bound = 1'b0;
    stream_mode = 1;
    tick(100);
    accepted = model.responses_accepted;
    @(negedge pclk);
    #2.1;
    presetn = 1'b0;
    reg_ctrl         = 1;
    reg_timeout      = 512;
    reg_link_credits = 16;
    repeat (6) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    if (model.responses_accepted - accepted < 100)
      model.fail($sformatf("APB reset: only %0d responses taken", model.responses_accepted - accepted));

    // a read in the first cycle after the release
    apb_check(ADDR_TIMEOUT, "first access after APB reset");
    apb_check(ADDR_ID, "after APB reset");
    apb_check(ADDR_CTRL, "after APB reset");
    apb_check(ADDR_LINK_CREDITS, "after APB reset");
    wait_config("APB reset");
    stream_finish(300);
    drain(1000, "APB reset");

    // the defaults reach the core
    model.timeout_floor       = 512;
    model.timeout_ceiling     = 512;
    model.check_timeout_bound = 1'b1;
    txn_id = txn_at(3'd6, 7'd61);
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    send(5, txn_id, 6'd1, 3'd1, 3'd2, 10'd61, 32'hE200_0001);
    drain(700, "default timeout after APB reset");
    check_expectations("APB reset");

    // the credit count was not reloaded to the default
    link_stop();
    stream_mode = 1;
    tick(300);
    check_credits_spent("credits after APB reset");
    link_release();
    stream_finish(300);
    drain(1000, "credits after APB reset");

    apb_reset_wait_states();
    counts_across_reset();
    timeout_enable_landing();
    timeout_enable_apb_reset();
  endtask

  // TIMEOUT_EN and a larger TIMEOUT that land at one edge must not close a
  // partial by the old TIMEOUT. With timeouts off and TIMEOUT 2, eight
  // transactions get one response each over about 100 cycles. Then
  // LINK_CREDITS, TIMEOUT 1000 and CTRL 1 are written back to back, so the
  // last two wait behind the first transfer and land together. A response
  // every cycle meanwhile leaves partials of every age at the landing, the
  // ages 2 to 11 among them, at which a slice alone closes them too.
  task automatic timeout_enable_landing();
    bit [9:0] txn_id;

    configure(2, 1'b0, 16);
    for (int l = 0; l < 8; l++) begin
      txn_id = txn_at(3'(l), 7'd64);
      model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
      send(l, txn_id, 6'd1, 3'd1, 3'd3, 10'(300 + l), 32'hF100_0000 + l);
      tick(12);
    end

    landing_open   = 1'b1;
    landing_opened = 0;
    fork
      open_while_landing();
    join_none
    apb_writes_back_to_back(16, 1000, 1'b1);
    wait_config("TIMEOUT_EN and TIMEOUT landing together");
    landing_open = 1'b0;
    model.timeout_enabled = 1'b1;
    model.timeout_floor   = 1000;
    model.timeout_ceiling = 1000;
    $display("NOTE TIMEOUT_EN landing: %0d partials opened while the registers crossed", landing_opened);
    if (landing_opened == 0)
      model.fail("TIMEOUT_EN landing: no partial was opened while the registers crossed");

    drain(1500, "TIMEOUT_EN and TIMEOUT landing together");
    check_expectations("TIMEOUT_EN and TIMEOUT landing together");
    core_reset(8);
  endtask

  // One partial a cycle on rows from 65 of every lane, up to a number that
  // leaves a free tracker in every slice
  task automatic open_while_landing();
    bit [9:0] txn_id;
    for (int row = 65; row < 65 + (OPEN_PARTIALS - 8) / 2 && landing_open; row++)
      for (int l = 0; l < 8 && landing_open; l++) begin
        txn_id = txn_at(3'(l), 7'(row));
        model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
        send(l, txn_id, 6'd2, 3'd2, 3'd3, 10'(400 + l), 32'hF200_0000 + row);
        landing_opened++;
        tick();
      end
  endtask

  // LINK_CREDITS, TIMEOUT and CTRL in three transfers with no idle cycle between them
  task automatic apb_writes_back_to_back(int link_credits, int timeout, bit timeout_enable);
    bit [31:0] ignored;
    bit        error[3];

    apb_access(1'b1, ADDR_LINK_CREDITS, link_credits, ignored, error[0]);
    apb_access_now(1'b1, ADDR_TIMEOUT, timeout, ignored, error[1]);
    apb_access_now(1'b1, ADDR_CTRL, {31'd0, timeout_enable}, ignored, error[2]);
    if (error[0] || error[1] || error[2])
      model.fail($sformatf("back-to-back writes: pslverr %b %b %b", error[0], error[1], error[2]));
    reg_link_credits = link_credits;
    reg_timeout      = timeout;
    reg_ctrl         = timeout_enable;
    model.timeout_setting_written(1'b0, reg_timeout);
    model.timeout_setting_written(reg_ctrl[0], reg_timeout);
  endtask

  // An APB reset alone with CTRL 0 and TIMEOUT 17 lands the defaults, 1 and
  // 512, at one edge. A partial opened 76 cycles before must wait for 512.
  task automatic timeout_enable_apb_reset();
    bit [9:0] txn_id;

    configure(17, 1'b0, 16);
    txn_id = 10'd854;
    model.expect_message(txn_id, KIND_EARLY, CAUSE_TIMEOUT, 1);
    model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 2);
    send(0, txn_id, 6'd1, 3'd2, 3'd3, 10'd9, 32'hF300_0001);
    tick(76);
    apb_reset_pulse();
    wait_config("APB reset with TIMEOUT_EN 0");
    model.timeout_enabled = 1'b1;
    model.timeout_floor   = 512;
    model.timeout_ceiling = 512;
    drain(700, "APB reset with TIMEOUT_EN 0");

    send(1, txn_id, 6'd2, 3'd1, 3'd3, 10'd9, 32'hF300_0002);
    tick(20);
    send(2, txn_id, 6'd3, 3'd1, 3'd3, 10'd9, 32'hF300_0003);
    drain(100, "APB reset with TIMEOUT_EN 0");
    check_expectations("APB reset with TIMEOUT_EN 0");
  endtask

  // Every ID is left at a count of 1 to 6 and the core is reset. Then every
  // ID takes seven responses of expected 7, which must close complete at the
  // seventh. The rows of a lane take turns in groups of 32, so each response
  // finds its count in the array and not in the forward from S1, and a bank
  // holds at most 32 partials.
  task automatic counts_across_reset();
    bit [9:0] txn_id;

    configure(1000, 1'b0, 16);
    for (int round = 0; round < 6; round++)
      for (int row = 0; row < 128; row++)
        if (row % 6 >= round)
          for (int l = 0; l < 8; l++)
            send(l, txn_at(3'(l), 7'(row)), 6'(round), 3'($urandom), 3'd7, 10'(8 * row + l), $urandom);
    while (!queues_empty())
      tick();
    tick(20);
    core_reset(8);

    for (int group = 0; group < 4; group++)
      for (int round = 0; round < 7; round++)
        for (int row = 32 * group; row < 32 * group + 32; row++)
          for (int l = 0; l < 8; l++) begin
            txn_id = txn_at(3'(l), 7'(row));
            if (round == 0)
              model.expect_message(txn_id, KIND_COMPLETE, 2'd0, 7);
            send(l, txn_id, 6'(9 * round + l), 3'($urandom), 3'd7, 10'(8 * row + l), $urandom);
          end
    drain(3000, "counts after a core reset");
    check_expectations("counts after a core reset");
  endtask

  // The APB domain leaves reset at the second pclk edge after presetn rises.
  // A transfer whose setup phase ends at edge 1 or 2 takes one wait state
  // after that, and one whose setup phase ends at edge 3 takes none. The
  // access cycle that ends at edge 2 is still in reset, so pready is low there
  // as well, and a setup phase ending at edge 1 gives two low cycles in all.
  task automatic apb_reset_wait_states();
    bit [31:0] data;
    bit        error;
    bit [11:0] address[3];
    address = '{ADDR_ID, ADDR_TIMEOUT, ADDR_CTRL};
    for (int setup_edge = 1; setup_edge <= 3; setup_edge++) begin
      @(negedge pclk);
      presetn          = 1'b0;
      reg_ctrl         = 1;
      reg_timeout      = 512;
      reg_link_credits = 16;
      repeat (4) @(posedge pclk);
      #1.3;
      presetn = 1'b1;
      repeat (setup_edge - 1) @(posedge pclk);
      apb_access(1'b0, address[setup_edge - 1], 32'd0, data, error);
      if (apb_waits != 3 - setup_edge)
        model.fail($sformatf("APB reset: transfer with its setup phase ending at edge %0d saw pready low %0d times, expected %0d",
                             setup_edge, apb_waits, 3 - setup_edge));
      if (data !== register_value(address[setup_edge - 1]) || error !== 1'b0)
        model.fail($sformatf("APB reset: read of %03h at edge %0d gave %08h, pslverr %b",
                             address[setup_edge - 1], setup_edge, data, error));
      wait_config("APB reset wait states");
    end
  endtask

  task automatic run_random();
    stream_mode         = 2;
    stream_gap_min      = 1;
    stream_gap_max      = 20;
    stream_expected_min = 1;
    stream_expected_max = 3;
    tick(300);
    window_start();
    tick(2000);
    window_open = 1'b0;
    $display("FIGURE random_responses_per_cycle %0.4f", window_rate(window_responses));
    $display("FIGURE random_flits_per_cycle %0.4f", window_rate(window_flits));
    stream_finish(400);
    drain(1000, "random");
  endtask

  // CASE FILES
  task automatic run_cases();
    int    index;
    int    played;
    string name;
    index = $fopen("tests/cases/index.txt", "r");
    if (index == 0) begin
      model.fail("cases: tests/cases/index.txt cannot be read");
      return;
    end
    played = 0;
    while (!$feof(index)) begin
      string line;
      if ($fgets(line, index) == 0)
        break;
      if ($sscanf(line, "%s", name) != 1 || name.len() == 0 || name.substr(0, 0) == "#")
        continue;
      if (played != 0) begin
        full_reset_between_cases();
      end
      play_case({"tests/cases/", name});
      played++;
    end
    $fclose(index);
    $display("NOTE %0d cases played", played);
    if (played == 0)
      model.fail("cases: index.txt names no case");
  endtask

  task automatic full_reset_between_cases();
    tick(2);
    presetn = 1'b0;
    rst_n   = 1'b0;
    link_hold      = 1'b0;
    repeat (3) @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    reg_ctrl         = 1;
    reg_timeout      = 512;
    reg_link_credits = 16;
    tick(3);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.load_credits(reg_link_credits);
    model.timeout_enabled = 1;
    model.timeout_floor   = 512;
    model.timeout_ceiling = 512;
    wait_ready("case reset");
    wait_config("case reset");
  endtask

  task automatic play_case(string path);
    int    file;
    int    number;
    string line;
    string command;
    int    offset;
    int    fields;
    int    f[6];
    bit [63:0] wide;
    file = $fopen(path, "r");
    if (file == 0) begin
      model.fail($sformatf("case %s cannot be read", path));
      return;
    end
    $display("NOTE case %s", path);
    number = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      number++;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      command = "";
      if ($sscanf(line, "%d %s", offset, command) != 2)
        continue;
      tick(offset);
      case (command)
        "rsp": begin
          fields = $sscanf(line, "%d %s %d %d %d %d %d %d %h", offset, command, f[0], f[1], f[2], f[3], f[4], f[5], wide);
          if (fields != 9)
            model.fail($sformatf("%s:%0d: rsp needs seven fields", path, number));
          else
            send(f[0] % 8, 10'(f[1]), 6'(f[2]), 3'(f[3]), 3'(f[4]), 10'(f[5]), wide[31:0]);
        end
        "req": begin
          fields = $sscanf(line, "%d %s %d %h", offset, command, f[0], wide);
          if (fields != 4)
            model.fail($sformatf("%s:%0d: req needs two fields", path, number));
          else
            send_request(10'(f[0]), wide);
        end
        "hold":
          link_stop();
        "release":
          link_release();
        "write": begin
          bit [31:0] addr;
          bit [31:0] data;
          fields = $sscanf(line, "%d %s %h %h", offset, command, addr, data);
          if (fields != 4) begin
            model.fail($sformatf("%s:%0d: write needs two fields", path, number));
          end else begin
            apb_write(addr[11:0], data);
            wait_config(path);
            model.timeout_enabled = reg_ctrl[0];
            model.timeout_floor   = (reg_timeout == 0) ? 1 : reg_timeout;
            model.timeout_ceiling = model.timeout_floor;
          end
        end
        "reset": begin
          fields = $sscanf(line, "%d %s %d", offset, command, f[0]);
          core_reset((fields == 3 && f[0] > 0) ? f[0] : 8);
        end
        "expect": begin
          fields = $sscanf(line, "%d %s %d %d %d %d", offset, command, f[0], f[1], f[2], f[3]);
          if (fields != 6)
            model.fail($sformatf("%s:%0d: expect needs four fields", path, number));
          else
            model.expect_message(10'(f[0]), 2'(f[1]), 2'(f[2]), f[3]);
        end
        "drain":
          drain(model.timeout_floor + 2000, path);
        default:
          model.fail($sformatf("%s:%0d: unknown command %s", path, number, command));
      endcase
    end
    $fclose(file);
    link_release();
    drain(model.timeout_floor + 2000, path);
    check_expectations(path);
  endtask

  // RUN CONTROL
  task automatic finish_run();
    $display("NOTE %0d responses, %0d messages, %0d flits, %0d requests, %0d timeouts, %0d request closes, %0d untracked, %0d duplicates",
             model.responses_accepted, model.messages_seen, model.flits_seen, model.requests_seen,
             model.timeouts_seen, model.request_closes_seen, model.untracked_seen, model.duplicates_seen);
    if (model.errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    bench_init();
    model.parity_fault_lanes = planted_parity_lanes();
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    full_reset();
    case (test_name)
      "workload":  run_workload();
      "latency":   run_latency();
      "order":     run_order();
      "split":     run_split();
      "duplicate": run_duplicate();
      "parity":    run_parity();
      "overflow": begin
        run_overflow();
        run_random();
      end
      "random":    run_random();
      "credit":    run_credit();
      "bist":      run_bist();
      "reset": begin
        run_registers();
        run_resets();
      end
      "cases":     run_cases();
      "start_after_reset": begin
        enter_bist_mode();
        start_after_reset(planted_fault_bits());
      end
      "credit_release": credit_release();
      "start_in_reset": begin
        enter_bist_mode();
        start_in_reset(planted_fault_bits());
      end
      "start_after_done": begin
        enter_bist_mode();
        start_after_done(planted_fault_bits(), 1);
      end
      "start_in_core_reset": begin
        enter_bist_mode();
        start_in_core_reset(planted_fault_bits(), 1);
      end
      "restart_in_core_reset": begin
        enter_bist_mode();
        restart_in_core_reset(planted_fault_bits(), 1);
      end
      "start_in_handshake": begin
        enter_bist_mode();
        start_in_handshake(planted_fault_bits());
      end
      "three_starts": begin
        enter_bist_mode();
        three_starts(planted_fault_bits());
      end
      "start_as_run_ends": begin
        enter_bist_mode();
        start_as_run_ends(planted_fault_bits());
      end
      "core_reset_in_handshake": begin
        enter_bist_mode();
        core_reset_in_handshake(planted_fault_bits());
      end
      "restart_short_reset": begin
        enter_bist_mode();
        restart_short_reset(planted_fault_bits());
      end
      "apb_reset_pending": begin
        enter_bist_mode();
        apb_reset_pending(planted_fault_bits());
      end
      "mode_drop_pending": begin
        enter_bist_mode();
        mode_drop_pending(planted_fault_bits());
      end
      default:     model.fail($sformatf("unknown test %s", test_name));
    endcase
    drain(2000, "end of run");
    check_expectations("end of run");
    finish_run();
  end

endmodule
