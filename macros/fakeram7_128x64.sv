// ----------------------------------------------------------------------------
// fakeram7_128x64.sv  Model of the 128 x 64 macro
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [127:0];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // The path is relative to the project root, which every simulation of the
  // bench runs from and has on its include path.
  `include "macros/sram_fault.svh"

  // ==========================================================================
  // Array
  // ==========================================================================

  // A write cycle returns the old word, or its inverse with
  // +sram_write_inverted, and users must not rely on either.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= (we_in && write_inverted ? ~memory[addr_in] : memory[addr_in]) ^ 64'(faulty());
    end
  end

endmodule
