// ----------------------------------------------------------------------------
// ready_miter.v : tile update ready against the synchronized reset alone
// ----------------------------------------------------------------------------
module ready_miter (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         upd_valid,
  input  [8:0]  upd_index,
  input  [31:0] upd_value,
  input         aux_enable,
  input         aux_ren,
  input  [6:0]  aux_raddr,
  input         aux_wen,
  input  [6:0]  aux_waddr,
  input  [63:0] sum0_rdata,
  input  [63:0] sum1_rdata
);

  wire accumulate_ready;

  gas_accumulate u_accumulate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .upd_valid      (upd_valid),
    .upd_ready      (accumulate_ready),
    .upd_index      (upd_index),
    .upd_value      (upd_value),
    .upd_written    (),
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
    .sum0_rdata_q   (),
    .sum1_rdata_q   (),
    .sum0_ren       (),
    .sum0_raddr     (),
    .sum0_rdata     (sum0_rdata),
    .sum0_wen       (),
    .sum0_waddr     (),
    .sum0_wmask     (),
    .sum0_wdata     (),
    .sum1_ren       (),
    .sum1_raddr     (),
    .sum1_rdata     (sum1_rdata),
    .sum1_wen       (),
    .sum1_waddr     (),
    .sum1_wmask     (),
    .sum1_wdata     ()
  );

  // Environment: a clock that toggles at every step, and the power-up reset
  reg       clk_prev = 1'b0;
  reg [2:0] steps = 3'd0;

  always @($global_clock) begin
    clk_prev <= clk;
    if (steps != 3'd7)
      steps <= steps + 3'd1;
  end

  // The run without the reset must fail, since ready is 0 before the first
  // clock edge.
  always @* begin
    assume (clk != clk_prev);
`ifndef WITHOUT_RESET
    if (steps != 3'd7)
      assume (!rst_n);
`endif
  end

  // The tile's ready, and the mutant's, which is rst_n alone
  always @*
    assert ((accumulate_ready & rst_n) == rst_n);

endmodule
