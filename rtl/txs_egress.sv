// ----------------------------------------------------------------
// txs_egress.sv  egress stream output register and skid buffer
// ----------------------------------------------------------------

module txs_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [31:0]  word_keep,
  input  logic         word_last,
  output logic         word_ready,
  output logic [255:0] egress_tdata,
  output logic [31:0]  egress_tkeep,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready
);

  logic         output_valid;
  logic [255:0] output_data;
  logic [31:0]  output_keep;
  logic         output_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic         push;
  logic         output_load;
  logic         skid_load;
  logic         output_clk;
  logic         skid_clk;

  // The builder sees a registered ready, so a word may arrive in the cycle
  // after the output stalls. It waits in the skid entry.
  assign word_ready  = ~skid_valid;
  assign push        = word_valid & ~skid_valid;
  assign output_load = (~output_valid | egress_tready) & (skid_valid | push);
  assign skid_load   = output_valid & ~egress_tready & push;

  // ----------------------------------------------------------------
  // Valid bits
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (~output_valid | egress_tready) begin
        output_valid <= skid_valid | push;
        skid_valid   <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Output and skid entries
  // ----------------------------------------------------------------

  txs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= skid_valid ? skid_data : word_data;
    output_keep <= skid_valid ? skid_keep : word_keep;
    output_last <= skid_valid ? skid_last : word_last;
  end

  txs_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= word_data;
    skid_keep <= word_keep;
    skid_last <= word_last;
  end

  assign egress_tvalid = output_valid & rst_n;
  assign egress_tdata  = output_data;
  assign egress_tkeep  = output_keep;
  assign egress_tlast  = output_last;

endmodule
