// ----------------------------------------------------------------------------
// fakeram_32x46.sv  Model of the 32 x 46 macro
// ----------------------------------------------------------------------------

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] memory [31:0];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // +sram_fault=NAME inverts read bit 0 of the instance whose path holds NAME.
  // +sram_fault_sweep_ns=T inverts it while the time lies in [(k+1)T, (k+2)T),
  // where k is the instance's bit in MBIST_FAIL.

  function automatic bit path_has(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int test_index(string path);
    if (path_has(path, "u_frame_ram")) return 7;
    return -1;
  endfunction

  string path;
  string fault_name;
  int    sweep_ns;
  bit    named_fault;
  int    index;

  initial begin
    path        = $sformatf("%m");
    named_fault = 1'b0;
    sweep_ns    = 0;
    index       = test_index(path);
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

  // ==========================================================================
  // Array
  // ==========================================================================

  // A write cycle returns the old word, which users must not rely on.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] ^ 46'(faulty());
    end
  end

endmodule
