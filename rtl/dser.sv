// ----------------------------------------------------------------------------
// dser.sv  Dunbarton-DSER block top
// ----------------------------------------------------------------------------

`ifndef DSER_DECODE_LANES
`define DSER_DECODE_LANES 2
`endif

module dser #(
  parameter int DECODE_LANES = `DSER_DECODE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_bytes,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [6:0]   in_type,

  // Write stream
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_mask,

  // Completion
  output logic         done_valid,
  input  logic         done_ready,
  output logic [15:0]  done_seq,
  output logic [31:0]  done_offset,
  output logic [15:0]  done_length,
  output logic [6:0]   done_type,
  output logic [3:0]   done_status,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ==========================================================================
  // Lane count
  // ==========================================================================

  // Any count other than two or three stops elaboration at the instance
  // below, whose module does not exist. The RTL holds no system tasks.
  localparam int MACROS = 12 + 2 * DECODE_LANES;

  if (DECODE_LANES != 2 && DECODE_LANES != 3) begin : g_lane_count
    dser_decode_lanes_must_be_2_or_3 u_stop ();
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic reg_reset_n;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reset_reg (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // Distribution
  // One common stage, then one register for each unit, so that no reset net
  // spans the die within a cycle.
  logic rst_common;
  logic rst_ingress;
  logic rst_decoder;
  logic rst_lookup;
  logic rst_frames;
  logic rst_arena;
  logic rst_drain;
  logic rst_completion;
  logic rst_registers;
  logic rst_mbist;
  logic reg_rst;

  always_ff @(posedge clk) begin
    rst_common     <= !core_reset_n;
    rst_ingress    <= rst_common;
    rst_decoder    <= rst_common;
    rst_lookup     <= rst_common;
    rst_frames     <= rst_common;
    rst_arena      <= rst_common;
    rst_drain      <= rst_common;
    rst_completion <= rst_common;
    rst_registers  <= rst_common;
    rst_mbist      <= rst_common;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst <= !reg_reset_n;
  end

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // Ingress and window
  logic                            ingress_in_ready;
  logic                            ctrl_enable;
  logic                            ctrl_enum_kind;
  logic                            ingress_empty;
  logic                            win_valid;
  logic [256*DECODE_LANES-1:0]     win_data;
  logic [32*DECODE_LANES-1:0][3:0] win_len;
  logic [32*DECODE_LANES-1:0]      win_is_len;
  logic [32*DECODE_LANES-1:0][1:0] win_bad;
  logic [32*DECODE_LANES-1:0]      win_tag_bad;
  logic [63:0][6:0]                win_end2;
  logic                            win_last;
  logic [6:0]                      win_end;
  logic                            win_first;
  logic                            win_advance;
  logic [6:0]                      msg_type;
  logic [3:0]                      msg_status;
  logic                            msg_status_valid;
  logic                            msg_done;

  // Descriptor lookup
  logic [DECODE_LANES-1:0]       lookup_valid;
  logic [DECODE_LANES-1:0][28:0] lookup_field;
  logic [6:0]                    lookup_type;
  logic [7:0]                    lookup_seed;
  logic [DECODE_LANES-1:0]       match;
  logic [DECODE_LANES-1:0][2:0]  match_kind;
  logic [DECODE_LANES-1:0][10:0] match_slot;
  logic [DECODE_LANES-1:0][5:0]  match_presence_bit;
  logic [6:0]                    match_nested_type;
  logic               type_read;
  logic [6:0]         type_read_index;
  logic               type_entry_ok;
  logic [10:0]        type_entry_size;
  logic [7:0]         type_entry_seed;
  logic               table_enable;

  // Frame stack
  logic               frame_clear;
  logic               frame_push;
  logic [15:0]        push_end;
  logic [10:0]        push_base;
  logic [6:0]         push_type;
  logic [7:0]         push_seed;
  logic               frame_pop;
  logic [15:0]        top_end;
  logic [10:0]        top_base;
  logic [6:0]         top_type;
  logic [7:0]         top_seed;
  logic [4:0]         frame_depth;
  logic               frame_full;

  // Arena writes and finished messages
  logic [3:0]         aw_valid;
  logic [3:0][10:0]   aw_addr;
  logic [3:0][63:0]   aw_data;
  logic               aw_ready;
  logic [11:0]        alloc_ptr;
  logic [11:0]        release_ptr;
  logic               pr_req;
  logic [10:0]        pr_addr;
  logic               pr_valid;
  logic [63:0]        pr_data;
  logic               msg_end_valid;
  logic [10:0]        msg_end_start;
  logic [11:0]        msg_end_words;
  logic [3:0]         msg_end_status;
  logic [6:0]         msg_end_type;
  logic               msg_end_ready;
  logic               decoder_idle;

  // Drain
  logic               head_valid;
  logic [10:2]        head_start;
  logic [11:0]        head_words;
  logic [3:0]         head_status;
  logic [6:0]         head_type;
  logic               head_take;
  logic               release_good;
  logic [7:0]         drain_req;
  logic [7:0][7:0]    drain_row;
  logic [7:0]         drain_grant;
  logic [7:0]         drain_word_written;
  logic               drain_idle;
  logic               arena_empty;
  logic               drain_wr_valid;

  // Completions
  logic               cq_space;
  logic               cq_push;
  logic [31:0]        cq_offset;
  logic [15:0]        cq_length;
  logic [6:0]         cq_type;
  logic [3:0]         cq_status;
  logic               cq_wait;
  logic               beat_last_accepted;
  logic               completion_done_valid;
  logic               completion_empty;
  logic [15:0]        msg_sent;
  logic [15:0]        msg_errors;

  // Performance counters
  logic [31:0]        perf_scalar_fields;
  logic [31:0]        perf_scalar_cycles;
  logic [31:0]        perf_string_bytes;
  logic [31:0]        perf_string_cycles;
  logic [31:0]        perf_gap_cycles;
  logic [31:0]        perf_len_cycles;
  logic [31:0]        perf_messages;
  logic               perf_clear;

  // Register access
  logic               port_ack;
  logic               core_req;
  logic               core_write;
  logic [15:0]        core_addr;
  logic [31:0]        core_wdata;
  logic               core_ack;
  logic [31:0]        core_rdata;
  logic               tbl_req;
  logic               tbl_write;
  logic               tbl_sel;
  logic [8:0]         tbl_index;
  logic [63:0]        tbl_wdata;
  logic               tbl_ack;
  logic [63:0]        tbl_rdata;
  logic               ring_base_write;
  logic               ring_size_write;
  logic [31:0]        ring_base;
  logic [31:0]        ring_size;
  logic               ring_return;
  logic [31:0]        ring_return_bytes;
  logic [31:0]        ring_space;
  logic [31:0]        ring_offset;
  logic               ring_set;

  // Memory test
  logic               mbist_start;
  logic               mbist_running;
  logic               mbist_done;
  logic               mbist_pass;
  logic [MACROS-1:0]  mbist_fail;
  logic [15:0]        mbist_cycles;
  logic               test_select;
  logic [MACROS-1:0]  test_ce;
  logic               test_we;
  logic [7:0]         test_addr;
  logic               test_data;

  // Functional sides of the macros
  logic               buf0_ce;
  logic               buf0_we;
  logic [5:0]         buf0_addr;
  logic [255:0]       buf0_wdata;
  logic [255:0]       buf0_rdata;
  logic               buf1_ce;
  logic               buf1_we;
  logic [5:0]         buf1_addr;
  logic [255:0]       buf1_wdata;
  logic [255:0]       buf1_rdata;
  logic               type_ce;
  logic               type_we;
  logic [6:0]         type_addr;
  logic [63:0]        type_wdata;
  logic [63:0]        type_rdata;
  logic [2*DECODE_LANES-1:0]       desc_ce;
  logic [2*DECODE_LANES-1:0]       desc_we;
  logic [2*DECODE_LANES-1:0][7:0]  desc_addr;
  logic [2*DECODE_LANES-1:0][63:0] desc_wdata;
  logic [2*DECODE_LANES-1:0][63:0] desc_rdata;
  logic               frame_ce;
  logic               frame_we;
  logic [4:0]         frame_addr;
  logic [45:0]        frame_wdata;
  logic [45:0]        frame_rdata;
  logic [7:0]         arena_ce;
  logic [7:0]         arena_we;
  logic [7:0][7:0]    arena_addr;
  logic [7:0][63:0]   arena_wdata;
  logic [7:0][63:0]   arena_rdata;

  // ==========================================================================
  // Port gating
  // ==========================================================================

  // The handshakes fall as soon as a reset asserts, ahead of the reset
  // pipeline, so no transfer is offered or taken while a domain resets.
  assign in_ready   = ingress_in_ready && core_reset_n;
  assign wr_valid   = drain_wr_valid && core_reset_n;
  assign done_valid = completion_done_valid && core_reset_n;
  assign reg_ack    = port_ack && reg_reset_n;

  // Chains are stitched after synthesis
  assign scan_out = 32'd0;

  // ==========================================================================
  // Data path
  // ==========================================================================

  ingress_aligner #(
    .DECODE_LANES (DECODE_LANES)
  ) u_ingress (
    .clk              (clk),
    .rst              (rst_ingress),
    .enable           (ctrl_enable),
    .in_valid         (in_valid),
    .in_ready         (ingress_in_ready),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_start         (in_start),
    .in_end           (in_end),
    .in_type          (in_type),
    .buf0_ce          (buf0_ce),
    .buf0_we          (buf0_we),
    .buf0_addr        (buf0_addr),
    .buf0_wdata       (buf0_wdata),
    .buf0_rdata       (buf0_rdata),
    .buf1_ce          (buf1_ce),
    .buf1_we          (buf1_we),
    .buf1_addr        (buf1_addr),
    .buf1_wdata       (buf1_wdata),
    .buf1_rdata       (buf1_rdata),
    .win_valid        (win_valid),
    .win_data         (win_data),
    .win_len          (win_len),
    .win_is_len       (win_is_len),
    .win_bad          (win_bad),
    .win_tag_bad      (win_tag_bad),
    .win_end2         (win_end2),
    .win_last         (win_last),
    .win_end          (win_end),
    .win_first        (win_first),
    .win_advance      (win_advance),
    .msg_type         (msg_type),
    .msg_status       (msg_status),
    .msg_status_valid (msg_status_valid),
    .msg_done         (msg_done),
    .ingress_empty    (ingress_empty)
  );

  field_decoder #(
    .DECODE_LANES (DECODE_LANES)
  ) u_decoder (
    .clk                (clk),
    .rst                (rst_decoder),
    .enum_kind          (ctrl_enum_kind),
    .win_valid          (win_valid),
    .win_data           (win_data),
    .win_len            (win_len),
    .win_is_len         (win_is_len),
    .win_bad            (win_bad),
    .win_tag_bad        (win_tag_bad),
    .win_end2           (win_end2),
    .win_last           (win_last),
    .win_end            (win_end),
    .win_first          (win_first),
    .win_advance        (win_advance),
    .msg_type           (msg_type),
    .msg_status         (msg_status),
    .msg_status_valid   (msg_status_valid),
    .msg_done           (msg_done),
    .lookup_valid       (lookup_valid),
    .lookup_field       (lookup_field),
    .lookup_type        (lookup_type),
    .lookup_seed        (lookup_seed),
    .match              (match),
    .match_kind         (match_kind),
    .match_slot         (match_slot),
    .match_presence_bit (match_presence_bit),
    .match_nested_type  (match_nested_type),
    .type_read          (type_read),
    .type_read_index    (type_read_index),
    .type_entry_ok      (type_entry_ok),
    .type_entry_size    (type_entry_size),
    .type_entry_seed    (type_entry_seed),
    .table_enable       (table_enable),
    .frame_clear        (frame_clear),
    .frame_push         (frame_push),
    .push_end           (push_end),
    .push_base          (push_base),
    .push_type          (push_type),
    .push_seed          (push_seed),
    .frame_pop          (frame_pop),
    .top_end            (top_end),
    .top_base           (top_base),
    .top_type           (top_type),
    .top_seed           (top_seed),
    .frame_depth        (frame_depth),
    .frame_full         (frame_full),
    .aw_valid           (aw_valid),
    .aw_addr            (aw_addr),
    .aw_data            (aw_data),
    .aw_ready           (aw_ready),
    .alloc_ptr          (alloc_ptr),
    .release_ptr        (release_ptr),
    .pr_req             (pr_req),
    .pr_addr            (pr_addr),
    .pr_valid           (pr_valid),
    .pr_data            (pr_data),
    .msg_end_valid      (msg_end_valid),
    .msg_end_start      (msg_end_start),
    .msg_end_words      (msg_end_words),
    .msg_end_status     (msg_end_status),
    .msg_end_type       (msg_end_type),
    .msg_end_ready      (msg_end_ready),
    .decoder_idle       (decoder_idle),
    .perf_scalar_fields (perf_scalar_fields),
    .perf_scalar_cycles (perf_scalar_cycles),
    .perf_string_bytes  (perf_string_bytes),
    .perf_string_cycles (perf_string_cycles),
    .perf_gap_cycles    (perf_gap_cycles),
    .perf_len_cycles    (perf_len_cycles),
    .perf_messages      (perf_messages),
    .perf_clear         (perf_clear)
  );

  descriptor_lookup #(
    .DECODE_LANES (DECODE_LANES)
  ) u_lookup (
    .clk                (clk),
    .rst                (rst_lookup),
    .lookup_valid       (lookup_valid),
    .lookup_field       (lookup_field),
    .lookup_type        (lookup_type),
    .lookup_seed        (lookup_seed),
    .match              (match),
    .match_kind         (match_kind),
    .match_slot         (match_slot),
    .match_presence_bit (match_presence_bit),
    .match_nested_type  (match_nested_type),
    .type_read          (type_read),
    .type_read_index    (type_read_index),
    .type_entry_ok      (type_entry_ok),
    .type_entry_size    (type_entry_size),
    .type_entry_seed    (type_entry_seed),
    .table_enable       (table_enable),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_sel            (tbl_sel),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .type_ce            (type_ce),
    .type_we            (type_we),
    .type_addr          (type_addr),
    .type_wdata         (type_wdata),
    .type_rdata         (type_rdata),
    .desc_ce            (desc_ce),
    .desc_we            (desc_we),
    .desc_addr          (desc_addr),
    .desc_wdata         (desc_wdata),
    .desc_rdata         (desc_rdata)
  );

  frame_stack u_frames (
    .clk         (clk),
    .rst         (rst_frames),
    .frame_clear (frame_clear),
    .frame_push  (frame_push),
    .push_end    (push_end),
    .push_base   (push_base),
    .push_type   (push_type),
    .push_seed   (push_seed),
    .frame_pop   (frame_pop),
    .top_end     (top_end),
    .top_base    (top_base),
    .top_type    (top_type),
    .top_seed    (top_seed),
    .frame_depth (frame_depth),
    .frame_full  (frame_full),
    .frame_ce    (frame_ce),
    .frame_we    (frame_we),
    .frame_addr  (frame_addr),
    .frame_wdata (frame_wdata),
    .frame_rdata (frame_rdata)
  );

  arena_writer #(
    .DECODE_LANES (DECODE_LANES)
  ) u_arena (
    .clk                (clk),
    .rst                (rst_arena),
    .aw_valid           (aw_valid),
    .aw_addr            (aw_addr),
    .aw_data            (aw_data),
    .aw_ready           (aw_ready),
    .alloc_ptr          (alloc_ptr),
    .release_ptr        (release_ptr),
    .pr_req             (pr_req),
    .pr_addr            (pr_addr),
    .pr_valid           (pr_valid),
    .pr_data            (pr_data),
    .msg_end_valid      (msg_end_valid),
    .msg_end_start      (msg_end_start),
    .msg_end_words      (msg_end_words),
    .msg_end_status     (msg_end_status),
    .msg_end_type       (msg_end_type),
    .msg_end_ready      (msg_end_ready),
    .head_valid         (head_valid),
    .head_start         (head_start),
    .head_words         (head_words),
    .head_status        (head_status),
    .head_type          (head_type),
    .head_take          (head_take),
    .release_good       (release_good),
    .drain_req          (drain_req),
    .drain_row          (drain_row),
    .drain_grant        (drain_grant),
    .drain_word_written (drain_word_written),
    .drain_idle         (drain_idle),
    .arena_empty        (arena_empty),
    .arena_ce           (arena_ce),
    .arena_we           (arena_we),
    .arena_addr         (arena_addr),
    .arena_wdata        (arena_wdata),
    .arena_rdata        (arena_rdata)
  );

  arena_drain u_drain (
    .clk                (clk),
    .rst                (rst_drain),
    .head_valid         (head_valid),
    .head_start         (head_start),
    .head_words         (head_words),
    .head_status        (head_status),
    .head_type          (head_type),
    .head_take          (head_take),
    .release_good       (release_good),
    .drain_req          (drain_req),
    .drain_row          (drain_row),
    .drain_grant        (drain_grant),
    .drain_word_written (drain_word_written),
    .arena_rdata        (arena_rdata),
    .drain_idle         (drain_idle),
    .ring_base_write    (ring_base_write),
    .ring_size_write    (ring_size_write),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_return        (ring_return),
    .ring_return_bytes  (ring_return_bytes),
    .ring_space         (ring_space),
    .ring_offset        (ring_offset),
    .ring_set           (ring_set),
    .cq_space           (cq_space),
    .cq_push            (cq_push),
    .cq_offset          (cq_offset),
    .cq_length          (cq_length),
    .cq_type            (cq_type),
    .cq_status          (cq_status),
    .cq_wait            (cq_wait),
    .beat_last_accepted (beat_last_accepted),
    .wr_valid           (drain_wr_valid),
    .wr_ready           (wr_ready),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_mask            (wr_mask)
  );

  completion_queue u_completion (
    .clk                (clk),
    .rst                (rst_completion),
    .cq_push            (cq_push),
    .cq_offset          (cq_offset),
    .cq_length          (cq_length),
    .cq_type            (cq_type),
    .cq_status          (cq_status),
    .cq_wait            (cq_wait),
    .cq_space           (cq_space),
    .beat_last_accepted (beat_last_accepted),
    .done_valid         (completion_done_valid),
    .done_ready         (done_ready),
    .done_seq           (done_seq),
    .done_offset        (done_offset),
    .done_length        (done_length),
    .done_type          (done_type),
    .done_status        (done_status),
    .completion_empty   (completion_empty),
    .msg_sent           (msg_sent),
    .msg_errors         (msg_errors)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .reg_reset_n (reg_reset_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (port_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (rst_registers),
    .core_req    (core_req),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  reg_file #(
    .DECODE_LANES (DECODE_LANES)
  ) u_reg_file (
    .clk                (clk),
    .rst                (rst_registers),
    .core_req           (core_req),
    .core_write         (core_write),
    .core_addr          (core_addr),
    .core_wdata         (core_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .ctrl_enable        (ctrl_enable),
    .ctrl_enum_kind     (ctrl_enum_kind),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_sel            (tbl_sel),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .ring_base_write    (ring_base_write),
    .ring_size_write    (ring_size_write),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_return        (ring_return),
    .ring_return_bytes  (ring_return_bytes),
    .ring_space         (ring_space),
    .ring_offset        (ring_offset),
    .ring_set           (ring_set),
    .decoder_idle       (decoder_idle),
    .ingress_empty      (ingress_empty),
    .arena_empty        (arena_empty),
    .completion_empty   (completion_empty),
    .msg_sent           (msg_sent),
    .msg_errors         (msg_errors),
    .perf_scalar_fields (perf_scalar_fields),
    .perf_scalar_cycles (perf_scalar_cycles),
    .perf_string_bytes  (perf_string_bytes),
    .perf_string_cycles (perf_string_cycles),
    .perf_gap_cycles    (perf_gap_cycles),
    .perf_len_cycles    (perf_len_cycles),
    .perf_messages      (perf_messages),
    .perf_clear         (perf_clear),
    .mbist_start        (mbist_start),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_fail         (mbist_fail),
    .mbist_cycles       (mbist_cycles)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  mbist_controller #(
    .DECODE_LANES (DECODE_LANES)
  ) u_mbist (
    .clk              (clk),
    .rst              (rst_mbist),
    .scan_en          (scan_en),
    .start            (mbist_start),
    .running          (mbist_running),
    .done             (mbist_done),
    .pass             (mbist_pass),
    .fail             (mbist_fail),
    .cycles           (mbist_cycles),
    .test_select      (test_select),
    .test_ce          (test_ce),
    .test_we          (test_we),
    .test_addr        (test_addr),
    .test_data        (test_data),
    .buffer_rdata     ({buf1_rdata, buf0_rdata}),
    .type_rdata       (type_rdata),
    .descriptor_rdata (desc_rdata),
    .frame_rdata      (frame_rdata),
    .arena_rdata      (arena_rdata)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_64x256 u_buffer_bank0 (
    .clk         (clk),
    .ce          (buf0_ce),
    .we          (buf0_we),
    .addr        (buf0_addr),
    .wdata       (buf0_wdata),
    .rdata       (buf0_rdata),
    .test_select (test_select),
    .test_ce     (test_ce[0]),
    .test_we     (test_we),
    .test_addr   (test_addr[5:0]),
    .test_wdata  ({256{test_data}})
  );

  sram_64x256 u_buffer_bank1 (
    .clk         (clk),
    .ce          (buf1_ce),
    .we          (buf1_we),
    .addr        (buf1_addr),
    .wdata       (buf1_wdata),
    .rdata       (buf1_rdata),
    .test_select (test_select),
    .test_ce     (test_ce[1]),
    .test_we     (test_we),
    .test_addr   (test_addr[5:0]),
    .test_wdata  ({256{test_data}})
  );

  sram_128x64 u_type_table (
    .clk         (clk),
    .ce          (type_ce),
    .we          (type_we),
    .addr        (type_addr),
    .wdata       (type_wdata),
    .rdata       (type_rdata),
    .test_select (test_select),
    .test_ce     (test_ce[2]),
    .test_we     (test_we),
    .test_addr   (test_addr[6:0]),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_descriptor_l0w0 (
    .clk         (clk),
    .ce          (desc_ce[0]),
    .we          (desc_we[0]),
    .addr        (desc_addr[0]),
    .wdata       (desc_wdata[0]),
    .rdata       (desc_rdata[0]),
    .test_select (test_select),
    .test_ce     (test_ce[3]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_descriptor_l0w1 (
    .clk         (clk),
    .ce          (desc_ce[1]),
    .we          (desc_we[1]),
    .addr        (desc_addr[1]),
    .wdata       (desc_wdata[1]),
    .rdata       (desc_rdata[1]),
    .test_select (test_select),
    .test_ce     (test_ce[4]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_descriptor_l1w0 (
    .clk         (clk),
    .ce          (desc_ce[2]),
    .we          (desc_we[2]),
    .addr        (desc_addr[2]),
    .wdata       (desc_wdata[2]),
    .rdata       (desc_rdata[2]),
    .test_select (test_select),
    .test_ce     (test_ce[5]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_descriptor_l1w1 (
    .clk         (clk),
    .ce          (desc_ce[3]),
    .we          (desc_we[3]),
    .addr        (desc_addr[3]),
    .wdata       (desc_wdata[3]),
    .rdata       (desc_rdata[3]),
    .test_select (test_select),
    .test_ce     (test_ce[6]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  // Lane 2 copy, fail bits 16 and 17
  if (DECODE_LANES == 3) begin : g_lane2

    sram_256x64 u_descriptor_l2w0 (
      .clk         (clk),
      .ce          (desc_ce[4]),
      .we          (desc_we[4]),
      .addr        (desc_addr[4]),
      .wdata       (desc_wdata[4]),
      .rdata       (desc_rdata[4]),
      .test_select (test_select),
      .test_ce     (test_ce[16]),
      .test_we     (test_we),
      .test_addr   (test_addr),
      .test_wdata  ({64{test_data}})
    );

    sram_256x64 u_descriptor_l2w1 (
      .clk         (clk),
      .ce          (desc_ce[5]),
      .we          (desc_we[5]),
      .addr        (desc_addr[5]),
      .wdata       (desc_wdata[5]),
      .rdata       (desc_rdata[5]),
      .test_select (test_select),
      .test_ce     (test_ce[17]),
      .test_we     (test_we),
      .test_addr   (test_addr),
      .test_wdata  ({64{test_data}})
    );

  end

  sram_32x46 u_frame_ram (
    .clk         (clk),
    .ce          (frame_ce),
    .we          (frame_we),
    .addr        (frame_addr),
    .wdata       (frame_wdata),
    .rdata       (frame_rdata),
    .test_select (test_select),
    .test_ce     (test_ce[7]),
    .test_we     (test_we),
    .test_addr   (test_addr[4:0]),
    .test_wdata  ({46{test_data}})
  );

  sram_256x64 u_arena_bank0 (
    .clk         (clk),
    .ce          (arena_ce[0]),
    .we          (arena_we[0]),
    .addr        (arena_addr[0]),
    .wdata       (arena_wdata[0]),
    .rdata       (arena_rdata[0]),
    .test_select (test_select),
    .test_ce     (test_ce[8]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_arena_bank1 (
    .clk         (clk),
    .ce          (arena_ce[1]),
    .we          (arena_we[1]),
    .addr        (arena_addr[1]),
    .wdata       (arena_wdata[1]),
    .rdata       (arena_rdata[1]),
    .test_select (test_select),
    .test_ce     (test_ce[9]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_arena_bank2 (
    .clk         (clk),
    .ce          (arena_ce[2]),
    .we          (arena_we[2]),
    .addr        (arena_addr[2]),
    .wdata       (arena_wdata[2]),
    .rdata       (arena_rdata[2]),
    .test_select (test_select),
    .test_ce     (test_ce[10]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_arena_bank3 (
    .clk         (clk),
    .ce          (arena_ce[3]),
    .we          (arena_we[3]),
    .addr        (arena_addr[3]),
    .wdata       (arena_wdata[3]),
    .rdata       (arena_rdata[3]),
    .test_select (test_select),
    .test_ce     (test_ce[11]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_arena_bank4 (
    .clk         (clk),
    .ce          (arena_ce[4]),
    .we          (arena_we[4]),
    .addr        (arena_addr[4]),
    .wdata       (arena_wdata[4]),
    .rdata       (arena_rdata[4]),
    .test_select (test_select),
    .test_ce     (test_ce[12]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_arena_bank5 (
    .clk         (clk),
    .ce          (arena_ce[5]),
    .we          (arena_we[5]),
    .addr        (arena_addr[5]),
    .wdata       (arena_wdata[5]),
    .rdata       (arena_rdata[5]),
    .test_select (test_select),
    .test_ce     (test_ce[13]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_arena_bank6 (
    .clk         (clk),
    .ce          (arena_ce[6]),
    .we          (arena_we[6]),
    .addr        (arena_addr[6]),
    .wdata       (arena_wdata[6]),
    .rdata       (arena_rdata[6]),
    .test_select (test_select),
    .test_ce     (test_ce[14]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

  sram_256x64 u_arena_bank7 (
    .clk         (clk),
    .ce          (arena_ce[7]),
    .we          (arena_we[7]),
    .addr        (arena_addr[7]),
    .wdata       (arena_wdata[7]),
    .rdata       (arena_rdata[7]),
    .test_select (test_select),
    .test_ce     (test_ce[15]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  ({64{test_data}})
  );

endmodule
