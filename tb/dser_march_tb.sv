// ----------------------------------------------------------------------------
// dser_march_tb.sv  Testbench of the memory test's read operations
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dser_march_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_ERROR        = 16'h0003;
  localparam logic [15:0] REG_MBIST_FAIL   = 16'h0004;
  localparam logic [15:0] REG_MBIST_CYCLES = 16'h0005;
  localparam logic [15:0] REG_TYPE         = 16'h1000;
  localparam logic [15:0] REG_DESC         = 16'h2000;

  localparam logic [27:0] ID_BLOCK         = 28'h4453_000;
  localparam int          CORE_RESET_MIN   = 16;
  localparam int          REG_RESET_MIN    = 4;

  // 2,560 operations, one cycle to issue the first and two to compare the last
  localparam int          MBIST_LENGTH     = 2563;

  // --------------------------------------------------------------------------
  // Clocks and plusargs
  // --------------------------------------------------------------------------

  logic  clk;
  logic  reg_clk;
  real   period_ns;
  string test_name;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    #(0.3);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(1.37);
    forever #(2.5) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         reg_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [5:0]   in_bytes;
  logic         in_start;
  logic         in_end;
  logic [6:0]   in_type;
  logic         wr_valid;
  logic         wr_ready;
  logic [31:0]  wr_addr;
  logic [255:0] wr_data;
  logic [31:0]  wr_mask;
  logic         done_valid;
  logic         done_ready;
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
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  dser dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_bytes    (in_bytes),
    .in_start    (in_start),
    .in_end      (in_end),
    .in_type     (in_type),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .done_valid  (done_valid),
    .done_ready  (done_ready),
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
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int error_count;

  task automatic fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
  endtask

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("checks done at %0.3f ns", $realtime);
      $display("BENCH PASS");
    end
    else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------

  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
    reg_req = 1'b0;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %04h read %08h, expected %08h", what, address, data,
                     expected));
  endtask

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  logic checking;

  always @(negedge clk) begin
    if (checking && rst_n) begin
      if ($isunknown({in_ready, wr_valid, done_valid}))
        fail($sformatf("port unknown: in_ready %b wr_valid %b done_valid %b",
                       in_ready, wr_valid, done_valid));
      else if (in_ready || wr_valid || done_valid)
        fail($sformatf("port active with ingress off: in_ready %b wr_valid %b done_valid %b",
                       in_ready, wr_valid, done_valid));
    end
  end

  always @(negedge reg_clk) begin
    if (checking && reg_rst_n && $isunknown(reg_ack))
      fail("reg_ack unknown");
  end

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------
  // Every macro of the level takes part, so each fail bit of the level must
  // read 0 on good arrays.

  int memory_tests;

  task automatic run_memory_test(string what);
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] cycles;
    int          polls;

    reg_read_word(REG_STATUS, status);
    if (status[4:0] !== 5'h0F)
      fail($sformatf("%s: STATUS %08h before the start, expected idle and empty", what, status));
    reg_write_word(REG_ERROR, 32'h1);
    reg_write_word(REG_CTRL, 32'h2);
    reg_expect(REG_ERROR, 32'h0, {what, ", ERROR after the start"});

    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
    end while (status[4] && polls < 2000);
    reg_read_word(REG_MBIST_FAIL, fail_bits);
    reg_read_word(REG_MBIST_CYCLES, cycles);
    memory_tests++;
    $display("memory test %0d (%s): STATUS %08h MBIST_FAIL %05h MBIST_CYCLES %0d", memory_tests,
             what, status, fail_bits, cycles);

    if (status[6:4] !== 3'b110)
      fail($sformatf("%s: STATUS %08h, expected done and pass", what, status));
    if (fail_bits !== 32'd0)
      fail($sformatf("%s: MBIST_FAIL %05h on good arrays", what, fail_bits));
    if (cycles !== 32'(MBIST_LENGTH))
      fail($sformatf("%s: MBIST_CYCLES %0d, expected %0d", what, cycles, MBIST_LENGTH));
  endtask

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  // Sixteen type entries and 32 descriptors, spread over the addresses of the
  // type table and both ways. An entry is written hi first, then lo, and read
  // lo first, then hi.

  localparam int TYPE_CHECKED = 16;
  localparam int DESC_CHECKED = 32;

  logic [63:0] type_image [0:TYPE_CHECKED-1];
  logic [63:0] desc_image [0:DESC_CHECKED-1];

  function automatic logic [15:0] type_address(int k);
    return REG_TYPE + 16'(2 * (8 * k + k % 8));
  endfunction

  function automatic logic [15:0] desc_address(int k);
    return REG_DESC + 16'(2 * (16 * k + k % 16));
  endfunction

  task automatic load_and_read_tables(string what);
    logic [31:0] low;
    logic [31:0] high;
    foreach (type_image[k])
      type_image[k] = {random_next(), random_next()};
    foreach (desc_image[k])
      desc_image[k] = {random_next(), random_next()};

    foreach (type_image[k]) begin
      reg_write_word(type_address(k) + 16'd1, type_image[k][63:32]);
      reg_write_word(type_address(k), type_image[k][31:0]);
    end
    foreach (desc_image[k]) begin
      reg_write_word(desc_address(k) + 16'd1, desc_image[k][63:32]);
      reg_write_word(desc_address(k), desc_image[k][31:0]);
    end

    foreach (type_image[k]) begin
      reg_read_word(type_address(k), low);
      reg_read_word(type_address(k) + 16'd1, high);
      if ({high, low} !== type_image[k])
        fail($sformatf("%s: type entry at %04h read %016h, expected %016h", what,
                       type_address(k), {high, low}, type_image[k]));
    end
    foreach (desc_image[k]) begin
      reg_read_word(desc_address(k), low);
      reg_read_word(desc_address(k) + 16'd1, high);
      if ({high, low} !== desc_image[k])
        fail($sformatf("%s: descriptor at %04h read %016h, expected %016h", what,
                       desc_address(k), {high, low}, desc_image[k]));
    end
    reg_expect(REG_ERROR, 32'h0, {what, ", ERROR"});
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  // With +sram_write_inverted every macro returns the inverse of the addressed
  // word in a write cycle. The memory test compares only the data of its read
  // operations, so it must still pass, while a read issued as a write returns
  // the inverse of the expected word and sets the macro's fail bit. The table
  // reads of the register port must likewise take no write-cycle data.

  logic [31:0] id_value;
  int          lanes;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    checking = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_bytes = 6'd0;
    in_start = 1'b0;
    in_end = 1'b0;
    in_type = 7'd0;
    wr_ready = 1'b1;
    done_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_in = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    memory_tests = 0;
    error_count = 0;
    random_state = 32'h3C6E_F372;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "write_cycles";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // power-up reset
    fork
      begin
        repeat (CORE_RESET_MIN + 4) @(posedge clk);
        #(0.1);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_MIN + 1) @(posedge reg_clk);
        #(0.1);
        reg_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    reg_read_word(REG_ID, id_value);
    lanes = int'(id_value[3:0]);
    if (id_value[31:4] !== ID_BLOCK || (lanes != 2 && lanes != 3))
      fail($sformatf("ID %08h is not the block's code with 2 or 3 lanes", id_value));
    $display("ID %08h, %0d decode lanes, %0d macros", id_value, lanes, 12 + 2 * lanes);

    case (test_name)
      "write_cycles": begin
        if (!$test$plusargs("sram_write_inverted"))
          fail("the run needs +sram_write_inverted");
        run_memory_test("after power-up");
        load_and_read_tables("tables after the first test");
        run_memory_test("over loaded tables");
        load_and_read_tables("tables after the second test");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin
    #(60000.0);
    fail("watchdog: test still running after 60 us");
    finish_bench();
  end

endmodule
