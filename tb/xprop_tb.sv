// ----------------------------------------------------------------------------
// xprop_tb.sv  Control outputs known from reset on
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  // ==========================================================================
  // Design in functional mode
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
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
  logic         reg_req;
  logic [15:0]  reg_addr;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  dser dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (256'b0),
    .in_bytes    (6'd32),
    .in_start    (1'b0),
    .in_end      (1'b0),
    .in_type     (7'd0),
    .wr_valid    (wr_valid),
    .wr_ready    (1'b1),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .done_valid  (done_valid),
    .done_ready  (1'b1),
    .done_seq    (done_seq),
    .done_offset (done_offset),
    .done_length (done_length),
    .done_type   (done_type),
    .done_status (done_status),
    .reg_req     (reg_req),
    .reg_write   (1'b0),
    .reg_addr    (reg_addr),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_in     (32'd0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime REG_CLK_PERIOD = 5.0ns;

  // The core period is the speed grade's (+clk_period_ns), by default that of
  // the 850 MHz grade. It is set ahead of every initial block.
  function automatic realtime grade_period();
    real period_ns = 1.176;
    void'($value$plusargs("clk_period_ns=%f", period_ns));
    return period_ns * 1ns;
  endfunction

  realtime clk_period = grade_period();

  initial begin
    clk = 1'b0;
    forever #(clk_period / 2) clk = ~clk;
  end

  // The register clock starts a third of a core period late, so that no
  // edges of the two clocks meet.
  initial begin
    reg_clk = 1'b0;
    #(clk_period / 3);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  unknown_core;
  int  unknown_register;
  int  unknown_data;
  bit  checking;

  // Every control output is known from the first moment of reset.
  always @(negedge clk) begin
    if (checking && $isunknown({in_ready, wr_valid, done_valid})) begin
      if (unknown_core == 0) begin
        $display("%t: in_ready %b wr_valid %b done_valid %b", $realtime, in_ready, wr_valid, done_valid);
      end
      unknown_core++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      if (unknown_register == 0) begin
        $display("%t: reg_ack %b", $realtime, reg_ack);
      end
      unknown_register++;
    end
    if (checking && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      unknown_data++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int acknowledged;

  initial begin
    unknown_core     = 0;
    unknown_register = 0;
    unknown_data     = 0;
    acknowledged     = 0;
    checking         = 1'b0;
    reg_req          = 1'b0;
    reg_addr         = 16'h0000;

    // Both resets at their minimum length, from a start of unknowns
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(clk_period / 4);
    checking = 1'b1;
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_period / 4);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(REG_CLK_PERIOD / 4);
        reg_rst_n = 1'b1;
      end
    join

    // Idle, then one read of ID
    repeat (200) @(posedge clk);
    @(posedge reg_clk);
    #(REG_CLK_PERIOD / 4);
    reg_req = 1'b1;
    for (int cycle = 0; cycle < 64 && acknowledged == 0; cycle++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acknowledged = 1;
      end
    end
    #(REG_CLK_PERIOD / 4);
    reg_req = 1'b0;
    repeat (20) @(posedge reg_clk);

    $display("unknown: core outputs %0d, reg_ack %0d, reg_rdata at reg_ack %0d",
             unknown_core, unknown_register, unknown_data);
    if (acknowledged == 0) begin
      $error("the read of ID was never acknowledged");
    end
    if (unknown_core != 0 || unknown_register != 0 || unknown_data != 0) begin
      $error("control outputs were unknown after reset");
    end
    if (unknown_core != 0 || unknown_register != 0 || unknown_data != 0 || acknowledged == 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50us;
    $fatal(1, "watchdog");
  end

endmodule
