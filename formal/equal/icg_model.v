// ----------------------------------------------------------------------------
// icg_model.v : clock gate cell model for the proofs
// ----------------------------------------------------------------------------
// The latch is a register on the proof's global clock that follows the
// enable while the input clock is low. A latch cell here would leave a loop
// through the gated clock, and the loop-free form that the formal flow puts
// in its place samples only on a falling input clock, which is wrong for a
// gate whose input clock is itself gated.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_held = 1'b0;

  always @($global_clock)
    if (!CLK)
      enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule
