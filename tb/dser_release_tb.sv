// ----------------------------------------------------------------------------
// dser_release_tb.sv  Testbench of the arena release after a size error
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dser_release_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int ARENA_WORDS  = 2048;
  localparam int MAX_MESSAGES = 8;
  localparam int MAX_STREAM   = 24576;
  localparam int MAX_BEATS    = 1024;
  localparam int MAX_SEEN     = 2048;
  localparam int MAX_FIELDS   = 64;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0001;
  localparam logic [15:0] REG_ERROR       = 16'h0003;
  localparam logic [15:0] REG_DEST_BASE   = 16'h0008;
  localparam logic [15:0] REG_DEST_SIZE   = 16'h0009;
  localparam logic [15:0] REG_DEST_OFFSET = 16'h000B;
  localparam logic [15:0] REG_MSG_COUNT   = 16'h000C;
  localparam logic [15:0] REG_TYPE        = 16'h1000;
  localparam logic [15:0] REG_DESC        = 16'h2000;

  localparam logic [27:0] ID_BLOCK        = 28'h4453_000;
  localparam logic [31:0] RING_BASE       = 32'h2000_0000;
  localparam logic [31:0] RING_SIZE       = 32'h0004_0000;
  localparam int          CORE_RESET_MIN  = 16;
  localparam int          REG_RESET_MIN   = 4;

  localparam int KIND_UINT   = 0;
  localparam int KIND_STRING = 4;

  localparam int STATUS_OK   = 0;
  localparam int STATUS_SIZE = 6;

  // Types, each with its own seed so that no two share a descriptor set
  localparam int TYPE_ERRORED = 5;
  localparam int TYPE_WHOLE   = 6;
  localparam int TYPE_SPARSE  = 7;
  localparam int TYPE_LEAD    = 8;
  localparam int TYPE_RUN     = 9;

  localparam int WHOLE_SIZE  = 2047;
  localparam int SPARSE_SIZE = 1536;
  localparam int LEAD_SIZE   = 600;
  localparam int RUN_SIZE    = 8;
  localparam int RUN_SLOT    = 5;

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

  function automatic logic [63:0] random_word();
    return {random_next(), random_next()};
  endfunction

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  logic [63:0] type_image [0:127];
  logic [63:0] desc_image [0:511];
  int          field_kind     [0:127][0:MAX_FIELDS-1];
  int          field_slot     [0:127][0:MAX_FIELDS-1];
  int          field_presence [0:127][0:MAX_FIELDS-1];

  function automatic void define_type(int type_number, int size, logic [7:0] seed);
    type_image[type_number] = {1'b1, 44'd0, 11'(size), seed};
    for (int f = 0; f < MAX_FIELDS; f++)
      field_kind[type_number][f] = -1;
  endfunction

  function automatic int type_size(int type_number);
    return int'(type_image[type_number][18:8]);
  endfunction

  function automatic logic [7:0] descriptor_set(logic [28:0] field, logic [7:0] seed);
    return field[7:0] ^ field[15:8] ^ field[23:16] ^ {3'b0, field[28:24]} ^ seed;
  endfunction

  function automatic void define_field(int type_number, int field, int kind, int slot, int presence);
    logic [7:0] set;
    int         entry;
    set = descriptor_set(29'(field), type_image[type_number][7:0]);
    entry = desc_image[set][63] ? 256 + set : set;
    if (desc_image[entry][63] || field >= MAX_FIELDS)
      $fatal(1, "descriptor set %0d is full", set);
    desc_image[entry] = {1'b1, 7'(type_number), 29'(field), 3'(kind), 11'(slot), 6'(presence),
                         7'd0};
    field_kind[type_number][field] = kind;
    field_slot[type_number][field] = slot;
    field_presence[type_number][field] = presence;
  endfunction

  // Fields 1 to COUNT spread over the object, field k at presence bit k
  function automatic void define_spread(int type_number, int size, logic [7:0] seed, int count);
    define_type(type_number, size, seed);
    for (int k = 1; k <= count; k++)
      define_field(type_number, k, KIND_UINT, 1 + ((k - 1) * (size - 2)) / (count - 1), k);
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
  // Cycle count
  // --------------------------------------------------------------------------

  int cycle;

  always @(negedge clk)
    cycle++;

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

  logic [31:0]  seen_addr  [0:MAX_SEEN-1];
  logic [31:0]  seen_mask  [0:MAX_SEEN-1];
  logic [255:0] seen_data  [0:MAX_SEEN-1];
  int           seen_cycle [0:MAX_SEEN-1];
  int           seen_writes;
  logic         write_waiting;
  logic [319:0] write_held;

  always @(negedge clk) begin
    wr_ready = 1'b1;
    if (checking && rst_n) begin
      if ($isunknown({in_ready, wr_valid, done_valid}))
        fail($sformatf("port unknown: in_ready %b wr_valid %b done_valid %b",
                       in_ready, wr_valid, done_valid));
      if (write_waiting && (wr_valid !== 1'b1 || {wr_addr, wr_mask, wr_data} !== write_held))
        fail("wr_valid dropped or write beat changed before it was taken");
      if (wr_valid === 1'b1 && wr_ready) begin
        if (seen_writes < MAX_SEEN) begin
          seen_addr[seen_writes]  = wr_addr;
          seen_mask[seen_writes]  = wr_mask;
          seen_data[seen_writes]  = wr_data;
          seen_cycle[seen_writes] = cycle;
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
  int           seen_done_cycle [0:MAX_MESSAGES-1];
  int           seen_done;

  always @(negedge clk) begin
    done_ready = 1'b1;
    if (checking && rst_n && done_valid === 1'b1) begin
      if (seen_done < MAX_MESSAGES) begin
        seen_seq[seen_done]        = done_seq;
        seen_offset[seen_done]     = done_offset;
        seen_length[seen_done]     = done_length;
        seen_type[seen_done]       = done_type;
        seen_status[seen_done]     = done_status;
        seen_done_cycle[seen_done] = cycle;
      end
      seen_done++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && reg_rst_n && $isunknown(reg_ack))
      fail("reg_ack unknown");
  end

  // --------------------------------------------------------------------------
  // Messages and expected regions
  // --------------------------------------------------------------------------
  // Each message is built byte by byte with its expected region beside it.
  // A region word is marked written when a field of the message writes it,
  // and every other word of the region must drain as zero. The ring word
  // that each region word lands on is tracked, so the bench can show which
  // unwritten words lie on words that an errored message wrote.

  logic [7:0]  stream [0:MAX_STREAM-1];
  int          stream_used;

  string       plan_name    [0:MAX_MESSAGES-1];
  int          plan_type    [0:MAX_MESSAGES-1];
  int          plan_first   [0:MAX_MESSAGES-1];
  int          plan_bytes   [0:MAX_MESSAGES-1];
  int          plan_words   [0:MAX_MESSAGES-1];
  int          plan_status  [0:MAX_MESSAGES-1];
  int          plan_start   [0:MAX_MESSAGES-1];
  int          plan_stale   [0:MAX_MESSAGES-1];
  logic [63:0] plan_word    [0:MAX_MESSAGES-1][0:ARENA_WORDS-1];
  logic        plan_written [0:MAX_MESSAGES-1][0:ARENA_WORDS-1];
  int          plan_count;

  // Ring words written by the last errored message, and where the next
  // region starts
  logic        errored_wrote [0:ARENA_WORDS-1];
  int          arena_next;

  function automatic int begin_message(string name, int type_number);
    int message;
    message = plan_count;
    if (message >= MAX_MESSAGES)
      $fatal(1, "message list full");
    plan_name[message]   = name;
    plan_type[message]   = type_number;
    plan_first[message]  = stream_used;
    plan_bytes[message]  = 0;
    plan_words[message]  = type_size(type_number);
    plan_status[message] = STATUS_OK;
    plan_start[message]  = ((arena_next + 3) / 4 * 4) % ARENA_WORDS;
    for (int w = 0; w < ARENA_WORDS; w++) begin
      plan_word[message][w] = 64'd0;
      plan_written[message][w] = 1'b0;
    end
    plan_count++;
    return message;
  endfunction

  function automatic void put_byte(int message, logic [7:0] value);
    if (stream_used >= MAX_STREAM)
      $fatal(1, "byte stream full");
    stream[stream_used] = value;
    stream_used++;
    plan_bytes[message]++;
  endfunction

  function automatic void put_varint(int message, logic [63:0] value);
    logic [63:0] rest;
    rest = value;
    while (rest >= 64'h80) begin
      put_byte(message, {1'b1, rest[6:0]});
      rest = rest >> 7;
    end
    put_byte(message, {1'b0, rest[6:0]});
  endfunction

  function automatic void mark_word(int message, int word, logic [63:0] value);
    plan_word[message][word] = value;
    plan_written[message][word] = 1'b1;
  endfunction

  function automatic void set_presence(int message, int field);
    plan_word[message][0] |= 64'd1 << field_presence[plan_type[message]][field];
  endfunction

  // A varint field. Without a descriptor of the message's type it is skipped.
  function automatic void put_uint(int message, int field, logic [63:0] value);
    int type_number;
    type_number = plan_type[message];
    put_varint(message, 64'(field) << 3);
    put_varint(message, value);
    if (plan_status[message] == STATUS_OK && field_kind[type_number][field] == KIND_UINT) begin
      mark_word(message, field_slot[type_number][field], value);
      set_presence(message, field);
    end
  endfunction

  // A string of random bytes, copied at the bump position. One that would
  // take the region past the whole arena ends the message with error 6.
  function automatic void put_string(int message, int field, int length);
    int          words;
    int          bump;
    logic [63:0] word;
    put_varint(message, (64'(field) << 3) | 64'd2);
    put_varint(message, 64'(length));
    words = (length + 7) / 8;
    bump = plan_words[message];
    if (plan_status[message] == STATUS_OK && bump + words > ARENA_WORDS)
      plan_status[message] = STATUS_SIZE;
    for (int w = 0; w < words; w++) begin
      word = random_word();
      for (int b = 0; b < 8; b++) begin
        if (8 * w + b >= length)
          word[8 * b +: 8] = 8'd0;
        else
          put_byte(message, word[8 * b +: 8]);
      end
      if (plan_status[message] == STATUS_OK)
        mark_word(message, bump + w, word);
    end
    if (plan_status[message] == STATUS_OK) begin
      mark_word(message, field_slot[plan_type[message]][field], {32'(8 * bump), 32'(length)});
      set_presence(message, field);
      plan_words[message] = bump + words;
    end
  endfunction

  // A good message writes its presence word at the end. An errored one keeps
  // the words of its region up to the error, and leaves the ring words that
  // it wrote for the next one.
  function automatic void end_message(int message);
    int first_beat;
    int beats;
    int length;
    if (plan_status[message] == STATUS_OK)
      plan_written[message][0] = 1'b1;
    if (plan_status[message] != STATUS_OK) begin
      for (int w = 0; w < ARENA_WORDS; w++)
        errored_wrote[w] = 1'b0;
      for (int w = 0; w < plan_words[message]; w++)
        if (plan_written[message][w])
          errored_wrote[(plan_start[message] + w) % ARENA_WORDS] = 1'b1;
    end
    else
      plan_stale[message] = stale_words(message);
    arena_next = plan_start[message] + plan_words[message];

    length = plan_bytes[message];
    beats = (length + 31) / 32;
    first_beat = beat_count;
    if (beat_count + beats > MAX_BEATS)
      $fatal(1, "beat list full");
    for (int b = 0; b < beats; b++) begin
      beat_data[first_beat + b] = '0;
      for (int k = 0; k < 32 && 32 * b + k < length; k++)
        beat_data[first_beat + b][8 * k +: 8] = stream[plan_first[message] + 32 * b + k];
      beat_bytes[first_beat + b] = (b == beats - 1) ? 6'(length - 32 * b) : 6'd32;
      beat_start[first_beat + b] = b == 0;
      beat_end[first_beat + b]   = b == beats - 1;
      beat_type[first_beat + b]  = 7'(plan_type[message]);
    end
    beat_count += beats;
  endfunction

  // Unwritten words of a good region that lie on words of the errored
  // message before it
  function automatic int stale_words(int message);
    int count;
    count = 0;
    for (int w = 0; w < plan_words[message]; w++)
      if (!plan_written[message][w] && errored_wrote[(plan_start[message] + w) % ARENA_WORDS])
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Message shapes
  // --------------------------------------------------------------------------

  // The root object of 4 words and a string of 2,044 words fill the arena,
  // so the next string, of 8 bytes, gives error 6. Field 2 is written first,
  // and the field after the error is discarded.
  function automatic int errored_message(string name);
    int message;
    int room;
    message = begin_message(name, TYPE_ERRORED);
    put_uint(message, 2, random_word());
    room = ARENA_WORDS - plan_words[message];
    put_string(message, 1, 8 * room - 4);
    put_string(message, 1, 8);
    put_uint(message, 2, random_word());
    if (plan_status[message] != STATUS_SIZE || plan_words[message] != ARENA_WORDS)
      $fatal(1, "%s does not end with error 6 over the whole arena", name);
    end_message(message);
    return message;
  endfunction

  // Every odd field of a spread type, so the even ones stay unwritten
  function automatic int sparse_message(string name, int type_number, int count);
    int message;
    message = begin_message(name, type_number);
    for (int k = 1; k <= count; k += 2)
      put_uint(message, k, random_word() | 64'd1);
    end_message(message);
    return message;
  endfunction

  // Groups of one field a lane. Every other group starts with field 1 at
  // slot RUN_SLOT, so that one bank is written in every other decode cycle,
  // and the rest are fields 2 to 15, which the type does not hold.
  function automatic int run_message(string name, int groups, int lane_count);
    int message;
    message = begin_message(name, TYPE_RUN);
    for (int g = 0; g < groups; g++)
      for (int l = 0; l < lane_count; l++) begin
        if (g % 2 == 0 && l == 0)
          put_uint(message, 1, 64'(1 + random_next() % 127));
        else
          put_uint(message, 2 + int'(random_next() % 14), 64'(random_next() % 128));
      end
    end_message(message);
    return message;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int          checked_sent;
  int          checked_writes;
  logic [31:0] model_offset;
  int          unwritten_misses;
  int          written_misses;
  int          errored_done;

  // Walks the completions and beats seen against the messages sent. Each
  // word is compared alone, so a word that should be zero and one that a
  // field wrote are told apart.
  task automatic check_results(string what);
    int           beats;
    int           size;
    int           message;
    int           word;
    int           first_cycle;
    logic [31:0]  address;
    logic [31:0]  mask;
    logic [63:0]  seen_word;
    logic [63:0]  expected;
    while (checked_sent < plan_count) begin
      message = checked_sent;
      if (checked_sent >= seen_done) begin
        fail($sformatf("%s: no completion for message %s", what, plan_name[message]));
        return;
      end
      size = plan_status[message] == STATUS_OK ? plan_words[message] : 0;
      if (seen_seq[checked_sent] !== 16'(checked_sent) || seen_offset[checked_sent] !== model_offset
          || seen_length[checked_sent] !== 16'(8 * size)
          || seen_type[checked_sent] !== 7'(plan_type[message])
          || seen_status[checked_sent] !== 4'(plan_status[message]))
        fail($sformatf("%s: completion of %s: seq %0d offset %08h length %0d type %0d status %0d, expected seq %0d offset %08h length %0d type %0d status %0d",
                       what, plan_name[message], seen_seq[checked_sent], seen_offset[checked_sent],
                       seen_length[checked_sent], seen_type[checked_sent],
                       seen_status[checked_sent], checked_sent, model_offset, 8 * size,
                       plan_type[message], plan_status[message]));
      beats = (size + 3) / 4;
      first_cycle = checked_writes < seen_writes ? seen_cycle[checked_writes] : 0;
      for (int i = 0; i < beats; i++) begin
        if (checked_writes >= seen_writes || checked_writes >= MAX_SEEN) begin
          fail($sformatf("%s: %s beat %0d missing", what, plan_name[message], i));
          return;
        end
        address = RING_BASE + ((model_offset + 32'(32 * i)) % RING_SIZE);
        mask = 32'd0;
        for (int j = 0; j < 4; j++)
          if (4 * i + j < size)
            mask[8 * j +: 8] = 8'hFF;
        if (seen_addr[checked_writes] !== address || seen_mask[checked_writes] !== mask)
          fail($sformatf("%s: %s beat %0d addr %08h mask %08h, expected addr %08h mask %08h",
                         what, plan_name[message], i, seen_addr[checked_writes],
                         seen_mask[checked_writes], address, mask));
        for (int j = 0; j < 4; j++) begin
          word = 4 * i + j;
          if (word < size) begin
            seen_word = seen_data[checked_writes][64 * j +: 64];
            expected = plan_word[message][word];
            if (seen_word !== expected) begin
              if (!plan_written[message][word]) begin
                unwritten_misses++;
                fail($sformatf("%s: %s word %0d (ring word %0d), which no field wrote, drained as %016h, expected 0",
                               what, plan_name[message], word,
                               (plan_start[message] + word) % ARENA_WORDS, seen_word));
              end
              else begin
                written_misses++;
                fail($sformatf("%s: %s word %0d (ring word %0d) drained as %016h, expected %016h",
                               what, plan_name[message], word,
                               (plan_start[message] + word) % ARENA_WORDS, seen_word, expected));
              end
            end
          end
        end
        checked_writes++;
      end
      if (plan_status[message] != STATUS_OK) begin
        errored_done = seen_done_cycle[checked_sent];
        $display("%s: error %0d over %0d words from ring word %0d",
                 plan_name[message], plan_status[message], plan_words[message],
                 plan_start[message]);
      end
      else if (plan_stale[message] > 0)
        $display("%s: %0d words from ring word %0d, %0d unwritten, %0d of them on words of the errored message, first beat %0d cycles after the error's completion",
                 plan_name[message], size, plan_start[message],
                 size - written_count(message), plan_stale[message], first_cycle - errored_done);
      else
        $display("%s: %0d words from ring word %0d, %0d unwritten", plan_name[message], size,
                 plan_start[message], size - written_count(message));
      model_offset = (model_offset + 32'(32 * beats)) % RING_SIZE;
      checked_sent++;
    end
  endtask

  function automatic int written_count(int message);
    int count;
    count = 0;
    for (int w = 0; w < plan_words[message]; w++)
      if (plan_written[message][w])
        count++;
    return count;
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Waits for every completion, then lets stray beats show before the check.
  task automatic traffic_wait(string what);
    int waited;
    int errored;
    waited = 0;
    while (seen_done < plan_count && waited < 40000) begin
      wait_clk(1);
      waited++;
    end
    if (seen_done < plan_count)
      fail($sformatf("%s: %0d of %0d completions, %0d of %0d beats taken", what, seen_done,
                     plan_count, beat_next, beat_count));
    wait_clk(40);
    check_results(what);
    if (seen_done != checked_sent || seen_writes != checked_writes)
      fail($sformatf("%s: %0d completions and %0d write beats beyond the expected ones", what,
                     seen_done - checked_sent, seen_writes - checked_writes));
    errored = 0;
    for (int m = 0; m < plan_count; m++)
      if (plan_status[m] != STATUS_OK)
        errored++;
    reg_expect(REG_MSG_COUNT, {16'(errored), 16'(plan_count)}, {what, ", MSG_COUNT"});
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
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // In both runs an errored message fills the arena with string words and
  // ends with error 6. The next message follows it on ingress with no gap, so
  // its root object waits for the released words and lands on them.
  //
  // whole_arena: the errored message starts at ring word 0, and the next
  // object of 2,047 words has 12 of its 24 fields written, spread over it.
  //
  // busy_bank: a message of 600 words moves the errored one to ring word 600,
  // so its region wraps. The next object of 1,536 words is drained while the
  // message behind it writes one bank in every other decode cycle, and the
  // drain reads that bank in the cycles between. A release that comes before
  // the map clear has finished leaves the clear, which takes only free bank
  // cycles, behind the drain, which then reaches words still marked written.

  localparam int SPREAD_FIELDS = 24;
  localparam int RUN_GROUPS    = 900;

  task automatic run_whole_arena();
    void'(errored_message("errored"));
    void'(sparse_message("whole", TYPE_WHOLE, SPREAD_FIELDS));
  endtask

  task automatic run_busy_bank();
    void'(sparse_message("lead", TYPE_LEAD, SPREAD_FIELDS));
    void'(errored_message("errored"));
    void'(sparse_message("sparse", TYPE_SPARSE, SPREAD_FIELDS));
    void'(run_message("run", RUN_GROUPS, lanes));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  int stale;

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
    cycle = 0;
    beat_count = 0;
    beat_next = 0;
    ingress_taken = 1'b0;
    seen_writes = 0;
    seen_done = 0;
    write_waiting = 1'b0;
    stream_used = 0;
    plan_count = 0;
    arena_next = 0;
    checked_sent = 0;
    checked_writes = 0;
    model_offset = 32'd0;
    unwritten_misses = 0;
    written_misses = 0;
    errored_done = 0;
    lanes = 0;
    error_count = 0;
    random_state = 32'h7A41_0C93;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "whole_arena";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    foreach (type_image[i])
      type_image[i] = 64'd0;
    foreach (desc_image[i])
      desc_image[i] = 64'd0;
    foreach (errored_wrote[i])
      errored_wrote[i] = 1'b0;
    define_type(TYPE_ERRORED, 4, 8'h20);
    define_field(TYPE_ERRORED, 1, KIND_STRING, 1, 0);
    define_field(TYPE_ERRORED, 2, KIND_UINT, 2, 1);
    define_spread(TYPE_WHOLE, WHOLE_SIZE, 8'h40, SPREAD_FIELDS);
    define_spread(TYPE_SPARSE, SPARSE_SIZE, 8'h60, SPREAD_FIELDS);
    define_spread(TYPE_LEAD, LEAD_SIZE, 8'h80, SPREAD_FIELDS);
    define_type(TYPE_RUN, RUN_SIZE, 8'hA0);
    define_field(TYPE_RUN, 1, KIND_UINT, RUN_SLOT, 0);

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
    setup();

    case (test_name)
      "whole_arena": run_whole_arena();
      "busy_bank":   run_busy_bank();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (plan_count > 0) begin
      reg_write_word(REG_CTRL, 32'h1);
      traffic_wait(test_name);
      stale = 0;
      for (int m = 0; m < plan_count; m++)
        if (plan_status[m] == STATUS_OK)
          stale += plan_stale[m];
      $display("%0d messages, %0d write beats, %0d unwritten words over errored words, %0d unwritten and %0d written words drained wrong",
               plan_count, seen_writes, stale, unwritten_misses, written_misses);
    end
    finish_bench();
  end

  initial begin
    #(400000.0);
    fail("watchdog: test still running after 400 us");
    finish_bench();
  end

endmodule
