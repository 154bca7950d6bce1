// ----------------------------------------------------------------------------
// select_fault.sv  Test enables forced at the select's rise
// ----------------------------------------------------------------------------

// Bad case of the select check: every macro is enabled on the test side from
// the edge at which the memory test select rises, one cycle early.

module select_fault;

  initial begin
    @(posedge dser_tb.dut.u_mbist.running);
    force dser_tb.dut.u_mbist.test_ce = 16'hFFFF;
    repeat (2) @(posedge dser_tb.dut.clk);
    release dser_tb.dut.u_mbist.test_ce;
  end

endmodule

bind dser_tb select_fault u_select_fault ();
