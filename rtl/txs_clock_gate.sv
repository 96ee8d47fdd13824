// ----------------------------------------------------------------
// txs_clock_gate.sv  integrated clock gate wrapper
// ----------------------------------------------------------------

module txs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // scan_en drives the test enable so that shift reaches every gated flop
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
