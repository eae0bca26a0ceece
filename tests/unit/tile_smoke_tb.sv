// ----------------------------------------------------------------------------
// tile_smoke_tb.sv : tile bring-up bench with loopback and bank models
// ----------------------------------------------------------------------------
module tile_smoke_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gas_pkg::*;

  localparam int    MAX_WORDS   = 4096;
  localparam int    ITERATIONS  = 2;
  localparam int    QUEUE_DEPTH = 8;
  localparam int    TIMEOUT     = 20000;
  localparam real   HALF_PERIOD = 0.588;

  // ---------------------------------------------------------------------------
  // Tile and banks
  // ---------------------------------------------------------------------------
  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic [3:0]            scan_in;
  logic [3:0]            scan_out;
  logic                  cmd_valid;
  logic [1:0]            cmd_op;
  logic [31:0]           cfg_init_rank;
  logic [31:0]           cfg_teleport;
  logic [31:0]           cfg_damping;
  logic                  done;
  logic [31:0]           residual;
  logic                  edge_valid;
  logic                  edge_ready;
  logic [63:0]           edge_data;
  logic                  result_valid;
  logic                  result_ready;
  logic [63:0]           result_data;
  logic                  xbar_out_valid;
  logic                  xbar_out_ready;
  logic [TILE_BITS-1:0]  xbar_out_dest;
  logic [INDEX_BITS-1:0] xbar_out_index;
  logic [31:0]           xbar_out_value;
  logic                  upd_valid;
  logic                  upd_ready;
  logic [INDEX_BITS-1:0] upd_index;
  logic [31:0]           upd_value;
  logic                  upd_written;
  logic                  sum0_ren;
  logic [6:0]            sum0_raddr;
  logic [63:0]           sum0_rdata;
  logic                  sum0_wen;
  logic [6:0]            sum0_waddr;
  logic [1:0]            sum0_wmask;
  logic [63:0]           sum0_wdata;
  logic                  sum1_ren;
  logic [6:0]            sum1_raddr;
  logic [63:0]           sum1_rdata;
  logic                  sum1_wen;
  logic [6:0]            sum1_waddr;
  logic [1:0]            sum1_wmask;
  logic [63:0]           sum1_wdata;
  logic                  rank_ce;
  logic                  rank_we;
  logic [7:0]            rank_addr;
  logic [63:0]           rank_wdata;
  logic [63:0]           rank_rdata;
  logic [63:0]           sum0_bank_rdata;
  logic [63:0]           sum1_bank_rdata;
  logic [63:0]           rank_bank_rdata;
  logic                  sum0_read_last;
  logic                  sum1_read_last;
  logic                  rank_read_last;
  logic [63:0]           scramble;

  gas_tile u_tile (.*);

  // ---------------------------------------------------------------------------
  // Read data window
  // ---------------------------------------------------------------------------
  // Read data reaches the tile only in the cycle after the read and is random
  // in every other cycle, so a use of held macro output shows as a mismatch.
  always @(posedge clk) begin
    sum0_read_last <= sum0_ren;
    sum1_read_last <= sum1_ren;
    rank_read_last <= rank_ce && !rank_we;
    scramble       <= {$urandom, $urandom};
  end

  assign sum0_rdata = sum0_read_last ? sum0_bank_rdata : scramble;
  assign sum1_rdata = sum1_read_last ? sum1_bank_rdata : ~scramble;
  assign rank_rdata = rank_read_last ? rank_bank_rdata : {scramble[31:0], scramble[63:32]};

  gas_sum_bank u_sum0 (
    .clk        (clk),
    .ren        (sum0_ren),
    .raddr      (sum0_raddr),
    .rdata      (sum0_bank_rdata),
    .wen        (sum0_wen),
    .waddr      (sum0_waddr),
    .wmask      (sum0_wmask),
    .wdata      (sum0_wdata),
    .bist_mode  (1'b0),
    .bist_ren   (1'b0),
    .bist_raddr (7'd0),
    .bist_wen   (1'b0),
    .bist_waddr (7'd0),
    .bist_wdata (64'd0)
  );

  gas_sum_bank u_sum1 (
    .clk        (clk),
    .ren        (sum1_ren),
    .raddr      (sum1_raddr),
    .rdata      (sum1_bank_rdata),
    .wen        (sum1_wen),
    .waddr      (sum1_waddr),
    .wmask      (sum1_wmask),
    .wdata      (sum1_wdata),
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
  // Case data
  // ---------------------------------------------------------------------------
  logic [31:0] config_words [3];
  logic [31:0] counts [2*ITERATIONS];
  logic [63:0] edges [ITERATIONS*MAX_WORDS];
  logic [43:0] updates [ITERATIONS*MAX_WORDS];
  logic [63:0] results [ITERATIONS*256];
  logic [31:0] residuals [ITERATIONS];
  logic [31:0] sums [ITERATIONS*512];
  string       case_dir;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int          errors;
  int          iteration;
  int          edge_count;
  int          edge_next;
  int          update_count;
  int          update_seen;
  int          result_seen;
  int          moved_to_tile;
  int          written;
  int          done_pulses;
  int          heads;
  int          scatter_edges_in_reset;
  int          apply_edges_in_reset;
  int          multiply_cycles;
  int          cycle;
  int          edge_valid_percent;
  int          out_ready_percent;
  int          result_ready_percent;
  int          upd_gap_percent;
  bit          scattering;
  bit          end_moved;
  bit          applying;
  bit          commanding;
  bit          tail_hold;
  int          out_hold;
  int          result_hold;

  logic [43:0] queue [$];

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Edge source
  // ---------------------------------------------------------------------------
  // Valid is offered at random but, once offered, the word is held until it
  // moves.
  always @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      if (edge_valid && edge_ready) begin
        if (edges[iteration*MAX_WORDS+edge_next][63])
          end_moved <= 1'b1;
        edge_next = edge_next + 1;
      end
      if ((!edge_valid || edge_ready) && scattering && edge_next < edge_count) begin
        edge_valid <= ($urandom_range(99) < edge_valid_percent);
        edge_data  <= edges[iteration*MAX_WORDS+edge_next];
      end else if (edge_valid && edge_ready) begin
        edge_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar loopback
  // ---------------------------------------------------------------------------
  // The queue stands in for the crossbar: ready comes from a register and an
  // index is never delivered in two consecutive cycles.
  always @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_ready <= 1'b0;
      upd_valid      <= 1'b0;
      moved_to_tile  <= 0;
      queue.delete();
    end else begin
      // Scatter done comes only after the last update has moved
      if (done && scattering && update_seen != update_count) begin
        $error("iteration %0d: scatter done with %0d of %0d updates moved", iteration, update_seen,
               update_count);
        errors++;
      end
      if (xbar_out_valid && xbar_out_ready) begin
        if (update_seen >= update_count) begin
          $error("iteration %0d: update %0d beyond the expected %0d", iteration, update_seen, update_count);
          errors++;
        end else if ({xbar_out_dest, xbar_out_index, xbar_out_value} !== updates[iteration*MAX_WORDS+update_seen]) begin
          $error("iteration %0d: update %0d is %h, expected %h", iteration, update_seen,
                 {xbar_out_dest, xbar_out_index, xbar_out_value}, updates[iteration*MAX_WORDS+update_seen]);
          errors++;
        end
        update_seen++;
        queue.push_back({xbar_out_dest, xbar_out_index, xbar_out_value});
      end
      // With tail holds on, the last update is held back after the end word
      // has been taken, so that it waits while the end word passes.
      if (tail_hold && end_moved && update_seen == update_count - 1 && out_hold == 0)
        out_hold = 20;
      if (out_hold > 1) begin
        xbar_out_ready <= 1'b0;
        out_hold--;
      end else begin
        xbar_out_ready <= (queue.size() < QUEUE_DEPTH - 1) && ($urandom_range(99) < out_ready_percent);
      end

      if (upd_valid && upd_ready) begin
        moved_to_tile <= moved_to_tile + 1;
      end
      if (!upd_valid || upd_ready) begin
        upd_valid <= 1'b0;
        if (queue.size() > 0 && $urandom_range(99) >= upd_gap_percent &&
            !(upd_valid && upd_ready && queue[0][40:32] == upd_index)) begin
          upd_valid <= 1'b1;
          upd_index <= queue[0][40:32];
          upd_value <= queue[0][31:0];
          void'(queue.pop_front());
        end
      end
    end
  end

  // Both clock gates are open during reset
  always @(posedge u_tile.scatter_clk)
    if (!rst_n)
      scatter_edges_in_reset <= scatter_edges_in_reset + 1;

  always @(posedge u_tile.apply_clk)
    if (!rst_n)
      apply_edges_in_reset <= apply_edges_in_reset + 1;

  // The scatter multiplier is clocked only around head edges
  always @(posedge clk)
    if (rst_n && u_tile.u_scatter.u_multiply_gate.enable)
      multiply_cycles <= multiply_cycles + 1;

  always @(posedge clk)
    if (!rst_n)
      written <= 0;
    else if (upd_written)
      written <= written + 1;

  // ---------------------------------------------------------------------------
  // Result sink
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
    end else begin
      // Apply done comes only after the last result word has moved, with
      // the residual final
      if (done && applying && (result_seen != 256 || residual !== residuals[iteration])) begin
        $error("iteration %0d: apply done with %0d result words moved, residual %h", iteration,
               result_seen, residual);
        errors++;
      end
      if (result_valid && result_ready) begin
        if (!applying) begin
          $error("result word outside apply");
          errors++;
        end else if (result_seen >= 256) begin
          $error("iteration %0d: result word %0d beyond 256", iteration, result_seen);
          errors++;
        end else if (result_data !== results[iteration*256+result_seen]) begin
          $error("iteration %0d: result word %0d is %h, expected %h", iteration, result_seen,
                 result_data, results[iteration*256+result_seen]);
          errors++;
        end
        result_seen++;
      end
      // The same for the last result word, which waits while the residual
      // is finished
      if (tail_hold && result_seen == 255 && result_hold == 0)
        result_hold = 40;
      if (result_hold > 1) begin
        result_ready <= 1'b0;
        result_hold--;
      end else begin
        result_ready <= ($urandom_range(99) < result_ready_percent);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------
  logic        held_out_valid;
  logic [43:0] held_out;
  logic        held_result_valid;
  logic [63:0] held_result;

  always @(posedge clk) begin
    if (rst_n) begin
      // Valid holds with its data until the word moves
      if (held_out_valid && !(xbar_out_valid && {xbar_out_dest, xbar_out_index, xbar_out_value} == held_out)) begin
        $error("xbar_out dropped or changed before it moved");
        errors++;
      end
      if (held_result_valid && !(result_valid && result_data == held_result)) begin
        $error("result dropped or changed before it moved");
        errors++;
      end
      if (edge_ready && !(scattering && !end_moved)) begin
        $error("edge_ready outside a scatter");
        errors++;
      end
      if (result_valid && !applying) begin
        $error("result_valid outside an apply");
        errors++;
      end
      if (!rank_ce && rank_addr != '0) begin
        $error("rank address moves while the bank is idle");
        errors++;
      end
      if (rank_ce && !commanding) begin
        $error("rank bank enabled while the tile is idle");
        errors++;
      end
      if ((sum0_ren || sum1_ren || sum0_wen || sum1_wen) && !commanding && moved_to_tile == written) begin
        $error("sum bank enabled with no command and no update in flight");
        errors++;
      end
      if (done) begin
        done_pulses++;
      end
    end
    held_out_valid    <= rst_n && xbar_out_valid && !xbar_out_ready;
    held_out          <= {xbar_out_dest, xbar_out_index, xbar_out_value};
    held_result_valid <= rst_n && result_valid && !result_ready;
    held_result       <= result_data;
  end

  // Handshake outputs are 0 in every cycle of reset
  always @(negedge clk) begin
    if (!rst_n && (edge_ready || result_valid || xbar_out_valid || upd_ready)) begin
      $error("handshake output high during reset");
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge, clear of the sampling edge
  task automatic issue_command(input logic [1:0] op);
    @(negedge clk);
    cmd_valid  = 1'b1;
    cmd_op     = op;
    commanding = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic command(input logic [1:0] op, input string name);
    int waited;
    int start_cycle;
    start_cycle = cycle;
    issue_command(op);
    @(posedge clk);
    waited = 0;
    while (!done && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!done) begin
      $error("%s: no done after %0d cycles", name, TIMEOUT);
      errors++;
    end
    @(posedge clk);
    if (done) begin
      $error("%s: done longer than one cycle", name);
      errors++;
    end
    commanding = 1'b0;
    $display("tile_smoke_tb: %s done after %0d cycles", name, cycle - start_cycle - 1);
  endtask

  task automatic drain_updates();
    int waited;
    waited = 0;
    while ((queue.size() > 0 || upd_valid || moved_to_tile != written || update_seen != update_count) &&
           waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    if (moved_to_tile != written || update_seen != update_count) begin
      $error("iteration %0d: %0d of %0d updates seen, %0d moved, %0d written", iteration,
             update_seen, update_count, moved_to_tile, written);
      errors++;
    end
  endtask

  task automatic prepare(input int it, input bit stalls);
    iteration    = it;
    edge_count   = counts[2*it];
    update_count = counts[2*it+1];
    edge_next    = 0;
    update_seen  = 0;
    result_seen  = 0;
    end_moved    = 1'b0;
    heads        = 0;
    out_hold     = 0;
    result_hold  = 0;
    tail_hold    = stalls;
    for (int word = 0; word < edge_count; word++)
      if (edges[it*MAX_WORDS+word][63:62] == 2'b01)
        heads++;
    if (stalls) begin
      edge_valid_percent   = 70;
      out_ready_percent    = 60;
      result_ready_percent = 50;
      upd_gap_percent      = 20;
    end else begin
      edge_valid_percent   = 100;
      out_ready_percent    = 100;
      result_ready_percent = 100;
      upd_gap_percent      = 0;
    end
  endtask

  task automatic scatter_phase(input bit intrude = 1'b0);
    scattering      = 1'b1;
    multiply_cycles = 0;
    // An apply command in mid-scatter must be ignored
    if (intrude) begin
      fork
        begin
          repeat (100) @(negedge clk);
          cmd_valid = 1'b1;
          cmd_op    = OP_APPLY;
          @(negedge clk);
          cmd_valid = 1'b0;
        end
      join_none
    end
    command(OP_SCATTER, $sformatf("scatter %0d (%0d edges)", iteration, update_count));
    scattering = 1'b0;
    if (multiply_cycles > 3 * heads) begin
      $error("iteration %0d: multiplier enabled in %0d cycles for %0d heads", iteration, multiply_cycles, heads);
      errors++;
    end
    if (update_seen != update_count) begin
      $error("iteration %0d: scatter done after %0d of %0d updates", iteration, update_seen, update_count);
      errors++;
    end
    drain_updates();
    check_sums();
  endtask

  task automatic apply_phase();
    applying = 1'b1;
    command(OP_APPLY, $sformatf("apply %0d", iteration));
    applying = 1'b0;
    if (result_seen != 256) begin
      $error("iteration %0d: apply done after %0d of 256 result words", iteration, result_seen);
      errors++;
    end
    if (residual !== residuals[iteration]) begin
      $error("iteration %0d: residual %h, expected %h", iteration, residual, residuals[iteration]);
      errors++;
    end
    repeat (20) @(posedge clk);
    if (residual !== residuals[iteration]) begin
      $error("iteration %0d: residual did not hold", iteration);
      errors++;
    end
  endtask

  // Waits, past the middle of the stream, for a cycle in which the
  // handshake outputs of the running command are high
  task automatic wait_for_traffic(input bit scatter);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (waited < TIMEOUT &&
               !(scatter ? (update_seen > update_count / 2 && edge_ready && xbar_out_valid && upd_ready)
                         : (result_seen > 64 && result_valid)));
    if (waited >= TIMEOUT) begin
      $error("no traffic to reset into");
      errors++;
    end
  endtask

  // Reset asserted at a falling edge: the handshake outputs must drop in
  // that same cycle, before any register has seen the reset
  task automatic reset_now(input string name);
    rst_n = 1'b0;
    #(HALF_PERIOD / 4);
    if (edge_ready || result_valid || xbar_out_valid || upd_ready) begin
      $error("%s: handshake output high in the first cycle of reset", name);
      errors++;
    end
    repeat (64) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    scattering = 1'b0;
    applying   = 1'b0;
    commanding = 1'b0;
    repeat (4) @(posedge clk);
    $display("tile_smoke_tb: reset in mid-%s", name);
  endtask

  // Sum banks against the model before apply, so that an accumulate fault is
  // told apart from an apply fault
  task automatic check_sums();
    logic [63:0] row_word;
    logic [31:0] sum;
    int          mismatches;
    mismatches = 0;
    for (int index = 0; index < 512; index++) begin
      row_word = index[0] ? u_sum1.u_macro.mem[index[8:2]] : u_sum0.u_macro.mem[index[8:2]];
      sum      = index[1] ? row_word[63:32] : row_word[31:0];
      if (sum !== sums[iteration*512+index]) begin
        if (mismatches < 8)
          $error("iteration %0d: sum %0d is %h, expected %h", iteration, index, sum,
                 sums[iteration*512+index]);
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "tile_smoke_tb: +case=DIR is required");
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/counts.hex"}, counts);
    for (int it = 0; it < ITERATIONS; it++) begin
      $readmemh($sformatf("%s/edges%0d.hex", case_dir, it), edges,
                it * MAX_WORDS, it * MAX_WORDS + counts[2*it] - 1);
      $readmemh($sformatf("%s/updates%0d.hex", case_dir, it), updates,
                it * MAX_WORDS, it * MAX_WORDS + counts[2*it+1] - 1);
      $readmemh($sformatf("%s/results%0d.hex", case_dir, it), results, it * 256, it * 256 + 255);
      $readmemh($sformatf("%s/residual%0d.hex", case_dir, it), residuals, it, it);
      $readmemh($sformatf("%s/sums%0d.hex", case_dir, it), sums, it * 512, it * 512 + 511);
    end

    errors        = 0;
    cycle         = 0;
    done_pulses   = 0;
    scattering    = 1'b0;
    applying      = 1'b0;
    commanding    = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    cmd_valid     = 1'b0;
    cmd_op        = '0;
    cfg_init_rank = config_words[0];
    cfg_teleport  = config_words[1];
    cfg_damping   = config_words[2];
    prepare(0, 1'b0);

    // Reset from a random state for the minimum length
    scatter_edges_in_reset = 0;
    apply_edges_in_reset   = 0;
    rst_n = 1'b0;
    repeat (64) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (scatter_edges_in_reset < 60 || apply_edges_in_reset < 60) begin
      $error("gated clocks ran %0d and %0d times in 64 reset cycles", scatter_edges_in_reset,
             apply_edges_in_reset);
      errors++;
    end

    // Two iterations, the first under random stalls on every port and the
    // second at full rate
    command(OP_INIT, "init");
    for (int it = 0; it < ITERATIONS; it++) begin
      prepare(it, it == 0);
      scatter_phase(it == 1);
      apply_phase();
    end

    // Reset in mid-apply
    command(OP_INIT, "init");
    prepare(0, 1'b1);
    scatter_phase();
    applying = 1'b1;
    issue_command(OP_APPLY);
    wait_for_traffic(1'b0);
    reset_now("apply");

    // Reset in mid-scatter
    command(OP_INIT, "init");
    prepare(0, 1'b1);
    scattering = 1'b1;
    issue_command(OP_SCATTER);
    wait_for_traffic(1'b1);
    reset_now("scatter");

    // The first iteration again after both resets
    command(OP_INIT, "init");
    prepare(0, 1'b0);
    scatter_phase();
    apply_phase();

    if (done_pulses != 11) begin
      $error("%0d done pulses, expected 11", done_pulses);
      errors++;
    end

    if (errors == 0)
      $display("tile_smoke_tb: PASS");
    else
      $display("tile_smoke_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
