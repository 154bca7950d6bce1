// ----------------------------------------------------------------------------
// bound_checks.sv  Assertions bound into the RTL hierarchy
// ----------------------------------------------------------------------------

// Each checker is bound into an RTL module by name. The sign-off bench may not
// reach inside the design, so these run only in the project's own assertion
// run (scripts/bound_checks_sim.sh), which adds this file to the bench.

package bound_checks;
  int select_instances;
  int select_rises;
  int select_falls;
  int answer_instances;
  int answer_longest;
  int position_instances;
  int position_message_end;
  int ring_instances;
  int ring_loads;
  int failures;

  function automatic void failed(string text);
    failures++;
    if (failures <= 20)
      $display("ERROR %0.3f ns %s", $realtime, text);
  endfunction
endpackage

// ============================================================================
// Memory test select
// ============================================================================

// The paths from the memory test select (u_mbist.running) to the macro pins
// are a two-cycle multicycle path. That holds only while both inputs of every
// macro multiplexer are idle at the first clock edge after the select changes,
// so this check is bound into each SRAM wrapper and judges exactly that edge.

module mbist_select_check (
  input logic clk,
  input logic test_select,
  input logic ce,
  input logic test_ce
);

  logic primed;
  logic select_before;

  initial begin
    primed = 1'b0;
    bound_checks::select_instances++;
  end

  // Values sampled ahead of the edge's register updates
  always @(posedge clk) begin
    if (primed && (select_before === 1'b0 || select_before === 1'b1)) begin
      if (test_select !== 1'b0 && test_select !== 1'b1) begin
        bound_checks::failed($sformatf("[select check] %m: memory test select went unknown"));
      end
      else if (test_select !== select_before) begin
        if (test_select)
          bound_checks::select_rises++;
        else
          bound_checks::select_falls++;
        if (ce !== 1'b0 || test_ce !== 1'b0) begin
          bound_checks::failed($sformatf("[select check] %m: enabled at the first edge after the memory test select %s (ce %b, test_ce %b)",
                                         test_select ? "rose" : "fell", ce, test_ce));
        end
      end
    end
    primed = 1'b1;
    select_before = test_select;
  end

endmodule

bind sram_64x256 mbist_select_check u_select_check (
  .clk         (clk),
  .test_select (test_select),
  .ce          (ce),
  .test_ce     (test_ce)
);

bind sram_128x64 mbist_select_check u_select_check (
  .clk         (clk),
  .test_select (test_select),
  .ce          (ce),
  .test_ce     (test_ce)
);

bind sram_256x64 mbist_select_check u_select_check (
  .clk         (clk),
  .test_select (test_select),
  .ce          (ce),
  .test_ce     (test_ce)
);

bind sram_32x46 mbist_select_check u_select_check (
  .clk         (clk),
  .test_select (test_select),
  .ce          (ce),
  .test_ce     (test_ce)
);

// ============================================================================
// Register crossing answer time
// ============================================================================

// The register file answers an issued request within a few cycles, or the
// core reset drops it. The core side of the crossing therefore falls idle
// on its own once the register side's reset has lowered the request, well
// inside the shortest reg_rst_n.

module reg_answer_check #(
  parameter int LIMIT = 8
) (
  input logic clk,
  input logic issued
);

  int waited;

  initial begin
    waited = 0;
    bound_checks::answer_instances++;
  end

  always @(posedge clk) begin
    if (issued === 1'b1) begin
      waited++;
      if (waited > bound_checks::answer_longest)
        bound_checks::answer_longest = waited;
      if (waited == LIMIT + 1) begin
        bound_checks::failed($sformatf("[answer check] %m: register request unanswered for over %0d cycles",
                                       LIMIT));
      end
    end
    else
      waited = 0;
  end

endmodule

bind reg_port reg_answer_check u_answer_check (
  .clk    (clk),
  .issued (issued)
);

// ============================================================================
// Decoder position
// ============================================================================

// The window advances whenever a field, skip or string ends at byte 32 or
// later inside the message, so the decoder stands at bytes 32 to 63 of its
// window only at the message end.

module decoder_position_check (
  input logic       clk,
  input logic       running,
  input logic       win_valid,
  input logic       win_last,
  input logic [6:0] win_end,
  input logic [5:0] position
);

  initial bound_checks::position_instances++;

  always @(posedge clk) begin
    if (running === 1'b1 && win_valid === 1'b1 && position[5] !== 1'b0) begin
      if (win_last === 1'b1 && {1'b0, position} === win_end)
        bound_checks::position_message_end++;
      else begin
        bound_checks::failed($sformatf("[position check] %m: decoder at window byte %0d inside the message (last %b, end %0d)",
                                       position, win_last, win_end));
      end
    end
  end

endmodule

bind field_decoder decoder_position_check u_position_check (
  .clk       (clk),
  .running   (state == S_RUN),
  .win_valid (win_valid),
  .win_last  (win_last),
  .win_end   (win_end),
  .position  (position)
);

// ============================================================================
// Destination ring base
// ============================================================================

// DEST_BASE is taken only with the arena empty and the drain idle, and a beat
// needs words that a later message allocates, so no beat is formed in the
// cycle that loads the held base or the cycle after it.

module ring_base_check (
  input logic clk,
  input logic ring_base_write,
  input logic emit
);

  logic write_before;

  initial begin
    write_before = 1'b0;
    bound_checks::ring_instances++;
  end

  always @(posedge clk) begin
    if (ring_base_write === 1'b1)
      bound_checks::ring_loads++;
    if ((ring_base_write === 1'b1 || write_before === 1'b1) && emit !== 1'b0) begin
      bound_checks::failed($sformatf("[ring check] %m: write beat formed next to a DEST_BASE load"));
    end
    write_before = ring_base_write;
  end

endmodule

bind arena_drain ring_base_check u_ring_check (
  .clk             (clk),
  .ring_base_write (ring_base_write),
  .emit            (emit)
);

// ============================================================================
// Report
// ============================================================================

module bound_checks_report;

  final begin
    if (bound_checks::select_instances != 16 || bound_checks::answer_instances != 1
        || bound_checks::position_instances != 1 || bound_checks::ring_instances != 1)
      $display("bound checks: bound on %0d macros, %0d crossings, %0d decoders, %0d drains: FAIL",
               bound_checks::select_instances, bound_checks::answer_instances,
               bound_checks::position_instances, bound_checks::ring_instances);
    else begin
      $display("select changes checked: %0d (%0d rises, %0d falls) on 16 macros",
               (bound_checks::select_rises + bound_checks::select_falls) / 16,
               bound_checks::select_rises / 16, bound_checks::select_falls / 16);
      $display("invariants checked: longest register answer %0d cycles, decoder past byte 31 only at the message end (%0d cycles), %0d DEST_BASE loads with no beat",
               bound_checks::answer_longest, bound_checks::position_message_end,
               bound_checks::ring_loads);
      $display("bound checks: %0d failed: %s", bound_checks::failures,
               bound_checks::failures == 0 ? "pass" : "FAIL");
    end
  end

endmodule

bind dser_tb bound_checks_report u_bound_checks_report ();
