// ----------------------------------------------------------------------------
// dser_access_tb.sv  Testbench of register access across resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dser_access_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int MAX_MESSAGES = 1024;
  localparam int MAX_BEATS    = 1024;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0001;
  localparam logic [15:0] REG_STATUS      = 16'h0002;
  localparam logic [15:0] REG_ERROR       = 16'h0003;
  localparam logic [15:0] REG_DEST_BASE   = 16'h0008;
  localparam logic [15:0] REG_DEST_SIZE   = 16'h0009;
  localparam logic [15:0] REG_DEST_RETURN = 16'h000A;
  localparam logic [15:0] REG_DEST_OFFSET = 16'h000B;
  localparam logic [15:0] REG_TYPE        = 16'h1000;
  localparam logic [15:0] REG_DESC        = 16'h2000;

  localparam logic [27:0] ID_BLOCK        = 28'h4453_000;
  localparam logic [31:0] STATUS_RESET    = 32'h0000_000F;
  localparam logic [31:0] SIZE_RESET      = 32'h0000_8000;
  localparam int          CORE_RESET_MIN  = 16;
  localparam int          REG_RESET_MIN   = 4;
  localparam int          CORE_SETTLE     = 64;

  // Register port timing. The requester drives 0.1 ns after a rising edge of
  // reg_clk and samples reg_ack 0.01 ns before one, so its view does not
  // depend on the order of processes at the edge.
  localparam real REG_PERIOD_NS = 5.0;
  localparam real DRIVE_NS      = 0.1;
  localparam real STROBE_NS     = 0.01;
  localparam int  ACK_LIMIT     = 60;
  localparam int  QUIET_CYCLES  = 4;

  localparam int KIND_UINT = 0;

  // Message types, each with its own seed
  localparam int          TYPE_SHORT  = 10;
  localparam int          TYPE_KILO   = 11;
  localparam int          TYPE_SPARE  = 127;
  localparam int          SHORT_WORDS = 40;
  localparam int          KILO_WORDS  = 128;

  // Ring of the held-request runs
  localparam logic [31:0] HOLD_BASE     = 32'h1000_0000;
  localparam logic [31:0] HOLD_SIZE     = 32'h0010_0000;
  localparam int          HOLD_MESSAGES = 600;
  localparam logic [31:0] HOLD_RETURN   = 32'd1024;

  // Rings of the size-alone runs
  localparam logic [31:0] ALONE_BASE      = 32'h0040_0000;
  localparam logic [31:0] ALONE_SIZE      = 32'h0002_0000;
  localparam logic [31:0] ALONE_SMALL     = 32'h0000_8020;
  localparam int          ALONE_MESSAGES  = 150;
  localparam int          REFILL_MESSAGES = 110;
  localparam int          WRAP_MESSAGES   = 110;
  localparam int          NO_BEAT_CYCLES  = 2000;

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
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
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
    if (error_count <= 60)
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

  // Values below 2^56 keep each message in one beat
  function automatic logic [63:0] random_value();
    return {8'd0, 24'(random_next()), random_next()} | 64'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Register port requester
  // --------------------------------------------------------------------------
  // The requester is synchronous to reg_clk. It takes reg_ack at a rising
  // edge and drops reg_req 0.05 ns later, ahead of any new request that the
  // test presents 0.1 ns after that edge.

  logic        ack_sample;
  logic [31:0] rdata_sample;
  logic        reg_rst_sample;
  real         last_clk_rise;
  real         last_reg_clk_rise;
  real         edge_phase;

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge reg_clk)
    last_reg_clk_rise = $realtime;

  // Samples taken 0.01 ns ahead of each rising edge of reg_clk, with the
  // edge's phase after the last rising edge of clk
  always @(negedge reg_clk) begin
    #(REG_PERIOD_NS / 2.0 - STROBE_NS);
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
    reg_rst_sample = reg_rst_n;
    edge_phase = $realtime + STROBE_NS - last_clk_rise;
  end

  logic        checking;
  logic        request_open;
  logic        request_taken;
  logic [31:0] request_rdata;
  real         taken_time;

  always @(posedge reg_clk) begin
    if (checking && reg_rst_sample === 1'b1 && $isunknown(ack_sample))
      fail("reg_ack unknown");
    if (checking && ack_sample === 1'b1) begin
      if (reg_rst_sample !== 1'b1)
        fail("reg_ack high while reg_rst_n is asserted");
      else if (!request_open)
        fail("reg_ack with no open request");
      else begin
        request_open = 1'b0;
        request_taken = 1'b1;
        request_rdata = rdata_sample;
        taken_time = $realtime;
        #(DRIVE_NS / 2.0);
        reg_req = 1'b0;
      end
    end
  end

  task automatic reg_edge();
    @(posedge reg_clk);
    #(DRIVE_NS);
  endtask

  // Must be called 0.1 ns after a rising edge of reg_clk
  task automatic present_now(logic write, logic [15:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_open = 1'b1;
    request_taken = 1'b0;
  endtask

  task automatic give_up();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    request_open = 1'b0;
  endtask

  task automatic take_ack(input string what, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!request_taken && waited < ACK_LIMIT) begin
      reg_edge();
      waited++;
    end
    if (!request_taken) begin
      fail($sformatf("%s: no reg_ack for the %s of %04h after %0d reg_clk cycles", what,
                     reg_write ? "write" : "read", reg_addr, waited));
      give_up();
    end
    rdata = request_rdata;
  endtask

  // Any reg_ack in these cycles has no request and is flagged by the requester
  task automatic quiet(int cycles);
    repeat (cycles) reg_edge();
  endtask

  task automatic reg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] rdata);
    reg_edge();
    present_now(write, address, data);
    take_ack("access", rdata);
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

  task automatic error_clear();
    reg_write_word(REG_ERROR, 32'h3);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Reads STATUS until bits [3:0] are all set
  task automatic wait_idle(string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      reads++;
    end while (status[3:0] !== 4'hF && reads < 200);
    if (status[3:0] !== 4'hF)
      fail($sformatf("%s: STATUS %08h, the block did not fall idle", what, status));
  endtask

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  logic [63:0] type_image [0:127];
  logic [63:0] desc_image [0:511];

  function automatic void define_type(int type_number, int size, logic [7:0] seed);
    type_image[type_number] = {1'b1, 44'd0, 11'(size), seed};
  endfunction

  function automatic logic [7:0] descriptor_set(logic [28:0] field, logic [7:0] seed);
    return field[7:0] ^ field[15:8] ^ field[23:16] ^ {3'b0, field[28:24]} ^ seed;
  endfunction

  function automatic void define_field(int type_number, int field, int slot, int presence);
    logic [7:0] set;
    set = descriptor_set(29'(field), type_image[type_number][7:0]);
    if (desc_image[set][63])
      $fatal(1, "descriptor set %0d is taken", set);
    desc_image[set] = {1'b1, 7'(type_number), 29'(field), 3'(KIND_UINT), 11'(slot),
                       6'(presence), 7'd0};
  endfunction

  // Every entry is written, since the tables are undefined at power-up. The
  // staging register is shared, so the hi word is written only when it
  // changes.
  task automatic load_tables();
    logic [31:0] staging;
    reg_write_word(REG_TYPE + 16'd1, 32'd0);
    staging = 32'd0;
    for (int i = 0; i < 128; i++) begin
      if (type_image[i][63:32] != staging) begin
        staging = type_image[i][63:32];
        reg_write_word(REG_TYPE + 16'(2 * i + 1), staging);
      end
      reg_write_word(REG_TYPE + 16'(2 * i), type_image[i][31:0]);
    end
    for (int i = 0; i < 512; i++) begin
      if (desc_image[i][63:32] != staging) begin
        staging = desc_image[i][63:32];
        reg_write_word(REG_DESC + 16'(2 * i + 1), staging);
      end
      reg_write_word(REG_DESC + 16'(2 * i), desc_image[i][31:0]);
    end
    reg_expect(REG_ERROR, 32'd0, "ERROR after the table load");
  endtask

  // --------------------------------------------------------------------------
  // Messages and ingress driver
  // --------------------------------------------------------------------------
  // Each message is one beat holding field 1 and field 2. Field 1 goes to
  // slot 1 and field 2 to the last word of the object, so the region is the
  // whole object and drains as 32 bytes for each four words.

  int          message_type   [0:MAX_MESSAGES-1];
  int          message_words  [0:MAX_MESSAGES-1];
  logic [63:0] message_first  [0:MAX_MESSAGES-1];
  logic [63:0] message_second [0:MAX_MESSAGES-1];
  logic [31:0] message_offset [0:MAX_MESSAGES-1];
  int          sent_count;

  logic [255:0] beat_data  [0:MAX_BEATS-1];
  logic [5:0]   beat_bytes [0:MAX_BEATS-1];
  logic [6:0]   beat_type  [0:MAX_BEATS-1];
  int           beat_count;
  int           beat_next;
  logic         ingress_taken;

  function automatic void put_varint(inout logic [255:0] data, inout int length,
                                     input logic [63:0] value);
    logic [63:0] rest;
    rest = value;
    while (rest >= 64'h80) begin
      data[8 * length +: 8] = {1'b1, rest[6:0]};
      length++;
      rest = rest >> 7;
    end
    data[8 * length +: 8] = {1'b0, rest[6:0]};
    length++;
  endfunction

  function automatic void send_message(int type_number);
    logic [255:0] data;
    int           length;
    int           message;
    message = sent_count;
    if (message >= MAX_MESSAGES || beat_count >= MAX_BEATS)
      $fatal(1, "message list full");
    message_type[message] = type_number;
    message_words[message] = int'(type_image[type_number][18:8]);
    message_first[message] = random_value();
    message_second[message] = random_value();
    data = '0;
    length = 0;
    put_varint(data, length, 64'h08);
    put_varint(data, length, message_first[message]);
    put_varint(data, length, 64'h10);
    put_varint(data, length, message_second[message]);
    beat_data[beat_count] = data;
    beat_bytes[beat_count] = 6'(length);
    beat_type[beat_count] = 7'(type_number);
    beat_count++;
    sent_count++;
  endfunction

  function automatic logic [63:0] expected_word(int message, int word);
    if (word == 0)
      return 64'h3;
    if (word == 1)
      return message_first[message];
    if (word == message_words[message] - 1)
      return message_second[message];
    return 64'd0;
  endfunction

  always @(negedge clk) begin
    if (ingress_taken)
      beat_next++;
    in_valid = 1'b0;
    if (beat_next < beat_count) begin
      in_valid = 1'b1;
      in_data  = beat_data[beat_next];
      in_bytes = beat_bytes[beat_next];
      in_start = 1'b1;
      in_end   = 1'b1;
      in_type  = beat_type[beat_next];
    end
    ingress_taken = in_valid && rst_n && in_ready === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Ring model and output monitors
  // --------------------------------------------------------------------------
  // The ring in force is the last DEST_BASE and DEST_SIZE that the block
  // took. Every beat must lie inside it, and no beat may come while it is
  // unset.

  logic        ring_set;
  logic [31:0] ring_base;
  logic [31:0] ring_size;
  logic [31:0] ring_offset;
  int          drain_message;
  int          drain_beat;
  int          done_index;
  int          sequence_base;
  int          beats_seen;
  int          outside_beats;
  logic        watch_armed;
  logic [31:0] watch_address;

  task automatic check_beat();
    int          message;
    int          beats;
    logic [31:0] address;
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] seen_word;
    logic [63:0] expected;
    beats_seen++;
    if (!ring_set)
      fail($sformatf("write beat to %08h while the ring is unset", wr_addr));
    low = 64'(ring_base);
    high = 64'(ring_base) + 64'(ring_size);
    if ($isunknown(wr_addr) || 64'(wr_addr) < low || 64'(wr_addr) + 64'd32 > high) begin
      outside_beats++;
      fail($sformatf("write beat to %08h outside the ring %08h to %08h", wr_addr, ring_base,
                     32'(high)));
    end
    if (watch_armed) begin
      watch_address = wr_addr;
      watch_armed = 1'b0;
    end
    if (!ring_set)
      return;
    message = drain_message;
    if (message >= sent_count) begin
      fail($sformatf("write beat to %08h with no message to drain", wr_addr));
      return;
    end
    beats = (message_words[message] + 3) / 4;
    if (drain_beat == 0)
      message_offset[message] = ring_offset;
    address = ring_base + ((ring_offset + 32'(32 * drain_beat)) % ring_size);
    if (wr_addr !== address || wr_mask !== 32'hFFFF_FFFF)
      fail($sformatf("message %0d beat %0d: addr %08h mask %08h, expected addr %08h mask ffffffff",
                     message, drain_beat, wr_addr, wr_mask, address));
    for (int j = 0; j < 4; j++) begin
      seen_word = wr_data[64 * j +: 64];
      expected = expected_word(message, 4 * drain_beat + j);
      if (seen_word !== expected)
        fail($sformatf("message %0d word %0d drained as %016h, expected %016h", message,
                       4 * drain_beat + j, seen_word, expected));
    end
    drain_beat++;
    if (drain_beat == beats) begin
      ring_offset = (ring_offset + 32'(32 * beats)) % ring_size;
      drain_message++;
      drain_beat = 0;
    end
  endtask

  task automatic check_completion();
    int message;
    message = done_index;
    done_index++;
    if (message >= drain_message) begin
      fail($sformatf("completion seq %0d with no drained message to match", done_seq));
      return;
    end
    if (done_seq !== 16'(message - sequence_base) || done_offset !== message_offset[message]
        || done_length !== 16'(8 * message_words[message])
        || done_type !== 7'(message_type[message]) || done_status !== 4'd0)
      fail($sformatf("completion seq %0d offset %08h length %0d type %0d status %0d, expected seq %0d offset %08h length %0d type %0d status 0",
                     done_seq, done_offset, done_length, done_type, done_status,
                     message - sequence_base, message_offset[message],
                     8 * message_words[message], message_type[message]));
  endtask

  always @(negedge clk) begin
    wr_ready = 1'b1;
    done_ready = 1'b1;
    if (checking && rst_n === 1'b1) begin
      if ($isunknown({wr_valid, done_valid}))
        fail($sformatf("port unknown: wr_valid %b done_valid %b", wr_valid, done_valid));
      if (wr_valid === 1'b1)
        check_beat();
      if (done_valid === 1'b1)
        check_completion();
    end
  end

  // Waits for the completion of every message sent, with no space returned
  task automatic traffic_wait(string what, int limit);
    int waited;
    waited = 0;
    while (done_index < sent_count && waited < limit) begin
      wait_clk(1);
      waited++;
    end
    if (done_index < sent_count)
      fail($sformatf("%s: %0d of %0d completions, %0d of %0d beats taken", what, done_index,
                     sent_count, beat_next, beat_count));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  real core_release_time;

  // Messages in flight are lost, beats not yet taken are withdrawn and the
  // ring falls back to its reset values.
  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_time = $realtime;
    beat_next = beat_count;
    ingress_taken = 1'b0;
    drain_message = sent_count;
    drain_beat = 0;
    done_index = sent_count;
    sequence_base = sent_count;
    ring_set = 1'b0;
    ring_base = 32'd0;
    ring_size = SIZE_RESET;
    ring_offset = 32'd0;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(DRIVE_NS);
    core_reset_release();
  endtask

  // Asserts reg_rst_n at once and releases it 0.1 ns after the first rising
  // edge of reg_clk at least four periods later. With give_up_request set,
  // the requester drops its request at the first edge of the reset.
  task automatic reg_reset_pulse(logic give_up_request);
    real asserted;
    reg_rst_n = 1'b0;
    asserted = $realtime;
    #(0.05);
    if (reg_ack !== 1'b0)
      fail("reg_ack not low 0.05 ns after reg_rst_n asserted");
    reg_edge();
    if (give_up_request)
      give_up();
    while ($realtime < asserted + REG_RESET_MIN * REG_PERIOD_NS)
      reg_edge();
    reg_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Set-up
  // --------------------------------------------------------------------------

  logic [31:0] id_value;
  int          lanes;

  task automatic read_id();
    reg_read_word(REG_ID, id_value);
    lanes = int'(id_value[3:0]);
    if (id_value[31:4] !== ID_BLOCK || (lanes != 2 && lanes != 3)) begin
      fail($sformatf("ID %08h is not the block's code with 2 or 3 lanes", id_value));
      lanes = 2;
    end
    $display("ID %08h, %0d decode lanes", id_value, lanes);
  endtask

  // DEST_SIZE then DEST_BASE, both served with ERROR clear
  task automatic ring_setup(logic [31:0] base, logic [31:0] size);
    reg_write_word(REG_DEST_SIZE, size);
    reg_write_word(REG_DEST_BASE, base);
    reg_expect(REG_ERROR, 32'd0, "ERROR after the ring set-up");
    ring_set = 1'b1;
    ring_base = base;
    ring_size = size;
    ring_offset = 32'd0;
  endtask

  // --------------------------------------------------------------------------
  // Run core_reset_wait
  // --------------------------------------------------------------------------
  // A request that waits through rst_n must be served once the core is out
  // of reset, against the reset values.

  localparam int WAIT_STATUS = 0;
  localparam int WAIT_SIZE   = 1;
  localparam int WAIT_BASE   = 2;
  localparam int WAIT_START  = 3;
  localparam int WAIT_DELAYS = 11;

  localparam logic [31:0] WAIT_SIZE_VALUE = 32'h0001_0000;
  localparam logic [31:0] WAIT_BASE_VALUE = 32'h0000_4000;

  function automatic string wait_name(int request);
    case (request)
      WAIT_STATUS: return "STATUS read";
      WAIT_SIZE:   return "DEST_SIZE write";
      WAIT_BASE:   return "DEST_BASE write";
      default:     return "memory test start";
    endcase
  endfunction

  task automatic core_wait_case(int request, int delay);
    string       what;
    logic [31:0] data;
    logic [31:0] status;
    int          reads;
    what = $sformatf("%s with rst_n at cycle %0d", wait_name(request), delay);

    // clean start
    core_reset();
    wait_clk(CORE_SETTLE);
    reg_expect(REG_STATUS, STATUS_RESET, {what, ", STATUS before the request"});

    // request held through rst_n
    reg_edge();
    case (request)
      WAIT_STATUS: present_now(1'b0, REG_STATUS, 32'd0);
      WAIT_SIZE:   present_now(1'b1, REG_DEST_SIZE, WAIT_SIZE_VALUE);
      WAIT_BASE:   present_now(1'b1, REG_DEST_BASE, WAIT_BASE_VALUE);
      WAIT_START:  present_now(1'b1, REG_CTRL, 32'h2);
    endcase
    if (delay > 0) begin
      repeat (delay) @(posedge clk);
      #(DRIVE_NS);
    end
    if (request_taken)
      fail($sformatf("%s: acknowledged before rst_n asserted", what));
    rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(DRIVE_NS);
    core_reset_release();
    take_ack(what, data);
    if (request_taken && taken_time < core_release_time)
      fail($sformatf("%s: acknowledged at %0.3f ns, before the core left reset at %0.3f ns",
                     what, taken_time, core_release_time));
    quiet(QUIET_CYCLES);

    // outcome against the reset values
    case (request)
      WAIT_STATUS: begin
        if (data !== STATUS_RESET)
          fail($sformatf("%s: STATUS read %08h, expected %08h", what, data, STATUS_RESET));
        reg_expect(REG_ERROR, 32'd0, {what, ", ERROR"});
      end
      WAIT_SIZE: begin
        reg_expect(REG_ERROR, 32'd0, {what, ", ERROR"});
        reg_expect(REG_DEST_SIZE, WAIT_SIZE_VALUE, {what, ", DEST_SIZE"});
      end
      WAIT_BASE: begin
        reg_expect(REG_ERROR, 32'd0, {what, ", ERROR"});
        reg_expect(REG_DEST_BASE, WAIT_BASE_VALUE, {what, ", DEST_BASE"});
        reg_expect(REG_STATUS, STATUS_RESET | 32'h80, {what, ", STATUS with the ring set"});
        reg_expect(REG_DEST_RETURN, SIZE_RESET, {what, ", space of the new ring"});
        reg_expect(REG_DEST_OFFSET, 32'd0, {what, ", DEST_OFFSET"});
      end
      WAIT_START: begin
        reg_expect(REG_ERROR, 32'd0, {what, ", ERROR"});
        reg_read_word(REG_STATUS, status);
        if (status[4] !== 1'b1 && status[6:5] !== 2'b11)
          fail($sformatf("%s: STATUS %08h shows no memory test running or passed", what,
                         status));
        reads = 0;
        while (status[4] === 1'b1 && reads < 400) begin
          reg_read_word(REG_STATUS, status);
          reads++;
        end
        if (status[4] === 1'b1 || (status[5] === 1'b1 && status[6] !== 1'b1))
          fail($sformatf("%s: memory test ended with STATUS %08h", what, status));
      end
    endcase
    error_clear();
  endtask

  task automatic run_core_reset_wait();
    int errors_before;
    int failed_cases;
    int failed_by_request [0:3];
    failed_cases = 0;
    for (int request = 0; request < 4; request++) begin
      failed_by_request[request] = 0;
      for (int delay = 0; delay < WAIT_DELAYS; delay++) begin
        errors_before = error_count;
        core_wait_case(request, delay);
        if (error_count != errors_before) begin
          failed_cases++;
          failed_by_request[request]++;
        end
      end
    end
    for (int request = 0; request < 4; request++)
      $display("%s held through rst_n at 0 to %0d clk cycles: %0d of %0d cases failed",
               wait_name(request), WAIT_DELAYS - 1, failed_by_request[request], WAIT_DELAYS);
    $display("core_reset_wait: %0d cases, %0d failed", 4 * WAIT_DELAYS, failed_cases);
  endtask

  // --------------------------------------------------------------------------
  // Run reg_reset_hold
  // --------------------------------------------------------------------------
  // Each sweep point presents one request at a rising reg_clk edge of a set
  // phase to clk, and asserts reg_rst_n 0.1 ns after the rising clk edge of
  // its index, counted from the presentation. The phase is held within a
  // sweep because it moves the acknowledge by a whole reg_clk cycle. A sweep
  // ends at the first point whose acknowledge the requester has taken by
  // then, which is checked as a plain access.

  localparam int  SWEEP_LIMIT     = 100;
  localparam int  PHASES          = 4;
  localparam real PHASE_TOLERANCE = 0.03;

  localparam int HOLD_RETURN_WRITE = 0;
  localparam int HOLD_ID_READ      = 1;
  localparam int HOLD_STATUS_READ  = 2;
  localparam int HOLD_TABLE_WRITE  = 3;
  localparam int GIVE_UP_WRITE     = 4;
  localparam int GIVE_UP_READ      = 5;
  localparam int SWEEP_KINDS       = 6;

  int          phase_count;
  real         phase_target [0:PHASES-1];
  logic [31:0] space;
  int          sweep_points;
  int          failed_groups;

  // With a core period that divides 5 ns the phase never moves, so there is
  // one sweep of each kind.
  task automatic choose_phases();
    int cycles;
    cycles = $rtoi(REG_PERIOD_NS / period_ns + 0.5);
    if (cycles * period_ns - REG_PERIOD_NS < 0.001 && REG_PERIOD_NS - cycles * period_ns < 0.001)
    begin
      phase_count = 1;
      reg_edge();
      phase_target[0] = edge_phase;
    end
    else begin
      phase_count = PHASES;
      for (int p = 0; p < PHASES; p++)
        phase_target[p] = (p + 0.5) * period_ns / PHASES;
    end
  endtask

  // Leaves the requester 0.1 ns after a rising reg_clk edge of the phase
  task automatic reg_edge_at(real target);
    int edges;
    edges = 0;
    do begin
      reg_edge();
      edges++;
    end while ((edge_phase - target > PHASE_TOLERANCE || target - edge_phase > PHASE_TOLERANCE)
               && edges < 1000);
    if (edges >= 1000)
      fail($sformatf("no reg_clk edge at %0.3f ns after a clk edge", target));
  endtask

  function automatic string sweep_name(int kind);
    case (kind)
      HOLD_RETURN_WRITE: return "held DEST_RETURN write";
      HOLD_ID_READ:      return "held ID read";
      HOLD_STATUS_READ:  return "held STATUS read";
      HOLD_TABLE_WRITE:  return "held type entry lo write";
      GIVE_UP_WRITE:     return "given-up type entry lo write";
      default:           return "given-up ID read";
    endcase
  endfunction

  task automatic read_space(output logic [31:0] value);
    reg_read_word(REG_DEST_RETURN, value);
  endtask

  // Type entry 127 is not used by any message, and its hi word keeps the
  // valid bit clear. The given-up write is a table write because a second
  // service of it changes nothing.
  task automatic sweep_point(input int kind, input real target, input int point,
                             output logic reset_made, output logic wrong, output int effect);
    string       what;
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] old_low;
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic        dropped;
    int          errors_before;
    errors_before = error_count;
    effect = 0;
    what = $sformatf("%s, phase %0.3f ns, reg_rst_n at clk edge %0d", sweep_name(kind), target,
                     point + 1);
    high = 32'h0000_A500 | 32'(point);
    low = 32'h5A00_003C | (32'(point) << 8);
    old_low = low ^ 32'h00C3_0000;
    case (kind)
      HOLD_RETURN_WRITE: begin
        write = 1'b1;
        address = REG_DEST_RETURN;
        wdata = HOLD_RETURN;
      end
      HOLD_STATUS_READ: begin
        write = 1'b0;
        address = REG_STATUS;
        wdata = 32'd0;
      end
      HOLD_TABLE_WRITE, GIVE_UP_WRITE: begin
        write = 1'b1;
        address = REG_TYPE + 16'(2 * TYPE_SPARE);
        wdata = low;
        reg_write_word(address + 16'd1, high);
        reg_write_word(address, old_low);
      end
      default: begin
        write = 1'b0;
        address = REG_ID;
        wdata = 32'd0;
      end
    endcase
    dropped = kind == GIVE_UP_WRITE || kind == GIVE_UP_READ;

    // request and reset
    reg_edge_at(target);
    present_now(write, address, wdata);
    repeat (point + 1) @(posedge clk);
    #(DRIVE_NS);
    reset_made = !request_taken;
    if (reset_made && reg_ack === 1'b1)
      what = {what, " with reg_ack high"};
    if (reset_made)
      reg_reset_pulse(dropped);
    if (dropped && reset_made) begin
      present_now(1'b0, REG_DEST_SIZE, 32'd0);
      take_ack({what, ", next request"}, data);
      if (data !== HOLD_SIZE)
        fail($sformatf("%s: the DEST_SIZE read after it returned %08h, expected %08h", what,
                       data, HOLD_SIZE));
    end
    else
      take_ack(what, data);
    quiet(QUIET_CYCLES);

    // outcome
    case (kind)
      HOLD_RETURN_WRITE: begin
        read_space(after);
        effect = int'((after - space) / HOLD_RETURN);
        if (after !== space + HOLD_RETURN)
          fail($sformatf("%s: space %0d became %0d, expected %0d", what, space, after,
                         space + HOLD_RETURN));
        space = after;
      end
      HOLD_ID_READ, GIVE_UP_READ: begin
        if (!dropped || !reset_made)
          if (data !== id_value)
            fail($sformatf("%s: read %08h, expected %08h", what, data, id_value));
      end
      HOLD_STATUS_READ: begin
        if (data !== (STATUS_RESET | 32'h80))
          fail($sformatf("%s: read %08h, expected %08h", what, data, STATUS_RESET | 32'h80));
      end
      default: begin
        reg_write_word(address + 16'd1, 32'd0);
        reg_read_word(address, data);
        effect = data === low ? 1 : 0;
        if (data !== low && !(dropped && reset_made && data === old_low))
          fail($sformatf("%s: lo reads %08h, expected %08h", what, data, low));
        reg_read_word(address + 16'd1, data);
        if (data !== high)
          fail($sformatf("%s: hi reads %08h, expected %08h", what, data, high));
      end
    endcase
    reg_expect(REG_DEST_RETURN, space, {what, ", space"});
    wrong = error_count != errors_before;
  endtask

  // Every clk edge of the window at each phase
  task automatic sweep(int kind);
    logic  reset_made;
    logic  wrong;
    int    effect;
    int    points;
    int    fewest;
    int    most;
    int    wrong_points;
    int    phase_points;
    int    effect_count [0:2];
    string effects;
    points = 0;
    fewest = SWEEP_LIMIT;
    most = 0;
    wrong_points = 0;
    for (int e = 0; e < 3; e++)
      effect_count[e] = 0;
    for (int p = 0; p < phase_count; p++) begin
      phase_points = 0;
      for (int point = 0; point < SWEEP_LIMIT; point++) begin
        sweep_point(kind, phase_target[p], point, reset_made, wrong, effect);
        if (!reset_made)
          break;
        phase_points++;
        if (wrong)
          wrong_points++;
        if (effect >= 0 && effect <= 2)
          effect_count[effect]++;
      end
      points += phase_points;
      if (phase_points < fewest)
        fewest = phase_points;
      if (phase_points > most)
        most = phase_points;
    end
    reg_expect(REG_ERROR, 32'd0, {"ERROR after the ", sweep_name(kind), " sweeps"});
    effects = "";
    if (kind == HOLD_RETURN_WRITE || kind == HOLD_TABLE_WRITE || kind == GIVE_UP_WRITE)
      effects = $sformatf(", taken effect 0 times at %0d, once at %0d, twice at %0d",
                          effect_count[0], effect_count[1], effect_count[2]);
    $display("%s: %0d phases, %0d sweep points (%0d to %0d a phase), %0d failed%s",
             sweep_name(kind), phase_count, points, fewest, most, wrong_points, effects);
    if (kind == HOLD_RETURN_WRITE)
      sweep_points = points;
    if (wrong_points > 0)
      failed_groups++;
  endtask

  // A write taken before reg_rst_n is neither lost nor served again by the
  // request that follows the reset.
  task automatic completed_writes();
    string       what;
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    for (int gap = 0; gap <= 8; gap++) begin
      what = $sformatf("DEST_RETURN write taken %0d reg_clk cycles before reg_rst_n", gap);
      reg_access(1'b1, REG_DEST_RETURN, HOLD_RETURN, data);
      repeat (gap) reg_edge();
      reg_reset_pulse(1'b0);
      present_now(1'b0, REG_DEST_RETURN, 32'd0);
      take_ack(what, data);
      quiet(QUIET_CYCLES);
      if (data !== space + HOLD_RETURN) begin
        wrong++;
        fail($sformatf("%s: space %0d became %0d, expected %0d", what, space, data,
                       space + HOLD_RETURN));
      end
      space = data;
    end
    $display("DEST_RETURN write taken before reg_rst_n: 9 gaps, %0d failed", wrong);
    if (wrong > 0)
      failed_groups++;
  endtask

  // Leaves the block stopped with the ring set and most of its space handed
  // out, so a return served twice or lost shows in the space.
  task automatic hold_ring_setup();
    logic [31:0] expected;
    define_type(TYPE_KILO, KILO_WORDS, 8'h50);
    define_field(TYPE_KILO, 1, 1, 0);
    define_field(TYPE_KILO, 2, KILO_WORDS - 1, 1);
    load_tables();
    ring_setup(HOLD_BASE, HOLD_SIZE);

    // hand out ring space
    reg_write_word(REG_CTRL, 32'h1);
    for (int m = 0; m < HOLD_MESSAGES; m++)
      send_message(TYPE_KILO);
    traffic_wait("ring space handed out", 40 * HOLD_MESSAGES + 2000);
    reg_write_word(REG_CTRL, 32'h0);
    wait_idle("stop after the messages");
    expected = HOLD_SIZE - 32'(8 * KILO_WORDS * HOLD_MESSAGES);
    read_space(space);
    if (space !== expected)
      fail($sformatf("space %0d after %0d messages, expected %0d", space, HOLD_MESSAGES,
                     expected));
    $display("%0d messages drained, space %0d of %0d", HOLD_MESSAGES, space, HOLD_SIZE);
  endtask

  task automatic run_reg_reset_hold();
    hold_ring_setup();

    // sweeps
    failed_groups = 0;
    choose_phases();
    for (int kind = 0; kind < SWEEP_KINDS; kind++)
      sweep(kind);
    completed_writes();
    reg_expect(REG_DEST_SIZE, HOLD_SIZE, "DEST_SIZE at the end");
    reg_expect(REG_ERROR, 32'd0, "ERROR at the end");
    $display("reg_reset_hold: %0d sweep points of the held DEST_RETURN write, %0d of %0d groups failed",
             sweep_points, failed_groups, SWEEP_KINDS + 1);
  endtask

  // --------------------------------------------------------------------------
  // Run size_alone
  // --------------------------------------------------------------------------
  // A DEST_SIZE write leaves the ring unset until the next DEST_BASE write,
  // which starts the ring at offset 0 with the whole size as space.

  // Sends messages and returns the space of each completion as it comes
  task automatic traffic_with_returns(string what, int count, int limit);
    int target;
    int returned;
    int waited;
    int fresh;
    target = sent_count + count;
    returned = done_index;
    for (int m = 0; m < count; m++)
      send_message(TYPE_SHORT);
    waited = 0;
    while (done_index < target && waited < limit) begin
      if (done_index > returned) begin
        fresh = done_index - returned;
        reg_write_word(REG_DEST_RETURN, 32'(32 * ((SHORT_WORDS + 3) / 4) * fresh));
        returned += fresh;
      end
      else begin
        wait_clk(8);
        waited += 8;
      end
    end
    if (done_index < target)
      fail($sformatf("%s: %0d of %0d completions", what, done_index - (target - count),
                     count));
    reg_expect(REG_ERROR, 32'd0, {what, ", ERROR"});
  endtask

  task automatic run_size_alone();
    logic [31:0] status;
    logic [31:0] offset;
    int          beats_before;
    int          done_before;
    define_type(TYPE_SHORT, SHORT_WORDS, 8'h30);
    define_field(TYPE_SHORT, 1, 1, 0);
    define_field(TYPE_SHORT, 2, SHORT_WORDS - 1, 1);
    load_tables();

    // offset well past the small size
    ring_setup(ALONE_BASE, ALONE_SIZE);
    reg_write_word(REG_CTRL, 32'h1);
    for (int m = 0; m < ALONE_MESSAGES; m++)
      send_message(TYPE_SHORT);
    traffic_wait("first ring", 20 * ALONE_MESSAGES + 2000);
    offset = 32'(8 * SHORT_WORDS * ALONE_MESSAGES);
    reg_expect(REG_DEST_OFFSET, offset, "DEST_OFFSET after the first ring");
    reg_write_word(REG_CTRL, 32'h0);
    wait_idle("stop on the first ring");

    // DEST_SIZE alone
    reg_write_word(REG_DEST_SIZE, ALONE_SMALL);
    ring_set = 1'b0;
    ring_size = ALONE_SMALL;
    reg_expect(REG_ERROR, 32'd0, "ERROR after DEST_SIZE alone");
    reg_expect(REG_DEST_SIZE, ALONE_SMALL, "DEST_SIZE alone");
    reg_read_word(REG_STATUS, status);
    if (status[7] !== 1'b0)
      fail($sformatf("STATUS %08h after DEST_SIZE alone, ring_set must be 0", status));
    reg_expect(REG_DEST_RETURN, 32'd0, "space after DEST_SIZE alone");
    reg_write_word(REG_DEST_RETURN, 32'd32);
    reg_expect(REG_ERROR, 32'h2, "ERROR after a DEST_RETURN write on the unset ring");
    reg_write_word(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'd0, "ERROR after its clear");

    // one more message must wait
    beats_before = beats_seen;
    done_before = done_index;
    watch_armed = 1'b1;
    reg_write_word(REG_CTRL, 32'h1);
    send_message(TYPE_SHORT);
    wait_clk(NO_BEAT_CYCLES);
    if (beats_seen != beats_before || done_index != done_before)
      fail($sformatf("%0d write beats and %0d completions in %0d cycles on the unset ring, first beat to %08h",
                     beats_seen - beats_before, done_index - done_before, NO_BEAT_CYCLES,
                     watch_address));
    $display("DEST_SIZE alone after DEST_OFFSET %08h: %0d write beats in %0d cycles, %0d outside the ring",
             offset, beats_seen - beats_before, NO_BEAT_CYCLES, outside_beats);

    // DEST_SIZE and then DEST_BASE
    core_reset();
    wait_clk(CORE_SETTLE);
    ring_setup(ALONE_BASE, ALONE_SIZE);
    reg_write_word(REG_CTRL, 32'h1);
    for (int m = 0; m < REFILL_MESSAGES; m++)
      send_message(TYPE_SHORT);
    traffic_wait("second ring", 20 * REFILL_MESSAGES + 2000);
    offset = 32'(8 * SHORT_WORDS * REFILL_MESSAGES);
    reg_expect(REG_DEST_OFFSET, offset, "DEST_OFFSET after the second ring");
    reg_write_word(REG_CTRL, 32'h0);
    wait_idle("stop on the second ring");
    reg_write_word(REG_DEST_SIZE, ALONE_SMALL);
    reg_write_word(REG_DEST_BASE, ALONE_BASE);
    reg_expect(REG_ERROR, 32'd0, "ERROR after DEST_SIZE and DEST_BASE");
    ring_set = 1'b1;
    ring_size = ALONE_SMALL;
    ring_offset = 32'd0;
    reg_expect(REG_DEST_OFFSET, 32'd0, "DEST_OFFSET of the small ring");
    reg_expect(REG_DEST_RETURN, ALONE_SMALL, "space of the small ring");
    reg_read_word(REG_STATUS, status);
    if (status[7] !== 1'b1)
      fail($sformatf("STATUS %08h after DEST_BASE, ring_set must be 1", status));

    // traffic over the wrap
    beats_before = beats_seen;
    reg_write_word(REG_CTRL, 32'h1);
    traffic_with_returns("small ring", WRAP_MESSAGES, 40 * WRAP_MESSAGES + 4000);
    if (beats_seen > beats_before && message_offset[sent_count - WRAP_MESSAGES] !== 32'd0)
      fail($sformatf("first message of the small ring at offset %08h, expected 0",
                     message_offset[sent_count - WRAP_MESSAGES]));
    offset = 32'(8 * SHORT_WORDS * WRAP_MESSAGES) % ALONE_SMALL;
    reg_expect(REG_DEST_OFFSET, offset, "DEST_OFFSET after the wrap");
    $display("size_alone: %0d write beats in all, %0d outside the ring in force", beats_seen,
             outside_beats);
  endtask

  // --------------------------------------------------------------------------
  // Run double_reset
  // --------------------------------------------------------------------------
  // A first request is given up at a first reg_rst_n. A second request is
  // then presented as the first one after that reset and held through a
  // second reg_rst_n, asserted at each point from its presentation until its
  // acknowledge is taken. The points lie halfway between consecutive rising
  // edges of clk and reg_clk, so the second reset meets the edges of both
  // clocks in every order. Both requests are presented at reg_clk edges in
  // one quarter of the clk period, and each quarter is swept in turn.

  localparam int DOUBLE_CTRL_WRITE  = 0;
  localparam int DOUBLE_ID_READ     = 1;
  localparam int DOUBLE_RETURN      = 2;
  localparam int DOUBLE_SAME_RETURN = 3;
  localparam int DOUBLE_KINDS       = 4;

  // First reset at the rise of reg_ack, halfway to it, and at the presentation
  localparam int FIRST_AT_ACK     = 0;
  localparam int FIRST_HALFWAY    = 1;
  localparam int FIRST_AT_REQUEST = 2;
  localparam int FIRST_RESETS     = 3;

  localparam int          DOUBLE_LIMIT  = 200;
  localparam logic [31:0] FIRST_RETURN  = 32'd32;
  localparam logic [31:0] SECOND_RETURN = 32'd96;
  localparam logic [31:0] CTRL_ENUM     = 32'h4;

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } request_t;

  int double_points;
  int double_failed;
  int first_effects;
  int first_chances;

  function automatic string double_name(int kind);
    case (kind)
      DOUBLE_CTRL_WRITE: return "CTRL write after a given-up STATUS read";
      DOUBLE_ID_READ:    return "ID read after a given-up STATUS read";
      DOUBLE_RETURN:     return "DEST_RETURN write after a given-up one of another value";
      default:           return "given-up DEST_RETURN write presented again";
    endcase
  endfunction

  function automatic request_t first_request(int kind);
    if (kind == DOUBLE_CTRL_WRITE || kind == DOUBLE_ID_READ)
      return '{1'b0, REG_STATUS, 32'd0};
    return '{1'b1, REG_DEST_RETURN, FIRST_RETURN};
  endfunction

  function automatic request_t second_request(int kind);
    case (kind)
      DOUBLE_CTRL_WRITE: return '{1'b1, REG_CTRL, CTRL_ENUM};
      DOUBLE_ID_READ:    return '{1'b0, REG_ID, 32'd0};
      DOUBLE_RETURN:     return '{1'b1, REG_DEST_RETURN, SECOND_RETURN};
      default:           return '{1'b1, REG_DEST_RETURN, FIRST_RETURN};
    endcase
  endfunction

  // First rising edge of clk or reg_clk after the given time. The simulator
  // rounds the half period of clk to 1 ps, and so does this.
  function automatic real next_rise(real after);
    real clk_period;
    real clk_next;
    real reg_clk_next;
    clk_period = 2.0 * $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_next = last_clk_rise;
    while (clk_next < after + 0.0005)
      clk_next += clk_period;
    reg_clk_next = last_reg_clk_rise;
    while (reg_clk_next < after + 0.0005)
      reg_clk_next += REG_PERIOD_NS;
    return clk_next < reg_clk_next ? clk_next : reg_clk_next;
  endfunction

  function automatic int edge_quarter();
    int quarter;
    quarter = $rtoi(edge_phase * 4.0 / period_ns);
    return quarter > 3 ? 3 : quarter;
  endfunction

  // Stays at the current reg_clk edge if it lies in the quarter
  task automatic quarter_wait(int quarter);
    int edges;
    edges = 0;
    while (edge_quarter() != quarter && edges < 100) begin
      reg_edge();
      edges++;
    end
    if (edges >= 100)
      fail($sformatf("no reg_clk edge in quarter %0d of the clk period", quarter));
  endtask

  // The first reset comes after first_edges reg_clk edges, or at once when
  // reg_ack rises. First_effect is 1 when the given-up DEST_RETURN write
  // shows in a correct space, 0 when it does not and -1 otherwise.
  task automatic double_point(input int kind, input int quarter, input int first_edges,
                              input int point, output logic reset_made,
                              output int first_effect, output int edges);
    string       what;
    request_t    first;
    request_t    second;
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] once;
    logic        good;
    real         phase;
    real         presented;
    real         start;
    real         finish;
    first = first_request(kind);
    second = second_request(kind);
    first_effect = -1;

    // first request, given up at the first reset
    reg_edge();
    quarter_wait(quarter);
    present_now(first.write, first.address, first.data);
    edges = 0;
    while (edges < first_edges && reg_ack !== 1'b1 && !request_taken) begin
      reg_edge();
      edges++;
    end
    what = $sformatf("%s, first reg_rst_n at reg_clk edge %0d%s", double_name(kind), edges,
                     reg_ack === 1'b1 ? " with reg_ack high" : "");
    if (request_taken)
      fail({what, ": the first request was acknowledged before reg_rst_n"});
    reg_reset_pulse(1'b1);

    // second request, held through the second reset
    quarter_wait(quarter);
    present_now(second.write, second.address, second.data);
    phase = edge_phase;
    presented = $realtime;
    start = presented;
    finish = next_rise(start);
    for (int k = 0; k < point; k++) begin
      start = finish;
      finish = next_rise(start);
    end
    #((start + finish) / 2.0 - presented);
    what = $sformatf("%s, second request at phase %0.3f ns, second reg_rst_n %0.3f ns after it",
                     what, phase, $realtime - presented);
    reset_made = !request_taken;
    if (reset_made)
      reg_reset_pulse(1'b0);
    take_ack(what, data);
    quiet(QUIET_CYCLES);

    // outcome
    case (kind)
      DOUBLE_CTRL_WRITE: begin
        reg_expect(REG_CTRL, CTRL_ENUM, {what, ", CTRL"});
        reg_write_word(REG_CTRL, 32'h0);
        reg_expect(REG_CTRL, 32'h0, {what, ", CTRL restored"});
      end
      DOUBLE_ID_READ: begin
        if (data !== id_value)
          fail($sformatf("%s: read %08h, expected %08h", what, data, id_value));
      end
      default: begin
        once = space + second.data;
        read_space(after);
        if (kind == DOUBLE_SAME_RETURN)
          good = after === once;
        else begin
          good = after === once || after === once + FIRST_RETURN;
          if (good)
            first_effect = after === once + FIRST_RETURN ? 1 : 0;
        end
        if (!good)
          fail($sformatf("%s: space %0d became %0d, expected %0d%s", what, space, after, once,
                         kind == DOUBLE_RETURN ? $sformatf(" or %0d", once + FIRST_RETURN) : ""));
        space = after;
      end
    endcase
  endtask

  // The sweeps of each quarter start at the rise of reg_ack, which gives the
  // halfway edge of the next sweeps.
  task automatic double_sweep(int kind);
    logic  reset_made;
    int    first_effect;
    int    first_edges;
    int    ack_edges;
    int    edges;
    int    quarter;
    int    errors_before;
    int    window;
    int    sweeps;
    int    points;
    int    fewest;
    int    most;
    int    wrong_points;
    int    effects;
    int    chances;
    string note;
    sweeps = 0;
    points = 0;
    fewest = DOUBLE_LIMIT;
    most = 0;
    wrong_points = 0;
    effects = 0;
    chances = 0;
    quarter = edge_quarter();
    for (int p = 0; p < phase_count; p++) begin
      if (phase_count > 1)
        quarter = p;
      ack_edges = 0;
      for (int position = 0; position < FIRST_RESETS; position++) begin
        case (position)
          FIRST_AT_ACK:     first_edges = ACK_LIMIT;
          FIRST_HALFWAY:    first_edges = ack_edges / 2;
          FIRST_AT_REQUEST: first_edges = 0;
        endcase
        window = 0;
        for (int point = 0; point < DOUBLE_LIMIT; point++) begin
          errors_before = error_count;
          double_point(kind, quarter, first_edges, point, reset_made, first_effect, edges);
          if (position == FIRST_AT_ACK)
            ack_edges = edges;
          if (!reset_made)
            break;
          window++;
          if (error_count != errors_before)
            wrong_points++;
          if (first_effect >= 0) begin
            chances++;
            effects += first_effect;
          end
        end
        if (window == DOUBLE_LIMIT)
          fail($sformatf("%s, quarter %0d: the second request was not acknowledged within %0d points",
                         double_name(kind), quarter, DOUBLE_LIMIT));
        sweeps++;
        points += window;
        if (window < fewest)
          fewest = window;
        if (window > most)
          most = window;
      end
    end
    reg_expect(REG_ERROR, 32'd0, {"ERROR after the ", double_name(kind), " sweeps"});
    reg_expect(REG_DEST_RETURN, space, {"space after the ", double_name(kind), " sweeps"});
    note = "";
    if (kind == DOUBLE_RETURN)
      note = $sformatf(", given-up write taken at %0d of %0d points", effects, chances);
    $display("%s: %0d phases, %0d sweeps, %0d points (%0d to %0d a sweep), %0d failed%s",
             double_name(kind), phase_count, sweeps, points, fewest, most, wrong_points, note);
    double_points += points;
    double_failed += wrong_points;
    first_effects += effects;
    first_chances += chances;
  endtask

  task automatic run_double_reset();
    hold_ring_setup();
    choose_phases();
    double_points = 0;
    double_failed = 0;
    first_effects = 0;
    first_chances = 0;
    for (int kind = 0; kind < DOUBLE_KINDS; kind++)
      double_sweep(kind);
    reg_expect(REG_CTRL, 32'h0, "CTRL at the end");
    reg_expect(REG_ERROR, 32'd0, "ERROR at the end");
    $display("double_reset: %0d points, %0d failed, given-up write taken at %0d of %0d",
             double_points, double_failed, first_effects, first_chances);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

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
    wr_ready = 1'b0;
    done_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_in = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    request_open = 1'b0;
    request_taken = 1'b0;
    request_rdata = 32'd0;
    taken_time = 0.0;
    sent_count = 0;
    beat_count = 0;
    beat_next = 0;
    ingress_taken = 1'b0;
    drain_message = 0;
    drain_beat = 0;
    done_index = 0;
    sequence_base = 0;
    beats_seen = 0;
    outside_beats = 0;
    watch_armed = 1'b0;
    watch_address = 32'd0;
    ring_set = 1'b0;
    ring_base = 32'd0;
    ring_size = SIZE_RESET;
    ring_offset = 32'd0;
    error_count = 0;
    lanes = 0;
    random_state = 32'h3C6E_F372;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "core_reset_wait";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    foreach (type_image[i])
      type_image[i] = 64'd0;
    foreach (desc_image[i])
      desc_image[i] = 64'd0;

    // power-up reset
    fork
      begin
        repeat (CORE_RESET_MIN + 4) @(posedge clk);
        #(DRIVE_NS);
        core_reset_release();
      end
      begin
        repeat (REG_RESET_MIN + 1) @(posedge reg_clk);
        #(DRIVE_NS);
        reg_rst_n = 1'b1;
      end
    join
    wait_clk(CORE_SETTLE);
    checking = 1'b1;
    read_id();

    case (test_name)
      "core_reset_wait": run_core_reset_wait();
      "reg_reset_hold":  run_reg_reset_hold();
      "size_alone":      run_size_alone();
      "double_reset":    run_double_reset();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    quiet(QUIET_CYCLES);
    finish_bench();
  end

  initial begin
    #(2000000.0);
    fail("watchdog: test still running after 2 ms");
    finish_bench();
  end

endmodule
