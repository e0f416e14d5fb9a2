// APB register block with zero wait states.
module rcp_ctrl_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,            // bits [1:0] ignored
  input  logic [31:0] pwdata,           // only the bits of the widest register are used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CONFIGURATION
  output logic        timeout_en,
  output logic [9:0]  timeout,
  output logic [7:0]  link_credits,
  output logic        cfg_write,
  input  logic        cfg_done,
  input  logic        core_ready,

  // BIST
  output logic        start_write,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_failed,
  input  logic [19:0] status_fail_bits,
  input  logic [15:0] status_cycles
);

  // The identifier is "RCP" in ASCII above the revision of the layout.
  localparam logic [23:0] ID_BLOCK    = 24'h52_4350;
  localparam logic [7:0]  ID_REVISION = 8'h04;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT      = 12'h008;
  localparam logic [11:0] ADDR_LINK_CREDITS = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_BIST_CTRL    = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS  = 12'h024;
  localparam logic [11:0] ADDR_BIST_FAIL    = 12'h028;
  localparam logic [11:0] ADDR_BIST_CYCLES  = 12'h02C;

  logic [9:0] word;
  logic [7:0] revision;

  rcp_revision #(.VALUE(ID_REVISION)) u_revision (
    .revision (revision)
  );

  assign word = paddr[11:2];

  // READ AND ERROR DECODE
  logic [31:0] read_data;
  logic        mapped;
  logic        writable;

  always_comb begin
    read_data = 32'd0;
    mapped    = 1'b1;
    writable  = 1'b0;
    case (word)
      ADDR_ID[11:2]: begin
        read_data = {ID_BLOCK, revision};
      end
      ADDR_CTRL[11:2]: begin
        read_data[0] = timeout_en;
        writable     = 1'b1;
      end
      ADDR_TIMEOUT[11:2]: begin
        read_data[9:0] = timeout;
        writable       = 1'b1;
      end
      ADDR_LINK_CREDITS[11:2]: begin
        read_data[7:0] = link_credits;
        writable       = 1'b1;
      end
      ADDR_STATUS[11:2]: begin
        read_data[1:0] = {core_ready, cfg_done};
      end
      ADDR_BIST_CTRL[11:2]: begin
        writable = 1'b1;
      end
      ADDR_BIST_STATUS[11:2]: begin
        read_data[2:0] = {status_failed, status_done, status_busy};
      end
      ADDR_BIST_FAIL[11:2]: begin
        read_data[19:0] = status_fail_bits;
      end
      ADDR_BIST_CYCLES[11:2]: begin
        read_data[15:0] = status_cycles;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // ACCESS PHASE OUTPUTS
  // Read data and the error flag are registered in the setup phase and cleared after the access phase,
  // so both come from flops and are 0 outside the access phase. A transfer whose setup phase fell in
  // reset is registered again in its first access cycle, which then takes one wait state.
  logic load;
  logic loaded;
  logic error;

  assign load  = psel && (!penable || !pready);
  assign error = !mapped || (pwrite && !writable);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      prdata  <= 32'd0;
      pslverr <= 1'b0;
      loaded  <= 1'b0;
    end else begin
      prdata  <= (load && !pwrite && !error) ? read_data : 32'd0;
      pslverr <= load && error;
      loaded  <= load;
    end
  end

  assign pready = apb_rst_n && loaded;

  // WRITES
  logic write;

  assign write       = psel && penable && pready && pwrite;
  assign cfg_write   = write && ((word == ADDR_CTRL[11:2]) || (word == ADDR_TIMEOUT[11:2]) || (word == ADDR_LINK_CREDITS[11:2]));
  assign start_write = write && (word == ADDR_BIST_CTRL[11:2]) && pwdata[0];

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      timeout_en   <= 1'b1;
      timeout      <= 10'd512;
      link_credits <= 8'd16;
    end else if (write) begin
      if (word == ADDR_CTRL[11:2]) begin
        timeout_en <= pwdata[0];
      end
      if (word == ADDR_TIMEOUT[11:2]) begin
        timeout <= pwdata[9:0];
      end
      if (word == ADDR_LINK_CREDITS[11:2]) begin
        link_credits <= pwdata[7:0];
      end
    end
  end

endmodule
