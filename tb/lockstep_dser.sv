// ----------------------------------------------------------------------------
// lockstep_dser.sv  New RTL in lockstep with release 4.0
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

  localparam int REPORTED_MAX = 50;

  // ==========================================================================
  // New RTL, which drives the bench
  // ==========================================================================

  dser_new #(
    .DECODE_LANES (DECODE_LANES)
  ) u_new (
    .*
  );

  // ==========================================================================
  // Release 4.0 on the same inputs
  // ==========================================================================

  logic         reference_in_ready;
  logic         reference_wr_valid;
  logic [31:0]  reference_wr_addr;
  logic [255:0] reference_wr_data;
  logic [31:0]  reference_wr_mask;
  logic         reference_done_valid;
  logic [15:0]  reference_done_seq;
  logic [31:0]  reference_done_offset;
  logic [15:0]  reference_done_length;
  logic [6:0]   reference_done_type;
  logic [3:0]   reference_done_status;
  logic         reference_reg_ack;
  logic [31:0]  reference_reg_rdata;
  logic [31:0]  reference_scan_out;

  ref40_dser #(
    .DECODE_LANES (DECODE_LANES)
  ) u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .in_valid    (in_valid),
    .in_ready    (reference_in_ready),
    .in_data     (in_data),
    .in_bytes    (in_bytes),
    .in_start    (in_start),
    .in_end      (in_end),
    .in_type     (in_type),
    .wr_valid    (reference_wr_valid),
    .wr_ready    (wr_ready),
    .wr_addr     (reference_wr_addr),
    .wr_data     (reference_wr_data),
    .wr_mask     (reference_wr_mask),
    .done_valid  (reference_done_valid),
    .done_ready  (done_ready),
    .done_seq    (reference_done_seq),
    .done_offset (reference_done_offset),
    .done_length (reference_done_length),
    .done_type   (reference_done_type),
    .done_status (reference_done_status),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reference_reg_ack),
    .reg_rdata   (reference_reg_rdata),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // ==========================================================================
  // Mismatches
  // ==========================================================================

  int unsigned mismatches = 0;
  int unsigned core_cycles = 0;
  int unsigned reg_cycles = 0;
  int unsigned write_beats = 0;
  int unsigned completions = 0;
  int unsigned register_reads = 0;

  function automatic void mismatch(string port, string new_value, string reference_value);
    mismatches++;
    if (mismatches <= REPORTED_MAX)
      $error("lockstep: %0.3f ns %s: new %s, release 4.0 %s", $realtime, port, new_value, reference_value);
    if (mismatches == REPORTED_MAX)
      $display("lockstep: further mismatches are counted only");
  endfunction

  function automatic logic [255:0] under_mask(logic [255:0] data, logic [31:0] mask);
    logic [255:0] kept;
    for (int b = 0; b < 32; b++)
      kept[8*b +: 8] = data[8*b +: 8] & {8{mask[b]}};
    return kept;
  endfunction

  // ==========================================================================
  // Core ports
  // ==========================================================================

  // The ports are read at the rising edge of their clock, as the receiver
  // takes them, and only once the domain's reset has been seen, because the
  // state before it is undefined in both copies.
  logic core_started = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_started <= 1'b1;
    if (core_started) begin
      core_cycles++;

      // Handshakes and scan
      if (in_ready !== reference_in_ready)
        mismatch("in_ready", $sformatf("%b", in_ready), $sformatf("%b", reference_in_ready));
      if (wr_valid !== reference_wr_valid)
        mismatch("wr_valid", $sformatf("%b", wr_valid), $sformatf("%b", reference_wr_valid));
      if (done_valid !== reference_done_valid)
        mismatch("done_valid", $sformatf("%b", done_valid), $sformatf("%b", reference_done_valid));
      if (scan_out !== reference_scan_out)
        mismatch("scan_out", $sformatf("%h", scan_out), $sformatf("%h", reference_scan_out));

      // Write beat
      if (wr_valid === 1'b1 && reference_wr_valid === 1'b1) begin
        write_beats++;
        if (wr_addr !== reference_wr_addr)
          mismatch("wr_addr", $sformatf("%h", wr_addr), $sformatf("%h", reference_wr_addr));
        if (wr_mask !== reference_wr_mask)
          mismatch("wr_mask", $sformatf("%h", wr_mask), $sformatf("%h", reference_wr_mask));
        if (under_mask(wr_data, wr_mask) !== under_mask(reference_wr_data, wr_mask))
          mismatch($sformatf("wr_data under wr_mask %h", wr_mask), $sformatf("%h", under_mask(wr_data, wr_mask)),
                   $sformatf("%h", under_mask(reference_wr_data, wr_mask)));
      end

      // Completion
      if (done_valid === 1'b1 && reference_done_valid === 1'b1) begin
        completions++;
        if (done_seq !== reference_done_seq)
          mismatch("done_seq", $sformatf("%h", done_seq), $sformatf("%h", reference_done_seq));
        if (done_offset !== reference_done_offset)
          mismatch("done_offset", $sformatf("%h", done_offset), $sformatf("%h", reference_done_offset));
        if (done_length !== reference_done_length)
          mismatch("done_length", $sformatf("%h", done_length), $sformatf("%h", reference_done_length));
        if (done_type !== reference_done_type)
          mismatch("done_type", $sformatf("%h", done_type), $sformatf("%h", reference_done_type));
        if (done_status !== reference_done_status)
          mismatch("done_status", $sformatf("%h", done_status), $sformatf("%h", reference_done_status));
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // reg_rdata is defined only in the acknowledge of a read. The requester
  // holds reg_write until it has seen that acknowledge.
  logic reg_started = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0)
      reg_started <= 1'b1;
    if (reg_started) begin
      reg_cycles++;
      if (reg_ack !== reference_reg_ack)
        mismatch("reg_ack", $sformatf("%b", reg_ack), $sformatf("%b", reference_reg_ack));
      if (reg_ack === 1'b1 && reference_reg_ack === 1'b1 && reg_write === 1'b0) begin
        register_reads++;
        if (reg_rdata !== reference_reg_rdata)
          mismatch("reg_rdata", $sformatf("%h", reg_rdata), $sformatf("%h", reference_reg_rdata));
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    $display("lockstep: %0d write beats, %0d completions and %0d register reads compared, %0d lanes",
             write_beats, completions, register_reads, DECODE_LANES);
    $display("lockstep: %0d clk and %0d reg_clk cycles compared, %0d mismatches: %s", core_cycles, reg_cycles,
             mismatches, (mismatches == 0 && core_cycles != 0 && reg_cycles != 0) ? "PASS" : "FAIL");
  end

endmodule
