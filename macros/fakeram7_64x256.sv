// ----------------------------------------------------------------------------
// fakeram7_64x256.sv  Model of the 64 x 256 macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [255:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [255:0] memory [63:0];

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
      rd_out <= (we_in && write_inverted ? ~memory[addr_in] : memory[addr_in]) ^ 256'(faulty());
    end
  end

endmodule
