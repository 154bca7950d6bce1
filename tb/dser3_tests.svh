// ----------------------------------------------------------------------------
// dser3_tests.svh  Test sequences of the deserializer testbench
// ----------------------------------------------------------------------------

  logic test_over;
  logic [15:0] unmapped [0:9] = '{16'h0006, 16'h0007, 16'h000D, 16'h000F, 16'h0018,
                                  16'h0100, 16'h1100, 16'h2400, 16'h3000, 16'hFFFF};

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_reg_clk(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic wait_presented(int earlier);
    wait (presented_count != earlier);
  endtask

  task automatic power_on_setup(string name);
    load_case(name);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  endtask

  // --------------------------------------------------------------------------
  // Standard traffic runs
  // --------------------------------------------------------------------------

  task automatic test_standard(string name, logic gaps);
    power_on_setup(name);
    write_mode = 1;
    write_ready_percent = 85;
    done_mode = 1;
    done_ready_percent = 75;
    phase_run(0, gaps, 300000);
    wait_idle("idle after traffic");
    reg_expect(REG_DEST_RETURN, meta(0, 2), 32'hFFFF_FFFF, "ring space after every return");
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] id;
    logic [31:0] fields;
    logic [31:0] field_cycles;
    logic [31:0] bytes;
    logic [31:0] byte_cycles;
    logic [31:0] gap;
    logic [31:0] len;
    logic [31:0] messages;
    power_on_setup("workload");
    write_mode = 0;
    done_mode = 0;
    return_mode = 0;
    phase_setup(0);
    reg_write_word(REG_PERF_CLEAR, 32'h1);
    phase_start(0, 1'b0);
    phase_wait(0, 200000);
    phase_check(0);
    wait_idle("idle after the workload");

    reg_read_word(REG_ID, id);
    reg_read_word(REG_PERF_FIELDS, fields);
    reg_read_word(REG_PERF_SCYCLES, field_cycles);
    reg_read_word(REG_PERF_BYTES, bytes);
    reg_read_word(REG_PERF_BCYCLES, byte_cycles);
    reg_read_word(REG_PERF_GAP, gap);
    reg_read_word(REG_PERF_LEN, len);
    reg_read_word(REG_PERF_MSGS, messages);
    $display("PERF fields %0d over %0d cycles, string bytes %0d over %0d cycles, gap %0d, LEN %0d, messages %0d",
             fields, field_cycles, bytes, byte_cycles, gap, len, messages);
    if (fields != meta(0, 9))
      fail($sformatf("PERF_SCALAR_FIELDS %0d, expected %0d", fields, meta(0, 9)));
    if (bytes != meta(0, 10))
      fail($sformatf("PERF_STRING_BYTES %0d, expected %0d", bytes, meta(0, 10)));
    if (messages != meta(0, 12))
      fail($sformatf("PERF_MESSAGES %0d, expected %0d", messages, meta(0, 12)));
    if (field_cycles == 0 || byte_cycles == 0 || field_cycles < fields / 3 || byte_cycles < bytes / 32)
      fail($sformatf("PERF cycle counts out of range: %0d field cycles, %0d string cycles",
                     field_cycles, byte_cycles));
    else begin
      $display("FIGURE scalar_fields_per_cycle %0.3f", real'(fields) / real'(field_cycles));
      $display("FIGURE decode_lanes %0d", id[3:0]);
      $display("FIGURE string_bytes_per_cycle %0.3f", real'(bytes) / real'(byte_cycles));
      $display("FIGURE message_gap_cycles %0.3f", real'(gap) / real'(messages - 1));
      $display("FIGURE len_overhead_cycles %0.3f", real'(len) / real'(meta(0, 11)));
    end

    // cleared counters
    reg_write_word(REG_PERF_CLEAR, 32'h0);
    for (int a = 16'h0010; a <= 16'h0016; a++)
      reg_expect(a[15:0], 32'h0, 32'hFFFF_FFFF, "PERF after PERF_CLEAR");
  endtask

  // --------------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    int taken_before;
    int stall_before;
    power_on_setup("backpressure");
    write_mode = 2;
    done_mode = 1;
    done_ready_percent = 50;
    return_mode = 2;
    phase_setup(0);
    phase_start(0, 1'b1);

    // write stream held off
    for (int i = 0; i < 20000 && wr_valid !== 1'b1; i++)
      wait_clk(1);
    if (wr_valid !== 1'b1)
      fail("no write beat offered");
    stall_before = ingress_stall_cycles;
    taken_before = ingress_beats_taken;
    wait_clk(2500);
    $display("wr_ready low for 2500 cycles: %0d beats taken, ingress stalled %0d cycles",
             ingress_beats_taken - taken_before, ingress_stall_cycles - stall_before);
    if (ingress_stall_cycles - stall_before < 1000)
      fail("ingress was not held off while the arena was full");
    if (write_index != write_first[0])
      fail("write beat taken while wr_ready was low");

    // ring space held back, then returned
    write_mode = 1;
    write_ready_percent = 70;
    wait_clk(6000);
    return_mode = 1;
    phase_wait(0, 300000);
    phase_check(0);
    wait_idle("idle after backpressure");
    reg_expect(REG_DEST_RETURN, 32'd32768, 32'hFFFF_FFFF, "ring space after every return");
  endtask

  // --------------------------------------------------------------------------
  // tables
  // --------------------------------------------------------------------------

  localparam logic [15:0] TYPE100_LO = REG_TYPE + 16'd200;
  localparam logic [15:0] TYPE100_HI = REG_TYPE + 16'd201;
  localparam logic [15:0] TYPE101_LO = REG_TYPE + 16'd202;
  localparam logic [15:0] TYPE101_HI = REG_TYPE + 16'd203;
  localparam logic [15:0] DESC511_LO = REG_DESC + 16'd1022;
  localparam logic [15:0] DESC511_HI = REG_DESC + 16'd1023;

  task automatic test_tables();
    logic [31:0] data;
    power_on_setup("tables");
    write_mode = 1;
    write_ready_percent = 80;
    done_mode = 1;
    done_ready_percent = 80;

    // load and read back
    reg_write_word(REG_CTRL, 32'h0);
    load_tables(0);
    read_back_tables(0);

    // staging register
    reg_write_word(TYPE100_HI, 32'h8000_0A5A);
    reg_write_word(TYPE100_LO, 32'h1111_1111);
    reg_write_word(TYPE101_HI, 32'h0000_0123);
    reg_write_word(TYPE101_LO, 32'h2222_2222);
    reg_expect(TYPE100_LO, 32'h1111_1111, 32'hFFFF_FFFF, "type 100 low");
    reg_expect(TYPE100_HI, 32'h8000_0A5A, 32'hFFFF_FFFF, "type 100 high through staging");
    reg_write_word(TYPE100_HI, 32'hDEAD_0001);
    reg_expect(TYPE100_HI, 32'hDEAD_0001, 32'hFFFF_FFFF, "staging read back");
    reg_expect(TYPE101_LO, 32'h2222_2222, 32'hFFFF_FFFF, "type 101 low");
    reg_write_word(TYPE100_LO, 32'h3333_3333);
    reg_expect(TYPE100_LO, 32'h3333_3333, 32'hFFFF_FFFF, "type 100 low after staged write");
    reg_expect(TYPE100_HI, 32'h0000_0123, 32'hFFFF_FFFF, "staging loaded by the type 101 read");
    reg_write_word(DESC511_HI, 32'h7FFF_FFFF);
    reg_write_word(DESC511_LO, 32'hCAFE_F00D);
    reg_write_word(DESC511_HI, 32'h0000_0000);
    reg_expect(DESC511_LO, 32'hCAFE_F00D, 32'hFFFF_FFFF, "descriptor 511 low");
    reg_expect(DESC511_HI, 32'h7FFF_FFFF, 32'hFFFF_FFFF, "descriptor 511 high");

    // unmapped addresses
    reg_write_word(16'h0006, 32'hFFFF_FFFF);
    reg_write_word(16'h3000, 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    reg_expect(REG_ERROR, 32'h0, 32'h3, "ERROR after unmapped accesses");

    // refused while enabled
    reg_write_word(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, 32'h3, "CTRL enabled");
    reg_expect(TYPE100_LO, 32'h0, 32'hFFFF_FFFF, "table read while enabled");
    reg_expect(REG_ERROR, 32'h1, 32'h3, "ERROR after a refused read");
    reg_write_word(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h1, 32'h3, "ERROR kept by a write of 0");
    reg_write_word(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h0, 32'h3, "ERROR cleared by a write of 1");
    reg_write_word(TYPE100_LO, 32'h4444_4444);
    error_expect(32'h1, "table write while enabled");
    reg_write_word(REG_DEST_BASE, 32'h0000_1000);
    error_expect(32'h2, "DEST_BASE while enabled");
    reg_write_word(REG_DEST_SIZE, 32'h0001_0000);
    error_expect(32'h2, "DEST_SIZE while enabled");
    reg_write_word(REG_CTRL, 32'h2);
    error_expect(32'h1, "memory test start while enabled");
    reg_write_word(REG_CTRL, 32'h0);
    reg_expect(TYPE100_LO, 32'h3333_3333, 32'hFFFF_FFFF, "type 100 after refused write");
    reg_write_word(REG_CTRL, 32'h3);
    error_expect(32'h1, "memory test start with enable set in the same write");
    reg_expect(REG_CTRL, 32'h0, 32'h3, "CTRL after the refused start");
    reg_expect(REG_STATUS, 32'h0, 32'h30, "no memory test after the refused starts");

    // ring registers
    reg_expect(REG_DEST_SIZE, 32'd32768, 32'hFFFF_FFFF, "DEST_SIZE reset value");
    reg_expect(REG_STATUS, 32'h0, 32'h80, "ring unset");
    reg_write_word(REG_DEST_RETURN, 32'd64);
    error_expect(32'h2, "DEST_RETURN on an unset ring");
    reg_expect(REG_DEST_RETURN, 32'h0, 32'hFFFF_FFFF, "no space on an unset ring");
    reg_write_word(REG_DEST_SIZE, 32'd32736);
    error_expect(32'h2, "DEST_SIZE below 32768");
    reg_write_word(REG_DEST_SIZE, 32'd32784);
    error_expect(32'h2, "DEST_SIZE not a multiple of 32");
    reg_expect(REG_DEST_SIZE, 32'd32768, 32'hFFFF_FFFF, "DEST_SIZE after refusals");
    reg_write_word(REG_DEST_SIZE, 32'd65536);
    reg_write_word(REG_DEST_BASE, 32'h1234_5678);
    error_expect(32'h0, "ring writes accepted");
    reg_expect(REG_DEST_BASE, 32'h1234_5660, 32'hFFFF_FFFF, "DEST_BASE low bits");
    reg_expect(REG_DEST_SIZE, 32'd65536, 32'hFFFF_FFFF, "DEST_SIZE");
    reg_expect(REG_STATUS, 32'h80, 32'h80, "ring set");
    reg_expect(REG_DEST_RETURN, 32'd65536, 32'hFFFF_FFFF, "space after DEST_BASE");
    reg_expect(REG_DEST_OFFSET, 32'h0, 32'hFFFF_FFFF, "offset after DEST_BASE");
    reg_write_word(REG_DEST_RETURN, 32'd32);
    error_expect(32'h2, "DEST_RETURN beyond DEST_SIZE");

    // decode with the loaded tables
    phase_run(0, 1'b1, 100000);
    reg_write_word(REG_PERF_CLEAR, 32'h0);
    reg_expect(REG_PERF_MSGS, 32'h0, 32'hFFFF_FFFF, "PERF_MESSAGES after PERF_CLEAR");

    // memory test with refused accesses
    reg_write_word(REG_CTRL, 32'h0);
    wait_idle("idle before the memory test");
    reg_write_word(REG_CTRL, 32'h2);
    reg_expect(REG_STATUS, 32'h10, 32'h10, "memory test running");
    reg_expect(REG_CTRL, 32'h0, 32'h2, "mbist_start reads 0");
    reg_expect(TYPE100_LO, 32'h0, 32'hFFFF_FFFF, "table read during the memory test");
    error_expect(32'h1, "table read during the memory test");
    reg_write_word(TYPE101_LO, 32'h5555_5555);
    error_expect(32'h1, "table write during the memory test");
    reg_write_word(DESC511_LO, 32'h5555_5555);
    error_expect(32'h1, "descriptor write during the memory test");
    reg_write_word(REG_CTRL, 32'h1);
    error_expect(32'h1, "CTRL write during the memory test");
    reg_write_word(REG_CTRL, 32'h2);
    error_expect(32'h1, "second memory test start");
    reg_expect(REG_CTRL, 32'h0, 32'h1, "enable after the refused write");
    wait_status(32'h30, 32'h20, 2000, "memory test done");
    reg_expect(REG_STATUS, 32'h40, 32'h40, "memory test pass");
    reg_expect(REG_MBIST_FAIL, 32'h0, 32'h3_FFFF, "no fail bits");

    // reload after the memory test
    load_tables(1);
    read_back_tables(1);
    phase_run(1, 1'b1, 100000);
  endtask


  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------

  task automatic read_during_core_reset(input logic [15:0] address, input int delay,
                                        output logic [31:0] data, output real ack_at,
                                        output real assert_at, output real release_at,
                                        output int acks);
    int earlier;
    int count_before;
    earlier = presented_count;
    count_before = ack_count;
    fork
      begin
        reg_read_word(address, data);
        ack_at = $realtime;
      end
      begin
        wait_presented(earlier);
        repeat (delay) @(posedge clk);
        core_reset_assert();
        assert_at = $realtime;
        repeat (CORE_RESET_MIN - 1) @(posedge clk);
        core_reset_release();
        release_at = $realtime;
      end
    join
    wait_reg_clk(20);
    acks = ack_count - count_before;
  endtask

  task automatic write_during_core_reset(input logic [15:0] address, input logic [31:0] value,
                                         input int delay, output int acks);
    int earlier;
    int count_before;
    earlier = presented_count;
    count_before = ack_count;
    fork
      reg_write_word(address, value);
      begin
        wait_presented(earlier);
        repeat (delay) @(posedge clk);
        core_reset(CORE_RESET_MIN);
      end
    join
    wait_reg_clk(20);
    acks = ack_count - count_before;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    real         ack_at;
    real         assert_at;
    real         release_at;
    int          acks;
    int          cut_at;
    power_on_setup("reset_core");
    write_mode = 1;
    write_ready_percent = 80;
    done_mode = 1;
    done_ready_percent = 80;
    req_gap_percent = 100;

    // rst_n in mid-traffic, with a read held across it
    phase_setup(0);
    phase_start(0, 1'b1);
    cut_at = write_first[0] + 60 + random_below(40);
    wait (write_index >= cut_at || write_index >= write_end - 1);
    wait_clk(random_below(7));
    fork
      begin
        core_reset_assert();
        assert_at = $realtime;
        phase_abort(0);
        repeat (CORE_RESET_MIN - 1) @(posedge clk);
        core_reset_release();
        release_at = $realtime;
      end
      begin
        wait_reg_clk(2);
        reg_read_word(REG_DEST_SIZE, data);
        ack_at = $realtime;
      end
    join
    if (ack_at < release_at)
      fail($sformatf("read acknowledged at %0.3f ns while the core was in reset", ack_at));
    if (data !== 32'd32768)
      fail($sformatf("DEST_SIZE read across the reset: %08h, expected the reset value", data));

    // an access and a beat in the first cycle after reset
    core_reset_assert();
    repeat (CORE_RESET_MIN - 1) @(posedge clk);
    ingress_start(1, 1'b0);
    core_reset_release();
    reg_expect(REG_MSG_COUNT, 32'h0, 32'hFFFF_FFFF, "MSG_COUNT in the first cycle after reset");
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after reset");
    reg_expect(REG_STATUS, 32'h0F, 32'h8F, "STATUS after reset");

    // ring unset after reset, return refused
    reg_write_word(REG_DEST_RETURN, 32'd4096);
    error_expect(32'h2, "DEST_RETURN before DEST_BASE after reset");
    reg_expect(REG_DEST_RETURN, 32'h0, 32'hFFFF_FFFF, "space before DEST_BASE after reset");
    reg_expect(REG_DEST_SIZE, 32'd32768, 32'hFFFF_FFFF, "DEST_SIZE after reset");
    if (ingress_beats_taken != 0 && ingress_index != beat_first[1])
      fail("beat taken before CTRL.enable was set");
    if (ingress_index != beat_first[1])
      fail("beat taken with CTRL.enable clear after reset");

    // traffic again, tables kept
    reg_write_word(REG_DEST_SIZE, meta(1, 2));
    reg_write_word(REG_DEST_BASE, meta(1, 1));
    reg_write_word(REG_DEST_RETURN, 32'd32);
    error_expect(32'h2, "DEST_RETURN beyond DEST_SIZE");
    writes_start(1);
    completions_start(1);
    pending_return = 0;
    reg_write_word(REG_CTRL, 32'h1);
    phase_wait(1, 200000);
    phase_check(1);

    // rst_n in each cycle of a register read and write
    reg_write_word(REG_CTRL, 32'h0);
    wait_idle("idle before the sweeps");
    for (int delay = 0; delay < 28; delay++) begin
      reg_write_word(REG_DEST_SIZE, 32'd65536);
      read_during_core_reset(REG_DEST_SIZE, delay, data, ack_at, assert_at, release_at, acks);
      if (acks != 1)
        fail($sformatf("read with rst_n after %0d cycles: %0d acknowledges", delay, acks));
      if (data !== 32'd65536 && data !== 32'd32768)
        fail($sformatf("read with rst_n after %0d cycles: %08h", delay, data));
      if (ack_at > assert_at && ack_at < release_at && data !== 32'd65536)
        fail($sformatf("read with rst_n after %0d cycles acknowledged in reset with %08h",
                       delay, data));

      write_during_core_reset(REG_DEST_SIZE, 32'd40960, delay, acks);
      if (acks != 1)
        fail($sformatf("write with rst_n after %0d cycles: %0d acknowledges", delay, acks));
      reg_read_word(REG_DEST_SIZE, data);
      if (data !== 32'd32768 && data !== 32'd40960)
        fail($sformatf("write with rst_n after %0d cycles left DEST_SIZE %08h", delay, data));
      reg_write_word(REG_DEST_SIZE, 32'd32768);
    end

    // ports in the first cycle of reset
    phase_setup(2);
    phase_start(2, 1'b0);
    wait (done_index > done_first[2]);
    // Each mode takes effect at the next falling edge, so a port is only taken
    // as held after one cycle with its ready low.
    done_mode = 2;
    wait_clk(1);
    for (int i = 0; i < 20000 && done_valid !== 1'b1; i++)
      wait_clk(1);
    write_mode = 2;
    wait_clk(1);
    for (int i = 0; i < 20000 && !(wr_valid === 1'b1 && done_valid === 1'b1); i++)
      wait_clk(1);
    if (!(wr_valid === 1'b1 && done_valid === 1'b1))
      fail("write beat and completion not both offered before the reset");
    $display("rst_n with wr_valid %b done_valid %b in_valid %b in_ready %b",
             wr_valid, done_valid, in_valid, in_ready);
    core_reset_assert();
    phase_abort(2);
    repeat (CORE_RESET_MIN - 1) @(posedge clk);
    core_reset_release();
    write_mode = 1;
    done_mode = 1;

    phase_run(3, 1'b1, 200000);
  endtask

  // --------------------------------------------------------------------------
  // reset_reg
  // --------------------------------------------------------------------------

  task automatic reg_reset_at(real delay_ns);
    #(delay_ns);
    reg_rst_n = 1'b0;
    #(0.05);
    if (reg_ack !== 1'b0)
      fail("reg_ack live at reg_rst_n assertion");
    #(REG_RESET_MIN * reg_period_ns);
    @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b1;
  endtask

  task automatic access_with_reg_reset(input logic write, input logic [15:0] address,
                                       input logic [31:0] value, input real delay_ns,
                                       output logic [31:0] data, output logic acked);
    int earlier;
    earlier = presented_count;
    fork
      reg_access(write, address, value, data, acked);
      begin
        wait_presented(earlier);
        reg_reset_at(delay_ns);
      end
    join
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] old_high;
    logic [31:0] old_low;
    logic [31:0] new_high;
    logic [31:0] new_low;
    logic        acked;
    int          served;
    power_on_setup("reset_reg");
    write_mode = 1;
    write_ready_percent = 90;
    done_mode = 1;
    done_ready_percent = 90;
    return_mode = 0;
    req_gap_percent = 100;
    reg_write_word(REG_CTRL, 32'h0);
    load_tables(0);
    ring_setup(0);

    // table write cut by reg_rst_n in each cycle
    old_high = 32'h0000_0100;
    old_low = 32'h0000_0000;
    reg_write_word(TYPE100_HI, old_high);
    reg_write_word(TYPE100_LO, old_low);
    served = 0;
    for (int step = 0; step < 80; step++) begin
      new_high = 32'h00A0_0000 | step;
      new_low = 32'h5A00_0000 | step;
      reg_write_word(TYPE100_HI, new_high);
      access_with_reg_reset(1'b1, TYPE100_LO, new_low, step * period_ns, data, acked);
      reg_read_word(TYPE100_LO, low);
      reg_read_word(TYPE100_HI, high);
      if ({high, low} === {new_high, new_low})
        served++;
      else if ({high, low} !== {old_high, old_low} || acked)
        fail($sformatf("table write cut after %0d ns%s: entry %08h_%08h, old %08h_%08h, new %08h_%08h",
                       int'(step * period_ns), acked ? " (acknowledged)" : "", high, low,
                       old_high, old_low, new_high, new_low));
      old_high = high;
      old_low = low;
    end
    $display("table writes cut by reg_rst_n: %0d of 80 served whole", served);

    // read cut by reg_rst_n in each cycle, first access after it
    for (int step = 0; step < 64; step++) begin
      access_with_reg_reset(1'b0, REG_ID, 32'h0, step * period_ns, data, acked);
      if (acked && data !== ID_VALUE)
        fail($sformatf("read cut after %0d ns returned %08h", int'(step * period_ns), data));
      reg_expect(REG_DEST_SIZE, meta(0, 2), 32'hFFFF_FFFF, "first read after reg_rst_n");
    end

    // traffic with reg_rst_n pulses
    reg_write_word(REG_CTRL, 32'h1);
    phase_start(0, 1'b1);
    while (!(done_index >= done_end && write_index >= write_end)) begin
      wait_clk(100 + random_below(200));
      access_with_reg_reset(1'b0, REG_STATUS, 32'h0, random_below(60) * period_ns, data, acked);
      reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL.enable after reg_rst_n");
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reg_rst_n");
      if ($realtime > 350000.0)
        break;
    end
    phase_wait(0, 100000);
    phase_check(0);
  endtask

  // --------------------------------------------------------------------------
  // reset_min
  // --------------------------------------------------------------------------

  // A random point inside the phase's traffic.
  task automatic wait_progress(int phase);
    int target;
    target = write_first[phase] + 4 + random_below(write_total[phase] / 2);
    wait (write_index >= target);
    wait_clk(random_below(24));
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    logic        acked;
    int          earlier;
    int          count_before;
    power_on_setup("reset_min");
    write_mode = 1;
    write_ready_percent = 80;
    done_mode = 1;
    done_ready_percent = 80;
    random_state[STREAM_TEST] = 32'h0BAD_5EED;

    // rst_n alone from a random state
    phase_setup(0);
    phase_start(0, 1'b1);
    wait_progress(0);
    core_reset_assert();
    phase_abort(0);
    repeat (CORE_RESET_MIN - 1) @(posedge clk);
    core_reset_release();
    reg_expect(REG_MSG_COUNT, 32'h0, 32'hFFFF_FFFF, "first read after rst_n");
    phase_run(1, 1'b1, 100000);

    // reg_rst_n alone in mid-traffic
    phase_setup(2);
    phase_start(2, 1'b1);
    wait_progress(2);
    reg_reset(REG_RESET_MIN);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after reg_rst_n");
    phase_wait(2, 100000);
    phase_check(2);

    // both together from a random state
    phase_setup(3);
    phase_start(3, 1'b1);
    wait_progress(3);
    both_reset();
    phase_abort(3);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after both resets");
    reg_expect(REG_MSG_COUNT, 32'h0, 32'hFFFF_FFFF, "MSG_COUNT after both resets");
    phase_run(4, 1'b1, 100000);

    // both together in each cycle of a register transfer
    reg_write_word(REG_CTRL, 32'h0);
    req_gap_percent = 100;
    for (int step = 0; step < 48; step++) begin
      earlier = presented_count;
      count_before = ack_count;
      fork
        reg_access(1'b0, REG_DEST_SIZE, 32'h0, data, acked);
        begin
          wait_presented(earlier);
          #(step * period_ns);
          both_reset();
        end
      join
      if (ack_count - count_before > 1)
        fail($sformatf("read cut by both resets after %0d cycles acknowledged %0d times",
                       step, ack_count - count_before));
      if (acked && data !== 32'd32768)
        fail($sformatf("read cut by both resets after %0d cycles returned %08h", step, data));
      reg_expect(REG_DEST_SIZE, 32'd32768, 32'hFFFF_FFFF, "first read after both resets");
    end

    // both resets in test mode, which bypasses the synchronizers
    test_mode = 1'b1;
    core_reset(CORE_RESET_MIN);
    reg_reset(REG_RESET_MIN);
    wait_reg_clk(3);
    test_mode = 1'b0;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after the test mode resets");
    reg_expect(REG_MSG_COUNT, 32'h0, 32'hFFFF_FFFF, "MSG_COUNT after the test mode resets");
    phase_run(5, 1'b1, 100000);
  endtask

  // --------------------------------------------------------------------------
  // mbist
  // --------------------------------------------------------------------------

  task automatic run_memory_test(output logic [31:0] fail_bits, output logic [31:0] cycles,
                                 output logic pass);
    logic [31:0] status;
    reg_write_word(REG_CTRL, 32'h2);
    status = 32'h10;
    for (int i = 0; i < 2000 && status[4]; i++)
      reg_read_word(REG_STATUS, status);
    if (status[5:4] != 2'b10)
      fail($sformatf("memory test not done: STATUS %08h", status));
    pass = status[6];
    reg_read_word(REG_MBIST_FAIL, fail_bits);
    reg_read_word(REG_MBIST_CYCLES, cycles);
  endtask

  task automatic test_mbist();
    logic [31:0] fail_bits;
    logic [31:0] cycles;
    logic        pass;
    int          ready_cycles;
    power_on_setup("mbist");
    write_mode = 1;
    write_ready_percent = 90;
    done_mode = 0;
    return_mode = 0;

    // good models, before the first fault window
    reg_write_word(REG_CTRL, 32'h0);
    run_memory_test(fail_bits, cycles, pass);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (!pass || fail_bits[17:0] != 18'h0)
      fail($sformatf("memory test failed on good models: pass %b fail bits %04h", pass,
                     fail_bits[17:0]));
    if (cycles == 0 || cycles > 8000)
      fail($sformatf("memory test took %0d cycles", cycles));
    if (fault_sweep_ns > 0) begin
      if ($realtime >= fault_sweep_ns)
        fail($sformatf("good-model memory test ran into the first fault window at %0d ns",
                       fault_sweep_ns));
      fault_sweep();
    end

    // a start refused with a message waiting for ring space
    phase_setup(0);
    phase_start(0, 1'b0);
    wait (done_index >= done_first[0] + 2);
    wait_clk(600);
    reg_write_word(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h4, "arena holds the waiting message");
    reg_write_word(REG_CTRL, 32'h2);
    error_expect(32'h1, "memory test start with a message waiting");
    reg_expect(REG_STATUS, 32'h0, 32'h10, "no memory test with a message waiting");
    reg_write_word(REG_DEST_RETURN, 32'd16384);
    phase_wait(0, 100000);
    phase_check(0);
    wait_idle("idle before the memory test");

    // memory test with a beat held at ingress
    ingress_start(1, 1'b0);
    ready_cycles = 0;
    test_over = 1'b0;
    fork
      begin
        run_memory_test(fail_bits, cycles, pass);
        test_over = 1'b1;
      end
      while (!test_over) begin
        @(negedge clk);
        if (in_ready === 1'b1)
          ready_cycles++;
      end
    join
    if (!pass || fail_bits[17:0] != 18'h0)
      fail($sformatf("second memory test failed: pass %b fail bits %04h", pass, fail_bits[17:0]));
    if (ready_cycles != 0 || ingress_index != beat_first[1])
      fail($sformatf("in_ready high for %0d cycles during the memory test", ready_cycles));

    // refusals while it runs
    reg_write_word(REG_CTRL, 32'h2);
    reg_expect(REG_STATUS, 32'h10, 32'h10, "memory test running");
    reg_write_word(REG_DESC + 16'd0, 32'h0);
    error_expect(32'h1, "descriptor write during a running memory test");
    reg_write_word(REG_CTRL, 32'h1);
    error_expect(32'h1, "enable during a running memory test");
    reg_write_word(REG_CTRL, 32'h2);
    error_expect(32'h1, "second start");
    wait_status(32'h30, 32'h20, 2000, "third memory test done");
    if (ingress_index != beat_first[1])
      fail("ingress beat taken during the memory test");

    // tables again, then traffic with the held ring space returned
    reg_write_word(REG_DEST_RETURN, 32'd32768);
    error_expect(32'h0, "ring space of the drained messages returned");
    return_mode = 1;
    load_tables(1);
    read_back_tables(1);
    writes_start(1);
    completions_start(1);
    pending_return = 0;
    reg_write_word(REG_CTRL, 32'h1);
    phase_wait(1, 100000);
    phase_check(1);
  endtask

  task automatic fault_sweep();
    logic [31:0] fail_bits;
    logic [31:0] cycles;
    logic        pass;
    for (int macro = 0; macro < 18; macro++) begin
      while ($realtime < (macro + 1) * fault_sweep_ns + 20.0)
        @(negedge reg_clk);
      run_memory_test(fail_bits, cycles, pass);
      $display("fault window %0d: MBIST_FAIL %04h pass %b", macro, fail_bits[17:0], pass);
      if (pass || fail_bits[17:0] != (18'h1 << macro))
        fail($sformatf("fault in macro %0d: MBIST_FAIL %04h pass %b", macro, fail_bits[15:0], pass));
      if ($realtime >= (macro + 2) * fault_sweep_ns)
        fail($sformatf("memory test of fault window %0d ran past the window", macro));
    end
    while ($realtime < 19 * fault_sweep_ns + 20.0)
      @(negedge reg_clk);
  endtask
