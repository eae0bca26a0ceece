// ----------------------------------------------------------------------------
// gas_tile_tb.sv : port-level testbench of the tile
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gas_tile_tb;

  // ---------------------------------------------------------------------------
  // Limits and record layout
  // ---------------------------------------------------------------------------
  localparam int MAX_RECORDS    = 16384;
  localparam int WATCHDOG       = 400000;
  localparam int STEP_TIMEOUT   = 40000;
  localparam int MAX_ERRORS     = 40;

  localparam logic [3:0] RECORD_STEP   = 4'd1;
  localparam logic [3:0] RECORD_UPDATE = 4'd2;
  localparam logic [3:0] RECORD_EDGE   = 4'd3;
  localparam logic [3:0] RECORD_XBAR   = 4'd4;
  localparam logic [3:0] RECORD_RESULT = 4'd5;

  localparam logic [3:0] STEP_END      = 4'd0;
  localparam logic [3:0] STEP_RESET    = 4'd1;
  localparam logic [3:0] STEP_INIT     = 4'd2;
  localparam logic [3:0] STEP_UPDATES  = 4'd3;
  localparam logic [3:0] STEP_SCATTER  = 4'd4;
  localparam logic [3:0] STEP_APPLY    = 4'd5;
  localparam logic [3:0] STEP_IDLE     = 4'd6;

  localparam int FLAG_CONCURRENT_UPDATES = 0;
  localparam int FLAG_EDGES_STARTED      = 1;
  localparam int FLAG_RESET_MID          = 2;
  localparam int FLAG_OFFER_UPDATE       = 3;
  localparam int FLAG_OFFER_EDGE         = 4;
  localparam int FLAG_HOLD_XBAR          = 5;
  localparam int FLAG_READY_LOW          = 6;

  localparam logic [1:0] OP_INIT    = 2'd0;
  localparam logic [1:0] OP_SCATTER = 2'd1;
  localparam logic [1:0] OP_APPLY   = 2'd2;

  localparam int RESET_WHEN_ANY    = 0;
  localparam int RESET_WHEN_XBAR   = 1;
  localparam int RESET_WHEN_RESULT = 2;

  // Edges after a release for which a ready held low through the reset stays low
  localparam int READY_LOW_AFTER = 8;

  // ---------------------------------------------------------------------------
  // Clock and run selection
  // ---------------------------------------------------------------------------
  logic  clk = 1'b0;
  real   period_ns = 1.176;
  string test_name = "latency";
  int    seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------
  logic        rst_n;
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_op = 2'd0;
  logic [31:0] cfg_init_rank = 32'd0;
  logic [31:0] cfg_teleport = 32'd0;
  logic [31:0] cfg_damping = 32'd0;
  logic        done;
  logic [31:0] residual;

  logic        edge_valid = 1'b0;
  logic        edge_ready;
  logic [63:0] edge_data = 64'd0;

  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [63:0] result_data;

  logic        xbar_out_valid;
  logic        xbar_out_ready = 1'b0;
  logic [2:0]  xbar_out_dest;
  logic [8:0]  xbar_out_index;
  logic [31:0] xbar_out_value;

  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [8:0]  upd_index = 9'd0;
  logic [31:0] upd_value = 32'd0;
  logic        upd_written;
  logic [31:0] upd_expected_sum = 32'd0;
  logic        upd_expected_known = 1'b0;

  logic        sum_ren   [2];
  logic [6:0]  sum_raddr [2];
  logic [63:0] sum_rdata [2];
  logic [63:0] bank_rdata [2];
  logic        sum_wen   [2];
  logic [6:0]  sum_waddr [2];
  logic [1:0]  sum_wmask [2];
  logic [63:0] sum_wdata [2];

  logic        rank_ce;
  logic        rank_we;
  logic [7:0]  rank_addr;
  logic [63:0] rank_wdata;
  logic [63:0] rank_rdata;
  logic [63:0] rank_bank_rdata;

  logic [3:0]  scan_out;

  gas_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cfg_init_rank  (cfg_init_rank),
    .cfg_teleport   (cfg_teleport),
    .cfg_damping    (cfg_damping),
    .done           (done),
    .residual       (residual),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready),
    .edge_data      (edge_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_ready (xbar_out_ready),
    .xbar_out_dest  (xbar_out_dest),
    .xbar_out_index (xbar_out_index),
    .xbar_out_value (xbar_out_value),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_index      (upd_index),
    .upd_value      (upd_value),
    .upd_written    (upd_written),
    .sum0_ren       (sum_ren[0]),
    .sum0_raddr     (sum_raddr[0]),
    .sum0_rdata     (sum_rdata[0]),
    .sum0_wen       (sum_wen[0]),
    .sum0_waddr     (sum_waddr[0]),
    .sum0_wmask     (sum_wmask[0]),
    .sum0_wdata     (sum_wdata[0]),
    .sum1_ren       (sum_ren[1]),
    .sum1_raddr     (sum_raddr[1]),
    .sum1_rdata     (sum_rdata[1]),
    .sum1_wen       (sum_wen[1]),
    .sum1_waddr     (sum_waddr[1]),
    .sum1_wmask     (sum_wmask[1]),
    .sum1_wdata     (sum_wdata[1]),
    .rank_ce        (rank_ce),
    .rank_we        (rank_we),
    .rank_addr      (rank_addr),
    .rank_wdata     (rank_wdata),
    .rank_rdata     (rank_rdata)
  );

  // ---------------------------------------------------------------------------
  // Memories as the top places them
  // ---------------------------------------------------------------------------
  gas_sum_bank u_sum0 (
    .clk        (clk),
    .ren        (sum_ren[0]),
    .raddr      (sum_raddr[0]),
    .rdata      (bank_rdata[0]),
    .wen        (sum_wen[0]),
    .waddr      (sum_waddr[0]),
    .wmask      (sum_wmask[0]),
    .wdata      (sum_wdata[0]),
    .bist_mode  (1'b0),
    .bist_ren   (1'b0),
    .bist_raddr (7'd0),
    .bist_wen   (1'b0),
    .bist_waddr (7'd0),
    .bist_wdata (64'd0)
  );

  gas_sum_bank u_sum1 (
    .clk        (clk),
    .ren        (sum_ren[1]),
    .raddr      (sum_raddr[1]),
    .rdata      (bank_rdata[1]),
    .wen        (sum_wen[1]),
    .waddr      (sum_waddr[1]),
    .wmask      (sum_wmask[1]),
    .wdata      (sum_wdata[1]),
    .bist_mode  (1'b0),
    .bist_ren   (1'b0),
    .bist_raddr (7'd0),
    .bist_wen   (1'b0),
    .bist_waddr (7'd0),
    .bist_wdata (64'd0)
  );

  gas_rank_bank u_rank (
    .clk        (clk),
    .ce         (rank_ce),
    .we         (rank_we),
    .addr       (rank_addr),
    .wdata      (rank_wdata),
    .rdata      (rank_bank_rdata),
    .bist_mode  (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Read data as the tile may use it
  // ---------------------------------------------------------------------------
  // A read of a row at its write edge, and read data held past the cycle after
  // its read, reach the tile as a fresh random word. How a two-state simulator
  // shows the model's X depends on its options, and a constant could match.
  logic        sum_fresh   [2];
  logic [63:0] sum_noise   [2];
  logic        rank_fresh = 1'b0;
  logic [63:0] rank_noise = 64'd0;
  int          collision_reads = 0;

  initial begin
    sum_fresh[0] = 1'b0;
    sum_fresh[1] = 1'b0;
    sum_noise[0] = 64'd0;
    sum_noise[1] = 64'd0;
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      sum_fresh[bank] <= sum_ren[bank] === 1'b1
                         && !(sum_wen[bank] === 1'b1 && sum_waddr[bank] == sum_raddr[bank]);
      sum_noise[bank] <= {$urandom, $urandom};
      if (sum_ren[bank] === 1'b1 && sum_wen[bank] === 1'b1 && sum_waddr[bank] == sum_raddr[bank])
        collision_reads <= collision_reads + 1;
    end
    rank_fresh <= rank_ce === 1'b1 && rank_we === 1'b0;
    rank_noise <= {$urandom, $urandom};
  end

  assign sum_rdata[0] = sum_fresh[0] ? bank_rdata[0] : sum_noise[0];
  assign sum_rdata[1] = sum_fresh[1] ? bank_rdata[1] : sum_noise[1];
  assign rank_rdata   = rank_fresh ? rank_bank_rdata : rank_noise;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int    errors = 0;
  string first_error = "";
  int    edge_count = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR edge %0d (%0.1f ns): %s", edge_count, $realtime, message);
  endfunction

  logic finished = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("INFO %s: %0d edges, %0d errors", test_name, edge_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count >= WATCHDOG) begin
      fail("watchdog expired");
      finish_run();
    end
    if (errors > MAX_ERRORS)
      finish_run();
  end

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  logic [127:0] records [MAX_RECORDS];
  logic [127:0] steps   [$];
  logic [127:0] updates [$];
  logic [127:0] edges   [$];
  logic [127:0] xbars   [$];
  logic [127:0] results [$];

  task automatic load_cases();
    string path;
    path = $sformatf("tests/cases/tile_%s.hex", test_name);
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '0;
    $readmemh(path, records);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      if ($isunknown(records[i]) || records[i][127:124] == 4'd0)
        break;
      case (records[i][127:124])
        RECORD_STEP:   steps.push_back(records[i]);
        RECORD_UPDATE: updates.push_back(records[i]);
        RECORD_EDGE:   edges.push_back(records[i]);
        RECORD_XBAR:   xbars.push_back(records[i]);
        RECORD_RESULT: results.push_back(records[i]);
        default:       fail($sformatf("unknown record %032h", records[i]));
      endcase
    end
    $display("INFO %s: %0d steps, %0d updates, %0d edges, %0d crossbar and %0d result words",
             test_name, steps.size(), updates.size(), edges.size(), xbars.size(), results.size());
    if (steps.size() == 0) begin
      fail($sformatf("no steps read from %s", path));
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Requests from the sequencer
  // ---------------------------------------------------------------------------
  // The sequencer works at the falling edge and the drivers at the rising
  // edge, so every request is seen whole by exactly one rising edge.
  int   cmd_request = 0;
  logic [1:0] cmd_request_op = 2'd0;
  int   update_request = 0;
  int   edge_request = 0;
  int   reset_request = 0;
  int   reset_cycles = 64;
  int   reset_delay = 0;
  int   reset_when = RESET_WHEN_ANY;
  logic reset_ready_low = 1'b0;
  int   xbar_ready_pct = 100;
  int   result_ready_pct = 100;
  int   xbar_hold_cycles = 0;
  logic steady_edge_ready = 1'b0;

  // ---------------------------------------------------------------------------
  // Driver state
  // ---------------------------------------------------------------------------
  int   cmd_served = 0;
  int   update_served = 0;
  int   update_finished = 0;
  int   edge_served = 0;
  int   edge_finished = 0;
  int   reset_served = 0;
  int   reset_taken = 0;
  int   reset_request_seen = 0;
  int   reset_assertions = 1;
  int   reset_releases = 0;
  int   reset_waited = 0;
  int   reset_low = 0;
  logic reset_low_before = 1'b0;
  int   reset_release_edge = -10;
  int   update_pointer = 0;
  int   edge_pointer = 0;
  logic update_running = 1'b0;
  logic edge_running = 1'b0;
  int   update_wait = 0;
  int   edge_wait = 0;
  int   update_batch = 0;
  int   edge_batch = 0;
  int   xbar_hold = 0;
  int   ready_low_set = 0;
  int   ready_low_cleared = 0;
  int   ready_low_after = 0;

  function automatic int skip_update_batch(int pointer);
    while (pointer < updates.size() && !updates[pointer][120])
      pointer++;
    return pointer + 1;
  endfunction

  function automatic int skip_edge_batch(int pointer);
    while (pointer < edges.size() && !edges[pointer][63])
      pointer++;
    return pointer + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // The top's reset synchronizer asserts asynchronously, so a reset in
  // mid-traffic falls between clock edges, once the ports that it must
  // silence are seen active. It is released at a rising edge.
  // With the ready held low, the reset also waits for a cycle in which the
  // waiting word does not move, and that ready stays 0 until a few edges
  // after the release. A word kept valid through the reset must not return.
  assign rst_n = reset_assertions == reset_releases;

  wire ready_low = ready_low_set != ready_low_cleared;

  always @(negedge clk) begin
    logic condition;
    condition = reset_when == RESET_WHEN_ANY
                || (reset_when == RESET_WHEN_XBAR && xbar_out_valid && edge_ready
                    && !(reset_ready_low && xbar_out_ready))
                || (reset_when == RESET_WHEN_RESULT && result_valid
                    && !(reset_ready_low && result_ready));
    if (reset_request_seen != reset_taken && rst_n) begin
      reset_waited <= reset_waited + 1;
      if (reset_waited >= reset_delay && (condition || reset_waited > reset_delay + 4000)) begin
        if (!condition)
          fail("reset condition never met");
        $display("INFO reset asserted before edge %0d: edge_ready %b xbar_out_valid %b xbar_out_ready %b result_valid %b result_ready %b upd_ready %b",
                 edge_count, edge_ready, xbar_out_valid, xbar_out_ready, result_valid, result_ready, upd_ready);
        reset_assertions <= reset_assertions + 1;
        reset_taken <= reset_request_seen;
        if (reset_ready_low)
          ready_low_set <= ready_low_set + 1;
        reset_waited <= 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    logic       update_offer;
    logic       edge_offer;
    logic       update_moved;
    logic [8:0] moved_index;
    logic       end_moved;
    logic       start_reset;
    logic       release_reset;

    update_offer = upd_valid;
    edge_offer = edge_valid;
    update_moved = upd_valid && upd_ready === 1'b1 && rst_n;
    moved_index = upd_index;
    end_moved = edge_valid && edge_ready === 1'b1 && rst_n && edge_data[63];
    start_reset = !rst_n && !reset_low_before;
    release_reset = 1'b0;
    reset_request_seen <= reset_request;

    // Command pulse
    cmd_valid <= 1'b0;
    if (cmd_request != cmd_served) begin
      cmd_valid <= 1'b1;
      cmd_op <= cmd_request_op;
      cmd_served <= cmd_request;
    end

    // Reset length in rising edges
    if (!rst_n) begin
      reset_low++;
      if (reset_low >= reset_cycles) begin
        release_reset = 1'b1;
        reset_low = 0;
      end
    end
    reset_low_before = !rst_n && !release_reset;

    if (start_reset) begin
      update_offer = 1'b0;
      edge_offer = 1'b0;
      update_moved = 1'b0;
      if (update_running) begin
        update_pointer = skip_update_batch(update_pointer);
        update_running = 1'b0;
        update_finished <= update_batch;
      end
      if (edge_running) begin
        edge_pointer = skip_edge_batch(edge_pointer);
        edge_running = 1'b0;
        edge_finished <= edge_batch;
      end
      xbar_hold = 0;
    end

    // Update source
    if (update_moved) begin
      update_pointer++;
      update_offer = 1'b0;
      update_wait = updates[update_pointer][111:96];
    end
    if (!rst_n && !release_reset || start_reset) begin
      update_offer = 1'b0;
    end else if (update_request != update_served && !update_running) begin
      update_running = 1'b1;
      update_batch = update_request;
      update_served <= update_request;
      update_wait = release_reset ? 0 : updates[update_pointer][111:96];
    end
    if (update_running && !update_offer && updates[update_pointer][120]) begin
      update_pointer++;
      update_running = 1'b0;
      update_finished <= update_batch;
    end else if (update_running && !update_offer) begin
      if (update_wait > 0)
        update_wait--;
      else if (!(update_moved && moved_index == updates[update_pointer][88:80]))
        update_offer = 1'b1;
    end
    upd_valid <= update_offer;
    upd_index <= updates[update_pointer][88:80];
    upd_value <= updates[update_pointer][63:32];
    upd_expected_sum <= updates[update_pointer][31:0];
    upd_expected_known <= updates[update_pointer][121];

    // Edge source
    if (edge_valid && edge_ready === 1'b1 && rst_n && !start_reset) begin
      edge_offer = 1'b0;
      if (edge_data[63]) begin
        edge_pointer++;
        edge_running = 1'b0;
        edge_finished <= edge_batch;
      end else begin
        edge_pointer++;
        edge_wait = edges[edge_pointer][111:96];
      end
    end
    if (!rst_n && !release_reset || start_reset) begin
      edge_offer = 1'b0;
    end else if (edge_request != edge_served && !edge_running) begin
      edge_running = 1'b1;
      edge_batch = edge_request;
      edge_served <= edge_request;
      edge_wait = release_reset ? 0 : edges[edge_pointer][111:96];
    end
    if (edge_running && !edge_offer) begin
      if (edge_wait > 0)
        edge_wait--;
      else
        edge_offer = 1'b1;
    end
    edge_valid <= edge_offer;
    edge_data <= edges[edge_pointer][63:0];

    // Ready generators
    if (end_moved && xbar_hold_cycles > 0)
      xbar_hold = xbar_hold_cycles;
    if (xbar_hold > 0) begin
      xbar_hold--;
      xbar_out_ready <= 1'b0;
    end else begin
      xbar_out_ready <= $urandom_range(99) < xbar_ready_pct;
    end
    result_ready <= $urandom_range(99) < result_ready_pct;

    // Ready held low through a reset
    if (ready_low) begin
      if (reset_when == RESET_WHEN_XBAR)
        xbar_out_ready <= 1'b0;
      if (reset_when == RESET_WHEN_RESULT)
        result_ready <= 1'b0;
      if (release_reset) begin
        ready_low_after = READY_LOW_AFTER;
      end else if (rst_n && ready_low_after > 0) begin
        ready_low_after--;
        if (ready_low_after == 0)
          ready_low_cleared <= ready_low_set;
      end
    end

    if (release_reset) begin
      reset_releases <= reset_releases + 1;
      reset_served <= reset_taken;
      reset_release_edge <= edge_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and port checks
  // ---------------------------------------------------------------------------
  logic reset_seen = 1'b0;
  logic reset_previous = 1'b0;

  always @(posedge clk) begin
    reset_previous <= !rst_n;
    if (!rst_n)
      reset_seen <= 1'b1;

    if (!rst_n) begin
      if (edge_ready !== 1'b0 || result_valid !== 1'b0 || xbar_out_valid !== 1'b0
          || upd_ready !== 1'b0)
        fail($sformatf("handshake output not 0 in reset: edge_ready %b result_valid %b xbar_out_valid %b upd_ready %b",
                       edge_ready, result_valid, xbar_out_valid, upd_ready));
      if (reset_previous && {sum_ren[0], sum_wen[0], sum_ren[1], sum_wen[1], rank_ce} !== 5'd0)
        fail("SRAM enable not 0 in reset");
    end

    if (reset_seen) begin
      if ($isunknown({sum_ren[0], sum_wen[0], sum_ren[1], sum_wen[1], rank_ce}))
        fail("SRAM enable unknown after reset");
      if ($isunknown({edge_ready, result_valid, xbar_out_valid, upd_ready, done, upd_written}))
        fail("control output unknown after reset");
    end

    if (reset_seen && rst_n && upd_ready !== 1'b1)
      fail("upd_ready 0 out of reset");
  end

  // ---------------------------------------------------------------------------
  // Command tracking
  // ---------------------------------------------------------------------------
  logic       command_active = 1'b0;
  logic [1:0] command_kind = 2'd0;
  int         command_start = 0;
  int         done_count = 0;
  logic       edge_open = 1'b0;
  logic       edge_first = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      edge_open <= 1'b0;
      edge_first <= 1'b0;
    end else begin
      edge_first <= 1'b0;
      if (done) begin
        if (!command_active)
          fail("done with no command running");
        if (command_active && command_kind == OP_SCATTER && edge_open)
          fail("scatter done before its end word has passed the scatter stages");
        command_active <= 1'b0;
        done_count <= done_count + 1;
      end
      if (cmd_valid) begin
        if (command_active && !done)
          fail("bench issued a command while one runs");
        command_active <= 1'b1;
        command_kind <= cmd_op;
        command_start <= edge_count;
        if (cmd_op == OP_SCATTER) begin
          edge_open <= 1'b1;
          edge_first <= 1'b1;
        end
      end

      // Edge stream
      if (edge_ready && !edge_open)
        fail("edge_ready outside a scatter");
      if (edge_first && !edge_ready)
        fail("edge_ready not 1 in the cycle after the scatter command");
      if (edge_open && !edge_ready && steady_edge_ready)
        fail("edge_ready fell in a scatter without backpressure");
      if (edge_valid && edge_ready && edge_data[63])
        edge_open <= 1'b0;
    end
  end

  wire init_or_apply = command_active && (command_kind == OP_INIT || command_kind == OP_APPLY);

  // ---------------------------------------------------------------------------
  // Update port, latency, write data and read enables
  // ---------------------------------------------------------------------------
  // history[k] holds the update that moved k+1 edges ago.
  localparam int HISTORY = 8;

  logic        history_valid [HISTORY];
  logic [8:0]  history_index [HISTORY];
  logic [31:0] history_sum   [HISTORY];
  logic        history_known [HISTORY];
  logic        history_read  [HISTORY];
  int          written_edges [$];
  int          moves = 0;
  int          writes_checked = 0;
  int          pulses = 0;
  int          same_index_pairs [2][8];
  int          other_half_pairs [2][8];

  initial begin
    for (int k = 0; k < HISTORY; k++) begin
      history_valid[k] = 1'b0;
      history_index[k] = 9'd0;
      history_sum[k] = 32'd0;
      history_known[k] = 1'b0;
      history_read[k] = 1'b0;
    end
    for (int d = 0; d < 8; d++) begin
      same_index_pairs[0][d] = 0;
      same_index_pairs[1][d] = 0;
      other_half_pairs[0][d] = 0;
      other_half_pairs[1][d] = 0;
    end
  end

  function automatic logic updates_in_flight();
    logic busy;
    busy = written_edges.size() != 0;
    for (int k = 0; k < HISTORY; k++)
      if (history_valid[k])
        busy = 1'b1;
    return busy;
  endfunction

  always @(posedge clk) begin
    logic        moved;
    logic        matched;
    logic        read_matched;
    logic [HISTORY-1:0] read_now;
    logic [8:0]  index;
    logic [31:0] half_data;
    int          bank;

    moved = rst_n && upd_valid && upd_ready === 1'b1;
    read_now = '0;

    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++)
        history_valid[k] <= 1'b0;
      written_edges.delete();
    end else begin

      // Port rule of the update source
      assert (!(moved && history_valid[0] && history_index[0] == upd_index))
        else fail($sformatf("update source moved index %0d in consecutive cycles", upd_index));

      // Distances seen, for the coverage report
      if (moved && edge_count == reset_release_edge + 1)
        $display("INFO update to index %0d moved at the first edge after reset (edge %0d)",
                 upd_index, edge_count);
      if (moved) begin
        moves++;
        for (int k = 0; k < 5; k++) begin
          if (history_valid[k] && history_index[k] == upd_index)
            same_index_pairs[upd_index[0]][k + 1]++;
          if (history_valid[k] && history_index[k] == (upd_index ^ 9'd2))
            other_half_pairs[upd_index[0]][k + 1]++;
        end
      end

      // Write at exactly five edges after the move
      for (bank = 0; bank < 2; bank++) begin
        if (sum_wen[bank] === 1'b1 && !init_or_apply) begin
          matched = history_valid[4] && history_index[4][0] == bank[0]
                    && sum_waddr[bank] == history_index[4][8:2]
                    && sum_wmask[bank] == (history_index[4][1] ? 2'b10 : 2'b01);
          if (!matched) begin
            string late;
            late = "no update of that row";
            for (int k = 0; k < HISTORY; k++)
              if (history_valid[k] && history_index[k][0] == bank[0]
                  && history_index[k][8:2] == sum_waddr[bank])
                late = $sformatf("update %0d moved %0d edges before (limit 7, planned 5)",
                                 history_index[k], k + 1);
            fail($sformatf("sum%0d write row %0d mask %b not 5 edges after its update: %s",
                           bank, sum_waddr[bank], sum_wmask[bank], late));
          end else begin
            half_data = history_index[4][1] ? sum_wdata[bank][63:32] : sum_wdata[bank][31:0];
            writes_checked++;
            written_edges.push_back(edge_count);
            if (history_known[4] && half_data !== history_sum[4])
              fail($sformatf("sum of index %0d written as %08h, expected %08h",
                             history_index[4], half_data, history_sum[4]));
          end
        end
      end
      if (history_valid[4]) begin
        index = history_index[4];
        assert (sum_wen[index[0]] === 1'b1 && !init_or_apply)
          else fail($sformatf("update %0d not written 5 edges after it moved (limit 7, planned 5)",
                              index));
        if (sum_wen[!index[0]] === 1'b1)
          fail($sformatf("update %0d also wrote the other bank", index));
      end

      // A read only for an update that needs it, at most once each
      for (bank = 0; bank < 2; bank++) begin
        if (sum_ren[bank] === 1'b1 && !init_or_apply) begin
          read_matched = 1'b0;
          for (int k = 3; k >= 0; k--)
            if (!read_matched && history_valid[k] && !history_read[k]
                && history_index[k][0] == bank[0] && history_index[k][8:2] == sum_raddr[bank]) begin
              read_matched = 1'b1;
              read_now[k] = 1'b1;
            end
          if (!read_matched)
            fail($sformatf("sum%0d_ren row %0d with no update that needs it", bank, sum_raddr[bank]));
        end
      end

      // One upd_written pulse per write, within two edges of it
      if (upd_written === 1'b1) begin
        pulses++;
        if (written_edges.size() == 0)
          fail("upd_written with no update write");
        else
          void'(written_edges.pop_front());
      end
      if (written_edges.size() != 0 && edge_count - written_edges[0] > 2) begin
        fail($sformatf("no upd_written for the write at edge %0d", written_edges[0]));
        void'(written_edges.pop_front());
      end

      // Shift the history
      for (int k = HISTORY - 1; k > 0; k--) begin
        history_valid[k] <= history_valid[k - 1];
        history_index[k] <= history_index[k - 1];
        history_sum[k] <= history_sum[k - 1];
        history_known[k] <= history_known[k - 1];
        history_read[k] <= history_read[k - 1] || read_now[k - 1];
      end
      history_valid[0] <= moved;
      history_index[0] <= upd_index;
      history_sum[0] <= upd_expected_sum;
      history_known[0] <= upd_expected_known;
      history_read[0] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Rank reads of the scatter
  // ---------------------------------------------------------------------------
  int pending_heads = 0;
  int heads = 0;
  int rank_reads = 0;

  always @(posedge clk) begin
    int pending;
    pending = pending_heads;
    if (!rst_n) begin
      pending = 0;
    end else begin
      if (edge_valid && edge_ready && !edge_data[63] && edge_data[62]) begin
        pending++;
        heads++;
      end
      if (rank_ce === 1'b1 && !init_or_apply) begin
        if (!(command_active && command_kind == OP_SCATTER))
          fail("rank_ce outside a command");
        else if (rank_we !== 1'b0)
          fail("rank bank written in a scatter");
        else if (pending == 0)
          fail("rank_ce in a scatter with no head edge to read");
        else begin
          pending--;
          rank_reads++;
        end
      end
      if (done && command_active && command_kind == OP_SCATTER && pending != 0)
        fail($sformatf("scatter done with %0d head edges not read", pending));
    end
    pending_heads <= pending;
  end

  // ---------------------------------------------------------------------------
  // Crossbar output
  // ---------------------------------------------------------------------------
  int   xbar_pointer = 0;
  int   xbar_block_end = -1;
  int   xbar_moves = 0;
  logic xbar_stalled = 1'b0;
  logic [43:0] xbar_stalled_word = 44'd0;

  function automatic int find_xbar_marker(int pointer);
    while (pointer < xbars.size() && !xbars[pointer][120])
      pointer++;
    return pointer;
  endfunction

  always @(posedge clk) begin
    logic [43:0] word;
    word = {xbar_out_dest, xbar_out_index, xbar_out_value};
    if (!rst_n) begin
      if (xbar_block_end >= 0) begin
        xbar_pointer <= xbar_block_end + 1;
        xbar_block_end <= -1;
      end
      xbar_stalled <= 1'b0;
    end else begin
      int pointer;
      int block_end;
      pointer = xbar_pointer;
      block_end = xbar_block_end;
      if (cmd_valid && cmd_op == OP_SCATTER)
        block_end = find_xbar_marker(pointer);

      // Hold until moved
      if (xbar_stalled && (!xbar_out_valid || word !== xbar_stalled_word))
        fail("xbar_out update changed or withdrawn before it moved");
      xbar_stalled <= xbar_out_valid && !xbar_out_ready;
      xbar_stalled_word <= word;

      if (xbar_out_valid && xbar_out_ready) begin
        xbar_moves++;
        if (block_end < 0 || pointer >= block_end)
          fail($sformatf("xbar_out update %h with no edge left to send", word));
        else begin
          if (word !== {xbars[pointer][82:80], xbars[pointer][72:64], xbars[pointer][31:0]})
            fail($sformatf("xbar_out update %0d: dest %0d index %0d value %08h, expected dest %0d index %0d value %08h",
                           pointer, xbar_out_dest, xbar_out_index, xbar_out_value,
                           xbars[pointer][82:80], xbars[pointer][72:64], xbars[pointer][31:0]));
          pointer++;
        end
      end else if (xbar_out_valid && block_end < 0) begin
        fail("xbar_out_valid outside a scatter");
      end

      if (done && command_active && command_kind == OP_SCATTER) begin
        if (block_end < 0 || pointer != block_end)
          fail($sformatf("scatter done with %0d updates still to move", block_end - pointer));
        pointer = block_end + 1;
        block_end = -1;
      end
      xbar_pointer <= pointer;
      xbar_block_end <= block_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Result stream
  // ---------------------------------------------------------------------------
  int   result_pointer = 0;
  int   result_base = -1;
  int   result_count = 0;
  logic result_stalled = 1'b0;
  logic [63:0] result_stalled_word = 64'd0;
  logic residual_held = 1'b0;
  logic [31:0] residual_value = 32'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (result_base >= 0) begin
        result_pointer <= result_base + 257;
        result_base <= -1;
      end
      result_stalled <= 1'b0;
      residual_held <= 1'b0;
    end else begin
      int pointer;
      int base;
      int count;
      pointer = result_pointer;
      base = result_base;
      count = result_count;
      if (cmd_valid && cmd_op == OP_APPLY) begin
        base = pointer;
        count = 0;
        residual_held <= 1'b0;
      end

      // Residual holds from done until the next apply
      if (residual_held && residual !== residual_value)
        fail($sformatf("residual changed after done: %08h to %08h", residual_value, residual));

      if (result_stalled && (!result_valid || result_data !== result_stalled_word))
        fail("result word changed or withdrawn before it moved");
      result_stalled <= result_valid && !result_ready;
      result_stalled_word <= result_data;

      if (result_valid && !(command_active && command_kind == OP_APPLY))
        fail("result_valid outside an apply");
      if (result_valid && result_ready) begin
        if (base < 0 || count >= 256)
          fail("result word beyond the 256 of the apply");
        else begin
          if (result_data !== results[pointer][63:0])
            fail($sformatf("result word %0d: %016h, expected %016h", count, result_data,
                           results[pointer][63:0]));
          pointer++;
          count++;
        end
      end

      if (done && command_active && command_kind == OP_APPLY) begin
        if (count != 256)
          fail($sformatf("apply done after %0d result words", count));
        else if (!results[pointer][120])
          fail("result records out of step");
        else if (residual !== results[pointer][31:0])
          fail($sformatf("residual %08h, expected %08h", residual, results[pointer][31:0]));
        residual_value <= residual;
        residual_held <= 1'b1;
        pointer = base + 257;
        base = -1;
      end
      result_pointer <= pointer;
      result_base <= base;
      result_count <= count;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  task automatic wait_done(int count_before, string what);
    int waited;
    waited = 0;
    while (done_count == count_before && waited < STEP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (done_count == count_before) begin
      fail($sformatf("no done for %s within %0d cycles", what, STEP_TIMEOUT));
      finish_run();
    end
  endtask

  task automatic wait_updates(string what);
    int waited;
    waited = 0;
    while ((update_finished != update_request || updates_in_flight()) && waited < STEP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= STEP_TIMEOUT) begin
      fail($sformatf("updates of %s not written within %0d cycles", what, STEP_TIMEOUT));
      finish_run();
    end
  endtask

  task automatic wait_reset();
    int waited;
    waited = 0;
    while (reset_served != reset_request && waited < STEP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= STEP_TIMEOUT) begin
      fail("reset never released");
      finish_run();
    end
  endtask

  task automatic command(logic [1:0] op);
    cmd_request_op = op;
    cmd_request++;
  endtask

  task automatic request_reset(int cycles, int delay, int condition, logic hold_ready = 1'b0);
    reset_cycles = cycles;
    reset_delay = delay;
    reset_when = condition;
    reset_ready_low = hold_ready;
    reset_request++;
  endtask

  logic update_preloaded = 1'b0;
  logic edge_preloaded = 1'b0;

  // Batches asked for while the reset is low start in the first cycle after it
  task automatic reset_in_traffic(int cycles, int delay, int condition, logic [7:0] flags);
    request_reset(cycles, delay, condition, flags[FLAG_READY_LOW]);
    @(negedge clk);
    while (reset_served != reset_request && rst_n)
      @(negedge clk);
    if (flags[FLAG_OFFER_UPDATE]) begin
      update_request++;
      update_preloaded = 1'b1;
    end
    if (flags[FLAG_OFFER_EDGE]) begin
      edge_request++;
      edge_preloaded = 1'b1;
    end
    wait_reset();
  endtask

  initial begin
    logic [127:0] step;
    logic [3:0]   kind;
    logic [7:0]   flags;
    int           done_before;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_cases();

    foreach (steps[i]) begin
      if (finished)
        break;
      step = steps[i];
      kind = step[123:120];
      flags = step[103:96];
      @(negedge clk);
      xbar_ready_pct = step[119:112];
      result_ready_pct = step[111:104];

      case (kind)
        STEP_RESET: begin
          request_reset(step[95:64], 0, RESET_WHEN_ANY);
          if (flags[FLAG_OFFER_UPDATE]) begin
            update_request++;
            update_preloaded = 1'b1;
          end
          if (flags[FLAG_OFFER_EDGE]) begin
            edge_request++;
            edge_preloaded = 1'b1;
          end
          wait_reset();
        end

        STEP_INIT: begin
          cfg_init_rank = step[95:64];
          done_before = done_count;
          command(OP_INIT);
          wait_done(done_before, "init");
        end

        STEP_UPDATES: begin
          if (!update_preloaded)
            update_request++;
          update_preloaded = 1'b0;
          wait_updates("an update batch");
        end

        STEP_SCATTER: begin
          xbar_hold_cycles = flags[FLAG_HOLD_XBAR] ? int'(step[63:32]) : 0;
          steady_edge_ready = xbar_ready_pct == 100 && !flags[FLAG_HOLD_XBAR];
          if (!edge_preloaded && !flags[FLAG_EDGES_STARTED])
            edge_request++;
          edge_preloaded = 1'b0;
          if (flags[FLAG_CONCURRENT_UPDATES])
            update_request++;
          done_before = done_count;
          command(OP_SCATTER);
          if (flags[FLAG_RESET_MID]) begin
            steady_edge_ready = 1'b0;
            reset_in_traffic(step[63:32], step[31:0], RESET_WHEN_XBAR, flags);
          end else begin
            wait_done(done_before, "scatter");
            if (edge_finished != edge_request)
              fail("scatter done before its end word moved");
            wait_updates("a scatter");
          end
          steady_edge_ready = 1'b0;
          xbar_hold_cycles = 0;
        end

        STEP_APPLY: begin
          cfg_teleport = step[95:64];
          cfg_damping = step[63:32];
          done_before = done_count;
          command(OP_APPLY);
          if (flags[FLAG_RESET_MID]) begin
            reset_in_traffic(64, step[31:0], RESET_WHEN_RESULT, flags);
          end else begin
            wait_done(done_before, "apply");
          end
        end

        STEP_IDLE: begin
          repeat (int'(step[95:64])) @(negedge clk);
        end

        STEP_END: begin
          repeat (4) @(negedge clk);
          report_coverage();
          finish_run();
        end

        default: fail($sformatf("unknown step %0d", kind));
      endcase
    end
    if (!finished)
      fail("case file has no end step");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Coverage report
  // ---------------------------------------------------------------------------
  function automatic void report_coverage();
    $display("INFO updates moved %0d, writes checked %0d, upd_written pulses %0d",
             moves, writes_checked, pulses);
    for (int bank = 0; bank < 2; bank++) begin
      $display("INFO bank %0d same index at distance 2..5: %0d %0d %0d %0d", bank,
               same_index_pairs[bank][2], same_index_pairs[bank][3], same_index_pairs[bank][4],
               same_index_pairs[bank][5]);
      $display("INFO bank %0d other half at distance 1..5: %0d %0d %0d %0d %0d", bank,
               other_half_pairs[bank][1], other_half_pairs[bank][2], other_half_pairs[bank][3],
               other_half_pairs[bank][4], other_half_pairs[bank][5]);
    end
    $display("INFO row reads at their write edge %0d, head edges %0d, rank reads %0d, crossbar updates %0d, commands done %0d",
             collision_reads, heads, rank_reads, xbar_moves, done_count);
    if (test_name == "latency") begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int d = 2; d <= 5; d++)
          if (same_index_pairs[bank][d] == 0)
            fail($sformatf("no same-index pair at distance %0d in bank %0d", d, bank));
        for (int d = 1; d <= 5; d++)
          if (other_half_pairs[bank][d] == 0)
            fail($sformatf("no other-half pair at distance %0d in bank %0d", d, bank));
      end
    end
  endfunction

endmodule
