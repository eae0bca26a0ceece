// ----------------------------------------------------------------------------
// accumulate_tb.sv : unit testbench of the accumulate pipeline
// ----------------------------------------------------------------------------
module accumulate_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int RESET_CYCLES  = 64;
  localparam int WRITE_LATENCY = 5;
  localparam int SWEEP_LENGTH  = 6;
  localparam int SWEEP_LETTERS = 5;
  localparam int HOT_INDICES   = 8;

  int unsigned seed;
  int          random_updates;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n;

  always #1 clk = ~clk;

  logic        upd_valid;
  logic        upd_ready;
  logic [8:0]  upd_index;
  logic [31:0] upd_value;
  logic        upd_written;

  logic        aux_enable;
  logic        aux_ren [2];
  logic [6:0]  aux_raddr [2];
  logic        aux_wen [2];
  logic [6:0]  aux_waddr [2];
  logic [1:0]  aux_wmask [2];
  logic [63:0] aux_wdata [2];
  logic [63:0] rdata_q [2];

  logic        bank_ren [2];
  logic [6:0]  bank_raddr [2];
  logic [63:0] bank_rdata [2];
  logic        bank_wen [2];
  logic [6:0]  bank_waddr [2];
  logic [1:0]  bank_wmask [2];
  logic [63:0] bank_wdata [2];

  gas_accumulate dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_index      (upd_index),
    .upd_value      (upd_value),
    .upd_written    (upd_written),
    .aux_enable     (aux_enable),
    .aux_sum0_ren   (aux_ren[0]),
    .aux_sum0_raddr (aux_raddr[0]),
    .aux_sum0_wen   (aux_wen[0]),
    .aux_sum0_waddr (aux_waddr[0]),
    .aux_sum0_wmask (aux_wmask[0]),
    .aux_sum0_wdata (aux_wdata[0]),
    .aux_sum1_ren   (aux_ren[1]),
    .aux_sum1_raddr (aux_raddr[1]),
    .aux_sum1_wen   (aux_wen[1]),
    .aux_sum1_waddr (aux_waddr[1]),
    .aux_sum1_wmask (aux_wmask[1]),
    .aux_sum1_wdata (aux_wdata[1]),
    .sum0_rdata_q   (rdata_q[0]),
    .sum1_rdata_q   (rdata_q[1]),
    .sum0_ren       (bank_ren[0]),
    .sum0_raddr     (bank_raddr[0]),
    .sum0_rdata     (bank_rdata[0]),
    .sum0_wen       (bank_wen[0]),
    .sum0_waddr     (bank_waddr[0]),
    .sum0_wmask     (bank_wmask[0]),
    .sum0_wdata     (bank_wdata[0]),
    .sum1_ren       (bank_ren[1]),
    .sum1_raddr     (bank_raddr[1]),
    .sum1_rdata     (bank_rdata[1]),
    .sum1_wen       (bank_wen[1]),
    .sum1_waddr     (bank_waddr[1]),
    .sum1_wmask     (bank_wmask[1]),
    .sum1_wdata     (bank_wdata[1])
  );

  // ---------------------------------------------------------------------------
  // Port assertions
  // ---------------------------------------------------------------------------
  // Every update is written at the fifth edge after it moves, to its own half
  write_after_five: assert property (@(posedge clk) disable iff (!rst_n)
    $past(upd_valid && upd_ready, 5) |->
      !aux_enable && (bank_wen[0] ^ bank_wen[1]) && upd_written &&
      (bank_wen[1] ? {bank_waddr[1], bank_wmask[1], 1'b1} : {bank_waddr[0], bank_wmask[0], 1'b0}) ==
      {$past(upd_index[8:2], 5), $past(upd_index[1], 5), ~$past(upd_index[1], 5), $past(upd_index[0], 5)});

  write_has_update: assert property (@(posedge clk) disable iff (!rst_n)
    !aux_enable && (bank_wen[0] || bank_wen[1] || upd_written) |-> $past(upd_valid && upd_ready, 5));

  // ---------------------------------------------------------------------------
  // Sum banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    gas_sum_bank u_bank (
      .clk        (clk),
      .ren        (bank_ren[b]),
      .raddr      (bank_raddr[b]),
      .rdata      (bank_rdata[b]),
      .wen        (bank_wen[b]),
      .waddr      (bank_waddr[b]),
      .wmask      (bank_wmask[b]),
      .wdata      (bank_wdata[b]),
      .bist_mode  (1'b0),
      .bist_ren   (1'b0),
      .bist_raddr (7'd0),
      .bist_wen   (1'b0),
      .bist_waddr (7'd0),
      .bist_wdata (64'd0)
    );
  end

  // ---------------------------------------------------------------------------
  // FP32 reference
  // ---------------------------------------------------------------------------
  // Binary64 holds the exact sum to 53 bits, which is more than 2 x 24 + 2, so
  // rounding it once more to 24 bits gives the correctly rounded FP32 sum.
  // Inputs below 2^-126 are read as zero, and an exact sum below 2^-126 has
  // at most 23 significant bits, so it is flushed without a rounding step.
  function automatic real fp32_to_real(input logic [31:0] f);
    logic [63:0] d;
    if (f[30:23] == 8'd0)
      d = {f[31], 63'd0};
    else
      d = {f[31], {3'b000, f[30:23]} + 11'd896, f[22:0], 29'd0};
    return $bitstoreal(d);
  endfunction

  function automatic logic [31:0] real_to_fp32(input real r);
    logic [63:0] d;
    logic [24:0] significand;
    int          exponent;
    d = $realtobits(r);
    if (d[62:52] == 11'd0)
      return {d[63], 31'd0};
    exponent    = int'(d[62:52]) - 1023;
    significand = {2'b01, d[51:29]};
    if (d[28] && ((|d[27:0]) || d[29]))
      significand = significand + 25'd1;
    if (significand[24]) begin
      significand = significand >> 1;
      exponent    = exponent + 1;
    end
    if (exponent < -126)
      return {d[63], 31'd0};
    if (exponent > 127)
      return {d[63], 8'hFF, 23'd0};
    return {d[63], 8'(exponent + 127), significand[22:0]};
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] x, input logic [31:0] y);
    return real_to_fp32(fp32_to_real(x) + fp32_to_real(y));
  endfunction

  // Full-mantissa contribution, sometimes negative, zero or subnormal
  function automatic logic [31:0] random_value();
    int unsigned pick;
    logic [31:0] bits;
    pick = $urandom_range(99);
    bits = $urandom();
    if (pick == 0)
      return {bits[31], 31'd0};
    if (pick == 1)
      return {bits[31], 8'd0, bits[22:0]};
    if (pick < 12)
      return {1'b1, 8'(118 + int'(bits[30:27]) % 10), bits[22:0]};
    return {1'b0, 8'(118 + int'(bits[30:27]) % 10), bits[22:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  typedef struct {
    int          write_edge;
    logic [8:0]  index;
    logic [31:0] sum;
    logic [31:0] other;
  } expected_write_t;

  logic [31:0]     model_sum [512];
  logic [31:0]     bank_sum [512];
  expected_write_t expected [$];

  int          edge_count;
  int          errors;
  int          moves;
  int          writes_checked;
  int          reads_checked;
  int          aux_checks;
  logic        prior_move = 1'b0;
  logic [8:0]  prior_index;
  logic        prior_reset = 1'b0;
  logic        reset_seen = 1'b0;

  // Move history for coverage: index moved d edges ago, or -1
  int          recent [1:WRITE_LATENCY];
  int          same_at [2][2:WRITE_LATENCY];
  int          other_at [2][1:WRITE_LATENCY];
  int          row_spoiled;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_count, text);
  endtask

  function automatic logic [63:0] model_row(input int bank, input int row);
    return {bank_sum[4 * row + 2 + bank], bank_sum[4 * row + bank]};
  endfunction

  // Observed at every rising edge, before the edge's own updates
  always @(posedge clk) begin
    logic move;
    logic [31:0] observed_sum;
    logic [31:0] observed_other;
    expected_write_t entry;
    int bank;
    logic half;

    move = rst_n && upd_valid && upd_ready;

    // Port handshake outputs
    if (reset_seen && $isunknown({upd_ready, upd_written, bank_ren[0], bank_ren[1], bank_wen[0],
                                  bank_wen[1]}))
      fail("unknown control output");
    if (!rst_n && upd_ready)
      fail("upd_ready high in reset");
    if (rst_n && !upd_ready)
      fail("upd_ready low out of reset");

    if (!rst_n) begin
      // A write clocked at the first reset edge may still land
      if (!prior_reset && expected.size() != 0 && expected[0].write_edge == edge_count &&
          bank_wen[expected[0].index[0]])
        bank_sum[expected[0].index] = expected[0].sum;
      if (prior_reset && (bank_ren[0] || bank_ren[1] || bank_wen[0] || bank_wen[1] || upd_written))
        fail("bank enable or written pulse in reset");
      expected.delete();
      model_sum  = bank_sum;
      prior_move = 1'b0;
      for (int d = 1; d <= WRITE_LATENCY; d++)
        recent[d] = -1;
    end else if (aux_enable) begin
      if (expected.size() != 0)
        fail("aux access with updates in flight");
      for (int d = 1; d <= WRITE_LATENCY; d++)
        recent[d] = -1;
      for (int b = 0; b < 2; b++) begin
        if (bank_ren[b] !== aux_ren[b] || bank_wen[b] !== aux_wen[b])
          fail("aux enable not passed to the bank");
        if (aux_ren[b] && bank_raddr[b] !== aux_raddr[b])
          fail("aux read row not passed to the bank");
        if (aux_wen[b] && (bank_waddr[b] !== aux_waddr[b] || bank_wmask[b] !== aux_wmask[b] ||
                           bank_wdata[b] !== aux_wdata[b]))
          fail("aux write not passed to the bank");
        aux_checks++;
      end
      if (upd_written)
        fail("written pulse during aux access");
      if (move)
        fail("update moved during aux access");
    end else begin
      // Read issued in the cycle after the move
      for (int b = 0; b < 2; b++) begin
        if (prior_move && int'(prior_index[0]) == b) begin
          if (!bank_ren[b] || bank_raddr[b] !== prior_index[8:2])
            fail($sformatf("no read of bank %0d row %0d after move", b, prior_index[8:2]));
          else
            reads_checked++;
        end else if (bank_ren[b]) begin
          fail($sformatf("read of idle bank %0d", b));
        end
      end

      // Write at the fifth edge after the move
      if (expected.size() != 0 && expected[0].write_edge < edge_count) begin
        fail($sformatf("write of index %0d missing", expected[0].index));
        void'(expected.pop_front());
      end
      if (expected.size() != 0 && expected[0].write_edge == edge_count) begin
        entry = expected.pop_front();
        bank  = int'(entry.index[0]);
        half  = entry.index[1];
        observed_sum   = half ? bank_wdata[bank][63:32] : bank_wdata[bank][31:0];
        observed_other = half ? bank_wdata[bank][31:0] : bank_wdata[bank][63:32];
        if (!bank_wen[bank] || bank_wen[1 - bank])
          fail($sformatf("index %0d: write enables %b%b", entry.index, bank_wen[1], bank_wen[0]));
        else if (bank_waddr[bank] !== entry.index[8:2] || bank_wmask[bank] !== (half ? 2'b10 : 2'b01))
          fail($sformatf("index %0d: row %0d mask %b", entry.index, bank_waddr[bank], bank_wmask[bank]));
        else if ($isunknown(bank_wdata[bank]))
          fail($sformatf("index %0d: unknown write data %h", entry.index, bank_wdata[bank]));
        else if (observed_sum !== entry.sum)
          fail($sformatf("index %0d: sum %h, model %h", entry.index, observed_sum, entry.sum));
        else if (observed_other !== entry.other)
          fail($sformatf("index %0d: carried other half %h, model %h", entry.index,
                         observed_other, entry.other));
        else
          writes_checked++;
        if (!upd_written)
          fail("no written pulse with the write");
        bank_sum[entry.index] = observed_sum;
      end else if (bank_wen[0] || bank_wen[1] || upd_written) begin
        fail("write with no update due");
      end

      // Update moves
      if (move) begin
        if (prior_move && upd_index == prior_index)
          fail("bench drove one index in consecutive cycles");
        for (int d = 2; d <= WRITE_LATENCY; d++)
          if (recent[d] == int'(upd_index))
            same_at[upd_index[0]][d]++;
        for (int d = 1; d <= WRITE_LATENCY; d++)
          if (recent[d] == int'({upd_index[8:2], ~upd_index[1], upd_index[0]}))
            other_at[upd_index[0]][d]++;
        if (recent[4] >= 0 && recent[4] / 4 == int'(upd_index) / 4 && recent[4] % 2 == int'(upd_index[0]))
          row_spoiled++;
        entry.write_edge = edge_count + WRITE_LATENCY;
        entry.index      = upd_index;
        entry.sum        = fp32_add(model_sum[upd_index], upd_value);
        entry.other      = model_sum[upd_index ^ 9'd2];
        model_sum[upd_index] = entry.sum;
        expected.push_back(entry);
        moves++;
      end
      for (int d = WRITE_LATENCY; d > 1; d--)
        recent[d] = recent[d - 1];
      recent[1] = move ? int'(upd_index) : -1;
    end

    prior_move  = move;
    prior_index = upd_index;
    prior_reset = !rst_n;
    reset_seen  = reset_seen || !rst_n;
    edge_count++;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic       driven_valid;
  logic [8:0] driven_index;

  task automatic idle_cycle();
    @(negedge clk);
    upd_valid    = 1'b0;
    upd_index    = 9'($urandom());
    upd_value    = $urandom();
    driven_valid = 1'b0;
  endtask

  task automatic send(input logic [8:0] index);
    @(negedge clk);
    if (driven_valid && index == driven_index)
      $fatal(1, "stimulus repeats index %0d", index);
    upd_valid    = 1'b1;
    upd_index    = index;
    upd_value    = random_value();
    driven_valid = 1'b1;
    driven_index = index;
  endtask

  task automatic drain();
    repeat (WRITE_LATENCY + 2)
      idle_cycle();
  endtask

  // An update is offered all through the reset, so it moves at the first
  // edge after the release
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n     = 1'b0;
    upd_valid = 1'b1;
    upd_index = 9'($urandom());
    upd_value = random_value();
    repeat (cycles - 1)
      @(negedge clk);
    rst_n        = 1'b1;
    driven_valid = 1'b1;
    driven_index = upd_index;
  endtask

  // Writes every row of both banks through the aux port
  task automatic aux_init();
    for (int row = 0; row < 128; row++) begin
      @(negedge clk);
      upd_valid  = 1'b0;
      aux_enable = 1'b1;
      for (int b = 0; b < 2; b++) begin
        aux_ren[b]   = 1'b0;
        aux_wen[b]   = 1'b1;
        aux_waddr[b] = 7'(row);
        aux_wmask[b] = 2'b11;
        aux_wdata[b] = model_row(b, row);
      end
    end
    @(negedge clk);
    aux_wen[0] = 1'b0;
    aux_wen[1] = 1'b0;
    aux_enable = 1'b0;
  endtask

  // Reads every row back; data issued in cycle c is registered by cycle c + 2
  task automatic aux_compare(input string phase);
    int mismatches;
    mismatches = 0;
    for (int cycle = 0; cycle < 130; cycle++) begin
      @(negedge clk);
      upd_valid  = 1'b0;
      aux_enable = 1'b1;
      for (int b = 0; b < 2; b++) begin
        if (cycle >= 2 && rdata_q[b] !== model_row(b, cycle - 2)) begin
          mismatches++;
          fail($sformatf("%s: bank %0d row %0d holds %h, model %h", phase, b, cycle - 2,
                         rdata_q[b], model_row(b, cycle - 2)));
        end
        aux_wen[b]   = 1'b0;
        aux_ren[b]   = cycle < 128;
        aux_raddr[b] = 7'(cycle);
      end
    end
    @(negedge clk);
    aux_ren[0] = 1'b0;
    aux_ren[1] = 1'b0;
    aux_enable = 1'b0;
    $display("%s: 256 bank words compared, %0d mismatches", phase, mismatches);
  endtask

  // Picks a stream index that avoids the one driven last
  function automatic logic [8:0] stream_index(input logic [8:0] hot [HOT_INDICES], input int hot_percent);
    logic [8:0] index;
    do begin
      if ($urandom_range(99) < hot_percent)
        index = hot[$urandom_range(HOT_INDICES - 1)];
      else
        index = 9'($urandom());
    end while (driven_valid && index == driven_index);
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  int phase_pass;
  int phase_fail;

  task automatic close_phase(input string name, input int errors_before);
    if (errors == errors_before) begin
      phase_pass++;
      $display("PHASE %s pass (moves %0d, writes checked %0d)", name, moves, writes_checked);
    end else begin
      phase_fail++;
      $display("PHASE %s FAIL (%0d errors)", name, errors - errors_before);
    end
  endtask

  initial begin
    logic [8:0] base;
    logic [8:0] hot [HOT_INDICES];
    logic [6:0] hot_row;
    logic [8:0] letter_index [SWEEP_LETTERS];
    int         word;
    int         letters [SWEEP_LENGTH];
    int         start_errors;
    int         sequences;
    int         directed;
    logic       valid_sequence;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("updates=%d", random_updates))
      random_updates = 200000;
    void'($urandom(seed));

    rst_n        = 1'b0;
    upd_valid    = 1'b0;
    upd_index    = '0;
    upd_value    = '0;
    aux_enable   = 1'b0;
    driven_valid = 1'b0;
    for (int b = 0; b < 2; b++) begin
      aux_ren[b]   = 1'b0;
      aux_raddr[b] = '0;
      aux_wen[b]   = 1'b0;
      aux_waddr[b] = '0;
      aux_wmask[b] = '0;
      aux_wdata[b] = '0;
    end
    for (int i = 0; i < 512; i++)
      bank_sum[i] = {1'b0, 8'(120 + $urandom_range(7)), 23'($urandom())};
    for (int d = 1; d <= WRITE_LATENCY; d++)
      recent[d] = -1;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;

    // Init, then the first update in the first cycle after init
    start_errors = errors;
    aux_init();
    model_sum = bank_sum;
    aux_compare("init");
    close_phase("init", start_errors);

    // Directed distances, same index and other half, every bank and half
    start_errors = errors;
    directed = 0;
    for (int position = 0; position < 4; position++) begin
      for (int gap_kind = 0; gap_kind < 2; gap_kind++) begin
        for (int distance = 1; distance <= WRITE_LATENCY; distance++) begin
          for (int partner = 0; partner < 2; partner++) begin
            if (partner == 0 && distance == 1)
              continue;
            base = {7'($urandom_range(127)), 2'(position)};
            send(base);
            for (int step = 1; step < distance; step++) begin
              if (gap_kind == 0)
                send(base ^ 9'(4 * step));
              else
                idle_cycle();
            end
            send(partner == 0 ? base : base ^ 9'd2);
            drain();
            directed++;
          end
        end
      end
    end
    $display("directed: %0d cases", directed);
    close_phase("directed", start_errors);

    // Every window of six cycles over one row pair, with idle cycles
    start_errors = errors;
    sequences = 0;
    for (int code = 0; code < SWEEP_LETTERS ** SWEEP_LENGTH; code++) begin
      word = code;
      valid_sequence = 1'b1;
      for (int k = 0; k < SWEEP_LENGTH; k++) begin
        letters[k] = word % SWEEP_LETTERS;
        word = word / SWEEP_LETTERS;
        if (k > 0 && letters[k] != 0 && letters[k] == letters[k - 1])
          valid_sequence = 1'b0;
      end
      if (!valid_sequence)
        continue;
      base = {7'(code % 128), 2'(code / 128 % 4)};
      letter_index[1] = base;
      letter_index[2] = base ^ 9'd2;
      letter_index[3] = base ^ 9'd1;
      letter_index[4] = base ^ 9'd3;
      for (int k = 0; k < SWEEP_LENGTH; k++) begin
        if (letters[k] == 0)
          idle_cycle();
        else
          send(letter_index[letters[k]]);
      end
      drain();
      sequences++;
    end
    $display("sweep: %0d sequences", sequences);
    close_phase("sweep", start_errors);

    // Random stream with a hot set of two rows in each bank
    start_errors = errors;
    hot_row = 7'($urandom_range(63) * 2);
    for (int k = 0; k < HOT_INDICES; k++)
      hot[k] = {hot_row + 7'(k / 4), 2'(k % 4)};
    for (int count = 0; count < random_updates; ) begin
      int burst;
      int valid_percent;
      int hot_percent;
      burst         = $urandom_range(20, 400);
      valid_percent = $urandom_range(50, 100);
      hot_percent   = $urandom_range(0, 90);
      for (int k = 0; k < burst && count < random_updates; k++) begin
        if ($urandom_range(99) < valid_percent) begin
          send(stream_index(hot, hot_percent));
          count++;
        end else begin
          idle_cycle();
        end
      end
    end
    drain();
    aux_compare("random");
    close_phase("random", start_errors);

    // Reset in mid-traffic, then an update in the first cycle after it
    start_errors = errors;
    for (int trial = 0; trial < 8; trial++) begin
      repeat ($urandom_range(10, 40))
        send(stream_index(hot, 70));
      apply_reset(RESET_CYCLES);
      for (int k = 0; k < 200; k++)
        send(stream_index(hot, 70));
      drain();
    end
    aux_compare("reset");
    close_phase("reset", start_errors);

    $display("updates moved %0d, writes checked %0d, reads checked %0d, aux cycles checked %0d",
             moves, writes_checked, reads_checked, aux_checks);
    for (int b = 0; b < 2; b++) begin
      $display("bank %0d same index at distance 2..5: %0d %0d %0d %0d", b,
               same_at[b][2], same_at[b][3], same_at[b][4], same_at[b][5]);
      $display("bank %0d other half at distance 1..5: %0d %0d %0d %0d %0d", b,
               other_at[b][1], other_at[b][2], other_at[b][3], other_at[b][4], other_at[b][5]);
    end
    $display("reads spoiled by a row write at distance 4: %0d", row_spoiled);
    $display("errors %0d", errors);
    $display("accumulate_tb: %0d passed, %0d failed", phase_pass, phase_fail);
    if (errors != 0 || phase_fail != 0)
      $fatal(1, "accumulate_tb failed");
    $finish;
  end

endmodule
