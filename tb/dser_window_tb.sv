// ----------------------------------------------------------------------------
// dser_window_tb.sv  Testbench of field positions in the decode window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dser_window_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int MAX_BEATS    = 2048;
  localparam int MAX_MESSAGES = 16;
  localparam int MAX_SENT     = 64;
  localparam int MAX_FIELDS   = 63;
  localparam int MAX_BYTES    = 1024;
  localparam int MAX_SEEN     = 16384;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_ERROR        = 16'h0003;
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

  localparam int KIND_UINT    = 0;
  localparam int KIND_SINT    = 1;
  localparam int KIND_FIXED32 = 2;
  localparam int KIND_FIXED64 = 3;

  localparam int WIRE_VARINT  = 0;
  localparam int WIRE_FIXED64 = 1;
  localparam int WIRE_FIXED32 = 5;

  localparam int TYPE_FILLER   = 127;
  localparam int FILLER_SIZE   = 2047;

  localparam int READY_OPEN = 0;
  localparam int READY_HELD = 1;

  // --------------------------------------------------------------------------
  // Window rule
  // --------------------------------------------------------------------------
  // The rule of the specification that the expected cycle counts follow. The
  // window holds three beats (bytes 0 to 95) and the message starts at byte 0
  // of its first beat. In each cycle lane 0 takes the field at the position,
  // and lane k the field after that of lane k - 1, unless a message end has
  // come. A field that would end past byte 95 (its end being the position
  // after its last byte) waits, with the fields behind it, for the next
  // cycle. After the cycle the window advances one beat when the position has
  // reached byte 32 or more, so the position at the start of a cycle may run
  // to byte 63. With two lanes and fields of at most 15 bytes no field ever
  // waits, and every pair of fields takes one cycle.

  localparam int WINDOW_END = 95;
  localparam int BEAT_BYTES = 32;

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

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [63:0] random_word();
    return {random_next(), random_next()};
  endfunction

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

  function automatic logic set_free(int type_number, int field);
    logic [7:0] set;
    set = descriptor_set(29'(field), type_image[type_number][7:0]);
    return !desc_image[set][63] || !desc_image[256 + set][63];
  endfunction

  function automatic void define_field(int type_number, int field, int kind, int slot,
                                       int presence);
    logic [7:0] set;
    int         entry;
    set = descriptor_set(29'(field), type_image[type_number][7:0]);
    entry = desc_image[set][63] ? 256 + set : set;
    if (desc_image[entry][63])
      $fatal(1, "descriptor set %0d is full", set);
    desc_image[entry] = {1'b1, 7'(type_number), 29'(field), 3'(kind), 11'(slot), 6'(presence),
                         7'd0};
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
  // Ingress driver
  // --------------------------------------------------------------------------

  logic [255:0] beat_data  [0:MAX_BEATS-1];
  logic [5:0]   beat_bytes [0:MAX_BEATS-1];
  logic         beat_start [0:MAX_BEATS-1];
  logic         beat_end   [0:MAX_BEATS-1];
  logic [6:0]   beat_type  [0:MAX_BEATS-1];
  int           beat_count;
  int           beat_next;
  logic         ingress_taken;

  always @(negedge clk) begin
    if (ingress_taken)
      beat_next++;
    in_valid = 1'b0;
    if (beat_next < beat_count) begin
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

  logic [31:0]  seen_addr [0:MAX_SEEN-1];
  logic [31:0]  seen_mask [0:MAX_SEEN-1];
  logic [255:0] seen_data [0:MAX_SEEN-1];
  int           seen_writes;
  logic         write_waiting;
  logic [319:0] write_held;

  always @(negedge clk) begin
    wr_ready = write_mode == READY_OPEN;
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

  logic [15:0]  seen_seq    [0:MAX_SENT-1];
  logic [31:0]  seen_offset [0:MAX_SENT-1];
  logic [15:0]  seen_length [0:MAX_SENT-1];
  logic [6:0]   seen_type   [0:MAX_SENT-1];
  logic [3:0]   seen_status [0:MAX_SENT-1];
  int           seen_done;

  always @(negedge clk) begin
    done_ready = 1'b1;
    if (checking && rst_n && done_valid === 1'b1) begin
      if (seen_done < MAX_SENT) begin
        seen_seq[seen_done]    = done_seq;
        seen_offset[seen_done] = done_offset;
        seen_length[seen_done] = done_length;
        seen_type[seen_done]   = done_type;
        seen_status[seen_done] = done_status;
      end
      seen_done++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && reg_rst_n && $isunknown(reg_ack))
      fail("reg_ack unknown");
  end

  // --------------------------------------------------------------------------
  // Messages of the run
  // --------------------------------------------------------------------------
  // Each message has a type of its own, whose field k has slot k and presence
  // bit k - 1, so the three slot writes of a cycle go to three banks. A
  // field's length is set by its tag size (from the field number) and by the
  // value's size.

  string       plan_name    [0:MAX_MESSAGES-1];
  int          plan_fields  [0:MAX_MESSAGES-1];
  int          plan_length  [0:MAX_MESSAGES-1][1:MAX_FIELDS];
  int          plan_number  [0:MAX_MESSAGES-1][1:MAX_FIELDS];
  int          plan_bytes   [0:MAX_MESSAGES-1];
  logic [7:0]  plan_byte    [0:MAX_MESSAGES-1][0:MAX_BYTES-1];
  logic [63:0] plan_word    [0:MAX_MESSAGES-1][0:MAX_FIELDS];
  int          plan_count;

  function automatic logic number_used(int message, int field, int upto);
    for (int k = 1; k < upto; k++)
      if (plan_number[message][k] == field)
        return 1'b1;
    return 1'b0;
  endfunction

  // A field number whose tag takes tag_bytes bytes, unused in the message and
  // with a free way in its descriptor set, or 0 if there is none.
  function automatic int pick_number(int message, int slot, int tag_bytes);
    int low;
    int span;
    int start;
    int field;
    case (tag_bytes)
      1:       begin low = 1;        span = 15;        end
      2:       begin low = 16;       span = 2032;      end
      3:       begin low = 2048;     span = 260096;    end
      4:       begin low = 262144;   span = 33292288;  end
      default: begin low = 33554432; span = 503316480; end
    endcase
    start = random_below(span);
    for (int i = 0; i < span && i < 4096; i++) begin
      field = low + (start + i) % span;
      if (!number_used(message, field, slot) && set_free(message + 1, field))
        return field;
    end
    return 0;
  endfunction

  function automatic void put_byte(int message, logic [7:0] value);
    plan_byte[message][plan_bytes[message]] = value;
    plan_bytes[message]++;
  endfunction

  function automatic int put_varint(int message, logic [63:0] value);
    logic [63:0] rest;
    int          count;
    rest = value;
    count = 1;
    while (rest >= 64'h80) begin
      put_byte(message, {1'b1, rest[6:0]});
      rest = rest >> 7;
      count++;
    end
    put_byte(message, {1'b0, rest[6:0]});
    return count;
  endfunction

  // A value whose varint takes exactly value_bytes bytes
  function automatic logic [63:0] varint_value(int value_bytes);
    logic [63:0] value;
    value = random_word();
    if (7 * value_bytes < 64)
      value = value & ((64'd1 << (7 * value_bytes)) - 64'd1);
    if (value_bytes > 1)
      value = value | (64'd1 << (7 * (value_bytes - 1)));
    return value;
  endfunction

  // One field of the given length: a varint (uint or sint) with a tag of one
  // to five bytes, or a fixed32 or fixed64 where the tag size allows. Only
  // 15 field numbers have a one-byte tag, so a varint takes a longer tag
  // once they are used up.
  function automatic void plan_field(int message, int slot, int length);
    int          choice;
    int          tag_bytes;
    int          shortest;
    int          longest;
    int          wire_type;
    int          kind;
    int          field;
    int          written;
    logic [63:0] value;
    logic [63:0] stored;
    choice = random_below(4);
    field = 0;
    if (choice == 0 && length >= 9 && length <= 13) begin
      kind = KIND_FIXED64;
      wire_type = WIRE_FIXED64;
      tag_bytes = length - 8;
      field = pick_number(message, slot, tag_bytes);
    end
    else if (choice == 1 && length >= 5 && length <= 9) begin
      kind = KIND_FIXED32;
      wire_type = WIRE_FIXED32;
      tag_bytes = length - 4;
      field = pick_number(message, slot, tag_bytes);
    end
    if (field == 0) begin
      kind = choice == 2 ? KIND_SINT : KIND_UINT;
      wire_type = WIRE_VARINT;
      shortest = length > 11 ? length - 10 : 1;
      longest = length > 6 ? 5 : length - 1;
      tag_bytes = shortest + random_below(longest - shortest + 1);
      field = pick_number(message, slot, tag_bytes);
      for (int t = shortest; t <= longest && field == 0; t++) begin
        tag_bytes = t;
        field = pick_number(message, slot, tag_bytes);
      end
    end
    if (field == 0)
      $fatal(1, "no free field number for a %0d-byte field in message %0d", length, message);
    plan_number[message][slot] = field;
    plan_length[message][slot] = length;
    define_field(message + 1, field, kind, slot, slot - 1);

    written = put_varint(message, (64'(field) << 3) | 64'(wire_type));
    if (written != tag_bytes)
      $fatal(1, "field %0d took a %0d-byte tag, planned %0d", field, written, tag_bytes);
    case (wire_type)
      WIRE_FIXED64: begin
        value = random_word();
        for (int b = 0; b < 8; b++)
          put_byte(message, value[8 * b +: 8]);
        stored = value;
      end
      WIRE_FIXED32: begin
        value = {32'd0, random_next()};
        for (int b = 0; b < 4; b++)
          put_byte(message, value[8 * b +: 8]);
        stored = value;
      end
      default: begin
        value = varint_value(length - tag_bytes);
        written += put_varint(message, value);
        if (written != length)
          $fatal(1, "field %0d took %0d bytes, planned %0d", field, written, length);
        stored = kind == KIND_SINT ? (value >> 1) ^ -(value & 64'd1) : value;
      end
    endcase
    plan_word[message][slot] = stored;
    plan_word[message][0] |= 64'd1 << (slot - 1);
  endfunction

  // A message of the given field lengths, with its type and descriptors.
  function automatic void plan_message(string name, int lengths[$]);
    int message;
    message = plan_count;
    if (message >= MAX_MESSAGES || lengths.size() > MAX_FIELDS || lengths.size() == 0)
      $fatal(1, "message %s does not fit the plan", name);
    plan_name[message] = name;
    plan_fields[message] = lengths.size();
    plan_bytes[message] = 0;
    define_type(message + 1, lengths.size() + 1, 8'(37 * message + 11));
    for (int k = 0; k <= MAX_FIELDS; k++)
      plan_word[message][k] = 64'd0;
    for (int k = 1; k <= lengths.size(); k++)
      plan_field(message, k, lengths[k - 1]);
    plan_count++;
  endfunction

  // Decode cycles of a message under the window rule, from its first to its
  // last field decode, with the number of cycles in which a field waited and
  // the furthest position at the start of a cycle.
  function automatic int window_cycles(int message, int lane_count, output int waits,
                                       output int furthest);
    int position;
    int reach;
    int next;
    int taken;
    int cycles;
    position = 0;
    next = 1;
    cycles = 0;
    waits = 0;
    furthest = 0;
    while (next <= plan_fields[message]) begin
      if (position > furthest)
        furthest = position;
      reach = position;
      taken = 0;
      while (taken < lane_count && next <= plan_fields[message]
             && reach + plan_length[message][next] <= WINDOW_END) begin
        reach += plan_length[message][next];
        next++;
        taken++;
      end
      if (taken < lane_count && next <= plan_fields[message])
        waits++;
      cycles++;
      position = reach >= BEAT_BYTES ? reach - BEAT_BYTES : reach;
    end
    return cycles;
  endfunction

  // --------------------------------------------------------------------------
  // Messages sent and expected results
  // --------------------------------------------------------------------------
  // Each message goes behind a filler whose object holds all but one word of
  // the arena. With wr_ready held low the message cannot be allocated, so its
  // beats wait in the byte buffer, and once the filler drains it is decoded
  // with every beat at hand. Its cycles then come from the window alone.

  int          sent_plan   [0:MAX_SENT-1];
  logic [63:0] sent_filler [0:MAX_SENT-1][0:1];
  int          sent_count;

  function automatic void queue_beats(int message, int type_number);
    int          beats;
    int          length;
    logic [63:0] rest;
    length = message < 0 ? 0 : plan_bytes[message];

    // fields 1 and 2 of the filler, varints of 64 random bits
    if (message < 0) begin
      beat_data[beat_count] = '0;
      for (int w = 0; w < 2; w++) begin
        sent_filler[sent_count][w] = random_word();
        rest = sent_filler[sent_count][w];
        beat_data[beat_count][8 * length +: 8] = w == 0 ? 8'h08 : 8'h10;
        length++;
        while (rest >= 64'h80) begin
          beat_data[beat_count][8 * length +: 8] = {1'b1, rest[6:0]};
          rest = rest >> 7;
          length++;
        end
        beat_data[beat_count][8 * length +: 8] = {1'b0, rest[6:0]};
        length++;
      end
    end

    beats = (length + 31) / 32;
    if (beat_count + beats > MAX_BEATS || sent_count >= MAX_SENT)
      $fatal(1, "beat or message list full");
    for (int b = 0; b < beats; b++) begin
      if (message >= 0) begin
        beat_data[beat_count + b] = '0;
        for (int k = 0; k < 32 && 32 * b + k < length; k++)
          beat_data[beat_count + b][8 * k +: 8] = plan_byte[message][32 * b + k];
      end
      beat_bytes[beat_count + b] = (b == beats - 1) ? 6'(length - 32 * b) : 6'd32;
      beat_start[beat_count + b] = b == 0;
      beat_end[beat_count + b]   = b == beats - 1;
      beat_type[beat_count + b]  = 7'(type_number);
    end
    sent_plan[sent_count] = message;
    sent_count++;
    beat_count += beats;
  endfunction

  function automatic int sent_size(int sent);
    return sent_plan[sent] < 0 ? FILLER_SIZE : plan_fields[sent_plan[sent]] + 1;
  endfunction

  function automatic int sent_type(int sent);
    return sent_plan[sent] < 0 ? TYPE_FILLER : sent_plan[sent] + 1;
  endfunction

  function automatic logic [63:0] sent_word(int sent, int word);
    if (sent_plan[sent] >= 0)
      return plan_word[sent_plan[sent]][word];
    case (word)
      0:                 return 64'h8000_0000_0000_0001;
      1:                 return sent_filler[sent][0];
      FILLER_SIZE - 1:   return sent_filler[sent][1];
      default:           return 64'd0;
    endcase
  endfunction

  int          checked_sent;
  int          checked_writes;
  logic [31:0] model_offset;

  // Walks the completions and write beats seen against the messages sent.
  task automatic check_results(string what);
    int          beats;
    int          size;
    logic [31:0] address;
    logic [31:0] mask;
    logic [255:0] data;
    logic [255:0] byte_mask;
    while (checked_sent < sent_count) begin
      if (checked_sent >= seen_done) begin
        fail($sformatf("%s: no completion for message %0d", what, checked_sent));
        return;
      end
      size = sent_size(checked_sent);
      if (seen_seq[checked_sent] !== 16'(checked_sent) || seen_offset[checked_sent] !== model_offset
          || seen_length[checked_sent] !== 16'(8 * size)
          || seen_type[checked_sent] !== 7'(sent_type(checked_sent))
          || seen_status[checked_sent] !== 4'd0)
        fail($sformatf("%s: completion seq %0d offset %08h length %0d type %0d status %0d, expected seq %0d offset %08h length %0d type %0d status 0",
                       what, seen_seq[checked_sent], seen_offset[checked_sent],
                       seen_length[checked_sent], seen_type[checked_sent],
                       seen_status[checked_sent], checked_sent, model_offset, 8 * size,
                       sent_type(checked_sent)));
      beats = (size + 3) / 4;
      for (int i = 0; i < beats; i++) begin
        if (checked_writes >= seen_writes || checked_writes >= MAX_SEEN) begin
          fail($sformatf("%s: message %0d beat %0d missing", what, checked_sent, i));
          return;
        end
        address = RING_BASE + ((model_offset + 32'(32 * i)) % RING_SIZE);
        mask = 32'd0;
        data = '0;
        for (int j = 0; j < 4; j++)
          if (4 * i + j < size) begin
            mask[8 * j +: 8] = 8'hFF;
            data[64 * j +: 64] = sent_word(checked_sent, 4 * i + j);
          end
        for (int b = 0; b < 32; b++)
          byte_mask[8 * b +: 8] = {8{mask[b]}};
        if (seen_addr[checked_writes] !== address || seen_mask[checked_writes] !== mask
            || (seen_data[checked_writes] & byte_mask) !== data)
          fail($sformatf("%s: message %0d beat %0d addr %08h mask %08h data %064h, expected addr %08h mask %08h data %064h",
                         what, checked_sent, i, seen_addr[checked_writes], seen_mask[checked_writes],
                         seen_data[checked_writes] & byte_mask, address, mask, data));
        checked_writes++;
      end
      model_offset = (model_offset + 32'(32 * beats)) % RING_SIZE;
      checked_sent++;
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Waits for every completion, then lets stray beats show before the check.
  task automatic traffic_wait(string what);
    int waited;
    waited = 0;
    while (seen_done < sent_count && waited < 20000) begin
      wait_clk(1);
      waited++;
    end
    if (seen_done < sent_count)
      fail($sformatf("%s: %0d of %0d completions, %0d of %0d beats taken", what, seen_done,
                     sent_count, beat_next, beat_count));
    wait_clk(40);
    check_results(what);
    if (seen_done != checked_sent || seen_writes != checked_writes)
      fail($sformatf("%s: %0d completions and %0d write beats beyond the expected ones", what,
                     seen_done - checked_sent, seen_writes - checked_writes));
    reg_expect(REG_MSG_COUNT, {16'd0, 16'(sent_count)}, {what, ", MSG_COUNT"});
    reg_expect(REG_DEST_OFFSET, model_offset, {what, ", DEST_OFFSET"});
  endtask

  // --------------------------------------------------------------------------
  // Set-up
  // --------------------------------------------------------------------------

  logic [31:0] id_value;
  int          lanes;

  task automatic setup();
    reg_read_word(REG_ID, id_value);
    lanes = int'(id_value[3:0]);
    if (id_value[31:4] !== ID_BLOCK || (lanes != 2 && lanes != 3)) begin
      fail($sformatf("ID %08h is not the block's code with 2 or 3 lanes", id_value));
      lanes = 2;
    end
    $display("ID %08h, %0d decode lanes", id_value, lanes);
    load_tables();
    reg_write_word(REG_DEST_SIZE, RING_SIZE);
    reg_write_word(REG_DEST_BASE, RING_BASE);
    reg_expect(REG_ERROR, 32'd0, "ERROR after the ring set-up");
    reg_write_word(REG_CTRL, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // One message behind a filler
  // --------------------------------------------------------------------------

  int total_waits;
  int furthest_all;

  task automatic run_message(int message);
    logic [31:0] fields;
    logic [31:0] cycles;
    logic [31:0] messages;
    int          expected;
    int          waits;
    int          furthest;
    int          polls;

    write_mode = READY_HELD;
    reg_write_word(REG_PERF_CLEAR, 32'h1);
    queue_beats(-1, TYPE_FILLER);
    queue_beats(message, message + 1);

    // every beat buffered and the filler decoded
    polls = 0;
    do begin
      wait_clk(20);
      reg_read_word(REG_PERF_MSGS, messages);
      polls++;
    end while ((beat_next < beat_count || messages == 0) && polls < 200);
    if (beat_next < beat_count || messages != 1)
      fail($sformatf("%s: %0d of %0d beats taken and %0d messages decoded behind the filler",
                     plan_name[message], beat_next, beat_count, messages));
    reg_write_word(REG_PERF_CLEAR, 32'h1);
    write_mode = READY_OPEN;
    traffic_wait(plan_name[message]);

    reg_read_word(REG_PERF_FIELDS, fields);
    reg_read_word(REG_PERF_SCYCLES, cycles);
    reg_read_word(REG_PERF_MSGS, messages);
    expected = window_cycles(message, lanes, waits, furthest);
    total_waits += waits;
    if (furthest > furthest_all)
      furthest_all = furthest;
    $display("message %s: %0d fields in %0d bytes, %0d decode cycles, expected %0d (%0d with a field waiting, furthest position %0d)",
             plan_name[message], plan_fields[message], plan_bytes[message], cycles, expected,
             waits, furthest);
    if (fields != 32'(plan_fields[message]) || messages != 32'd1)
      fail($sformatf("%s: PERF counts %0d fields in %0d messages, expected %0d in 1",
                     plan_name[message], fields, messages, plan_fields[message]));
    if (cycles != 32'(expected))
      fail($sformatf("%s: %0d decode cycles with %0d lanes, the window rule gives %0d",
                     plan_name[message], cycles, lanes, expected));
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Fields of 11, 10 and 10 bytes leave the position at byte 31, so three
  // 11-byte fields follow from byte 31 and end at byte 64.
  int d3_case    [$] = '{11, 10, 10, 11, 11, 11};

  // From byte 58 the third field of a cycle ends exactly at byte 95 and is
  // taken, and the position reaches byte 63. From there a 3-byte field in
  // the third lane would end at byte 96 and waits.
  int reach_58   [$] = '{11, 10, 10, 11, 11, 11, 15, 15, 15, 15, 15, 15};
  int end_95     [$] = '{15, 15, 7};
  int end_96     [$] = '{15, 15, 7, 15, 15, 3};
  int near_end   [$] = '{15, 15, 7, 15, 15, 3, 15, 15, 4, 15, 15, 15, 15, 15, 15, 2, 2, 2};

  task automatic plan_directed();
    int lengths [$];
    plan_message("d3_three_11_from_31", d3_case);
    plan_message("third_ends_at_95", {reach_58, end_95});
    plan_message("third_would_end_at_96", {reach_58, end_96});
    plan_message("near_window_end", {reach_58, near_end});
    lengths = {};
    for (int k = 0; k < 24; k++)
      lengths.push_back(15);
    plan_message("fields_of_15", lengths);
    lengths = {};
    for (int k = 0; k < MAX_FIELDS; k++)
      lengths.push_back(k < 8 ? 2 : 3);
    plan_message("fields_of_2_and_3", lengths);
    lengths = {};
    for (int k = 0; k < 7; k++)
      lengths.push_back(15);
    plan_message("seven_of_15", lengths);
  endtask

  // Lengths drawn from 2 to 15 bytes, and from 10 to 15, where three fields
  // take more than a beat and the position runs to the window end.
  task automatic plan_random();
    int lengths [$];
    for (int m = 0; m < 6; m++) begin
      lengths = {};
      for (int k = 0; k < 48; k++)
        lengths.push_back(m < 3 ? 2 + random_below(14) : 10 + random_below(6));
      plan_message($sformatf("random_%0d", m), lengths);
    end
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
    ingress_taken = 1'b0;
    write_mode = READY_OPEN;
    seen_writes = 0;
    seen_done = 0;
    write_waiting = 1'b0;
    sent_count = 0;
    checked_sent = 0;
    checked_writes = 0;
    model_offset = 32'd0;
    plan_count = 0;
    total_waits = 0;
    furthest_all = 0;
    lanes = 0;
    error_count = 0;
    random_state = 32'h7A1D_0E95;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    foreach (type_image[i])
      type_image[i] = 64'd0;
    foreach (desc_image[i])
      desc_image[i] = 64'd0;
    define_type(TYPE_FILLER, FILLER_SIZE, 8'hC0);
    define_field(TYPE_FILLER, 1, KIND_UINT, 1, 0);
    define_field(TYPE_FILLER, 2, KIND_UINT, FILLER_SIZE - 1, 63);
    case (test_name)
      "directed": plan_directed();
      "random":   plan_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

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

    if (plan_count > 0) begin
      setup();
      for (int m = 0; m < plan_count; m++)
        run_message(m);
      $display("%0d messages, %0d cycles with a field waiting, furthest position %0d",
               plan_count, total_waits, furthest_all);
    end
    finish_bench();
  end

  initial begin
    #(400000.0);
    fail("watchdog: test still running after 400 us");
    finish_bench();
  end

endmodule
