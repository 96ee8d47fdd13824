// ----------------------------------------------------------------
// txs_picker.sv  weighted round-robin queue-pair picker
// ----------------------------------------------------------------

module txs_picker #(
  parameter int NUM_QP = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             frame_phase,
  input  logic [NUM_QP-1:0]      eligible,
  input  logic [NUM_QP-1:0][3:0] weight,
  input  logic                   pick_take,
  output logic                   pick_valid,
  output logic [7:0]             pick_qp
);

  // lowest set bit of sixteen, as a balanced tree
  function automatic logic [3:0] first_set(input logic [15:0] bits);
    logic [7:0] half;
    // Bit 3 of the last group decides only the all-zero case.
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0] quarter;
    // verilator lint_on UNUSEDSIGNAL
    first_set[3] = ~|bits[7:0];
    half         = first_set[3] ? bits[15:8] : bits[7:0];
    first_set[2] = ~|half[3:0];
    quarter      = first_set[2] ? half[7:4] : half[3:0];
    first_set[1] = ~|quarter[1:0];
    first_set[0] = first_set[1] ? ~quarter[2] : ~quarter[0];
  endfunction

  logic [255:0] eligible_all;
  logic [3:0]   weight_all [256];

  for (genvar q = 0; q < 256; q++) begin : g_pad
    if (q < NUM_QP) begin : g_used
      assign eligible_all[q] = eligible[q];
      assign weight_all[q]   = weight[q];
    end else begin : g_unused
      assign eligible_all[q] = 1'b0;
      assign weight_all[q]   = 4'd0;
    end
  end

  // ----------------------------------------------------------------
  // S0 end of the holder's turn
  // ----------------------------------------------------------------

  // The holder keeps the turn until it has had weight picks in a row.
  logic [7:0]  holder;
  logic [15:0] holder_high;
  logic [15:0] holder_low;
  logic [3:0]  turn_count;
  logic [3:0]  weight_group [16];
  logic [3:0]  weight_read;
  logic [3:0]  holder_weight;
  logic        turn_over;

  // The weight is read through AND-OR trees on one-hot copies of the
  // holder, because a binary select fans out from each holder flop to
  // every weight bit.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      weight_group[g] = 4'd0;
      for (int i = 0; i < 16; i++) begin
        weight_group[g] = weight_group[g] | (weight_all[16*g + i] & {4{holder_low[i]}});
      end
    end
    weight_read = 4'd0;
    for (int g = 0; g < 16; g++) begin
      weight_read = weight_read | (weight_group[g] & {4{holder_high[g]}});
    end
  end

  assign holder_weight = weight_read == 4'd0 ? 4'd1 : weight_read;

  always_ff @(posedge clk) begin
    if (frame_phase[0]) begin
      turn_over <= turn_count >= holder_weight;
    end
  end

  // ----------------------------------------------------------------
  // S1 group search
  // ----------------------------------------------------------------

  // The search starts at the holder, or just past it once its turn is
  // over. Both sets of masks are shifts of the holder's position, so no
  // adder sits in front of the search.
  logic [15:0] groups_after;
  logic [15:0] group_start;
  logic [15:0] offset_mask;
  logic [15:0] offset_mask_copy;
  logic        chosen_masked;
  logic [15:0] group_any;
  logic [15:0] group_masked;
  logic        masked_any;
  logic [3:0]  chosen_group;
  logic        found;

  always_comb begin
    if (!turn_over) begin
      groups_after = 16'hFFFE << holder[7:4];
      group_start  = 16'h0001 << holder[7:4];
      offset_mask  = 16'hFFFF << holder[3:0];
    end else if (holder[3:0] != 4'hF) begin
      groups_after = 16'hFFFE << holder[7:4];
      group_start  = 16'h0001 << holder[7:4];
      offset_mask  = 16'hFFFE << holder[3:0];
    end else begin
      groups_after = 16'hFFFC << holder[7:4];
      group_start  = 16'h0002 << holder[7:4];
      offset_mask  = 16'hFFFF;
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g]    = |eligible_all[16*g +: 16];
    assign group_masked[g] = groups_after[g] ? group_any[g]
                           : group_start[g] && (|(eligible_all[16*g +: 16] & offset_mask));
  end

  assign masked_any = |group_masked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else if (frame_phase[1]) begin
      found <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_phase[1]) begin
      chosen_group  <= masked_any ? first_set(group_masked) : first_set(group_any);
      chosen_masked <= |(group_masked & group_start);
    end
  end

  // The holder and the turn stay fixed from S1 to S2, so the mask is
  // simply registered every cycle.
  always_ff @(posedge clk) begin
    offset_mask_copy <= offset_mask;
  end

  // ----------------------------------------------------------------
  // S2 bit search and turn update
  // ----------------------------------------------------------------

  // Eligible bits only rise between S1 and S2, because every clear is
  // applied at the end of S0, so the chosen group is never empty here.
  logic [15:0] group_bits;
  logic [15:0] below_holder;
  logic        pick_holder;

  assign group_bits = eligible_all[16*chosen_group +: 16] & (chosen_masked ? offset_mask_copy : 16'hFFFF);
  assign pick_valid = found;
  assign pick_qp    = {chosen_group, first_set(group_bits)};

  // The pick is the holder when the holder's bit is the lowest one in
  // the group, which is decided beside the bit search instead of after it.
  assign below_holder = ~(16'hFFFF << holder[3:0]);
  assign pick_holder  = chosen_group == holder[7:4] && (|(group_bits & holder_low)) && !(|(group_bits & below_holder));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder      <= 8'd0;
      holder_high <= 16'd1;
      holder_low  <= 16'd1;
      turn_count  <= 4'd0;
    end else if (frame_phase[2] && pick_take) begin
      holder      <= pick_qp;
      holder_high <= 16'd1 << pick_qp[7:4];
      holder_low  <= 16'd1 << pick_qp[3:0];
      turn_count  <= (pick_holder && !turn_over) ? turn_count + 4'd1 : 4'd1;
    end
  end

endmodule
