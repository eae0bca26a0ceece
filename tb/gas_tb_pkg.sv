// ----------------------------------------------------------------------------
// gas_tb_pkg.sv : engine bench constants and FP32 addition
// ----------------------------------------------------------------------------
package gas_tb_pkg;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_COMMAND     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_INIT_RANK   = 12'h014;
  localparam logic [11:0] REG_TELEPORT    = 12'h018;
  localparam logic [11:0] REG_DAMPING     = 12'h01C;
  localparam logic [11:0] REG_RESIDUAL    = 12'h020;
  localparam logic [11:0] REG_BIST_RESULT = 12'h024;
  localparam logic [11:0] REG_UPDATES     = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h47A5_0001;

  localparam logic [31:0] IRQ_DONE    = 32'h0000_0001;
  localparam logic [31:0] IRQ_REFUSED = 32'h0000_0002;

  localparam logic [1:0] OP_INIT    = 2'd0;
  localparam logic [1:0] OP_SCATTER = 2'd1;
  localparam logic [1:0] OP_APPLY   = 2'd2;
  localparam logic [1:0] OP_BIST    = 2'd3;

  // ---------------------------------------------------------------------------
  // Case file steps
  // ---------------------------------------------------------------------------
  localparam int STEP_WORDS    = 10;
  localparam int KIND_INIT     = 0;
  localparam int KIND_SCATTER  = 1;
  localparam int KIND_APPLY    = 2;
  localparam int KIND_PROBE    = 3;
  localparam int FLAG_EXACT    = 1;

  localparam logic [63:0] END_WORD = 64'h8000_0000_0000_0000;

  // ---------------------------------------------------------------------------
  // FP32 addition
  // ---------------------------------------------------------------------------
  // Subnormal inputs read as zero. The sum is rounded to nearest even at 24
  // bits with an unbounded exponent, then flushed to zero below 2^-126.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    logic        sign_big;
    logic        sign_small;
    logic [7:0]  exp_big;
    logic [7:0]  exp_small;
    logic [23:0] sig_big;
    logic [23:0] sig_small;
    logic [26:0] aligned;
    logic [27:0] total;
    logic [23:0] kept;
    logic        round_up;
    int          shift;
    int          exponent;

    // zeros and flushed subnormals
    if (a[30:23] == 8'd0 && b[30:23] == 8'd0)
      return {a[31] & b[31], 31'd0};
    if (a[30:23] == 8'd0)
      return b;
    if (b[30:23] == 8'd0)
      return a;

    // larger magnitude first
    if (a[30:0] >= b[30:0]) begin
      {sign_big, exp_big, sig_big[22:0]} = a;
      {sign_small, exp_small, sig_small[22:0]} = b;
    end else begin
      {sign_big, exp_big, sig_big[22:0]} = b;
      {sign_small, exp_small, sig_small[22:0]} = a;
    end
    sig_big[23] = 1'b1;
    sig_small[23] = 1'b1;

    // align with guard, round and sticky bits
    shift = int'(exp_big) - int'(exp_small);
    if (shift > 26) begin
      aligned = 27'd1;
    end else begin
      aligned = {sig_small, 3'b000} >> shift;
      if (({sig_small, 3'b000} & ((27'd1 << shift) - 27'd1)) != 27'd0)
        aligned[0] = 1'b1;
    end

    // add or subtract
    exponent = int'(exp_big);
    if (sign_big == sign_small)
      total = {1'b0, sig_big, 3'b000} + {1'b0, aligned};
    else
      total = {1'b0, sig_big, 3'b000} - {1'b0, aligned};
    if (total == 28'd0)
      return 32'd0;

    // normalize
    if (total[27]) begin
      total = {1'b0, total[27:2], total[1] | total[0]};
      exponent = exponent + 1;
    end
    while (!total[26]) begin
      total = total << 1;
      exponent = exponent - 1;
    end

    // round to nearest even
    kept = total[26:3];
    round_up = total[2] & (total[1] | total[0] | kept[0]);
    if (round_up) begin
      if (kept == 24'hFF_FFFF) begin
        kept = 24'h80_0000;
        exponent = exponent + 1;
      end else begin
        kept = kept + 24'd1;
      end
    end

    // range
    if (exponent < 1)
      return {sign_big, 31'd0};
    if (exponent > 254)
      return {sign_big, 8'hFF, 23'd0};
    return {sign_big, exponent[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_abs(input logic [31:0] a);
    return {1'b0, a[30:0]};
  endfunction

  function automatic logic [31:0] fp32_negate(input logic [31:0] a);
    return {~a[31], a[30:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Residual of one tile
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] tile_residual(input logic [31:0] new_rank [512],
                                                input logic [31:0] old_rank [512]);
    /* verilator no_inline_task */
    logic [31:0] partial [4];
    logic [31:0] change;
    for (int p = 0; p < 4; p++)
      partial[p] = 32'd0;
    for (int i = 0; i < 512; i++) begin
      change = fp32_abs(fp32_add(new_rank[i], fp32_negate(old_rank[i])));
      partial[i % 4] = fp32_add(partial[i % 4], change);
    end
    return fp32_add(fp32_add(partial[0], partial[1]), fp32_add(partial[2], partial[3]));
  endfunction

endpackage
