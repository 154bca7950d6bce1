// ----------------------------------------------------------------------------
// completion_queue.sv  In-order message completions
// ----------------------------------------------------------------------------

module completion_queue (
  input  logic        clk,
  input  logic        rst,

  // Reports from the drain, in message order
  input  logic        cq_push,
  input  logic [31:0] cq_offset,
  input  logic [15:0] cq_length,
  input  logic [6:0]  cq_type,
  input  logic [3:0]  cq_status,
  input  logic        cq_wait,
  output logic        cq_space,
  input  logic        beat_last_accepted,

  // Completion port
  output logic        done_valid,
  input  logic        done_ready,
  output logic [15:0] done_seq,
  output logic [31:0] done_offset,
  output logic [15:0] done_length,
  output logic [6:0]  done_type,
  output logic [3:0]  done_status,

  // Status
  output logic        completion_empty,
  output logic [15:0] msg_sent,
  output logic [15:0] msg_errors
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Report queue
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][31:0] entry_offset;
  logic [DEPTH-1:0][15:0] entry_length;
  logic [DEPTH-1:0][6:0]  entry_type;
  logic [DEPTH-1:0][3:0]  entry_status;
  logic [DEPTH-1:0]       entry_wait;
  logic [2:0]             write_ptr;
  logic [2:0]             read_ptr;
  logic [2:0]             count;
  logic [2:0]             beats_done;
  logic                   head_ready;
  logic                   load;
  logic                   sent;

  // A good message waits for the acceptance of its last write beat. Those
  // beats arrive in message order, so a count of them is enough.
  assign count      = write_ptr - read_ptr;
  assign cq_space   = count < 3'(DEPTH);
  assign head_ready = (count != 3'd0) && (!entry_wait[read_ptr[1:0]] || beats_done != 3'd0);
  assign sent       = done_valid && done_ready;
  assign load       = head_ready && (!done_valid || done_ready);

  logic [DEPTH-1:0] entry_clk;

  // Clock gate test enables are tied low and joined to scan_en at scan insertion.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((cq_push && write_ptr[1:0] == 2'(e)) || rst),
      .test_enable (1'b0),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_offset[e] <= cq_offset;
      entry_length[e] <= cq_length;
      entry_type[e]   <= cq_type;
      entry_status[e] <= cq_status;
      entry_wait[e]   <= cq_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      beats_done <= '0;
    end else begin
      if (cq_push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (load) begin
        read_ptr <= read_ptr + 3'd1;
      end
      beats_done <= beats_done + {2'd0, beat_last_accepted}
                    - {2'd0, load && entry_wait[read_ptr[1:0]]};
    end
  end

  // ---------------------------------------------------------------------------
  // Completion port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      msg_sent   <= '0;
      msg_errors <= '0;
    end else begin
      if (load) begin
        done_valid <= 1'b1;
      end else if (sent) begin
        done_valid <= 1'b0;
      end
      if (sent) begin
        msg_sent <= msg_sent + 16'd1;
        if (done_status != 4'd0) begin
          msg_errors <= msg_errors + 16'd1;
        end
      end
    end
  end

  // The fields are read only with done_valid
  always_ff @(posedge clk) begin
    if (load) begin
      done_offset <= entry_offset[read_ptr[1:0]];
      done_length <= entry_length[read_ptr[1:0]];
      done_type   <= entry_type[read_ptr[1:0]];
      done_status <= entry_status[read_ptr[1:0]];
    end
  end

  // Every report is numbered by the count of reports sent before it.
  assign done_seq         = msg_sent;
  assign completion_empty = (count == 3'd0) && !done_valid;

endmodule
