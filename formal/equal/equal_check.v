// ----------------------------------------------------------------------------
// equal_check.v : clocks and output compare around a miter
// ----------------------------------------------------------------------------
// Every miter input but the clocks is left open here, so the script makes it
// a free value at every step. The clocks are built here rather than assumed,
// so that the proof carries no constraint. Cuts whose registers only reach
// their reset values through a reset (WITH_RESET) get the power-up reset
// built here as well.
module equal_check;

  wire trigger;

  // clk toggles at every step and pclk at any step. Both start low, so that
  // every clock gate starts open to its enable and not from a free value.
  reg  clk   = 1'b0;
  reg  first = 1'b1;
  (* anyseq *) reg pclk_free;
  wire pclk  = pclk_free & !first;

  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

`ifdef WITH_RESET
  // Power-up reset held low through the first two rising clk edges
  reg [2:0] steps = 3'd0;
  (* anyseq *) reg rst_free;
  wire rst_n = rst_free & (steps == 3'd4);

  always @($global_clock)
    if (steps != 3'd4)
      steps <= steps + 3'd1;
`endif

  miter u_miter (
    .in_clk  (clk),
`ifdef WITH_PCLK
    .in_pclk (pclk),
`endif
`ifdef WITH_RESET
    .in_rst_n (rst_n),
`endif
    .trigger (trigger)
  );

  always @*
    assert (!trigger);

endmodule
