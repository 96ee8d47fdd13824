// ----------------------------------------------------------------
// txs_slice.v  slice netlist with half its cells SLVT
// ----------------------------------------------------------------

module txs_slice (clk_core,
    d,
    q);
 input clk_core;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 DFFHQNx1_ASAP7_75t_L state_reg (.CLK(clk_core),
    .D(d),
    .QN(n1));
 INVx1_ASAP7_75t_SL _001_ (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL _002_ (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R _003_ (.A(n3),
    .Y(q));
endmodule
