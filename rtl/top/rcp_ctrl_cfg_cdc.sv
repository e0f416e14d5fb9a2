// Carries the configuration registers from the APB domain into the core.
module rcp_ctrl_cfg_cdc (
  // APB DOMAIN
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        cfg_write,        // CTRL, TIMEOUT or LINK_CREDITS written
  input  logic        timeout_en,
  input  logic [9:0]  timeout,
  input  logic [7:0]  link_credits,
  output logic        cfg_done,
  output logic        core_ready,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic        cfg_credit_load,
  output logic [9:0]  cfg_timeout,
  output logic        cfg_timeout_en,
  output logic [7:0]  cfg_link_credits
);

  // SENDER
  logic        request;          // toggles once per transfer
  logic        pending;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        idle;
  logic        send;
  logic [9:0]  timeout_used;
  logic [7:0]  credits_used;
  logic [18:0] bundle;

  // Neither synchronizer of the toggles is reset, so each side always sees the other's real state.
  sync_2ff u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_sync_ready (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_valid),
    .q     (core_ready)
  );

  // No transfer starts at the edge of a configuration write, so each one carries every write that
  // ended before it.
  assign idle = (request == acknowledge_sync);
  assign send = idle && (pending || !core_ready) && !cfg_write;

  assign cfg_done = idle && !pending && core_ready;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (send) begin
        request <= ~request;
      end
      pending <= cfg_write || (pending && !send);
    end
  end

  // Zero in TIMEOUT or LINK_CREDITS acts as 1, so the core is sent 1.
  assign timeout_used = (timeout == 10'd0) ? 10'd1 : timeout;
  assign credits_used = (link_credits == 8'd0) ? 8'd1 : link_credits;

  // The bundle has no reset because the core may still be capturing it when the APB domain resets.
  always_ff @(posedge pclk) begin
    if (apb_rst_n && send) begin
      bundle <= {timeout_en, timeout_used, credits_used};
    end
  end

  // RECEIVER
  logic request_sync;
  logic land;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // The acknowledge follows the request in reset too, so a transfer that meets a core reset is
  // answered without being captured, and the sender repeats it while cfg_valid is low.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign land = core_rst_n && (request_sync != acknowledge);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid        <= 1'b0;
      cfg_credit_load  <= 1'b0;
      cfg_timeout_en   <= 1'b1;
      cfg_timeout      <= 10'd512;
      cfg_link_credits <= 8'd16;
    end else begin
      cfg_credit_load <= land && !cfg_valid;
      if (land) begin
        cfg_valid        <= 1'b1;
        cfg_timeout_en   <= bundle[18];
        cfg_timeout      <= bundle[17:8];
        cfg_link_credits <= bundle[7:0];
      end
    end
  end

endmodule
