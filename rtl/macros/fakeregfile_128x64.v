// ----------------------------------------------------------------------------
// fakeregfile_128x64.v : 128x64 1R1W register file simulation model
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output [63:0] rdata_out;
  input  [6:0]  raddr_in;
  input         ren_in;
  input         rclk;
  input  [63:0] wdata_in;
  input  [6:0]  waddr_in;
  input         wen_in;
  input  [63:0] wmask_in;
  input         wclk;

  reg    [63:0] rdata_out;
  reg    [63:0] mem [0:127];
  integer       row;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  // A read of the row that is written at the same edge returns X in every
  // bit, whatever the mask, because the macro gives no defined value there.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
        rdata_out <= {64{1'bx}};
      else if (wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  // An unknown write enable or address may hit any row, so every row is
  // made X, as the kit's own models do.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx) begin
        for (row = 0; row < 128; row = row + 1)
          mem[row] <= {64{1'bx}};
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
