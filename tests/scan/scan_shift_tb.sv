// ----------------------------------------------------------------
// scan_shift_tb.sv  shift bench for the stitched netlists
// ----------------------------------------------------------------

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  int                out_file;

  // Functional inputs stay unconnected, since shift selects SI at every flop.
`ifdef TOP
  txs_top dut (
    .clk_core   (clk),
    .clk_cfg    (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .mbist_en   (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  txs_slice dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .mbist_en   (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // scan_out is sampled just before each rising edge, so a chain of n flops
  // returns the bit of cycle c in cycle c + n
  initial begin
    $readmemb(`STIMULUS, stimulus);
    out_file = $fopen(`RESPONSE, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #5 $fdisplay(out_file, "%b", scan_out);
      clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(out_file);
    $finish;
  end

endmodule
