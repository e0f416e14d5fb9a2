// Simulation model of the 1R1W 128x64 register-file macro, with the kit's pin names.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic        faulty;
  string       path;
  string       self;

  // FAULT INJECTION
  // +sram_fault=PATH makes the instance whose name ends in PATH read bit 0 of word 0 as 1.
  // The names are declared at module scope, so that %m names the instance and not the block.
  initial begin
    faulty = 1'b0;
    self = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", path)) begin
      if (path.len() <= self.len() && self.substr(self.len() - path.len(), self.len() - 1) == path)
        faulty = 1'b1;
    end
  end

  // READ PORT
  // A read of the row written at the same edge returns unknown data.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else if (faulty && raddr_in == 7'd0)
        rdata_out <= mem[raddr_in] | 64'd1;
      else
        rdata_out <= mem[raddr_in];
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
