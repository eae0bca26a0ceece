// ----------------------------------------------------------------------------
// icg_model.v : clock gate cell model for the proofs
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
