// ----------------------------------------------------------------------------
// macro_duty.sv  Access counts of every SRAM macro
// ----------------------------------------------------------------------------

package macro_duty;
  int   instances;
  logic core_running;
  real  window_from_ns;
  real  window_to_ns;
  int   profile_ns;

  typedef struct {
    longint cycles;
    longint enabled;
    longint writes;
    longint reads;
    longint idle_changes;
    longint idle_bits;
    longint macro_clocks;
    longint unknown;
  } counts_t;

  function automatic bit in_window(real now);
    return now > window_from_ns && now <= window_to_ns;
  endfunction

  function automatic string text(counts_t counts);
    return $sformatf("cycles %0d enabled %0d writes %0d reads %0d idle_changes %0d idle_bits %0d macro_clocks %0d unknown %0d",
                     counts.cycles, counts.enabled, counts.writes, counts.reads, counts.idle_changes,
                     counts.idle_bits, counts.macro_clocks, counts.unknown);
  endfunction
endpackage

// ============================================================================
// Counts at each macro
// ============================================================================

// Bound into each wrapper. The wrapper's clk is the core clock, and the other
// inputs are the macro's own pins, after the memory test multiplexer and any
// clock gate, so that they stay right whatever the wrapper does in between.

module macro_duty_counter #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input logic                 clk,
  input logic                 macro_clk,
  input logic                 ce,
  input logic                 we,
  input logic [ADDR_BITS-1:0] addr,
  input logic [DATA_BITS-1:0] wdata
);

  macro_duty::counts_t run;
  macro_duty::counts_t window;
  logic [ADDR_BITS-1:0] addr_before;
  logic [DATA_BITS-1:0] wdata_before;
  logic                 primed;

  initial begin
    run = '{default: 0};
    window = '{default: 0};
    primed = 1'b0;
    macro_duty::instances++;
  end

  // Values sampled ahead of the edge's register updates
  always @(posedge clk) begin
    if (macro_duty::core_running === 1'b1) begin
      int bits;
      bit changed;
      bit counted;
      counted = macro_duty::in_window($realtime);
      bits = primed ? $countones(addr ^ addr_before) + $countones(wdata ^ wdata_before) : 0;
      changed = primed && (addr !== addr_before || wdata !== wdata_before);

      run.cycles++;
      if (counted)
        window.cycles++;

      if (ce === 1'b1 && (we === 1'b1 || we === 1'b0)) begin
        run.enabled++;
        if (we)
          run.writes++;
        else
          run.reads++;
        if (counted) begin
          window.enabled++;
          if (we)
            window.writes++;
          else
            window.reads++;
        end
      end
      else if (ce === 1'b0) begin
        if (changed) begin
          run.idle_changes++;
          run.idle_bits += bits;
          if (counted) begin
            window.idle_changes++;
            window.idle_bits += bits;
          end
        end
      end
      else begin
        run.unknown++;
        if (counted)
          window.unknown++;
      end
    end
    addr_before = addr;
    wdata_before = wdata;
    primed = 1'b1;
  end

  always @(posedge macro_clk) begin
    if (macro_duty::core_running === 1'b1) begin
      run.macro_clocks++;
      if (macro_duty::in_window($realtime))
        window.macro_clocks++;
    end
  end

  final begin
    string name;
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 8);
    for (int i = name.len() - 1; i >= 0; i--)
      if (name[i] == ".") begin
        name = name.substr(i + 1, name.len() - 1);
        break;
      end
    $display("macro duty: %s run %s", name, macro_duty::text(run));
    $display("macro duty: %s window %s", name, macro_duty::text(window));
  end

endmodule

bind sram_64x256 macro_duty_counter #(.ADDR_BITS(6), .DATA_BITS(256)) u_duty (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .ce        (u_macro.ce_in),
  .we        (u_macro.we_in),
  .addr      (u_macro.addr_in),
  .wdata     (u_macro.wd_in)
);

bind sram_128x64 macro_duty_counter #(.ADDR_BITS(7), .DATA_BITS(64)) u_duty (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .ce        (u_macro.ce_in),
  .we        (u_macro.we_in),
  .addr      (u_macro.addr_in),
  .wdata     (u_macro.wd_in)
);

bind sram_256x64 macro_duty_counter #(.ADDR_BITS(8), .DATA_BITS(64)) u_duty (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .ce        (u_macro.ce_in),
  .we        (u_macro.we_in),
  .addr      (u_macro.addr_in),
  .wdata     (u_macro.wd_in)
);

