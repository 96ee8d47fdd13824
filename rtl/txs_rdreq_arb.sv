// ----------------------------------------------------------------
// txs_rdreq_arb.sv  read request skid pipes and round robin
// ----------------------------------------------------------------

module txs_rdreq_arb (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            column_rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            rdreq_valid,
  output logic [7:0]            rdreq_ready,
  input  logic [7:0][47:0]      rdreq_addr,
  input  logic [7:0][12:0]      rdreq_len,
  input  logic [7:0][5:0]       rdreq_line,
  output logic                  host_rdreq_valid,
  input  logic                  host_rdreq_ready,
  output logic [47:0]           host_rdreq_addr,
  output logic [12:0]           host_rdreq_len,
  output logic [8:0]            host_rdreq_tag
);

  localparam int REQUEST_BITS = 67;
  localparam int HOST_BITS    = 70;

  logic [7:0]                    head_valid;
  logic [7:0][REQUEST_BITS-1:0]  head_request;
  logic [7:0]                    grant;

  // ----------------------------------------------------------------
  // Skid pipes
  // ----------------------------------------------------------------
  // The request of a slice at column k passes a two-entry skid buffer at columns k down to 0.
  // Every ready comes from the skid flag of the buffer one column west, and the ready to a slice
  // is held low while its column is in reset.

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    localparam int HOME = slice % 4;

    logic [HOME:0]                    in_valid;
    logic [HOME:0][REQUEST_BITS-1:0]  in_request;
    logic [HOME:0]                    out_ready;
    logic [HOME:0]                    main_valid;
    logic [HOME:0][REQUEST_BITS-1:0]  main_request;
    logic [HOME:0]                    skid_valid;
    logic [HOME:0][REQUEST_BITS-1:0]  skid_request;

    assign rdreq_ready[slice]  = ~skid_valid[HOME] & column_rst_n[HOME];
    assign head_valid[slice]   = main_valid[0];
    assign head_request[slice] = main_request[0];

    for (genvar column = 0; column <= HOME; column++) begin : g_stage
      logic in_fire;
      logic out_fire;
      logic main_free;
      logic main_load;
      logic skid_load;
      logic main_clk;
      logic skid_clk;

      if (column == HOME) begin : g_entry
        assign in_valid[column]   = rdreq_valid[slice];
        assign in_request[column] = {rdreq_addr[slice], rdreq_len[slice], rdreq_line[slice]};
      end else begin : g_pass
        assign in_valid[column]   = main_valid[column + 1];
        assign in_request[column] = main_request[column + 1];
      end

      if (column == 0) begin : g_west
        assign out_ready[column] = grant[slice];
      end else begin : g_east
        assign out_ready[column] = ~skid_valid[column - 1];
      end

      assign in_fire   = in_valid[column] & ~skid_valid[column];
      assign out_fire  = main_valid[column] & out_ready[column];
      assign main_free = ~main_valid[column] | out_fire;
      assign main_load = main_free & (skid_valid[column] | in_fire);
      assign skid_load = ~main_free & in_fire;

      always_ff @(posedge clk) begin
        if (!column_rst_n[column]) begin
          main_valid[column] <= 1'b0;
          skid_valid[column] <= 1'b0;
        end else if (main_free) begin
          main_valid[column] <= skid_valid[column] | in_fire;
          skid_valid[column] <= 1'b0;
        end else begin
          skid_valid[column] <= skid_valid[column] | in_fire;
        end
      end

      txs_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_load),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
      );

      txs_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
      );

      always_ff @(posedge main_clk) begin
        main_request[column] <= skid_valid[column] ? skid_request[column] : in_request[column];
      end

      always_ff @(posedge skid_clk) begin
        skid_request[column] <= in_request[column];
      end
    end
  end

  // ----------------------------------------------------------------
  // Round robin
  // ----------------------------------------------------------------

  logic [2:0] pointer;
  logic [7:0] upper_valid;
  logic [7:0] candidates;
  logic [7:0] first;
  logic [2:0] granted_slice;
  logic       out_space;

  assign upper_valid = head_valid & ~((8'd1 << pointer) - 8'd1);
  assign candidates  = (upper_valid != 8'd0) ? upper_valid : head_valid;
  assign first       = candidates & (~candidates + 8'd1);
  assign grant       = first & {8{out_space}};

  assign granted_slice[0] = first[1] | first[3] | first[5] | first[7];
  assign granted_slice[1] = first[2] | first[3] | first[6] | first[7];
  assign granted_slice[2] = first[4] | first[5] | first[6] | first[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else if (grant != 8'd0) begin
      pointer <= granted_slice + 3'd1;
    end
  end

  // ----------------------------------------------------------------
  // Host output buffer
  // ----------------------------------------------------------------
  // host_rdreq_ready drives only the enables of this two-entry buffer.

  logic                      granted_valid;
  logic [HOST_BITS-1:0]      granted_request;
  logic [REQUEST_BITS-1:0]   granted_fields;
  logic                      out_main_valid;
  logic                      out_skid_valid;
  logic [HOST_BITS-1:0]      out_main_request;
  logic [HOST_BITS-1:0]      out_skid_request;
  logic                      host_fire;
  logic                      out_main_free;
  logic                      out_main_load;
  logic                      out_skid_load;
  logic                      out_main_clk;
  logic                      out_skid_clk;

  always_comb begin
    granted_fields = '0;
    for (int slice = 0; slice < 8; slice++) begin
      granted_fields = granted_fields | (head_request[slice] & {REQUEST_BITS{first[slice]}});
    end
  end

  assign out_space       = ~out_skid_valid;
  assign granted_valid   = grant != 8'd0;
  assign granted_request = {granted_fields[REQUEST_BITS-1:6], granted_slice, granted_fields[5:0]};

  assign host_fire     = out_main_valid & host_rdreq_ready;
  assign out_main_free = ~out_main_valid | host_fire;
  assign out_main_load = out_main_free & (out_skid_valid | granted_valid);
  assign out_skid_load = ~out_main_free & granted_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_main_valid <= 1'b0;
      out_skid_valid <= 1'b0;
    end else if (out_main_free) begin
      out_main_valid <= out_skid_valid | granted_valid;
      out_skid_valid <= 1'b0;
    end else begin
      out_skid_valid <= out_skid_valid | granted_valid;
    end
  end

  txs_clock_gate u_out_main_gate (
    .clk       (clk),
    .enable    (out_main_load),
    .scan_en   (scan_en),
    .gated_clk (out_main_clk)
  );

  txs_clock_gate u_out_skid_gate (
    .clk       (clk),
    .enable    (out_skid_load),
    .scan_en   (scan_en),
    .gated_clk (out_skid_clk)
  );

  always_ff @(posedge out_main_clk) begin
    out_main_request <= out_skid_valid ? out_skid_request : granted_request;
  end

  always_ff @(posedge out_skid_clk) begin
    out_skid_request <= granted_request;
  end

  assign host_rdreq_valid = out_main_valid & rst_n;
  assign host_rdreq_addr  = out_main_request[69:22];
  assign host_rdreq_len   = out_main_request[21:9];
  assign host_rdreq_tag   = out_main_request[8:0];

endmodule
