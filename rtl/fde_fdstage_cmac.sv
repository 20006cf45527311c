// Sum of complex products, rounded half to even and saturated to 14 bits.
module fde_fdstage_cmac #(
  parameter int TERMS = 1,
  parameter int SHIFT = 11
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [2:0]             stage_enable,   // loads of stages 1 to 3, each from a register
  input  logic [TERMS-1:0][13:0] data_re,
  input  logic [TERMS-1:0][13:0] data_im,
  input  logic [TERMS-1:0][11:0] coef_re,
  input  logic [TERMS-1:0][11:0] coef_im,
  output logic signed [13:0]     result_re,
  output logic signed [13:0]     result_im
);

  localparam int PART_W = 20;                      // 14 x 6 bits
  localparam int SUM_W = 26 + $clog2(2 * TERMS);   // exact sum of 2 TERMS products
  localparam int ROUNDED_W = SUM_W - SHIFT + 1;
  localparam logic signed [ROUNDED_W-1:0] ROUNDED_MAX = ROUNDED_W'(8191);
  localparam logic signed [ROUNDED_W-1:0] ROUNDED_MIN = ROUNDED_W'(-8192);

  // Products of a term, in the order re x re, im x im, re x im, im x re
  localparam int RE_RE = 0;
  localparam int IM_IM = 1;
  localparam int RE_IM = 2;
  localparam int IM_RE = 3;

  // ARITHMETIC
  // A 14 x 12 product does not fit one cycle, so the coefficient is split at bit 6
  // and the two 14 x 6 halves are added in the next stage.
  function automatic logic signed [PART_W-1:0] low_part(logic [13:0] data, logic [5:0] coef_low);
    return $signed(data) * $signed({1'b0, coef_low});
  endfunction

  function automatic logic signed [PART_W-1:0] high_part(logic [13:0] data, logic [5:0] coef_high);
    return $signed(data) * $signed(coef_high);
  endfunction

  function automatic logic signed [SUM_W-1:0] whole(logic signed [PART_W-1:0] high, logic signed [PART_W-1:0] low);
    return (SUM_W'(high) <<< 6) + SUM_W'(low);
  endfunction

  function automatic logic signed [13:0] round_saturate(logic signed [SUM_W-1:0] value);
    logic round_up;
    logic signed [ROUNDED_W-1:0] quotient;
    logic signed [ROUNDED_W-1:0] increment;
    logic signed [ROUNDED_W-1:0] rounded;
    round_up = value[SHIFT-1] & (value[SHIFT] | (|value[SHIFT-2:0]));
    quotient = {value[SUM_W-1], value[SUM_W-1:SHIFT]};
    increment = {{(ROUNDED_W-1){1'b0}}, round_up};
    rounded = quotient + increment;
    if (rounded > ROUNDED_MAX) begin
      return ROUNDED_MAX[13:0];
    end
    if (rounded < ROUNDED_MIN) begin
      return ROUNDED_MIN[13:0];
    end
    return rounded[13:0];
  endfunction

  // CLOCK GATES
  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[s]),
      .scan_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // STAGE 1, HALF PRODUCTS
  logic signed [PART_W-1:0] part_low  [TERMS][4];
  logic signed [PART_W-1:0] part_high [TERMS][4];

  always_ff @(posedge stage_clk[0]) begin
    for (int t = 0; t < TERMS; t++) begin
      part_low[t][RE_RE] <= low_part(data_re[t], coef_re[t][5:0]);
      part_low[t][IM_IM] <= low_part(data_im[t], coef_im[t][5:0]);
      part_low[t][RE_IM] <= low_part(data_re[t], coef_im[t][5:0]);
      part_low[t][IM_RE] <= low_part(data_im[t], coef_re[t][5:0]);
      part_high[t][RE_RE] <= high_part(data_re[t], coef_re[t][11:6]);
      part_high[t][IM_IM] <= high_part(data_im[t], coef_im[t][11:6]);
      part_high[t][RE_IM] <= high_part(data_re[t], coef_im[t][11:6]);
      part_high[t][IM_RE] <= high_part(data_im[t], coef_re[t][11:6]);
    end
  end

  // STAGE 2, EXACT SUMS
  logic signed [SUM_W-1:0] sum_re_next;
  logic signed [SUM_W-1:0] sum_im_next;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  always_comb begin
    sum_re_next = '0;
    sum_im_next = '0;
    for (int t = 0; t < TERMS; t++) begin
      sum_re_next = sum_re_next + whole(part_high[t][RE_RE], part_low[t][RE_RE]);
      sum_re_next = sum_re_next - whole(part_high[t][IM_IM], part_low[t][IM_IM]);
      sum_im_next = sum_im_next + whole(part_high[t][RE_IM], part_low[t][RE_IM]);
      sum_im_next = sum_im_next + whole(part_high[t][IM_RE], part_low[t][IM_RE]);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
  end

  // STAGE 3, ROUNDING AND SATURATION
  always_ff @(posedge stage_clk[2]) begin
    result_re <= round_saturate(sum_re);
    result_im <= round_saturate(sum_im);
  end

endmodule
