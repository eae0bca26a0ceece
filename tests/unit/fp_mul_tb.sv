// ----------------------------------------------------------------------------
// fp_mul_tb.sv : FP32 multiplier testbench on model vectors
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fp_mul_tb;

  localparam int  MAX_VECTORS   = 65536;
  localparam int  LATENCY       = 3;
  localparam int  REPORT_LIMIT  = 10;
  localparam real HALF_PERIOD   = 0.588;

  // NaN operands are never in the file, so all ones marks its end
  localparam logic [95:0] UNUSED_ENTRY = '1;

  logic [95:0] vectors [MAX_VECTORS];

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] product;

  gas_fp_mul dut (
    .clk     (clk),
    .en      (en),
    .a       (a),
    .b       (b),
    .product (product)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Results in flight, stage 1 first
  // ---------------------------------------------------------------------------
  int flight_index [LATENCY];
  int count;
  int results;
  int holds;
  int errors;

  task automatic report(input int index, input logic [31:0] got);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("fp_mul_tb: mismatch at vector %0d: %08h * %08h gave %08h, expected %08h",
               index, vectors[index][95:64], vectors[index][63:32], got, vectors[index][31:0]);
  endtask

  // One cycle: drive at the falling edge, check after the rising edge. A
  // stalled cycle drives random operands, which must not reach the result.
  task automatic step(input logic enable, input int index);
    @(negedge clk);
    en = enable;
    if (enable) begin
      a = vectors[index][95:64];
      b = vectors[index][63:32];
    end else begin
      a = $urandom;
      b = $urandom;
    end

    @(posedge clk);
    if (enable) begin
      for (int stage = LATENCY - 1; stage > 0; stage--)
        flight_index[stage] = flight_index[stage - 1];
      flight_index[0] = index;
    end

    #(HALF_PERIOD / 2);
    if (flight_index[LATENCY - 1] >= 0) begin
      if (enable)
        results++;
      else
        holds++;
      if (product !== vectors[flight_index[LATENCY - 1]][31:0])
        report(flight_index[LATENCY - 1], product);
    end
  endtask

  // Every vector once, then LATENCY more to drain, so count + 1 results
  task automatic run_pass(input int stall_percent);
    for (int stage = 0; stage < LATENCY; stage++)
      flight_index[stage] = -1;
    for (int index = 0; index < count + LATENCY; index++) begin
      while ($urandom_range(99) < stall_percent)
        step(1'b0, 0);
      step(1'b1, index % count);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    string path;
    int    seed;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fp_mul_vectors.hex";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int index = 0; index < MAX_VECTORS; index++)
      vectors[index] = UNUSED_ENTRY;
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count] !== UNUSED_ENTRY)
      count++;
    if (count == 0)
      $fatal(1, "fp_mul_tb: FAIL, no vectors read from %s", path);

    run_pass(0);
    run_pass(30);

    if (errors != 0 || results != 2 * (count + 1))
      $fatal(1, "fp_mul_tb: FAIL, %0d wrong in %0d results and %0d stalled cycles (%0d vectors)",
             errors, results, holds, count);
    $display("fp_mul_tb: PASS, %0d vectors, %0d results and %0d stalled cycles checked",
             count, results, holds);
    $finish;
  end

  // Watchdog
  initial begin
    #(10ms);
    $fatal(1, "fp_mul_tb: FAIL, watchdog");
  end

endmodule
