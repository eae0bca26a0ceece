// ----------------------------------------------------------------------------
// fakeram_256x64.v : 256x64 single-port RAM simulation model
// ----------------------------------------------------------------------------
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  reg    [63:0] rd_out;
  reg    [63:0] mem [0:255];
  integer       row;

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  // An unknown enable or address may hit any row, so every row and the read
  // data are made X, as the kit's own models do.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || (we_in !== 1'b0 && we_in !== 1'b1) || ^addr_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
