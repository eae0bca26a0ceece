// ----------------------------------------------------------------------------
// gas_engine_tb.sv : self-checking testbench of the engine
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gas_engine_tb;
  import gas_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  localparam real PCLK_PERIOD     = 10.0;
  localparam real APB_RESET_NS    = 4.0 * PCLK_PERIOD;
  localparam real WATCHDOG_NS     = 100000.0;
  localparam int  WATCHDOG_CYCLES = 85000;
  localparam real IDLE_NS         = 20000.0;
  localparam int  MAX_ERRORS      = 40;

  // Command time-outs in clk cycles
  localparam int  SHORT_CYCLES    = 17000;
  localparam int  BIST_CYCLES     = 25500;
  localparam int  LONG_CYCLES     = 42500;

  real clk_period    = 1.176;
  real clk_half      = 0.588;
  real core_reset_ns = 75.264;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------
  logic         clk     = 1'b0;
  logic         rst_n   = 1'b1;
  logic         pclk    = 1'b0;
  logic         presetn = 1'b1;

  logic [7:0]   edge_valid;
  logic [7:0]   edge_ready;
  logic [511:0] edge_data;
  logic [7:0]   result_valid;
  logic [7:0]   result_ready;
  logic [511:0] result_data;

  logic [11:0]  paddr   = 12'd0;
  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [31:0]  pwdata  = 32'd0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = 40'd0;
  logic [39:0]  scan_out;

  gas_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The half period is rounded to the 1 ps time step here, so that the
  // reset lengths and cycle times below are those of the clock that runs.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    clk_half = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_period = 2.0 * clk_half;
    core_reset_ns = (64.0 * clk_period > APB_RESET_NS) ? 64.0 * clk_period : APB_RESET_NS;
    forever #(clk_half) clk = ~clk;
  end

  int clk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // pclk is offset so that its edges do not line up with clk at the start
  initial begin
    #2.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  int    error_count = 0;
  string test_name   = "";

  function automatic void error(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count > 5 * MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish(0);
    end
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish(0);
  endfunction

  function automatic void abort(input string message);
    error(message);
    finish_run();
  endfunction

  // The watchdog waits for both its time and its cycles, so that neither
  // the APB side nor the core side of a run is cut short at another period.
  initial begin
    #(WATCHDOG_NS);
    while (clk_cycles < WATCHDOG_CYCLES)
      @(posedge clk);
    abort("watchdog: the run did not end");
  end

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [63:0] step_mem [0:255];
  logic [63:0] edge_mem [0:131071];
  logic [63:0] rank_mem [0:65535];

  function automatic int step_word(input int step, input int kind);
    int base = step * STEP_WORDS;
    if (int'(step_mem[base][63:56]) != kind)
      abort($sformatf("case %s step %0d is of kind %0d, not %0d", test_name, step, step_mem[base][63:56], kind));
    return base;
  endfunction

  function automatic logic [7:0] step_mask(input int step);
    return step_mem[step * STEP_WORDS][55:48];
  endfunction

  function automatic logic [31:0] step_argument(input int step);
    return step_mem[step * STEP_WORDS][31:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state shared by the processes
  // ---------------------------------------------------------------------------
  // Tasks open a lane's window when its command is accepted; the monitors
  // flag any handshake output that is 1 outside it.
  logic [7:0]  scatter_open = 8'd0;
  logic [7:0]  apply_open   = 8'd0;
  logic [1:0]  expected_op  = 2'd0;
  logic [31:0] rank_now [8][512];
  logic        rank_known [8];

  // ---------------------------------------------------------------------------
  // Edge stream drivers
  // ---------------------------------------------------------------------------
  int          lane_generation [8];
  int          lane_offset [8];
  int          lane_length [8];
  int          lane_gap_pct = 0;
  int          pause_lane   = -1;
  int          pause_index  = 0;
  int          pause_cycles = 100;

  int          lane_seen [8];
  int          lane_position [8];
  int          lane_edges_moved [8];
  int          lane_pause_count [8];
  logic        lane_end_moved [8];
  logic        lane_ready_seen [8];
  realtime     lane_end_time [8];
  int          lane_end_cycle [8];
  logic        lane_valid [8];
  logic [63:0] lane_data [8];

  initial begin
    for (int t = 0; t < 8; t++) begin
      lane_generation[t] = 0;
      lane_offset[t] = 0;
      lane_length[t] = 0;
      lane_seen[t] = 0;
      lane_position[t] = 0;
      lane_edges_moved[t] = 0;
      lane_pause_count[t] = 0;
      lane_end_moved[t] = 1'b0;
      lane_ready_seen[t] = 1'b0;
      lane_end_time[t] = 0.0;
      lane_end_cycle[t] = 0;
      lane_valid[t] = 1'b0;
      lane_data[t] = 64'd0;
      rank_known[t] = 1'b0;
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      edge_valid[t] = lane_valid[t];
      edge_data[64 * t +: 64] = lane_data[t];
    end
  end

  function automatic logic others_ended(input int lane);
    for (int u = 0; u < 8; u++)
      if (u != lane && scatter_open[u] && lane_length[u] > 0 && !lane_end_moved[u])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      logic moved;
      int   next;
      moved = lane_valid[t] && edge_ready[t];

      if (edge_ready[t] && !(scatter_open[t] && !lane_end_moved[t]))
        error($sformatf("edge_ready[%0d] is 1 outside a scatter of its tile", t));

      if (lane_generation[t] != lane_seen[t]) begin
        lane_seen[t] <= lane_generation[t];
        lane_position[t] <= 0;
        lane_edges_moved[t] <= 0;
        lane_pause_count[t] <= 0;
        lane_end_moved[t] <= 1'b0;
        lane_ready_seen[t] <= 1'b0;
        lane_valid[t] <= 1'b0;
      end else begin
        if (edge_ready[t])
          lane_ready_seen[t] <= 1'b1;
        next = lane_position[t];
        if (moved) begin
          next = next + 1;
          if (lane_data[t][63]) begin
            lane_end_moved[t] <= 1'b1;
            lane_end_time[t] <= $realtime;
            lane_end_cycle[t] <= clk_cycles;
          end else begin
            lane_edges_moved[t] <= lane_edges_moved[t] + 1;
          end
        end
        lane_position[t] <= next;

        // A word once offered is held until it moves.
        if (lane_valid[t] && !moved) begin
          lane_valid[t] <= 1'b1;
        end else if (next < lane_length[t]) begin
          if (t == pause_lane && next == pause_index && !(others_ended(t) && lane_pause_count[t] >= pause_cycles)) begin
            lane_valid[t] <= 1'b0;
            if (others_ended(t))
              lane_pause_count[t] <= lane_pause_count[t] + 1;
          end else if (lane_gap_pct > 0 && $urandom_range(99) < lane_gap_pct) begin
            lane_valid[t] <= 1'b0;
          end else begin
            lane_valid[t] <= 1'b1;
            lane_data[t] <= (lane_offset[t] < 0) ? END_WORD : edge_mem[lane_offset[t] + next];
          end
        end else begin
          lane_valid[t] <= 1'b0;
        end
      end
    end
  end

  // Offer every lane of a scatter step; lanes outside select are left alone.
  task automatic offer_lanes(input int step, input logic [7:0] select, input int gap_pct);
    int base = step_word(step, step_mem[step * STEP_WORDS][63:56] == KIND_PROBE ? KIND_PROBE : KIND_SCATTER);
    lane_gap_pct = gap_pct;
    for (int t = 0; t < 8; t++) begin
      if (select[t]) begin
        lane_offset[t] = int'(step_mem[base + 2 + t][63:32]);
        lane_length[t] = int'(step_mem[base + 2 + t][31:0]);
        lane_generation[t]++;
      end
    end
  endtask

  task automatic offer_end_word(input int lane);
    lane_offset[lane] = -1;
    lane_length[lane] = 1;
    lane_generation[lane]++;
  endtask

  task automatic withdraw_lanes(input logic [7:0] select);
    for (int t = 0; t < 8; t++) begin
      if (select[t]) begin
        lane_length[t] = 0;
        lane_generation[t]++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Result stream monitors
  // ---------------------------------------------------------------------------
  int          result_generation = 0;
  int          result_seen       = 0;
  int          result_offset     = 0;
  int          result_ready_pct  = 100;
  int          result_count [8];
  int          result_mismatches = 0;
  logic        result_holding [8];
  logic [63:0] result_held [8];
  logic        ready_drive [8];
  logic [31:0] returned [8][512];

  initial begin
    for (int t = 0; t < 8; t++) begin
      result_count[t] = 0;
      result_holding[t] = 1'b0;
      result_held[t] = 64'd0;
      ready_drive[t] = 1'b0;
      for (int i = 0; i < 512; i++) begin
        returned[t][i] = 32'd0;
        rank_now[t][i] = 32'd0;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++)
      result_ready[t] = ready_drive[t];
  end

  function automatic void check_result_word(input int tile, input int k, input logic [63:0] word);
    int          index = result_offset + (tile * 256 + k) * 3;
    logic [63:0] expected = rank_mem[index];
    logic [63:0] low = rank_mem[index + 1];
    logic [63:0] high = rank_mem[index + 2];
    for (int h = 0; h < 2; h++) begin
      logic [31:0] got = word[32 * h +: 32];
      if (got < low[32 * h +: 32] || got > high[32 * h +: 32]) begin
        result_mismatches++;
        error($sformatf("tile %0d rank %0d: %08h, model %08h, accepted %08h to %08h",
                        tile, 2 * k + h, got, expected[32 * h +: 32], low[32 * h +: 32], high[32 * h +: 32]));
      end
    end
  endfunction

  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      logic [63:0] word;
      word = result_data[64 * t +: 64];

      if (rst_n && result_holding[t] && (!result_valid[t] || word != result_held[t]))
        error($sformatf("result lane %0d changed its word before it moved", t));
      if (result_valid[t] && !(apply_open[t] && result_count[t] < 256))
        error($sformatf("result_valid[%0d] is 1 outside an apply of its tile", t));

      if (result_generation != result_seen) begin
        result_count[t] <= 0;
        result_holding[t] <= 1'b0;
      end else begin
        if (result_valid[t] && ready_drive[t] && apply_open[t] && result_count[t] < 256) begin
          check_result_word(t, result_count[t], word);
          returned[t][2 * result_count[t]] <= word[31:0];
          returned[t][2 * result_count[t] + 1] <= word[63:32];
          result_count[t] <= result_count[t] + 1;
        end
        result_holding[t] <= rst_n && result_valid[t] && !ready_drive[t];
      end
      result_held[t] <= word;
      ready_drive[t] <= ($urandom_range(99) < result_ready_pct);
    end
    result_seen <= result_generation;
  end

  // ---------------------------------------------------------------------------
  // Reset rules at the ports
  // ---------------------------------------------------------------------------
  int core_release_edges = 2;
  int apb_release_edges  = 2;

  always @(posedge clk) begin
    if ((!rst_n || core_release_edges < 2) && (edge_ready != 8'd0 || result_valid != 8'd0))
      error("edge_ready or result_valid is 1 while the core is in reset");
    if (!rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 2)
      core_release_edges <= core_release_edges + 1;
  end

  always @(negedge rst_n) begin
    #0.001;
    if (edge_ready != 8'd0 || result_valid != 8'd0)
      error("edge_ready or result_valid is 1 just after rst_n fell");
  end

  always @(posedge pclk) begin
    if ((!presetn || apb_release_edges < 2) && pready)
      error("pready is 1 while the APB domain is in reset");
    if (!presetn)
      apb_release_edges <= 0;
    else if (apb_release_edges < 2)
      apb_release_edges <= apb_release_edges + 1;
  end

  logic apb_reset_seen = 1'b0;

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
    #0.001;
    if (pready)
      error("pready is 1 just after presetn fell");
  end

  always @(posedge presetn) begin
    if (irq)
      error("irq did not fall in the APB reset");
  end

  // ---------------------------------------------------------------------------
  // Lane wait limit
  // ---------------------------------------------------------------------------
  // The picker takes every FIFO head within about 2 x 8 cycles and each pick
  // returns a credit, so a lane held back by its input stage sees edge_ready
  // again within a few tens of cycles. A FIFO that is passed over until the
  // others drain holds its lane back far longer.
  localparam int LANE_WAIT_LIMIT = 64;

  int lane_wait [8];

  initial begin
    for (int t = 0; t < 8; t++)
      lane_wait[t] = 0;
  end

  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n || core_release_edges < 2 || edge_ready[t] || !scatter_open[t] || lane_end_moved[t] ||
          !lane_ready_seen[t]) begin
        lane_wait[t] <= 0;
      end else if (lane_valid[t]) begin
        lane_wait[t] <= lane_wait[t] + 1;
        if (lane_wait[t] == LANE_WAIT_LIMIT)
          error($sformatf("lane %0d offered an edge for %0d cycles without edge_ready in a running scatter",
                          t, LANE_WAIT_LIMIT));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  realtime apb_last_done = -1.0;
  realtime apb_done_time = 0.0;
  int      apb_waits     = 0;

  // One process drives every access, so the bench's tasks only post a request.
  // An access posted at the edge where the previous one completed follows it
  // back to back, so every access takes two pclk cycles.
  logic        apb_request      = 1'b0;
  logic        apb_request_write = 1'b0;
  logic [11:0] apb_request_address = 12'd0;
  logic [31:0] apb_request_data = 32'd0;
  logic [31:0] apb_read_data    = 32'd0;
  logic        apb_refused      = 1'b0;

  initial begin
    forever begin
      int   waits;
      logic clean;
      wait (apb_request);
      waits = 0;
      if ($realtime != apb_last_done)
        @(posedge pclk);
      clean = presetn && apb_release_edges >= 2;
      apb_reset_seen = 1'b0;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= apb_request_write;
      paddr <= apb_request_address;
      pwdata <= apb_request_data;
      @(posedge pclk);
      penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (pready === 1'b1)
          break;
        waits++;
        if (waits > 200)
          abort($sformatf("APB access to %03h never completed", apb_request_address));
      end
      apb_read_data = prdata;
      apb_refused = pslverr;
      apb_done_time = $realtime;
      apb_last_done = $realtime;
      apb_waits = waits;
      if (clean && !apb_reset_seen && waits != 0)
        error($sformatf("APB access to %03h took %0d wait states out of reset", apb_request_address, waits));
      psel <= 1'b0;
      penable <= 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic refused);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_read_data;
    refused = apb_refused;
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Register and phase procedures
  // ---------------------------------------------------------------------------
  // These run only inside the service process below, because Verilator
  // inlines a task at every call and the test programs call them hundreds of
  // times.
  realtime command_time = 0.0;
  realtime irq_time     = 0.0;
  int      irq_cycles   = 0;

  task automatic do_read(input logic [11:0] address, output logic [31:0] data);
    logic refused;
    apb(1'b0, address, 32'd0, data, refused);
    if (refused)
      error($sformatf("read of %03h refused", address));
  endtask

  task automatic do_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input string what);
    logic [31:0] data;
    do_read(address, data);
    if ((data & mask) != (expected & mask))
      error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic do_write(input logic [11:0] address, input logic [31:0] data, input logic refusal,
                          input string why);
    logic [31:0] unused;
    logic        refused;
    apb(1'b1, address, data, unused, refused);
    if (refused && !refusal)
      error($sformatf("write of %08h to %03h refused", data, address));
    if (!refused && refusal)
      error($sformatf("write of %08h to %03h accepted %s", data, address, why));
  endtask

  task automatic do_issue(input logic [1:0] op, input logic [7:0] mask, output logic accepted);
    logic [31:0] unused;
    logic        refused;
    apb(1'b1, REG_COMMAND, {16'd0, mask, 6'd0, op}, unused, refused);
    accepted = !refused;
    if (accepted) begin
      command_time = apb_done_time;
      expected_op = op;
      if (op == OP_SCATTER)
        scatter_open = mask;
      if (op == OP_APPLY)
        apply_open = mask;
    end
  endtask

  task automatic do_issue_ok(input logic [1:0] op, input logic [7:0] mask);
    logic accepted;
    do_issue(op, mask, accepted);
    if (!accepted)
      abort($sformatf("command op %0d mask %02h refused while the engine is idle", op, mask));
  endtask

  // irq marks the end of a command: it follows IRQ_STATUS.done through one
  // register, so the count runs one pclk cycle past the done.
  task automatic do_wait_irq(input int timeout_cycles, input string what);
    irq_cycles = 0;
    forever begin
      @(posedge clk);
      irq_cycles++;
      if (irq === 1'b1)
        break;
      if (irq_cycles > timeout_cycles)
        abort($sformatf("%s did not complete within %0d clk cycles", what, timeout_cycles));
    end
    irq_time = $realtime;
  endtask

  task automatic do_retire(input string what);
    logic [31:0] status;
    do_check(REG_IRQ_STATUS, 32'd1, 32'd1, {what, ": IRQ_STATUS.done"});
    do_read(REG_STATUS, status);
    if (status[1:0] != 2'b00 || status[3:2] != expected_op)
      error($sformatf("%s: STATUS %08h after completion, expected idle with op %0d", what, status, expected_op));
    do_write(REG_IRQ_STATUS, 32'd1, 1'b0, "");
    do_check(REG_IRQ_STATUS, 32'd0, 32'd1, {what, ": IRQ_STATUS after clearing"});
    if (irq !== 1'b0)
      error($sformatf("%s: irq still 1 after IRQ_STATUS was cleared", what));
  endtask

  task automatic do_start_init(input int step);
    int base = step_word(step, KIND_INIT);
    do_write(REG_INIT_RANK, step_mem[base][31:0], 1'b0, "");
    do_issue_ok(OP_INIT, step_mask(step));
  endtask

  task automatic do_finish_init(input int step);
    int base = step_word(step, KIND_INIT);
    do_wait_irq(SHORT_CYCLES, "init");
    do_retire("init");
    for (int t = 0; t < 8; t++) begin
      if (step_mask(step)[t]) begin
        rank_known[t] = 1'b1;
        for (int i = 0; i < 512; i++)
          rank_now[t][i] = step_mem[base][31:0];
      end
    end
  endtask

  task automatic do_finish_scatter(input int step, input string what);
    int base = step_word(step, KIND_SCATTER);
    do_wait_irq(LONG_CYCLES, what);
    for (int t = 0; t < 8; t++)
      if (step_mask(step)[t] && !lane_end_moved[t])
        error($sformatf("%s completed before lane %0d passed its end word", what, t));
    do_retire(what);
    do_check(REG_UPDATES, step_argument(step), 32'hFFFF_FFFF, {what, ": UPDATES"});
    scatter_open = 8'd0;
  endtask

  task automatic do_start_apply(input int step, input int ready_pct);
    int base = step_word(step, KIND_APPLY);
    do_write(REG_TELEPORT, step_mem[base + 1][63:32], 1'b0, "");
    do_write(REG_DAMPING, step_mem[base + 1][31:0], 1'b0, "");
    result_offset = int'(step_mem[base + 2][31:0]);
    result_ready_pct = ready_pct;
    result_mismatches = 0;
    result_generation++;
    @(posedge clk);
    @(posedge clk);
    do_issue_ok(OP_APPLY, step_mask(step));
  endtask

  task automatic do_finish_apply(input int step, input string what);
    int          base = step_word(step, KIND_APPLY);
    logic [7:0]  mask = step_mask(step);
    logic        exact = step_mem[base][40];
    logic [31:0] model_residual = step_mem[base][31:0];
    logic [31:0] tile_residuals [8];
    logic [31:0] total = 32'd0;
    logic [31:0] residual;

    do_wait_irq(LONG_CYCLES, what);
    for (int t = 0; t < 8; t++)
      if (mask[t] && result_count[t] != 256)
        error($sformatf("%s completed after %0d of 256 result words on lane %0d", what, result_count[t], t));
    do_retire(what);
    apply_open = 8'd0;

    // residual from the returned ranks
    for (int t = 0; t < 8; t++) begin
      tile_residuals[t] = 32'd0;
      if (mask[t]) begin
        if (!rank_known[t])
          abort($sformatf("%s: the bench holds no earlier ranks of tile %0d", what, t));
        tile_residuals[t] = tile_residual(returned[t], rank_now[t]);
      end
      total = fp32_add(total, mask[t] ? tile_residuals[t] : 32'd0);
    end
    do_read(REG_RESIDUAL, residual);
    if (residual != total)
      error($sformatf("%s: RESIDUAL %08h, from the returned ranks %08h", what, residual, total));
    if (exact && residual != model_residual)
      error($sformatf("%s: RESIDUAL %08h, model %08h", what, residual, model_residual));
    if (exact && total != model_residual)
      error($sformatf("%s: residual of the returned ranks %08h differs from the model's %08h", what, total, model_residual));
    $display("%s: RESIDUAL %08h, model %08h, %0d rank mismatches%s", what, residual, model_residual,
             result_mismatches, exact ? ", every rank exact" : "");

    for (int t = 0; t < 8; t++)
      if (mask[t])
        for (int i = 0; i < 512; i++)
          rank_now[t][i] = returned[t][i];
  endtask

  // Poll STATUS until core_reset clears; it must by 4 pclk cycles after rst_n rose.
  task automatic do_core_ready(input realtime rise);
    logic [31:0] status;
    int          reads = 0;
    forever begin
      do_read(REG_STATUS, status);
      if (status[1] && status[0])
        error("STATUS.busy is 1 while STATUS.core_reset is 1");
      if (status[1] && rise > 0.0 && apb_done_time > rise + 4.0 * PCLK_PERIOD)
        error("STATUS.core_reset still 1 more than 4 pclk cycles after rst_n rose");
      if (!status[1])
        break;
      if (++reads > 20)
        abort("STATUS.core_reset never cleared");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Service process
  // ---------------------------------------------------------------------------
  localparam int SERVE_READ           = 0;
  localparam int SERVE_CHECK          = 1;
  localparam int SERVE_WRITE          = 2;
  localparam int SERVE_ISSUE          = 3;
  localparam int SERVE_WAIT_IRQ       = 4;
  localparam int SERVE_RETIRE         = 5;
  localparam int SERVE_START_INIT     = 6;
  localparam int SERVE_FINISH_INIT    = 7;
  localparam int SERVE_FINISH_SCATTER = 8;
  localparam int SERVE_START_APPLY    = 9;
  localparam int SERVE_FINISH_APPLY   = 10;
  localparam int SERVE_CORE_READY     = 11;

  logic        serve_request = 1'b0;
  int          serve_op      = 0;
  logic [11:0] serve_address = 12'd0;
  logic [31:0] serve_data    = 32'd0;
  logic [31:0] serve_mask    = 32'd0;
  logic        serve_flag    = 1'b0;
  int          serve_step    = 0;
  int          serve_number  = 0;
  realtime     serve_time    = 0.0;
  string       serve_what    = "";
  logic [31:0] serve_result  = 32'd0;

  initial begin
    forever begin
      wait (serve_request);
      case (serve_op)
        SERVE_READ:           do_read(serve_address, serve_result);
        SERVE_CHECK:          do_check(serve_address, serve_data, serve_mask, serve_what);
        SERVE_WRITE:          do_write(serve_address, serve_data, serve_flag, serve_what);
        SERVE_ISSUE:          do_issue(serve_data[1:0], serve_mask[7:0], serve_flag);
        SERVE_WAIT_IRQ:       do_wait_irq(serve_number, serve_what);
        SERVE_RETIRE:         do_retire(serve_what);
        SERVE_START_INIT:     do_start_init(serve_step);
        SERVE_FINISH_INIT:    do_finish_init(serve_step);
        SERVE_FINISH_SCATTER: do_finish_scatter(serve_step, serve_what);
        SERVE_START_APPLY:    do_start_apply(serve_step, serve_number);
        SERVE_FINISH_APPLY:   do_finish_apply(serve_step, serve_what);
        SERVE_CORE_READY:     do_core_ready(serve_time);
        default:              abort("unknown service request");
      endcase
      serve_request = 1'b0;
    end
  end

  task automatic serve(input int op);
    serve_op = op;
    serve_request = 1'b1;
    wait (!serve_request);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    serve_address = address;
    serve(SERVE_READ);
    data = serve_result;
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    serve_address = address;
    serve_data = expected;
    serve_mask = mask;
    serve_what = what;
    serve(SERVE_CHECK);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    serve_address = address;
    serve_data = data;
    serve_flag = 1'b0;
    serve(SERVE_WRITE);
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    serve_address = address;
    serve_data = data;
    serve_flag = 1'b1;
    serve_what = why;
    serve(SERVE_WRITE);
  endtask

  task automatic issue(input logic [1:0] op, input logic [7:0] mask, output logic accepted);
    serve_data = {30'd0, op};
    serve_mask = {24'd0, mask};
    serve(SERVE_ISSUE);
    accepted = serve_flag;
  endtask

  task automatic issue_ok(input logic [1:0] op, input logic [7:0] mask);
    logic accepted;
    issue(op, mask, accepted);
    if (!accepted)
      abort($sformatf("command op %0d mask %02h refused while the engine is idle", op, mask));
  endtask

  task automatic wait_irq(input int timeout_cycles, input string what);
    serve_number = timeout_cycles;
    serve_what = what;
    serve(SERVE_WAIT_IRQ);
  endtask

  task automatic retire(input string what);
    serve_what = what;
    serve(SERVE_RETIRE);
  endtask

  task automatic start_init(input int step);
    serve_step = step;
    serve(SERVE_START_INIT);
  endtask

  task automatic finish_init(input int step);
    serve_step = step;
    serve(SERVE_FINISH_INIT);
  endtask

  task automatic run_init(input int step);
    start_init(step);
    finish_init(step);
  endtask

  task automatic start_scatter(input int step);
    void'(step_word(step, KIND_SCATTER));
    issue_ok(OP_SCATTER, step_mask(step));
  endtask

  task automatic finish_scatter(input int step, input string what);
    serve_step = step;
    serve_what = what;
    serve(SERVE_FINISH_SCATTER);
  endtask

  task automatic run_scatter(input int step, input int gap_pct, input string what);
    offer_lanes(step, 8'hFF, gap_pct);
    start_scatter(step);
    finish_scatter(step, what);
  endtask

  task automatic start_apply(input int step, input int ready_pct);
    serve_step = step;
    serve_number = ready_pct;
    serve(SERVE_START_APPLY);
  endtask

  task automatic finish_apply(input int step, input string what);
    serve_step = step;
    serve_what = what;
    serve(SERVE_FINISH_APPLY);
  endtask

  task automatic run_apply(input int step, input int ready_pct, input string what);
    start_apply(step, ready_pct);
    finish_apply(step, what);
  endtask

  task automatic wait_core_ready(input realtime rise);
    serve_time = rise;
    serve(SERVE_CORE_READY);
  endtask

  task automatic power_on();
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(core_reset_ns + 20.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_core_ready(0.0);
    check_reg(REG_STATUS, 32'd0, 32'h0000_000F, "after power-on reset");
    check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, "after power-on reset");
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    write_ok(REG_IRQ_ENABLE, 32'd1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-run
  // ---------------------------------------------------------------------------
  task automatic check_core_reset_status(input logic [31:0] status, input realtime at, input realtime fall,
                                         input realtime rise);
    if (status[1] && status[0])
      error("STATUS.busy is 1 while STATUS.core_reset is 1");
    if (at > fall + 3.0 * PCLK_PERIOD && at < rise && !status[1])
      error($sformatf("STATUS.core_reset is 0 %0.1f ns after rst_n fell", at - fall));
    if (at > rise + 4.0 * PCLK_PERIOD && status[1])
      error($sformatf("STATUS.core_reset is 1 %0.1f ns after rst_n rose", at - rise));
  endtask

  task automatic schedule_core_reset(input realtime fall, input int offer_step);
    fork
      begin
        #(fall - $realtime);
        rst_n = 1'b0;
        scatter_open = 8'd0;
        apply_open = 8'd0;
        if (offer_step >= 0)
          offer_lanes(offer_step, 8'hFF, 0);
        #(core_reset_ns);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic schedule_apb_reset(input realtime fall);
    fork
      begin
        #(fall - $realtime);
        presetn = 1'b0;
        expected_op = 2'd0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
    join_none
  endtask

  // The sweeps over a command transfer were laid out for a 1.176 ns clock.
  // Their points in the 8 ns after the access edge that flips the toggle,
  // where the core synchronizes it and takes the command, lie a little over
  // one clk cycle apart, and are scaled with the period so that each cycle
  // there keeps its point.
  localparam real SWEEP_PERIOD = 1.176;
  localparam real SWEEP_CORE_NS = 8.0;

  function automatic real core_side(input real offset);
    if (offset > 0.0 && offset < SWEEP_CORE_NS)
      return offset * clk_period / SWEEP_PERIOD;
    return offset;
  endfunction

  realtime last_core_fall = 0.0;
  realtime last_core_rise = 0.0;

  // rst_n alone, at its minimum length, from now. STATUS is read back to back
  // through the reset, and a COMMAND write follows the first read of
  // core_reset 1 at once. The second read is decoded more than 3 pclk periods
  // after the fall, so the write's setup phase comes at most 60 ns after it,
  // inside the shortest minimum reset (64 ns at a 1 ns clock). Returns at the
  // first pclk edge after rst_n rises.
  task automatic core_reset_now(input string what, input int offer_step);
    realtime     fall = $realtime;
    realtime     rise = $realtime + core_reset_ns;
    logic [31:0] status;
    logic [31:0] unused;
    logic        refused;
    logic        tried = 1'b0;
    last_core_fall = fall;
    last_core_rise = rise;
    schedule_core_reset(fall, offer_step);
    #0.002;
    while (apb_last_done + 2.0 * PCLK_PERIOD < rise) begin
      read_reg(REG_STATUS, status);
      check_core_reset_status(status, apb_done_time, fall, rise);
      if (!tried && status[1] && apb_done_time + PCLK_PERIOD < rise) begin
        apb(1'b1, REG_COMMAND, {16'd0, 8'hFF, 6'd0, OP_INIT}, unused, refused);
        if (!refused)
          error($sformatf("%s: COMMAND accepted while STATUS.core_reset is 1", what));
        tried = 1'b1;
      end
    end
    if (!tried)
      error($sformatf("%s: the bench found no STATUS read with core_reset 1 inside the reset", what));
    while ($realtime < rise)
      @(posedge pclk);
  endtask

  // The abandoned command reports nothing and the APB registers keep their values.
  task automatic check_after_core_reset(input string what);
    check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, {what, ": no done for the abandoned command"});
    if (irq !== 1'b0)
      error($sformatf("%s: irq is 1 after the core reset", what));
    check_reg(REG_IRQ_ENABLE, 32'd1, 32'd1, {what, ": IRQ_ENABLE kept"});
  endtask

  task automatic check_apb_reset_values(input string what, input logic busy);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (status[0] != busy || status[1] || status[3:2] != 2'd0)
      error($sformatf("%s: STATUS %08h after the APB reset, expected busy %0d and op 0", what, status, busy));
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, {what, ": IRQ_STATUS reset"});
    check_reg(REG_IRQ_ENABLE, 32'd0, 32'd1, {what, ": IRQ_ENABLE reset"});
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, {what, ": IRQ_STATUS.refused reset"});
    check_reg(REG_IRQ_ENABLE, 32'd0, IRQ_REFUSED, {what, ": IRQ_ENABLE[1] reset"});
    check_reg(REG_INIT_RANK, 32'd0, 32'hFFFF_FFFF, {what, ": INIT_RANK reset"});
    check_reg(REG_TELEPORT, 32'd0, 32'hFFFF_FFFF, {what, ": TELEPORT reset"});
    check_reg(REG_DAMPING, 32'd0, 32'hFFFF_FFFF, {what, ": DAMPING reset"});
    check_reg(REG_RESIDUAL, 32'd0, 32'hFFFF_FFFF, {what, ": RESIDUAL reset"});
    check_reg(REG_BIST_RESULT, 32'd0, 32'hFFFF_FFFF, {what, ": BIST_RESULT reset"});
    check_reg(REG_UPDATES, 32'd0, 32'hFFFF_FFFF, {what, ": UPDATES reset"});
  endtask

  // presetn alone in a running command: the first access starts while
  // pready is held low and must complete once the APB domain leaves reset.
  task automatic apb_reset_in_command(input string what);
    realtime     fall = $realtime;
    logic [31:0] data;
    logic        refused;
    schedule_apb_reset(fall);
    #0.002;
    while ($realtime < fall + 1.5 * PCLK_PERIOD)
      @(posedge pclk);
    apb(1'b0, REG_ID, 32'd0, data, refused);
    if (apb_done_time < fall + APB_RESET_NS)
      error($sformatf("%s: APB access completed while presetn was low", what));
    if (data != ID_VALUE || refused)
      error($sformatf("%s: access held over the APB reset read %08h, error %0d", what, data, refused));
    check_apb_reset_values(what, 1'b1);
    write_refused(REG_COMMAND, {16'd0, 8'hFF, 6'd0, OP_INIT}, "while the core is still busy after the APB reset");
    write_refused(REG_TELEPORT, 32'h1234_5678, "while busy");
    write_ok(REG_IRQ_ENABLE, 32'd1);
  endtask

  // ---------------------------------------------------------------------------
  // Refused commands and their interrupt
  // ---------------------------------------------------------------------------
  task automatic check_irq(input logic expected, input string what);
    wait_pclk(2);
    if (irq !== expected)
      error($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  // irq comes from a register loaded with the new register values at the
  // edge that ends the access phase, so it must show them through the next
  // pclk cycle. It is sampled at the falling edge in that cycle, away from
  // the rising edges at which the bench and the design both act.
  logic  irq_next_armed    = 1'b0;
  logic  irq_next_expected = 1'b0;
  string irq_next_what     = "";

  always @(negedge pclk) begin
    if (irq_next_armed) begin
      irq_next_armed = 1'b0;
      if (irq !== irq_next_expected)
        error($sformatf("%s: irq is %b in the first pclk cycle after the access, expected %b",
                        irq_next_what, irq, irq_next_expected));
    end
  end

  // Called in the time step at which the access ended, before any wait.
  task automatic check_irq_next(input logic expected, input string what);
    if ($realtime != apb_last_done)
      error($sformatf("%s: irq check armed %0.3f ns after the access ended", what, $realtime - apb_last_done));
    irq_next_expected = expected;
    irq_next_what = what;
    irq_next_armed = 1'b1;
  endtask

  // Enables both interrupt sources and refuses a command, so that irq is 1
  // from IRQ_STATUS.refused alone before a reset.
  task automatic raise_refused_irq(input string what);
    write_ok(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);
    write_refused(REG_COMMAND, {16'd0, 8'h00, 6'd0, OP_SCATTER}, "with a zero tile mask");
    check_irq_next(1'b1, {what, ": refused COMMAND with IRQ_ENABLE 3"});
    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, {what, ": IRQ_STATUS"});
    check_irq(1'b1, {what, ": refused and enabled"});
  endtask

  // One refused COMMAND write, alone, must set IRQ_STATUS.refused.
  task automatic refusal_sets_flag(input logic [1:0] op, input logic [7:0] mask, input string why);
    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, $sformatf("IRQ_STATUS.refused cleared before op %0d %s", op, why));
    write_refused(REG_COMMAND, {16'd0, mask, 6'd0, op}, why);
    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED, $sformatf("IRQ_STATUS.refused after op %0d refused %s", op, why));
  endtask

  // Refused writes to other registers and a read of COMMAND leave it alone.
  task automatic other_refusals_keep_flag(input string why);
    logic [31:0] data;
    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
    write_refused(REG_INIT_RANK, 32'h1111_1111, why);
    write_refused(REG_TELEPORT, 32'h2222_2222, why);
    write_refused(REG_DAMPING, 32'h3333_3333, why);
    write_refused(REG_STATUS, 32'hFFFF_FFFF, "to STATUS");
    write_refused(12'h030, 32'hFFFF_FFFF, "to an unmapped address");
    read_reg(REG_COMMAND, data);
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, {"IRQ_STATUS.refused after refused writes to other registers ", why});
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    real edges;
    power_on();
    run_init(0);
    offer_lanes(1, 8'hFF, 0);
    start_scatter(1);
    finish_scatter(1, "workload scatter");
    edges = real'(step_mem[1 * STEP_WORDS + 1][31:0]);
    $display("workload: %0.0f edges in %0d clk cycles from the COMMAND write to irq", edges, irq_cycles);
    $display("FIGURE edges_per_cycle %0.3f", edges / real'(irq_cycles));
    $display("FIGURE scatter_start_ns %0.3f", command_time);
    $display("FIGURE scatter_end_ns %0.3f", irq_time);
    run_apply(2, 100, "workload apply");
  endtask

  task automatic test_exact_one_tile();
    power_on();
    run_init(0);
    run_scatter(1, 0, "first scatter of tile 5");
    run_apply(2, 100, "first apply");
    run_scatter(3, 0, "second scatter of tile 5");
    run_apply(4, 100, "second apply");
    run_scatter(5, 0, "scatter of tile 2");
    run_init(6);
    run_apply(7, 100, "apply after an init of tiles 0 to 3");
    run_init(8);
    run_scatter(9, 0, "scatter of ranks near 2^-126");
    run_apply(10, 100, "apply with flushed products and ranks");
    run_init(11);
    run_scatter(12, 0, "scatter of cancelling contributions");
    run_apply(13, 100, "apply with cancellation at every depth");
    run_scatter(14, 0, "scatter of every lane to one vertex, stalled by the index rule");
    run_apply(15, 100, "apply after the stalled scatter");
  endtask

  task automatic test_representable();
    power_on();
    for (int iteration = 0; iteration < 4; iteration++) begin
      run_init(3 * iteration);
      run_scatter(3 * iteration + 1, 0, iteration == 3 ? "scatter of over 2^16 updates" : "representable scatter");
      // The third apply rounds products that lie halfway between two values,
      // and stalls its pipeline by backpressure while they are in it.
      run_apply(3 * iteration + 2, iteration == 2 ? 50 : 100, "representable apply");
    end
  endtask

  task automatic test_backpressure();
    power_on();
    run_init(0);
    run_scatter(1, 35, "scatter with valid gaps");
    run_apply(2, 45, "apply with random ready");
    run_init(3);
    run_scatter(4, 0, "lanes 0 and 2 to one index of tile 0 and lane 1 to another");
    run_scatter(5, 0, "lanes 3 and 7 to one index and lanes 4 to 6 to three others, in every tile");
    run_scatter(6, 0, "lanes 1 and 2 to one vertex at once");
    run_scatter(7, 0, "every lane into tile 0");
    run_apply(8, 100, "apply after the queue patterns");
  endtask

  task automatic test_uneven();
    int others = 0;
    power_on();
    run_init(0);
    pause_lane = 6;
    pause_index = int'(step_mem[1 * STEP_WORDS + 2 + 6][31:0]) - 2;
    pause_cycles = 100;
    run_scatter(1, 0, "uneven scatter with a late last edge");
    pause_lane = -1;
    for (int t = 0; t < 8; t++)
      if (t != 6 && lane_end_cycle[t] > others)
        others = lane_end_cycle[t];
    if (lane_end_cycle[6] - others < 100)
      error("bench: lane 6 did not end 100 cycles after the other lanes");
    run_apply(2, 100, "apply of every tile");
    run_init(3);
    run_scatter(4, 10, "second uneven scatter");
    for (int t = 0; t < 8; t++)
      run_apply(5 + t, 100, $sformatf("apply of tile %0d alone", t));
  endtask

  task automatic test_reset_core();
    real         command_offsets [] = '{-60.25, -40.25, -31.25, -25.25, -20.25, -15.25, -10.25, -6.25, -3.25, -1.25,
                                        0.55, 1.75, 2.95, 4.15, 5.35, 6.55, 8.25, 12.25, 16.25, 22.25, 30.25, 40.25};
    real         done_offsets [] = '{-40.25, -30.25, -25.25, -20.25, -15.25, -10.25, -7.25, -4.25, -2.25, 0.25, 3.25,
                                     6.25, 10.25};
    logic        accepted;
    logic [31:0] status;
    logic [31:0] data;
    realtime     delay;
    int          reported = 0;

    power_on();
    write_ok(REG_TELEPORT, 32'h3FC0_0000);
    write_ok(REG_DAMPING, 32'h3F00_0000);
    run_init(1);
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, "IRQ_STATUS.refused before the core resets");

    // rst_n in mid-scatter; the next stream is offered from the first cycle after it rises
    offer_lanes(2, 8'hFF, 0);
    start_scatter(2);
    while (lane_edges_moved[0] < 700)
      @(posedge clk);
    core_reset_now("reset in scatter", 4);
    for (int t = 0; t < 8; t++)
      rank_known[t] = 1'b0;
    if (step_argument(1) != step_argument(3))
      abort("case reset_core: the inits differ in INIT_RANK");
    apb_last_done = $realtime;
    issue(OP_INIT, 8'hFF, accepted);
    if (!accepted) begin
      wait_core_ready(last_core_rise);
      issue_ok(OP_INIT, 8'hFF);
    end
    $display("reset in scatter: init in the first pclk cycle after rst_n rose was %s",
             accepted ? "accepted" : "refused");
    finish_init(3);
    check_after_core_reset("reset in scatter");
    check_reg(REG_TELEPORT, 32'h3FC0_0000, 32'hFFFF_FFFF, "TELEPORT kept over the core reset");
    check_reg(REG_DAMPING, 32'h3F00_0000, 32'hFFFF_FFFF, "DAMPING kept over the core reset");
    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED, "IRQ_STATUS.refused after a COMMAND refused in core reset");
    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
    start_scatter(4);
    finish_scatter(4, "scatter after the core reset");

    // rst_n in mid-apply
    start_apply(5, 100);
    while (result_count[0] < 100)
      @(posedge clk);
    core_reset_now("reset in apply", -1);
    for (int t = 0; t < 8; t++)
      rank_known[t] = 1'b0;
    apb_last_done = $realtime;
    read_reg(REG_STATUS, status);
    check_core_reset_status(status, apb_done_time, last_core_fall, last_core_rise);
    wait_core_ready(last_core_rise);
    check_after_core_reset("reset in apply");

    // rst_n over each cycle of a command transfer; the scatter must never start after it
    withdraw_lanes(8'hFF);
    foreach (command_offsets[n]) begin
      realtime base;
      realtime fall;
      @(posedge pclk);
      base = $realtime + 6.0 * PCLK_PERIOD;
      fall = base + 3.0 * PCLK_PERIOD + core_side(command_offsets[n]);
      schedule_core_reset(fall, -1);
      while ($realtime < base - 0.01)
        @(posedge pclk);
      issue(OP_SCATTER, 8'h01, accepted);
      if (accepted && apb_done_time > fall + 3.0 * PCLK_PERIOD)
        error($sformatf("COMMAND accepted %0.1f ns after rst_n fell", apb_done_time - fall));
      if (apb_done_time >= fall)
        scatter_open = 8'd0;
      while ($realtime < fall)
        @(posedge clk);
      $display("rst_n falls %0.2f ns from the COMMAND write: %s, scatter %s before the reset", fall - apb_done_time,
               accepted ? "accepted" : "refused", lane_ready_seen[0] ? "started" : "not started");
      while ($realtime < fall + core_reset_ns)
        @(posedge pclk);
      wait_core_ready(fall + core_reset_ns);
      read_reg(REG_STATUS, status);
      if (status[3:0] != {expected_op, 2'b00})
        error($sformatf("STATUS %08h after a reset in a command transfer, expected op %0d idle", status, expected_op));
      wait_pclk(8);
      check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, "no done after a reset in a command transfer");
    end

    // rst_n over each cycle of a completion transfer
    offer_lanes(0, 8'hFF, 0);
    issue_ok(OP_SCATTER, 8'h01);
    wait_irq(SHORT_CYCLES, "probe scatter");
    delay = irq_time - lane_end_time[0];
    retire("probe scatter");
    check_reg(REG_UPDATES, step_argument(0), 32'hFFFF_FFFF, "probe scatter UPDATES");
    scatter_open = 8'd0;
    foreach (done_offsets[n]) begin
      realtime fall;
      offer_end_word(0);
      issue_ok(OP_SCATTER, 8'h01);
      wait_irq(SHORT_CYCLES, "scatter of an end word");
      retire("scatter of an end word");
      check_reg(REG_UPDATES, 32'd0, 32'hFFFF_FFFF, "UPDATES after a scatter of an end word");
      offer_lanes(0, 8'hFF, 0);
      issue_ok(OP_SCATTER, 8'h01);
      while (!lane_end_moved[0])
        @(posedge clk);
      fall = lane_end_time[0] + delay + done_offsets[n];
      if (fall < $realtime + 0.01)
        fall = $realtime + 0.01;
      schedule_core_reset(fall, -1);
      while ($realtime < fall + core_reset_ns)
        @(posedge pclk);
      wait_core_ready(fall + core_reset_ns);
      wait_pclk(8);
      read_reg(REG_IRQ_STATUS, status);
      read_reg(REG_UPDATES, data);
      $display("rst_n falls %0.2f ns from the calibrated irq: completion %s", done_offsets[n],
               status[0] ? "reported" : "not reported");
      if (status[0]) begin
        reported++;
        if (data != step_argument(0))
          error($sformatf("completion reported over a core reset with UPDATES %0d", data));
        write_ok(REG_IRQ_STATUS, 32'd1);
      end else if (data != 32'd0) begin
        error($sformatf("UPDATES changed to %0d with no completion reported", data));
      end
      check_reg(REG_STATUS, {28'd0, 2'd1, 2'b00}, 32'h0000_000F, "STATUS after a reset in a completion transfer");
    end
    $display("reset in a completion transfer: %0d of %0d completions reported", reported, done_offsets.size());

    // a full iteration afterwards
    run_init(6);
    run_scatter(7, 0, "scatter after the resets");
    run_apply(8, 100, "apply after the resets");

    // rst_n alone keeps IRQ_STATUS.refused, IRQ_ENABLE and irq
    raise_refused_irq("before a core reset");
    begin
      realtime fall = $realtime;
      logic    fell = 1'b0;
      schedule_core_reset(fall, -1);
      #0.002;
      while ($realtime < fall + core_reset_ns + 4.0 * PCLK_PERIOD) begin
        @(posedge pclk);
        fell = fell | (irq !== 1'b1);
      end
      if (fell)
        error("irq fell in a core reset alone");
      wait_core_ready(fall + core_reset_ns);
    end
    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS kept over a core reset");
    check_reg(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_ENABLE kept over a core reset");
    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
    check_irq_next(1'b0, "IRQ_STATUS.refused cleared after a core reset");
    check_irq(1'b0, "IRQ_STATUS.refused cleared after a core reset");
    write_ok(REG_IRQ_ENABLE, IRQ_DONE);
  endtask

  task automatic test_reset_apb();
    real         command_offsets [] = '{-45.25, -31.25, -25.25, -20.25, -15.25, -10.25, -5.25, -2.25, 0.55, 1.75,
                                        2.95, 4.15, 5.35, 7.25, 10.25, 15.25, 25.25};
    real         done_offsets [] = '{-35.25, -25.25, -18.25, -12.25, -8.25, -4.25, -1.25, 2.25, 5.25, 9.25, 14.25};
    logic        accepted;
    logic [31:0] status;
    realtime     delay;

    power_on();
    run_init(1);
    raise_refused_irq("before the APB reset in scatter");

    // presetn in mid-scatter and in mid-apply; the core carries on
    offer_lanes(2, 8'hFF, 0);
    start_scatter(2);
    while (lane_edges_moved[0] < 300)
      @(posedge clk);
    apb_reset_in_command("APB reset in scatter");
    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED, "IRQ_STATUS.refused after a COMMAND refused while busy after the APB reset");
    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
    finish_scatter(2, "scatter across an APB reset");
    start_apply(3, 100);
    while (result_count[0] < 16)
      @(posedge clk);
    begin
      realtime fall = $realtime;
      schedule_apb_reset(fall);
      #0.002;
      while ($realtime < fall + APB_RESET_NS)
        @(posedge pclk);
      // first pclk cycle after presetn rises; the apply goes on with the settings it sampled
      apb_last_done = $realtime;
      check_reg(REG_TELEPORT, 32'd0, 32'hFFFF_FFFF, "TELEPORT in the first access after the APB reset");
      check_reg(REG_STATUS, 32'd1, 32'h0000_000F, "STATUS busy in apply after the APB reset");
      write_ok(REG_IRQ_ENABLE, 32'd1);
    end
    finish_apply(3, "apply across an APB reset");

    // presetn over each cycle of a command transfer
    withdraw_lanes(8'hFF);
    foreach (command_offsets[n]) begin
      realtime base;
      realtime fall;
      realtime written;
      logic    must_run;
      @(posedge pclk);
      base = $realtime + 6.0 * PCLK_PERIOD;
      fall = base + 3.0 * PCLK_PERIOD + core_side(command_offsets[n]);
      schedule_apb_reset(fall);
      while ($realtime < base - 0.01)
        @(posedge pclk);
      issue(OP_SCATTER, 8'h01, accepted);
      written = apb_done_time;
      must_run = accepted && (written > fall || written + PCLK_PERIOD <= fall);
      while ($realtime < fall + APB_RESET_NS)
        @(posedge pclk);
      apb_last_done = $realtime;
      read_reg(REG_STATUS, status);
      if (!accepted && status[0])
        error("STATUS.busy after a refused command and an APB reset");
      if (must_run && !status[0])
        error($sformatf("command accepted %0.1f ns from presetn falling was lost (busy 0)", written - fall));
      $display("presetn falls %0.2f ns from the planned COMMAND write: %s %s the reset, command %s", fall - base - 3.0 * PCLK_PERIOD,
               accepted ? "accepted" : "refused", written > fall ? "after" : "before", status[0] ? "runs" : "lost");
      if (status[0]) begin
        int cycles = 0;
        write_ok(REG_IRQ_ENABLE, 32'd1);
        while (edge_ready[0] !== 1'b1) begin
          @(posedge clk);
          if (++cycles > 200)
            abort("STATUS.busy is 1 after the APB reset but the scatter never took its stream");
        end
        offer_lanes(0, 8'hFF, 0);
        wait_irq(SHORT_CYCLES, "scatter across an APB reset");
        retire("scatter across an APB reset");
        check_reg(REG_UPDATES, step_argument(0), 32'hFFFF_FFFF, "UPDATES of a scatter across an APB reset");
      end else begin
        scatter_open = 8'd0;
        wait_pclk(20);
        check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, "no done after a lost command");
        write_ok(REG_IRQ_ENABLE, 32'd1);
      end
      scatter_open = 8'd0;
      withdraw_lanes(8'h01);
    end

    // presetn over each cycle of a completion transfer; nothing is reported
    offer_lanes(0, 8'hFF, 0);
    issue_ok(OP_SCATTER, 8'h01);
    wait_irq(SHORT_CYCLES, "probe scatter");
    delay = irq_time - lane_end_time[0];
    retire("probe scatter");
    scatter_open = 8'd0;
    foreach (done_offsets[n]) begin
      realtime fall;
      int      reads = 0;
      offer_lanes(0, 8'hFF, 0);
      issue_ok(OP_SCATTER, 8'h01);
      while (!lane_end_moved[0])
        @(posedge clk);
      fall = lane_end_time[0] + delay + done_offsets[n];
      if (fall < $realtime + 0.01)
        fall = $realtime + 0.01;
      schedule_apb_reset(fall);
      while ($realtime < fall + APB_RESET_NS)
        @(posedge pclk);
      apb_last_done = $realtime;
      forever begin
        read_reg(REG_STATUS, status);
        if (!status[0])
          break;
        if (++reads > 4)
          abort("STATUS.busy held after an APB reset although the core is idle");
      end
      wait_pclk(10);
      check_apb_reset_values("APB reset in a completion transfer", 1'b0);
      scatter_open = 8'd0;
      write_ok(REG_IRQ_ENABLE, 32'd1);
    end

    run_init(4);
    run_scatter(5, 0, "scatter after the APB resets");
    run_apply(6, 100, "apply after the APB resets");
  endtask

  // Both resets at their minimum lengths from a random point in a scatter.
  task automatic both_resets(input logic apb_last);
    realtime fall = $realtime;
    repeat ($urandom_range(500, 100)) @(posedge clk);
    fall = $realtime + 0.37 * real'($urandom_range(9));
    if (!apb_last) begin
      schedule_core_reset(fall, -1);
      schedule_apb_reset(fall);
    end else begin
      schedule_core_reset(fall, -1);
      schedule_apb_reset(fall + core_reset_ns - 20.0);
    end
    while ($realtime < fall + core_reset_ns + (apb_last ? 20.0 : 0.0))
      @(posedge pclk);
    apb_last_done = $realtime;
    for (int t = 0; t < 8; t++)
      rank_known[t] = 1'b0;
    wait_core_ready(fall + core_reset_ns);
    check_apb_reset_values(apb_last ? "presetn released last" : "rst_n released last", 1'b0);
    wait_pclk(30);
    check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, "no command pending after both resets");
    check_reg(REG_STATUS, 32'd0, 32'h0000_000F, "idle after both resets");
    write_ok(REG_IRQ_ENABLE, 32'd1);
  endtask

  task automatic test_reset_both();
    power_on();
    run_init(0);
    raise_refused_irq("before both resets in scatter");
    offer_lanes(1, 8'hFF, 30);
    start_scatter(1);
    both_resets(1'b0);
    run_init(2);
    run_scatter(3, 0, "scatter after both resets");
    run_apply(4, 100, "apply after both resets");
    run_init(5);
    run_scatter(6, 30, "scatter before both resets in apply");
    raise_refused_irq("before both resets in apply");
    start_apply(7, 50);
    both_resets(1'b1);
    run_init(8);
    run_scatter(9, 0, "scatter after both resets, presetn last");
    run_apply(10, 100, "apply after both resets, presetn last");
  endtask

  // Every op, BIST included, is refused while another runs, as are config writes.
  task automatic refuse_while_busy(input logic [1:0] running, input string what);
    logic [31:0] status;
    for (int op = 0; op < 4; op++)
      write_refused(REG_COMMAND, {16'd0, 8'hFF, 6'd0, 2'(op)}, $sformatf("during %s", what));
    write_refused(REG_INIT_RANK, 32'h1111_1111, $sformatf("during %s", what));
    write_refused(REG_TELEPORT, 32'h2222_2222, $sformatf("during %s", what));
    write_refused(REG_DAMPING, 32'h3333_3333, $sformatf("during %s", what));
    read_reg(REG_STATUS, status);
    if (status[0] != 1'b1 || status[3:2] != running)
      error($sformatf("%s: STATUS %08h after the refused writes, expected busy with op %0d", what, status, running));
  endtask

  task automatic check_config(input logic [31:0] init_rank, input logic [31:0] teleport, input logic [31:0] damping,
                              input string what);
    check_reg(REG_INIT_RANK, init_rank, 32'hFFFF_FFFF, what);
    check_reg(REG_TELEPORT, teleport, 32'hFFFF_FFFF, what);
    check_reg(REG_DAMPING, damping, 32'hFFFF_FFFF, what);
  endtask

  task automatic test_commands();
    logic [11:0] unmapped [] = '{12'h02C, 12'h030, 12'h0FC, 12'h400, 12'hFFC};
    logic [31:0] data;
    logic        refused;
    logic [31:0] init_rank = step_argument(0);
    logic [31:0] teleport = step_mem[2 * STEP_WORDS + 1][63:32];
    logic [31:0] damping = step_mem[2 * STEP_WORDS + 1][31:0];
    logic [7:0]  mask = step_mask(1);

    power_on();

    // register map at rest
    for (int low = 0; low < 4; low++)
      check_reg(REG_ID | 12'(low), ID_VALUE, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
    foreach (unmapped[n]) begin
      apb(1'b0, unmapped[n], 32'd0, data, refused);
      if (!refused || data != 32'd0)
        error($sformatf("read of unmapped %03h gave %08h, error %0d", unmapped[n], data, refused));
      write_refused(unmapped[n], 32'hFFFF_FFFF, "to an unmapped address");
    end
    write_refused(REG_ID, 32'd0, "to ID");
    write_refused(REG_STATUS, 32'hFFFF_FFFF, "to STATUS");
    write_refused(REG_RESIDUAL, 32'hFFFF_FFFF, "to RESIDUAL");
    write_refused(REG_BIST_RESULT, 32'hFFFF_FFFF, "to BIST_RESULT");
    write_refused(REG_UPDATES, 32'hFFFF_FFFF, "to UPDATES");
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_reg(REG_STATUS, 32'd0, 32'h0000_000F, "STATUS after a write");
    check_reg(REG_RESIDUAL, 32'd0, 32'hFFFF_FFFF, "RESIDUAL after a write");
    check_reg(REG_BIST_RESULT, 32'd0, 32'hFFFF_FFFF, "BIST_RESULT after a write");
    check_reg(REG_UPDATES, 32'd0, 32'hFFFF_FFFF, "UPDATES after a write");
    check_reg(REG_COMMAND, 32'd0, 32'hFFFF_FFFF, "COMMAND reads 0");
    check_reg(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS after the unmapped writes");
    write_ok(REG_INIT_RANK, 32'hA5A5_5A5A);
    write_ok(REG_TELEPORT | 12'd2, 32'h0F0F_F0F0);
    write_ok(REG_DAMPING | 12'd3, 32'h1234_5678);
    check_config(32'hA5A5_5A5A, 32'h0F0F_F0F0, 32'h1234_5678, "config written and read back");
    write_ok(REG_IRQ_ENABLE, 32'd0);
    check_reg(REG_IRQ_ENABLE, 32'd0, 32'd1, "IRQ_ENABLE cleared");
    write_ok(REG_IRQ_ENABLE, 32'd1);
    check_reg(REG_IRQ_ENABLE, 32'd1, 32'd1, "IRQ_ENABLE set");

    // a zero tile mask is refused for init, scatter and apply
    for (int op = 0; op < 3; op++)
      write_refused(REG_COMMAND, {16'd0, 8'h00, 6'd0, 2'(op)}, "with a zero tile mask");
    wait_pclk(20);
    check_reg(REG_STATUS, 32'd0, 32'h0000_000F, "STATUS after zero-mask commands");
    check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, "no done after zero-mask commands");
    for (int op = 0; op < 3; op++)
      refusal_sets_flag(2'(op), 8'h00, "with a zero tile mask");
    check_irq(1'b0, "IRQ_STATUS.refused set with IRQ_ENABLE[1] 0");
    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS after writing 1 to refused");

    // BIST, whose mask is ignored
    issue_ok(OP_BIST, 8'h00);
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, "IRQ_STATUS.refused after an accepted BIST");
    refuse_while_busy(OP_BIST, "BIST");
    for (int op = 0; op < 4; op++)
      refusal_sets_flag(2'(op), 8'hFF, "during BIST");
    other_refusals_keep_flag("during BIST");
    check_reg(REG_STATUS, {28'd0, OP_BIST, 2'b01}, 32'h0000_000F, "STATUS after the refusals in BIST");
    wait_irq(BIST_CYCLES, "BIST");
    retire("BIST");
    check_reg(REG_BIST_RESULT, 32'h8000_0000, 32'h80FF_FFFF, "BIST_RESULT");
    check_config(32'hA5A5_5A5A, 32'h0F0F_F0F0, 32'h1234_5678, "config after refused writes in BIST");

    // init
    write_ok(REG_TELEPORT, teleport);
    write_ok(REG_DAMPING, damping);
    start_init(0);
    refuse_while_busy(OP_INIT, "init");
    finish_init(0);
    check_config(init_rank, teleport, damping, "config after refused writes in init");

    // scatter of tiles 1, 3, 4 and 6; the other lanes offer an end word that must wait
    offer_lanes(1, ~mask, 0);
    start_scatter(1);
    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED, "IRQ_STATUS.refused kept from the refusals in init");
    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, "IRQ_STATUS.refused cleared in scatter");
    refuse_while_busy(OP_SCATTER, "scatter");
    for (int op = 0; op < 4; op++)
      refusal_sets_flag(2'(op), 8'hFF, "during scatter");
    other_refusals_keep_flag("during scatter");
    check_reg(REG_STATUS, {28'd0, OP_SCATTER, 2'b01}, 32'h0000_000F, "STATUS after the refusals in scatter");
    offer_lanes(1, mask, 0);
    finish_scatter(1, "scatter of four tiles");
    for (int t = 0; t < 8; t++)
      if (!mask[t] && lane_position[t] != 0)
        error($sformatf("lane %0d, outside the scatter mask, gave up a word", t));
    withdraw_lanes(8'hFF);

    // apply
    start_apply(2, 100);
    refuse_while_busy(OP_APPLY, "apply");
    finish_apply(2, "apply after refused commands");
    check_config(init_rank, teleport, damping, "config after refused writes in apply");

    // IRQ_STATUS write-1-to-clear and IRQ_ENABLE
    write_ok(REG_IRQ_ENABLE, 32'd0);
    issue_ok(OP_INIT, 8'hFF);
    do
      read_reg(REG_STATUS, data);
    while (data[0]);
    check_reg(REG_IRQ_STATUS, 32'd1, 32'd1, "done with the interrupt disabled");
    if (irq !== 1'b0)
      error("irq is 1 with IRQ_ENABLE 0");
    write_ok(REG_IRQ_STATUS, 32'd0);
    check_reg(REG_IRQ_STATUS, 32'd1, 32'd1, "IRQ_STATUS after writing 0");
    write_ok(REG_IRQ_ENABLE, 32'd1);
    check_irq_next(1'b1, "done with IRQ_ENABLE set to 1");
    wait_pclk(2);
    if (irq !== 1'b1)
      error("irq is 0 with done and IRQ_ENABLE both 1");
    write_ok(REG_IRQ_STATUS, 32'd1);
    check_irq_next(1'b0, "done cleared with IRQ_ENABLE 1");
    wait_pclk(2);
    if (irq !== 1'b0)
      error("irq is 1 after IRQ_STATUS was cleared");
    check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, "IRQ_STATUS after writing 1");
    check_reg(REG_IRQ_ENABLE, 32'd1, 32'd1, "IRQ_ENABLE kept");

    // IRQ_STATUS.refused, set in apply, and IRQ_ENABLE[1]
    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS.refused kept over the clears of done");
    write_ok(REG_IRQ_STATUS, 32'd0);
    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS.refused after writing 0");
    check_irq(1'b0, "refused with IRQ_ENABLE 1");
    write_ok(REG_IRQ_ENABLE, IRQ_REFUSED);
    check_irq_next(1'b1, "refused with IRQ_ENABLE set to 2");
    check_reg(REG_IRQ_ENABLE, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_ENABLE with bit 1 alone");
    check_irq(1'b1, "refused with IRQ_ENABLE 2");
    write_ok(REG_IRQ_STATUS, IRQ_DONE);
    check_irq_next(1'b1, "refused after writing 1 to done");
    check_irq(1'b1, "refused after writing 1 to done");
    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
    check_irq_next(1'b0, "refused cleared with IRQ_ENABLE 2");
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS after writing 1 to refused");
    check_irq(1'b0, "refused cleared with IRQ_ENABLE 2");

    // both sources
    write_ok(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);
    check_irq_next(1'b0, "IRQ_ENABLE set to 3 with IRQ_STATUS 0");
    check_reg(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_ENABLE with both bits");
    issue_ok(OP_INIT, 8'hFF);
    do
      read_reg(REG_STATUS, data);
    while (data[0]);
    check_reg(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_REFUSED, "done alone after an accepted init");
    check_irq(1'b1, "done with IRQ_ENABLE 3");
    write_ok(REG_IRQ_ENABLE, IRQ_REFUSED);
    check_irq_next(1'b0, "done with IRQ_ENABLE set to 2");
    check_irq(1'b0, "done with IRQ_ENABLE 2");
    write_refused(REG_COMMAND, {16'd0, 8'h00, 6'd0, OP_APPLY}, "with a zero tile mask");
    check_irq_next(1'b1, "refused COMMAND with IRQ_ENABLE 2");
    check_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "done and refused");
    check_irq(1'b1, "done and refused with IRQ_ENABLE 2");

    // reads ignore pwdata
    apb(1'b0, REG_IRQ_STATUS, 32'hFFFF_FFFF, data, refused);
    apb(1'b0, REG_IRQ_ENABLE, 32'hFFFF_FFFD, data, refused);
    check_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS after a read with pwdata all ones");
    check_reg(REG_IRQ_ENABLE, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_ENABLE after a read with pwdata[1] 0");

    write_ok(REG_IRQ_ENABLE, IRQ_DONE);
    check_irq_next(1'b1, "done and refused with IRQ_ENABLE set to 1");
    check_irq(1'b1, "done and refused with IRQ_ENABLE 1");
    write_ok(REG_IRQ_STATUS, IRQ_DONE);
    check_irq_next(1'b0, "refused with IRQ_ENABLE 1 after done was cleared");
    check_irq(1'b0, "refused with IRQ_ENABLE 1 after done was cleared");
    write_ok(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);
    check_irq_next(1'b1, "refused with IRQ_ENABLE set to 3");
    check_irq(1'b1, "refused with IRQ_ENABLE 3");

    // IRQ_ENABLE[1] cleared and set again with refused alone
    write_ok(REG_IRQ_ENABLE, IRQ_DONE);
    check_irq_next(1'b0, "refused with IRQ_ENABLE set from 3 to 1");
    check_irq(1'b0, "refused with IRQ_ENABLE 1");
    write_ok(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);
    check_irq_next(1'b1, "refused with IRQ_ENABLE set from 1 to 3");
    check_irq(1'b1, "refused with IRQ_ENABLE 3 again");

    write_ok(REG_IRQ_STATUS, IRQ_DONE | IRQ_REFUSED);
    check_irq_next(1'b0, "both cleared with IRQ_ENABLE 3");
    check_irq(1'b0, "both cleared with IRQ_ENABLE 3");
    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS after writing 3");
    write_ok(REG_IRQ_ENABLE, IRQ_DONE);
  endtask

  task automatic test_bist();
    power_on();
    check_reg(REG_BIST_RESULT, 32'd0, 32'hFFFF_FFFF, "BIST_RESULT before any BIST");
    issue_ok(OP_BIST, 8'hFF);
    check_reg(REG_STATUS, {28'd0, OP_BIST, 2'b01}, 32'h0000_000F, "STATUS during BIST");
    wait_irq(BIST_CYCLES, "BIST");
    retire("BIST");
    check_reg(REG_BIST_RESULT, 32'h8000_0000, 32'h80FF_FFFF, "BIST_RESULT: every macro passes");
    run_init(0);
    run_scatter(1, 0, "scatter after BIST");
    run_apply(2, 100, "apply after BIST");
  endtask

  task automatic test_idle();
    realtime start;
    power_on();
    run_init(0);
    result_ready_pct = 0;
    start = $realtime;
    $display("FIGURE idle_start_ns %0.3f", start);
    while ($realtime < start + IDLE_NS) begin
      check_reg(REG_STATUS, {28'd0, OP_INIT, 2'b00}, 32'h0000_000F, "STATUS while idle");
      check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while idle");
      if (irq !== 1'b0)
        error("irq is 1 while idle");
      wait_pclk(4);
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  task automatic test_two_scatter();
    real edges;
    power_on();
    run_init(0);
    offer_lanes(1, 8'hFF, 0);
    start_scatter(1);
    finish_scatter(1, "scatter of tiles 0 and 1");
    edges = real'(step_mem[1 * STEP_WORDS + 1][31:0]);
    $display("two_scatter: %0.0f edges in %0d clk cycles", edges, irq_cycles);
    $display("FIGURE two_scatter_start_ns %0.3f", command_time);
    $display("FIGURE two_scatter_end_ns %0.3f", irq_time);
    run_apply(2, 100, "apply after two tiles scattered");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    for (int i = 0; i < 256; i++)
      step_mem[i] = '1;
    if (!$value$plusargs("test=%s", test_name))
      abort("no +test= given");
    $readmemh({"tests/cases/", test_name, ".steps.hex"}, step_mem);
    $readmemh({"tests/cases/", test_name, ".edges.hex"}, edge_mem);
    $readmemh({"tests/cases/", test_name, ".ranks.hex"}, rank_mem);
    if (step_mem[0] == '1)
      abort($sformatf("no case data for %s", test_name));

    case (test_name)
      "workload":       test_workload();
      "exact_one_tile": test_exact_one_tile();
      "representable":  test_representable();
      "backpressure":   test_backpressure();
      "uneven":         test_uneven();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_both":     test_reset_both();
      "commands":       test_commands();
      "bist":           test_bist();
      "idle":           test_idle();
      "two_scatter":    test_two_scatter();
      default:          abort($sformatf("unknown run %s", test_name));
    endcase
    wait_pclk(4);
    finish_run();
  end

endmodule
