// ----------------------------------------------------------------------------
// field_length.sv  Field lengths for the 32 positions of one beat
// ----------------------------------------------------------------------------

module field_length (
  input  logic [45:0][7:0] bytes,
  output logic [31:0][3:0] len,
  output logic [31:0]      is_len,
  output logic [31:0][1:0] bad,
  output logic [31:0]      tag_bad
);

  localparam logic [1:0] BAD_NONE      = 2'd0;
  localparam logic [1:0] BAD_WIRE_TYPE = 2'd1;
  localparam logic [1:0] BAD_VARINT    = 2'd2;
  localparam logic [1:0] BAD_TAG       = 2'd3;

  // ==========================================================================
  // Byte marks
  // ==========================================================================

  logic [45:0] more;
  logic [45:0] low_zero;

  always_comb begin
    for (int q = 0; q < 46; q++) begin
      more[q]     = bytes[q][7];
      low_zero[q] = bytes[q][6:0] == 7'd0;
    end
  end

  // ==========================================================================
  // Varint length at every value start
  // ==========================================================================

  // Values start at positions 1 to 36 and need ten bytes from there.
  logic [36:0][3:0] varint_len;
  logic [36:0]      varint_long;

  always_comb begin
    for (int s = 0; s < 37; s++) begin
      varint_len[s]  = 4'd10;
      varint_long[s] = 1'b1;
      for (int k = 9; k >= 0; k--) begin
        if (!more[s + k]) begin
          varint_len[s]  = 4'(k + 1);
          varint_long[s] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Tag and value per position
  // ==========================================================================

  logic [4:0] tag_size;
  logic       tag_long;
  logic       tag_high;
  logic       field_zero;
  logic       field_zero_chain;
  logic [2:0] wire_type;
  logic [2:0] tag_bytes;
  logic [3:0] value_varint_len;
  logic       value_varint_long;
  logic [3:0] value_len;
  logic [2:0] tag_extent;
  logic       wire_bad;
  logic       uses_varint;

  always_comb begin
    for (int p = 0; p < 32; p++) begin

      // Tag size as a one-hot of 1 to 5 bytes
      tag_size[0] = !more[p];
      tag_size[1] = more[p] && !more[p + 1];
      tag_size[2] = more[p] && more[p + 1] && !more[p + 2];
      tag_size[3] = more[p] && more[p + 1] && more[p + 2] && !more[p + 3];
      tag_size[4] = more[p] && more[p + 1] && more[p + 2] && more[p + 3] && !more[p + 4];
      tag_long    = more[p] && more[p + 1] && more[p + 2] && more[p + 3] && more[p + 4];
      tag_high    = tag_size[4] && (bytes[p + 4][6:4] != 3'd0);

      // Field number 0 when every tag bit above the wire type is clear
      field_zero_chain = tag_size[4];
      field_zero_chain = tag_size[3] || (low_zero[p + 4] && field_zero_chain);
      field_zero_chain = tag_size[2] || (low_zero[p + 3] && field_zero_chain);
      field_zero_chain = tag_size[1] || (low_zero[p + 2] && field_zero_chain);
      field_zero_chain = tag_size[0] || (low_zero[p + 1] && field_zero_chain);
      field_zero       = (bytes[p][6:3] == 4'd0) && field_zero_chain;

      // Value
      wire_type         = bytes[p][2:0];
      wire_bad          = wire_type == 3'd3 || wire_type == 3'd4 || wire_type[2:1] == 2'b11;
      uses_varint       = wire_type == 3'd0 || wire_type == 3'd2;
      tag_bytes         = 3'd0;
      value_varint_len  = 4'd0;
      value_varint_long = 1'b0;
      for (int k = 0; k < 5; k++) begin
        if (tag_size[k]) begin
          tag_bytes         = 3'(k + 1);
          value_varint_len  = varint_len[p + k + 1];
          value_varint_long = varint_long[p + k + 1];
        end
      end

      if (uses_varint) begin
        value_len = value_varint_len;
      end else if (wire_type == 3'd1) begin
        value_len = 4'd8;
      end else begin
        value_len = 4'd4;
      end

      tag_extent = tag_long ? 3'd5 : tag_bytes;
      is_len[p]  = wire_type == 3'd2;

      // A position with several faults reports the lowest code. A tag without
      // a terminator in five bytes has no value start, so only its wire type
      // can still be checked.
      // A flagged position gets the length of the bytes that its flag rests on
      // (the tag, or the tag and ten value bytes), so the decoder can tell a
      // flag from a field cut off by its frame end or the message end.
      // A long varint behind an invalid tag also marks the tag fault, which
      // rests on the tag alone (length minus ten), because it still counts
      // when the end cuts the value.
      tag_bad[p] = 1'b0;
      if (wire_bad) begin
        bad[p] = BAD_WIRE_TYPE;
        len[p] = {1'b0, tag_extent};
      end else if (uses_varint && !tag_long && value_varint_long) begin
        bad[p]     = BAD_VARINT;
        len[p]     = {1'b0, tag_bytes} + value_len;
        tag_bad[p] = tag_high || field_zero;
      end else if (tag_long || tag_high || field_zero) begin
        bad[p] = BAD_TAG;
        len[p] = {1'b0, tag_extent};
      end else begin
        bad[p] = BAD_NONE;
        len[p] = {1'b0, tag_bytes} + value_len;
      end
    end
  end

endmodule
