// ----------------------------------------------------------------------------
// sram_256x64.sv  256 x 64 macro with memory test multiplexer
// ----------------------------------------------------------------------------

module sram_256x64 (
  input  logic           clk,

  // Functional port
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata,

  // Memory test port
  input  logic           test_select,
  input  logic           test_ce,
  input  logic           test_we,
  input  logic [7:0]     test_addr,
  input  logic [63:0]    test_wdata
);

  logic           macro_ce;
  logic           macro_we;
  logic [7:0]     macro_addr;
  logic [63:0]    macro_wdata;

  assign macro_ce    = test_select ? test_ce    : ce;
  assign macro_we    = test_select ? test_we    : we;
  assign macro_addr  = test_select ? test_addr  : addr;
  assign macro_wdata = test_select ? test_wdata : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
