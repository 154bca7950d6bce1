// ----------------------------------------------------------------------------
// dser.v  Ports of the small L block
// ----------------------------------------------------------------------------
module dser (clk,
    done_valid,
    in_data);
 input clk;
 output done_valid;
 input [1:0] in_data;
endmodule
