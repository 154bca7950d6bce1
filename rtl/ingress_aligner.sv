// ----------------------------------------------------------------------------
// ingress_aligner.sv  Ingress port, byte buffer, message queue and window
// ----------------------------------------------------------------------------

module ingress_aligner #(
  parameter int DECODE_LANES = 2
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            enable,

  // Ingress port
  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic [255:0]                    in_data,
  input  logic [5:0]                      in_bytes,
  input  logic                            in_start,
  input  logic                            in_end,
  input  logic [6:0]                      in_type,

  // Byte buffer bank 0 (even beats)
  output logic                            buf0_ce,
  output logic                            buf0_we,
  output logic [5:0]                      buf0_addr,
  output logic [255:0]                    buf0_wdata,
  input  logic [255:0]                    buf0_rdata,

  // Byte buffer bank 1 (odd beats)
  output logic                            buf1_ce,
  output logic                            buf1_we,
  output logic [5:0]                      buf1_addr,
  output logic [255:0]                    buf1_wdata,
  input  logic [255:0]                    buf1_rdata,

  // Window of one beat a lane
  output logic                            win_valid,
  output logic [256*DECODE_LANES-1:0]     win_data,
  output logic [32*DECODE_LANES-1:0][3:0] win_len,
  output logic [32*DECODE_LANES-1:0]      win_is_len,
  output logic [32*DECODE_LANES-1:0][1:0] win_bad,
  output logic [32*DECODE_LANES-1:0]      win_tag_bad,
  output logic [63:0][6:0]                win_end2,
  output logic                            win_last,
  output logic [6:0]                      win_end,
  output logic                            win_first,
  input  logic                            win_advance,

  // Head message
  output logic [6:0]                      msg_type,
  output logic [3:0]                      msg_status,
  output logic                            msg_status_valid,
  input  logic                            msg_done,

  // Status
  output logic                            ingress_empty
);

  localparam logic [3:0] STATUS_OK      = 4'd0;
  localparam logic [3:0] STATUS_LENGTH  = 4'd10;
  localparam logic [3:0] STATUS_BEAT    = 4'd11;
  localparam logic [3:0] STATUS_RESTART = 4'd12;

  localparam logic [1:0] WRITER_IDLE    = 2'd0;
  localparam logic [1:0] WRITER_ACTIVE  = 2'd1;
  localparam logic [1:0] WRITER_DROP    = 2'd2;

  // Window, ahead beat, landing entries and one read in flight
  localparam int         READ_CREDITS   = DECODE_LANES + 4;

  if (DECODE_LANES != 2 && DECODE_LANES != 3) begin : g_lane_count
    dser_decode_lanes_must_be_2_or_3 u_stop ();
  end

  // ==========================================================================
  // Port register and skid entry
  // ==========================================================================

  logic         port_valid;
  logic [255:0] port_data;
  logic [5:0]   port_bytes;
  logic         port_start;
  logic         port_end;
  logic [6:0]   port_type;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [5:0]   skid_bytes;
  logic         skid_start;
  logic         skid_end;
  logic [6:0]   skid_type;

  logic         take;
  logic         accept;
  logic         port_free;
  logic         port_valid_next;
  logic         skid_valid_next;
  logic         queue_full;
  logic         buffer_full;

  assign accept    = in_valid && in_ready;
  assign port_free = !port_valid || take;

  always_comb begin
    if (port_free) begin
      port_valid_next = skid_valid || accept;
    end else begin
      port_valid_next = 1'b1;
    end
    if (port_free) begin
      skid_valid_next = skid_valid && accept;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  logic port_clk;
  logic skid_clk;

  // Clock gate test enables are tied low and joined to scan_en at scan insertion.
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free || rst),
    .test_enable (1'b0),
    .gated_clk   (port_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (port_free || !skid_valid || rst),
    .test_enable (1'b0),
    .gated_clk   (skid_clk)
  );

  // The pins go straight into the port register or the skid entry.
  always_ff @(posedge port_clk) begin
    if (skid_valid) begin
      port_data  <= skid_data;
      port_bytes <= skid_bytes;
      port_start <= skid_start;
      port_end   <= skid_end;
      port_type  <= skid_type;
    end else begin
      port_data  <= in_data;
      port_bytes <= in_bytes;
      port_start <= in_start;
      port_end   <= in_end;
      port_type  <= in_type;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data  <= in_data;
    skid_bytes <= in_bytes;
    skid_start <= in_start;
    skid_end   <= in_end;
    skid_type  <= in_type;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= enable && !(port_valid_next && skid_valid_next) && !queue_full && !buffer_full;
    end
  end

  // ==========================================================================
  // Message queue
  // ==========================================================================

  logic [6:0]  queue_type     [16];
  logic [7:0]  queue_stop     [16];
  logic [5:0]  queue_bytes    [16];
  logic [3:0]  queue_status   [16];
  logic [15:0] queue_complete;

  logic [4:0]  head;
  logic [4:0]  tail;
  logic [4:0]  head_next;
  logic [3:0]  head_tag;
  logic [3:0]  tail_tag;
  logic [3:0]  current_tag;
  logic        queue_empty;
  logic        pop;
  logic        head_complete;
  logic [7:0]  head_stop;

  assign head_tag      = head[3:0];
  assign tail_tag      = tail[3:0];
  assign current_tag   = tail_tag - 4'd1;
  assign queue_empty   = head == tail;
  assign queue_full    = (tail - head) == 5'd16;
  assign pop           = msg_done && !queue_empty;
  assign head_next     = head + {4'd0, pop};
  assign head_complete = queue_complete[head_tag];
  assign head_stop     = queue_stop[head_tag];

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic [1:0]  writer_state;
  logic [10:0] beat_count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  occupancy;

  logic        beat_bad;
  logic        beat_long;
  logic        writer_active;
  logic        opens;
  logic        closes;
  logic        stores;
  logic [3:0]  close_status;
  logic        write_slot;
  logic        store;
  logic        store_direct;
  logic        store_skid;
  logic        write_bank_busy;

  logic        skid_write_valid;
  logic [6:0]  skid_write_addr;
  logic [255:0] skid_write_data;
  logic        skid_write_drain;
  logic        skid_write_free;

  logic        read_sram;
  logic        read_skid;
  logic        read_bank;
  logic        flight_valid;

  assign occupancy     = write_pointer - read_pointer;
  // The beat in flight keeps its row until it lands, because a rewind reads it
  // again.
  assign buffer_full   = occupancy[7] || (occupancy == 8'd127 && flight_valid);
  assign writer_active = writer_state == WRITER_ACTIVE;

  // Beat checks
  assign beat_bad  = port_bytes == 6'd0 || port_bytes > 6'd32 || (!port_end && port_bytes != 6'd32);
  assign beat_long = beat_count == 11'd2047 && port_bytes > 6'd31;

  always_comb begin
    opens        = port_start;
    closes       = 1'b0;
    stores       = 1'b0;
    close_status = STATUS_OK;
    if (port_start) begin
      closes       = writer_active;
      close_status = STATUS_RESTART;
      stores       = !beat_bad;
    end else if (writer_active) begin
      if (beat_long) begin
        closes       = 1'b1;
        close_status = STATUS_LENGTH;
      end else if (beat_bad) begin
        closes       = 1'b1;
        close_status = STATUS_BEAT;
      end else begin
        closes       = port_end;
        stores       = 1'b1;
      end
    end
  end

  // Write placement: one bank write a cycle, and the read always wins its bank
  assign skid_write_drain = skid_write_valid && !read_skid && !(read_sram && read_bank == skid_write_addr[0]);
  assign write_bank_busy  = skid_write_drain || (read_sram && read_bank == write_pointer[0]);
  assign skid_write_free  = !skid_write_valid || skid_write_drain;
  assign write_slot       = !buffer_full && (!write_bank_busy || skid_write_free);

  assign take         = port_valid && !(opens && queue_full) && !(stores && !write_slot);
  assign store        = take && stores;
  assign store_direct = store && !write_bank_busy;
  assign store_skid   = store && write_bank_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_state  <= WRITER_IDLE;
      beat_count    <= 11'd0;
      write_pointer <= 8'd0;
    end else begin
      if (take) begin
        if (port_start) begin
          if (beat_bad) begin
            writer_state <= port_end ? WRITER_IDLE : WRITER_DROP;
          end else begin
            writer_state <= port_end ? WRITER_IDLE : WRITER_ACTIVE;
          end
        end else if (writer_active) begin
          if (closes) begin
            writer_state <= port_end ? WRITER_IDLE : WRITER_DROP;
          end
        end else if (port_end) begin
          writer_state <= WRITER_IDLE;
        end
      end

      // The decoder finished an unfinished head message, so the rest is dropped.
      if (pop && !head_complete && !(take && (port_start || closes))) begin
        writer_state <= WRITER_DROP;
      end

      if (store) begin
        beat_count    <= port_start ? 11'd1 : beat_count + 11'd1;
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // Write skid entry
  logic skid_write_clk;

  clock_gate u_skid_write_gate (
    .clk         (clk),
    .enable      (skid_write_free || rst),
    .test_enable (1'b0),
    .gated_clk   (skid_write_clk)
  );

  always_ff @(posedge skid_write_clk) begin
    skid_write_addr <= write_pointer[6:0];
    skid_write_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_valid <= 1'b0;
    end else begin
      skid_write_valid <= store_skid || (skid_write_valid && !skid_write_drain && !read_skid);
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (take && opens) begin
      queue_type[tail_tag]   <= port_type;
      queue_status[tail_tag] <= beat_bad ? STATUS_BEAT : STATUS_OK;
      queue_stop[tail_tag]   <= write_pointer + {7'd0, !beat_bad};
      queue_bytes[tail_tag]  <= port_bytes;
    end
    if (take && closes) begin
      queue_status[current_tag] <= close_status;
      queue_stop[current_tag]   <= write_pointer + {7'd0, stores && !port_start};
      queue_bytes[current_tag]  <= stores ? port_bytes : 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_complete <= 16'd0;
      head           <= 5'd0;
      tail           <= 5'd0;
    end else begin
      if (take && closes) begin
        queue_complete[current_tag] <= 1'b1;
      end
      if (take && opens) begin
        queue_complete[tail_tag] <= beat_bad || port_end;
        tail                     <= tail + 5'd1;
      end
      head <= head_next;
    end
  end

  // ==========================================================================
  // Buffer reads
  // ==========================================================================

  logic [4:0]  read_message;
  logic [3:0]  read_tag;
  logic        read_first;
  logic        read_exists;
  logic        read_complete;
  logic [7:0]  read_stop;
  logic        read_at_stop;
  logic        read_have;
  logic        read_is_last;
  logic        read_issue;
  logic        read_next_message;
  logic        read_in_head;
  logic        read_in_skid;
  logic        rewind;
  logic        landed_room;
  logic [2:0]  pipeline_count;

  assign read_tag          = read_message[3:0];
  assign read_exists       = read_message != tail;
  assign read_complete     = queue_complete[read_tag];
  assign read_stop         = queue_stop[read_tag];
  assign read_at_stop      = read_complete && read_pointer == read_stop;
  assign read_have         = read_exists && !read_at_stop && read_pointer != write_pointer;
  assign read_is_last      = read_complete && (read_pointer + 8'd1) == read_stop;
  assign read_issue        = read_have && !(read_in_skid && pipeline_count == 3'(READ_CREDITS - 1))
                           && pipeline_count < 3'(READ_CREDITS);
  assign read_in_skid      = skid_write_valid && skid_write_addr == read_pointer[6:0];
  assign read_skid         = read_issue && read_in_skid;
  assign read_sram         = read_issue && !read_skid;
  assign read_bank         = read_pointer[0];
  assign read_next_message = read_exists && (read_at_stop || (read_issue && read_is_last));
  assign read_in_head      = read_message == head;

  // Read state of the beat in flight, restored by a rewind
  logic [7:0]  flight_pointer;
  logic [4:0]  flight_message;
  logic        flight_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 8'd0;
      read_message <= 5'd0;
      read_first   <= 1'b1;
    end else if (rewind) begin
      read_pointer <= flight_pointer;
      read_message <= flight_message;
      read_first   <= flight_first;
    end else if (pop && read_in_head) begin
      // Skip what is left of the head message, written or not.
      if (head_complete) begin
        read_pointer <= head_stop;
      end else begin
        read_pointer <= write_pointer + {7'd0, store && !port_start};
      end
      read_message <= head + 5'd1;
      read_first   <= 1'b1;
    end else begin
      read_pointer <= read_pointer + {7'd0, read_issue};
      read_message <= read_message + {4'd0, read_next_message};
      if (read_next_message) begin
        read_first <= 1'b1;
      end else if (read_issue) begin
        read_first <= 1'b0;
      end
    end
  end

  // Bank ports
  logic [255:0] write_data;

  assign write_data = skid_write_drain ? skid_write_data : port_data;

  always_comb begin
    buf0_ce    = 1'b0;
    buf0_we    = 1'b0;
    buf0_addr  = write_pointer[6:1];
    buf1_ce    = 1'b0;
    buf1_we    = 1'b0;
    buf1_addr  = write_pointer[6:1];
    if (skid_write_drain) begin
      buf0_addr = skid_write_addr[6:1];
      buf1_addr = skid_write_addr[6:1];
      if (skid_write_addr[0]) begin
        buf1_ce = 1'b1;
        buf1_we = 1'b1;
      end else begin
        buf0_ce = 1'b1;
        buf0_we = 1'b1;
      end
    end else if (store_direct) begin
      if (write_pointer[0]) begin
        buf1_ce = 1'b1;
        buf1_we = 1'b1;
      end else begin
        buf0_ce = 1'b1;
        buf0_we = 1'b1;
      end
    end
    if (read_sram) begin
      if (read_bank) begin
        buf1_ce   = 1'b1;
        buf1_we   = 1'b0;
        buf1_addr = read_pointer[6:1];
      end else begin
        buf0_ce   = 1'b1;
        buf0_we   = 1'b0;
        buf0_addr = read_pointer[6:1];
      end
    end
  end

  assign buf0_wdata = write_data;
  assign buf1_wdata = write_data;

  // Read in flight
  logic        flight_skid;
  logic        flight_bank;
  logic [3:0]  flight_tag;
  logic        flight_last;
  logic [5:0]  flight_bytes;
  logic        flight_kill;
  logic        land;
  logic [255:0] land_raw;
  logic [255:0] land_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_issue && !(pop && read_tag == head_tag);
    end
  end

  always_ff @(posedge clk) begin
    flight_skid    <= read_skid;
    flight_bank    <= read_bank;
    flight_tag     <= read_tag;
    flight_first   <= read_first;
    flight_last    <= read_is_last;
    flight_bytes   <= queue_bytes[read_tag];
    flight_pointer <= read_pointer;
    flight_message <= read_message;
  end

  // A read issued with the last credit finds no room unless the window moved
  // in the same cycle. It is then dropped and issued again, which keeps the
  // window advance off the bank address and enable.
  assign flight_kill = pop && flight_tag == head_tag;
  assign land        = flight_valid && !flight_kill && landed_room;
  assign rewind      = flight_valid && !flight_kill && !landed_room;

  always_comb begin
    if (flight_skid) begin
      land_raw = skid_write_data;
    end else if (flight_bank) begin
      land_raw = buf1_rdata;
    end else begin
      land_raw = buf0_rdata;
    end
  end

  // Bytes of a last beat past its count read as zero from here on.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      land_data[8 * i +: 8] = (!flight_last || 6'(i) < flight_bytes) ? land_raw[8 * i +: 8] : 8'd0;
    end
  end

  // ==========================================================================
  // Landing entries
  // ==========================================================================

  logic [1:0]        landed_valid;
  logic [255:0]      landed_data  [2];
  logic [3:0]        landed_tag   [2];
  logic              landed_first [2];
  logic              landed_last  [2];
  logic [5:0]        landed_bytes [2];
  logic              landed_read;
  logic              landed_write;
  logic [1:0]        landed_kill;
  logic [1:0]        landed_count;
  logic              landed_take;
  logic [255:0]      next_data;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      landed_kill[i] = pop && landed_valid[i] && landed_tag[i] == head_tag;
    end
  end

  assign landed_count = {1'b0, landed_valid[0]} + {1'b0, landed_valid[1]};
  assign landed_room  = landed_valid != 2'b11 || landed_take || landed_kill != 2'b00;
  assign next_data    = landed_data[landed_read];

  logic [1:0] landed_clk;

  for (genvar i = 0; i < 2; i++) begin : g_landed
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((land && landed_write == 1'(i)) || rst),
      .test_enable (1'b0),
      .gated_clk   (landed_clk[i])
    );

    logic [255:0] data;
    logic [3:0]   tag;
    logic         first;
    logic         last;
    logic [5:0]   bytes;

    always_ff @(posedge landed_clk[i]) begin
      data  <= land_data;
      tag   <= flight_tag;
      first <= flight_first;
      last  <= flight_last;
      bytes <= flight_bytes;
    end

    assign landed_data[i]  = data;
    assign landed_tag[i]   = tag;
    assign landed_first[i] = first;
    assign landed_last[i]  = last;
    assign landed_bytes[i] = bytes;
  end

  // Killed entries are always the oldest, so the read index steps past them.
  always_ff @(posedge clk) begin
    if (rst) begin
      landed_valid <= 2'd0;
      landed_read  <= 1'b0;
      landed_write <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (landed_kill[i] || (landed_take && landed_read == 1'(i))) begin
          landed_valid[i] <= 1'b0;
        end
        if (land && landed_write == 1'(i)) begin
          landed_valid[i] <= 1'b1;
        end
      end
      if (landed_take || landed_kill == 2'b01 || landed_kill == 2'b10) begin
        landed_read <= !landed_read;
      end
      if (land) begin
        landed_write <= !landed_write;
      end
    end
  end

  // ==========================================================================
  // Ahead beat and field lengths
  // ==========================================================================

  logic              ahead_valid;
  logic [255:0]      ahead_data;
  logic [3:0]        ahead_tag;
  logic              ahead_first;
  logic              ahead_last;
  logic [5:0]        ahead_bytes;
  logic              ahead_kill;
  logic              ahead_ready;
  logic              ahead_move;
  logic              ahead_free;

  logic [45:0][7:0]  length_bytes;
  logic [31:0][3:0]  ahead_len;
  logic [31:0]       ahead_is_len;
  logic [31:0][1:0]  ahead_bad;
  logic [31:0]       ahead_tag_bad;

  logic              entry_free;

  assign ahead_kill  = pop && ahead_valid && ahead_tag == head_tag;
  assign ahead_ready = ahead_valid && !ahead_kill && (ahead_last || landed_valid[landed_read]);
  assign ahead_move  = ahead_ready && entry_free;
  assign ahead_free  = !ahead_valid || ahead_kill || ahead_move;
  assign landed_take = ahead_free && landed_valid[landed_read] && !landed_kill[landed_read];

  logic ahead_clk;

  clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (landed_take || rst),
    .test_enable (1'b0),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_data  <= next_data;
    ahead_tag   <= landed_tag[landed_read];
    ahead_first <= landed_first[landed_read];
    ahead_last  <= landed_last[landed_read];
    ahead_bytes <= landed_bytes[landed_read];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= 1'b0;
    end else if (ahead_free) begin
      ahead_valid <= landed_take;
    end
  end

  // After the last beat the next message's bytes lose their continuation
  // bits, so no length or flag runs on into them. The low bits of those bytes
  // only reach the flags of a tag that is cut off by in_end, and the decoder
  // reports such a field as error 4.
  always_comb begin
    length_bytes[31:0] = ahead_data;
    for (int q = 32; q < 46; q++) begin
      length_bytes[q] = {next_data[8 * (q - 32) + 7] && !ahead_last, next_data[8 * (q - 32) +: 7]};
    end
  end

  field_length u_length (
    .bytes   (length_bytes),
    .len     (ahead_len),
    .is_len  (ahead_is_len),
    .bad     (ahead_bad),
    .tag_bad (ahead_tag_bad)
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  logic              window0_valid;
  logic [255:0]      window0_data;
  logic [31:0][3:0]  window0_len;
  logic [31:0]       window0_is_len;
  logic [31:0][1:0]  window0_bad;
  logic [31:0]       window0_tag_bad;
  logic [3:0]        window0_tag;
  logic              window0_first;
  logic              window0_last;
  logic [5:0]        window0_bytes;

  logic              window1_valid;
  logic [255:0]      window1_data;
  logic [31:0][3:0]  window1_len;
  logic [31:0]       window1_is_len;
  logic [31:0][1:0]  window1_bad;
  logic [31:0]       window1_tag_bad;
  logic [3:0]        window1_tag;
  logic              window1_first;
  logic              window1_last;
  logic [5:0]        window1_bytes;

  logic              window0_kill;
  logic              window0_free;
  logic              window1_kill;
  logic              window1_move;
  logic              window1_free;
  logic              window0_head;
  logic              window1_same;
  logic              advance;

  // Beat that window 1 takes
  logic              window1_load;
  logic [255:0]      window1_next_data;
  logic [31:0][3:0]  window1_next_len;
  logic [31:0]       window1_next_is_len;
  logic [31:0][1:0]  window1_next_bad;
  logic [31:0]       window1_next_tag_bad;
  logic [3:0]        window1_next_tag;
  logic              window1_next_first;
  logic              window1_next_last;
  logic [5:0]        window1_next_bytes;
  logic              window2_count;

  assign window0_head = window0_valid && window0_tag == head_tag;
  assign window1_same = window1_valid && window1_tag == window0_tag;
  assign advance      = win_advance && win_valid && !msg_done;

  assign window0_kill = pop && window0_valid && window0_tag == head_tag;
  assign window0_free = !window0_valid || window0_kill || advance;
  assign window1_kill = pop && window1_valid && window1_tag == head_tag;
  assign window1_move = window1_valid && !window1_kill && window0_free;
  assign window1_free = !window1_valid || window1_kill || window1_move;

  logic window0_clk;
  logic window1_clk;

  clock_gate u_window0_gate (
    .clk         (clk),
    .enable      (window1_move || rst),
    .test_enable (1'b0),
    .gated_clk   (window0_clk)
  );

  clock_gate u_window1_gate (
    .clk         (clk),
    .enable      (window1_load || rst),
    .test_enable (1'b0),
    .gated_clk   (window1_clk)
  );

  always_ff @(posedge window0_clk) begin
    window0_data    <= window1_data;
    window0_len     <= window1_len;
    window0_is_len  <= window1_is_len;
    window0_bad     <= window1_bad;
    window0_tag_bad <= window1_tag_bad;
  end

  always_ff @(posedge window1_clk) begin
    window1_data    <= window1_next_data;
    window1_len     <= window1_next_len;
    window1_is_len  <= window1_next_is_len;
    window1_bad     <= window1_next_bad;
    window1_tag_bad <= window1_next_tag_bad;
  end

  // The last flags and byte counts form win_last and win_end, which the
  // decoder reads without the valid bit, and window 0's tag is compared
  // before its first load, so these keep their reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      window0_valid <= 1'b0;
      window0_tag   <= 4'd0;
      window0_last  <= 1'b0;
      window0_bytes <= 6'd0;
      window1_valid <= 1'b0;
      window1_last  <= 1'b0;
      window1_bytes <= 6'd0;
    end else begin
      if (window0_free) begin
        window0_valid <= window1_move;
      end
      if (window1_move) begin
        window0_tag   <= window1_tag;
        window0_last  <= window1_last;
        window0_bytes <= window1_bytes;
      end
      if (window1_free) begin
        window1_valid <= window1_load;
      end
      if (window1_load) begin
        window1_last  <= window1_next_last;
        window1_bytes <= window1_next_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window1_move) begin
      window0_first <= window1_first;
    end
    if (window1_load) begin
      window1_tag   <= window1_next_tag;
      window1_first <= window1_next_first;
    end
  end

  assign win_first = window0_first;

  if (DECODE_LANES == 3) begin : g_three_beats

    // ------------------------------------------------------------------------
    // Window 2
    // ------------------------------------------------------------------------

    logic              window2_valid;
    logic [255:0]      window2_data;
    logic [31:0][3:0]  window2_len;
    logic [31:0]       window2_is_len;
    logic [31:0][1:0]  window2_bad;
    logic [31:0]       window2_tag_bad;
    logic [3:0]        window2_tag;
    logic              window2_first;
    logic              window2_last;
    logic [5:0]        window2_bytes;
    logic              window2_kill;
    logic              window2_move;
    logic              window2_same;

    // Window 2 moves down only with the ahead beat's lengths at hand, or as a
    // last beat, because the second-field ends of its positions need them.
    assign window2_kill = pop && window2_valid && window2_tag == head_tag;
    assign window2_move = window2_valid && !window2_kill && window1_free && (ahead_ready || window2_last);
    assign window2_same = window2_valid && window2_tag == window1_tag;
    assign entry_free   = !window2_valid || window2_kill || window2_move;

    logic window2_clk;

    clock_gate u_window2_gate (
      .clk         (clk),
      .enable      (ahead_move || rst),
      .test_enable (1'b0),
      .gated_clk   (window2_clk)
    );

    always_ff @(posedge window2_clk) begin
      window2_data    <= ahead_data;
      window2_len     <= ahead_len;
      window2_is_len  <= ahead_is_len;
      window2_bad     <= ahead_bad;
      window2_tag_bad <= ahead_tag_bad;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        window2_valid <= 1'b0;
        window2_last  <= 1'b0;
        window2_bytes <= 6'd0;
      end else begin
        if (entry_free) begin
          window2_valid <= ahead_move;
        end
        if (ahead_move) begin
          window2_last  <= ahead_last;
          window2_bytes <= ahead_bytes;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ahead_move) begin
        window2_tag   <= ahead_tag;
        window2_first <= ahead_first;
      end
    end

    assign window1_load         = window2_move;
    assign window1_next_data    = window2_data;
    assign window1_next_len     = window2_len;
    assign window1_next_is_len  = window2_is_len;
    assign window1_next_bad     = window2_bad;
    assign window1_next_tag_bad = window2_tag_bad;
    assign window1_next_tag     = window2_tag;
    assign window1_next_first   = window2_first;
    assign window1_next_last    = window2_last;
    assign window1_next_bytes   = window2_bytes;
    assign window2_count        = window2_valid;

    // ------------------------------------------------------------------------
    // Second-field ends
    // ------------------------------------------------------------------------
    // The end of the second field from each position is formed as a beat
    // moves from window 2 to window 1, from its own lengths and those of the
    // ahead beat, and kept beside the beat's data. The recurrence then needs
    // two chained lookups for three lanes. Ends are counted from the beat's
    // byte 0 (at most 61).

    logic [31:0][5:0] first_end;
    logic [31:0][3:0] second_len;
    logic [31:0][5:0] pair_end;
    logic [31:0][5:0] window0_end2;
    logic [31:0][5:0] window1_end2;

    always_comb begin
      for (int q = 0; q < 32; q++) begin
        first_end[q] = 6'(q) + {2'b0, window2_len[q]};
        if (first_end[q][5]) begin
          second_len[q] = ahead_len[first_end[q][4:0]];
        end else begin
          second_len[q] = window2_len[first_end[q][4:0]];
        end
        pair_end[q] = first_end[q] + {2'b0, second_len[q]};
      end
    end

    always_ff @(posedge window1_clk) begin
      window1_end2 <= pair_end;
    end

    always_ff @(posedge window0_clk) begin
      window0_end2 <= window1_end2;
    end

    always_comb begin
      for (int q = 0; q < 32; q++) begin
        win_end2[q]      = {1'b0, window0_end2[q]};
        win_end2[q + 32] = 7'd32 + {1'b0, window1_end2[q]};
      end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign win_valid   = window0_head && (window0_last || (window1_same && (window1_last || window2_same)));
    assign win_data    = {window2_data, window1_data, window0_data};
    assign win_len     = {window2_len, window1_len, window0_len};
    assign win_is_len  = {window2_is_len, window1_is_len, window0_is_len};
    assign win_bad     = {window2_bad, window1_bad, window0_bad};
    assign win_tag_bad = {window2_tag_bad, window1_tag_bad, window0_tag_bad};
    assign win_last    = window0_last || (window1_same && (window1_last || (window2_same && window2_last)));

    always_comb begin
      if (window0_last) begin
        win_end = {1'b0, window0_bytes};
      end else if (window1_last) begin
        win_end = 7'd32 + {1'b0, window1_bytes};
      end else begin
        win_end = 7'd64 + {1'b0, window2_bytes};
      end
    end

  end else begin : g_two_beats

    assign entry_free           = window1_free;
    assign window1_load         = ahead_move;
    assign window1_next_data    = ahead_data;
    assign window1_next_len     = ahead_len;
    assign window1_next_is_len  = ahead_is_len;
    assign window1_next_bad     = ahead_bad;
    assign window1_next_tag_bad = ahead_tag_bad;
    assign window1_next_tag     = ahead_tag;
    assign window1_next_first   = ahead_first;
    assign window1_next_last    = ahead_last;
    assign window1_next_bytes   = ahead_bytes;
    assign window2_count        = 1'b0;

    assign win_valid   = window0_head && (window0_last || window1_same);
    assign win_data    = {window1_data, window0_data};
    assign win_len     = {window1_len, window0_len};
    assign win_is_len  = {window1_is_len, window0_is_len};
    assign win_bad     = {window1_bad, window0_bad};
    assign win_tag_bad = {window1_tag_bad, window0_tag_bad};
    assign win_end2    = '0;
    assign win_last    = window0_last || (window1_same && window1_last);
    assign win_end     = window0_last ? {1'b0, window0_bytes} : 7'd32 + {1'b0, window1_bytes};

  end

  // Read credits cover every entry from the read in flight to the window.
  assign pipeline_count = {2'd0, flight_valid} + {1'b0, landed_count} + {2'd0, ahead_valid}
                        + {2'd0, window0_valid} + {2'd0, window1_valid} + {2'd0, window2_count};

  // ==========================================================================
  // Head message and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_status_valid <= 1'b0;
      ingress_empty    <= 1'b1;
    end else begin
      msg_status_valid <= head_next != tail && queue_complete[head_next[3:0]];
      ingress_empty    <= !port_valid && !skid_valid && !skid_write_valid && queue_empty && occupancy == 8'd0;
    end
  end

  // Loaded in every cycle from the reset pointers, so both are defined by the
  // end of reset.
  always_ff @(posedge clk) begin
    msg_type   <= head_next != tail ? queue_type[head_next[3:0]] : 7'd0;
    msg_status <= head_next != tail ? queue_status[head_next[3:0]] : STATUS_OK;
  end

endmodule
