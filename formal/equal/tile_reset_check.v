// ----------------------------------------------------------------------------
// tile_reset_check.v : tile SRAM enables in the cycle after a reset edge
// ----------------------------------------------------------------------------
module tile_reset_check (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         cmd_valid,
  input  [1:0]  cmd_op,
  input  [31:0] cfg_init_rank,
  input  [31:0] cfg_teleport,
  input  [31:0] cfg_damping,
  input         edge_valid,
  input  [63:0] edge_data,
  input         result_ready,
  input         xbar_out_ready,
  input         upd_valid,
  input  [8:0]  upd_index,
  input  [31:0] upd_value,
  input  [63:0] sum0_rdata,
  input  [63:0] sum1_rdata,
  input  [63:0] rank_rdata
);

  wire sum0_ren;
  wire sum0_wen;
  wire sum1_ren;
  wire sum1_wen;
  wire rank_ce;

  gas_tile u_tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cfg_init_rank  (cfg_init_rank),
    .cfg_teleport   (cfg_teleport),
    .cfg_damping    (cfg_damping),
    .done           (),
    .residual       (),
    .edge_valid     (edge_valid),
    .edge_ready     (),
    .edge_data      (edge_data),
    .result_valid   (),
    .result_ready   (result_ready),
    .result_data    (),
    .xbar_out_valid (),
    .xbar_out_ready (xbar_out_ready),
    .xbar_out_dest  (),
    .xbar_out_index (),
    .xbar_out_value (),
    .upd_valid      (upd_valid),
    .upd_ready      (),
    .upd_index      (upd_index),
    .upd_value      (upd_value),
    .upd_written    (),
    .sum0_ren       (sum0_ren),
    .sum0_raddr     (),
    .sum0_rdata     (sum0_rdata),
    .sum0_wen       (sum0_wen),
    .sum0_waddr     (),
    .sum0_wmask     (),
    .sum0_wdata     (),
    .sum1_ren       (sum1_ren),
    .sum1_raddr     (),
    .sum1_rdata     (sum1_rdata),
    .sum1_wen       (sum1_wen),
    .sum1_waddr     (),
    .sum1_wmask     (),
    .sum1_wdata     (),
    .rank_ce        (rank_ce),
    .rank_we        (),
    .rank_addr      (),
    .rank_wdata     (),
    .rank_rdata     (rank_rdata)
  );

  // Environment: a clock that toggles at every step
  reg clk_prev = 1'b0;

  always @($global_clock)
    clk_prev <= clk;

  always @*
    assume (clk != clk_prev);

  // Reset as sampled at the last rising edge
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= !rst_n;

  always @*
    if (reset_seen)
      assert (!sum0_ren && !sum0_wen && !sum1_ren && !sum1_wen && !rank_ce);

endmodule
