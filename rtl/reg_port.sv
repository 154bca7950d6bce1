// ----------------------------------------------------------------------------
// reg_port.sv  Register port crossing between reg_clk and clk
// ----------------------------------------------------------------------------

module reg_port (
  // Register port side
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst,
  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // ==========================================================================
  // Register port side
  // ==========================================================================

  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] answer;

  // The requester holds address and data until reg_ack, so the port
  // registers stop loading while the request is raised and serve as the
  // held copy that the core side samples.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      port_write <= reg_write;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // Four-phase handshake
  // A new request is taken only once the acknowledge has fallen again. That
  // is at least three reg_clk edges after reg_ack, so port_req by then holds
  // a sample taken after the requester has seen reg_ack.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_req  <= 1'b0;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      port_req <= reg_req;
      reg_ack  <= request && acknowledge_sync;

      if (request && acknowledge_sync) begin
        request   <= 1'b0;
        reg_rdata <= answer;
      end else if (!request && !acknowledge_sync && port_req) begin
        request <= 1'b1;
      end
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic side_reset_n;
  logic side_rst;
  logic request_sync;
  logic issued;
  logic issue;

  // Reset of the crossing from reg_rst_n, synchronized on assertion and
  // release, so that rst_n never clears a handshake in progress. It asserts
  // within two clk cycles, before the register side, one reg_clk cycle behind
  // its own reset register, can drop the request or load new port data.
  sync_cell u_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reg_reset_n),
    .q   (side_reset_n)
  );

  assign side_rst = !side_reset_n;

  sync_cell u_request_sync (
    .clk (clk),
    .rst (side_rst),
    .d   (request),
    .q   (request_sync)
  );

  // Service
  // The register file drops a request that meets a core reset, so it is
  // issued again until one is answered after rst falls.
  assign issue = request_sync && !acknowledge && !issued;

  logic issue_clk;
  logic answer_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || side_rst),
    .test_enable (1'b0),
    .gated_clk   (issue_clk)
  );

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      ((issued && core_ack) || side_rst),
    .test_enable (1'b0),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge issue_clk) begin
    core_write <= port_write;
    core_addr  <= port_addr;
    core_wdata <= port_wdata;
  end

  always_ff @(posedge answer_clk) begin
    if (side_rst) begin
      answer <= '0;
    end else begin
      answer <= core_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (side_rst) begin
      core_req    <= 1'b0;
      issued      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_req <= issue;

      if (issue) begin
        issued <= 1'b1;
      end else if (core_ack || rst) begin
        issued <= 1'b0;
      end

      if (issued && core_ack) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
