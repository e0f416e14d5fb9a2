// Carries the BIST start into the core and the BIST results back to the APB domain.
module rcp_ctrl_status_cdc (
  // APB DOMAIN
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        start_write,      // 1 written to BIST_CTRL.START
  input  logic        mbist_mode,
  output logic        status_busy,
  output logic        status_done,
  output logic        status_failed,
  output logic [19:0] status_fail_bits,
  output logic [15:0] status_cycles,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        run_busy,
  input  logic        run_done,
  input  logic        run_failed,
  input  logic [19:0] run_fail_bits,
  input  logic [15:0] run_cycles,
  output logic        run_start
);

  // POLLING SIDE
  logic        mode_sync;
  logic        poll;             // toggles once per snapshot
  logic        poll_acknowledge;
  logic        poll_acknowledge_sync;
  logic        arrived;
  logic        primed;
  logic        start_request;
  logic        start_pending;    // a start written while the handshake was busy, taken once it is idle
  logic        start_take;
  logic        handshake_idle;
  logic        accept;
  logic [39:0] snapshot;
  logic        copy_start_seen;
  logic        copy_busy;
  logic        copy_done;
  logic        copy_failed;

  // Not reset: mbist_mode is a static strap, so the first transfer after an APB reset sees it.
  sync_2ff u_sync_mode (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (mbist_mode),
    .q     (mode_sync)
  );

  sync_2ff u_sync_poll_acknowledge (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (poll_acknowledge),
    .q     (poll_acknowledge_sync)
  );

  assign arrived = (poll == poll_acknowledge_sync);
  // A start is taken whatever the polled copy of the core's busy flag says, since that copy lags the
  // core by up to one poll round. The controller drops a start that meets a run in progress.
  // A start written while the handshake is busy (the request up, or its acknowledge still seen in the
  // copy) is held as pending and taken once the handshake is idle, so that a start after a core reset
  // that stopped the previous run is never lost. The mode applies when the write is taken, as for a
  // request held in a core reset, and the controller drops a start that arrives outside BIST mode.
  assign handshake_idle = !start_request && !copy_start_seen;
  assign start_take     = (mode_sync && start_write) || start_pending;
  assign accept         = start_take && handshake_idle;

  // The first answer after an APB reset is skipped, because it may predate the reset.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      poll             <= 1'b0;
      primed           <= 1'b0;
      start_request    <= 1'b0;
      start_pending    <= 1'b0;
      copy_start_seen  <= 1'b0;
      copy_busy        <= 1'b0;
      copy_done        <= 1'b0;
      copy_failed      <= 1'b0;
      status_fail_bits <= 20'd0;
      status_cycles    <= 16'd0;
    end else begin
      if (arrived) begin
        poll   <= ~poll;
        primed <= 1'b1;
      end

      if (arrived && primed) begin
        copy_start_seen  <= snapshot[39];
        copy_busy        <= snapshot[38];
        copy_done        <= snapshot[37];
        copy_failed      <= snapshot[36];
        status_fail_bits <= snapshot[35:16];
        status_cycles    <= snapshot[15:0];
      end

      if (accept) begin
        start_request <= 1'b1;
      end else if (copy_start_seen) begin
        start_request <= 1'b0;
      end

      start_pending <= start_take && !handshake_idle;
    end
  end

  // APB VIEW
  // A start shows as busy at once, pending or requested, so the previous run's DONE is never read
  // after a new START.
  assign status_busy   = start_request || start_pending || copy_busy;
  assign status_done   = copy_done && !start_request && !start_pending;
  assign status_failed = copy_failed && !start_request && !start_pending;

  // ANSWERING SIDE
  logic poll_sync;
  logic start_sync;
  logic start_seen;

  sync_2ff u_sync_poll (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (poll),
    .q     (poll_sync)
  );

  sync_2ff u_sync_start (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (start_sync)
  );

  // The poll acknowledge follows its request in reset too, so the APB side never waits on a core
  // reset for a status answer. The start acknowledge follows a falling request in reset, but a
  // rising one only out of reset: a start that arrives during a core reset is held, and the run
  // starts at the first edge out of reset.
  always_ff @(posedge clk) begin
    poll_acknowledge <= poll_sync;
    start_seen       <= start_sync && (core_rst_n || start_seen);
  end

  assign run_start = start_sync && !start_seen;

  // The snapshot changes only in answer to a poll and then holds until the next one.
  always_ff @(posedge clk) begin
    if (poll_sync != poll_acknowledge) begin
      snapshot <= {start_seen, run_busy, run_done, run_failed, run_fail_bits, run_cycles};
    end
  end

endmodule
