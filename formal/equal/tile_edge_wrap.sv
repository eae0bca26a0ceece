// ----------------------------------------------------------------------------
// tile_edge_wrap.sv : tile whose edge word is free while not valid
// ----------------------------------------------------------------------------
module tile_edge_wrap
  import gas_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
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
  input  logic [63:0]           edge_other,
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

  logic [63:0] edge_word;

  // The second design takes another word whenever the edge is not valid
`ifdef OTHER_WORD
  assign edge_word = edge_valid ? edge_data : edge_other;
`else
  assign edge_word = edge_data;
`endif

  gas_tile u_tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cfg_init_rank  (cfg_init_rank),
    .cfg_teleport   (cfg_teleport),
    .cfg_damping    (cfg_damping),
    .done           (done),
    .residual       (residual),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready),
    .edge_data      (edge_word),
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
    .sum1_wdata     (sum1_wdata),
    .rank_ce        (rank_ce),
    .rank_we        (rank_we),
    .rank_addr      (rank_addr),
    .rank_wdata     (rank_wdata),
    .rank_rdata     (rank_rdata)
  );

endmodule
