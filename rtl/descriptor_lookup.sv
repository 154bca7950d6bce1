// ----------------------------------------------------------------------------
// descriptor_lookup.sv  Descriptor hash, two-way compare and type table
// ----------------------------------------------------------------------------

module descriptor_lookup #(
  parameter int DECODE_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  // lane lookups
  input  logic [DECODE_LANES-1:0]       lookup_valid,
  input  logic [DECODE_LANES-1:0][28:0] lookup_field,
  input  logic [6:0]                    lookup_type,
  input  logic [7:0]                    lookup_seed,
  output logic [DECODE_LANES-1:0]       match,
  output logic [DECODE_LANES-1:0][2:0]  match_kind,
  output logic [DECODE_LANES-1:0][10:0] match_slot,
  output logic [DECODE_LANES-1:0][5:0]  match_presence_bit,
  output logic [6:0]                    match_nested_type,

  // type entries
  input  logic             type_read,
  input  logic [6:0]       type_read_index,
  output logic             type_entry_ok,
  output logic [10:0]      type_entry_size,
  output logic [7:0]       type_entry_seed,

  // table port
  input  logic             table_enable,
  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic             tbl_sel,
  input  logic [8:0]       tbl_index,
  input  logic [63:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [63:0]      tbl_rdata,

  // type table macro
  output logic             type_ce,
  output logic             type_we,
  output logic [6:0]       type_addr,
  output logic [63:0]      type_wdata,
  input  logic [63:0]      type_rdata,

  // descriptor macros: 2 l + w for lane l, way w
  output logic [2*DECODE_LANES-1:0]       desc_ce,
  output logic [2*DECODE_LANES-1:0]       desc_we,
  output logic [2*DECODE_LANES-1:0][7:0]  desc_addr,
  output logic [2*DECODE_LANES-1:0][63:0] desc_wdata,
  input  logic [2*DECODE_LANES-1:0][63:0] desc_rdata
);

  localparam int BANKS = 2 * DECODE_LANES;

  // --------------------------------------------------------------------------
  // Set index
  // --------------------------------------------------------------------------
  logic [DECODE_LANES-1:0][7:0] set_index;

  always_comb begin
    for (int l = 0; l < DECODE_LANES; l++) begin
      set_index[l] = lookup_field[l][7:0] ^ lookup_field[l][15:8] ^ lookup_field[l][23:16]
                   ^ {3'b0, lookup_field[l][28:24]} ^ lookup_seed;
    end
  end

  // --------------------------------------------------------------------------
  // Compare keys
  // --------------------------------------------------------------------------
  // The keys stay with the read data: the macros hold their output until the
  // next enabled cycle, and the decoder issues no read while a result waits.
  // Lane 0 looks up whenever any lane does, so every key loads with lane 0.
  // A later lane's key may then change without a read, but its match is not
  // used until that lane looks up again.
  logic [DECODE_LANES-1:0][28:0] key_field;
  logic [6:0]                    key_type;
  logic                          key_clk;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup_valid[0] || rst),
    .test_enable (1'b0),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_field <= lookup_field;
    key_type  <= lookup_type;
  end

  // --------------------------------------------------------------------------
  // Two-way compare
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] way_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      way_hit[b] = desc_rdata[b][63]
                && desc_rdata[b][62:56] == key_type
                && desc_rdata[b][55:27] == key_field[b / 2];
    end

    for (int l = 0; l < DECODE_LANES; l++) begin
      match[l] = way_hit[2 * l] || way_hit[2 * l + 1];
      if (way_hit[2 * l]) begin
        match_kind[l]         = desc_rdata[2 * l][26:24];
        match_slot[l]         = desc_rdata[2 * l][23:13];
        match_presence_bit[l] = desc_rdata[2 * l][12:7];
      end else begin
        match_kind[l]         = desc_rdata[2 * l + 1][26:24];
        match_slot[l]         = desc_rdata[2 * l + 1][23:13];
        match_presence_bit[l] = desc_rdata[2 * l + 1][12:7];
      end
    end

    match_nested_type = way_hit[0] ? desc_rdata[0][6:0] : desc_rdata[1][6:0];
  end

  // --------------------------------------------------------------------------
  // Table request
  // --------------------------------------------------------------------------
  logic        table_pending;
  logic        table_go;
  logic        table_read_done;
  logic        table_read_sel;
  logic        table_read_way;
  logic        ack_next;

  // Decoder reads take the macros first; register accesses are served only
  // while the decoder is idle. The request's kind, index and data come from
  // the register file, which keeps them unchanged while the request is
  // pending.
  assign table_go = table_pending && table_enable
                 && (tbl_sel ? !(|lookup_valid) : !type_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending   <= 1'b0;
      table_read_done <= 1'b0;
      table_read_sel  <= 1'b0;
      table_read_way  <= 1'b0;
      ack_next        <= 1'b0;
      tbl_ack         <= 1'b0;
    end else begin
      if (tbl_req) begin
        table_pending <= 1'b1;
      end else if (table_go) begin
        table_pending <= 1'b0;
      end

      table_read_done <= table_go && !tbl_write;
      table_read_sel  <= tbl_sel;
      table_read_way  <= tbl_index[8];
      ack_next        <= table_go && tbl_write;

      tbl_ack <= ack_next || table_read_done;
    end
  end

  // read data
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (table_read_done || rst),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      tbl_rdata <= '0;
    end else if (table_read_sel) begin
      tbl_rdata <= table_read_way ? desc_rdata[1] : desc_rdata[0];
    end else begin
      tbl_rdata <= type_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------
  always_comb begin
    type_ce    = type_read;
    type_we    = 1'b0;
    type_addr  = type_read_index;
    type_wdata = tbl_wdata;
    if (table_go && !tbl_sel) begin
      type_ce   = 1'b1;
      type_we   = tbl_write;
      type_addr = tbl_index[6:0];
    end

    // A write goes to every lane's copy, and a read comes from lane 0's.
    for (int b = 0; b < BANKS; b++) begin
      desc_ce[b]    = lookup_valid[b / 2];
      desc_we[b]    = 1'b0;
      desc_addr[b]  = set_index[b / 2];
      desc_wdata[b] = tbl_wdata;
      if (table_go && tbl_sel && tbl_index[8] == b[0]) begin
        desc_ce[b]   = tbl_write || b < 2;
        desc_we[b]   = tbl_write;
        desc_addr[b] = tbl_index[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Type entry result
  // --------------------------------------------------------------------------
  // The entry read for the decoder is kept, so a register read of the type
  // table cannot disturb it.
  logic        type_fresh;
  logic        type_held_ok;
  logic [10:0] type_held_size;
  logic [7:0]  type_held_seed;
  logic        type_now_ok;

  assign type_now_ok = type_rdata[63] && type_rdata[18:8] != 11'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      type_fresh <= 1'b0;
    end else begin
      type_fresh <= type_read;
    end
  end

  // The decoder reads the held entry only after a read that loaded it.
  always_ff @(posedge clk) begin
    if (type_fresh) begin
      type_held_ok   <= type_now_ok;
      type_held_size <= type_rdata[18:8];
      type_held_seed <= type_rdata[7:0];
    end
  end

  assign type_entry_ok   = type_fresh ? type_now_ok      : type_held_ok;
  assign type_entry_size = type_fresh ? type_rdata[18:8] : type_held_size;
  assign type_entry_seed = type_fresh ? type_rdata[7:0]  : type_held_seed;

endmodule
