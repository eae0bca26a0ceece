// ----------------------------------------------------------------------------
// gas_xbar_input.sv : crossbar source stage with skid buffer and credits
// ----------------------------------------------------------------------------
module gas_xbar_input
  import gas_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [TILE_BITS-1:0]   in_dest,
  input  logic [INDEX_BITS-1:0]  in_index,
  input  logic [31:0]            in_value,

  input  logic [NUM_TILES-1:0]   credit_return,
  output logic [NUM_TILES-1:0]   bus_valid,
  output logic [INDEX_BITS+31:0] bus_update
);

  localparam int CREDIT_BITS = $clog2(XBAR_DEPTH + 1);
  localparam int SKID_BITS   = TILE_BITS + INDEX_BITS + 32;

  logic                                  ready_q;
  logic                                  accept;
  logic [1:0]                            occupancy;
  logic [1:0]                            occupancy_next;
  logic                                  skid_nonempty;
  logic [SKID_BITS-1:0]                  skid_head;
  logic [TILE_BITS-1:0]                  head_dest;
  logic                                  send;
  logic [NUM_TILES-1:0]                  take;
  logic [NUM_TILES-1:0]                  returned;
  logic [NUM_TILES-1:0]                  credit_available;
  logic [NUM_TILES-1:0][CREDIT_BITS-1:0] credit;
  logic                                  stage_active;
  logic                                  stage_clk;
  logic                                  credit_clk;
  logic                                  bus_clk;

  // ---------------------------------------------------------------------------
  // Stage clock
  // ---------------------------------------------------------------------------
  // The stage's control registers hold while no update arrives or waits, no
  // credit returns and the bus is idle, because each one's next value then
  // equals its present one. Their clock stops in those cycles. The gates of
  // the data registers stay on the free clock, since a second gate level
  // delays their clock against the registers that feed them.
  assign stage_active = in_valid | skid_nonempty | (|credit_return) | (|returned) | (|bus_valid);

  gas_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  assign in_ready = ready_q & rst_n;
  assign accept   = in_valid & in_ready;

  gas_xbar_fifo #(
    .DEPTH (2),
    .WIDTH (SKID_BITS)
  ) u_skid (
    .clk         (stage_clk),
    .control_clk (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (accept),
    .write_data  ({in_dest, in_index, in_value}),
    .pop         (send),
    .nonempty    (skid_nonempty),
    .head        (skid_head)
  );

  always_comb begin
    occupancy_next = occupancy;
    if (accept && !send)
      occupancy_next = occupancy + 2'd1;
    else if (send && !accept)
      occupancy_next = occupancy - 2'd1;
  end

  // Ready is taken from the occupancy after this edge, so the registered
  // ready never admits an update that has no entry.
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
      ready_q   <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      ready_q   <= (occupancy_next != 2'd2);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return hop
  // ---------------------------------------------------------------------------
  always_ff @(posedge stage_clk) begin
    if (!rst_n)
      returned <= '0;
    else
      returned <= credit_return;
  end

  // ---------------------------------------------------------------------------
  // Credit check
  // ---------------------------------------------------------------------------
  assign head_dest = skid_head[SKID_BITS-1 -: TILE_BITS];

  // A credit that returns in this cycle can be spent at once.
  always_comb begin
    for (int d = 0; d < NUM_TILES; d++)
      credit_available[d] = (credit[d] != '0) | returned[d];
  end

  assign send = skid_nonempty & credit_available[head_dest];

  always_comb begin
    for (int d = 0; d < NUM_TILES; d++)
      take[d] = send & (head_dest == TILE_BITS'(d));
  end

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------
  // A count moves only on a send, which needs a skid entry, or on a return,
  // so the counters and the broadcast data gate below them stop otherwise.
  gas_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (skid_nonempty || (|returned) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    for (int d = 0; d < NUM_TILES; d++) begin
      if (!rst_n)
        credit[d] <= CREDIT_BITS'(XBAR_DEPTH);
      else if (take[d] && !returned[d])
        credit[d] <= credit[d] - 1'b1;
      else if (returned[d] && !take[d])
        credit[d] <= credit[d] + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------------------
  always_ff @(posedge stage_clk) begin
    if (!rst_n)
      bus_valid <= '0;
    else
      bus_valid <= take;
  end

  gas_clock_gate u_bus_gate (
    .clk         (credit_clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk)
    bus_update <= skid_head[INDEX_BITS+31:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  for (genvar d = 0; d < NUM_TILES; d++) begin : g_credit_check
    credit_limit_check : assert property (@(posedge clk) disable iff (!rst_n)
      credit[d] <= CREDIT_BITS'(XBAR_DEPTH));
  end

  skid_overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && (occupancy == 2'd2)));

endmodule
