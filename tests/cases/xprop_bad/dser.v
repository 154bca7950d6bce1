// ----------------------------------------------------------------------------
// dser.v  Netlist whose in_ready stays unknown after reset
// ----------------------------------------------------------------------------
// The in_ready flop has no reset and feeds back on itself, so it holds X. The
// register port answers each request one reg_clk cycle later.

module dser (clk, rst_n, reg_clk, reg_rst_n,
    in_valid, in_ready, in_data, in_bytes, in_start, in_end, in_type,
    wr_valid, wr_ready, wr_addr, wr_data, wr_mask,
    done_valid, done_ready, done_seq, done_offset, done_length, done_type, done_status,
    reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
    scan_in, scan_out, scan_en, test_mode);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input in_valid;
  output in_ready;
  input [255:0] in_data;
  input [5:0] in_bytes;
  input in_start;
  input in_end;
  input [6:0] in_type;
  output wr_valid;
  input wr_ready;
  output [31:0] wr_addr;
  output [255:0] wr_data;
  output [31:0] wr_mask;
  output done_valid;
  input done_ready;
  output [15:0] done_seq;
  output [31:0] done_offset;
  output [15:0] done_length;
  output [6:0] done_type;
  output [3:0] done_status;
  input reg_req;
  input reg_write;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input [31:0] scan_in;
  output [31:0] scan_out;
  input scan_en;
  input test_mode;

  wire ready_n;
  wire request_n;

  // Ready flop without reset
  DFFHQNx1_ASAP7_75t_R ready_reg (.QN(ready_n), .D(in_ready), .CLK(clk));
  INVx1_ASAP7_75t_R ready_inv (.A(ready_n), .Y(in_ready));

  // Register acknowledge
  INVx1_ASAP7_75t_R request_inv (.A(reg_req), .Y(request_n));
  DFFHQNx1_ASAP7_75t_R ack_reg (.QN(reg_ack), .D(request_n), .CLK(reg_clk));

  assign wr_valid = 1'b0;
  assign wr_addr = 32'd0;
  assign wr_data = 256'd0;
  assign wr_mask = 32'd0;
  assign done_valid = 1'b0;
  assign done_seq = 16'd0;
  assign done_offset = 32'd0;
  assign done_length = 16'd0;
  assign done_type = 7'd0;
  assign done_status = 4'd0;
  assign reg_rdata = 32'd0;
  assign scan_out = 32'd0;
endmodule
