// General twiddle multiplier after the fourth rank, with its twiddle table.
module fde_fft_w256 #(
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic [7:0]         exponent,      // for the sample that arrives in the next cycle
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  logic [1:0] quadrant;
  logic [5:0] remainder;
  logic upper;
  logic [5:0] step;
  logic [11:0] sine, cosine;
  logic swap;
  logic [11:0] real_magnitude, imag_magnitude;
  logic real_negative, imag_negative;

  logic signed [11:0] twiddle_re, twiddle_im;   // forward (wr, wi)
  logic bypass;

  logic signed [19:0] re_wr_high, re_wr_low;
  logic signed [19:0] re_wi_high, re_wi_low;
  logic signed [19:0] im_wr_high, im_wr_low;
  logic signed [19:0] im_wi_high, im_wi_low;
  logic signed [25:0] re_wr, re_wi, im_wr, im_wi;
  logic signed [25:0] real_sum, imag_sum;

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
  // The octant is mirrored into its quadrant and the quadrant sets the signs. Only exponent 0
  // would need +2048, and it is bypassed, so the twiddles fit 12 bits.
  always_comb begin
    quadrant = exponent[7:6];
    remainder = exponent[5:0];
    upper = remainder > 6'd32;
    step = upper ? 6'(7'd64 - 7'(remainder)) : remainder;
    {sine, cosine} = octant(step);
    swap = quadrant[0] ^ upper;
    real_magnitude = swap ? sine : cosine;
    imag_magnitude = swap ? cosine : sine;
    real_negative = quadrant[1] ^ quadrant[0];
    imag_negative = !quadrant[1];
  end

  always_ff @(posedge clk) begin
    twiddle_re <= real_negative ? -real_magnitude : real_magnitude;
    twiddle_im <= imag_negative ? -imag_magnitude : imag_magnitude;
    bypass <= exponent == 8'd0;
  end

  // STAGE 1
  // Each 14 x 12 product is split at bit 6 of the twiddle. Bypass feeds the sample times 2048
  // through the high part, whose table value is zero in the low bits and wi.
  always_ff @(posedge clk) begin
    re_wr_high <= bypass ? 20'(in_re) <<< 5 : in_re * $signed(twiddle_re[11:6]);
    re_wr_low <= in_re * $signed({1'b0, twiddle_re[5:0]});
    re_wi_high <= in_re * $signed(twiddle_im[11:6]);
    re_wi_low <= in_re * $signed({1'b0, twiddle_im[5:0]});
    im_wr_high <= bypass ? 20'(in_im) <<< 5 : in_im * $signed(twiddle_re[11:6]);
    im_wr_low <= in_im * $signed({1'b0, twiddle_re[5:0]});
    im_wi_high <= in_im * $signed(twiddle_im[11:6]);
    im_wi_low <= in_im * $signed({1'b0, twiddle_im[5:0]});
  end

  // STAGE 2
  // The inverse turns the other way, (wr, -wi), with the same table.
  assign re_wr = (26'(re_wr_high) <<< 6) + 26'(re_wr_low);
  assign re_wi = (26'(re_wi_high) <<< 6) + 26'(re_wi_low);
  assign im_wr = (26'(im_wr_high) <<< 6) + 26'(im_wr_low);
  assign im_wi = (26'(im_wi_high) <<< 6) + 26'(im_wi_low);

  always_ff @(posedge clk)
    if (INVERSE) begin
      real_sum <= re_wr + im_wi + 26'sd1024;
      imag_sum <= im_wr - re_wi + 26'sd1024;
    end else begin
      real_sum <= re_wr - im_wi + 26'sd1024;
      imag_sum <= im_wr + re_wi + 26'sd1024;
    end

  // STAGE 3
  always_ff @(posedge clk) begin
    out_re <= round_sum(real_sum);
    out_im <= round_sum(imag_sum);
  end

endmodule
