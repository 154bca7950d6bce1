// ----------------------------------------------------------------------------
// chip.v  Chip-level stand-in around one block instance
// ----------------------------------------------------------------------------

module chip (
    input          clk,
    input          rst_n,
    input          reg_clk,
    input          reg_rst_n,

    input          in_valid,
    output         in_ready,
    input  [255:0] in_data,
    input  [5:0]   in_bytes,
    input          in_start,
    input          in_end,
    input  [6:0]   in_type,

    output         wr_valid,
    input          wr_ready,
    output [31:0]  wr_addr,
    output [255:0] wr_data,
    output [31:0]  wr_mask,

    output         done_valid,
    input          done_ready,
    output [15:0]  done_seq,
    output [31:0]  done_offset,
    output [15:0]  done_length,
    output [6:0]   done_type,
    output [3:0]   done_status,

    input          reg_req,
    input          reg_write,
    input  [15:0]  reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input  [31:0]  scan_in,
    output [31:0]  scan_out,
    input          scan_en,
    input          test_mode
);

    dser u_dser (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .in_bytes    (in_bytes),
        .in_start    (in_start),
        .in_end      (in_end),
        .in_type     (in_type),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .wr_mask     (wr_mask),
        .done_valid  (done_valid),
        .done_ready  (done_ready),
        .done_seq    (done_seq),
        .done_offset (done_offset),
        .done_length (done_length),
        .done_type   (done_type),
        .done_status (done_status),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .scan_en     (scan_en),
        .test_mode   (test_mode)
    );

endmodule
