// ----------------------------------------------------------------------------
// dser3_tb.sv  Self-checking top-level testbench of the deserializer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dser3_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int MAX_BEATS       = 16384;
  localparam int MAX_WRITES      = 4096;
  localparam int MAX_COMPLETIONS = 2048;
  localparam int MAX_TABLE       = 2048;
  localparam int MAX_META        = 256;
  localparam int MAX_PHASES      = 8;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_ERROR        = 16'h0003;
  localparam logic [15:0] REG_MBIST_FAIL   = 16'h0004;
  localparam logic [15:0] REG_MBIST_CYCLES = 16'h0005;
  localparam logic [15:0] REG_DEST_BASE    = 16'h0008;
  localparam logic [15:0] REG_DEST_SIZE    = 16'h0009;
  localparam logic [15:0] REG_DEST_RETURN  = 16'h000A;
  localparam logic [15:0] REG_DEST_OFFSET  = 16'h000B;
  localparam logic [15:0] REG_MSG_COUNT    = 16'h000C;
  localparam logic [15:0] REG_PERF_FIELDS  = 16'h0010;
  localparam logic [15:0] REG_PERF_SCYCLES = 16'h0011;
  localparam logic [15:0] REG_PERF_BYTES   = 16'h0012;
  localparam logic [15:0] REG_PERF_BCYCLES = 16'h0013;
  localparam logic [15:0] REG_PERF_GAP     = 16'h0014;
  localparam logic [15:0] REG_PERF_LEN     = 16'h0015;
  localparam logic [15:0] REG_PERF_MSGS    = 16'h0016;
  localparam logic [15:0] REG_PERF_CLEAR   = 16'h0017;
  localparam logic [15:0] REG_TYPE         = 16'h1000;
  localparam logic [15:0] REG_DESC         = 16'h2000;

  localparam logic [31:0] ID_VALUE         = 32'h4453_0003;
  localparam int          CORE_RESET_MIN   = 16;
  localparam int          REG_RESET_MIN    = 4;

  // --------------------------------------------------------------------------
  // Clocks and plusargs
  // --------------------------------------------------------------------------

  logic  clk;
  logic  reg_clk;
  real   period_ns;
  real   reg_period_ns;
  string test_name;
  int    fault_sweep_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    #(0.3);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    reg_period_ns = 5.0;
    #(1.37);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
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
  // Case files
  // --------------------------------------------------------------------------

  logic [287:0] beat_mem  [0:MAX_BEATS-1];
  logic [323:0] write_mem [0:MAX_WRITES-1];
  logic [79:0]  done_mem  [0:MAX_COMPLETIONS-1];
  logic [51:0]  table_mem [0:MAX_TABLE-1];
  logic [31:0]  meta_mem  [0:MAX_META-1];

  int phase_count;
  int table_count;
  int beat_first  [0:MAX_PHASES-1];
  int beat_total  [0:MAX_PHASES-1];
  int write_first [0:MAX_PHASES-1];
  int write_total [0:MAX_PHASES-1];
  int done_first  [0:MAX_PHASES-1];
  int done_total  [0:MAX_PHASES-1];

  function automatic logic [31:0] meta(int phase, int field);
    return meta_mem[8 + 16 * phase + field];
  endfunction

  task automatic load_case(string name);
    string folder;
    int    beats;
    int    writes;
    int    dones;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta_mem);
    phase_count = meta_mem[0];
    table_count = meta_mem[4];
    $readmemh({folder, "beats.hex"}, beat_mem);
    if (meta_mem[2] != 0)
      $readmemh({folder, "writes.hex"}, write_mem);
    if (meta_mem[3] != 0)
      $readmemh({folder, "completions.hex"}, done_mem);
    if (table_count != 0)
      $readmemh({folder, "tables.hex"}, table_mem);
    beats = 0;
    writes = 0;
    dones = 0;
    for (int p = 0; p < phase_count; p++) begin
      beat_first[p]  = beats;
      beat_total[p]  = meta(p, 3);
      write_first[p] = writes;
      write_total[p] = meta(p, 4);
      done_first[p]  = dones;
      done_total[p]  = meta(p, 5);
      beats  += beat_total[p];
      writes += write_total[p];
      dones  += done_total[p];
    end
    $display("case %s: %0d phases, %0d beats, %0d write beats, %0d completions",
             name, phase_count, beats, writes, dones);
  endtask

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int error_count;
  int reported;

  task automatic fail(string text);
    error_count++;
    if (reported < 40)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
    reported++;
  endtask

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("checks done at %0.3f ns", $realtime);
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------

  // Each process that draws in the same time step has a stream of its own, so
  // the draws do not depend on the order in which the simulator runs them.
  localparam int STREAM_TEST     = 0;
  localparam int STREAM_WRITE    = 1;
  localparam int STREAM_DONE     = 2;
  localparam int STREAM_REQUEST  = 3;

  logic [31:0] random_state [0:3];

  function automatic logic [31:0] random_next(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next(STREAM_TEST) % limit);
  endfunction

  function automatic int random_percent(int stream);
    return int'(random_next(stream) % 100);
  endfunction

  // --------------------------------------------------------------------------
  // Reset control
  // --------------------------------------------------------------------------

  logic checking;
  logic core_in_reset;

  task automatic core_reset_assert();
    @(posedge clk);
    #(0.1);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    #(0.05);
    if (checking && (in_ready !== 1'b0 || wr_valid !== 1'b0 || done_valid !== 1'b0))
      fail($sformatf("ports live at rst_n assertion: in_ready %b wr_valid %b done_valid %b",
                     in_ready, wr_valid, done_valid));
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(posedge clk);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b0;
    #(0.05);
    if (checking && reg_ack !== 1'b0)
      fail("reg_ack live at reg_rst_n assertion");
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    reg_reset_assert();
    repeat (cycles - 1) @(posedge reg_clk);
    reg_reset_release();
  endtask

  // Both resets at their minimum lengths, asserted together.
  task automatic both_reset();
    @(posedge clk);
    #(0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        #(0.1);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
      end
      begin
        repeat (REG_RESET_MIN) @(posedge reg_clk);
        #(0.1);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // ports in reset
  always @(negedge clk) begin
    if (checking && !rst_n && (in_ready !== 1'b0 || wr_valid !== 1'b0 || done_valid !== 1'b0))
      fail($sformatf("port live in core reset: in_ready %b wr_valid %b done_valid %b",
                     in_ready, wr_valid, done_valid));
  end

  // reg_rst_n clears reg_ack asynchronously. A reset that the test drops on
  // this edge may reach the checker before the clear has acted in the same
  // time step, so reg_ack is read 0.05 ns after the edge at which the port
  // was seen in reset, the settling time that reg_reset_assert allows.
  always @(negedge reg_clk) begin
    if (checking && !reg_rst_n) begin
      #(0.05);
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail("reg_ack live in register port reset");
    end
  end

  // --------------------------------------------------------------------------
  // Ingress driver
  // --------------------------------------------------------------------------

  logic ingress_active;
  logic ingress_gaps;
  logic ingress_taken;
  int   ingress_index;
  int   ingress_end;
  int   ingress_gap;
  logic ingress_gap_loaded;
  int   ingress_stall_cycles;
  int   ingress_beats_taken;

  task automatic ingress_start(int phase, logic gaps);
    ingress_index = beat_first[phase];
    ingress_end = beat_first[phase] + beat_total[phase];
    ingress_gaps = gaps;
    ingress_gap_loaded = 1'b0;
    ingress_taken = 1'b0;
    ingress_active = 1'b1;
  endtask

  task automatic ingress_stop();
    ingress_active = 1'b0;
    ingress_taken = 1'b0;
  endtask

  always @(negedge clk) begin
    if (ingress_taken) begin
      ingress_index++;
      ingress_beats_taken++;
      ingress_gap_loaded = 1'b0;
    end
    in_valid = 1'b0;
    if (ingress_active && ingress_index < ingress_end) begin
      if (!ingress_gap_loaded) begin
        ingress_gap = ingress_gaps ? int'(beat_mem[ingress_index][283:276]) : 0;
        ingress_gap_loaded = 1'b1;
      end
      if (ingress_gap > 0)
        ingress_gap--;
      else begin
        in_valid = 1'b1;
        in_start = beat_mem[ingress_index][273];
        in_end   = beat_mem[ingress_index][272];
        in_type  = beat_mem[ingress_index][270:264];
        in_bytes = beat_mem[ingress_index][261:256];
        in_data  = beat_mem[ingress_index][255:0];
      end
    end
    ingress_taken = in_valid && (in_ready === 1'b1);
    if (in_valid && in_ready !== 1'b1)
      ingress_stall_cycles++;
  end

  function automatic logic ingress_done();
    return !ingress_active || ingress_index >= ingress_end;
  endfunction

  // --------------------------------------------------------------------------
  // Write beat scoreboard
  // --------------------------------------------------------------------------

  int           write_mode;
  int           write_ready_percent;
  int           write_index;
  int           write_end;
  int           write_beats_seen;
  logic         write_waiting;
  logic [319:0] write_held;

  task automatic writes_start(int phase);
    write_index = write_first[phase];
    write_end = write_first[phase] + write_total[phase];
  endtask

  task automatic check_write();
    logic [323:0] expected;
    logic [255:0] byte_mask;
    if (write_index >= write_end) begin
      fail($sformatf("unexpected write beat addr %08h mask %08h", wr_addr, wr_mask));
      return;
    end
    expected = write_mem[write_index];
    for (int b = 0; b < 32; b++)
      byte_mask[8*b +: 8] = {8{expected[256 + b]}};
    if (wr_addr !== expected[319:288] || wr_mask !== expected[287:256]
        || (wr_data & byte_mask) !== (expected[255:0] & byte_mask))
      fail($sformatf("write beat %0d: expected addr %08h mask %08h data %064h, seen addr %08h mask %08h data %064h",
                     write_index - write_first[int'(expected[323:320])], expected[319:288],
                     expected[287:256], expected[255:0] & byte_mask, wr_addr, wr_mask,
                     wr_data & byte_mask));
    write_index++;
  endtask

  always @(negedge clk) begin
    case (write_mode)
      0:       wr_ready = 1'b1;
      1:       wr_ready = random_percent(STREAM_WRITE) < write_ready_percent;
      default: wr_ready = 1'b0;
    endcase
    if (checking && rst_n && write_waiting
        && (wr_valid !== 1'b1 || {wr_addr, wr_mask, wr_data} !== write_held))
      fail("wr_valid dropped or write beat changed before it was taken");
    if (checking && rst_n && wr_valid === 1'b1 && wr_ready) begin
      check_write();
      write_beats_seen++;
    end
    write_waiting = rst_n && wr_valid === 1'b1 && !wr_ready;
    write_held = {wr_addr, wr_mask, wr_data};
  end

  // --------------------------------------------------------------------------
  // Completion scoreboard and returned ring space
  // --------------------------------------------------------------------------

  int          done_mode;
  int          done_ready_percent;
  int          done_index;
  int          done_end;
  int          done_seen;
  int          pending_return;
  logic        done_waiting;
  logic [74:0] done_held;

  task automatic completions_start(int phase);
    done_index = done_first[phase];
    done_end = done_first[phase] + done_total[phase];
  endtask

  task automatic check_completion();
    logic [79:0] expected;
    if (done_index >= done_end) begin
      fail($sformatf("unexpected completion seq %0d status %0d", done_seq, done_status));
      return;
    end
    expected = done_mem[done_index];
    if (done_seq !== expected[75:60] || done_offset !== expected[59:28]
        || done_length !== expected[27:12] || done_type !== expected[10:4]
        || done_status !== expected[3:0])
      fail($sformatf("completion %0d: expected seq %0d offset %08h length %0d type %0d status %0d, seen seq %0d offset %08h length %0d type %0d status %0d",
                     done_index - done_first[int'(expected[79:76])], expected[75:60],
                     expected[59:28], expected[27:12], expected[10:4], expected[3:0],
                     done_seq, done_offset, done_length, done_type, done_status));
    if (expected[3:0] == 4'd0)
      pending_return += 32 * ((int'(expected[27:12]) + 31) / 32);
    done_index++;
  endtask

  always @(negedge clk) begin
    case (done_mode)
      0:       done_ready = 1'b1;
      1:       done_ready = random_percent(STREAM_DONE) < done_ready_percent;
      default: done_ready = 1'b0;
    endcase
    if (checking && rst_n && done_waiting
        && (done_valid !== 1'b1
            || {done_seq, done_offset, done_length, done_type, done_status} !== done_held))
      fail("done_valid dropped or completion changed before it was taken");
    if (checking && rst_n && done_valid === 1'b1 && done_ready) begin
      check_completion();
      done_seen++;
    end
    done_waiting = rst_n && done_valid === 1'b1 && !done_ready;
    done_held = {done_seq, done_offset, done_length, done_type, done_status};
  end

  // --------------------------------------------------------------------------
  // Register port requester
  // --------------------------------------------------------------------------

  localparam int REQ_IDLE  = 0;
  localparam int REQ_WAIT  = 1;
  localparam int REQ_ACKED = 2;

  int          req_state;
  logic        req_posted;
  logic        req_post_write;
  logic [15:0] req_post_addr;
  logic [31:0] req_post_data;
  logic        req_finished;
  logic        req_acked;
  logic [31:0] req_rdata;
  int          req_waited;
  int          req_limit;
  int          req_gap_percent;
  int          ack_count;
  int          presented_count;
  real         ack_time;

  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (req_state == REQ_WAIT) begin
        req_acked = 1'b0;
        req_finished = 1'b1;
      end
      reg_req = 1'b0;
      req_state = REQ_IDLE;
    end
    else begin
      if (checking && reg_ack === 1'b1) begin
        ack_count++;
        ack_time = $realtime;
        if (req_state != REQ_WAIT)
          fail($sformatf("reg_ack without an open request (requester state %0d)", req_state));
      end
      case (req_state)
        REQ_WAIT: begin
          req_waited++;
          if (reg_ack === 1'b1) begin
            req_rdata = reg_rdata;
            req_acked = 1'b1;
            req_finished = 1'b1;
            req_state = REQ_ACKED;
          end
          else if (req_waited > req_limit) begin
            fail($sformatf("no reg_ack for %s of %04h after %0d reg_clk cycles",
                           reg_write ? "write" : "read", reg_addr, req_waited));
            reg_req = 1'b0;
            req_acked = 1'b0;
            req_finished = 1'b1;
            req_state = REQ_IDLE;
          end
        end
        REQ_ACKED: begin
          reg_req = 1'b0;
          req_state = REQ_IDLE;
          if (req_posted && random_percent(STREAM_REQUEST) >= req_gap_percent) begin
            reg_req = 1'b1;
            reg_write = req_post_write;
            reg_addr = req_post_addr;
            reg_wdata = req_post_data;
            req_posted = 1'b0;
            req_waited = 0;
            req_state = REQ_WAIT;
            presented_count++;
          end
        end
        default: begin
          if (req_posted) begin
            reg_req = 1'b1;
            reg_write = req_post_write;
            reg_addr = req_post_addr;
            reg_wdata = req_post_data;
            req_posted = 1'b0;
            req_waited = 0;
            req_state = REQ_WAIT;
            presented_count++;
          end
        end
      endcase
    end
  end

  task automatic reg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] rdata,
                            output logic acked);
    req_post_write = write;
    req_post_addr = address;
    req_post_data = data;
    req_finished = 1'b0;
    req_posted = 1'b1;
    wait (req_finished == 1'b1);
    rdata = req_rdata;
    acked = req_acked;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        acked;
    reg_access(1'b1, address, data, unused, acked);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    logic acked;
    reg_access(1'b0, address, 32'h0, data, acked);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                            string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h read %08h, expected %08h under mask %08h",
                     what, address, data, expected, mask));
  endtask

  task automatic error_expect(logic [31:0] expected, string what);
    reg_expect(REG_ERROR, expected, 32'h3, what);
    reg_write_word(REG_ERROR, 32'h3);
  endtask

  // --------------------------------------------------------------------------
  // Phase control
  // --------------------------------------------------------------------------

  int return_mode;

  task automatic load_tables(int phase);
    for (int i = 0; i < table_count; i++)
      if (int'(table_mem[i][51:48]) == phase)
        reg_write_word(table_mem[i][47:32], table_mem[i][31:0]);
  endtask

  task automatic read_back_tables(int phase);
    logic [31:0] data;
    logic [31:0] high;
    for (int i = 0; i + 1 < table_count; i++)
      if (int'(table_mem[i][51:48]) == phase && table_mem[i][32] == 1'b1
          && table_mem[i + 1][47:32] == table_mem[i][47:32] - 16'd1) begin
        high = table_mem[i][31:0];
        reg_read_word(table_mem[i + 1][47:32], data);
        if (data !== table_mem[i + 1][31:0])
          fail($sformatf("table read %04h: %08h, expected %08h", table_mem[i + 1][47:32],
                         data, table_mem[i + 1][31:0]));
        reg_read_word(table_mem[i][47:32], data);
        if (data !== high)
          fail($sformatf("table read %04h: %08h, expected %08h", table_mem[i][47:32],
                         data, high));
      end
  endtask

  task automatic ring_setup(int phase);
    reg_write_word(REG_DEST_SIZE, meta(phase, 2));
    reg_write_word(REG_DEST_BASE, meta(phase, 1));
  endtask

  // Loads the phase's tables and ring with the decoder stopped, then enables it.
  task automatic phase_setup(int phase);
    reg_write_word(REG_CTRL, 32'h0);
    load_tables(phase);
    if ((meta(phase, 0) & 32'h2) != 0)
      ring_setup(phase);
    reg_write_word(REG_CTRL, 32'h1);
  endtask

  task automatic phase_start(int phase, logic gaps);
    writes_start(phase);
    completions_start(phase);
    pending_return = 0;
    ingress_start(phase, gaps);
  endtask

  task automatic return_space();
    int bytes;
    if (pending_return > 0) begin
      bytes = pending_return;
      pending_return = 0;
      reg_write_word(REG_DEST_RETURN, bytes);
    end
  endtask

  // Waits for every completion of the phase, returning ring space as the
  // scheduler would when return_mode is 1.
  task automatic phase_wait(int phase, int limit_ns);
    real start;
    start = $realtime;
    while (done_index < done_end || write_index < write_end || !ingress_done()) begin
      if (return_mode == 1 && pending_return > 0)
        return_space();
      else
        @(negedge reg_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("phase %0d stalled: %0d of %0d beats sent, %0d of %0d write beats, %0d of %0d completions",
                       phase, ingress_index - beat_first[phase], beat_total[phase],
                       write_index - write_first[phase], write_total[phase],
                       done_index - done_first[phase], done_total[phase]));
        return;
      end
    end
    if (return_mode == 1)
      return_space();
  endtask

  task automatic phase_check(int phase);
    logic [31:0] expected;
    expected = {meta(phase, 8)[15:0], meta(phase, 7)[15:0]};
    reg_expect(REG_MSG_COUNT, expected, 32'hFFFF_FFFF, $sformatf("MSG_COUNT after phase %0d", phase));
    reg_expect(REG_DEST_OFFSET, meta(phase, 6), 32'hFFFF_FFFF,
               $sformatf("DEST_OFFSET after phase %0d", phase));
  endtask

  task automatic phase_run(int phase, logic gaps, int limit_ns);
    phase_setup(phase);
    phase_start(phase, gaps);
    phase_wait(phase, limit_ns);
    phase_check(phase);
  endtask

  // Drops a phase that a reset cut short; what was seen of it was checked as a prefix.
  task automatic phase_abort(int phase);
    ingress_stop();
    $display("phase %0d cut by reset after %0d of %0d write beats and %0d of %0d completions",
             phase, write_index - write_first[phase], write_total[phase],
             done_index - done_first[phase], done_total[phase]);
    write_end = write_index;
    done_end = done_index;
    pending_return = 0;
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read_word(REG_STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS %08h after %0d reads", what, data, limit));
  endtask

  task automatic wait_idle(string what);
    wait_status(32'hF, 32'hF, 400, what);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  `include "dser3_tests.svh"

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  int watchdog_us;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    checking = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_bytes = 6'd0;
    in_start = 1'b0;
    in_end = 1'b0;
    in_type = 7'd0;
    wr_ready = 1'b0;
    done_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_in = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    ingress_active = 1'b0;
    ingress_taken = 1'b0;
    ingress_index = 0;
    ingress_end = 0;
    ingress_gap = 0;
    ingress_stall_cycles = 0;
    ingress_beats_taken = 0;
    write_mode = 0;
    write_ready_percent = 100;
    write_index = 0;
    write_end = 0;
    write_waiting = 1'b0;
    done_mode = 0;
    done_ready_percent = 100;
    done_index = 0;
    done_end = 0;
    done_waiting = 1'b0;
    pending_return = 0;
    return_mode = 1;
    req_state = REQ_IDLE;
    req_posted = 1'b0;
    req_finished = 1'b0;
    req_limit = 4000;
    req_gap_percent = 50;
    ack_count = 0;
    presented_count = 0;
    error_count = 0;
    reported = 0;
    random_state[STREAM_TEST]    = 32'h1234_5678;
    random_state[STREAM_WRITE]   = 32'h2545_F491;
    random_state[STREAM_DONE]    = 32'h9E37_79B9;
    random_state[STREAM_REQUEST] = 32'h6A09_E667;
    fault_sweep_ns = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("sram_fault_sweep_ns=%d", fault_sweep_ns));
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // power-up reset, both at minimum length
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (CORE_RESET_MIN - 2) @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_in_reset = 1'b0;

    case (test_name)
      "workload":     test_workload();
      "nested":       test_standard("nested", 1);
      "strings":      test_standard("strings", 1);
      "errors":       test_standard("errors", 1);
      "backpressure": test_backpressure();
      "tables":       test_tables();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_min":    test_reset_min();
      "mbist":        test_mbist();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin
    watchdog_us = 400;
    #(1.0);
    if (test_name == "mbist")
      watchdog_us = 600;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test still running after %0d us", watchdog_us));
    finish_bench();
  end

endmodule
