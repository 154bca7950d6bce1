// ----------------------------------------------------------------------------
// field_decoder.sv  Next-field recurrence, LEN handling and allocation
// ----------------------------------------------------------------------------

module field_decoder #(
  parameter int DECODE_LANES = 2
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            enum_kind,

  // window from the ingress aligner
  input  logic                            win_valid,
  input  logic [256*DECODE_LANES-1:0]     win_data,
  input  logic [32*DECODE_LANES-1:0][3:0] win_len,
  input  logic [32*DECODE_LANES-1:0]      win_is_len,
  input  logic [32*DECODE_LANES-1:0][1:0] win_bad,
  input  logic [32*DECODE_LANES-1:0]      win_tag_bad,
  input  logic [63:0][6:0]                win_end2,
  input  logic                            win_last,
  input  logic [6:0]                      win_end,
  input  logic                            win_first,
  output logic                            win_advance,
  input  logic [6:0]                      msg_type,
  input  logic [3:0]                      msg_status,
  input  logic                            msg_status_valid,
  output logic                            msg_done,

  // descriptor lookup
  output logic [DECODE_LANES-1:0]         lookup_valid,
  output logic [DECODE_LANES-1:0][28:0]   lookup_field,
  output logic [6:0]                      lookup_type,
  output logic [7:0]                      lookup_seed,
  input  logic [DECODE_LANES-1:0]         match,
  input  logic [DECODE_LANES-1:0][2:0]    match_kind,
  input  logic [DECODE_LANES-1:0][10:0]   match_slot,
  input  logic [DECODE_LANES-1:0][5:0]    match_presence_bit,
  input  logic [6:0]                      match_nested_type,
  output logic                            type_read,
  output logic [6:0]                      type_read_index,
  input  logic                            type_entry_ok,
  input  logic [10:0]                     type_entry_size,
  input  logic [7:0]                      type_entry_seed,
  output logic                            table_enable,

  // frame stack
  output logic                            frame_clear,
  output logic                            frame_push,
  output logic [15:0]                     push_end,
  output logic [10:0]                     push_base,
  output logic [6:0]                      push_type,
  output logic [7:0]                      push_seed,
  output logic                            frame_pop,
  input  logic [15:0]                     top_end,
  input  logic [10:0]                     top_base,
  input  logic [6:0]                      top_type,
  input  logic [7:0]                      top_seed,
  input  logic [4:0]                      frame_depth,
  input  logic                            frame_full,

  // arena writer
  output logic [3:0]                      aw_valid,
  output logic [3:0][10:0]                aw_addr,
  output logic [3:0][63:0]                aw_data,
  input  logic                            aw_ready,
  output logic [11:0]                     alloc_ptr,
  input  logic [11:0]                     release_ptr,
  output logic                            pr_req,
  output logic [10:0]                     pr_addr,
  input  logic                            pr_valid,
  input  logic [63:0]                     pr_data,
  output logic                            msg_end_valid,
  output logic [10:0]                     msg_end_start,
  output logic [11:0]                     msg_end_words,
  output logic [3:0]                      msg_end_status,
  output logic [6:0]                      msg_end_type,
  input  logic                            msg_end_ready,

  // status and counters
  output logic                            decoder_idle,
  output logic [31:0]                     perf_scalar_fields,
  output logic [31:0]                     perf_scalar_cycles,
  output logic [31:0]                     perf_string_bytes,
  output logic [31:0]                     perf_string_cycles,
  output logic [31:0]                     perf_gap_cycles,
  output logic [31:0]                     perf_len_cycles,
  output logic [31:0]                     perf_messages,
  input  logic                            perf_clear
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------
  localparam logic [3:0] S_IDLE        = 4'd0;
  localparam logic [3:0] S_ROOT        = 4'd1;
  localparam logic [3:0] S_RUN         = 4'd2;
  localparam logic [3:0] S_PUSH_WAIT   = 4'd3;
  localparam logic [3:0] S_STRING_WAIT = 4'd4;
  localparam logic [3:0] S_COPY        = 4'd5;
  localparam logic [3:0] S_SKIP        = 4'd6;
  localparam logic [3:0] S_DISCARD     = 4'd7;
  localparam logic [3:0] S_END_WAIT    = 4'd8;
  localparam logic [3:0] S_END_SEND    = 4'd9;
  localparam logic [3:0] S_SETTLE      = 4'd10;

  localparam logic [3:0] E_FRAME  = 4'd4;
  localparam logic [3:0] E_DEPTH  = 4'd5;
  localparam logic [3:0] E_SIZE   = 4'd6;
  localparam logic [3:0] E_KIND   = 4'd7;
  localparam logic [3:0] E_SLOT   = 4'd8;
  localparam logic [3:0] E_TYPE   = 4'd9;

  // A window of one beat a lane, and the bits of a lane position in it
  localparam int WINDOW_BYTES  = 32 * DECODE_LANES;
  localparam int LANE_POSITION = (DECODE_LANES == 3) ? 7 : 6;

  if (DECODE_LANES != 2 && DECODE_LANES != 3) begin : g_lane_count
    dser_decode_lanes_must_be_2_or_3 u_stop ();
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [3:0]  state;
  logic [5:0]  position;
  logic [16:0] window_base;
  logic        len_wait;
  logic        push_pending;
  logic        presence_wait;
  logic        size_capture;

  // current frame
  logic [15:0] frame_end;
  logic [10:0] object_base;
  logic [10:0] object_size;
  logic [6:0]  object_type;
  logic [7:0]  object_seed;
  logic [63:0] presence;

  // frame end seen by the recurrence (the child's once a push is decided)
  logic [15:0] scope_end;
  logic        scope_open;
  logic [6:0]  end_limit;

  // end of the outermost child frame, checked against the message end
  logic [15:0] outer_end;
  logic        outer_late;
  logic        end_seen;

  // message and allocation
  logic [11:0] region_start;
  logic [11:0] alloc_count;
  logic [11:0] alloc_pointer;
  logic [3:0]  error_code;

  // decode and compare stages
  logic [DECODE_LANES-1:0] d_valid;
  logic                    d_is_len;
  logic [6:0]              d_start_rel;
  logic [16:0]             d_start_abs;
  logic [DECODE_LANES-1:0] c_valid;
  logic                    c_is_len;
  logic [6:0]              c_start_rel;
  logic [16:0]             c_start_abs;

  // skip, string copy and push
  logic [17:0] skip_distance;
  logic [3:0]  skip_code;
  logic [5:0]  copy_offset;
  logic [16:0] copy_remaining;
  logic [10:0] copy_pointer;
  logic [14:0] copy_words;
  logic        copy_started;
  logic        copy_more;
  logic [6:0]  copy_stop;
  logic [17:0] copy_end;
  logic [15:0] child_end;
  logic [10:0] child_slot;
  logic [5:0]  child_presence_bit;
  logic [6:0]  child_type;

  // outputs
  logic [3:0]                    aw_valid_q;
  logic [DECODE_LANES-1:0][10:0] aw_addr_q;
  logic [DECODE_LANES-1:0][63:0] aw_data_q;
  logic [3-DECODE_LANES:0][10:0] copy_addr_q;
  logic [3-DECODE_LANES:0][63:0] copy_data_q;
  logic                          pr_req_q;
  logic [10:0]                   pr_addr_q;
  logic                          msg_end_valid_q;
  logic [10:0]                   msg_end_start_q;
  logic [11:0]                   msg_end_words_q;
  logic [3:0]                    msg_end_status_q;
  logic [6:0]                    msg_end_type_q;
  logic                          msg_done_q;
  logic                          decoder_idle_q;

  // --------------------------------------------------------------------------
  // Write hold and free space
  // --------------------------------------------------------------------------
  logic        hold;
  logic        pipe_go;
  logic [11:0] free_words;

  assign hold       = (aw_valid_q != 4'b0) && !aw_ready;
  assign pipe_go    = !hold && (state == S_RUN) && !(c_valid[0] && c_is_len && !win_valid);
  assign free_words = 12'd2048 - (alloc_pointer - release_ptr);

  // --------------------------------------------------------------------------
  // Per-position field ends
  // --------------------------------------------------------------------------
  // Every position gets its field end and its checks against the frame end
  // and the message end in parallel, so the recurrence below is left with two
  // indexed lookups and a select.
  // Flags are read at lane 0's position only, which stays below byte 64.
  logic [6:0]                    tag_room;
  logic [67:0]                   tag_inside;
  logic [WINDOW_BYTES-1:0][6:0]  field_end;
  logic [WINDOW_BYTES-1:0]       in_scope;
  logic [WINDOW_BYTES-1:0]       fits;
  logic [63:0]                   tag_fits;
  logic [63:0][1:0]              flag_code;
  logic [WINDOW_BYTES-1:0]       candidate;
  logic [WINDOW_BYTES-1:0]       advance_ok;

  // With three lanes a field whose end lies past position 95 waits, so that
  // the position after a one-beat advance stays below 64. For the same reason
  // a field that ends the message at or past position 64 still advances the
  // window.
  always_comb begin
    tag_room = (win_last && win_end < end_limit) ? win_end : end_limit;
    for (int q = 0; q < 68; q++) begin
      tag_inside[q] = 7'(q) < tag_room;
    end
    for (int q = 0; q < WINDOW_BYTES; q++) begin
      field_end[q]  = 7'(q) + {3'b0, win_len[q]};
      in_scope[q]   = 7'(q) < end_limit && (!win_last || 7'(q) < win_end);
      fits[q]       = field_end[q] <= end_limit && (!win_last || field_end[q] <= win_end);
      candidate[q]  = !win_is_len[q] && win_bad[q] == 2'd0 && in_scope[q] && fits[q];
      advance_ok[q] = field_end[q] >= 7'd32 && (!win_last || field_end[q] < win_end);
      if (DECODE_LANES == 3) begin
        candidate[q]  = candidate[q] && field_end[q] < 7'd96;
        advance_ok[q] = advance_ok[q] || field_end[q] >= 7'd64;
      end
    end

    for (int q = 0; q < 64; q++) begin
      // The tag under a varint flag is the length less ten value bytes, so
      // it fits when its last byte is inside. Its test has its own decode of
      // the nearer end to keep load off the recurrence.
      tag_fits[q] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        if (win_len[q] == 4'(11 + k)) begin
          tag_fits[q] = tag_inside[q + k];
        end
      end

      // A flag counts only when the bytes it rests on are inside the frame
      // and the message, because a field cut off by either end is error 4.
      // A long varint that does not fit leaves the tag fault behind it.
      if (win_bad[q] != 2'd0 && fits[q]) begin
        flag_code[q] = win_bad[q];
      end else if (win_tag_bad[q] && tag_fits[q]) begin
        flag_code[q] = 2'd3;
      end else begin
        flag_code[q] = 2'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next-field recurrence
  // --------------------------------------------------------------------------
  logic [6:0]              next0;
  logic [6:0]              end2;
  logic                    take0;
  logic                    take1;
  logic [DECODE_LANES-1:0] lane_take;
  logic [1:0]              take_count;
  logic                    step_advance;
  logic [5:0]              step_position;
  logic                    lane0_len;
  logic       lane0_error;
  logic [3:0] lane0_code;
  logic       at_frame_end;
  logic       at_message_end;

  assign next0 = field_end[position];
  assign end2  = win_end2[position];
  assign take0 = candidate[position];

  if (DECODE_LANES == 3) begin : g_three_lanes

    // Lane 2 starts at the second-field end of the position, which the
    // aligner formed a stage ahead, so the step is two chained lookups.
    logic [6:0] next2;
    logic       take2;
    logic [6:0] step_end;

    assign next2 = field_end[end2];
    assign take1 = take0 && candidate[next0];
    assign take2 = take1 && candidate[end2];

    always_comb begin
      if (take2) begin
        step_end     = next2;
        step_advance = advance_ok[end2];
      end else if (take1) begin
        step_end     = end2;
        step_advance = advance_ok[next0];
      end else begin
        step_end     = next0;
        step_advance = advance_ok[position];
      end
    end

    assign step_position = step_advance ? 6'(step_end - 7'd32) : step_end[5:0];
    assign lane_take     = {take2, take1, 1'b1};
    assign take_count    = take2 ? 2'd3 : (take1 ? 2'd2 : 2'd1);

  end else begin : g_two_lanes

    logic [5:0] next1;
    logic [5:0] step_end;

    assign take1         = take0 && !next0[6] && candidate[next0[5:0]];
    assign next1         = field_end[next0[5:0]][5:0];
    assign step_end      = take1 ? next1 : next0[5:0];
    assign step_advance  = take1 ? advance_ok[next0[5:0]] : advance_ok[position];
    assign step_position = step_advance ? {1'b0, step_end[4:0]} : step_end;
    assign lane_take     = {take1, 1'b1};
    assign take_count    = take1 ? 2'd2 : 2'd1;

  end

  assign lane0_len      = in_scope[position] && win_is_len[position] && win_bad[position] == 2'd0
                       && fits[position];
  assign lane0_error    = in_scope[position] && (win_bad[position] != 2'd0 || !fits[position]);
  assign lane0_code     = flag_code[position] != 2'd0 ? {2'b0, flag_code[position]} : E_FRAME;
  assign at_frame_end   = scope_open && {1'b0, position} == end_limit;
  assign at_message_end = win_last && {1'b0, position} == win_end;

  function automatic logic advance_to(input logic [6:0] offset, input logic last,
                                      input logic [6:0] last_end);
    advance_to = offset >= 7'd32 && (!last || offset < last_end || (DECODE_LANES == 3 && offset >= 7'd64));
  endfunction

  // Position of a window offset after the advance that it decides
  function automatic logic [5:0] advanced_position(input logic [6:0] offset, input logic advance);
    if (DECODE_LANES == 3) begin
      advanced_position = advance ? 6'(offset - 7'd32) : offset[5:0];
    end else begin
      advanced_position = advance ? {1'b0, offset[4:0]} : offset[5:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [DECODE_LANES-1:0]       lane_load;
  logic [DECODE_LANES-1:0][28:0] lane_field;
  logic [DECODE_LANES-1:0][2:0]  lane_wire_type;
  logic [DECODE_LANES-1:0][63:0] lane_value;
  logic [DECODE_LANES-1:0][63:0] lane_zigzag;

  decode_lane #(
    .DECODE_LANES (DECODE_LANES)
  ) u_lane0 (
    .clk              (clk),
    .rst              (rst),
    .win_data         (win_data),
    .position         (LANE_POSITION'(position)),
    .load             (lane_load[0]),
    .advance          (lookup_valid[0]),
    .field_number     (lane_field[0]),
    .result_wire_type (lane_wire_type[0]),
    .result_value     (lane_value[0]),
    .result_zigzag    (lane_zigzag[0])
  );

  decode_lane #(
    .DECODE_LANES (DECODE_LANES)
  ) u_lane1 (
    .clk              (clk),
    .rst              (rst),
    .win_data         (win_data),
    .position         (next0[LANE_POSITION-1:0]),
    .load             (lane_load[1]),
    .advance          (lookup_valid[1]),
    .field_number     (lane_field[1]),
    .result_wire_type (lane_wire_type[1]),
    .result_value     (lane_value[1]),
    .result_zigzag    (lane_zigzag[1])
  );

  if (DECODE_LANES == 3) begin : g_lane2
    decode_lane #(
      .DECODE_LANES (DECODE_LANES)
    ) u_lane2 (
      .clk              (clk),
      .rst              (rst),
      .win_data         (win_data),
      .position         (end2),
      .load             (lane_load[2]),
      .advance          (lookup_valid[2]),
      .field_number     (lane_field[2]),
      .result_wire_type (lane_wire_type[2]),
      .result_value     (lane_value[2]),
      .result_zigzag    (lane_zigzag[2])
    );
  end

  assign lookup_valid = d_valid & {DECODE_LANES{pipe_go}};
  assign lookup_field = lane_field;
  assign lookup_type  = object_type;
  assign lookup_seed  = object_seed;

  // --------------------------------------------------------------------------
  // Compare stage checks
  // --------------------------------------------------------------------------
  logic [DECODE_LANES-1:0]      kind_ok;
  logic [DECODE_LANES-1:0]      slot_ok;
  logic [DECODE_LANES-1:0][3:0] lane_code;
  logic                         lane_fault;
  logic [3:0]                   fault_code;
  logic [DECODE_LANES-1:0]      overwritten;

  always_comb begin
    for (int l = 0; l < DECODE_LANES; l++) begin
      case (lane_wire_type[l])
        3'd0:    kind_ok[l] = match_kind[l] == 3'd0 || match_kind[l] == 3'd1 || (enum_kind && match_kind[l] == 3'd6);
        3'd1:    kind_ok[l] = match_kind[l] == 3'd3;
        3'd2:    kind_ok[l] = match_kind[l] == 3'd4 || match_kind[l] == 3'd5;
        3'd5:    kind_ok[l] = match_kind[l] == 3'd2;
        default: kind_ok[l] = 1'b0;
      endcase
      slot_ok[l] = match_slot[l] != 11'd0 && match_slot[l] < object_size;
      if (!match[l]) begin
        lane_code[l] = 4'd0;
      end else if (!kind_ok[l]) begin
        lane_code[l] = E_KIND;
      end else if (!slot_ok[l]) begin
        lane_code[l] = E_SLOT;
      end else begin
        lane_code[l] = 4'd0;
      end
    end

    // The first fault in field order ends the message.
    lane_fault = 1'b0;
    fault_code = 4'd0;
    for (int l = DECODE_LANES - 1; l >= 0; l--) begin
      if (c_valid[l] && lane_code[l] != 4'd0) begin
        lane_fault = 1'b1;
        fault_code = lane_code[l];
      end
    end

    // A later lane on the same slot leaves its value, so the earlier write is
    // dropped to spare the bank queue.
    for (int l = 0; l < DECODE_LANES; l++) begin
      overwritten[l] = 1'b0;
      for (int m = l + 1; m < DECODE_LANES; m++) begin
        if (c_valid[m] && match[m] && match_slot[m] == match_slot[l]) begin
          overwritten[l] = 1'b1;
        end
      end
    end
  end

  // LEN payload
  logic [63:0] length;
  logic        length_over;
  logic [17:0] payload_end;
  logic        payload_beyond;
  logic        payload_crosses;
  logic [17:0] payload_rel;
  logic        start_advance;
  logic [5:0]  start_position;
  logic [17:0] target_rel;
  logic [14:0] string_words;
  logic        string_over;
  logic [11:0] region_offset;

  assign length          = lane_value[0];
  assign length_over     = length[63:17] != 47'd0;
  assign payload_end     = {1'b0, c_start_abs} + {1'b0, length[16:0]};
  assign payload_beyond  = length_over || payload_end[17:16] != 2'b00;
  assign payload_crosses = payload_beyond || (frame_depth != 5'd0 && payload_end[15:0] > frame_end);
  assign payload_rel     = {11'b0, c_start_rel} + {1'b0, length[16:0]};
  assign start_advance   = advance_to(c_start_rel, win_last, win_end);
  assign start_position  = advanced_position(c_start_rel, start_advance);
  assign target_rel      = payload_rel - (start_advance ? 18'd32 : 18'd0);
  assign string_words    = 15'(({1'b0, length[16:0]} + 18'd7) >> 3);
  assign string_over     = {3'b0, alloc_count} + string_words > 15'd2048;
  assign region_offset   = alloc_pointer - region_start;

  // --------------------------------------------------------------------------
  // String copy data
  // --------------------------------------------------------------------------
  logic [255:0] copy_bytes;
  logic [5:0]   copy_count;
  logic [255:0] copy_masked;
  logic [3:0]   copy_word_valid;
  logic [16:0]  copy_left;

  // With three lanes a string can start past byte 31 of the window.
  if (DECODE_LANES == 3) begin : g_copy_wide
    assign copy_bytes = win_data[{copy_offset, 3'b000} +: 256];
  end else begin : g_copy
    assign copy_bytes = win_data[{1'b0, copy_offset[4:0], 3'b000} +: 256];
  end
  assign copy_count   = copy_more ? 6'd32 : copy_remaining[5:0];
  assign copy_left    = copy_remaining - 17'd32;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      copy_masked[8 * i +: 8] = (6'(i) < copy_count) ? copy_bytes[8 * i +: 8] : 8'd0;
    end
    for (int k = 0; k < 4; k++) begin
      copy_word_valid[k] = 6'(8 * k) < copy_count;
    end
  end

  // child end relative to the window, for a failed push
  logic [17:0] child_rel;

  assign child_rel = {2'b0, child_end} - {1'b0, window_base};

  // frame end relative to the window, with and without this cycle's advance
  logic [15:0] scope_end_next;
  logic        scope_open_next;
  logic [17:0] scope_rel;
  logic [17:0] scope_rel_advanced;
  logic [6:0]  limit_same;
  logic [6:0]  limit_advanced;

  assign scope_rel          = {2'b0, scope_end_next} - {1'b0, window_base};
  assign scope_rel_advanced = scope_rel - 18'd32;
  assign limit_same         = (scope_rel[17:7] != 11'd0) ? 7'd127 : scope_rel[6:0];
  assign limit_advanced     = (scope_rel_advanced[17:7] != 11'd0) ? 7'd127 : scope_rel_advanced[6:0];

  // outermost child frame against the message end, for an error inside it;
  // the compare with the message end is registered and used a cycle later,
  // because the discard stops the window at the last beat
  logic [16:0] outer_rel;
  logic        outer_crosses;
  logic        outer_inside;

  assign outer_rel     = {1'b0, outer_end} - window_base;
  assign outer_crosses = outer_rel[16:7] != 10'd0 || outer_rel[6:0] > win_end;
  assign outer_inside  = outer_rel <= 17'd64;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic [DECODE_LANES-1:0] d_valid_next;
  logic [DECODE_LANES-1:0] c_valid_next;

  logic [3:0]       state_next;
  logic [5:0]       position_next;
  logic             len_wait_next;
  logic             push_pending_next;
  logic             presence_wait_next;
  logic             size_capture_next;
  logic [15:0]      frame_end_next;
  logic [10:0]      object_base_next;
  logic [10:0]      object_size_next;
  logic [6:0]       object_type_next;
  logic [7:0]       object_seed_next;
  logic [63:0]      presence_next;
  logic [11:0]      region_start_next;
  logic [11:0]      alloc_count_next;
  logic [11:0]      alloc_pointer_next;
  logic [3:0]       error_code_next;
  logic             d_is_len_next;
  logic [6:0]       d_start_rel_next;
  logic [16:0]      d_start_abs_next;
  logic             c_is_len_next;
  logic [6:0]       c_start_rel_next;
  logic [16:0]      c_start_abs_next;
  logic [17:0]      skip_distance_next;
  logic [3:0]       skip_code_next;
  logic             copy_started_next;
  logic [3:0]       aw_new_valid;
  logic [3:0][10:0] aw_new_addr;
  logic [3:0][63:0] aw_new_data;
  logic             pr_req_next;
  logic [10:0]      pr_addr_next;
  logic             msg_end_valid_next;
  logic             msg_done_next;
  logic             message_start;
  logic             message_finish;
  logic             decode_cycle;
  logic [1:0]       fields_decoded;
  logic             len_decoded;
  logic             copy_cycle;
  logic [5:0]       copy_bytes_done;
  logic             abort;

  always_comb begin
    state_next              = state;
    position_next           = position;
    len_wait_next           = len_wait;
    push_pending_next       = push_pending;
    presence_wait_next      = presence_wait;
    size_capture_next       = 1'b0;
    frame_end_next          = frame_end;
    object_base_next        = object_base;
    object_size_next        = size_capture ? type_entry_size : object_size;
    object_type_next        = object_type;
    object_seed_next        = object_seed;
    presence_next           = presence;
    scope_end_next          = scope_end;
    scope_open_next         = scope_open;
    region_start_next       = region_start;
    alloc_count_next        = alloc_count;
    alloc_pointer_next      = alloc_pointer;
    error_code_next         = error_code;
    d_valid_next            = d_valid;
    d_is_len_next           = d_is_len;
    d_start_rel_next        = d_start_rel;
    d_start_abs_next        = d_start_abs;
    c_valid_next            = c_valid;
    c_is_len_next           = c_is_len;
    c_start_rel_next        = c_start_rel;
    c_start_abs_next        = c_start_abs;
    skip_distance_next      = skip_distance;
    skip_code_next          = skip_code;
    copy_started_next       = copy_started;
    aw_new_valid            = 4'b0;
    aw_new_addr             = '0;
    aw_new_data             = '0;
    pr_req_next             = 1'b0;
    pr_addr_next            = pr_addr_q;
    msg_end_valid_next      = msg_end_valid_q;
    msg_done_next           = 1'b0;
    win_advance             = 1'b0;
    lane_load               = '0;
    type_read               = 1'b0;
    type_read_index         = msg_type;
    frame_clear             = 1'b0;
    frame_push              = 1'b0;
    frame_pop               = 1'b0;
    message_start           = 1'b0;
    message_finish          = 1'b0;
    decode_cycle            = 1'b0;
    fields_decoded          = 2'd0;
    len_decoded             = 1'b0;
    copy_cycle              = 1'b0;
    copy_bytes_done         = 6'd0;
    abort                   = 1'b0;

    // ---- pipeline shift ----
    if (pipe_go) begin
      c_valid_next     = d_valid;
      c_is_len_next    = d_is_len;
      c_start_rel_next = d_start_rel;
      c_start_abs_next = d_start_abs;
      d_valid_next     = '0;
    end

    case (state)

      // ---- wait for a message ----
      S_IDLE: begin
        if ((win_valid && win_first) || (msg_status_valid && msg_status != 4'd0)) begin
          message_start      = 1'b1;
          frame_clear        = 1'b1;
          type_read          = 1'b1;
          position_next      = 6'd0;
          len_wait_next      = 1'b0;
          push_pending_next  = 1'b0;
          presence_wait_next = 1'b0;
          presence_next      = 64'd0;
          scope_open_next    = 1'b0;
          region_start_next  = alloc_pointer;
          alloc_count_next   = 12'd0;
          error_code_next    = 4'd0;
          d_valid_next       = '0;
          c_valid_next       = '0;
          state_next         = (win_valid && win_first) ? S_ROOT : S_END_WAIT;
        end
      end

      // ---- root type and root object ----
      S_ROOT: begin
        if (!type_entry_ok) begin
          error_code_next = E_TYPE;
          state_next      = S_DISCARD;
        end else if (free_words >= {1'b0, type_entry_size}) begin
          object_base_next   = alloc_pointer[10:0];
          object_size_next   = type_entry_size;
          object_type_next   = msg_type;
          object_seed_next   = type_entry_seed;
          alloc_pointer_next = alloc_pointer + {1'b0, type_entry_size};
          alloc_count_next   = {1'b0, type_entry_size};
          state_next         = S_RUN;
        end
      end

      // ---- field decode ----
      S_RUN: begin
        // recurrence stage
        if (win_valid && !hold && !len_wait) begin
          if (take0) begin
            lane_load      = lane_take;
            d_valid_next   = lane_take;
            d_is_len_next  = 1'b0;
            decode_cycle   = 1'b1;
            fields_decoded = take_count;
            win_advance    = step_advance;
            position_next  = step_position;
          end else if (lane0_len) begin
            lane_load        = DECODE_LANES'(1);
            d_valid_next     = DECODE_LANES'(1);
            d_is_len_next    = 1'b1;
            d_start_rel_next = next0;
            d_start_abs_next = window_base + {10'b0, next0};
            decode_cycle     = 1'b1;
            len_decoded      = 1'b1;
            len_wait_next    = 1'b1;
          end else if (d_valid == '0 && c_valid == '0 && !push_pending) begin
            // frame end, message end or a bad field, acted on once the
            // fields ahead of it have passed the compare stage
            if (lane0_error) begin
              error_code_next = lane0_code;
              state_next      = S_DISCARD;
            end else if (at_frame_end) begin
              if (!presence_wait) begin
                aw_new_valid[0]    = 1'b1;
                aw_new_addr[0]     = object_base;
                aw_new_data[0]     = presence;
                pr_req_next        = 1'b1;
                pr_addr_next       = top_base;
                type_read          = 1'b1;
                type_read_index    = top_type;
                frame_pop          = 1'b1;
                frame_end_next     = top_end;
                object_base_next   = top_base;
                object_type_next   = top_type;
                object_seed_next   = top_seed;
                presence_next      = 64'd0;
                presence_wait_next = 1'b1;
                size_capture_next  = 1'b1;
                scope_end_next     = top_end;
                scope_open_next    = frame_depth != 5'd1;
              end
            end else if (at_message_end && frame_depth == 5'd0) begin
              if (!presence_wait) begin
                aw_new_valid[0] = 1'b1;
                aw_new_addr[0]  = object_base;
                aw_new_data[0]  = presence;
                state_next      = S_END_WAIT;
              end
            end else begin
              error_code_next = E_FRAME;
              state_next      = S_DISCARD;
            end
          end
        end

        // push check, one cycle after the nested type was read; the child's
        // first field is already in the recurrence stage
        if (push_pending && !hold) begin
          push_pending_next = 1'b0;
          if (!type_entry_ok || {1'b0, alloc_count} + {2'b0, type_entry_size} > 13'd2048) begin
            d_valid_next     = '0;
            len_wait_next    = 1'b0;
            skip_distance_next = win_advance ? child_rel - 18'd32 : child_rel;
            skip_code_next   = type_entry_ok ? E_SIZE : E_TYPE;
            scope_end_next   = frame_end;
            scope_open_next  = frame_depth != 5'd0;
            state_next       = S_SKIP;
          end else if (free_words >= {1'b0, type_entry_size} && !presence_wait) begin
            aw_new_valid[1:0]  = 2'b11;
            aw_new_addr[0]     = object_base;
            aw_new_data[0]     = presence | (64'd1 << child_presence_bit);
            aw_new_addr[1]     = object_base + child_slot;
            aw_new_data[1]     = {17'b0, region_offset, 3'b000, 18'b0, type_entry_size, 3'b000};
            frame_push         = 1'b1;
            frame_end_next     = child_end;
            object_base_next   = alloc_pointer[10:0];
            object_size_next   = type_entry_size;
            object_type_next   = child_type;
            object_seed_next   = type_entry_seed;
            presence_next      = 64'd0;
            alloc_pointer_next = alloc_pointer + {1'b0, type_entry_size};
            alloc_count_next   = alloc_count + {1'b0, type_entry_size};
          end else begin
            state_next = S_PUSH_WAIT;
          end
        end

        // compare stage, scalar fields
        if (pipe_go && c_valid[0] && !c_is_len) begin
          if (lane_fault) begin
            error_code_next = fault_code;
            state_next      = S_DISCARD;
          end else begin
            for (int l = 0; l < DECODE_LANES; l++) begin
              if (c_valid[l] && match[l]) begin
                aw_new_valid[l] = !overwritten[l];
                aw_new_addr[l]  = object_base + match_slot[l];
                aw_new_data[l]  = (match_kind[l] == 3'd1) ? lane_zigzag[l] : lane_value[l];
                presence_next   = presence_next | (64'd1 << match_presence_bit[l]);
              end
            end
          end
        end

        // compare stage, LEN field
        // Kind, slot, depth, size and type errors of a LEN field are raised
        // only after its payload has been skipped, because a payload that
        // runs past the message end must give error 4 instead.
        if (pipe_go && c_valid[0] && c_is_len) begin
          type_read       = 1'b1;
          type_read_index = match_nested_type;
          len_wait_next   = 1'b0;
          win_advance     = start_advance;
          if (payload_crosses) begin
            error_code_next = E_FRAME;
            state_next      = S_DISCARD;
          end else begin
            position_next    = start_position;
            skip_distance_next = target_rel;
            skip_code_next   = 4'd0;
            if (!match[0]) begin
              if (target_rel > 18'd31) begin
                state_next = S_SKIP;
              end else begin
                position_next = target_rel[5:0];
              end
            end else if (!kind_ok[0]) begin
              skip_code_next = E_KIND;
              state_next     = S_SKIP;
            end else if (!slot_ok[0]) begin
              skip_code_next = E_SLOT;
              state_next     = S_SKIP;
            end else if (match_kind[0] == 3'd4) begin
              if (string_over) begin
                skip_code_next = E_SIZE;
                state_next     = S_SKIP;
              end else begin
                aw_new_valid[0]     = 1'b1;
                aw_new_addr[0]      = object_base + match_slot[0];
                aw_new_data[0]      = {17'b0, region_offset, 3'b000, length[31:0]};
                presence_next       = presence | (64'd1 << match_presence_bit[0]);
                copy_started_next   = 1'b0;
                if (length[16:0] == 17'd0) begin
                  state_next = S_RUN;
                end else if ({3'b0, free_words} >= string_words) begin
                  alloc_pointer_next = alloc_pointer + string_words[11:0];
                  alloc_count_next   = alloc_count + string_words[11:0];
                  state_next         = S_COPY;
                end else begin
                  state_next = S_STRING_WAIT;
                end
              end
            end else begin
              if (frame_full) begin
                skip_code_next = E_DEPTH;
                state_next     = S_SKIP;
              end else begin
                push_pending_next = 1'b1;
                scope_end_next    = payload_end[15:0];
                scope_open_next   = 1'b1;
              end
            end
          end
        end
      end

      // ---- child allocation waits for space ----
      S_PUSH_WAIT: begin
        if (!hold && free_words >= {1'b0, type_entry_size} && !presence_wait) begin
          aw_new_valid[1:0]  = 2'b11;
          aw_new_addr[0]     = object_base;
          aw_new_data[0]     = presence | (64'd1 << child_presence_bit);
          aw_new_addr[1]     = object_base + child_slot;
          aw_new_data[1]     = {17'b0, region_offset, 3'b000, 18'b0, type_entry_size, 3'b000};
          frame_push         = 1'b1;
          frame_end_next     = child_end;
          object_base_next   = alloc_pointer[10:0];
          object_size_next   = type_entry_size;
          object_type_next   = child_type;
          object_seed_next   = type_entry_seed;
          presence_next      = 64'd0;
          alloc_pointer_next = alloc_pointer + {1'b0, type_entry_size};
          alloc_count_next   = alloc_count + {1'b0, type_entry_size};
          state_next         = S_RUN;
        end
      end

      // ---- string allocation waits for space ----
      S_STRING_WAIT: begin
        if ({3'b0, free_words} >= copy_words) begin
          alloc_pointer_next = alloc_pointer + copy_words[11:0];
          alloc_count_next   = alloc_count + copy_words[11:0];
          state_next         = S_COPY;
        end
      end

      // ---- string copy, 32 bytes a cycle ----
      S_COPY: begin
        copy_cycle = copy_started;
        if (win_valid && !hold) begin
          if (win_last && copy_end > {11'b0, win_end}) begin
            error_code_next = E_FRAME;
            state_next      = S_DISCARD;
          end else begin
            copy_cycle        = 1'b1;
            copy_bytes_done   = copy_count;
            copy_started_next = 1'b1;
            for (int k = 0; k < 4; k++) begin
              aw_new_valid[k] = copy_word_valid[k];
              aw_new_addr[k]  = copy_pointer + 11'(k);
              aw_new_data[k]  = copy_masked[64 * k +: 64];
            end
            if (copy_more) begin
              win_advance = !win_last || win_end > 7'd32;
            end else begin
              win_advance   = advance_to(copy_stop, win_last, win_end);
              position_next = advanced_position(copy_stop, win_advance);
              state_next    = S_RUN;
            end
          end
        end
      end

      // ---- skip an unknown or failed LEN payload ----
      S_SKIP: begin
        if (win_valid && !hold) begin
          if (win_last && skip_distance > {11'b0, win_end}) begin
            error_code_next = E_FRAME;
            state_next      = S_DISCARD;
          end else if (skip_distance <= 18'd63) begin
            if (skip_code != 4'd0) begin
              error_code_next = skip_code;
              state_next      = S_DISCARD;
            end else begin
              win_advance   = advance_to(skip_distance[6:0], win_last, win_end);
              position_next = win_advance ? {1'b0, skip_distance[4:0]} : skip_distance[5:0];
              state_next    = S_RUN;
            end
          end else begin
            win_advance        = 1'b1;
            skip_distance_next = skip_distance - 18'd32;
          end
        end
      end

      // ---- drop the rest of an errored message ----
      // The window keeps moving until the ingress status is final, so a long
      // message cannot fill the byte buffer while the decoder waits.
      // An error inside a child frame waits for the message end first. The
      // child's LEN field comes earlier in byte order, so a child that runs
      // past the message end turns the error into error 4. Clearing the frame
      // stack marks the check as done.
      S_DISCARD: begin
        if (frame_depth != 5'd0) begin
          if (end_seen) begin
            frame_clear = 1'b1;
            if (outer_late) begin
              error_code_next = E_FRAME;
            end
          end else if (win_valid && !win_last && outer_inside) begin
            frame_clear = 1'b1;
          end else if (win_valid && !win_last) begin
            win_advance = 1'b1;
          end
        end else if (msg_status_valid) begin
          state_next = S_END_WAIT;
        end else if (win_valid && (!win_last || win_end > 7'd32)) begin
          win_advance = 1'b1;
        end
      end

      // ---- report the message ----
      S_END_WAIT: begin
        if (aw_valid_q == 4'b0 && !presence_wait && !pr_req_q && msg_status_valid) begin
          msg_end_valid_next = 1'b1;
          state_next         = S_END_SEND;
        end
      end

      S_END_SEND: begin
        if (msg_end_ready) begin
          msg_end_valid_next = 1'b0;
          msg_done_next      = 1'b1;
          message_finish     = 1'b1;
          alloc_pointer_next = (alloc_pointer + 12'd3) & ~12'd3;
          state_next         = S_SETTLE;
        end
      end

      // ---- the aligner moves to the next message ----
      // The window is looked at again one cycle after msg_done, once the
      // aligner shows the next message.
      default: begin
        state_next = S_IDLE;
      end

    endcase

    // ---- kill younger fields on an error ----
    if (state_next == S_DISCARD) begin
      d_valid_next      = '0;
      c_valid_next      = '0;
      len_wait_next     = 1'b0;
      push_pending_next = 1'b0;
    end

    // ---- presence read-back ----
    if (pr_valid) begin
      presence_next      = presence_next | pr_data;
      presence_wait_next = 1'b0;
    end

    // ---- ingress error ends the message at once ----
    if (msg_status_valid && msg_status != 4'd0 && state != S_IDLE && state != S_END_WAIT
        && state != S_END_SEND && state != S_SETTLE) begin
      abort             = 1'b1;
      state_next        = S_END_WAIT;
      d_valid_next      = '0;
      c_valid_next      = '0;
      len_wait_next     = 1'b0;
      push_pending_next = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= S_IDLE;
      position        <= '0;
      window_base     <= '0;
      len_wait        <= 1'b0;
      push_pending    <= 1'b0;
      presence_wait   <= 1'b0;
      size_capture    <= 1'b0;
      presence        <= '0;
      scope_open      <= 1'b0;
      end_limit       <= 7'd127;
      end_seen        <= 1'b0;
      alloc_count     <= '0;
      alloc_pointer   <= '0;
      d_valid         <= '0;
      d_is_len        <= 1'b0;
      c_valid         <= '0;
      c_is_len        <= 1'b0;
      skip_distance   <= '0;
      copy_started    <= 1'b0;
      pr_req_q        <= 1'b0;
      msg_end_valid_q <= 1'b0;
      msg_done_q      <= 1'b0;
      decoder_idle_q  <= 1'b1;
    end else begin
      state           <= state_next;
      position        <= position_next;
      window_base     <= message_start ? 17'd0 : window_base + (win_advance ? 17'd32 : 17'd0);
      len_wait        <= len_wait_next;
      push_pending    <= push_pending_next;
      presence_wait   <= presence_wait_next;
      size_capture    <= size_capture_next;
      presence        <= presence_next;
      scope_open      <= scope_open_next;
      end_seen        <= state == S_DISCARD && win_valid && win_last;
      if (!scope_open_next) begin
        end_limit <= 7'd127;
      end else begin
        end_limit <= win_advance ? limit_advanced : limit_same;
      end
      alloc_count     <= alloc_count_next;
      alloc_pointer   <= alloc_pointer_next;
      d_valid         <= d_valid_next;
      d_is_len        <= d_is_len_next;
      c_valid         <= c_valid_next;
      c_is_len        <= c_is_len_next;
      skip_distance   <= skip_distance_next;
      copy_started    <= copy_started_next;
      pr_req_q        <= pr_req_next;
      msg_end_valid_q <= msg_end_valid_next;
      msg_done_q      <= msg_done_next;
      decoder_idle_q  <= state_next == S_IDLE && !win_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // No reset: each register is loaded whole before the state, depth or valid
  // bit that reads it is set.
  always_ff @(posedge clk) begin
    frame_end          <= frame_end_next;
    object_base        <= object_base_next;
    object_size        <= object_size_next;
    object_type        <= object_type_next;
    object_seed        <= object_seed_next;
    scope_end          <= scope_end_next;
    if (frame_push && frame_depth == 5'd0) begin
      outer_end <= child_end;
    end
    outer_late         <= outer_crosses;
    region_start       <= region_start_next;
    error_code         <= error_code_next;
    d_start_rel        <= d_start_rel_next;
    d_start_abs        <= d_start_abs_next;
    c_start_rel        <= c_start_rel_next;
    c_start_abs        <= c_start_abs_next;
    skip_code          <= skip_code_next;
    pr_addr_q          <= pr_addr_next;
  end

  // --------------------------------------------------------------------------
  // LEN field and string copy registers
  // --------------------------------------------------------------------------
  logic len_compare;
  logic copy_step;
  logic len_clk;
  logic copy_clk;

  assign len_compare = pipe_go && c_valid[0] && c_is_len;
  assign copy_step   = state == S_COPY && win_valid && !hold;

  // Every LEN compare loads the child and string fields. Only a push reads
  // the child fields and only a string copy reads the string fields, both
  // before the next LEN compare.
  clock_gate u_len_gate (
    .clk         (clk),
    .enable      (len_compare || rst),
    .test_enable (1'b0),
    .gated_clk   (len_clk)
  );

  always_ff @(posedge len_clk) begin
    child_end          <= payload_end[15:0];
    child_slot         <= match_slot[0];
    child_presence_bit <= match_presence_bit[0];
    child_type         <= match_nested_type;
    copy_offset        <= start_position;
    copy_words         <= string_words;
  end

  // A LEN compare loads the start of a string copy, and each copy cycle steps
  // it on. What a LEN field of another kind, the last copy cycle or a failed
  // copy leaves behind is never read. The copy words above the last lane are
  // written by string copies alone, so they load here too.
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (len_compare || copy_step || rst),
    .test_enable (1'b0),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      copy_remaining <= '0;
      copy_pointer   <= '0;
      copy_end       <= '0;
    end else if (state == S_COPY) begin
      copy_remaining <= copy_left;
      copy_pointer   <= copy_pointer + 11'd4;
      copy_end       <= copy_end - 18'd32;
    end else begin
      copy_remaining <= length[16:0];
      copy_pointer   <= alloc_pointer[10:0];
      copy_end       <= {12'b0, start_position} + {1'b0, length[16:0]};
    end
  end

  always_ff @(posedge copy_clk) begin
    if (state == S_COPY) begin
      copy_more <= copy_remaining > 17'd64;
      copy_stop <= {1'b0, copy_offset} + ((copy_remaining > 17'd64) ? 7'd32 : {1'b0, copy_left[5:0]});
    end else begin
      copy_more <= length[16:0] > 17'd32;
      copy_stop <= {1'b0, start_position} + ((length[16:0] >= 17'd32) ? 7'd32 : {1'b0, length[5:0]});
    end
    copy_addr_q <= aw_new_addr[3:DECODE_LANES];
    copy_data_q <= aw_new_data[3:DECODE_LANES];
  end

  // --------------------------------------------------------------------------
  // Message report
  // --------------------------------------------------------------------------
  // The report is read with msg_end_valid. It loads in every cycle of
  // S_END_WAIT, the last of which raises msg_end_valid.
  logic report_clk;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (state == S_END_WAIT || rst),
    .test_enable (1'b0),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    msg_end_start_q  <= region_start[10:0];
    msg_end_words_q  <= alloc_count;
    msg_end_status_q <= (msg_status != 4'd0) ? msg_status : error_code;
    msg_end_type_q   <= msg_type;
  end

  // --------------------------------------------------------------------------
  // Arena write register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_q <= '0;
    end else if (!hold) begin
      aw_valid_q <= aw_new_valid;
    end
  end

  // address and data of the lane words, read with their valid bits
  always_ff @(posedge clk) begin
    if (!hold) begin
      aw_addr_q <= aw_new_addr[DECODE_LANES-1:0];
      aw_data_q <= aw_new_data[DECODE_LANES-1:0];
    end
  end

  assign aw_valid       = aw_valid_q;
  assign aw_addr        = {copy_addr_q, aw_addr_q};
  assign aw_data        = {copy_data_q, aw_data_q};
  assign alloc_ptr      = alloc_pointer;
  assign pr_req         = pr_req_q;
  assign pr_addr        = pr_addr_q;
  assign msg_end_valid  = msg_end_valid_q;
  assign msg_end_start  = msg_end_start_q;
  assign msg_end_words  = msg_end_words_q;
  assign msg_end_status = msg_end_status_q;
  assign msg_end_type   = msg_end_type_q;
  assign msg_done       = msg_done_q;
  assign decoder_idle   = decoder_idle_q;
  assign table_enable   = decoder_idle_q;

  assign push_end  = frame_end;
  assign push_base = object_base;
  assign push_type = object_type;
  assign push_seed = object_seed;

  // --------------------------------------------------------------------------
  // Performance counters
  // --------------------------------------------------------------------------
  logic        message_decoded;
  logic        any_decoded;
  logic        message_has_len;
  logic [31:0] since_first;
  logic [31:0] message_span;
  logic [31:0] message_fields;
  logic [31:0] message_string_bytes;
  logic [31:0] message_string_cycles;
  logic [31:0] since_last;
  logic        len_open;
  logic [31:0] len_timer;
  logic        message_good;

  assign message_good = msg_end_status_q == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_decoded       <= 1'b0;
      any_decoded           <= 1'b0;
      message_has_len       <= 1'b0;
      since_first           <= '0;
      message_span          <= '0;
      message_fields        <= '0;
      message_string_bytes  <= '0;
      message_string_cycles <= '0;
      since_last            <= '0;
      len_open              <= 1'b0;
      len_timer             <= '0;
    end else begin
      if (message_start) begin
        message_decoded       <= 1'b0;
        message_has_len       <= 1'b0;
        since_first           <= '0;
        message_span          <= '0;
        message_fields        <= '0;
        message_string_bytes  <= '0;
        message_string_cycles <= '0;
      end else begin
        if (decode_cycle) begin
          message_decoded <= 1'b1;
          since_first     <= message_decoded ? since_first + 32'd1 : 32'd1;
          message_span    <= message_decoded ? since_first + 32'd1 : 32'd1;
        end else if (message_decoded) begin
          since_first <= since_first + 32'd1;
        end
        if (len_decoded) begin
          message_has_len <= 1'b1;
        end
        message_fields        <= message_fields + {30'b0, fields_decoded};
        message_string_bytes  <= message_string_bytes + {26'b0, copy_bytes_done};
        message_string_cycles <= message_string_cycles + {31'b0, copy_cycle};
      end

      if (decode_cycle) begin
        any_decoded <= 1'b1;
        since_last  <= '0;
      end else begin
        since_last <= since_last + 32'd1;
      end

      if (len_decoded) begin
        len_open  <= 1'b1;
        len_timer <= 32'd1;
      end else if (len_open
                   && (decode_cycle || (copy_cycle && !copy_started) || message_finish || abort)) begin
        len_open <= 1'b0;
      end else if (len_open) begin
        len_timer <= len_timer + 32'd1;
      end
    end
  end

  // Counts of finished messages
  // The bank loads only when a message finishes. A message that a count
  // leaves out adds zero to it, so that the bank needs no hold.
  logic        perf_clk;
  logic        scalar_message;
  logic [31:0] string_bytes_taken;
  logic [31:0] string_cycles_taken;
  logic [31:0] scalar_fields_taken;
  logic [31:0] scalar_cycles_taken;

  assign scalar_message      = message_good && !message_has_len;
  assign string_bytes_taken  = message_good ? message_string_bytes : 32'd0;
  assign string_cycles_taken = message_good ? message_string_cycles : 32'd0;
  assign scalar_fields_taken = scalar_message ? message_fields : 32'd0;
  assign scalar_cycles_taken = scalar_message ? message_span : 32'd0;

  clock_gate u_perf_gate (
    .clk         (clk),
    .enable      (message_finish || perf_clear || rst),
    .test_enable (1'b0),
    .gated_clk   (perf_clk)
  );

  always_ff @(posedge perf_clk) begin
    if (rst || perf_clear) begin
      perf_messages      <= '0;
      perf_string_bytes  <= '0;
      perf_string_cycles <= '0;
      perf_scalar_fields <= '0;
      perf_scalar_cycles <= '0;
    end else begin
      perf_messages      <= perf_messages + 32'd1;
      perf_string_bytes  <= perf_string_bytes + string_bytes_taken;
      perf_string_cycles <= perf_string_cycles + string_cycles_taken;
      perf_scalar_fields <= perf_scalar_fields + scalar_fields_taken;
      perf_scalar_cycles <= perf_scalar_cycles + scalar_cycles_taken;
    end
  end

  // gap and LEN overhead counts
  always_ff @(posedge clk) begin
    if (rst || perf_clear) begin
      perf_gap_cycles <= '0;
      perf_len_cycles <= '0;
    end else begin
      if (decode_cycle && !message_decoded && any_decoded) begin
        perf_gap_cycles <= perf_gap_cycles + since_last;
      end
      if (len_open && (decode_cycle || (copy_cycle && !copy_started))) begin
        perf_len_cycles <= perf_len_cycles + len_timer;
      end
    end
  end

endmodule
