// ----------------------------------------------------------------------------
// dser_readback_tb.sv  Testbench of the presence read-back at frame pops
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dser_readback_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int MAX_BEATS    = 256;
  localparam int MAX_MESSAGES = 8;
  localparam int MAX_SENT     = 16;
  localparam int MAX_DEPTH    = 16;
  localparam int MAX_BYTES    = 256;
  localparam int MAX_WORDS    = 1024;
  localparam int MAX_SEEN     = 4096;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_ERROR        = 16'h0003;
  localparam logic [15:0] REG_DEST_BASE    = 16'h0008;
  localparam logic [15:0] REG_DEST_SIZE    = 16'h0009;
  localparam logic [15:0] REG_DEST_OFFSET  = 16'h000B;
  localparam logic [15:0] REG_MSG_COUNT    = 16'h000C;
  localparam logic [15:0] REG_PERF_LCYCLES = 16'h0015;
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
  localparam int KIND_STRING  = 4;
  localparam int KIND_MESSAGE = 5;

  localparam int TYPE_FILLER  = 127;
  localparam int FILLER_SIZE  = 2047;
  localparam int LAST_TYPE    = 47;

  localparam int READY_OPEN = 0;
  localparam int READY_HELD = 1;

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
  // Chain messages
  // --------------------------------------------------------------------------
  // A chain nests children to the given depth, each child the only field of
  // its parent, so that every frame ends at one offset. The innermost child
  // holds an empty string. The root takes its chains in field 1, with an
  // 8-byte string in field 3 between two chains, and ends with a varint in
  // field 2. Every object of a message has one size. A child takes its field
  // at slot 1 and presence bit 0, and the root's fields 1 to 3 take slots 1
  // to 3 and presence bits 0 to 2.

  string       plan_name   [0:MAX_MESSAGES-1];
  int          plan_chains [0:MAX_MESSAGES-1];
  int          plan_depth  [0:MAX_MESSAGES-1];
  int          plan_type   [0:MAX_MESSAGES-1];
  int          plan_words  [0:MAX_MESSAGES-1];
  int          plan_bytes  [0:MAX_MESSAGES-1];
  logic [7:0]  plan_byte   [0:MAX_MESSAGES-1][0:MAX_BYTES-1];
  logic [63:0] plan_word   [0:MAX_MESSAGES-1][0:MAX_WORDS-1];
  int          plan_count;
  int          type_count;

  function automatic void put_byte(int message, logic [7:0] value);
    plan_byte[message][plan_bytes[message]] = value;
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

  function automatic void plan_message(string name, int chains, int depth, int object_size);
    int          message;
    int          root_type;
    int          level_type;
    int          level_base;
    int          bump;
    logic [63:0] value;
    message = plan_count;
    if (message >= MAX_MESSAGES || chains < 1 || depth < 1 || depth > MAX_DEPTH
        || object_size < 4 || type_count + depth + 1 > LAST_TYPE
        || object_size + chains * (depth * object_size + 1) > MAX_WORDS
        || chains * (2 * depth + 12) + 11 > MAX_BYTES)
      $fatal(1, "message %s does not fit the plan", name);
    root_type = type_count + 1;
    type_count += depth + 1;
    plan_name[message] = name;
    plan_chains[message] = chains;
    plan_depth[message] = depth;
    plan_type[message] = root_type;
    plan_bytes[message] = 0;
    for (int w = 0; w < MAX_WORDS; w++)
      plan_word[message][w] = 64'd0;

    // types and descriptors, level 0 being the root
    for (int level = 0; level <= depth; level++) begin
      level_type = root_type + level;
      define_type(level_type, object_size, 8'(4 * level_type));
      if (level < depth)
        define_field(level_type, 1, KIND_MESSAGE, 1, 0, level_type + 1);
      else
        define_field(level_type, 1, KIND_STRING, 1, 0, 0);
    end
    define_field(root_type, 2, KIND_UINT, 2, 1, 0);
    define_field(root_type, 3, KIND_STRING, 3, 2, 0);

    // chains, each level a LEN tag of field 1 and the length of the rest
    bump = object_size;
    plan_word[message][0] = 64'd1;
    for (int chain = 0; chain < chains; chain++) begin
      if (chain > 0) begin
        value = random_word();
        put_byte(message, 8'h1A);
        put_byte(message, 8'd8);
        for (int b = 0; b < 8; b++)
          put_byte(message, value[8 * b +: 8]);
        plan_word[message][0] |= 64'd4;
        plan_word[message][3] = {32'(8 * bump), 32'd8};
        plan_word[message][bump] = value;
        bump++;
      end
      for (int level = 0; level < depth; level++) begin
        put_byte(message, 8'h0A);
        put_byte(message, 8'(2 * (depth - level)));
      end
      put_byte(message, 8'h0A);
      put_byte(message, 8'h00);
      plan_word[message][1] = {32'(8 * bump), 32'(8 * object_size)};
      for (int level = 1; level <= depth; level++) begin
        level_base = bump + (level - 1) * object_size;
        plan_word[message][level_base] = 64'd1;
        if (level < depth)
          plan_word[message][level_base + 1] = {32'(8 * (level_base + object_size)),
                                                32'(8 * object_size)};
        else
          plan_word[message][level_base + 1] = {32'(8 * (bump + depth * object_size)), 32'd0};
      end
      bump += depth * object_size;
    end

    value = random_word();
    put_byte(message, 8'h10);
    put_varint(message, value);
    plan_word[message][0] |= 64'd2;
    plan_word[message][2] = value;
    plan_words[message] = bump;
    plan_count++;
  endfunction

  // --------------------------------------------------------------------------
  // Messages sent and expected results
  // --------------------------------------------------------------------------
  // Each message goes behind a filler whose object holds all but one word of
  // the arena. With wr_ready held low the message cannot be allocated, so its
  // beats wait in the byte buffer, and once the filler drains it is decoded
  // with every beat at hand.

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
    return sent_plan[sent] < 0 ? FILLER_SIZE : plan_words[sent_plan[sent]];
  endfunction

  function automatic int sent_type(int sent);
    return sent_plan[sent] < 0 ? TYPE_FILLER : plan_type[sent_plan[sent]];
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
    int           beats;
    int           size;
    logic [31:0]  address;
    logic [31:0]  mask;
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

  task automatic run_message(input int message, output int len_cycles);
    logic [31:0] cycles;
    logic [31:0] messages;
    int          polls;

    write_mode = READY_HELD;
    reg_write_word(REG_PERF_CLEAR, 32'h1);
    queue_beats(-1, TYPE_FILLER);
    queue_beats(message, plan_type[message]);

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

    reg_read_word(REG_PERF_LCYCLES, cycles);
    reg_read_word(REG_PERF_MSGS, messages);
    if (messages != 32'd1)
      fail($sformatf("%s: PERF counts %0d messages, expected 1", plan_name[message], messages));
    len_cycles = int'(cycles);
    $display("message %s: %0d chains of depth %0d, %0d region words, %0d LEN cycles",
             plan_name[message], plan_chains[message], plan_depth[message], plan_words[message],
             len_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // A pop's read-back of the parent's presence word waits only for a queued
  // write of that word. In a chain every pop but the last is followed by the
  // next pop, which waits for that read-back, and the LEN count of the empty
  // string runs from the innermost child to the next field of the root, so
  // it spans every such wait. At each pop the child's own presence word has
  // just been queued. With objects of 8 words it lies in the bank of the
  // parent's word 0, one row on, and with 9 words in the next bank. The two
  // messages of a pair must therefore take the same LEN cycles.
  //
  // Inside a chain of 8-word objects the pushes and pops write only presence
  // words to the chain's bank, so the 7 waited pops of a chain of depth 8
  // queue their writes in 7 entries in a row, which covers every entry of
  // the bank's queue. The 8-byte string between two chains takes one word,
  // so the 8 chains of the sweep lie in 8 banks.
  //
  // The bound on each message was measured on the RTL with two and three
  // lanes. A chain of depth 1 takes 7 LEN cycles, and each further level 8
  // (3 for its LEN field and 5 from one pop to the next). Each string between
  // two chains takes 3.

  localparam int FIRST_LEVEL_CYCLES = 7;
  localparam int LEVEL_CYCLES       = 8;
  localparam int STRING_CYCLES      = 3;

  function automatic void plan_pair(string name, int chains, int depth);
    plan_message($sformatf("%s_same_bank", name), chains, depth, 8);
    plan_message($sformatf("%s_next_bank", name), chains, depth, 9);
  endfunction

  task automatic run_pair(int first);
    int same_bank;
    int next_bank;
    int bound;
    run_message(first, same_bank);
    run_message(first + 1, next_bank);
    bound = plan_chains[first] * (FIRST_LEVEL_CYCLES + LEVEL_CYCLES * (plan_depth[first] - 1))
            + (plan_chains[first] - 1) * STRING_CYCLES;
    if (same_bank != next_bank)
      fail($sformatf("%s: %0d LEN cycles with each child's word 0 in its parent's bank, %0d with it in the next bank, where a read-back waits only for its own word",
                     plan_name[first], same_bank, next_bank));
    if (same_bank > bound || next_bank > bound)
      fail($sformatf("%s: %0d and %0d LEN cycles, above the bound of %0d", plan_name[first],
                     same_bank, next_bank, bound));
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
    type_count = 0;
    lanes = 0;
    error_count = 0;
    random_state = 32'h5E3A_91C7;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "chains";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    foreach (type_image[i])
      type_image[i] = 64'd0;
    foreach (desc_image[i])
      desc_image[i] = 64'd0;
    define_type(TYPE_FILLER, FILLER_SIZE, 8'hC0);
    define_field(TYPE_FILLER, 1, KIND_UINT, 1, 0, 0);
    define_field(TYPE_FILLER, 2, KIND_UINT, FILLER_SIZE - 1, 63, 0);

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
      "chains": begin
        plan_pair("depth_1", 1, 1);
        plan_pair("depth_2", 1, 2);
        plan_pair("sweep", 8, 8);
        setup();
        for (int m = 0; m < plan_count; m += 2)
          run_pair(m);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin
    #(200000.0);
    fail("watchdog: test still running after 200 us");
    finish_bench();
  end

endmodule
