// ----------------------------------------------------------------
// txs_top.v  top whose chain net is named like its scan port
// ----------------------------------------------------------------

// The net from u_slice0 is written as scan_out[0] without escaping, so it
// reads back as the port bit, which the tail buffer also drives.
module txs_top (clk_core,
    scan_out);
 input clk_core;
 output [0:0] scan_out;

 wire \scan_out[0]_tail ;

 BUFx4_ASAP7_75t_L tail_buffer (.A(scan_out[0]),
    .Y(\scan_out[0]_tail ));
 assign scan_out[0] = \scan_out[0]_tail ;
 txs_slice u_slice0 (.clk_core(clk_core),
    .scan_out(scan_out[0]));
 txs_slice u_slice1 (.clk_core(clk_core),
    .scan_out());
 txs_slice u_slice2 (.clk_core(clk_core),
    .scan_out());
 txs_slice u_slice3 (.clk_core(clk_core),
    .scan_out());
 txs_slice u_slice4 (.clk_core(clk_core),
    .scan_out());
 txs_slice u_slice5 (.clk_core(clk_core),
    .scan_out());
 txs_slice u_slice6 (.clk_core(clk_core),
    .scan_out());
 txs_slice u_slice7 (.clk_core(clk_core),
    .scan_out());
endmodule
