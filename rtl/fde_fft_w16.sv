// Multiplier by the sixteenth roots of unity, built from canonic signed digits with shared terms.
module fde_fft_w16 #(
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic [3:0]         exponent,      // 0, 1, 2, 3, 4, 6 or 9, for the sample of the next cycle
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  // One of these, or none for zero
  typedef struct packed {
    logic times_2048;
    logic times_1892;
    logic times_1448;
    logic times_784;
  } factor_t;

  // Sample times |wr| or |wi|, with a complement flag per digit
  typedef struct packed {
    factor_t    factor;
    logic [2:0] invert;
  } product_t;

  factor_t real_factor, imag_factor;        // |wr| and |wi|
  logic real_negative, imag_negative;

  product_t re_by_real, im_by_imag;         // terms of re wr - im wi
  product_t re_by_imag, im_by_real;         // terms of re wi + im wr
  logic [2:0] real_flips, imag_flips;

  logic [25:0] re_one, re_three, re_five;
  logic [25:0] im_one, im_three, im_five;
  logic [25:0] real_terms [7];
  logic [25:0] imag_terms [7];
  logic [25:0] real_sum, real_carry;
  logic [25:0] imag_sum, imag_carry;
  logic [25:0] real_sum_q, real_carry_q;
  logic [25:0] imag_sum_q, imag_carry_q;

  // DIGITS
  // 1892 = 2^11 - 5 x 2^5 + 2^2, 1448 = 2^11 - 5 x 2^7 + 5 x 2^3 and 784 = 3 x 2^8 + 2^4, so
  // each product is three shifted copies of x, 3x or 5x. The middle digit of 1892 and 1448 is
  // negative.
  function automatic product_t plan(input factor_t factor, input logic negate);
    plan.factor = factor;
    plan.invert = {negate, negate ^ (factor.times_1892 | factor.times_1448), negate};
  endfunction

  // The +1 of each complemented digit goes into the constant word.
  function automatic logic [2:0] flips(input product_t product);
    return 3'(product.invert[0]) + 3'(product.invert[1]) + 3'(product.invert[2]);
  endfunction

  function automatic logic [2:0][25:0] digits(
    input logic [25:0] one,
    input logic [25:0] three,
    input logic [25:0] five,
    input product_t    product
  );
    logic [2:0][25:0] word;
    factor_t f;
    f = product.factor;
    word[0] = ((one << 11) & {26{f.times_2048 | f.times_1892 | f.times_1448}}) | ((three << 8) & {26{f.times_784}});
    word[1] = ((five << 5) & {26{f.times_1892}}) | ((five << 7) & {26{f.times_1448}}) | ((one << 4) & {26{f.times_784}});
    word[2] = ((one << 2) & {26{f.times_1892}}) | ((five << 3) & {26{f.times_1448}});
    for (int k = 0; k < 3; k++)
      word[k] = word[k] ^ {26{product.invert[k]}};
    return word;
  endfunction

  // Drops 11 bits of a sum that already holds the half, ties to even, then saturates.
  function automatic logic signed [13:0] round_sum(input logic signed [25:0] biased);
    logic signed [14:0] quotient;
    quotient = 15'(biased >>> 11);
    if (biased[10:0] == 11'd0)
      quotient[0] = 1'b0;
    if (quotient > 15'sd8191)
      return 14'sd8191;
    if (quotient < -15'sd8192)
      return -14'sd8192;
    return quotient[13:0];
  endfunction

  // EXPONENT DECODE
  // Forward signs of (wr, wi); the inverse uses (wr, -wi). Exponent 0 multiplies by 2048 and
  // passes the sample unchanged. The decode is registered a cycle ahead of its sample.
  always_comb begin
    real_factor = '0;
    imag_factor = '0;
    case (exponent)
      4'd1: begin
        real_factor.times_1892 = 1'b1;
        imag_factor.times_784 = 1'b1;
        {real_negative, imag_negative} = 2'b01;
      end
      4'd2: begin
        real_factor.times_1448 = 1'b1;
        imag_factor.times_1448 = 1'b1;
        {real_negative, imag_negative} = 2'b01;
      end
      4'd3: begin
        real_factor.times_784 = 1'b1;
        imag_factor.times_1892 = 1'b1;
        {real_negative, imag_negative} = 2'b01;
      end
      4'd4: begin
        imag_factor.times_2048 = 1'b1;
        {real_negative, imag_negative} = 2'b01;
      end
      4'd6: begin
        real_factor.times_1448 = 1'b1;
        imag_factor.times_1448 = 1'b1;
        {real_negative, imag_negative} = 2'b11;
      end
      4'd9: begin
        real_factor.times_1892 = 1'b1;
        imag_factor.times_784 = 1'b1;
        {real_negative, imag_negative} = 2'b10;
      end
      default: begin
        real_factor.times_2048 = 1'b1;
        {real_negative, imag_negative} = 2'b00;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    re_by_real <= plan(real_factor, real_negative);
    im_by_imag <= plan(imag_factor, imag_negative == INVERSE);
    re_by_imag <= plan(imag_factor, imag_negative != INVERSE);
    im_by_real <= plan(real_factor, real_negative);
    real_flips <= flips(plan(real_factor, real_negative)) + flips(plan(imag_factor, imag_negative == INVERSE));
    imag_flips <= flips(plan(imag_factor, imag_negative != INVERSE)) + flips(plan(real_factor, real_negative));
  end

  // SHARED TERMS
  assign re_one = 26'(in_re);
  assign re_three = (re_one << 2) - re_one;
  assign re_five = (re_one << 2) + re_one;
  assign im_one = 26'(in_im);
  assign im_three = (im_one << 2) - im_one;
  assign im_five = (im_one << 2) + im_one;

  // STAGE 1, CARRY-SAVE PRODUCTS
  always_comb begin
    logic [2:0][25:0] a, b, c, d;
    a = digits(re_one, re_three, re_five, re_by_real);
    b = digits(im_one, im_three, im_five, im_by_imag);
    c = digits(re_one, re_three, re_five, re_by_imag);
    d = digits(im_one, im_three, im_five, im_by_real);
    for (int k = 0; k < 3; k++) begin
      real_terms[k] = a[k];
      real_terms[3+k] = b[k];
      imag_terms[k] = c[k];
      imag_terms[3+k] = d[k];
    end
    real_terms[6] = {15'd0, 1'b1, 7'd0, real_flips};
    imag_terms[6] = {15'd0, 1'b1, 7'd0, imag_flips};
  end

  fde_fft_csa #(.TERMS(7), .WIDTH(26)) u_real_tree (
    .terms (real_terms),
    .sum   (real_sum),
    .carry (real_carry)
  );

  fde_fft_csa #(.TERMS(7), .WIDTH(26)) u_imag_tree (
    .terms (imag_terms),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // STAGE 2, ADD AND ROUND
  always_ff @(posedge clk) begin
    out_re <= round_sum($signed(real_sum_q + real_carry_q));
    out_im <= round_sum($signed(imag_sum_q + imag_carry_q));
  end

endmodule
