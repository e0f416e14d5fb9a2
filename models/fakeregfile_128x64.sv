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
  logic        bridged;
  string       path;
  string       kind;
  string       self;

  // Instance names are compared name by name, each without its "u_" prefixes, escape character
  // and spaces. A netlist flattened for gate-level simulation names the macro
  // \u_u_bank1.u_ram_hi.u_macro where the RTL has u_bank1.u_ram_hi.u_macro.
  function automatic string plain_path(string full);
    string result;
    string name;

    result = "";
    name = "";
    for (int i = 0; i <= full.len(); i++) begin
      if (i == full.len() || full[i] == ".") begin
        while (name.len() >= 2 && name.substr(0, 1) == "u_")
          name = name.substr(2, name.len() - 1);
        result = {result, ".", name};
        name = "";
      end
      else if (full[i] != "\\" && full[i] != " ") begin
        name = {name, full.substr(i, i)};
      end
    end
    return result;
  endfunction

  // FAULT INJECTION
  // +sram_fault=PATH makes the instance whose name ends in PATH read bit 0 of word 0 as 1.
  // With +sram_fault_kind=bridge it reads bits 0 and 1 of word 0 as their AND instead. Only the
  // alternating background drives the two bits to different values, so the solid one misses it.
  // The names are declared at module scope, so that %m names the instance and not the block.
  initial begin
    faulty = 1'b0;
    bridged = 1'b0;
    self = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", path)) begin
      path = plain_path(path);
      if (path.len() <= self.len() && self.substr(self.len() - path.len(), self.len() - 1) == path)
        faulty = 1'b1;
    end
    if ($value$plusargs("sram_fault_kind=%s", kind)) begin
      if (kind == "bridge")
        bridged = faulty;
      else if (kind != "stuck")
        $error("sram_fault_kind %s is neither stuck nor bridge", kind);
    end
  end

  // READ PORT
  // A read of the row written at the same edge returns unknown data.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else if (bridged && raddr_in == 7'd0)
        rdata_out <= {mem[raddr_in][63:2], {2{&mem[raddr_in][1:0]}}};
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
