// ----------------------------------------------------------------
// txs_sram_256x32.sv  256 x 32 single-port SRAM with BIST port
// ----------------------------------------------------------------

module txs_sram_256x32 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic         mbist_en,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [31:0] ram_wdata;

  // BIST mux
  assign ram_ce    = mbist_en ? mbist_ce : ce;
  assign ram_we    = mbist_en ? mbist_we : we;
  assign ram_addr  = mbist_en ? mbist_addr : addr;
  assign ram_wdata = mbist_en ? {32{mbist_data}} : wdata;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
