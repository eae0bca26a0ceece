// ----------------------------------------------------------------------------
// gas_fp_mul.sv : three-stage FP32 multiplier
// ----------------------------------------------------------------------------
module gas_fp_mul (
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // ---------------------------------------------------------------------------
  // Stage 1: unpack, exponent sum, partial products
  // ---------------------------------------------------------------------------
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign exponent_a    = a[30:23];
  assign exponent_b    = b[30:23];
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  // Subnormal operands read as zero
  logic        operand_zero;
  logic signed [9:0] exponent_sum;
  logic [35:0] partial_low;
  logic [35:0] partial_high;

  assign operand_zero = ~(|exponent_a) | ~(|exponent_b);
  assign exponent_sum = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'sd127;
  assign partial_low  = significand_a * significand_b[11:0];
  assign partial_high = significand_a * significand_b[23:12];

  logic        sign_q1;
  logic        zero_q1;
  logic signed [9:0] exponent_q1;
  logic [35:0] partial_low_q;
  logic [35:0] partial_high_q;

  always_ff @(posedge clk) begin
    if (en) begin
      sign_q1        <= a[31] ^ b[31];
      zero_q1        <= operand_zero;
      exponent_q1    <= exponent_sum;
      partial_low_q  <= partial_low;
      partial_high_q <= partial_high;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: partial product sum
  // ---------------------------------------------------------------------------
  logic [47:0] significand_product;

  assign significand_product = {12'd0, partial_low_q} + {partial_high_q, 12'd0};

  logic        sign_q2;
  logic        zero_q2;
  logic signed [9:0] exponent_q2;
  logic [47:0] product_q2;

  always_ff @(posedge clk) begin
    if (en) begin
      sign_q2     <= sign_q1;
      zero_q2     <= zero_q1;
      exponent_q2 <= exponent_q1;
      product_q2  <= significand_product;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalize, round, pack
  // ---------------------------------------------------------------------------
  logic        product_high;
  logic [22:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;

  assign product_high = product_q2[47];
  assign kept         = product_high ? product_q2[46:24] : product_q2[45:23];
  assign guard        = product_high ? product_q2[23] : product_q2[22];
  assign sticky       = product_high ? |product_q2[22:0] : |product_q2[21:0];
  assign round_up     = guard & (kept[0] | sticky);
  assign rounded      = {1'b0, kept} + {23'd0, round_up};

  // Exponent
  // The leading one is implied, so a carry out of the rounded fraction is the
  // carry of the whole significand.
  logic signed [9:0] exponent_result;

  assign exponent_result = exponent_q2 + {9'd0, product_high} + {9'd0, rounded[23]};

  // Pack with flush and overflow
  logic [31:0] product_next;

  always_comb begin
    if (zero_q2 || exponent_result < 10'sd1)
      product_next = {sign_q2, 31'd0};
    else if (exponent_result > 10'sd254)
      product_next = {sign_q2, 8'hFF, 23'd0};
    else
      product_next = {sign_q2, exponent_result[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    if (en)
      product <= product_next;
  end

endmodule
