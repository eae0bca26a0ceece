// ----------------------------------------------------------------------------
// gas_reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------
module gas_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage;

endmodule
