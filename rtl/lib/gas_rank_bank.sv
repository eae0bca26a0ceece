// ----------------------------------------------------------------------------
// gas_rank_bank.sv : 256x64 rank bank, BIST select and clock gate
// ----------------------------------------------------------------------------
module gas_rank_bank (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        macro_clk;

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------
  assign macro_ce    = bist_mode ? bist_ce    : ce;
  assign macro_we    = bist_mode ? bist_we    : we;
  assign macro_addr  = bist_mode ? bist_addr  : addr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  // The macro acts only on an edge with its enable high, so its clock runs
  // only in those cycles. Its clock pin is the largest load on the tree.
  gas_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
