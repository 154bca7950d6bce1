// ----------------------------------------------------------------------------
// arena_drain.sv  Row staging, destination ring and write stream
// ----------------------------------------------------------------------------

module arena_drain (
  input  logic             clk,
  input  logic             rst,

  // Message queue head
  input  logic             head_valid,
  input  logic [10:2]      head_start,
  input  logic [11:0]      head_words,
  input  logic [3:0]       head_status,
  input  logic [6:0]       head_type,
  output logic             head_take,
  output logic             release_good,

  // Bank reads
  output logic [7:0]       drain_req,
  output logic [7:0][7:0]  drain_row,
  input  logic [7:0]       drain_grant,
  input  logic [7:0]       drain_word_written,
  input  logic [7:0][63:0] arena_rdata,
  output logic             drain_idle,

  // Destination ring
  input  logic             ring_base_write,
  input  logic             ring_size_write,
  input  logic [31:0]      ring_base,
  input  logic [31:0]      ring_size,
  input  logic             ring_return,
  input  logic [31:0]      ring_return_bytes,
  output logic [31:0]      ring_space,
  output logic [31:0]      ring_offset,
  output logic             ring_set,

  // Completions
  input  logic             cq_space,
  output logic             cq_push,
  output logic [31:0]      cq_offset,
  output logic [15:0]      cq_length,
  output logic [6:0]       cq_type,
  output logic [3:0]       cq_status,
  output logic             cq_wait,
  output logic             beat_last_accepted,

  // Write stream
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [31:0]      wr_addr,
  output logic [255:0]     wr_data,
  output logic [31:0]      wr_mask
);

  localparam int BANKS = 8;

  // ---------------------------------------------------------------------------
  // Message take
  // ---------------------------------------------------------------------------

  logic        generate_valid;
  logic [9:0]  head_beats;
  logic [31:0] head_bytes;
  logic        head_good;
  logic        take_good;
  logic        take_error;
  logic [32:0] offset_sum;
  logic [31:0] offset_next;

  assign head_beats = 10'((head_words + 12'd3) >> 2);
  assign head_bytes = {17'd0, head_beats, 5'd0};
  assign head_good  = head_status == 4'd0;
  assign take_good  = head_valid && head_good && !generate_valid && cq_space
                      && ring_space >= head_bytes;
  assign take_error = head_valid && !head_good && cq_space;
  assign head_take  = take_good || take_error;

  // An errored message reports the offset at which the next one starts.
  assign cq_push    = head_take;
  assign cq_offset  = ring_offset;
  assign cq_length  = head_good ? {1'b0, head_words, 3'd0} : 16'd0;
  assign cq_type    = head_type;
  assign cq_status  = head_status;
  assign cq_wait    = head_good && head_words != 12'd0;

  // ---------------------------------------------------------------------------
  // Destination ring
  // ---------------------------------------------------------------------------

  logic [31:0] ring_base_held;
  logic [31:0] return_bytes;
  logic [31:0] take_bytes;

  assign return_bytes = ring_return ? ring_return_bytes : 32'd0;
  assign take_bytes   = take_good ? head_bytes : 32'd0;
  assign offset_sum   = {1'b0, ring_offset} + {1'b0, head_bytes};
  assign offset_next  = (offset_sum >= {1'b0, ring_size}) ? 32'(offset_sum - {1'b0, ring_size})
                                                          : offset_sum[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_set   <= 1'b0;
      ring_space <= '0;
    end else if (ring_base_write) begin
      ring_set   <= 1'b1;
      ring_space <= ring_size;
    end else if (ring_size_write) begin
      ring_set   <= 1'b0;
      ring_space <= '0;
    end else begin
      ring_space <= ring_space + return_bytes - take_bytes;
    end
  end

  logic offset_clk;
  logic base_clk;

  // Clock gate test enables are tied low and joined to scan_en at scan insertion.
  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (take_good || ring_base_write || rst),
    .test_enable (1'b0),
    .gated_clk   (offset_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (ring_base_write || rst),
    .test_enable (1'b0),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (rst || ring_base_write) begin
      ring_offset <= '0;
    end else begin
      ring_offset <= offset_next;
    end
  end

  // No beat is formed before the first DEST_BASE write, since the ring space
  // stays 0 until then, so the held base needs no reset.
  always_ff @(posedge base_clk) begin
    ring_base_held <= ring_base;
  end

  // ---------------------------------------------------------------------------
  // Beat generation
  // ---------------------------------------------------------------------------

  // Beats go out as half rows in arena order. generate_half_row counts half
  // rows, so its low bit selects banks 0..3 or banks 4..7.
  logic [8:0] generate_half_row;
  logic [9:0] generate_left;
  logic [1:0] generate_tail;
  logic       generate_last;
  logic [3:0] generate_mask;
  logic       generate_half;
  logic [7:0] generate_row;
  logic [1:0] allocate;

  assign generate_last = generate_left == 10'd1;
  assign generate_half = generate_half_row[0];
  assign generate_row  = generate_half_row[8:1];

  always_comb begin
    generate_mask = 4'b1111;
    if (generate_last) begin
      case (generate_tail)
        2'd1:    generate_mask = 4'b0001;
        2'd2:    generate_mask = 4'b0011;
        2'd3:    generate_mask = 4'b0111;
        default: generate_mask = 4'b1111;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      generate_valid    <= 1'b0;
      generate_half_row <= '0;
      generate_left     <= '0;
    end else if (take_good) begin
      generate_valid    <= head_words != 12'd0;
      generate_half_row <= head_start[10:2];
      generate_left     <= head_beats;
    end else if (|allocate) begin
      generate_valid    <= !generate_last;
      generate_half_row <= generate_half_row + 9'd1;
      generate_left     <= generate_left - 10'd1;
    end
  end

  // Read only through generate_last, which the reset count holds low
  always_ff @(posedge clk) begin
    if (take_good) begin
      generate_tail <= head_words[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Row staging
  // ---------------------------------------------------------------------------

  // Each half of the row holds one beat. A bank is read whenever decode
  // leaves it free, and its word waits in staging until the other three are
  // in. A word that arrives in the cycle its beat goes out bypasses staging,
  // and the next beat of that half asks for the bank in the same cycle, so a
  // bank free every other cycle is read every other cycle.
  logic [1:0]             slot_valid;
  logic [1:0][7:0]        slot_row;
  logic [1:0][3:0]        slot_mask;
  logic [1:0]             slot_last;
  logic [BANKS-1:0]       word_needed;
  logic [BANKS-1:0]       word_arriving;
  logic [BANKS-1:0]       word_full;
  logic [BANKS-1:0][63:0] stage;
  logic [BANKS-1:0][63:0] arriving_data;
  logic [BANKS-1:0][63:0] word_out;
  logic [BANKS-1:0]       word_present;
  logic [1:0]             slot_complete;
  logic [1:0]             order;
  logic [1:0]             order_count;
  logic                   emit_half;
  logic                   emit;
  logic [1:0]             emit_slot;
  logic                   skid_valid;

  assign emit_half = order[0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      word_present[b]  = word_full[b] || word_arriving[b] || !slot_mask[b / 4][b % 4];
      arriving_data[b] = drain_word_written[b] ? arena_rdata[b] : 64'd0;
      word_out[b]      = word_full[b] ? stage[b] : arriving_data[b];
    end
    for (int k = 0; k < 2; k++) begin
      slot_complete[k] = slot_valid[k] && (&word_present[4 * k +: 4]);
    end
    emit = (order_count != 2'd0) && slot_complete[emit_half] && !skid_valid;
    for (int k = 0; k < 2; k++) begin
      emit_slot[k] = emit && (emit_half == k[0]);
      allocate[k]  = generate_valid && (generate_half == k[0])
                     && (!slot_valid[k] || emit_slot[k]);
    end
    for (int b = 0; b < BANKS; b++) begin
      drain_req[b] = word_needed[b] || (allocate[b / 4] && generate_mask[b % 4]);
      drain_row[b] = allocate[b / 4] ? generate_row : slot_row[b / 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (allocate[k]) begin
        slot_last[k] <= generate_last;
      end
    end
  end

  logic [BANKS-1:0] stage_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_arriving[b] || rst),
      .test_enable (1'b0),
      .gated_clk   (stage_clk[b])
    );

    always_ff @(posedge stage_clk[b]) begin
      stage[b] <= arriving_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid    <= '0;
      slot_row      <= '0;
      slot_mask     <= '0;
      word_needed   <= '0;
      word_arriving <= '0;
      word_full     <= '0;
      order         <= '0;
      order_count   <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (allocate[k]) begin
          slot_valid[k] <= 1'b1;
          slot_row[k]   <= generate_row;
          slot_mask[k]  <= generate_mask;
        end else if (emit_slot[k]) begin
          slot_valid[k] <= 1'b0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (allocate[b / 4]) begin
          word_needed[b] <= generate_mask[b % 4] && !drain_grant[b];
        end else begin
          word_needed[b] <= word_needed[b] && !drain_grant[b];
        end
        word_full[b] <= !emit_slot[b / 4] && (word_full[b] || word_arriving[b]);
      end
      word_arriving <= drain_grant;

      // Beat order
      case ({emit, |allocate})
        2'b10: begin
          order[0]    <= order[1];
          order_count <= order_count - 2'd1;
        end
        2'b01: begin
          order[order_count[0]] <= generate_half;
          order_count           <= order_count + 2'd1;
        end
        2'b11: begin
          if (order_count == 2'd2) begin
            order[0] <= order[1];
            order[1] <= generate_half;
          end else begin
            order[0] <= generate_half;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write stream
  // ---------------------------------------------------------------------------

  // The output register drives the pins and a skid register behind it holds a
  // beat emitted while wr_ready is low. The skid data loads on every emit
  // while wr_valid is high, taken or not, so wr_ready reaches only the output
  // register and the skid valid bit.
  logic [31:0]  emit_offset;
  logic [32:0]  emit_sum;
  logic [255:0] beat_data;
  logic [31:0]  beat_mask;
  logic [31:0]  beat_addr;
  logic         beat_last;
  logic         wr_last;
  logic [255:0] skid_data;
  logic [31:0]  skid_mask;
  logic [31:0]  skid_addr;
  logic         skid_last;
  logic         output_free;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      beat_data[64 * j +: 64] = emit_half ? word_out[4 + j] : word_out[j];
      beat_mask[8 * j +: 8]   = {8{slot_mask[emit_half][j]}};
    end
    beat_last   = slot_last[emit_half];
    beat_addr   = ring_base_held + emit_offset;
    emit_sum    = {1'b0, emit_offset} + 33'd32;
    output_free = !wr_valid || wr_ready;
  end

  logic emit_offset_clk;
  logic skid_clk;

  clock_gate u_emit_offset_gate (
    .clk         (clk),
    .enable      (emit || ring_base_write || rst),
    .test_enable (1'b0),
    .gated_clk   (emit_offset_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((emit && wr_valid) || rst),
    .test_enable (1'b0),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge emit_offset_clk) begin
    if (rst || ring_base_write) begin
      emit_offset <= '0;
    end else begin
      emit_offset <= (emit_sum >= {1'b0, ring_size}) ? 32'(emit_sum - {1'b0, ring_size})
                                                     : emit_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid           <= 1'b0;
      skid_valid         <= 1'b0;
      beat_last_accepted <= 1'b0;
      release_good       <= 1'b0;
    end else begin
      if (output_free) begin
        wr_valid <= skid_valid || emit;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (emit) begin
        skid_valid <= 1'b1;
      end
      beat_last_accepted <= wr_valid && wr_ready && wr_last;
      release_good       <= emit && beat_last;
    end
  end

  // Port data keeps its reset, which holds the ready path to the output
  // register as short as release 4.0 had it at 1 GHz.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_data <= '0;
      wr_mask <= '0;
      wr_addr <= '0;
      wr_last <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        wr_data <= skid_data;
        wr_mask <= skid_mask;
        wr_addr <= skid_addr;
        wr_last <= skid_last;
      end else if (emit) begin
        wr_data <= beat_data;
        wr_mask <= beat_mask;
        wr_addr <= beat_addr;
        wr_last <= beat_last;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_mask <= beat_mask;
    skid_addr <= beat_addr;
    skid_last <= beat_last;
  end

  assign drain_idle = !generate_valid && (slot_valid == 2'b00) && !wr_valid && !skid_valid;

endmodule
