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

  logic           macro_clk;
  logic           macro_ce;
  logic           macro_we;
  logic [7:0]     macro_addr;
  logic [63:0]    macro_wdata;

  assign macro_ce    = test_select ? test_ce    : ce;
  assign macro_we    = test_select ? test_we    : we;
  assign macro_addr  = test_select ? test_addr  : addr;
  assign macro_wdata = test_select ? test_wdata : wdata;

  // Clock gate
  // The macro's clock pin draws power on every edge, enabled or not, so the
  // macro is clocked only in the cycles in which it is enabled, on either
  // side of the multiplexer. Its test enable is joined to scan_en at scan
  // insertion, like that of every clock gate.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
