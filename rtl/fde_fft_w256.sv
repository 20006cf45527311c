// General twiddle multiplier after the fourth rank, with its twiddle table.
module fde_fft_w256 #(
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic [7:0]         exponent,      // for the sample that arrives two cycles later
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  // Radix-4 digits, each -2 to 2
  typedef struct packed {
    logic [6:0] one;
    logic [6:0] two;
    logic [6:0] negative;
  } digits_t;

  logic [5:0] step;
  logic swap;
  logic real_negative, imag_negative;

  logic [5:0] step_q;
  logic swap_q;
  logic real_negative_q, imag_negative_q;
  logic [11:0] sine, cosine;
  logic [11:0] real_magnitude, imag_magnitude;

  digits_t wr_digits;                       // wr
  digits_t wi_digits;                       // -wi forward, wi inverse
  logic [13:0] real_correction, imag_correction;

  logic [25:0] real_terms [15];
  logic [25:0] imag_terms [15];
  logic [25:0] real_sum, real_carry;
  logic [25:0] imag_sum, imag_carry;
  logic [25:0] real_sum_q, real_carry_q;
  logic [25:0] imag_sum_q, imag_carry_q;

  // {sin, cos} x 2048 over one octant, steps of 2 pi / 256
  function automatic logic [23:0] octant(input logic [5:0] index);
    case (index)
      6'd0:  return {12'd0, 12'd2048};
      6'd1:  return {12'd50, 12'd2047};
      6'd2:  return {12'd100, 12'd2046};
      6'd3:  return {12'd151, 12'd2042};
      6'd4:  return {12'd201, 12'd2038};
      6'd5:  return {12'd251, 12'd2033};
      6'd6:  return {12'd301, 12'd2026};
      6'd7:  return {12'd350, 12'd2018};
      6'd8:  return {12'd400, 12'd2009};
      6'd9:  return {12'd449, 12'd1998};
      6'd10: return {12'd498, 12'd1987};
      6'd11: return {12'd546, 12'd1974};
      6'd12: return {12'd595, 12'd1960};
      6'd13: return {12'd642, 12'd1945};
      6'd14: return {12'd690, 12'd1928};
      6'd15: return {12'd737, 12'd1911};
      6'd16: return {12'd784, 12'd1892};
      6'd17: return {12'd830, 12'd1872};
      6'd18: return {12'd876, 12'd1851};
      6'd19: return {12'd921, 12'd1829};
      6'd20: return {12'd965, 12'd1806};
      6'd21: return {12'd1009, 12'd1782};
      6'd22: return {12'd1053, 12'd1757};
      6'd23: return {12'd1096, 12'd1730};
      6'd24: return {12'd1138, 12'd1703};
      6'd25: return {12'd1179, 12'd1674};
      6'd26: return {12'd1220, 12'd1645};
      6'd27: return {12'd1260, 12'd1615};
      6'd28: return {12'd1299, 12'd1583};
      6'd29: return {12'd1338, 12'd1551};
      6'd30: return {12'd1375, 12'd1517};
      6'd31: return {12'd1412, 12'd1483};
      6'd32: return {12'd1448, 12'd1448};
      default: return 24'd0;
    endcase
  endfunction

  // Booth recoding of a magnitude up to 2048
  function automatic digits_t recode(input logic [11:0] magnitude, input logic negate);
    logic [14:0] bits;
    bits = {2'b00, magnitude, 1'b0};
    for (int k = 0; k < 7; k++) begin
      recode.one[k] = bits[2*k+1] ^ bits[2*k];
      recode.two[k] = (bits[2*k+2] & !bits[2*k+1] & !bits[2*k]) | (!bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      recode.negative[k] = bits[2*k+2] ^ negate;
    end
  endfunction

  // A negative digit takes the complement of its multiple, and its +1 goes into the constant word.
  function automatic logic [13:0] ones(input digits_t digits);
    logic [13:0] word;
    word = '0;
    for (int k = 0; k < 7; k++)
      word[2*k] = digits.negative[k];
    return word;
  endfunction

  function automatic digits_t opposite(input digits_t digits);
    opposite = digits;
    opposite.negative = ~digits.negative;
  endfunction

  function automatic logic [6:0][25:0] partials(input logic signed [13:0] value, input digits_t digits);
    logic [25:0] single;
    logic [25:0] double;
    logic [25:0] multiple;
    single = 26'(value);
    double = single << 1;
    for (int k = 0; k < 7; k++) begin
      multiple = (single & {26{digits.one[k]}}) | (double & {26{digits.two[k]}});
      partials[k] = (multiple ^ {26{digits.negative[k]}}) << (2 * k);
    end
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

  // TWIDDLE TABLE
  // Octant fold, lookup and recoding take the two cycles before the sample. Magnitudes go up to
  // 2048, so exponent 0 multiplies by 2048 and passes the sample unchanged.
  always_comb begin
    step = exponent[5:0] > 6'd32 ? 6'(7'd64 - 7'(exponent[5:0])) : exponent[5:0];
    swap = exponent[6] ^ (exponent[5:0] > 6'd32);
    real_negative = exponent[7] ^ exponent[6];
    imag_negative = !exponent[7];
  end

  always_ff @(posedge clk) begin
    step_q <= step;
    swap_q <= swap;
    real_negative_q <= real_negative;
    imag_negative_q <= imag_negative;
  end

  always_comb begin
    {sine, cosine} = octant(step_q);
    real_magnitude = swap_q ? sine : cosine;
    imag_magnitude = swap_q ? cosine : sine;
  end

  // re wr - im wi and re wi + im wr forward, re wr + im wi and im wr - re wi inverse
  always_ff @(posedge clk) begin
    wr_digits <= recode(real_magnitude, real_negative_q);
    wi_digits <= recode(imag_magnitude, imag_negative_q == INVERSE);
    real_correction <= 14'd1024 + ones(recode(real_magnitude, real_negative_q))
                     + ones(recode(imag_magnitude, imag_negative_q == INVERSE));
    imag_correction <= 14'd1024 + ones(recode(imag_magnitude, imag_negative_q != INVERSE))
                     + ones(recode(real_magnitude, real_negative_q));
  end

  // STAGE 1, CARRY-SAVE PRODUCTS
  always_comb begin
    logic [6:0][25:0] a, b, c, d;
    a = partials(in_re, wr_digits);
    b = partials(in_im, wi_digits);
    c = partials(in_re, opposite(wi_digits));
    d = partials(in_im, wr_digits);
    for (int k = 0; k < 7; k++) begin
      real_terms[k] = a[k];
      real_terms[7+k] = b[k];
      imag_terms[k] = c[k];
      imag_terms[7+k] = d[k];
    end
    real_terms[14] = 26'(real_correction);
    imag_terms[14] = 26'(imag_correction);
  end

  fde_fft_csa #(.TERMS(15), .WIDTH(26)) u_real_tree (
    .terms (real_terms),
    .sum   (real_sum),
    .carry (real_carry)
  );

  fde_fft_csa #(.TERMS(15), .WIDTH(26)) u_imag_tree (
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
