// ----------------------------------------------------------------------------
// gas_fp_add.sv : two-stage FP32 adder with leading-zero anticipation
// ----------------------------------------------------------------------------
module gas_fp_add (
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ---------------------------------------------------------------------------
  // Stage 1: unpack, compare, swap, align
  // ---------------------------------------------------------------------------
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign sign_a     = a[31];
  assign sign_b     = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign fraction_a = a[22:0];
  assign fraction_b = b[22:0];

  // Subnormal operands read as zero
  assign significand_a = (|exponent_a) ? {1'b1, fraction_a} : 24'd0;
  assign significand_b = (|exponent_b) ? {1'b1, fraction_b} : 24'd0;

  // Exponent compare
  logic [8:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        a_exponent_smaller;
  logic        exponents_equal;
  logic        b_fraction_larger;
  logic        swap_equal;
  logic        b_larger;

  assign difference_ab      = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba      = exponent_b - exponent_a;
  assign a_exponent_smaller = difference_ab[8];
  assign exponents_equal    = exponent_a == exponent_b;
  assign b_fraction_larger  = fraction_b > fraction_a;
  assign swap_equal         = exponents_equal & b_fraction_larger;
  assign b_larger           = a_exponent_smaller | swap_equal;

  // Alignment shift with sticky
  // The shifter takes the operand of the smaller exponent before the fraction
  // compare is known. With equal exponents nothing shifts, so the late swap
  // below only picks the unshifted other significand. An operand shifted by
  // 26 or more is under a quarter ulp and never changes the rounded sum, so
  // from 32 on it is dropped instead of being kept as sticky.
  logic [7:0]  shift_amount;
  logic [23:0] shift_input;
  logic        shift_out;
  logic [49:0] shift_wide;
  logic [26:0] shifted;

  assign shift_amount = a_exponent_smaller ? difference_ba : difference_ab[7:0];
  assign shift_input  = a_exponent_smaller ? significand_a : significand_b;
  assign shift_out    = |shift_amount[7:5];
  assign shift_wide   = {shift_input, 26'd0} >> shift_amount[4:0];

  always_comb begin
    if (shift_out)
      shifted = 27'd0;
    else
      shifted = {shift_wide[49:24], |shift_wide[23:0]};
  end

  // Swap
  logic        large_sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [26:0] small_aligned;

  assign large_sign        = b_larger ? sign_b : sign_a;
  assign large_exponent    = a_exponent_smaller ? exponent_b : exponent_a;
  assign large_significand = b_larger ? significand_b : significand_a;
  assign small_aligned     = swap_equal ? {significand_a, 3'b000} : shifted;

  // Stage 1 register
  logic        large_sign_q;
  logic        zero_sign_q;
  logic        subtract_q;
  logic [7:0]  large_exponent_q;
  logic [23:0] large_significand_q;
  logic [26:0] small_aligned_q;

  always_ff @(posedge clk) begin
    if (en) begin
      large_sign_q        <= large_sign;
      zero_sign_q         <= sign_a & sign_b;
      subtract_q          <= sign_a ^ sign_b;
      large_exponent_q    <= large_exponent;
      large_significand_q <= large_significand;
      small_aligned_q     <= small_aligned;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: add, round, normalize, pack
  // ---------------------------------------------------------------------------
  // The 28-bit result holds the large significand at bits 26:3 with guard,
  // round and sticky below. It splits into a 25-bit high part, added by the
  // compound adder, and three low bits.

  // Low bits
  logic [2:0]  small_low;
  logic [2:0]  low_sum;
  logic        low_carry;

  assign small_low = small_aligned_q[2:0];
  assign low_sum   = subtract_q ? 3'd0 - small_low : small_low;
  assign low_carry = subtract_q & (small_low == 3'd0);

  // Compound adder
  logic [24:0] high_x;
  logic [24:0] high_y;
  logic [24:0] half_sum;
  logic [24:0] group_generate [6];
  logic [24:0] group_propagate [6];
  logic [24:0] carry_plain;
  logic [24:0] carry_plus;
  logic [24:0] sum_plain;
  logic [24:0] sum_plus;

  assign high_x   = {1'b0, large_significand_q};
  assign high_y   = subtract_q ? ~{1'b0, small_aligned_q[26:3]} : {1'b0, small_aligned_q[26:3]};
  assign half_sum = high_x ^ high_y;

  assign group_generate[0]  = high_x & high_y;
  assign group_propagate[0] = half_sum;

  // Kogge-Stone prefix, one tree for both carry-ins
  for (genvar level = 1; level < 6; level++) begin : g_prefix
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar i = 0; i < 25; i++) begin : g_bit
      if (i >= DISTANCE) begin : g_combine
        assign group_generate[level][i]  = group_generate[level-1][i]
                                         | (group_propagate[level-1][i]
                                            & group_generate[level-1][i-DISTANCE]);
        assign group_propagate[level][i] = group_propagate[level-1][i]
                                         & group_propagate[level-1][i-DISTANCE];
      end else begin : g_pass
        assign group_generate[level][i]  = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  assign carry_plain = {group_generate[5][23:0], 1'b0};
  assign carry_plus  = {group_generate[5][23:0] | group_propagate[5][23:0], 1'b1};
  assign sum_plain   = half_sum ^ carry_plain;
  assign sum_plus    = half_sum ^ carry_plus;

  // Result cases by the position of the leading one
  logic [24:0] high;
  logic        is_zero;
  logic        carry_case;
  logic        normal_case;
  logic        low_case;

  assign high        = low_carry ? sum_plus : sum_plain;
  assign is_zero     = ~(|high) & ~(|low_sum);
  assign carry_case  = high[24];
  assign normal_case = high[24:23] == 2'b01;
  assign low_case    = high[24:22] == 3'b001;

  // Rounding as a select
  // An increment and the low carry never meet: a low carry leaves the guard
  // bit clear. So each case takes sum_plain or sum_plus, and the increment of
  // the carry case falls on an odd sum_plain, where sum_plus is the next step.
  // The carry case never rounds up to a power of two, because the sum is at
  // most 2^28 - 9 and so cannot have 24 ones above a set guard bit.
  logic        round_carry;
  logic        round_normal;
  logic        round_low;
  logic        low_step;
  logic [22:0] fraction_carry;
  logic [22:0] fraction_normal;
  logic [22:0] fraction_low;
  logic        overflow_normal;
  logic        overflow_low;

  assign round_carry  = sum_plain[0] & (sum_plain[1] | (|low_sum));
  assign round_normal = low_sum[2] & (sum_plain[0] | (|low_sum[1:0]));
  assign round_low    = low_sum[1] & (low_sum[2] | low_sum[0]);
  assign low_step     = low_carry | (low_sum[2] & round_low);

  assign fraction_carry  = round_carry ? sum_plus[23:1] : sum_plain[23:1];
  assign fraction_normal = (low_carry | round_normal) ? sum_plus[22:0] : sum_plain[22:0];
  assign fraction_low    = {low_step ? sum_plus[21:0] : sum_plain[21:0], low_sum[2] ^ round_low};

  assign overflow_normal = round_normal & sum_plus[24];
  assign overflow_low    = low_sum[2] & round_low & sum_plus[23];

  // Leading-zero anticipation
  // A near result comes only from a subtraction with an exponent gap of 0 or
  // 1, so it is exact and its two lowest bits are zero. Each signed digit
  // x - y flags its position unless it is zero or followed by a -1. The
  // leading flag is at the leading one or one above it.
  logic [25:1] near_x;
  logic [25:1] near_y;
  logic [25:2] digit_nonzero;
  logic [24:1] digit_negative;
  logic [25:2] leading_flag;
  logic [4:0]  flag_zeros;

  assign near_x         = {large_significand_q[22:0], 2'b00};
  assign near_y         = small_aligned_q[25:1];
  assign digit_nonzero  = near_x[25:2] ^ near_y[25:2];
  assign digit_negative = ~near_x[24:1] & near_y[24:1];
  assign leading_flag   = digit_nonzero & ~digit_negative;

  always_comb begin
    flag_zeros = 5'd0;
    for (int i = 2; i <= 25; i++) begin
      if (leading_flag[i])
        flag_zeros = 5'(25 - i);
    end
  end

  // Normalization shift
  logic [23:0] near_value;
  logic [23:0] near_shifted;
  logic        near_corrected;
  logic [22:0] fraction_near;

  assign near_value     = {high[22:0], low_sum[2]};
  assign near_shifted   = near_value << flag_zeros;
  assign near_corrected = ~near_shifted[23];
  assign fraction_near  = near_corrected ? {near_shifted[21:0], 1'b0} : near_shifted[22:0];

  // Exponent
  logic signed [9:0] exponent_base;
  logic signed [9:0] exponent_carry;
  logic signed [9:0] exponent_normal;
  logic signed [9:0] exponent_low;
  logic signed [9:0] exponent_near;
  logic signed [9:0] exponent_result;

  assign exponent_base   = {2'b00, large_exponent_q};
  assign exponent_carry  = exponent_base + 10'sd1;
  assign exponent_normal = exponent_base + (overflow_normal ? 10'sd1 : 10'sd0);
  assign exponent_low    = exponent_base - (overflow_low ? 10'sd0 : 10'sd1);
  assign exponent_near   = exponent_base - {5'd0, flag_zeros} - (near_corrected ? 10'sd2 : 10'sd1);

  logic [22:0] fraction_result;

  always_comb begin
    if (carry_case) begin
      fraction_result = fraction_carry;
      exponent_result = exponent_carry;
    end else if (normal_case) begin
      fraction_result = fraction_normal;
      exponent_result = exponent_normal;
    end else if (low_case) begin
      fraction_result = fraction_low;
      exponent_result = exponent_low;
    end else begin
      fraction_result = fraction_near;
      exponent_result = exponent_near;
    end
  end

  // Pack with flush and overflow
  logic [31:0] sum_next;

  always_comb begin
    if (is_zero)
      sum_next = {zero_sign_q, 31'd0};
    else if (exponent_result < 10'sd1)
      sum_next = {large_sign_q, 31'd0};
    else if (exponent_result > 10'sd254)
      sum_next = {large_sign_q, 8'hFF, 23'd0};
    else
      sum_next = {large_sign_q, exponent_result[7:0], fraction_result};
  end

  always_ff @(posedge clk) begin
    if (en)
      sum <= sum_next;
  end

endmodule
