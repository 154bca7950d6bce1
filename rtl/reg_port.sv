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
  logic        ack_ended;
  logic        delivered;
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

  // Four-phase handshake with a delivery phase
  // The request stays raised through the reg_ack cycle, and the core side
  // keeps the served request until it sees delivered. The requester takes
  // reg_ack at the edge that ends it, and reg_ack reaches the port only while
  // reg_reset_n is high. The reset register follows reg_reset_n one edge
  // late, so delivered rises one edge after the end of reg_ack, and only if
  // that edge found reg_reset_n high. A request held through a port reset
  // that cut its reg_ack is then acknowledged again, not served again.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_req  <= 1'b0;
      request   <= 1'b0;
      ack_ended <= 1'b0;
      delivered <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      port_req  <= reg_req;
      reg_ack   <= request && acknowledge_sync && !reg_ack;
      ack_ended <= reg_ack;

      if (request && acknowledge_sync && !reg_ack) begin
        reg_rdata <= answer;
      end

      if (reg_ack) begin
        request <= 1'b0;
      end

      if (ack_ended) begin
        delivered <= 1'b1;
      end else if (delivered && !acknowledge_sync) begin
        delivered <= 1'b0;
      end else if (!request && !delivered && !reg_ack && port_req) begin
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
  logic delivered_sync;
  logic taken;
  logic issued;
  logic served;
  logic same;
  logic take;
  logic issue;
  logic repeated;

  // Reset of the crossing from reg_rst_n, synchronized on assertion and
  // release, so that rst_n never clears a handshake in progress.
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

  // Delivery is followed through a port reset, so that a request delivered
  // just before the reset is never taken as undelivered.
  sync_cell u_delivered_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (delivered),
    .q   (delivered_sync)
  );

  // Take, then serve or repeat
  // A request is taken into the core-side copies, and compared with the
  // copies of the request before it. The cycle after, a request equal to a
  // served but undelivered one is the same request, held through a port
  // reset, and is acknowledged without a second service. The register file
  // drops a request that meets a core reset, so it is issued again until one
  // is answered after rst falls.
  assign take     = request_sync && !delivered_sync && !acknowledge && !taken && !issued && !side_rst;
  assign repeated = taken && served && same;
  assign issue    = taken && !(served && same);

  logic take_clk;
  logic answer_clk;

  // The copies load only when a request is taken, never in a port reset, so
  // an access in service keeps its address and data through that reset.
  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (1'b0),
    .gated_clk   (take_clk)
  );

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (issued && core_ack),
    .test_enable (1'b0),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge take_clk) begin
    same       <= port_write == core_write && port_addr == core_addr && port_wdata == core_wdata;
    core_write <= port_write;
    core_addr  <= port_addr;
    core_wdata <= port_wdata;
  end

  always_ff @(posedge answer_clk) begin
    answer <= core_rdata;
  end

  always_ff @(posedge clk) begin
    if (side_rst) begin
      core_req    <= 1'b0;
      taken       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_req <= issue;
      taken    <= take;

      if ((issued && core_ack) || repeated) begin
        acknowledge <= 1'b1;
      end else if (delivered_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Service state, kept through a port reset
  // An access in service completes in the port reset, and served then marks
  // it as undelivered for the request that comes after the reset. A different
  // request taken after the reset gives the undelivered one up, even when a
  // second reset drops it before its issue.
  always_ff @(posedge clk) begin
    if (issue && !side_rst) begin
      issued <= 1'b1;
    end else if (core_ack || rst) begin
      issued <= 1'b0;
    end

    if (rst) begin
      served <= 1'b0;
    end else if (issued && core_ack) begin
      served <= 1'b1;
    end else if (delivered_sync || (taken && !same)) begin
      served <= 1'b0;
    end
  end

endmodule
