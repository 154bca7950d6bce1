// ----------------------------------------------------------------------------
// mbist_gate_tb.sv  Memory test through the register port
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mbist_gate_tb;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_ERROR        = 16'h0003;
  localparam logic [15:0] REG_MBIST_FAIL   = 16'h0004;
  localparam logic [15:0] REG_MBIST_CYCLES = 16'h0005;

  // The lane count is built into the design, so the bench takes it from the
  // same macro as the RTL and checks it against ID.
`ifdef DSER_DECODE_LANES
  localparam int          LANES            = `DSER_DECODE_LANES;
`else
  localparam int          LANES            = 2;
`endif
  localparam logic [31:0] ID_VALUE         = 32'h4453_0000 | 32'(LANES);
  localparam int          CYCLE_LIMIT      = 8000;
  localparam int          MACROS           = 12 + 2 * LANES;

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
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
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
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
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
    #0.3ns;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.37ns;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  // The select and the macro enables are read inside the design. The netlist
  // keeps the RTL instance names, escaped, and the select flop has only QN.
  // There the multiplexers are merged into gates, so only their outputs are
  // seen. The RTL gives both sides. Lane 2's descriptor macros stand in the
  // generate block of the third lane.
  logic                select;
  logic [MACROS-1:0]   macro_ce;

`ifdef GATE_NETLIST
  assign select       = ~dut.\u_mbist.running$_DFFE_PP_ .QN;
  assign macro_ce[0]  = dut.\u_buffer_bank0.u_macro .ce_in;
  assign macro_ce[1]  = dut.\u_buffer_bank1.u_macro .ce_in;
  assign macro_ce[2]  = dut.\u_type_table.u_macro .ce_in;
  assign macro_ce[3]  = dut.\u_descriptor_l0w0.u_macro .ce_in;
  assign macro_ce[4]  = dut.\u_descriptor_l0w1.u_macro .ce_in;
  assign macro_ce[5]  = dut.\u_descriptor_l1w0.u_macro .ce_in;
  assign macro_ce[6]  = dut.\u_descriptor_l1w1.u_macro .ce_in;
  assign macro_ce[7]  = dut.\u_frame_ram.u_macro .ce_in;
  assign macro_ce[8]  = dut.\u_arena_bank0.u_macro .ce_in;
  assign macro_ce[9]  = dut.\u_arena_bank1.u_macro .ce_in;
  assign macro_ce[10] = dut.\u_arena_bank2.u_macro .ce_in;
  assign macro_ce[11] = dut.\u_arena_bank3.u_macro .ce_in;
  assign macro_ce[12] = dut.\u_arena_bank4.u_macro .ce_in;
  assign macro_ce[13] = dut.\u_arena_bank5.u_macro .ce_in;
  assign macro_ce[14] = dut.\u_arena_bank6.u_macro .ce_in;
  assign macro_ce[15] = dut.\u_arena_bank7.u_macro .ce_in;
  if (LANES == 3) begin : lane2_probes
    assign macro_ce[16] = dut.\g_lane2.u_descriptor_l2w0.u_macro .ce_in;
    assign macro_ce[17] = dut.\g_lane2.u_descriptor_l2w1.u_macro .ce_in;
  end
`else
  assign select       = dut.u_mbist.running;
  assign macro_ce[0]  = dut.u_buffer_bank0.ce | dut.u_buffer_bank0.test_ce;
  assign macro_ce[1]  = dut.u_buffer_bank1.ce | dut.u_buffer_bank1.test_ce;
  assign macro_ce[2]  = dut.u_type_table.ce | dut.u_type_table.test_ce;
  assign macro_ce[3]  = dut.u_descriptor_l0w0.ce | dut.u_descriptor_l0w0.test_ce;
  assign macro_ce[4]  = dut.u_descriptor_l0w1.ce | dut.u_descriptor_l0w1.test_ce;
  assign macro_ce[5]  = dut.u_descriptor_l1w0.ce | dut.u_descriptor_l1w0.test_ce;
  assign macro_ce[6]  = dut.u_descriptor_l1w1.ce | dut.u_descriptor_l1w1.test_ce;
  assign macro_ce[7]  = dut.u_frame_ram.ce | dut.u_frame_ram.test_ce;
  assign macro_ce[8]  = dut.u_arena_bank0.ce | dut.u_arena_bank0.test_ce;
  assign macro_ce[9]  = dut.u_arena_bank1.ce | dut.u_arena_bank1.test_ce;
  assign macro_ce[10] = dut.u_arena_bank2.ce | dut.u_arena_bank2.test_ce;
  assign macro_ce[11] = dut.u_arena_bank3.ce | dut.u_arena_bank3.test_ce;
  assign macro_ce[12] = dut.u_arena_bank4.ce | dut.u_arena_bank4.test_ce;
  assign macro_ce[13] = dut.u_arena_bank5.ce | dut.u_arena_bank5.test_ce;
  assign macro_ce[14] = dut.u_arena_bank6.ce | dut.u_arena_bank6.test_ce;
  assign macro_ce[15] = dut.u_arena_bank7.ce | dut.u_arena_bank7.test_ce;
  if (LANES == 3) begin : lane2_probes
    assign macro_ce[16] = dut.g_lane2.u_descriptor_l2w0.ce | dut.g_lane2.u_descriptor_l2w0.test_ce;
    assign macro_ce[17] = dut.g_lane2.u_descriptor_l2w1.ce | dut.g_lane2.u_descriptor_l2w1.test_ce;
  end
