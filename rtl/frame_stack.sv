// ----------------------------------------------------------------------------
// frame_stack.sv  Parent frames of nested messages
// ----------------------------------------------------------------------------

module frame_stack (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_clear,
  input  logic        frame_push,
  input  logic [15:0] push_end,
  input  logic [10:0] push_base,
  input  logic [6:0]  push_type,
  input  logic [7:0]  push_seed,
  input  logic        frame_pop,
  output logic [15:0] top_end,
  output logic [10:0] top_base,
  output logic [6:0]  top_type,
  output logic [7:0]  top_seed,
  output logic [4:0]  frame_depth,
  output logic        frame_full,
  output logic        frame_ce,
  output logic        frame_we,
  output logic [4:0]  frame_addr,
  output logic [45:0] frame_wdata,
  input  logic [45:0] frame_rdata
);

  // --------------------------------------------------------------------------
  // Entry format
  // --------------------------------------------------------------------------
  // [45:30] end offset, [29:19] object base, [18:12] type, [11:4] seed,
  // [3:0] spare (written 0)
  logic [45:0] push_entry;
  logic [45:0] top_entry;
  logic [45:0] top_held;
  logic        refill;
  logic [4:0]  depth;

  assign push_entry = {push_end, push_base, push_type, push_seed, 4'b0};

  // The RAM keeps every pushed entry, so a pop only reads the next entry
  // down. Its data arrives one cycle later and is passed straight through.
  assign top_entry = refill ? frame_rdata : top_held;

  assign top_end     = top_entry[45:30];
  assign top_base    = top_entry[29:19];
  assign top_type    = top_entry[18:12];
  assign top_seed    = top_entry[11:4];
  assign frame_depth = depth;
  assign frame_full  = (depth == 5'd31);

  // --------------------------------------------------------------------------
  // RAM port
  // --------------------------------------------------------------------------
  always_comb begin
    frame_ce    = 1'b0;
    frame_we    = 1'b0;
    frame_addr  = depth;
    frame_wdata = push_entry;
    if (frame_push) begin
      frame_ce = 1'b1;
      frame_we = 1'b1;
    end else if (frame_pop && depth >= 5'd2) begin
      frame_ce   = 1'b1;
      frame_addr = depth - 5'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Depth and top register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || frame_clear) begin
      depth  <= '0;
      refill <= 1'b0;
    end else if (frame_push) begin
      depth  <= depth + 5'd1;
      refill <= 1'b0;
    end else if (frame_pop) begin
      depth  <= depth - 5'd1;
      refill <= (depth >= 5'd2);
    end else begin
      refill <= 1'b0;
    end
  end

  // The top is read only at a depth of one or more, after the push that
  // loaded it, so it has no reset.
  always_ff @(posedge clk) begin
    if (frame_push) begin
      top_held <= push_entry;
    end else begin
      top_held <= top_entry;
    end
  end

endmodule
