// Multiplier by the sixteenth roots of unity, built from canonic signed digits with shared terms.
module fde_fft_w16 #(
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic [3:0]         exponent,      // 0, 1, 2, 3, 4, 6 or 9, for the sample at the input
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  // FACTORS
  localparam logic [2:0] ZERO = 3'd0;
  localparam logic [2:0] TIMES_784 = 3'd1;
  localparam logic [2:0] TIMES_1448 = 3'd2;
  localparam logic [2:0] TIMES_1892 = 3'd3;
  localparam logic [2:0] TIMES_2048 = 3'd4;

  typedef struct packed {
    logic signed [24:0] times_784;
    logic signed [24:0] times_1448;
    logic signed [24:0] times_1892;
    logic signed [24:0] times_2048;
  } products_t;

  logic [2:0] real_factor, imag_factor;     // |wr| and |wi|
  logic real_negative, imag_negative;
  products_t re_products, im_products;

  logic signed [24:0] re_real_q, re_imag_q; // |wr| re and |wi| re
  logic signed [24:0] im_real_q, im_imag_q;
  logic real_negative_q, imag_negative_q;
  logic signed [25:0] real_sum, imag_sum;

  // CONSTANT PRODUCTS
  // 1892 = 2^11 - 5 x 2^5 + 2^2, 784 = 3 x 2^8 + 2^4 and 1448 = 2^11 - 5 x 2^7 + 5 x 2^3,
  // so 3x and 5x serve all three constants.
  function automatic products_t constant_products(input logic signed [13:0] value);
    logic signed [24:0] one, three, five;
    one = 25'(value);
    three = (one <<< 2) - one;
    five = (one <<< 2) + one;
    constant_products.times_784 = (three <<< 8) + (one <<< 4);
    constant_products.times_1448 = (one <<< 11) - (five <<< 7) + (five <<< 3);
    constant_products.times_1892 = (one <<< 11) - (five <<< 5) + (one <<< 2);
    constant_products.times_2048 = one <<< 11;
  endfunction

  function automatic logic signed [24:0] pick(input products_t products, input logic [2:0] factor);
    case (factor)
      TIMES_784:  return products.times_784;
      TIMES_1448: return products.times_1448;
      TIMES_1892: return products.times_1892;
      TIMES_2048: return products.times_2048;
      default:    return '0;
    endcase
  endfunction

  // Ones' complement for a subtracted term; its +1 is added with the rounding half.
  function automatic logic signed [25:0] term(input logic signed [24:0] value, input logic negative);
    logic signed [25:0] wide;
    wide = 26'(value);
    return negative ? ~wide : wide;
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
  // W16^e = (wr, wi) with the forward signs; exponent 0 is the plain sample times 2048.
  always_comb
    case (exponent)
      4'd1:    {real_factor, imag_factor, real_negative, imag_negative} = {TIMES_1892, TIMES_784, 1'b0, 1'b1};
      4'd2:    {real_factor, imag_factor, real_negative, imag_negative} = {TIMES_1448, TIMES_1448, 1'b0, 1'b1};
      4'd3:    {real_factor, imag_factor, real_negative, imag_negative} = {TIMES_784, TIMES_1892, 1'b0, 1'b1};
      4'd4:    {real_factor, imag_factor, real_negative, imag_negative} = {ZERO, TIMES_2048, 1'b0, 1'b1};
      4'd6:    {real_factor, imag_factor, real_negative, imag_negative} = {TIMES_1448, TIMES_1448, 1'b1, 1'b1};
      4'd9:    {real_factor, imag_factor, real_negative, imag_negative} = {TIMES_1892, TIMES_784, 1'b1, 1'b0};
      default: {real_factor, imag_factor, real_negative, imag_negative} = {TIMES_2048, ZERO, 1'b0, 1'b0};
    endcase

  assign re_products = constant_products(in_re);
  assign im_products = constant_products(in_im);

  // STAGE 1
  always_ff @(posedge clk) begin
    re_real_q <= pick(re_products, real_factor);
    re_imag_q <= pick(re_products, imag_factor);
    im_real_q <= pick(im_products, real_factor);
    im_imag_q <= pick(im_products, imag_factor);
    real_negative_q <= real_negative;
    imag_negative_q <= imag_negative ^ INVERSE;
  end

  // STAGE 2
  // re wr - im wi and re wi + im wr, with the rounding half and the carries of the complements.
  assign real_sum = term(re_real_q, real_negative_q) + term(im_imag_q, !imag_negative_q)
                  + 26'sd1024 + $signed({24'd0, real_negative_q}) + $signed({24'd0, !imag_negative_q});
  assign imag_sum = term(re_imag_q, imag_negative_q) + term(im_real_q, real_negative_q)
                  + 26'sd1024 + $signed({24'd0, imag_negative_q}) + $signed({24'd0, real_negative_q});

  always_ff @(posedge clk) begin
    out_re <= round_sum(real_sum);
    out_im <= round_sum(imag_sum);
  end

endmodule
