// ----------------------------------------------------------------
// txs_cpl_fanout.sv  completion bus pipeline along the spine
// ----------------------------------------------------------------

module txs_cpl_fanout (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             column_rst_n,
  input  logic                   scan_en,
  input  logic                   host_cpl_valid,
  input  logic [1023:0]          host_cpl_data,
  input  logic [8:0]             host_cpl_tag,
  input  logic [5:0]             host_cpl_beat,
  input  logic                   host_cpl_last,
  output logic [7:0]             cpl_valid,
  output logic [3:0][1023:0]     cpl_column_data,
  output logic [3:0][5:0]        cpl_column_line,
  output logic [3:0][5:0]        cpl_column_beat,
  output logic [3:0]             cpl_column_last
);

  // Each stage loads {last, beat, line, data} through eight clock gates of 130 bits, so that every
  // gate drives a group small enough for the tree to balance like an ordinary clock sink.
  localparam int BEAT_BITS  = 1037;
  localparam int GROUPS     = 8;
  localparam int GROUP_BITS = 130;

  // Stage 0 is the west edge register and stage c + 1 sits at column c.
  logic [4:0][7:0]            stage_valid;
  logic [4:0]                 stage_load;
  logic [4:0][BEAT_BITS-1:0]  stage_beat;
  logic [7:0]                 host_slice;

  // ----------------------------------------------------------------
  // West edge
  // ----------------------------------------------------------------

  assign host_slice = host_cpl_valid ? (8'd1 << host_cpl_tag[8:6]) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 8'd0;
    end else begin
      stage_valid[0] <= host_slice;
    end
  end

  assign stage_load[0] = host_cpl_valid;

  // ----------------------------------------------------------------
  // Columns
  // ----------------------------------------------------------------
  // A column loads only beats for its own slices or slices further east.

  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam logic [7:0] BEYOND = {{2{4'b1111 << column}}};

    always_ff @(posedge clk) begin
      if (!column_rst_n[column]) begin
        stage_valid[column + 1] <= 8'd0;
      end else begin
        stage_valid[column + 1] <= stage_valid[column] & BEYOND;
      end
    end

    assign stage_load[column + 1] = |(stage_valid[column] & BEYOND);

    assign cpl_valid[column]       = stage_valid[column + 1][column];
    assign cpl_valid[column + 4]   = stage_valid[column + 1][column + 4];
    assign cpl_column_data[column] = stage_beat[column + 1][1023:0];
    assign cpl_column_line[column] = stage_beat[column + 1][1029:1024];
    assign cpl_column_beat[column] = stage_beat[column + 1][1035:1030];
    assign cpl_column_last[column] = stage_beat[column + 1][1036];
  end

  // ----------------------------------------------------------------
  // Beat registers
  // ----------------------------------------------------------------

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    logic [BEAT_BITS-1:0] beat_in;

    if (stage == 0) begin : g_west
      assign beat_in = {host_cpl_last, host_cpl_beat, host_cpl_tag[5:0], host_cpl_data};
    end else begin : g_column
      assign beat_in = stage_beat[stage - 1];
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LOW  = group * GROUP_BITS;
      localparam int HIGH = (LOW + GROUP_BITS < BEAT_BITS) ? LOW + GROUP_BITS - 1 : BEAT_BITS - 1;

      logic                group_clk;
      logic [HIGH:LOW]     group_q;

      txs_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage_load[stage]),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_q <= beat_in[HIGH:LOW];
      end

      assign stage_beat[stage][HIGH:LOW] = group_q;
    end
  end

endmodule
