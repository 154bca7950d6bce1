// ----------------------------------------------------------------------------
// decode_lane.sv  Tag and value decode for one lane
// ----------------------------------------------------------------------------

module decode_lane #(
  parameter int DECODE_LANES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [256*DECODE_LANES-1:0]          win_data,
  input  logic [(DECODE_LANES == 3 ? 6 : 5):0] position,
  input  logic                                 load,
  input  logic                                 advance,
  output logic [28:0]                          field_number,
  output logic [2:0]                           result_wire_type,
  output logic [63:0]                          result_value,
  output logic [63:0]                          result_zigzag
);

  // --------------------------------------------------------------------------
  // Field bytes
  // --------------------------------------------------------------------------
  // Positions near the top of the window read past its last byte; those
  // bytes are never part of an accepted field, so they are filled with zero.
  logic [256*DECODE_LANES+111:0] source;
  logic [119:0]                  field_bytes;
  logic [119:0]                  held_bytes;

  if (DECODE_LANES != 2 && DECODE_LANES != 3) begin : g_lane_count
    dser_decode_lanes_must_be_2_or_3 u_stop ();
  end

  assign source      = {112'b0, win_data};
  assign field_bytes = source[{1'b0, position, 3'b000} +: 120];

  always_ff @(posedge clk) begin
    if (load) begin
      held_bytes <= field_bytes;
    end
  end

  // --------------------------------------------------------------------------
  // Tag
  // --------------------------------------------------------------------------
  logic [3:0]  tag_more;
  logic [4:0]  tag_length;
  logic [31:0] tag_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tag_more[i] = held_bytes[8 * i + 7];
    end
    tag_length[0] = !tag_more[0];
    tag_length[1] = tag_more[0] && !tag_more[1];
    tag_length[2] = tag_more[0] && tag_more[1] && !tag_more[2];
    tag_length[3] = tag_more[0] && tag_more[1] && tag_more[2] && !tag_more[3];
    tag_length[4] = tag_more[0] && tag_more[1] && tag_more[2] && tag_more[3];

    tag_value = {25'b0, held_bytes[6:0]};
    if (tag_more[0]) begin
      tag_value[13:7] = held_bytes[14:8];
    end
    if (tag_more[0] && tag_more[1]) begin
      tag_value[20:14] = held_bytes[22:16];
    end
    if (tag_more[0] && tag_more[1] && tag_more[2]) begin
      tag_value[27:21] = held_bytes[30:24];
    end
    if (tag_more[0] && tag_more[1] && tag_more[2] && tag_more[3]) begin
      tag_value[31:28] = held_bytes[35:32];
    end
  end

  assign field_number = tag_value[31:3];

  // --------------------------------------------------------------------------
  // Value
  // --------------------------------------------------------------------------
  logic [79:0] value_bytes;
  logic [9:0]  varint_take;
  logic [63:0] varint;
  logic [63:0] value;

  assign varint_take[0] = 1'b1;

  for (genvar k = 1; k < 10; k++) begin : g_take
    assign varint_take[k] = varint_take[k - 1] && value_bytes[8 * k - 1];
  end

  always_comb begin
    value_bytes = '0;
    for (int i = 0; i < 5; i++) begin
      if (tag_length[i]) begin
        value_bytes = value_bytes | held_bytes[8 * (i + 1) +: 80];
      end
    end

    // bits above 63 of a ten-byte varint are dropped
    varint = '0;
    for (int k = 0; k < 9; k++) begin
      if (varint_take[k]) begin
        varint[7 * k +: 7] = value_bytes[8 * k +: 7];
      end
    end
    if (varint_take[9]) begin
      varint[63] = value_bytes[72];
    end

    case (tag_value[2:0])
      3'd1:    value = value_bytes[63:0];
      3'd5:    value = {32'b0, value_bytes[31:0]};
      default: value = varint;
    endcase
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (1'b0),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_wire_type <= tag_value[2:0];
    result_value     <= value;
  end

  assign result_zigzag = {1'b0, result_value[63:1]} ^ {64{result_value[0]}};

endmodule
