// ----------------------------------------------------------------------------
// sync_cell.sv  Two-flop synchronizer
// ----------------------------------------------------------------------------

module sync_cell (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      q     <= 1'b0;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
