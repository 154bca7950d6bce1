// ----------------------------------------------------------------------------
// sram_fault.svh  Fault injection and write-cycle data of the macro models
// ----------------------------------------------------------------------------

// Included inside each model, so it has no include guard.
// +sram_fault=NAME inverts read bit 0 of the instance whose path holds NAME.
// +sram_fault_sweep_ns=T inverts it while the time lies in [(k+1)T, (k+2)T),
// where k is the instance's bit in MBIST_FAIL.
// +sram_write_inverted returns the old word inverted in a write cycle.

  function automatic bit path_has(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // MBIST_FAIL bits
  function automatic int test_index(string path);
    if (path_has(path, "u_buffer_bank0"))    return 0;
    if (path_has(path, "u_buffer_bank1"))    return 1;
    if (path_has(path, "u_type_table"))      return 2;
    if (path_has(path, "u_descriptor_l0w0")) return 3;
    if (path_has(path, "u_descriptor_l0w1")) return 4;
    if (path_has(path, "u_descriptor_l1w0")) return 5;
    if (path_has(path, "u_descriptor_l1w1")) return 6;
    if (path_has(path, "u_frame_ram"))       return 7;
    if (path_has(path, "u_arena_bank0"))     return 8;
    if (path_has(path, "u_arena_bank1"))     return 9;
    if (path_has(path, "u_arena_bank2"))     return 10;
    if (path_has(path, "u_arena_bank3"))     return 11;
    if (path_has(path, "u_arena_bank4"))     return 12;
    if (path_has(path, "u_arena_bank5"))     return 13;
    if (path_has(path, "u_arena_bank6"))     return 14;
    if (path_has(path, "u_arena_bank7"))     return 15;
    if (path_has(path, "u_descriptor_l2w0")) return 16;
    if (path_has(path, "u_descriptor_l2w1")) return 17;
    return -1;
  endfunction

  string path;
  string fault_name;
  int    sweep_ns;
  bit    named_fault;
  int    index;
  bit    write_inverted;

  initial begin
    path           = $sformatf("%m");
    named_fault    = 1'b0;
    sweep_ns       = 0;
    index          = test_index(path);
    write_inverted = $test$plusargs("sram_write_inverted");
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      named_fault = path_has(path, fault_name);
    end
    if (!$value$plusargs("sram_fault_sweep_ns=%d", sweep_ns)) begin
      sweep_ns = 0;
    end
  end

  function automatic bit faulty();
    realtime window;
    if (named_fault) begin
      return 1'b1;
    end
    if (sweep_ns <= 0 || index < 0) begin
      return 1'b0;
    end
    window = sweep_ns * 1ns;
    return $realtime >= (index + 1) * window && $realtime < (index + 2) * window;
  endfunction