`endif

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  // ==========================================================================
  // Select changes and macro enables
  // ==========================================================================

  // The select is timed as a two-cycle path, so no macro may take an
  // operation at the edge that changes it or at the edge after. Sampled at
  // the falling edge, the enables of a cycle are those taken at its end.
  logic checking;
  logic select_before;
  logic [MACROS-1:0] ce_before;
  int   select_changes;
  int   select_cycles;

  always @(negedge clk) begin
    if (checking) begin
      if (select === 1'b1) begin
        select_cycles++;
      end
      if (select !== select_before) begin
        select_changes++;
        if (ce_before !== '0 || macro_ce !== '0) begin
          fail($sformatf("macro enables %h then %h around the select change to %b",
                         ce_before, macro_ce, select));
        end
      end
    end
    select_before = select;
    ce_before     = macro_ce;
  end

  // ==========================================================================
  // Register requester
  // ==========================================================================

  // One request at a time: raised after a falling edge of reg_clk, dropped one
  // cycle after reg_ack is seen.
  task automatic reg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for register %04h", address));
    end else if (!write && $isunknown(rdata)) begin
      fail($sformatf("register %04h read %h", address, rdata));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string       fault_name;
  logic [MACROS-1:0] expected;
  logic [31:0] data;
  logic [31:0] status;
  logic [31:0] fail_bits;
  logic [31:0] cycles;
  int          reads;

  initial begin
    errors         = 0;
    checking       = 1'b0;
    select_changes = 0;
    select_cycles  = 0;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = 16'd0;
    reg_wdata      = 32'd0;
    if (!$value$plusargs("sram_fault=%s", fault_name)) begin
      fault_name = "none";
    end
    if (!$value$plusargs("expect_fail=%h", expected)) begin
      $fatal(1, "no +expect_fail");
    end

    // Both resets at their minimum length
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1ns;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;

    reg_read_word(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID read %08h, expected %08h for %0d lanes", data, ID_VALUE, LANES));
    end

    // Ingress off and the block empty
    reg_write_word(REG_CTRL, 32'h0);
    reads = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      reads++;
    end while (status[3:0] !== 4'hF && reads < 100);
    if (status[3:0] !== 4'hF) begin
      fail($sformatf("block not idle: STATUS %08h", status));
    end

    // Start, then see that it was not refused
    reg_write_word(REG_ERROR, 32'h3);
    reg_write_word(REG_CTRL, 32'h2);
    reg_read_word(REG_ERROR, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("start refused: ERROR %08h", data));
    end

    // Poll for done
    reads = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      reads++;
    end while (status[5:4] !== 2'b10 && reads < 2000);
    if (status[5:4] !== 2'b10) begin
      fail($sformatf("memory test not done: STATUS %08h", status));
    end

    reg_read_word(REG_MBIST_FAIL, fail_bits);
    reg_read_word(REG_MBIST_CYCLES, cycles);
    checking = 1'b0;

    // Result against the expectation
    if (fail_bits !== 32'(expected)) begin
      fail($sformatf("MBIST_FAIL %08h, expected %h", fail_bits, expected));
    end
    if (status[6] !== (expected == '0)) begin
      fail($sformatf("STATUS pass %b with fail bits %h", status[6], fail_bits[MACROS-1:0]));
    end
    if (cycles != select_cycles) begin
      fail($sformatf("MBIST_CYCLES %0d, select high for %0d cycles", cycles, select_cycles));
    end
    if (cycles == 0 || cycles > CYCLE_LIMIT) begin
      fail($sformatf("memory test took %0d cycles", cycles));
    end
    if (select_changes != 2) begin
      fail($sformatf("select changed %0d times", select_changes));
    end

    $display("mbist result: fault %s fail %h expected %h pass %b cycles %0d polls %0d lanes %0d",
             fault_name, fail_bits[MACROS-1:0], expected, status[6], cycles, reads, LANES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $fatal(1, "watchdog");
  end

endmodule
