// ----------------------------------------------------------------------------
// gas_residual_sum.sv : engine residual, tile residuals added in tile order
// ----------------------------------------------------------------------------
module gas_residual_sum
  import gas_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    start,
  input  logic [NUM_TILES-1:0]    mask,
  input  logic [NUM_TILES*32-1:0] residual,

  output logic                    done,
  output logic [31:0]             sum
);

  // Each step selects its operand in phase 0 and holds both adder inputs for
  // phases 1 to 3, so the two-stage sum is taken at the end of phase 3.
  localparam logic [1:0] LAST_PHASE = 2'd3;

  logic                 running_q;
  logic [2:0]           tile_q;
  logic [1:0]           phase_q;
  logic [31:0]          total_q;
  logic [31:0]          operand_q;
  logic                 done_q;
  logic                 adder_enable;
  logic [31:0]          adder_sum;
  logic                 step_clk;

  // ---------------------------------------------------------------------------
  // Step control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        running_q <= 1'b1;
      end else if (running_q && (phase_q == LAST_PHASE) && (tile_q == 3'(NUM_TILES - 1))) begin
        running_q <= 1'b0;
        done_q    <= 1'b1;
      end
    end
  end

  // The operands, the total and the adder move only from the start to the
  // last step, so their clock stops outside the reduction.
  gas_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || running_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      tile_q    <= 3'd0;
      phase_q   <= 2'd0;
      total_q   <= 32'd0;
      operand_q <= 32'd0;
    end else begin
      if (start) begin
        tile_q  <= 3'd0;
        phase_q <= 2'd0;
        total_q <= 32'd0;
      end else if (running_q) begin
        phase_q <= phase_q + 2'd1;

        // A tile outside the mask adds +0, exactly as the specification orders.
        if (phase_q == 2'd0) begin
          if (mask[tile_q])
            operand_q <= residual[32*tile_q +: 32];
          else
            operand_q <= 32'd0;
        end

        if (phase_q == LAST_PHASE) begin
          total_q <= adder_sum;
          tile_q  <= tile_q + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Adder
  // ---------------------------------------------------------------------------
  // The adder has no reset of its own. It is kept enabled during reset, when
  // both operands are zero, so its stages are cleared as well.
  assign adder_enable = running_q | ~rst_n;

  gas_fp_add u_adder (
    .clk (step_clk),
    .en  (adder_enable),
    .a   (total_q),
    .b   (operand_q),
    .sum (adder_sum)
  );

  assign done = done_q;
  assign sum  = total_q;

endmodule
