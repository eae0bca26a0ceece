// ----------------------------------------------------------------------------
// gas_tile_ctrl.sv : tile command decode, phase and clock enables
// ----------------------------------------------------------------------------
module gas_tile_ctrl
  import gas_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cmd_valid,
  input  logic [1:0] cmd_op,

  input  logic       scatter_finish,
  input  logic       apply_finish,

  output logic       start_init,
  output logic       start_scatter,
  output logic       start_apply,
  output logic       bank_owner,
  output logic       scatter_clock_enable,
  output logic       apply_clock_enable,
  output logic       done
);

  logic idle;
  logic scatter_busy;
  logic apply_busy;
  logic done_q;

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------
  // A command that arrives while a unit is busy is dropped, so the units never
  // see a second start.
  assign idle = ~scatter_busy & ~apply_busy;

  assign start_init    = cmd_valid & idle & (cmd_op == OP_INIT);
  assign start_scatter = cmd_valid & idle & (cmd_op == OP_SCATTER);
  assign start_apply   = cmd_valid & idle & (cmd_op == OP_APPLY);

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_busy <= 1'b0;
      apply_busy   <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      if (start_scatter)
        scatter_busy <= 1'b1;
      else if (scatter_finish)
        scatter_busy <= 1'b0;

      if (start_init || start_apply)
        apply_busy <= 1'b1;
      else if (apply_finish)
        apply_busy <= 1'b0;

      done_q <= (scatter_busy & scatter_finish) | (apply_busy & apply_finish);
    end
  end

  // ---------------------------------------------------------------------------
  // Clock enables
  // ---------------------------------------------------------------------------
  // Reset opens both gates, so every flip-flop behind them sees the reset.
  assign scatter_clock_enable = scatter_busy | ~rst_n;
  assign apply_clock_enable   = apply_busy | ~rst_n;

  // Init and apply own the sum banks while the apply unit is busy.
  assign bank_owner = apply_busy;

  assign done = done_q;

endmodule
