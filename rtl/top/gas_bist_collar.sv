// ----------------------------------------------------------------------------
// gas_bist_collar.sv : read compare against the background, sticky fail
// ----------------------------------------------------------------------------
module gas_bist_collar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        compare,
  input  logic        expected,
  input  logic [63:0] read_data,

  output logic        fail
);

  logic fail_q;
  logic mismatch;

  assign mismatch = (read_data != {64{expected}});

  always_ff @(posedge clk) begin
    if (!rst_n)
      fail_q <= 1'b0;
    else if (clear)
      fail_q <= 1'b0;
    else if (compare && mismatch)
      fail_q <= 1'b1;
  end

  assign fail = fail_q;

endmodule
