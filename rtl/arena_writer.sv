// ----------------------------------------------------------------------------
// arena_writer.sv  Arena bank queues, ports, word map and release
// ----------------------------------------------------------------------------

module arena_writer #(
  parameter int DECODE_LANES = 2
) (
  input  logic             clk,
  input  logic             rst,

  // Word writes from the decoder
  input  logic [3:0]       aw_valid,
  input  logic [3:0][10:0] aw_addr,
  input  logic [3:0][63:0] aw_data,
  output logic             aw_ready,
  input  logic [11:0]      alloc_ptr,
  output logic [11:0]      release_ptr,

  // Presence word read-back
  input  logic             pr_req,
  input  logic [10:0]      pr_addr,
  output logic             pr_valid,
  output logic [63:0]      pr_data,

  // Finished messages
  input  logic             msg_end_valid,
  input  logic [10:0]      msg_end_start,
  input  logic [11:0]      msg_end_words,
  input  logic [3:0]       msg_end_status,
  input  logic [6:0]       msg_end_type,
  output logic             msg_end_ready,

  // Drain side
  output logic             head_valid,
  output logic [10:2]      head_start,
  output logic [11:0]      head_words,
  output logic [3:0]       head_status,
  output logic [6:0]       head_type,
  input  logic             head_take,
  input  logic             release_good,
  input  logic [7:0]       drain_req,
  input  logic [7:0][7:0]  drain_row,
  output logic [7:0]       drain_grant,
  output logic [7:0]       drain_word_written,
  input  logic             drain_idle,
  output logic             arena_empty,

  // Arena banks
  output logic [7:0]       arena_ce,
  output logic [7:0]       arena_we,
  output logic [7:0][7:0]  arena_addr,
  output logic [7:0][63:0] arena_wdata,
  input  logic [7:0][63:0] arena_rdata
);

  // With three lanes a scalar cycle can put all three slot writes on one
  // bank, so each queue takes three writes a cycle. Six entries leave the
  // workload's scalar messages without a hold cycle, where five give one
  // (scripts/bank_conflicts.py).
  localparam int BANKS    = 8;
  localparam int ROWS     = 256;
  localparam int ACCEPT   = (DECODE_LANES == 3) ? 3 : 2;
  localparam int ENTRIES  = (DECODE_LANES == 3) ? 6 : 4;
  localparam int MESSAGES = 4;

  // ---------------------------------------------------------------------------
  // Write steering
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][3:0]  slot_match;
  logic [BANKS-1:0][3:0]  first_slot;
  logic [BANKS-1:0][3:0]  second_slot;
  logic [BANKS-1:0][3:0]  third_slot;
  logic [BANKS-1:0]       has_first;
  logic [BANKS-1:0]       has_second;
  logic [BANKS-1:0]       has_third;
  logic [BANKS-1:0][7:0]  first_row;
  logic [BANKS-1:0][63:0] first_data;
  logic [BANKS-1:0][7:0]  second_row;
  logic [BANKS-1:0][63:0] second_data;
  logic [BANKS-1:0][7:0]  third_row;
  logic [BANKS-1:0][63:0] third_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        slot_match[b][i] = aw_ready && aw_valid[i] && (aw_addr[i][2:0] == 3'(b));
      end
    end
  end

  if (DECODE_LANES == 2) begin : g_two_writes

    // At most two of the four writes go to one bank, so each bank sees a first
    // and a second write, the lower slot index first.
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        first_slot[b][0]  = slot_match[b][0];
        first_slot[b][1]  = slot_match[b][1] && !slot_match[b][0];
        first_slot[b][2]  = slot_match[b][2] && !(|slot_match[b][1:0]);
        first_slot[b][3]  = slot_match[b][3] && !(|slot_match[b][2:0]);
        second_slot[b][0] = 1'b0;
        second_slot[b][1] = slot_match[b][1] && slot_match[b][0];
        second_slot[b][2] = slot_match[b][2] && (|slot_match[b][1:0]);
        second_slot[b][3] = slot_match[b][3] && (|slot_match[b][2:0]);
        third_slot[b]     = '0;
      end
    end

  end else begin : g_three_writes

    // At most three of the four writes go to one bank: the three lane slots of
    // a scalar cycle. The four words of a string copy are consecutive, so they
    // fall on four banks. Writes are ranked by slot index, lowest first.
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        first_slot[b][0]  = slot_match[b][0];
        first_slot[b][1]  = slot_match[b][1] && !slot_match[b][0];
        first_slot[b][2]  = slot_match[b][2] && !(|slot_match[b][1:0]);
        first_slot[b][3]  = slot_match[b][3] && !(|slot_match[b][2:0]);
        second_slot[b][0] = 1'b0;
        second_slot[b][1] = slot_match[b][1] && slot_match[b][0];
        second_slot[b][2] = slot_match[b][2] && (slot_match[b][1] != slot_match[b][0]);
        second_slot[b][3] = slot_match[b][3] && (^slot_match[b][2:0]) && !(&slot_match[b][2:0]);
        third_slot[b][0]  = 1'b0;
        third_slot[b][1]  = 1'b0;
        third_slot[b][2]  = slot_match[b][2] && (&slot_match[b][1:0]);
        third_slot[b][3]  = slot_match[b][3] && ((slot_match[b][0] && slot_match[b][1])
                                                 || (slot_match[b][0] && slot_match[b][2])
                                                 || (slot_match[b][1] && slot_match[b][2]));
      end
    end

  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_first[b]  = |first_slot[b];
      has_second[b] = |second_slot[b];
      has_third[b]  = |third_slot[b];

      first_row[b]   = '0;
      first_data[b]  = '0;
      second_row[b]  = '0;
      second_data[b] = '0;
      third_row[b]   = '0;
      third_data[b]  = '0;
      for (int i = 0; i < 4; i++) begin
        if (first_slot[b][i]) begin
          first_row[b]  = first_row[b]  | aw_addr[i][10:3];
          first_data[b] = first_data[b] | aw_data[i];
        end
        if (second_slot[b][i]) begin
          second_row[b]  = second_row[b]  | aw_addr[i][10:3];
          second_data[b] = second_data[b] | aw_data[i];
        end
        if (third_slot[b][i]) begin
          third_row[b]  = third_row[b]  | aw_addr[i][10:3];
          third_data[b] = third_data[b] | aw_data[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write queues
  // ---------------------------------------------------------------------------

  // ENTRIES a bank, read and written through one-hot pointers. The head
  // entry drives the bank in the cycle after it is queued.
  logic [BANKS-1:0][ENTRIES-1:0][7:0]  queue_row;
  logic [BANKS-1:0][ENTRIES-1:0][63:0] queue_data;
  logic [BANKS-1:0][ENTRIES-1:0]       queue_head;
  logic [BANKS-1:0][ENTRIES-1:0]       queue_tail;
  logic [BANKS-1:0][2:0]               queue_count;
  logic [BANKS-1:0][ENTRIES-1:0]       queue_held;
  logic [BANKS-1:0]                    queue_write;
  logic [BANKS-1:0][7:0]               head_row;
  logic [BANKS-1:0][63:0]              head_data;
  logic [BANKS-1:0]                    pr_issue;

  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] pointer);
    return {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_write[b] = (queue_count[b] != 3'd0) && !pr_issue[b];
      head_row[b]    = '0;
      head_data[b]   = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (queue_head[b][e]) begin
          head_row[b]  = head_row[b]  | queue_row[b][e];
          head_data[b] = head_data[b] | queue_data[b][e];
        end
      end
    end
  end

  // Entries in use, from the head on
  if (DECODE_LANES == 2) begin : g_four_entries

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        case (queue_count[b])
          3'd0:    queue_held[b] = '0;
          3'd1:    queue_held[b] = queue_head[b];
          3'd2:    queue_held[b] = queue_head[b] | rotate(queue_head[b]);
          3'd3:    queue_held[b] = ~queue_tail[b];
          default: queue_held[b] = '1;
        endcase
      end
    end

  end else begin : g_six_entries

    logic [BANKS-1:0][ENTRIES-1:0] queue_span;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        queue_held[b] = '0;
        queue_span[b] = queue_head[b];
        for (int k = 0; k < ENTRIES; k++) begin
          if (3'(k) < queue_count[b]) begin
            queue_held[b] = queue_held[b] | queue_span[b];
          end
          queue_span[b] = rotate(queue_span[b]);
        end
      end
    end

  end

  logic [BANKS-1:0][ENTRIES-1:0] queue_tail_second;
  logic [BANKS-1:0][ENTRIES-1:0] queue_tail_third;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_tail_second[b] = rotate(queue_tail[b]);
      queue_tail_third[b]  = rotate(queue_tail_second[b]);
    end
  end

  // Entry clocks
  logic [BANKS-1:0][ENTRIES-1:0] queue_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        queue_load[b][e] = (has_first[b] && queue_tail[b][e])
                           || (has_second[b] && queue_tail_second[b][e])
                           || (has_third[b] && queue_tail_third[b][e]);
      end
    end
  end

  // An entry loads only at one of the tail positions, and the writes fill
  // them in order, so the tail pointers alone select the write. The entries
  // have no reset, so their gates take no reset term.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic        entry_clk;
      logic [7:0]  row;
      logic [63:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_load[b][e]),
        .test_enable (1'b0),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (queue_tail[b][e]) begin
          row  <= first_row[b];
          data <= first_data[b];
        end else if (DECODE_LANES == 2 || queue_tail_second[b][e]) begin
          row  <= second_row[b];
          data <= second_data[b];
        end else begin
          row  <= third_row[b];
          data <= third_data[b];
        end
      end

      assign queue_row[b][e]  = row;
      assign queue_data[b][e] = data;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        queue_head[b]  <= ENTRIES'(1);
        queue_tail[b]  <= ENTRIES'(1);
        queue_count[b] <= 3'd0;
      end else begin
        if (queue_write[b]) begin
          queue_head[b] <= rotate(queue_head[b]);
        end
        if (has_third[b]) begin
          queue_tail[b] <= rotate(queue_tail_third[b]);
        end else if (has_second[b]) begin
          queue_tail[b] <= rotate(queue_tail_second[b]);
        end else if (has_first[b]) begin
          queue_tail[b] <= rotate(queue_tail[b]);
        end
        queue_count[b] <= queue_count[b] + {2'b0, has_first[b]} + {2'b0, has_second[b]}
                          + {2'b0, has_third[b]} - {2'b0, queue_write[b]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Presence read-back
  // ---------------------------------------------------------------------------

  // The read waits while a queued entry holds its word, so it returns the
  // newest write. Otherwise it takes the bank ahead of the queue head for one
  // cycle, which the ready rule below allows for.
  logic        pr_active;
  logic [10:0] pr_word;
  logic [2:0]  pr_bank;
  logic        pr_queued;
  logic        pr_issue_any;
  logic        pr_return;
  logic [2:0]  pr_return_bank;

  assign pr_bank = pr_word[2:0];

  always_comb begin
    pr_queued = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (pr_bank == 3'(b) && queue_held[b][e] && queue_row[b][e] == pr_word[10:3]) begin
          pr_queued = 1'b1;
        end
      end
    end
    pr_issue_any = pr_active && !pr_queued;
    for (int b = 0; b < BANKS; b++) begin
      pr_issue[b] = pr_issue_any && (pr_bank == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pr_active <= 1'b0;
      pr_return <= 1'b0;
    end else begin
      if (pr_req) begin
        pr_active <= 1'b1;
      end else if (pr_issue_any) begin
        pr_active <= 1'b0;
      end
      pr_return <= pr_issue_any;
    end
  end

  // No reset, since the address is read only under pr_active or pr_return.
  always_ff @(posedge clk) begin
    if (pr_req) begin
      pr_word <= pr_addr;
    end
    pr_return_bank <= pr_bank;
  end

  // ---------------------------------------------------------------------------
  // Errored message walk
  // ---------------------------------------------------------------------------

  logic             walk_active;
  logic [10:0]      walk_word;
  logic [11:0]      walk_left;
  logic [BANKS-1:0] walk_done;
  logic [3:0]       walk_span;
  logic [3:0]       walk_count;
  logic [BANKS-1:0] walk_mask;
  logic [BANKS-1:0] walk_grant;
  logic             walk_row_done;
  logic             walk_finish;

  always_comb begin
    walk_span  = 4'd8 - {1'b0, walk_word[2:0]};
    walk_count = (walk_left >= {8'd0, walk_span}) ? walk_span : walk_left[3:0];
    for (int b = 0; b < BANKS; b++) begin
      walk_mask[b] = walk_active && (4'(b) >= {1'b0, walk_word[2:0]})
                     && (4'(b) < {1'b0, walk_word[2:0]} + walk_count);
    end
    walk_grant    = walk_mask & ~walk_done & ~queue_write & ~pr_issue & ~drain_req;
    walk_row_done = walk_active && ((walk_mask & ~(walk_done | walk_grant)) == '0);
    walk_finish   = walk_active && (walk_left == 12'd0);
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  // Priority: presence read, queued write, drain read, walk clear. The drain
  // read and the walk clear use only cycles that decode leaves free.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_grant[b] = drain_req[b] && !queue_write[b] && !pr_issue[b];
      arena_ce[b]    = pr_issue[b] || queue_write[b] || drain_req[b];
      arena_we[b]    = queue_write[b];
      arena_wdata[b] = head_data[b];
      if (pr_issue[b]) begin
        arena_addr[b] = pr_word[10:3];
      end else if (queue_count[b] != 3'd0) begin
        arena_addr[b] = head_row[b];
      end else begin
        arena_addr[b] = drain_row[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Written-word map
  // ---------------------------------------------------------------------------

  // Each bank's map operation is registered and applied one cycle later. A
  // read samples its bit in that cycle, when the bank data arrives.
  logic [BANKS-1:0][ROWS-1:0] word_map;
  logic [BANKS-1:0]           map_change;
  logic [BANKS-1:0]           map_set;
  logic [BANKS-1:0]           map_drain;
  logic [BANKS-1:0][7:0]      map_row;
  logic [BANKS-1:0]           map_bit;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        map_change[b] <= 1'b0;
        map_set[b]    <= 1'b0;
        map_drain[b]  <= 1'b0;
      end else begin
        map_change[b] <= queue_write[b] || drain_grant[b] || walk_grant[b];
        map_set[b]    <= queue_write[b];
        map_drain[b]  <= drain_grant[b];
      end
    end
  end

  // No reset, since the row is read only under map_change, map_drain or
  // pr_return.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (walk_grant[b] && !drain_grant[b] && !queue_write[b]) begin
        map_row[b] <= walk_word[10:3];
      end else begin
        map_row[b] <= arena_addr[b];
      end
    end
  end


  // Reset goes through the row selects, so every bit needs only its select.
  logic [BANKS-1:0][ROWS-1:0] map_touch;
  logic [BANKS-1:0]           map_value;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      map_value[b]          = map_set[b] && !rst;
      map_bit[b]            = word_map[b][map_row[b]];
      drain_word_written[b] = map_drain[b] && map_bit[b];
      for (int r = 0; r < ROWS; r++) begin
        map_touch[b][r] = rst || (map_change[b] && map_row[b] == 8'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (map_touch[b][r]) begin
          word_map[b][r] <= map_value[b];
        end
      end
    end
  end

  // Presence data return
  always_ff @(posedge clk) begin
    if (rst) begin
      pr_valid <= 1'b0;
    end else begin
      pr_valid <= pr_return;
    end
  end

  logic pr_clk;

  clock_gate u_pr_gate (
    .clk         (clk),
    .enable      (pr_return),
    .test_enable (1'b0),
    .gated_clk   (pr_clk)
  );

  always_ff @(posedge pr_clk) begin
    pr_data <= map_bit[pr_return_bank] ? arena_rdata[pr_return_bank] : 64'd0;
  end

  // ---------------------------------------------------------------------------
  // Message queue
  // ---------------------------------------------------------------------------

  // Entries stay until released. The drain takes them in order at the take
  // pointer, and release follows at the release pointer.
  logic [MESSAGES-1:0][10:0] message_start;
  logic [MESSAGES-1:0][11:0] message_words;
  logic [MESSAGES-1:0][3:0]  message_status;
  logic [MESSAGES-1:0][6:0]  message_type;
  logic [2:0]                message_write;
  logic [2:0]                message_take;
  logic [2:0]                message_release;
  logic [2:0]                message_count;
  logic                      message_push;
  logic [2:0]                good_credit;
  logic [10:0]               release_start;
  logic [11:0]               release_words;
  logic                      release_taken;
  logic                      release_is_good;
  logic                      good_release;
  logic                      credit_used;
  logic                      walk_start;
  logic                      release_event;
  logic [10:0]               release_gap;
  logic [11:0]               release_rounded;

  assign message_push    = msg_end_valid && msg_end_ready;
  assign message_count   = message_write - message_release;

  assign head_valid      = message_take != message_write;
  assign head_start      = message_start[message_take[1:0]][10:2];
  assign head_words      = message_words[message_take[1:0]];
  assign head_status     = message_status[message_take[1:0]];
  assign head_type       = message_type[message_take[1:0]];

  assign release_start   = message_start[message_release[1:0]];
  assign release_words   = message_words[message_release[1:0]];
  assign release_taken   = message_release != message_take;
  assign release_is_good = message_status[message_release[1:0]] == 4'd0;
  assign good_release    = release_taken && release_is_good
                           && (good_credit != 3'd0 || release_words == 12'd0);
  assign credit_used     = good_release && release_words != 12'd0;
  assign walk_start      = release_taken && !release_is_good && !walk_active;
  assign release_event   = good_release || walk_finish;

  // Regions start 4-word aligned, so release moves to the aligned end.
  assign release_gap     = release_start - release_ptr[10:0];
  assign release_rounded = (release_words + 12'd3) & ~12'd3;

  for (genvar m = 0; m < MESSAGES; m++) begin : g_message
    logic        message_clk;
    logic [10:0] start;
    logic [11:0] words;
    logic [3:0]  status;
    logic [6:0]  root_type;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (message_push && message_write[1:0] == 2'(m)),
      .test_enable (1'b0),
      .gated_clk   (message_clk)
    );

    always_ff @(posedge message_clk) begin
      start     <= msg_end_start;
      words     <= msg_end_words;
      status    <= msg_end_status;
      root_type <= msg_end_type;
    end

    assign message_start[m]  = start;
    assign message_words[m]  = words;
    assign message_status[m] = status;
    assign message_type[m]   = root_type;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_write   <= '0;
      message_take    <= '0;
      message_release <= '0;
      msg_end_ready   <= 1'b0;
      good_credit     <= '0;
      release_ptr     <= '0;
    end else begin
      if (message_push) begin
        message_write <= message_write + 3'd1;
      end
      if (head_take) begin
        message_take <= message_take + 3'd1;
      end
      if (release_event) begin
        message_release <= message_release + 3'd1;
        release_ptr     <= release_ptr + {1'b0, release_gap} + release_rounded;
      end
      msg_end_ready <= (message_count + {2'd0, message_push} - {2'd0, release_event})
                       < 3'(MESSAGES);
      good_credit   <= good_credit + {2'd0, release_good}
                       - {2'd0, credit_used};
    end
  end

  // Walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_word   <= '0;
      walk_left   <= '0;
      walk_done   <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_word   <= release_start;
      walk_left   <= release_words;
      walk_done   <= '0;
    end else if (walk_finish) begin
      walk_active <= 1'b0;
    end else if (walk_row_done) begin
      walk_word   <= {walk_word[10:3] + 8'd1, 3'd0};
      walk_left   <= walk_left - {8'd0, walk_count};
      walk_done   <= '0;
    end else begin
      walk_done   <= walk_done | walk_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and status
  // ---------------------------------------------------------------------------

  // A bank takes up to ACCEPT writes while its head leaves, so the entries
  // hold any accepted set when no more than ENTRIES - ACCEPT + 1 are queued
  // (three of four with two lanes). A presence read may hold the head for a
  // cycle, so its bank must then hold one fewer.
  logic [BANKS-1:0][2:0] queue_next;
  logic [BANKS-1:0]      room_read;
  logic [BANKS-1:0]      room_set;
  logic                  pr_next_active;
  logic [2:0]            pr_next_bank;
  logic [11:0]           alloc_aligned;
  logic                  queues_empty;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_next[b] = queue_count[b] + {2'b0, has_first[b]} + {2'b0, has_second[b]}
                      + {2'b0, has_third[b]} - {2'b0, queue_write[b]};
      room_set[b]   = queue_next[b] <= 3'(ENTRIES - ACCEPT + 1);
      room_read[b]  = queue_next[b] <= 3'(ENTRIES - ACCEPT);
    end
    pr_next_active = pr_req || (pr_active && !pr_issue_any);
    pr_next_bank   = pr_req ? pr_addr[2:0] : pr_bank;
    queues_empty   = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (queue_count[b] != 3'd0) begin
        queues_empty = 1'b0;
      end
    end
  end

  assign alloc_aligned = (alloc_ptr + 12'd3) & ~12'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready    <= 1'b0;
      arena_empty <= 1'b1;
    end else begin
      aw_ready    <= (&room_set) && !(pr_next_active && !room_read[pr_next_bank]);
      arena_empty <= (release_ptr == alloc_aligned) && (message_count == 3'd0) && queues_empty && !pr_active
                     && !walk_active && drain_idle;
    end
  end

endmodule
