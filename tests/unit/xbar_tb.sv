// ----------------------------------------------------------------------------
// xbar_tb.sv : crossbar unit testbench with random traffic
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xbar_tb;
  import gas_pkg::*;

  localparam int N           = NUM_TILES;
  localparam int SEQ_BITS    = 32 - TILE_BITS;
  localparam int DRAIN_LIMIT = 5000;
  localparam longint WAIT_LIMIT = 100;

  typedef enum int {
    UNIFORM,
    ALL_TO_ONE,
    HOT_PAIRS,
    BARRED_HEAD
  } pattern_t;

  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic [31:0]           value;
  } update_t;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [N-1:0]              in_valid = '0;
  logic [N-1:0]              in_ready;
  logic [N*TILE_BITS-1:0]    in_dest = '0;
  logic [N*INDEX_BITS-1:0]   in_index = '0;
  logic [N*32-1:0]           in_value = '0;
  logic [N-1:0]              out_valid;
  logic [N-1:0]              out_ready = '0;
  logic [N*INDEX_BITS-1:0]   out_index;
  logic [N*32-1:0]           out_value;

  always #0.588 clk = ~clk;

  gas_xbar dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_dest   (in_dest),
    .in_index  (in_index),
    .in_value  (in_value),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_index (out_index),
    .out_value (out_value)
  );

  // credit counters, read for the check after each drain
  logic [7:0] credit_level [N][N];

  for (genvar s = 0; s < N; s++) begin : g_credit_peek
    for (genvar d = 0; d < N; d++) begin : g_destination
      assign credit_level[s][d] = 8'(dut.g_source[s].u_input.credit[d]);
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic settings
  // ---------------------------------------------------------------------------
  pattern_t pattern        = UNIFORM;
  int       hot_tile       = 0;
  int       offer_pct      = 0;
  int       ready_pct      = 100;
  int       index_span     = 1 << INDEX_BITS;
  int       index_pair_bit = -1;
  int       index_base     = 0;
  bit       traffic_on     = 1'b0;

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  update_t               expected [N][N][$];
  longint                accepted_at [N][N][$];
  longint                least_latency [N][N];
  longint                cycle = 0;
  int unsigned           next_seq [N][N];
  bit                    offer_valid [N];
  int                    offer_dest [N];
  update_t               offer [N];
  bit                    delivered_last [N];
  logic [INDEX_BITS-1:0] last_index [N];
  longint                accepted_count = 0;
  longint                delivered_count = 0;
  longint                delivered_from [N];
  longint                error_count = 0;

  // One generator for every process, so a seed gives the same run in every
  // simulator.
  bit [31:0] random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  task automatic fail(string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR %0t: %s", $realtime, text);
  endtask

  function automatic int choose_index();
    if (index_pair_bit >= 0)
      return (random_below(2) == 0) ? index_base : index_base ^ (1 << index_pair_bit);
    return random_below(index_span);
  endfunction

  function automatic int choose_dest(int source);
    case (pattern)
      ALL_TO_ONE: return hot_tile;
      BARRED_HEAD: return 0;
      HOT_PAIRS:  return (random_below(100) < 90) ? (source + hot_tile) % N : random_below(N);
      default:    return random_below(N);
    endcase
  endfunction

  // Three sources into tile 0: source 0 always offers index 0, source 1
  // offers index 1 in even cycles and source 2 index 0 in odd cycles, so that
  // each delivery can bar source 0's head in turn.
  function automatic bit offer_now(int source);
    if (pattern != BARRED_HEAD)
      return random_below(100) < offer_pct;
    case (source)
      0:       return 1'b1;
      1:       return (cycle % 2) == 0;
      2:       return (cycle % 2) == 1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int barred_index(int source);
    return (source == 1) ? 1 : 0;
  endfunction

  function automatic bit all_empty();
    for (int s = 0; s < N; s++) begin
      if (offer_valid[s])
        return 1'b0;
      for (int d = 0; d < N; d++)
        if (expected[s][d].size() != 0)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void clear_scoreboard();
    for (int s = 0; s < N; s++)
      for (int d = 0; d < N; d++) begin
        expected[s][d].delete();
        accepted_at[s][d].delete();
      end
    for (int d = 0; d < N; d++)
      delivered_last[d] = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle checks and stimulus
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;

    // deliveries
    for (int d = 0; d < N; d++) begin
      if (out_valid[d] && out_ready[d]) begin
        update_t got;
        int      source;
        got.index = out_index[INDEX_BITS*d +: INDEX_BITS];
        got.value = out_value[32*d +: 32];
        source    = int'(got.value[31 -: TILE_BITS]);
        if (!rst_n)
          fail($sformatf("destination %0d delivers in reset", d));
        if (expected[source][d].size() == 0)
          fail($sformatf("destination %0d: unexpected update %h from source %0d", d, got, source));
        else begin
          automatic longint  latency = cycle - accepted_at[source][d].pop_front();
          automatic update_t want = expected[source][d].pop_front();
          if ((least_latency[source][d] == 0) || (latency < least_latency[source][d]))
            least_latency[source][d] = latency;
          if ((pattern == BARRED_HEAD) && (latency > WAIT_LIMIT))
            fail($sformatf("destination %0d source %0d: update waited %0d cycles", d, source, latency));
          if (got != want)
            fail($sformatf("destination %0d source %0d: got %h, expected %h", d, source, got, want));
        end
        if (delivered_last[d] && (last_index[d] == got.index))
          fail($sformatf("destination %0d: index %0d delivered in consecutive cycles", d, got.index));
        delivered_last[d] = 1'b1;
        last_index[d]     = got.index;
        delivered_count++;
        delivered_from[source]++;
      end else begin
        delivered_last[d] = 1'b0;
      end
    end

    // acceptances
    for (int s = 0; s < N; s++) begin
      if (in_valid[s] && in_ready[s]) begin
        if (!rst_n)
          fail($sformatf("source %0d accepts in reset", s));
        expected[s][offer_dest[s]].push_back(offer[s]);
        accepted_at[s][offer_dest[s]].push_back(cycle);
        offer_valid[s] = 1'b0;
        accepted_count++;
      end
    end

    if (!rst_n && ((in_ready != '0) || (out_valid != '0)))
      fail("handshake output high in reset");
    if ($isunknown({in_ready, out_valid}))
      fail("handshake output unknown");
    for (int d = 0; d < N; d++)
      if (out_valid[d] && $isunknown(out_index[INDEX_BITS*d +: INDEX_BITS]))
        fail($sformatf("destination %0d delivers an unknown index", d));

    // new offers, held until accepted
    for (int s = 0; s < N; s++) begin
      if (!offer_valid[s] && traffic_on && offer_now(s)) begin
        automatic int d = choose_dest(s);
        offer_valid[s]    = 1'b1;
        offer_dest[s]     = d;
        offer[s].index    = INDEX_BITS'((pattern == BARRED_HEAD) ? barred_index(s) : choose_index());
        offer[s].value    = {TILE_BITS'(s), SEQ_BITS'(next_seq[s][d])};
        next_seq[s][d]++;
      end
      in_valid[s]                           <= offer_valid[s];
      in_dest[TILE_BITS*s +: TILE_BITS]     <= TILE_BITS'(offer_dest[s]);
      in_index[INDEX_BITS*s +: INDEX_BITS]  <= offer_valid[s] ? offer[s].index : INDEX_BITS'(random_word());
      in_value[32*s +: 32]                  <= offer_valid[s] ? offer[s].value : random_word();
    end

    // backpressure
    for (int d = 0; d < N; d++)
      out_ready[d] <= (random_below(100) < ready_pct);
  end

  // the handshake outputs must fall with the reset, before any clock edge
  always @(negedge rst_n) begin
    #0.01;
    if ((in_ready != '0) || (out_valid != '0))
      fail("handshake output high in the first reset cycle");
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  task automatic set_traffic(pattern_t p, int tile, int offer_percent, int ready_percent, int span);
    pattern    = p;
    hot_tile   = tile;
    offer_pct  = offer_percent;
    ready_pct  = ready_percent;
    index_span = span;
  endtask

  task automatic drain(string name);
    int cycles = 0;
    traffic_on = 1'b0;
    ready_pct  = 100;
    while (!all_empty() && (cycles < DRAIN_LIMIT)) begin
      @(posedge clk);
      cycles++;
    end
    if (!all_empty())
      fail($sformatf("%s: updates lost or stuck after %0d drain cycles", name, cycles));

    // credits return within a few cycles of the last pop
    repeat (8) @(posedge clk);
    for (int s = 0; s < N; s++)
      for (int d = 0; d < N; d++)
        if (credit_level[s][d] != 8'(XBAR_DEPTH))
          fail($sformatf("%s: credit %0d to %0d is %0d after drain", name, s, d, credit_level[s][d]));
  endtask

  task automatic run_phase(string name, int cycles);
    longint accepted_before = accepted_count;
    traffic_on = 1'b1;
    repeat (cycles) @(posedge clk);
    drain(name);
    $display("phase %s: %0d updates, errors %0d", name, accepted_count - accepted_before, error_count);
  endtask

  // With every source offering and few repeated indexes, each one's share of
  // the deliveries must be within a tenth of an even split, which the round
  // robin gives.
  task automatic measure_rate(string name, int cycles, bit check_share, output real rate);
    longint delivered_before;
    longint from_before [N];
    longint share;
    traffic_on = 1'b1;
    repeat (500) @(posedge clk);
    delivered_before = delivered_count;
    from_before      = delivered_from;
    repeat (cycles) @(posedge clk);
    rate = real'(delivered_count - delivered_before) / real'(cycles);
    for (int s = 0; s < N; s++) begin
      share = delivered_from[s] - from_before[s];
      if (check_share &&
          ((share * N * 10 < (delivered_count - delivered_before) * 9) ||
           (share * N * 10 > (delivered_count - delivered_before) * 11)))
        fail($sformatf("%s: source %0d has %0d of %0d deliveries", name, s, share,
                       delivered_count - delivered_before));
    end
    drain(name);
  endtask

  task automatic apply_reset(int cycles);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    clear_scoreboard();
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    automatic int seed = 1;
    real rate;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h1 : seed;
    $display("xbar_tb: depth %0d, seed %0d", XBAR_DEPTH, seed);

    // reset from a random start, offering in the first cycle after it
    set_traffic(UNIFORM, 0, 100, 100, 1 << INDEX_BITS);
    traffic_on = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge clk);
    if (in_ready != '1)
      fail("input stages not ready in the first cycle after reset");
    run_phase("first cycle after reset", 200);

    // random traffic
    for (int round = 0; round < 4; round++) begin
      set_traffic(UNIFORM, 0, 30 + 20 * round, 40 + 20 * round, 1 << INDEX_BITS);
      run_phase($sformatf("uniform %0d", round), 3000);
      set_traffic(UNIFORM, 0, 70, 60, 4);
      run_phase($sformatf("uniform, 4 indexes %0d", round), 3000);
      set_traffic(ALL_TO_ONE, random_below(N), 60, 30 + 20 * round, 1 << INDEX_BITS);
      run_phase($sformatf("all to tile %0d", hot_tile), 3000);
      set_traffic(ALL_TO_ONE, random_below(N), 100, 90, 2);
      run_phase($sformatf("all to tile %0d, 2 indexes", hot_tile), 3000);
      set_traffic(HOT_PAIRS, 1 + random_below(N - 1), 80, 50 + 15 * round, 1 << INDEX_BITS);
      run_phase($sformatf("hot pairs, offset %0d", hot_tile), 3000);
      set_traffic(UNIFORM, 0, 100, 100, 1);
      run_phase($sformatf("uniform, one index %0d", round), 2000);
    end

    // a head barred by the index rule in turn by two other sources
    set_traffic(BARRED_HEAD, 0, 100, 100, 1 << INDEX_BITS);
    run_phase("barred head", 2000);

    // resets in mid-traffic, of random and of the specified length
    for (int round = 0; round < 6; round++) begin
      set_traffic(UNIFORM, 0, 100, 70, 1 << INDEX_BITS);
      traffic_on = 1'b1;
      repeat (50 + random_below(251)) @(posedge clk);
      apply_reset((round == 0) ? 64 : 1 + random_below(64));
      @(posedge clk);
      if (in_ready != '1)
        fail("input stages not ready in the first cycle after a reset in traffic");
      run_phase($sformatf("after reset %0d", round), 1000);
    end

    // Heads of two indexes that differ in one bit: a busy destination must
    // still deliver nearly every cycle, so every index bit must be compared.
    for (int bit_number = 0; bit_number < INDEX_BITS; bit_number++) begin
      set_traffic(ALL_TO_ONE, random_below(N), 100, 100, 1 << INDEX_BITS);
      index_pair_bit = bit_number;
      index_base     = random_below(1 << INDEX_BITS);
      measure_rate($sformatf("index pair, bit %0d", bit_number), 1000, 1'b0, rate);
      $display("rate index pair, bit %0d: %0.3f", bit_number, rate);
      if (rate < 0.75)
        fail($sformatf("indexes differing in bit %0d: only %0.3f updates per cycle", bit_number, rate));
    end
    index_pair_bit = -1;

    // saturation
    set_traffic(ALL_TO_ONE, 3, 100, 100, 1 << INDEX_BITS);
    measure_rate("saturation, all to one", 4000, 1'b1, rate);
    $display("rate all to one tile: %0.3f updates per cycle", rate);
    set_traffic(HOT_PAIRS, 5, 100, 100, 1 << INDEX_BITS);
    measure_rate("saturation, hot pairs", 4000, 1'b1, rate);
    $display("rate hot pairs: %0.3f updates per cycle", rate);
    set_traffic(UNIFORM, 0, 100, 100, 1 << INDEX_BITS);
    measure_rate("saturation, uniform", 20000, 1'b1, rate);
    $display("FIGURE xbar_updates_per_cycle %0.3f depth %0d", rate, XBAR_DEPTH);

    // The engine's sustained goal of 6 updates per cycle cannot be met by a
    // crossbar that delivers fewer on its own.
    if (rate < 6.0)
      fail($sformatf("uniform saturation below 6 updates per cycle: %0.3f", rate));

    // every pair has the same pipeline
    for (int s = 0; s < N; s++)
      for (int d = 0; d < N; d++)
        if (least_latency[s][d] != least_latency[0][0])
          fail($sformatf("least latency %0d to %0d is %0d cycles, %0d to %0d is %0d", s, d,
                         least_latency[s][d], 0, 0, least_latency[0][0]));
    $display("least latency from input to output: %0d cycles on every pair", least_latency[0][0]);

    $display("xbar_tb: %0d updates accepted, %0d delivered, %0d errors", accepted_count, delivered_count, error_count);
    if (error_count != 0)
      $fatal(1, "xbar_tb: FAIL");
    $display("xbar_tb: PASS");
    $finish;
  end

endmodule
