// ----------------------------------------------------------------------------
// gas_sum_bank.sv : 128x64 sum bank, BIST select and clock gates
// ----------------------------------------------------------------------------
module gas_sum_bank (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [1:0]  wmask,
  input  logic [63:0] wdata,

  input  logic        bist_mode,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [1:0]  macro_half_mask;
  logic [63:0] macro_wmask;
  logic [63:0] macro_wdata;
  logic        read_clk;
  logic        write_clk;

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------
  assign macro_ren       = bist_mode ? bist_ren   : ren;
  assign macro_raddr     = bist_mode ? bist_raddr : raddr;
  assign macro_wen       = bist_mode ? bist_wen   : wen;
  assign macro_waddr     = bist_mode ? bist_waddr : waddr;
  assign macro_wdata     = bist_mode ? bist_wdata : wdata;
  assign macro_half_mask = bist_mode ? 2'b11      : wmask;

  // Half mask to bit mask
  assign macro_wmask = {{32{macro_half_mask[1]}}, {32{macro_half_mask[0]}}};

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  // Each port acts only on an edge with its enable high, so each port's
  // clock runs only in those cycles.
  gas_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  gas_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
