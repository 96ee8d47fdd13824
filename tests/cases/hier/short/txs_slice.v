// ----------------------------------------------------------------
// txs_slice.v  one-flop slice that drives its scan output
// ----------------------------------------------------------------

module txs_slice (clk_core,
    scan_out);
 input clk_core;
 output [0:0] scan_out;

 wire n1;

 DFFHQNx1_ASAP7_75t_L chain_reg (.CLK(clk_core),
    .D(n1),
    .QN(n1));
 BUFx2_ASAP7_75t_L scan_buffer (.A(n1),
    .Y(scan_out[0]));
endmodule
