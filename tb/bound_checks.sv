// ----------------------------------------------------------------------------
// bound_checks.sv  Assertions bound into the RTL hierarchy
// ----------------------------------------------------------------------------

// Each checker is bound into an RTL module by name. The sign-off bench may not
// reach inside the design, so these run only in the project's own assertion
// run (scripts/bound_checks_sim.sh), which adds this file to the bench.

package bound_checks;
  localparam int SELECT   = 0;
  localparam int ANSWER   = 1;
  localparam int POSITION = 2;
  localparam int LANE     = 3;
  localparam int RING     = 4;
  localparam string CHECK_NAMES[5] = '{"select", "answer", "position", "lane", "ring"};

  int select_instances;
  int select_rises;
  int select_falls;
  int answer_instances;
  int answer_longest;
  int position_instances;
  int position_message_end;
  int position_inside;
  int lane_instances;
  int lane_steps;
  int lane_full_steps;
  int lane_steps_past_31;
  int lane_window_waits;
  int ring_instances;
  int ring_loads;
  int failures;
  int check_failures[5];

  function automatic void failed(int check, string text);
    failures++;
    check_failures[check]++;
    if (failures <= 20)
      $display("ERROR %0.3f ns [%s check] %s", $realtime, CHECK_NAMES[check], text);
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
        bound_checks::failed(bound_checks::SELECT, $sformatf("%m: memory test select went unknown"));
      end
      else if (test_select !== select_before) begin
        if (test_select)
          bound_checks::select_rises++;
        else
          bound_checks::select_falls++;
        if (ce !== 1'b0 || test_ce !== 1'b0) begin
          bound_checks::failed(bound_checks::SELECT, $sformatf("%m: enabled at the first edge after the memory test select %s (ce %b, test_ce %b)",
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
        bound_checks::failed(bound_checks::ANSWER, $sformatf("%m: register request unanswered for over %0d cycles",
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

// With two lanes the window advances whenever a field, skip or string ends at
// byte 32 or later inside the message, so the decoder stands at bytes 32 to 63
// of its window only at the message end. Three fields can take more than a
// beat, so with three lanes the position may run to byte 63 anywhere, and
// these cycles are only counted here. The lane check holds the step itself.

module decoder_position_check #(
  parameter int LANES = 2
) (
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
      else if (LANES == 3)
        bound_checks::position_inside++;
      else begin
        bound_checks::failed(bound_checks::POSITION, $sformatf("%m: decoder at window byte %0d inside the message (last %b, end %0d)",
                                                       position, win_last, win_end));
      end
    end
  end

endmodule

bind field_decoder decoder_position_check #(
  .LANES (DECODE_LANES)
) u_position_check (
  .clk       (clk),
  .running   (state == S_RUN),
  .win_valid (win_valid),
  .win_last  (win_last),
  .win_end   (win_end),
  .position  (position)
);

// ============================================================================
// Decode lanes
// ============================================================================

// In a decode step lane 0 takes the field at the position and lane k the
// field that ends lane k-1, each from the window's field lengths. Every field
// taken must end within the window (end at most 95 with three lanes, 63 with
// two), and the next position, plus 32 after an advance, must be the end of
// the last field taken, so the position never wraps. With three lanes lane 2
// starts at the second-field end that the aligner formed a stage ahead, which
// this check compares with the lengths of the window in use.

module decoder_lane_check #(
  parameter int LANES = 2
) (
  input logic                     clk,
  input logic [1:0]               fields,
  input logic [LANES-1:0]         loaded,
  input logic [5:0]               position,
  input logic [6:0]               lane1_start,
  input logic [6:0]               lane2_start,
  input logic [32*LANES-1:0][3:0] lengths,
  input logic [5:0]               position_next,
  input logic                     advance
);

  localparam int WINDOW_LAST = 32 * LANES - 1;

  int start[4];
  int field_end[3];
  int last_end;
  int next_end;
  bit usable;

  initial bound_checks::lane_instances++;

  always @(posedge clk) begin
    if (fields !== 2'd0) begin
      bound_checks::lane_steps++;
      usable = 1'b1;

      if ($isunknown({fields, loaded, position, position_next, advance})) begin
        bound_checks::failed(bound_checks::LANE, $sformatf("%m: unknown step (fields %b, lanes %b, position %b, next %b, advance %b)",
                                                   fields, loaded, position, position_next, advance));
        usable = 1'b0;
      end
      else if (fields > LANES || loaded !== LANES'((1 << fields) - 1)) begin
        bound_checks::failed(bound_checks::LANE, $sformatf("%m: lanes %b loaded for %0d fields", loaded, fields));
        usable = 1'b0;
      end

      // Field ends from the window lengths
      start[0] = position;
      for (int k = 0; k < fields && usable; k++) begin
        if ($isunknown(lengths[start[k]])) begin
          bound_checks::failed(bound_checks::LANE, $sformatf("%m: unknown field length at byte %0d", start[k]));
          usable = 1'b0;
        end
        else begin
          field_end[k] = start[k] + int'(lengths[start[k]]);
          start[k + 1] = field_end[k];
          if (field_end[k] > WINDOW_LAST) begin
            bound_checks::failed(bound_checks::LANE, $sformatf("%m: lane %0d takes the field from byte %0d with its end at %0d, above %0d",
                                                       k, start[k], field_end[k], WINDOW_LAST));
            usable = 1'b0;
          end
        end
      end

      if (usable) begin
        if (fields >= 2 && lane1_start !== 7'(start[1])) begin
          bound_checks::failed(bound_checks::LANE, $sformatf("%m: lane 1 starts at byte %0d, where lane 0's field ends at %0d",
                                                     lane1_start, start[1]));
        end
        if (fields == 3 && lane2_start !== 7'(start[2])) begin
          bound_checks::failed(bound_checks::LANE, $sformatf("%m: lane 2 starts at byte %0d, where lane 1's field ends at %0d",
                                                     lane2_start, start[2]));
        end

        // Next position against the end of the last field
        last_end = field_end[fields - 1];
        if (int'(position_next) + (advance ? 32 : 0) != last_end) begin
          bound_checks::failed(bound_checks::LANE, $sformatf("%m: next position %0d %s, where the last field ends at byte %0d",
                                                     position_next, advance ? "after an advance" : "without an advance",
                                                     last_end));
        end

        if (fields == LANES)
          bound_checks::lane_full_steps++;
        if (position >= 6'd32)
          bound_checks::lane_steps_past_31++;

        // Lanes left idle where the next length would end above the window's
        // last byte, which is a wait of the three-lane rule when that byte
        // starts a field
        if (fields < LANES && last_end <= WINDOW_LAST && !$isunknown(lengths[last_end])) begin
          next_end = last_end + int'(lengths[last_end]);
          if (next_end > WINDOW_LAST)
            bound_checks::lane_window_waits++;
        end
      end
    end
  end

endmodule

bind field_decoder decoder_lane_check #(
  .LANES (DECODE_LANES)
) u_lane_check (
  .clk           (clk),
  .fields        (fields_decoded),
  .loaded        (lane_load),
  .position      (position),
  .lane1_start   (next0),
  .lane2_start   (end2),
  .lengths       (win_len),
  .position_next (position_next),
  .advance       (win_advance)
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
      bound_checks::failed(bound_checks::RING, $sformatf("%m: write beat formed next to a DEST_BASE load"));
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

// Bound into the block, so that every bench that holds one reports, and the
// lane count is the block's own.

module bound_checks_report #(
  parameter int LANES = 2
);

  localparam int MACROS = 12 + 2 * LANES;

  string failed_checks;

  final begin
    if (bound_checks::select_instances != MACROS || bound_checks::answer_instances != 1
        || bound_checks::position_instances != 1 || bound_checks::lane_instances != 1
        || bound_checks::ring_instances != 1)
      $display("bound checks: bound on %0d macros of %0d, %0d crossings, %0d decoders, %0d lane steps, %0d drains: FAIL",
               bound_checks::select_instances, MACROS, bound_checks::answer_instances,
               bound_checks::position_instances, bound_checks::lane_instances, bound_checks::ring_instances);
    else begin
      $display("select changes checked: %0d (%0d rises, %0d falls) on %0d macros",
               (bound_checks::select_rises + bound_checks::select_falls) / MACROS,
               bound_checks::select_rises / MACROS, bound_checks::select_falls / MACROS, MACROS);
      if (LANES == 3)
        $display("invariants checked: longest register answer %0d cycles, decoder past byte 31 in %0d cycles (%0d at the message end), %0d DEST_BASE loads with no beat",
                 bound_checks::answer_longest, bound_checks::position_inside + bound_checks::position_message_end,
                 bound_checks::position_message_end, bound_checks::ring_loads);
      else
        $display("invariants checked: longest register answer %0d cycles, decoder past byte 31 only at the message end (%0d cycles), %0d DEST_BASE loads with no beat",
                 bound_checks::answer_longest, bound_checks::position_message_end,
                 bound_checks::ring_loads);
      $display("lanes checked: %0d lanes, %0d decode steps, %0d with every lane, %0d from past byte 31, %0d with the next end above %0d",
               LANES, bound_checks::lane_steps, bound_checks::lane_full_steps, bound_checks::lane_steps_past_31,
               bound_checks::lane_window_waits, 32 * LANES - 1);

      failed_checks = "";
      for (int check = 0; check < 5; check++) begin
        if (bound_checks::check_failures[check] != 0)
          failed_checks = {failed_checks, failed_checks == "" ? " (" : ", ",
                           $sformatf("%s %0d", bound_checks::CHECK_NAMES[check], bound_checks::check_failures[check])};
      end
      if (failed_checks != "")
        failed_checks = {failed_checks, ")"};
      $display("bound checks: %0d failed%s: %s", bound_checks::failures, failed_checks,
               bound_checks::failures == 0 ? "pass" : "FAIL");
    end
  end

endmodule

bind dser bound_checks_report #(
  .LANES (DECODE_LANES)
) u_bound_checks_report ();
