// ----------------------------------------------------------------------------
// gas_stream_reg.sv : valid/ready stage with two-entry skid buffer
// ----------------------------------------------------------------------------
module gas_stream_reg #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             main_valid;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             in_move;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             control_clk;
  logic             main_clk;
  logic             skid_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // The skid entry fills only when the main entry is held, so ready depends on
  // the skid entry alone and comes straight from a flip-flop.
  assign in_ready  = ready_q;
  assign in_move   = in_valid & ready_q;
  assign main_free = ~main_valid | out_ready;
  assign main_load = main_free & (skid_valid | in_move);
  assign skid_load = in_move & ~main_free;

  assign skid_valid_next = ~main_free & (skid_valid | in_move);

  // With no input offered, both entries empty and ready set, every control
  // register holds, so their clock stops. The data gates stay on the free
  // clock, since a second gate level delays their clock against the ports.
  gas_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid | main_valid | skid_valid | ~ready_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (main_free)
        main_valid <= skid_valid | in_move;
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Data entries
  // ---------------------------------------------------------------------------
  gas_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  gas_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!rst_n)
      main_data <= '0;
    else if (skid_valid)
      main_data <= skid_data;
    else
      main_data <= in_data;
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n)
      skid_data <= '0;
    else
      skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
