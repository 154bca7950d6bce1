// ----------------------------------------------------------------------------
// mbist_controller.sv  March C- memory test of all macros
// ----------------------------------------------------------------------------

module mbist_controller #(
  parameter int DECODE_LANES = 2
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // Register file
  input  logic                            start,
  output logic                            running,
  output logic                            done,
  output logic                            pass,
  output logic [11+2*DECODE_LANES:0]      fail,
  output logic [15:0]                     cycles,

  // Test side of the wrappers
  output logic                            test_select,
  output logic [11+2*DECODE_LANES:0]      test_ce,
  output logic                            test_we,
  output logic [7:0]                      test_addr,
  output logic                            test_data,

  // Read data
  input  logic [1:0][255:0]               buffer_rdata,
  input  logic [63:0]                     type_rdata,
  input  logic [2*DECODE_LANES-1:0][63:0] descriptor_rdata,
  input  logic [45:0]                     frame_rdata,
  input  logic [7:0][63:0]                arena_rdata
);

  // Lane 2's descriptor macros take bits 16 and 17, after the arena, so that
  // every bit of the two-lane block keeps its place.
  localparam int MACROS = 12 + 2 * DECODE_LANES;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || running || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down,
  // 5 r0 down. Phase 0 is an element's first operation.
  logic              sequencing;
  logic [2:0]        element;
  logic [7:0]        address;
  logic              phase;

  logic              two_steps;
  logic              descending;
  logic              op_write;
  logic              op_data;
  logic              element_end;
  logic              last_op;
  logic [2:0]        next_element;
  logic [7:0]        element_start;
  logic [MACROS-1:0] in_range;

  assign two_steps   = element != 3'd0 && element != 3'd5;
  assign descending  = element >= 3'd3;
  assign op_write    = element == 3'd0 || phase;
  assign op_data     = op_write ? (element == 3'd1 || element == 3'd3)
                                : (element == 3'd2 || element == 3'd4);
  assign element_end = (!two_steps || phase) && address == (descending ? 8'd0 : 8'd255);
  assign last_op     = element_end && element == 3'd5;

  assign next_element  = element + 3'd1;
  assign element_start = next_element >= 3'd3 ? 8'd255 : 8'd0;

  // A macro takes part only at the addresses below its depth
  assign in_range[1:0]        = {2{address[7:6] == 2'd0}};
  assign in_range[2]          = !address[7];
  assign in_range[6:3]        = 4'hF;
  assign in_range[7]          = address[7:5] == 3'd0;
  assign in_range[MACROS-1:8] = '1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sequencing <= 1'b0;
      element    <= '0;
      address    <= '0;
      phase      <= 1'b0;
    end else if (start) begin
      sequencing <= 1'b1;
      element    <= '0;
      address    <= '0;
      phase      <= 1'b0;
    end else if (sequencing) begin
      if (two_steps && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (last_op) begin
          sequencing <= 1'b0;
        end else if (element_end) begin
          element <= next_element;
          address <= element_start;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Macro operations
  // ==========================================================================

  // The macros take an operation one edge after it is registered here, and
  // its read data is compared at the edge after that.
  logic              read_issued;
  logic              read_expect;
  logic              check;
  logic              check_expect;
  logic [MACROS-1:0] check_ce;
  logic [MACROS-1:0] mismatch;

  assign test_select = running;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      test_ce      <= '0;
      read_issued  <= 1'b0;
      check        <= 1'b0;
    end else begin
      test_ce      <= sequencing ? in_range : '0;
      read_issued  <= sequencing && !op_write;
      check        <= read_issued;
    end
  end

  // Read only behind test_ce and check, and clocked in reset from the reset
  // sequence, so they are defined when reset ends.
  always_ff @(posedge gated_clk) begin
    test_we      <= op_write;
    test_addr    <= address;
    test_data    <= op_data;
    read_expect  <= op_data;
    check_expect <= read_expect;
    check_ce     <= test_ce;
  end

  // ==========================================================================
  // Compare and result
  // ==========================================================================

  // Every test word is all zeros or all ones
  always_comb begin
    mismatch[0] = check_expect ? !(&buffer_rdata[0]) : |buffer_rdata[0];
    mismatch[1] = check_expect ? !(&buffer_rdata[1]) : |buffer_rdata[1];
    mismatch[2] = check_expect ? !(&type_rdata) : |type_rdata;
    for (int way = 0; way < 4; way++) begin
      mismatch[3 + way] = check_expect ? !(&descriptor_rdata[way]) : |descriptor_rdata[way];
    end
    mismatch[7] = check_expect ? !(&frame_rdata) : |frame_rdata;
    for (int bank = 0; bank < 8; bank++) begin
      mismatch[8 + bank] = check_expect ? !(&arena_rdata[bank]) : |arena_rdata[bank];
    end
    for (int way = 4; way < 2 * DECODE_LANES; way++) begin
      mismatch[12 + way] = check_expect ? !(&descriptor_rdata[way]) : |descriptor_rdata[way];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      pass    <= 1'b0;
      fail    <= '0;
      cycles  <= '0;
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
      pass    <= 1'b0;
      fail    <= '0;
      cycles  <= '0;
    end else if (running) begin
      cycles <= cycles + 16'd1;

      if (check) begin
        fail <= fail | (check_ce & mismatch);
      end

      if (!sequencing && !read_issued && !check) begin
        running <= 1'b0;
        done    <= 1'b1;
        pass    <= fail == '0;
      end
    end
  end

endmodule
