// ----------------------------------------------------------------------------
// gas_xbar.sv : 8x8 update crossbar with credited output queues
// ----------------------------------------------------------------------------
module gas_xbar
  import gas_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [NUM_TILES-1:0]             in_valid,
  output logic [NUM_TILES-1:0]             in_ready,
  input  logic [NUM_TILES*TILE_BITS-1:0]   in_dest,
  input  logic [NUM_TILES*INDEX_BITS-1:0]  in_index,
  input  logic [NUM_TILES*32-1:0]          in_value,

  output logic [NUM_TILES-1:0]             out_valid,
  input  logic [NUM_TILES-1:0]             out_ready,
  output logic [NUM_TILES*INDEX_BITS-1:0]  out_index,
  output logic [NUM_TILES*32-1:0]          out_value
);

  localparam int UPDATE_BITS = INDEX_BITS + 32;
  localparam int BANDS       = 2;
  localparam int BAND_TILES  = NUM_TILES / BANDS;

  logic [NUM_TILES-1:0][NUM_TILES-1:0]              bus_valid;     // source, destination
  logic [NUM_TILES-1:0][UPDATE_BITS-1:0]            bus_update;    // source
  logic [BANDS-1:0][NUM_TILES-1:0][BAND_TILES-1:0]  hop_valid;     // band, source, tile in band
  logic [BANDS-1:0][NUM_TILES-1:0][UPDATE_BITS-1:0] hop_update;    // band, source
  logic [NUM_TILES-1:0][NUM_TILES-1:0]              pop_return;    // destination, source
  logic [NUM_TILES-1:0][NUM_TILES-1:0]              credit_return; // source, destination

  // ---------------------------------------------------------------------------
  // Input stages
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < NUM_TILES; s++) begin : g_source
    gas_xbar_input u_input (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (in_valid[s]),
      .in_ready      (in_ready[s]),
      .in_dest       (in_dest[TILE_BITS*s +: TILE_BITS]),
      .in_index      (in_index[INDEX_BITS*s +: INDEX_BITS]),
      .in_value      (in_value[32*s +: 32]),
      .credit_return (credit_return[s]),
      .bus_valid     (bus_valid[s]),
      .bus_update    (bus_update[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Band hop
  // ---------------------------------------------------------------------------
  // Every band registers every source's bus once, its own sources included, so
  // all pairs see the same latency.
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    for (genvar s = 0; s < NUM_TILES; s++) begin : g_source
      logic                   band_valid;
      logic                   hop_clk;
      logic [UPDATE_BITS-1:0] update;

      assign band_valid = |bus_valid[s][BAND_TILES*b +: BAND_TILES];

      // The valid bits share the data's gate, which also runs in the cycle
      // after the last update so that they clear.
      gas_clock_gate u_hop_gate (
        .clk         (clk),
        .enable      (band_valid || (|hop_valid[b][s]) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (hop_clk)
      );

      always_ff @(posedge hop_clk) begin
        if (!rst_n)
          hop_valid[b][s] <= '0;
        else
          hop_valid[b][s] <= bus_valid[s][BAND_TILES*b +: BAND_TILES];
      end

      always_ff @(posedge hop_clk)
        update <= bus_update[s];

      assign hop_update[b][s] = update;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queues
  // ---------------------------------------------------------------------------
  // Each queue registers its pops, and each input stage registers them again
  // on arrival, which is the hop back between the bands.
  always_comb begin
    for (int s = 0; s < NUM_TILES; s++)
      for (int d = 0; d < NUM_TILES; d++)
        credit_return[s][d] = pop_return[d][s];
  end

  for (genvar d = 0; d < NUM_TILES; d++) begin : g_destination
    localparam int BAND = d / BAND_TILES;

    logic [NUM_TILES-1:0] write_valid;

    always_comb begin
      for (int s = 0; s < NUM_TILES; s++)
        write_valid[s] = hop_valid[BAND][s][d % BAND_TILES];
    end

    gas_xbar_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_valid   (write_valid),
      .write_update  (hop_update[BAND]),
      .credit_return (pop_return[d]),
      .out_valid     (out_valid[d]),
      .out_ready     (out_ready[d]),
      .out_index     (out_index[INDEX_BITS*d +: INDEX_BITS]),
      .out_value     (out_value[32*d +: 32])
    );
  end

endmodule
