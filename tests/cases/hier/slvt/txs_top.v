// ----------------------------------------------------------------
// txs_top.v  top netlist around the SLVT-heavy slice
// ----------------------------------------------------------------

module txs_top (clk_core,
    d,
    q);
 input clk_core;
 input d;
 output q;

 wire [8:0] chain;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 BUFx4_ASAP7_75t_L input_buffer (.A(d),
    .Y(chain[0]));
 txs_slice u_slice0 (.clk_core(clk_core), .d(chain[0]), .q(chain[1]));
 txs_slice u_slice1 (.clk_core(clk_core), .d(chain[1]), .q(chain[2]));
 txs_slice u_slice2 (.clk_core(clk_core), .d(chain[2]), .q(chain[3]));
 txs_slice u_slice3 (.clk_core(clk_core), .d(chain[3]), .q(chain[4]));
 txs_slice u_slice4 (.clk_core(clk_core), .d(chain[4]), .q(chain[5]));
 txs_slice u_slice5 (.clk_core(clk_core), .d(chain[5]), .q(chain[6]));
 txs_slice u_slice6 (.clk_core(clk_core), .d(chain[6]), .q(chain[7]));
 txs_slice u_slice7 (.clk_core(clk_core), .d(chain[7]), .q(chain[8]));
 BUFx4_ASAP7_75t_L output_buffer (.A(chain[8]),
    .Y(q));
endmodule
