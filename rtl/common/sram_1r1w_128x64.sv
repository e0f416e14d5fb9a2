// One 128x64 register-file macro with its BIST collar.
module sram_1r1w_128x64 (
  input  logic        clk,

  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_sel,     // registered select from the BIST pipeline
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // BIST COLLAR
  // One mux on each address, data and enable pin; read data goes out untouched. Synthesis keeps
  // the nets on both sides of the read port's muxes, which it would otherwise merge with the read
  // select before them, so that BIST adds one gate there too.
  (* keep *) logic       functional_ren;
  (* keep *) logic [6:0] functional_raddr;
  (* keep *) logic       macro_ren;
  (* keep *) logic [6:0] macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  assign functional_ren   = ren;
  assign functional_raddr = raddr;

  assign macro_ren   = bist_sel ? bist_ren   : functional_ren;
  assign macro_wen   = bist_sel ? bist_wen   : wen;
  assign macro_raddr = bist_sel ? bist_addr  : functional_raddr;
  assign macro_waddr = bist_sel ? bist_addr  : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
