// ----------------------------------------------------------------------------
// select_fault.sv  Test enables forced at the select's rise
// ----------------------------------------------------------------------------

// Bad case of the select check: every macro is enabled on the test side from
// the edge at which the memory test select rises, one cycle early. It is bound
// into the block, so it serves every bench and both lane counts.

module select_fault (
  input logic clk
);

  initial begin
    @(posedge u_mbist.running);
    force u_mbist.test_ce = '1;
    repeat (2) @(posedge clk);
    release u_mbist.test_ce;
  end

endmodule

bind dser select_fault u_select_fault (
  .clk (clk)
);
