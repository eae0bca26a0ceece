// ----------------------------------------------------------------------------
// tile_boundary.v : tile cut to its ports, with its reset rule
// ----------------------------------------------------------------------------
// The tile's outputs come from a black box, so they are free values shared by
// both designs. The one rule kept is the one that tile_reset.sby proves on
// the tile: no SRAM enable in the cycle after a rising edge in reset. It is
// built in by masking the enables rather than assumed, so that the proof
// carries no constraint. With MASK_EDGE_DATA the edge word reaches the black
// box only with its valid, the rule that tile_edge_data.sby proves.
module gas_tile (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input         cmd_valid,
  input  [1:0]  cmd_op,
  input  [31:0] cfg_init_rank,
  input  [31:0] cfg_teleport,
  input  [31:0] cfg_damping,
  output        done,
  output [31:0] residual,
  input         edge_valid,
  output        edge_ready,
  input  [63:0] edge_data,
  output        result_valid,
  input         result_ready,
  output [63:0] result_data,
  output        xbar_out_valid,
  input         xbar_out_ready,
  output [2:0]  xbar_out_dest,
  output [8:0]  xbar_out_index,
  output [31:0] xbar_out_value,
  input         upd_valid,
  output        upd_ready,
  input  [8:0]  upd_index,
  input  [31:0] upd_value,
  output        upd_written,
  output        sum0_ren,
  output [6:0]  sum0_raddr,
  input  [63:0] sum0_rdata,
  output        sum0_wen,
  output [6:0]  sum0_waddr,
  output [1:0]  sum0_wmask,
  output [63:0] sum0_wdata,
  output        sum1_ren,
  output [6:0]  sum1_raddr,
  input  [63:0] sum1_rdata,
  output        sum1_wen,
  output [6:0]  sum1_waddr,
  output [1:0]  sum1_wmask,
  output [63:0] sum1_wdata,
  output        rank_ce,
  output        rank_we,
  output [7:0]  rank_addr,
  output [63:0] rank_wdata,
  input  [63:0] rank_rdata
);

  wire free_sum0_ren;
  wire free_sum0_wen;
  wire free_sum1_ren;
  wire free_sum1_wen;
  wire free_rank_ce;

  tile_ports u_ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cfg_init_rank  (cfg_init_rank),
    .cfg_teleport   (cfg_teleport),
    .cfg_damping    (cfg_damping),
    .done           (done),
    .residual       (residual),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready),
`ifdef MASK_EDGE_DATA
    .edge_data      (edge_valid ? edge_data : 64'd0),
`else
    .edge_data      (edge_data),
`endif
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_ready (xbar_out_ready),
    .xbar_out_dest  (xbar_out_dest),
    .xbar_out_index (xbar_out_index),
    .xbar_out_value (xbar_out_value),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_index      (upd_index),
    .upd_value      (upd_value),
    .upd_written    (upd_written),
    .sum0_ren       (free_sum0_ren),
    .sum0_raddr     (sum0_raddr),
    .sum0_rdata     (sum0_rdata),
    .sum0_wen       (free_sum0_wen),
    .sum0_waddr     (sum0_waddr),
    .sum0_wmask     (sum0_wmask),
    .sum0_wdata     (sum0_wdata),
    .sum1_ren       (free_sum1_ren),
    .sum1_raddr     (sum1_raddr),
    .sum1_rdata     (sum1_rdata),
    .sum1_wen       (free_sum1_wen),
    .sum1_waddr     (sum1_waddr),
    .sum1_wmask     (sum1_wmask),
    .sum1_wdata     (sum1_wdata),
    .rank_ce        (free_rank_ce),
    .rank_we        (rank_we),
    .rank_addr      (rank_addr),
    .rank_wdata     (rank_wdata),
    .rank_rdata     (rank_rdata)
  );

  // Reset as sampled at the last rising edge
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= !rst_n;

`ifdef WITHOUT_TILE_RULE
  wire enable_mask = 1'b1;
`else
  wire enable_mask = !reset_seen;
`endif

  assign sum0_ren = free_sum0_ren & enable_mask;
  assign sum0_wen = free_sum0_wen & enable_mask;
  assign sum1_ren = free_sum1_ren & enable_mask;
  assign sum1_wen = free_sum1_wen & enable_mask;
  assign rank_ce  = free_rank_ce & enable_mask;

endmodule

(* blackbox *)
module tile_ports (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input         cmd_valid,
  input  [1:0]  cmd_op,
  input  [31:0] cfg_init_rank,
  input  [31:0] cfg_teleport,
  input  [31:0] cfg_damping,
  output        done,
  output [31:0] residual,
  input         edge_valid,
  output        edge_ready,
  input  [63:0] edge_data,
  output        result_valid,
  input         result_ready,
  output [63:0] result_data,
  output        xbar_out_valid,
  input         xbar_out_ready,
  output [2:0]  xbar_out_dest,
  output [8:0]  xbar_out_index,
  output [31:0] xbar_out_value,
  input         upd_valid,
  output        upd_ready,
  input  [8:0]  upd_index,
  input  [31:0] upd_value,
  output        upd_written,
  output        sum0_ren,
  output [6:0]  sum0_raddr,
  input  [63:0] sum0_rdata,
  output        sum0_wen,
  output [6:0]  sum0_waddr,
  output [1:0]  sum0_wmask,
  output [63:0] sum0_wdata,
  output        sum1_ren,
  output [6:0]  sum1_raddr,
  input  [63:0] sum1_rdata,
  output        sum1_wen,
  output [6:0]  sum1_waddr,
  output [1:0]  sum1_wmask,
  output [63:0] sum1_wdata,
  output        rank_ce,
  output        rank_we,
  output [7:0]  rank_addr,
  output [63:0] rank_wdata,
  input  [63:0] rank_rdata
);
endmodule