bind sram_32x46 macro_duty_counter #(.ADDR_BITS(5), .DATA_BITS(46)) u_duty (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .ce        (u_macro.ce_in),
  .we        (u_macro.we_in),
  .addr      (u_macro.addr_in),
  .wdata     (u_macro.wd_in)
);

// ============================================================================
// Core reset and traffic
// ============================================================================

// Bound into the block. It holds the core's reset state for the counters and
// counts ingress and write beats over the run, in the window and in slices of
// +duty_profile_ns, from which the window is chosen.

module macro_duty_traffic (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic in_ready,
  input logic wr_valid,
  input logic wr_ready
);

  longint run_cycles;
  longint run_beats;
  longint window_cycles;
  longint window_beats;
  longint window_valid;
  longint window_writes;
  longint slice_cycles;
  longint slice_beats;
  longint slice_writes;
  real    slice_start;
  real    first_beat_ns;
  real    last_beat_ns;

  initial begin
    macro_duty::core_running = 1'b0;
    macro_duty::window_from_ns = 0.0;
    macro_duty::window_to_ns = 0.0;
    macro_duty::profile_ns = 0;
    void'($value$plusargs("duty_from_ns=%f", macro_duty::window_from_ns));
    void'($value$plusargs("duty_to_ns=%f", macro_duty::window_to_ns));
    void'($value$plusargs("duty_profile_ns=%d", macro_duty::profile_ns));
    run_cycles = 0;
    run_beats = 0;
    window_cycles = 0;
    window_beats = 0;
    window_valid = 0;
    window_writes = 0;
    slice_cycles = 0;
    slice_beats = 0;
    slice_writes = 0;
    slice_start = 0.0;
    first_beat_ns = -1.0;
    last_beat_ns = -1.0;
  end

  // The bench moves rst_n just after a rising edge, so the edge that follows
  // sees it settled.
  always @(rst_n)
    macro_duty::core_running = rst_n;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      bit taken;
      bit written;
      taken = in_valid === 1'b1 && in_ready === 1'b1;
      written = wr_valid === 1'b1 && wr_ready === 1'b1;
      run_cycles++;
      slice_cycles++;
      if (taken) begin
        run_beats++;
        slice_beats++;
        if (first_beat_ns < 0.0)
          first_beat_ns = $realtime;
        last_beat_ns = $realtime;
      end
      if (written)
        slice_writes++;
      if (macro_duty::in_window($realtime)) begin
        window_cycles++;
        if (taken)
          window_beats++;
        if (in_valid === 1'b1)
          window_valid++;
        if (written)
          window_writes++;
      end
    end
    if (macro_duty::profile_ns > 0 && $realtime >= slice_start + macro_duty::profile_ns) begin
      $display("traffic slice %0.1f to %0.1f ns: %0d cycles, %0d ingress beats, %0d write beats",
               slice_start, $realtime, slice_cycles, slice_beats, slice_writes);
      slice_start = $realtime;
      slice_cycles = 0;
      slice_beats = 0;
      slice_writes = 0;
    end
  end

  final begin
    $display("macro duty: instances %0d", macro_duty::instances);
    $display("macro duty: ingress run cycles %0d beats %0d first_ns %0.3f last_ns %0.3f",
             run_cycles, run_beats, first_beat_ns, last_beat_ns);
    $display("macro duty: ingress window from_ns %0.3f to_ns %0.3f cycles %0d beats %0d valid %0d writes %0d",
             macro_duty::window_from_ns, macro_duty::window_to_ns, window_cycles, window_beats,
             window_valid, window_writes);
  end

endmodule

bind dser macro_duty_traffic u_duty_traffic (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .in_ready (in_ready),
  .wr_valid (wr_valid),
  .wr_ready (wr_ready)
);
