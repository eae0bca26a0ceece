// ----------------------------------------------------------------------------
// accumulate_banks.sv : accumulate unit with its two sum banks
// ----------------------------------------------------------------------------
// The sum banks are the engine's own wrappers, BIST select included, so the
// macros see each write with the half mask that the wrapper expands.
module accumulate_banks (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [8:0]  upd_index,
  input  logic [31:0] upd_value,
  output logic        upd_written,

  input  logic        aux_enable,
  input  logic        aux_ren,
  input  logic [6:0]  aux_raddr,
  input  logic        aux_wen,
  input  logic [6:0]  aux_waddr,
  output logic [63:0] sum0_rdata_q,
  output logic [63:0] sum1_rdata_q,

  input  logic        bist_mode,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        sum0_ren;
  logic [6:0]  sum0_raddr;
  logic [63:0] sum0_rdata;
  logic        sum0_wen;
  logic [6:0]  sum0_waddr;
  logic [1:0]  sum0_wmask;
  logic [63:0] sum0_wdata;
  logic        sum1_ren;
  logic [6:0]  sum1_raddr;
  logic [63:0] sum1_rdata;
  logic        sum1_wen;
  logic [6:0]  sum1_waddr;
  logic [1:0]  sum1_wmask;
  logic [63:0] sum1_wdata;

  gas_accumulate u_accumulate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_index      (upd_index),
    .upd_value      (upd_value),
    .upd_written    (upd_written),
    .aux_enable     (aux_enable),
    .aux_sum0_ren   (aux_ren),
    .aux_sum0_raddr (aux_raddr),
    .aux_sum0_wen   (aux_wen),
    .aux_sum0_waddr (aux_waddr),
    .aux_sum0_wmask (2'b11),
    .aux_sum0_wdata (64'd0),
    .aux_sum1_ren   (aux_ren),
    .aux_sum1_raddr (aux_raddr),
    .aux_sum1_wen   (aux_wen),
    .aux_sum1_waddr (aux_waddr),
    .aux_sum1_wmask (2'b11),
    .aux_sum1_wdata (64'd0),
    .sum0_rdata_q   (sum0_rdata_q),
    .sum1_rdata_q   (sum1_rdata_q),
    .sum0_ren       (sum0_ren),
    .sum0_raddr     (sum0_raddr),
    .sum0_rdata     (sum0_rdata),
    .sum0_wen       (sum0_wen),
    .sum0_waddr     (sum0_waddr),
    .sum0_wmask     (sum0_wmask),
    .sum0_wdata     (sum0_wdata),
    .sum1_ren       (sum1_ren),
    .sum1_raddr     (sum1_raddr),
    .sum1_rdata     (sum1_rdata),
    .sum1_wen       (sum1_wen),
    .sum1_waddr     (sum1_waddr),
    .sum1_wmask     (sum1_wmask),
    .sum1_wdata     (sum1_wdata)
  );

  gas_sum_bank u_sum0 (
    .clk        (clk),
    .scan_en    (1'b0),
    .ren        (sum0_ren),
    .raddr      (sum0_raddr),
    .rdata      (sum0_rdata),
    .wen        (sum0_wen),
    .waddr      (sum0_waddr),
    .wmask      (sum0_wmask),
    .wdata      (sum0_wdata),
    .bist_mode  (bist_mode),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_addr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_wdata)
  );

  gas_sum_bank u_sum1 (
    .clk        (clk),
    .scan_en    (1'b0),
    .ren        (sum1_ren),
    .raddr      (sum1_raddr),
    .rdata      (sum1_rdata),
    .wen        (sum1_wen),
    .waddr      (sum1_waddr),
    .wmask      (sum1_wmask),
    .wdata      (sum1_wdata),
    .bist_mode  (bist_mode),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_addr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_wdata)
  );

endmodule
