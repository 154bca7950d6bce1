// ----------------------------------------------------------------------------
// dser_enum_tb.sv  Testbench of the CTRL enum_kind bit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dser_enum_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int MAX_BEATS    = 4096;
  localparam int MAX_MESSAGES = 512;
  localparam int MAX_WORDS    = 32768;
  localparam int MAX_BYTES    = 1024;
  localparam int MAX_SEEN     = 4096;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_ERROR        = 16'h0003;
  localparam logic [15:0] REG_MBIST_FAIL   = 16'h0004;
  localparam logic [15:0] REG_DEST_BASE    = 16'h0008;
  localparam logic [15:0] REG_DEST_SIZE    = 16'h0009;
  localparam logic [15:0] REG_DEST_OFFSET  = 16'h000B;
  localparam logic [15:0] REG_MSG_COUNT    = 16'h000C;
  localparam logic [15:0] REG_PERF_FIELDS  = 16'h0010;
  localparam logic [15:0] REG_PERF_SCYCLES = 16'h0011;
  localparam logic [15:0] REG_PERF_MSGS    = 16'h0016;
  localparam logic [15:0] REG_PERF_CLEAR   = 16'h0017;
  localparam logic [15:0] REG_TYPE         = 16'h1000;
  localparam logic [15:0] REG_DESC         = 16'h2000;

  localparam logic [27:0] ID_BLOCK         = 28'h4453_000;
  localparam logic [31:0] RING_BASE        = 32'h4000_0000;
  localparam logic [31:0] RING_SIZE        = 32'h0010_0000;
  localparam int          CORE_RESET_MIN   = 16;
  localparam int          REG_RESET_MIN    = 4;

  // Message types
  localparam int TYPE_ENUM   = 1;
  localparam int TYPE_UINT   = 2;
  localparam int TYPE_MIXED  = 3;
  localparam int TYPE_FILLER = 4;

  // Kinds and wire types
  localparam int KIND_UINT     = 0;
  localparam int KIND_SINT     = 1;
  localparam int KIND_FIXED32  = 2;
  localparam int KIND_FIXED64  = 3;
  localparam int KIND_STRING   = 4;
  localparam int KIND_MESSAGE  = 5;
  localparam int KIND_ENUM     = 6;
  localparam int KIND_RESERVED = 7;

  localparam int WIRE_VARINT  = 0;
  localparam int WIRE_FIXED64 = 1;
  localparam int WIRE_LEN     = 2;
  localparam int WIRE_FIXED32 = 5;

  localparam int STATUS_KIND = 7;
  localparam int STATUS_FREE = -1;

  // How a kind 6 field on wire type 0 is judged: with the bit clear, with it
  // set, or free because the bit changes while the message is in decode.
  localparam int RULE_CLEAR = 0;
  localparam int RULE_SET   = 1;
  localparam int RULE_FREE  = 2;

  // Ready patterns of the write stream and the completion port
  localparam int READY_OPEN   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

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

  // One stream for each process that draws, so that the stimulus does not
  // depend on the order in which the simulator runs processes in a time step.
  localparam int STREAM_TEST  = 0;
  localparam int STREAM_WRITE = 1;
  localparam int STREAM_DONE  = 2;

  logic [31:0] random_state [0:2];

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

  // Widths from 1 to 64 bits, so that varints of every length from 1 to 10
  // bytes appear.
  function automatic logic [63:0] random_value();
    int          width;
    logic [63:0] value;
    width = 1 + random_below(64);
    value[63:32] = random_next(STREAM_TEST);
    value[31:0] = random_next(STREAM_TEST);
    if (width < 64)
      value = value & ((64'd1 << width) - 64'd1);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  logic [63:0] type_image [0:127];
  logic [63:0] desc_image [0:511];
  int          type_size  [0:127];
  logic        field_known    [0:7][0:127];
  int          field_kind     [0:7][0:127];
  int          field_slot     [0:7][0:127];
  int          field_presence [0:7][0:127];

  function automatic void define_type(int type_number, int size, logic [7:0] seed);
    type_image[type_number] = {1'b1, 44'd0, 11'(size), seed};
    type_size[type_number] = size;
  endfunction

  function automatic logic [7:0] descriptor_set(logic [28:0] field, logic [7:0] seed);
    return field[7:0] ^ field[15:8] ^ field[23:16] ^ {3'b0, field[28:24]} ^ seed;
  endfunction

  function automatic void define_field(int type_number, int field, int kind, int slot,
                                       int presence, int nested);
    logic [7:0] set;
    int         entry;
    set = descriptor_set(29'(field), type_image[type_number][7:0]);
    entry = desc_image[set][63] ? 256 + set : set;
    if (desc_image[entry][63])
      $fatal(1, "descriptor set %0d is full", set);
    desc_image[entry] = {1'b1, 7'(type_number), 29'(field), 3'(kind), 11'(slot), 6'(presence),
                         7'(nested)};
    field_known[type_number][field] = 1'b1;
    field_kind[type_number][field] = kind;
    field_slot[type_number][field] = slot;
    field_presence[type_number][field] = presence;
  endfunction

  function automatic void define_tables();
    foreach (type_image[i])
      type_image[i] = 64'd0;
    foreach (desc_image[i])
      desc_image[i] = 64'd0;
    foreach (field_known[t, f])
      field_known[t][f] = 1'b0;

    // The same 64 fields as enums and as uints, for the rate comparison
    define_type(TYPE_ENUM, 65, 8'h00);
    define_type(TYPE_UINT, 65, 8'h80);
    for (int f = 1; f <= 64; f++) begin
      define_field(TYPE_ENUM, f, KIND_ENUM, f, f - 1, 0);
      define_field(TYPE_UINT, f, KIND_UINT, f, f - 1, 0);
    end

    // One field of each kind
    define_type(TYPE_MIXED, 10, 8'h40);
    define_field(TYPE_MIXED, 1, KIND_ENUM, 1, 11, 0);
    define_field(TYPE_MIXED, 2, KIND_RESERVED, 2, 12, 0);
    define_field(TYPE_MIXED, 3, KIND_UINT, 3, 13, 0);
    define_field(TYPE_MIXED, 4, KIND_SINT, 4, 14, 0);
    define_field(TYPE_MIXED, 5, KIND_FIXED32, 5, 15, 0);
    define_field(TYPE_MIXED, 6, KIND_FIXED64, 6, 16, 0);
    define_field(TYPE_MIXED, 7, KIND_STRING, 7, 17, 0);
    define_field(TYPE_MIXED, 8, KIND_MESSAGE, 8, 18, TYPE_MIXED);

    // Nearly the whole arena, so that the messages behind it wait in ingress
    // while the write stream is held
    define_type(TYPE_FILLER, 2047, 8'hC0);
    define_field(TYPE_FILLER, 1, KIND_UINT, 1, 0, 0);
    define_field(TYPE_FILLER, 2, KIND_UINT, 2046, 63, 0);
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

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                            string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h read %08h, expected %08h under mask %08h",
                     what, address, data, expected, mask));
  endtask

  task automatic ctrl_expect(logic [31:0] expected, string what);
    reg_expect(REG_CTRL, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic error_expect(logic [1:0] expected, string what);
    reg_expect(REG_ERROR, {30'd0, expected}, 32'h3, what);
    reg_write_word(REG_ERROR, 32'h3);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    for (int i = 0; i < 1000; i++) begin
      reg_read_word(REG_STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS %08h", what, data));
  endtask

  task automatic wait_idle(string what);
    wait_status(32'hF, 32'hF, what);
  endtask

  // Types and descriptors are written in full, as after power-up or a memory
  // test. The staging register is shared, so the hi word is written only
  // when it changes.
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
    error_expect(2'b00, "table load");
  endtask

  task automatic read_back_entry(logic [15:0] address, logic [63:0] expected, string what);
    reg_expect(address, expected[31:0], 32'hFFFF_FFFF, {what, " lo"});
    reg_expect(address + 16'd1, expected[63:32], 32'hFFFF_FFFF, {what, " hi"});
  endtask

  task automatic read_back_tables(int types_only_mixed);
    read_back_entry(REG_TYPE + 16'(2 * TYPE_MIXED), type_image[TYPE_MIXED], "type entry");
    for (int i = 0; i < 512; i++)
      if (desc_image[i][63] && (!types_only_mixed || desc_image[i][62:56] == 7'(TYPE_MIXED)))
        read_back_entry(REG_DESC + 16'(2 * i), desc_image[i],
                        $sformatf("descriptor %0d, kind %0d", i, desc_image[i][26:24]));
  endtask

  // --------------------------------------------------------------------------
  // Ingress driver
  // --------------------------------------------------------------------------

  logic [255:0] beat_data  [0:MAX_BEATS-1];
  logic [5:0]   beat_bytes [0:MAX_BEATS-1];
  logic         beat_start [0:MAX_BEATS-1];
  logic         beat_end   [0:MAX_BEATS-1];
  logic [6:0]   beat_type  [0:MAX_BEATS-1];
  int           beat_count;
  int           beat_next;
  int           ingress_gap;
  int           ingress_wait;
  logic         ingress_taken;

  always @(negedge clk) begin
    if (ingress_taken) begin
      beat_next++;
      ingress_wait = ingress_gap;
    end
    in_valid = 1'b0;
    if (ingress_wait > 0)
      ingress_wait--;
    else if (beat_next < beat_count) begin
      in_valid = 1'b1;
      in_data  = beat_data[beat_next];
      in_bytes = beat_bytes[beat_next];
      in_start = beat_start[beat_next];
      in_end   = beat_end[beat_next];
      in_type  = beat_type[beat_next];
    end
    ingress_taken = in_valid && in_ready === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Output monitors
  // --------------------------------------------------------------------------

  logic         checking;
  int           write_mode;
  int           done_mode;

  logic [31:0]  seen_addr [0:MAX_SEEN-1];
  logic [31:0]  seen_mask [0:MAX_SEEN-1];
  logic [255:0] seen_data [0:MAX_SEEN-1];
  int           seen_writes;
  logic         write_waiting;
  logic [319:0] write_held;

  always @(negedge clk) begin
    case (write_mode)
      READY_OPEN:   wr_ready = 1'b1;
      READY_RANDOM: wr_ready = random_next(STREAM_WRITE) % 100 < 80;
      default:      wr_ready = 1'b0;
    endcase
    if (checking && rst_n) begin
      if ($isunknown({in_ready, wr_valid, done_valid}))
        fail($sformatf("port unknown: in_ready %b wr_valid %b done_valid %b",
                       in_ready, wr_valid, done_valid));
      if (write_waiting && (wr_valid !== 1'b1 || {wr_addr, wr_mask, wr_data} !== write_held))
        fail("wr_valid dropped or write beat changed before it was taken");
      if (wr_valid === 1'b1 && wr_ready) begin
        if (seen_writes < MAX_SEEN) begin
          seen_addr[seen_writes] = wr_addr;
          seen_mask[seen_writes] = wr_mask;
          seen_data[seen_writes] = wr_data;
        end
        seen_writes++;
      end
    end
    write_waiting = checking && rst_n && wr_valid === 1'b1 && !wr_ready;
    write_held = {wr_addr, wr_mask, wr_data};
  end

  logic [15:0]  seen_seq    [0:MAX_MESSAGES-1];
  logic [31:0]  seen_offset [0:MAX_MESSAGES-1];
  logic [15:0]  seen_length [0:MAX_MESSAGES-1];
  logic [6:0]   seen_type   [0:MAX_MESSAGES-1];
  logic [3:0]   seen_status [0:MAX_MESSAGES-1];
  int           seen_done;
  logic         done_waiting;
  logic [74:0]  done_held;

  always @(negedge clk) begin
    case (done_mode)
      READY_OPEN:   done_ready = 1'b1;
      READY_RANDOM: done_ready = random_next(STREAM_DONE) % 100 < 80;
      default:      done_ready = 1'b0;
    endcase
    if (checking && rst_n) begin
      if (done_waiting && (done_valid !== 1'b1
                           || {done_seq, done_offset, done_length, done_type, done_status} !== done_held))
        fail("done_valid dropped or completion changed before it was taken");
      if (done_valid === 1'b1 && done_ready) begin
        if (seen_done < MAX_MESSAGES) begin
          seen_seq[seen_done]    = done_seq;
          seen_offset[seen_done] = done_offset;
          seen_length[seen_done] = done_length;
          seen_type[seen_done]   = done_type;
          seen_status[seen_done] = done_status;
        end
        seen_done++;
      end
    end
    done_waiting = checking && rst_n && done_valid === 1'b1 && !done_ready;
    done_held = {done_seq, done_offset, done_length, done_type, done_status};
  end

  always @(negedge reg_clk) begin
    if (checking && reg_rst_n && $isunknown(reg_ack))
      fail("reg_ack unknown");
  end

  // --------------------------------------------------------------------------
  // Messages and expected results
  // --------------------------------------------------------------------------

  logic [7:0]  build_byte [0:MAX_BYTES-1];
  int          build_length;
  int          build_type;
  int          build_rule;
  int          build_status;
  logic        build_free;
  int          build_first;

  int          expect_type   [0:MAX_MESSAGES-1];
  int          expect_status [0:MAX_MESSAGES-1];
  int          expect_group  [0:MAX_MESSAGES-1];
  int          expect_first  [0:MAX_MESSAGES-1];
  int          expect_size   [0:MAX_MESSAGES-1];
  int          message_count;
  logic [63:0] word_pool [0:MAX_WORDS-1];
  int          pool_used;

  function automatic void put_byte(logic [7:0] value);
    build_byte[build_length] = value;
    build_length++;
  endfunction

  function automatic void put_varint(logic [63:0] value);
    logic [63:0] rest;
    rest = value;
    while (rest >= 64'h80) begin
      put_byte({1'b1, rest[6:0]});
      rest = rest >> 7;
    end
    put_byte({1'b0, rest[6:0]});
  endfunction

  function automatic void put_tag(int field, int wire_type);
    put_varint((64'(field) << 3) | 64'(wire_type));
  endfunction

  function automatic void message_begin(int type_number, int rule);
    build_length = 0;
    build_type = type_number;
    build_rule = rule;
    build_status = 0;
    build_free = 1'b0;
    build_first = pool_used;
    for (int w = 0; w < type_size[type_number]; w++)
      word_pool[build_first + w] = 64'd0;
    pool_used += type_size[type_number];
    if (pool_used > MAX_WORDS)
      $fatal(1, "word pool full");
  endfunction

  // The slot and presence bit of a field that decodes, or the message status
  // at the first field whose kind does not match its wire type.
  function automatic void judge(int field, int wire_type, logic [63:0] value);
    int   kind;
    logic accepted;
    if (build_status != 0 || !field_known[build_type][field])
      return;
    kind = field_kind[build_type][field];
    case (wire_type)
      WIRE_VARINT:  accepted = kind == KIND_UINT || kind == KIND_SINT
                               || (kind == KIND_ENUM && build_rule != RULE_CLEAR);
      WIRE_FIXED64: accepted = kind == KIND_FIXED64;
      WIRE_LEN:     accepted = kind == KIND_STRING || kind == KIND_MESSAGE;
      WIRE_FIXED32: accepted = kind == KIND_FIXED32;
      default:      accepted = 1'b0;
    endcase
    if (!accepted) begin
      build_status = STATUS_KIND;
      return;
    end
    if (kind == KIND_ENUM && build_rule == RULE_FREE)
      build_free = 1'b1;
    if (kind == KIND_SINT)
      value = (value >> 1) ^ -(value & 64'd1);
    word_pool[build_first + field_slot[build_type][field]] = value;
    word_pool[build_first] |= 64'd1 << field_presence[build_type][field];
  endfunction

  function automatic void field_varint(int field, logic [63:0] value);
    put_tag(field, WIRE_VARINT);
    put_varint(value);
    judge(field, WIRE_VARINT, value);
  endfunction

  function automatic void field_fixed64(int field, logic [63:0] value);
    put_tag(field, WIRE_FIXED64);
    for (int b = 0; b < 8; b++)
      put_byte(value[8 * b +: 8]);
    judge(field, WIRE_FIXED64, value);
  endfunction

  function automatic void field_fixed32(int field, logic [31:0] value);
    put_tag(field, WIRE_FIXED32);
    for (int b = 0; b < 4; b++)
      put_byte(value[8 * b +: 8]);
    judge(field, WIRE_FIXED32, {32'd0, value});
  endfunction

  function automatic void field_bytes(int field, int length);
    put_tag(field, WIRE_LEN);
    put_varint(64'(length));
    for (int b = 0; b < length; b++)
      put_byte(8'(b + 1));
    judge(field, WIRE_LEN, 64'd0);
  endfunction

  // Queues the message's beats. Messages in one group with free outcomes
  // must switch from stored to error 7 at most once, in message order.
  function automatic void message_end(int group);
    int beats;
    int m;
    beats = (build_length + 31) / 32;
    if (beat_count + beats > MAX_BEATS || message_count >= MAX_MESSAGES)
      $fatal(1, "message lists full");
    for (int b = 0; b < beats; b++) begin
      beat_data[beat_count + b] = '0;
      for (int k = 0; k < 32 && 32 * b + k < build_length; k++)
        beat_data[beat_count + b][8 * k +: 8] = build_byte[32 * b + k];
      beat_bytes[beat_count + b] = (b == beats - 1) ? 6'(build_length - 32 * b) : 6'd32;
      beat_start[beat_count + b] = b == 0;
      beat_end[beat_count + b] = b == beats - 1;
      beat_type[beat_count + b] = 7'(build_type);
    end
    m = message_count;
    expect_type[m] = build_type;
    expect_status[m] = build_status != 0 ? build_status : (build_free ? STATUS_FREE : 0);
    expect_group[m] = group;
    expect_first[m] = build_first;
    expect_size[m] = type_size[build_type];
    if (build_status != 0)
      pool_used = build_first;
    message_count++;
    beat_count += beats;
  endfunction

  // --------------------------------------------------------------------------
  // Result check
  // --------------------------------------------------------------------------

  int          checked_messages;
  int          checked_writes;
  int          checked_done;
  logic [31:0] model_offset;
  logic [15:0] model_seq;
  logic [15:0] model_errors;
  logic        group_errored [0:15];
  int          free_stored;
  int          free_errored;

  function automatic void model_reset();
    model_offset = 32'd0;
    model_seq = 16'd0;
    model_errors = 16'd0;
  endfunction

  // Walks the completions and write beats seen against the messages sent.
  task automatic check_results(string what);
    int          m;
    int          status;
    int          beats;
    logic [31:0] length;
    logic [31:0] address;
    logic [31:0] mask;
    logic [255:0] data;
    logic [255:0] byte_mask;
    while (checked_messages < message_count) begin
      m = checked_messages;
      if (checked_done >= seen_done) begin
        fail($sformatf("%s: no completion for message %0d", what, m));
        return;
      end
      status = expect_status[m];
      if (status == STATUS_FREE) begin
        if (seen_status[checked_done] == 4'd0 && !group_errored[expect_group[m]]) begin
          status = 0;
          free_stored++;
        end
        else begin
          status = STATUS_KIND;
          free_errored++;
          if (expect_group[m] != 0)
            group_errored[expect_group[m]] = 1'b1;
        end
      end
      length = status == 0 ? 32'(8 * expect_size[m]) : 32'd0;
      if (seen_seq[checked_done] !== model_seq || seen_offset[checked_done] !== model_offset
          || seen_length[checked_done] !== length[15:0] || seen_type[checked_done] !== 7'(expect_type[m])
          || seen_status[checked_done] !== 4'(status))
        fail($sformatf("%s: message %0d completion seq %0d offset %08h length %0d type %0d status %0d, expected seq %0d offset %08h length %0d type %0d status %0d",
                       what, m, seen_seq[checked_done], seen_offset[checked_done],
                       seen_length[checked_done], seen_type[checked_done],
                       seen_status[checked_done], model_seq, model_offset, length,
                       expect_type[m], status));
      checked_done++;
      model_seq++;

      if (status != 0)
        model_errors++;
      else begin
        beats = (expect_size[m] + 3) / 4;
        for (int i = 0; i < beats; i++) begin
          if (checked_writes >= seen_writes || checked_writes >= MAX_SEEN) begin
            fail($sformatf("%s: message %0d beat %0d missing", what, m, i));
            return;
          end
          address = RING_BASE + ((model_offset + 32'(32 * i)) % RING_SIZE);
          mask = 32'd0;
          data = '0;
          for (int j = 0; j < 4; j++)
            if (4 * i + j < expect_size[m]) begin
              mask[8 * j +: 8] = 8'hFF;
              data[64 * j +: 64] = word_pool[expect_first[m] + 4 * i + j];
            end
          for (int b = 0; b < 32; b++)
            byte_mask[8 * b +: 8] = {8{mask[b]}};
          if (seen_addr[checked_writes] !== address || seen_mask[checked_writes] !== mask
              || (seen_data[checked_writes] & byte_mask) !== data)
            fail($sformatf("%s: message %0d beat %0d addr %08h mask %08h data %064h, expected addr %08h mask %08h data %064h",
                           what, m, i, seen_addr[checked_writes], seen_mask[checked_writes],
                           seen_data[checked_writes] & byte_mask, address, mask, data));
          checked_writes++;
        end
        model_offset = (model_offset + 32'(32 * beats)) % RING_SIZE;
      end
      checked_messages++;
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Waits for every completion, then lets stray beats show before the check.
  task automatic traffic_wait(string what);
    int waited;
    waited = 0;
    while (seen_done < message_count && waited < 60000) begin
      wait_clk(1);
      waited++;
    end
    if (seen_done < message_count)
      fail($sformatf("%s: %0d of %0d completions, %0d of %0d beats taken", what, seen_done,
                     message_count, beat_next, beat_count));
    wait_clk(40);
    check_results(what);
    if (seen_done != checked_done || seen_writes != checked_writes)
      fail($sformatf("%s: %0d completions and %0d write beats beyond the expected ones", what,
                     seen_done - checked_done, seen_writes - checked_writes));
    reg_expect(REG_MSG_COUNT, {model_errors, model_seq}, 32'hFFFF_FFFF, {what, ", MSG_COUNT"});
    reg_expect(REG_DEST_OFFSET, model_offset, 32'hFFFF_FFFF, {what, ", DEST_OFFSET"});
  endtask

  task automatic wait_accepted(string what);
    int waited;
    waited = 0;
    while (beat_next < beat_count && waited < 20000) begin
      wait_clk(1);
      waited++;
    end
    if (beat_next < beat_count)
      fail($sformatf("%s: %0d of %0d beats accepted", what, beat_next, beat_count));
  endtask

  // --------------------------------------------------------------------------
  // Resets and set-up
  // --------------------------------------------------------------------------

  task automatic core_reset();
    @(posedge clk);
    #(0.1);
    rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    model_reset();
  endtask

  task automatic reg_reset();
    @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_MIN) @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b1;
  endtask

  task automatic ring_setup();
    reg_write_word(REG_DEST_SIZE, RING_SIZE);
    reg_write_word(REG_DEST_BASE, RING_BASE);
    error_expect(2'b00, "ring set-up");
  endtask

  // ID gives the lane count in bits 3 to 0, and the kind cases and rate
  // bounds follow it.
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

  task automatic setup();
    read_id();
    ctrl_expect(32'h0, "CTRL after power-up");
    load_tables();
    ring_setup();
  endtask

  // --------------------------------------------------------------------------
  // Message sets
  // --------------------------------------------------------------------------

  function automatic void case_field(int field, int wire_type);
    case (wire_type)
      WIRE_VARINT:  field_varint(field, random_value() | 64'd1);
      WIRE_FIXED64: field_fixed64(field, random_value());
      WIRE_LEN:     field_bytes(field, random_below(40));
      default:      field_fixed32(field, random_next(STREAM_TEST));
    endcase
  endfunction

  // Each field of TYPE_MIXED on the wire types that matter, in every lane:
  // first in its message (lane 0), then behind one uint field (lane 1) and,
  // with three lanes, behind a uint and a sint field (lane 2). The fields
  // ahead end by byte 22, so the case field is always taken in the message's
  // first decode cycle.
  localparam int CASES = 16;
  int case_field_number [0:CASES-1] = '{1, 1, 1, 1, 2, 2, 2, 2, 5, 6, 7, 8, 3, 4, 5, 6};
  int case_wire         [0:CASES-1] = '{0, 1, 2, 5, 0, 1, 2, 5, 0, 0, 0, 0, 0, 0, 5, 1};

  function automatic void send_matrix(int rule);
    for (int c = 0; c < CASES; c++) begin
      message_begin(TYPE_MIXED, rule);
      case_field(case_field_number[c], case_wire[c]);
      field_varint(4, random_value());
      message_end(0);

      message_begin(TYPE_MIXED, rule);
      field_varint(3, random_value());
      case_field(case_field_number[c], case_wire[c]);
      message_end(0);

      if (lanes == 3) begin
        message_begin(TYPE_MIXED, rule);
        field_varint(3, random_value());
        field_varint(4, random_value());
        case_field(case_field_number[c], case_wire[c]);
        message_end(0);
      end
    end
  endfunction

  function automatic void send_enum(int fields, int rule, int group);
    message_begin(TYPE_ENUM, rule);
    for (int f = 1; f <= fields; f++)
      field_varint(f, random_value());
    message_end(group);
  endfunction

  function automatic void send_filler();
    message_begin(TYPE_FILLER, RULE_CLEAR);
    field_varint(1, random_value());
    field_varint(2, random_value());
    message_end(0);
  endfunction

  // --------------------------------------------------------------------------
  // kinds
  // --------------------------------------------------------------------------

  logic change_pattern [0:5] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};

  task automatic test_kinds();
    write_mode = READY_RANDOM;
    done_mode = READY_RANDOM;
    setup();
    read_back_tables(0);

    // CTRL read-back
    reg_write_word(REG_CTRL, 32'h4);
    ctrl_expect(32'h4, "CTRL after 0x4");
    reg_write_word(REG_CTRL, 32'h1);
    ctrl_expect(32'h1, "CTRL after 0x1");
    reg_write_word(REG_CTRL, 32'h5);
    ctrl_expect(32'h5, "CTRL after 0x5");
    reg_write_word(REG_CTRL, 32'hFFFF_FFF9);
    ctrl_expect(32'h1, "CTRL after 0xFFFFFFF9");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFD);
    ctrl_expect(32'h5, "CTRL after 0xFFFFFFFD");
    reg_write_word(REG_CTRL, 32'h0);
    ctrl_expect(32'h0, "CTRL after 0x0");
    reg_expect(REG_ID, id_value, 32'hFFFF_FFFF, "ID after CTRL writes");
    error_expect(2'b00, "CTRL writes");

    // every kind on its wire types, bit set and clear
    reg_write_word(REG_CTRL, 32'h5);
    send_matrix(RULE_SET);
    traffic_wait("kinds with enum_kind set");
    reg_write_word(REG_CTRL, 32'h1);
    send_matrix(RULE_CLEAR);
    traffic_wait("kinds with enum_kind clear");

    // a change between messages, each step of 0 and 1 once
    foreach (change_pattern[i]) begin
      reg_write_word(REG_CTRL, change_pattern[i] ? 32'h5 : 32'h1);
      send_enum(2 + random_below(8), change_pattern[i] ? RULE_SET : RULE_CLEAR, 0);
      send_enum(2 + random_below(8), change_pattern[i] ? RULE_SET : RULE_CLEAR, 0);
      traffic_wait($sformatf("enum messages after CTRL 0x%0h", change_pattern[i] ? 5 : 1));
    end

    // Each message below meets the next CTRL write in decode, so its enum
    // fields may take either value. The last one sees no later write.
    free_stored = 0;
    free_errored = 0;
    write_mode = READY_OPEN;
    done_mode = READY_OPEN;
    for (int i = 0; i < 8; i++) begin
      reg_write_word(REG_CTRL, i[0] ? 32'h1 : 32'h5);
      send_enum(64, i == 7 ? RULE_CLEAR : RULE_FREE, 0);
      wait (beat_next > beat_count - 3 || beat_next == beat_count);
    end
    traffic_wait("CTRL written with a message in decode");
    $display("enum messages met by a CTRL write: %0d stored, %0d with error 7", free_stored,
             free_errored);
    write_mode = READY_RANDOM;
    done_mode = READY_RANDOM;

    // reg_rst_n alone keeps the bit
    reg_write_word(REG_CTRL, 32'h5);
    reg_reset();
    ctrl_expect(32'h5, "CTRL after reg_rst_n");
    send_enum(12, RULE_SET, 0);
    traffic_wait("enum message after reg_rst_n");
    reg_write_word(REG_CTRL, 32'h4);
    reg_reset();
    ctrl_expect(32'h4, "CTRL 0x4 after reg_rst_n");

    // rst_n clears it
    wait_idle("idle before rst_n");
    reg_write_word(REG_CTRL, 32'h5);
    core_reset();
    ctrl_expect(32'h0, "CTRL after rst_n");
    ring_setup();
    reg_write_word(REG_CTRL, 32'h5);
    send_enum(12, RULE_SET, 0);
    traffic_wait("enum message after rst_n");

    // a refused start leaves the bit
    reg_write_word(REG_CTRL, 32'h2);
    error_expect(2'b01, "memory test start with enable set");
    ctrl_expect(32'h5, "CTRL after the refused start 0x2");
    reg_write_word(REG_CTRL, 32'h3);
    error_expect(2'b01, "memory test start 0x3");
    ctrl_expect(32'h5, "CTRL after the refused start 0x3");

    // memory test started with the bit set
    reg_write_word(REG_CTRL, 32'h4);
    wait_idle("idle before the memory test");
    reg_write_word(REG_CTRL, 32'h2);
    error_expect(2'b00, "memory test start 0x2");
    reg_expect(REG_STATUS, 32'h10, 32'h10, "memory test running");
    ctrl_expect(32'h4, "CTRL after the start 0x2");
    reg_write_word(REG_CTRL, 32'h1);
    error_expect(2'b01, "CTRL 0x1 during the memory test");
    ctrl_expect(32'h4, "CTRL after the refused 0x1");
    reg_write_word(REG_CTRL, 32'h0);
    error_expect(2'b01, "CTRL 0x0 during the memory test");
    ctrl_expect(32'h4, "CTRL after the refused 0x0");
    reg_write_word(REG_CTRL, 32'h6);
    error_expect(2'b01, "second start 0x6");
    ctrl_expect(32'h4, "CTRL after the refused 0x6");
    wait_status(32'h70, 32'h60, "memory test done and passed");
    ctrl_expect(32'h4, "CTRL after the memory test");

    // memory test started with the bit clear
    reg_write_word(REG_CTRL, 32'h0);
    reg_write_word(REG_CTRL, 32'h6);
    error_expect(2'b00, "memory test start 0x6");
    reg_expect(REG_STATUS, 32'h10, 32'h10, "memory test running");
    ctrl_expect(32'h0, "CTRL after the start 0x6");
    reg_write_word(REG_CTRL, 32'h5);
    error_expect(2'b01, "CTRL 0x5 during the memory test");
    ctrl_expect(32'h0, "CTRL after the refused 0x5");
    reg_write_word(REG_CTRL, 32'h4);
    error_expect(2'b01, "CTRL 0x4 during the memory test");
    ctrl_expect(32'h0, "CTRL after the refused 0x4");
    wait_status(32'h70, 32'h60, "memory test done and passed");
    reg_expect(REG_MBIST_FAIL, 32'h0, (32'h1 << (12 + 2 * lanes)) - 32'h1, "no fail bits");
    ctrl_expect(32'h0, "CTRL after the memory test");

    // tables again, then both values of the bit
    load_tables();
    read_back_tables(1);
    reg_write_word(REG_CTRL, 32'h5);
    for (int c = 0; c < 8; c++) begin
      message_begin(TYPE_MIXED, RULE_SET);
      case_field(case_field_number[c], case_wire[c]);
      message_end(0);
    end
    send_enum(64, RULE_SET, 0);
    traffic_wait("enum_kind set after the memory test");
    reg_write_word(REG_CTRL, 32'h1);
    send_enum(64, RULE_CLEAR, 0);
    traffic_wait("enum_kind clear after the memory test");
  endtask

  // --------------------------------------------------------------------------
  // control
  // --------------------------------------------------------------------------

  task automatic test_control();
    int first_held;
    int first_beat;
    write_mode = READY_OPEN;
    done_mode = READY_RANDOM;
    setup();
    reg_write_word(REG_CTRL, 32'h5);

    // stop with 0x4 while enum messages wait behind a filler
    write_mode = READY_HELD;
    send_filler();
    for (int i = 0; i < 6; i++)
      send_enum(4 + random_below(12), RULE_SET, 0);
    wait_accepted("messages behind the filler");
    wait_clk(50);
    if (seen_writes != 0 || seen_done != 0)
      fail("filler drained with wr_ready low");
    reg_write_word(REG_CTRL, 32'h4);
    ctrl_expect(32'h4, "CTRL after the stop 0x4");
    first_held = beat_count;
    send_enum(10, RULE_SET, 0);
    wait_clk(200);
    if (beat_next != first_held || in_ready !== 1'b0)
      fail($sformatf("beat taken after the stop: %0d of %0d, in_ready %b", beat_next, first_held,
                     in_ready));
    write_mode = READY_OPEN;
    while (seen_done < message_count - 1)
      wait_clk(1);
    if (beat_next != first_held)
      fail("beat taken before the restart");
    reg_write_word(REG_CTRL, 32'h5);
    traffic_wait("enum messages queued at the stop 0x4");

    // stop with 0x4 inside a message, once the window's beats and the one
    // held ahead are taken, so that the decoder holds the message at any lane
    // count
    ingress_gap = 6;
    first_beat = beat_next;
    send_enum(64, RULE_SET, 0);
    wait (beat_next > first_beat + lanes);
    reg_write_word(REG_CTRL, 32'h4);
    first_held = beat_next;
    wait_clk(100);
    if (beat_next != first_held)
      fail("beat of the open message taken after the stop");
    if (first_held < beat_count)
      reg_expect(REG_STATUS, 32'h0, 32'h1, "decoder busy with the open message");
    reg_write_word(REG_CTRL, 32'h5);
    traffic_wait("enum message cut by the stop 0x4");
    ingress_gap = 0;

    // stop with 0x0 while enum messages wait behind a filler
    free_stored = 0;
    free_errored = 0;
    group_errored[1] = 1'b0;
    write_mode = READY_HELD;
    send_filler();
    for (int i = 0; i < 4; i++)
      send_enum(4 + random_below(12), RULE_FREE, 1);
    wait_accepted("messages behind the second filler");
    reg_write_word(REG_CTRL, 32'h0);
    ctrl_expect(32'h0, "CTRL after the stop 0x0");
    write_mode = READY_OPEN;
    traffic_wait("enum messages queued at the stop 0x0");
    $display("enum messages queued at the stop 0x0: %0d stored, %0d with error 7", free_stored,
             free_errored);

    // restart with 0x5
    reg_write_word(REG_CTRL, 32'h5);
    for (int i = 0; i < 4; i++)
      send_enum(1 + random_below(64), RULE_SET, 0);
    traffic_wait("enum messages after the restart 0x5");
  endtask

  // --------------------------------------------------------------------------
  // rate
  // --------------------------------------------------------------------------

  localparam int RATE_MESSAGES = 16;
  localparam int RATE_FIELDS   = 64;

  logic [63:0] rate_value [0:RATE_MESSAGES-1][1:RATE_FIELDS];

  // Values are held to 56 bits, so a field takes at most 10 bytes and the
  // fields of one decode cycle fit in one beat. The window rule then never
  // holds a lane back, and a message takes exactly RATE_FIELDS / lanes
  // cycles, rounded up.
  function automatic int rate_cycles_max();
    return RATE_MESSAGES * ((RATE_FIELDS + lanes - 1) / lanes);
  endfunction

  task automatic rate_run(int type_number, output logic [31:0] fields,
                          output logic [31:0] cycles, output logic [31:0] messages);
    reg_write_word(REG_PERF_CLEAR, 32'h1);
    for (int m = 0; m < RATE_MESSAGES; m++) begin
      message_begin(type_number, RULE_SET);
      for (int f = 1; f <= RATE_FIELDS; f++)
        field_varint(f, rate_value[m][f]);
      message_end(0);
    end
    traffic_wait($sformatf("rate messages of type %0d", type_number));
    reg_read_word(REG_PERF_FIELDS, fields);
    reg_read_word(REG_PERF_SCYCLES, cycles);
    reg_read_word(REG_PERF_MSGS, messages);
  endtask

  task automatic test_rate();
    logic [31:0] enum_fields;
    logic [31:0] enum_cycles;
    logic [31:0] enum_messages;
    logic [31:0] uint_fields;
    logic [31:0] uint_cycles;
    logic [31:0] uint_messages;
    write_mode = READY_OPEN;
    done_mode = READY_OPEN;
    setup();
    reg_write_word(REG_CTRL, 32'h5);
    foreach (rate_value[m, f])
      rate_value[m][f] = random_value() & 64'h00FF_FFFF_FFFF_FFFF;

    rate_run(TYPE_ENUM, enum_fields, enum_cycles, enum_messages);
    rate_run(TYPE_UINT, uint_fields, uint_cycles, uint_messages);
    $display("enum fields %0d over %0d cycles (%0.3f a cycle), uint fields %0d over %0d cycles (%0.3f a cycle)",
             enum_fields, enum_cycles, real'(enum_fields) / real'(enum_cycles > 0 ? enum_cycles : 1),
             uint_fields, uint_cycles, real'(uint_fields) / real'(uint_cycles > 0 ? uint_cycles : 1));
    if (enum_fields != RATE_MESSAGES * RATE_FIELDS || enum_messages != RATE_MESSAGES)
      fail($sformatf("enum PERF counts: %0d fields in %0d messages", enum_fields, enum_messages));
    if (uint_fields != RATE_MESSAGES * RATE_FIELDS || uint_messages != RATE_MESSAGES)
      fail($sformatf("uint PERF counts: %0d fields in %0d messages", uint_fields, uint_messages));
    if (enum_cycles == 0 || enum_cycles > rate_cycles_max())
      fail($sformatf("enum fields took %0d cycles, more than the %0d of %0d lanes", enum_cycles,
                     rate_cycles_max(), lanes));
    if (enum_cycles != uint_cycles)
      fail($sformatf("enum fields took %0d cycles, uint fields %0d", enum_cycles, uint_cycles));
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
    beat_count = 0;
    beat_next = 0;
    ingress_gap = 0;
    ingress_wait = 0;
    ingress_taken = 1'b0;
    write_mode = READY_OPEN;
    done_mode = READY_OPEN;
    lanes = 0;
    seen_writes = 0;
    seen_done = 0;
    write_waiting = 1'b0;
    done_waiting = 1'b0;
    message_count = 0;
    pool_used = 0;
    checked_messages = 0;
    checked_writes = 0;
    checked_done = 0;
    foreach (group_errored[g])
      group_errored[g] = 1'b0;
    model_reset();
    error_count = 0;
    random_state[STREAM_TEST]  = 32'h5EED_0E6E;
    random_state[STREAM_WRITE] = 32'h2545_F491;
    random_state[STREAM_DONE]  = 32'h9E37_79B9;
    define_tables();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "kinds";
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

    case (test_name)
      "kinds":   test_kinds();
      "control": test_control();
      "rate":    test_rate();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin
    #(400000.0);
    fail("watchdog: test still running after 400 us");
    finish_bench();
  end

endmodule
