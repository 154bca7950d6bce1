// ----------------------------------------------------------------------------
// window_dump.sv  Net activity of the block over a time window
// ----------------------------------------------------------------------------

// Bound into the bench. Only the block's own level is dumped, since in a flat
// netlist that holds every net, and the cells' ports take their net's signal
// when the dump is read. The dump runs a little past the window, so that its
// last changes lie inside it, and the reader is given the window's bounds.

module window_dump;

  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns)
      $display("window dump: no +dump_file, +dump_from_ns and +dump_to_ns, nothing dumped");
    else begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, dser_tb.dut);
      $display("window dump: %s from %0.3f ns", file, $realtime);
      #(to_ns - from_ns + 10.0);
      $dumpflush;
      $dumpoff;
      $display("window dump: ended at %0.3f ns", $realtime);
    end
  end

endmodule

bind dser_tb window_dump u_window_dump ();
