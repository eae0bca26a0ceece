// ----------------------------------------------------------------------------
// gas_tile.sv : PageRank tile with scatter, accumulate and apply
// ----------------------------------------------------------------------------
module gas_tile
  import gas_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_op,
  input  logic [31:0]           cfg_init_rank,
  input  logic [31:0]           cfg_teleport,
  input  logic [31:0]           cfg_damping,
  output logic                  done,
  output logic [31:0]           residual,

  input  logic                  edge_valid,
  output logic                  edge_ready,
  input  logic [63:0]           edge_data,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [63:0]           result_data,

  output logic                  xbar_out_valid,
  input  logic                  xbar_out_ready,
  output logic [TILE_BITS-1:0]  xbar_out_dest,
  output logic [INDEX_BITS-1:0] xbar_out_index,
  output logic [31:0]           xbar_out_value,

  input  logic                  upd_valid,
  output logic                  upd_ready,
  input  logic [INDEX_BITS-1:0] upd_index,
  input  logic [31:0]           upd_value,
  output logic                  upd_written,

  output logic                  sum0_ren,
  output logic [6:0]            sum0_raddr,
  input  logic [63:0]           sum0_rdata,
  output logic                  sum0_wen,
  output logic [6:0]            sum0_waddr,
  output logic [1:0]            sum0_wmask,
  output logic [63:0]           sum0_wdata,

  output logic                  sum1_ren,
  output logic [6:0]            sum1_raddr,
  input  logic [63:0]           sum1_rdata,
  output logic                  sum1_wen,
  output logic [6:0]            sum1_waddr,
  output logic [1:0]            sum1_wmask,
  output logic [63:0]           sum1_wdata,

  output logic                  rank_ce,
  output logic                  rank_we,
  output logic [7:0]            rank_addr,
  output logic [63:0]           rank_wdata,
  input  logic [63:0]           rank_rdata
);

  // Control
  logic        start_init;
  logic        start_scatter;
  logic        start_apply;
  logic        bank_owner;
  logic        scatter_clock_enable;
  logic        apply_clock_enable;
  logic        scatter_clk;
  logic        apply_clk;
  logic        scatter_control_clk;
  logic        apply_control_clk;
  logic        scatter_finish;
  logic        apply_finish;

  // Unit handshakes before the reset gating
  logic        scatter_edge_ready;
  logic        scatter_out_valid;
  logic        apply_result_valid;
  logic        accumulate_ready;

  // Rank bank requests
  logic        scatter_rank_ce;
  logic [7:0]  scatter_rank_addr;
  logic        apply_rank_ce;
  logic        apply_rank_we;
  logic [7:0]  apply_rank_addr;
  logic [63:0] apply_rank_wdata;

  // Sum bank requests from apply
  logic        apply_sum_ren;
  logic [6:0]  apply_sum_raddr;
  logic        apply_sum_wen;
  logic [6:0]  apply_sum_waddr;
  logic [63:0] sum0_rdata_q;
  logic [63:0] sum1_rdata_q;

  // ---------------------------------------------------------------------------
  // Command control
  // ---------------------------------------------------------------------------
  gas_tile_ctrl u_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cmd_valid            (cmd_valid),
    .cmd_op               (cmd_op),
    .scatter_finish       (scatter_finish),
    .apply_finish         (apply_finish),
    .start_init           (start_init),
    .start_scatter        (start_scatter),
    .start_apply          (start_apply),
    .bank_owner           (bank_owner),
    .scatter_clock_enable (scatter_clock_enable),
    .apply_clock_enable   (apply_clock_enable),
    .done                 (done)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  gas_clock_gate u_scatter_gate (
    .clk         (clk),
    .enable      (scatter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  gas_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  // Each unit's control registers are idle and hold from the edge after its
  // finish until its next start, so their clock runs only while the unit is
  // busy and in the cycle of the start command.
  gas_clock_gate u_scatter_control_gate (
    .clk         (clk),
    .enable      (scatter_clock_enable | start_scatter),
    .test_enable (scan_en),
    .gated_clk   (scatter_control_clk)
  );

  gas_clock_gate u_apply_control_gate (
    .clk         (clk),
    .enable      (apply_clock_enable | start_init | start_apply),
    .test_enable (scan_en),
    .gated_clk   (apply_control_clk)
  );

  // ---------------------------------------------------------------------------
  // Scatter
  // ---------------------------------------------------------------------------
  gas_scatter u_scatter (
    .clk            (scatter_control_clk),
    .gated_clk      (scatter_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start_scatter),
    .finish         (scatter_finish),
    .edge_valid     (edge_valid),
    .edge_ready     (scatter_edge_ready),
    .edge_data      (edge_data),
    .rank_ce        (scatter_rank_ce),
    .rank_addr      (scatter_rank_addr),
    .rank_rdata     (rank_rdata),
    .xbar_out_valid (scatter_out_valid),
    .xbar_out_ready (xbar_out_ready),
    .xbar_out_dest  (xbar_out_dest),
    .xbar_out_index (xbar_out_index),
    .xbar_out_value (xbar_out_value)
  );

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------
  gas_accumulate u_accumulate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upd_valid      (upd_valid),
    .upd_ready      (accumulate_ready),
    .upd_index      (upd_index),
    .upd_value      (upd_value),
    .upd_written    (upd_written),
    .aux_enable     (bank_owner),
    .aux_sum0_ren   (apply_sum_ren),
    .aux_sum0_raddr (apply_sum_raddr),
    .aux_sum0_wen   (apply_sum_wen),
    .aux_sum0_waddr (apply_sum_waddr),
    .aux_sum0_wmask (2'b11),
    .aux_sum0_wdata (64'd0),
    .aux_sum1_ren   (apply_sum_ren),
    .aux_sum1_raddr (apply_sum_raddr),
    .aux_sum1_wen   (apply_sum_wen),
    .aux_sum1_waddr (apply_sum_waddr),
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

  // ---------------------------------------------------------------------------
  // Init and apply
  // ---------------------------------------------------------------------------
  gas_apply u_apply (
    .clk           (apply_control_clk),
    .gated_clk     (apply_clk),
    .rst_n         (rst_n),
    .start_init    (start_init),
    .start_apply   (start_apply),
    .finish        (apply_finish),
    .cfg_init_rank (cfg_init_rank),
    .cfg_teleport  (cfg_teleport),
    .cfg_damping   (cfg_damping),
    .residual      (residual),
    .result_valid  (apply_result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .sum_ren       (apply_sum_ren),
    .sum_raddr     (apply_sum_raddr),
    .sum_wen       (apply_sum_wen),
    .sum_waddr     (apply_sum_waddr),
    .sum0_rdata_q  (sum0_rdata_q),
    .sum1_rdata_q  (sum1_rdata_q),
    .rank_ce       (apply_rank_ce),
    .rank_we       (apply_rank_we),
    .rank_addr     (apply_rank_addr),
    .rank_wdata    (apply_rank_wdata),
    .rank_rdata    (rank_rdata)
  );

  // ---------------------------------------------------------------------------
  // Rank bank port
  // ---------------------------------------------------------------------------
  // Scatter and apply never run together. The address is held at 0 while the
  // bank is idle, so the pins do not toggle and are never unknown.
  assign rank_ce    = scatter_rank_ce | apply_rank_ce;
  assign rank_we    = apply_rank_we;
  assign rank_addr  = (scatter_rank_addr & {8{scatter_rank_ce}}) |
                      (apply_rank_addr & {8{apply_rank_ce}});
  assign rank_wdata = apply_rank_wdata;

  // ---------------------------------------------------------------------------
  // Port handshakes
  // ---------------------------------------------------------------------------
  // Every handshake output is held at 0 from the first cycle of reset.
  assign edge_ready     = scatter_edge_ready & rst_n;
  assign xbar_out_valid = scatter_out_valid & rst_n;
  assign result_valid   = apply_result_valid & rst_n;
  assign upd_ready      = accumulate_ready & rst_n;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
