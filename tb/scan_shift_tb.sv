// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;

  // ==========================================================================
  // Design in scan shift
  // ==========================================================================

  logic         clk;
  logic         reg_clk;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         in_ready;
  logic         wr_valid;
  logic [31:0]  wr_addr;
  logic [255:0] wr_data;
  logic [31:0]  wr_mask;
  logic         done_valid;
  logic [15:0]  done_seq;
  logic [31:0]  done_offset;
  logic [15:0]  done_length;
  logic [6:0]   done_type;
  logic [3:0]   done_status;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  dser dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (256'b0),
    .in_bytes    (6'd32),
    .in_start    (1'b0),
    .in_end      (1'b0),
    .in_type     (7'd0),
    .wr_valid    (wr_valid),
    .wr_ready    (1'b0),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .done_valid  (done_valid),
    .done_ready  (1'b0),
    .done_seq    (done_seq),
    .done_offset (done_offset),
    .done_length (done_length),
    .done_type   (done_type),
    .done_status (done_status),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (1'b1),
    .test_mode   (1'b1)
  );

  // Both clocks share the tester's 100 MHz waveform
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #5;
      clk     = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  // +length_N gives the scan flops of chain N. Each flop inverts, so a chain
  // of odd length returns the complement of what went in.
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length_%0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  localparam int MAX_BITS = 4096;

  logic [MAX_BITS-1:0] sent [CHAINS];
  int                  errors [CHAINS];
  int                  unknown [CHAINS];
  int                  seed;
  int                  cycles;
  int                  failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      unknown[chain] = 0;
    end

    // The pattern runs long enough to flush every chain twice.
    #1;
    cycles = 2 * longest + 64;
    if (cycles > MAX_BITS) begin
      $fatal(1, "chains of %0d flops exceed the bench", longest);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0 && cycle >= length[chain]) begin
          compare(chain, cycle);
        end
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain]     = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  errors %4d  unknown %4d", chain, length[chain],
               errors[chain], unknown[chain]);
      if (errors[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end
    $display("FIGURE scan_chains_shifted %0d", CHAINS - failed);
    if (failed != 0) begin
      $error("%0d of %0d chains shift wrongly", failed, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // After the rising edge of cycle c - 1 the last flop holds the bit sent in
  // cycle c - length.
  task automatic compare(int chain, int cycle);
    logic expected;
    expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
    if ($isunknown(scan_out[chain])) begin
      unknown[chain]++;
    end else if (scan_out[chain] !== expected) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
      end
      errors[chain]++;
    end
  endtask

  // Watchdog
  initial begin
    #(10 * 10000);
    $fatal(1, "watchdog");
  end

endmodule
