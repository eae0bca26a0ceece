// ----------------------------------------------------------------------------
// gas_phase_ctrl.sv : command sequencing, done collection and update count
// ----------------------------------------------------------------------------
module gas_phase_ctrl
  import gas_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Command from the APB side
  input  logic                 command_event,
  input  logic [1:0]           command_op,
  input  logic [NUM_TILES-1:0] command_mask,
  input  logic [31:0]          command_init_rank,
  input  logic [31:0]          command_teleport,
  input  logic [31:0]          command_damping,

  // Tile commands, toward the band registers
  output logic [NUM_TILES-1:0] tile_start,
  output logic [1:0]           tile_op,
  output logic [NUM_TILES-1:0] tile_mask,
  output logic [31:0]          cfg_init_rank,
  output logic [31:0]          cfg_teleport,
  output logic [31:0]          cfg_damping,
  output logic                 cfg_load,
  output logic                 apply_busy,

  // Tile returns, from the band registers
  input  logic [NUM_TILES-1:0] tile_done,
  input  logic [NUM_TILES-1:0] update_moved,
  input  logic [NUM_TILES-1:0] update_written,
  input  logic                 result_busy,

  // Residual reduction
  output logic                 residual_start,
  input  logic                 residual_done,
  input  logic [31:0]          residual_value,

  // Memory BIST
  output logic                 bist_start,
  input  logic                 bist_done,
  input  logic [23:0]          bist_fail,

  // Completion
  output logic                 completion_event,
  output logic [1:0]           completion_op,
  output logic [31:0]          completion_value,
  output logic                 core_busy
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_SETTLE,
    STATE_DRAIN,
    STATE_REDUCE,
    STATE_BIST,
    STATE_FINISH
  } state_t;

  // A move reaches the low halves of the totals three cycles after it
  // happens, a carry the high halves one cycle later, and the comparison one
  // more. A done reaches the state machine two cycles after its pulse, and
  // STATE_SETTLE waits out the difference.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  state_t               state_q;
  logic [1:0]           op_q;
  logic [NUM_TILES-1:0] mask_q;
  logic [31:0]          init_rank_q;
  logic [31:0]          teleport_q;
  logic [31:0]          damping_q;
  logic [NUM_TILES-1:0] start_q;
  logic [NUM_TILES-1:0] done_seen_q;
  logic                 all_done;
  logic [1:0]           settle_q;
  logic                 busy_q;
  logic [31:0]          value_q;
  logic                 accept;
  logic                 count_clear;
  logic                 count_active;
  logic                 value_load;
  logic                 capture_clk;
  logic                 count_clk;
  logic                 value_clk;

  logic [3:0]           moved_count;
  logic [3:0]           written_count;
  logic [3:0]           moved_count_q;
  logic [3:0]           written_count_q;
  logic [16:0]          moved_low_sum;
  logic [16:0]          written_low_sum;
  logic [15:0]          moved_low_q;
  logic [15:0]          moved_high_q;
  logic                 moved_carry_q;
  logic [15:0]          written_low_q;
  logic [15:0]          written_high_q;
  logic                 written_carry_q;
  logic                 totals_equal_q;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------
  // The settings are copied at the start, so the command keeps them through
  // an APB reset. The command's fields come from the other clock and are used
  // only by these capture registers.
  assign accept      = command_event & (state_q == STATE_IDLE);
  assign count_clear = (state_q == STATE_ISSUE) & (op_q == OP_SCATTER);

  gas_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      op_q        <= OP_INIT;
      mask_q      <= '0;
      init_rank_q <= 32'd0;
      teleport_q  <= 32'd0;
      damping_q   <= 32'd0;
    end else if (accept) begin
      op_q        <= command_op;
      mask_q      <= command_mask;
      init_rank_q <= command_init_rank;
      teleport_q  <= command_teleport;
      damping_q   <= command_damping;
    end
  end

  assign tile_op       = op_q;
  assign tile_mask     = mask_q;
  assign cfg_init_rank = init_rank_q;
  assign cfg_teleport  = teleport_q;
  assign cfg_damping   = damping_q;

  // The settings change only at an accepted command, so the band copies
  // need to load only in the cycle after it.
  assign cfg_load   = (state_q == STATE_ISSUE);
  assign apply_busy = busy_q & (op_q == OP_APPLY);

  // ---------------------------------------------------------------------------
  // Done collection
  // ---------------------------------------------------------------------------
  assign all_done = &(done_seen_q | ~mask_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_seen_q <= '0;
    else if (accept)
      done_seen_q <= '0;
    else
      done_seen_q <= done_seen_q | tile_done;
  end

  // ---------------------------------------------------------------------------
  // Update count
  // ---------------------------------------------------------------------------
  always_comb begin
    moved_count   = 4'd0;
    written_count = 4'd0;
    for (int t = 0; t < NUM_TILES; t++) begin
      moved_count   = moved_count + 4'(update_moved[t]);
      written_count = written_count + 4'(update_written[t]);
    end
  end

  // Each total is kept as two 16-bit halves with the carry between them
  // registered, so no adder spans 32 bits in one cycle. The totals count as
  // equal only while neither carry is pending.
  assign moved_low_sum   = {1'b0, moved_low_q} + 17'(moved_count_q);
  assign written_low_sum = {1'b0, written_low_q} + 17'(written_count_q);

  // With no count, carry or clear pending, every total keeps its value, so
  // the totals stop. The comparison stays on the free clock, because it
  // settles one cycle after the last change.
  assign count_active = (|update_moved) | (|update_written) | (|moved_count_q) | (|written_count_q) |
                        moved_carry_q | written_carry_q | count_clear;

  gas_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      moved_count_q   <= 4'd0;
      written_count_q <= 4'd0;
      moved_low_q     <= 16'd0;
      moved_high_q    <= 16'd0;
      moved_carry_q   <= 1'b0;
      written_low_q   <= 16'd0;
      written_high_q  <= 16'd0;
      written_carry_q <= 1'b0;
    end else begin
      moved_count_q   <= moved_count;
      written_count_q <= written_count;
      if (count_clear) begin
        moved_low_q     <= 16'd0;
        moved_high_q    <= 16'd0;
        moved_carry_q   <= 1'b0;
        written_low_q   <= 16'd0;
        written_high_q  <= 16'd0;
        written_carry_q <= 1'b0;
      end else begin
        moved_low_q     <= moved_low_sum[15:0];
        moved_carry_q   <= moved_low_sum[16];
        moved_high_q    <= moved_high_q + 16'(moved_carry_q);
        written_low_q   <= written_low_sum[15:0];
        written_carry_q <= written_low_sum[16];
        written_high_q  <= written_high_q + 16'(written_carry_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      totals_equal_q <= 1'b1;
    else
      totals_equal_q <= (moved_low_q == written_low_q) && (moved_high_q == written_high_q) &&
                        !moved_carry_q && !written_carry_q;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= STATE_IDLE;
      start_q  <= '0;
      settle_q <= 2'd0;
      busy_q   <= 1'b0;
    end else begin
      start_q <= '0;

      case (state_q)
        STATE_IDLE: begin
          if (accept) begin
            busy_q  <= 1'b1;
            state_q <= STATE_ISSUE;
          end
        end

        STATE_ISSUE: begin
          if (op_q == OP_BIST) begin
            state_q <= STATE_BIST;
          end else begin
            start_q <= mask_q;
            state_q <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (all_done) begin
            settle_q <= SETTLE_CYCLES;
            if (op_q == OP_SCATTER)
              state_q <= STATE_SETTLE;
            else if (op_q == OP_APPLY)
              state_q <= STATE_DRAIN;
            else
              state_q <= STATE_FINISH;
          end
        end

        STATE_SETTLE: begin
          if (settle_q != 2'd0) begin
            settle_q <= settle_q - 2'd1;
          end else if (totals_equal_q) begin
            state_q <= STATE_FINISH;
          end
        end

        STATE_DRAIN: begin
          if (!result_busy)
            state_q <= STATE_REDUCE;
        end

        STATE_REDUCE: begin
          if (residual_done)
            state_q <= STATE_FINISH;
        end

        STATE_BIST: begin
          if (bist_done)
            state_q <= STATE_FINISH;
        end

        STATE_FINISH: begin
          busy_q  <= 1'b0;
          state_q <= STATE_IDLE;
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Completion value
  // ---------------------------------------------------------------------------
  assign value_load = accept | (state_q == STATE_SETTLE) | (state_q == STATE_REDUCE) | (state_q == STATE_BIST);

  gas_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (!rst_n)
      value_q <= 32'd0;
    else if (accept)
      value_q <= 32'd0;
    else if ((state_q == STATE_SETTLE) && (settle_q == 2'd0) && totals_equal_q)
      value_q <= {written_high_q, written_low_q};
    else if ((state_q == STATE_REDUCE) && residual_done)
      value_q <= residual_value;
    else if ((state_q == STATE_BIST) && bist_done)
      value_q <= {1'b1, 7'd0, bist_fail};
  end

  assign tile_start     = start_q;
  assign residual_start = (state_q == STATE_DRAIN) & ~result_busy;
  assign bist_start     = (state_q == STATE_ISSUE) & (op_q == OP_BIST);

  // The busy level falls at the edge where the completion toggle flips.
  assign completion_event = (state_q == STATE_FINISH);
  assign completion_op    = op_q;
  assign completion_value = value_q;
  assign core_busy        = busy_q;

endmodule
