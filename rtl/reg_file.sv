// ----------------------------------------------------------------------------
// reg_file.sv  Register map, table access and refusal rules
// ----------------------------------------------------------------------------

module reg_file #(
  parameter int DECODE_LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst,

  // Access from the register port
  input  logic                       core_req,
  input  logic                       core_write,
  input  logic [15:0]                core_addr,
  input  logic [31:0]                core_wdata,
  output logic                       core_ack,
  output logic [31:0]                core_rdata,

  // Control
  output logic                       ctrl_enable,
  output logic                       ctrl_enum_kind,

  // Table port
  output logic                       tbl_req,
  output logic                       tbl_write,
  output logic                       tbl_sel,
  output logic [8:0]                 tbl_index,
  output logic [63:0]                tbl_wdata,
  input  logic                       tbl_ack,
  input  logic [63:0]                tbl_rdata,

  // Destination ring
  output logic                       ring_base_write,
  output logic                       ring_size_write,
  output logic [31:0]                ring_base,
  output logic [31:0]                ring_size,
  output logic                       ring_return,
  output logic [31:0]                ring_return_bytes,
  input  logic [31:0]                ring_space,
  input  logic [31:0]                ring_offset,
  input  logic                       ring_set,

  // Status
  input  logic                       decoder_idle,
  input  logic                       ingress_empty,
  input  logic                       arena_empty,
  input  logic                       completion_empty,
  input  logic [15:0]                msg_sent,
  input  logic [15:0]                msg_errors,

  // Performance counters
  input  logic [31:0]                perf_scalar_fields,
  input  logic [31:0]                perf_scalar_cycles,
  input  logic [31:0]                perf_string_bytes,
  input  logic [31:0]                perf_string_cycles,
  input  logic [31:0]                perf_gap_cycles,
  input  logic [31:0]                perf_len_cycles,
  input  logic [31:0]                perf_messages,
  output logic                       perf_clear,

  // Memory test
  output logic                       mbist_start,
  input  logic                       mbist_running,
  input  logic                       mbist_done,
  input  logic                       mbist_pass,
  input  logic [11+2*DECODE_LANES:0] mbist_fail,
  input  logic [15:0]                mbist_cycles
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID                 = 16'h0000;
  localparam logic [15:0] ADDR_CTRL               = 16'h0001;
  localparam logic [15:0] ADDR_STATUS             = 16'h0002;
  localparam logic [15:0] ADDR_ERROR              = 16'h0003;
  localparam logic [15:0] ADDR_MBIST_FAIL         = 16'h0004;
  localparam logic [15:0] ADDR_MBIST_CYCLES       = 16'h0005;
  localparam logic [15:0] ADDR_DEST_BASE          = 16'h0008;
  localparam logic [15:0] ADDR_DEST_SIZE          = 16'h0009;
  localparam logic [15:0] ADDR_DEST_RETURN        = 16'h000A;
  localparam logic [15:0] ADDR_DEST_OFFSET        = 16'h000B;
  localparam logic [15:0] ADDR_MSG_COUNT          = 16'h000C;
  localparam logic [15:0] ADDR_PERF_SCALAR_FIELDS = 16'h0010;
  localparam logic [15:0] ADDR_PERF_SCALAR_CYCLES = 16'h0011;
  localparam logic [15:0] ADDR_PERF_STRING_BYTES  = 16'h0012;
  localparam logic [15:0] ADDR_PERF_STRING_CYCLES = 16'h0013;
  localparam logic [15:0] ADDR_PERF_GAP_CYCLES    = 16'h0014;
  localparam logic [15:0] ADDR_PERF_LEN_CYCLES    = 16'h0015;
  localparam logic [15:0] ADDR_PERF_MESSAGES      = 16'h0016;
  localparam logic [15:0] ADDR_PERF_CLEAR         = 16'h0017;

  localparam logic [31:0] ID_VALUE         = 32'h4453_0000 | 32'(DECODE_LANES);
  localparam logic [31:0] DEST_SIZE_RESET  = 32'd32768;

  logic [31:0] dest_base;
  logic [31:0] dest_size;
  logic [1:0]  error;
  logic [31:0] staging;

  assign ring_base = dest_base;
  assign ring_size = dest_size;

  // ==========================================================================
  // Decode and refusal rules
  // ==========================================================================

  logic        is_type;
  logic        is_descriptor;
  logic        is_table;
  logic        table_entry;
  logic        table_allowed;
  logic        start_allowed;
  logic        ring_locked;
  logic        size_legal;
  logic [31:0] return_bytes;
  logic [32:0] return_total;
  logic        return_allowed;
  logic [31:0] read_value;

  // TYPE at 0x1000 to 0x10FF and DESC at 0x2000 to 0x23FF, even word = low half
  assign is_type       = core_addr[15:8] == 8'h10;
  assign is_descriptor = core_addr[15:10] == 6'b0010_00;
  assign is_table      = is_type || is_descriptor;
  assign table_entry   = is_table && !core_addr[0];

  // A message still in the ingress queue can start decoding after an idle
  // decoder was seen, so table accesses wait for ingress to drain too.
  assign table_allowed = !ctrl_enable && decoder_idle && ingress_empty && !mbist_running;
  assign start_allowed = !core_wdata[0] && table_allowed && arena_empty && completion_empty;

  assign ring_locked    = ctrl_enable || !arena_empty;
  assign size_legal     = core_wdata >= DEST_SIZE_RESET && core_wdata[4:0] == 5'd0;
  assign return_bytes   = {core_wdata[31:5], 5'd0};
  assign return_total   = {1'b0, ring_space} + {1'b0, return_bytes};
  assign return_allowed = ring_set && return_total <= {1'b0, dest_size};

  always_comb begin
    case (core_addr)
      ADDR_ID:                 read_value = ID_VALUE;
      ADDR_CTRL:               read_value = {29'd0, ctrl_enum_kind, 1'b0, ctrl_enable};
      ADDR_STATUS:             read_value = {24'd0, ring_set, mbist_pass, mbist_done, mbist_running,
                                             completion_empty, arena_empty, ingress_empty, decoder_idle};
      ADDR_ERROR:              read_value = {30'd0, error};
      ADDR_MBIST_FAIL:         read_value = 32'(mbist_fail);
      ADDR_MBIST_CYCLES:       read_value = {16'd0, mbist_cycles};
      ADDR_DEST_BASE:          read_value = dest_base;
      ADDR_DEST_SIZE:          read_value = dest_size;
      ADDR_DEST_RETURN:        read_value = ring_space;
      ADDR_DEST_OFFSET:        read_value = ring_offset;
      ADDR_MSG_COUNT:          read_value = {msg_errors, msg_sent};
      ADDR_PERF_SCALAR_FIELDS: read_value = perf_scalar_fields;
      ADDR_PERF_SCALAR_CYCLES: read_value = perf_scalar_cycles;
      ADDR_PERF_STRING_BYTES:  read_value = perf_string_bytes;
      ADDR_PERF_STRING_CYCLES: read_value = perf_string_cycles;
      ADDR_PERF_GAP_CYCLES:    read_value = perf_gap_cycles;
      ADDR_PERF_LEN_CYCLES:    read_value = perf_len_cycles;
      ADDR_PERF_MESSAGES:      read_value = perf_messages;
      default:                 read_value = is_table ? staging : 32'd0;
    endcase
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  logic register_write;
  logic table_request;
  logic rdata_load;
  logic staging_load;
  logic base_load;
  logic size_load;

  assign register_write = core_req && core_write && !table_entry;
  assign table_request  = core_req && table_entry && table_allowed;
  assign rdata_load     = tbl_ack || (core_req && !(table_entry && table_allowed));
  assign staging_load   = (tbl_ack && !tbl_write) || (register_write && is_table);
  assign base_load      = register_write && core_addr == ADDR_DEST_BASE && !ring_locked;
  assign size_load      = register_write && core_addr == ADDR_DEST_SIZE && !ring_locked && size_legal;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack        <= 1'b0;
      ctrl_enable     <= 1'b0;
      ctrl_enum_kind  <= 1'b0;
      tbl_req         <= 1'b0;
      ring_base_write <= 1'b0;
      ring_size_write <= 1'b0;
      ring_return     <= 1'b0;
      perf_clear      <= 1'b0;
      mbist_start     <= 1'b0;
      error           <= '0;
    end else begin
      core_ack        <= 1'b0;
      tbl_req         <= 1'b0;
      ring_base_write <= 1'b0;
      ring_size_write <= 1'b0;
      ring_return     <= 1'b0;
      perf_clear      <= 1'b0;
      mbist_start     <= 1'b0;

      // Table entry answer
      if (tbl_ack) begin
        core_ack <= 1'b1;
      end

      // Table entry request
      if (core_req && table_entry) begin
        if (table_allowed) begin
          tbl_req <= 1'b1;
        end else begin
          error[0] <= 1'b1;
          core_ack <= 1'b1;
        end
      end

      // Registers and high halves, answered in the next cycle
      if (core_req && !table_entry) begin
        core_ack <= 1'b1;
      end

      if (register_write) begin
        case (core_addr)
          ADDR_CTRL: begin
            if (mbist_running) begin
              error[0] <= 1'b1;
            end else if (core_wdata[1]) begin
              if (start_allowed) begin
                mbist_start <= 1'b1;
              end else begin
                error[0] <= 1'b1;
              end
            end else begin
              ctrl_enable    <= core_wdata[0];
              ctrl_enum_kind <= core_wdata[2];
            end
          end

          ADDR_ERROR: begin
            error <= error & ~core_wdata[1:0];
          end

          ADDR_DEST_BASE: begin
            if (ring_locked) begin
              error[1] <= 1'b1;
            end else begin
              ring_base_write <= 1'b1;
            end
          end

          // A new size leaves the ring unset until the next DEST_BASE write,
          // since the offset and the space belong to the old size.
          ADDR_DEST_SIZE: begin
            if (ring_locked || !size_legal) begin
              error[1] <= 1'b1;
            end else begin
              ring_size_write <= 1'b1;
            end
          end

          ADDR_DEST_RETURN: begin
            if (return_allowed) begin
              ring_return <= 1'b1;
            end else begin
              error[1] <= 1'b1;
            end
          end

          ADDR_PERF_CLEAR: begin
            perf_clear <= 1'b1;
          end

          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Gated banks
  // ==========================================================================

  logic rdata_clk;
  logic staging_clk;
  logic base_clk;
  logic size_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load || rst),
    .test_enable (1'b0),
    .gated_clk   (rdata_clk)
  );

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load || rst),
    .test_enable (1'b0),
    .gated_clk   (staging_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load || rst),
    .test_enable (1'b0),
    .gated_clk   (base_clk)
  );

  clock_gate u_size_gate (
    .clk         (clk),
    .enable      (size_load || rst),
    .test_enable (1'b0),
    .gated_clk   (size_clk)
  );

  // Read data
  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      core_rdata <= '0;
    end else if (core_req && !table_entry) begin
      core_rdata <= core_write ? 32'd0 : read_value;
    end else if (core_req && !table_allowed) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= tbl_write ? 32'd0 : tbl_rdata[31:0];
    end
  end

  // High half
  always_ff @(posedge staging_clk) begin
    if (rst) begin
      staging <= '0;
    end else if (register_write && is_table) begin
      staging <= core_wdata;
    end else begin
      staging <= tbl_rdata[63:32];
    end
  end

  // Destination ring
  always_ff @(posedge base_clk) begin
    if (rst) begin
      dest_base <= '0;
    end else begin
      dest_base <= {core_wdata[31:5], 5'd0};
    end
  end

  always_ff @(posedge size_clk) begin
    if (rst) begin
      dest_size <= DEST_SIZE_RESET;
    end else begin
      dest_size <= core_wdata;
    end
  end

  // ==========================================================================
  // Table request and space return
  // ==========================================================================

  // Kind of the open table request, which reaches the macros' enables
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_write <= 1'b0;
      tbl_sel   <= 1'b0;
    end else if (table_request) begin
      tbl_write <= core_write;
      tbl_sel   <= is_descriptor;
    end
  end

  // Index, write data and returned bytes come straight from the port's
  // core-side copies and the high half, which hold from the issue of a
  // request to its acknowledge. The copies load only when the port takes a
  // request, so a port reset leaves an access in service whole.
  // The type table reads only the low seven index bits.
  assign tbl_index         = core_addr[9:1];
  assign tbl_wdata         = {staging, core_wdata};
  assign ring_return_bytes = return_bytes;

endmodule
