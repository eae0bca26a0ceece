// ----------------------------------------------------------------------------
// macro_pins.v : SRAM macros reduced to the pins that they act on
// ----------------------------------------------------------------------------
// Each macro passes its pins to a black box, with every address and data pin
// masked by the enable that makes the macro use it. The read data comes back
// from the black box, so it is a free value shared by both designs.
module fakeregfile_128x64 (
  output [63:0] rdata_out,
  input  [6:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [63:0] wdata_in,
  input  [6:0]  waddr_in,
  input         wen_in,
  input  [63:0] wmask_in,
  input         wclk
);

  regfile_pins u_pins (
    .read_clk   (rclk),
    .read       (ren_in),
    .read_row   (ren_in ? raddr_in : 7'd0),
    .collide    (ren_in && wen_in && raddr_in == waddr_in),
    .write_clk  (wclk),
    .write      (wen_in),
    .write_row  (wen_in ? waddr_in : 7'd0),
    .write_mask (wen_in ? wmask_in : 64'd0),
    .write_data (wen_in ? wdata_in & wmask_in : 64'd0),
    .read_data  (rdata_out)
  );

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  ram_pins u_pins (
    .clk        (clk),
    .enable     (ce_in),
    .write      (ce_in && we_in),
    .row        (ce_in ? addr_in : 8'd0),
    .write_data (ce_in && we_in ? wd_in : 64'd0),
    .read_data  (rd_out)
  );

endmodule

(* blackbox *)
module regfile_pins (
  input         read_clk,
  input         read,
  input  [6:0]  read_row,
  input         collide,
  input         write_clk,
  input         write,
  input  [6:0]  write_row,
  input  [63:0] write_mask,
  input  [63:0] write_data,
  output [63:0] read_data
);
endmodule

(* blackbox *)
module ram_pins (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  row,
  input  [63:0] write_data,
  output [63:0] read_data
);
endmodule
