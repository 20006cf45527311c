// Wiener interpolation of the residual phases and forming of the second-pass taps.
module fde_wiener
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] theta_load,              // from the CORDIC, one per segment
  input  logic [ANGLE_W-1:0] theta,
  input  logic c0_load,
  input  logic signed [COEF_W-1:0] c0_re,
  input  logic signed [COEF_W-1:0] c0_im,

  input  logic [1:0][32*PKT_WIENER_WORDS-1:0] wiener,
  input  logic est_set,
  input  logic [ANGLE_W-1:0] phi_1,

  output logic [ANGLE_W-1:0] phi_2,
  output logic rotate_request,                // phi_2 is loaded
  output logic [23:0] p2_c0,
  output logic [23:0] p2_cm,
  output logic [23:0] p2_cp
);

  localparam int PRODUCT_W = ANGLE_W + COEF_W;
  localparam int SUM_W = PRODUCT_W + 3;       // eight products
  localparam int WIENER_STEPS = 40;
  localparam int LAST_STEP = WIENER_STEPS + 7;

  // Rounding of a finished sum
  typedef enum logic [1:0] {
    ROUND_MEAN,                               // sat16(rhe(sum, 11))
    ROUND_DFT,                                // sat12(rhe(sum, 16))
    ROUND_TAP                                 // sat12(rhe(sum, 11))
  } round_t;

  typedef enum logic [3:0] {
    DEST_PHI2,
    DEST_DMR,
    DEST_DMI,
    DEST_DPR,
    DEST_DPI,
    DEST_CM_RE,
    DEST_CM_IM,
    DEST_CP_RE,
    DEST_CP_IM
  } dest_t;

  localparam int DESTS = 9;

  // THETA STORE
  logic [7:0][ANGLE_W-1:0] thetas;

  for (genvar s = 0; s < 8; s++) begin : g_theta
    logic theta_clock;
    logic [ANGLE_W-1:0] value;

    clock_gate u_gate (.clk, .enable(theta_load[s]), .scan_en, .gclk(theta_clock));

    always_ff @(posedge theta_clock)
      value <= theta;

    assign thetas[s] = value;
  end

  // CENTRE TAP
  logic c0_clock;

  clock_gate u_gate_c0 (.clk, .enable(c0_load), .scan_en, .gclk(c0_clock));

  always_ff @(posedge c0_clock)
    p2_c0 <= {c0_im, c0_re};

  logic signed [COEF_W-1:0] c0_tap_re;
  logic signed [COEF_W-1:0] c0_tap_im;

  assign c0_tap_re = p2_c0[COEF_W-1:0];
  assign c0_tap_im = p2_c0[2*COEF_W-1:COEF_W];

  // SEQUENCER
  // Steps 0 to 39 take the 40 Wiener sums in the order of the coefficients, steps 40 to 47
  // the two side taps once D(-1), D(+1) and c0 are known.
  logic issue_valid;
  logic [5:0] issue_step;
  logic waiting;
  logic c0_ready;
  logic d_ready;
  logic [DESTS-1:0] dest_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_step <= '0;
      waiting <= 1'b0;
      c0_ready <= 1'b0;
      d_ready <= 1'b0;
    end else begin
      if (theta_load[7]) begin
        issue_valid <= 1'b1;
        issue_step <= '0;
        waiting <= 1'b0;
        c0_ready <= 1'b0;
        d_ready <= 1'b0;
      end else begin
        if (c0_load)
          c0_ready <= 1'b1;
        if (dest_load[DEST_DPI])
          d_ready <= 1'b1;
        if (issue_valid) begin
          issue_step <= issue_step + 6'd1;
          if (issue_step == 6'(WIENER_STEPS - 1)) begin
            issue_valid <= 1'b0;
            waiting <= 1'b1;
          end
          if (issue_step == 6'(LAST_STEP))
            issue_valid <= 1'b0;
        end else if (waiting && c0_ready && d_ready) begin
          issue_valid <= 1'b1;
          waiting <= 1'b0;
        end
      end
    end
  end

  // OPERANDS
  logic [1:0][4:0][7:0][COEF_W-1:0] coefficients;   // a, bmr, bmi, bpr, bpi by segment
  logic [7:0][COEF_W-1:0] group;

  assign coefficients = wiener;

  logic operand_clock;
  logic operand_valid;
  logic signed [ANGLE_W-1:0] operand_a;
  logic signed [COEF_W-1:0] operand_b;
  logic operand_start;
  logic operand_last;
  logic operand_subtract;
  round_t operand_round;
  dest_t operand_dest;
  logic [2:0] segment;
  logic [2:0] term;
  logic side_tap;
  logic [1:0][COEF_W-1:0] d_re;              // D(-1), D(+1)
  logic [1:0][COEF_W-1:0] d_im;

  assign segment = issue_step[2:0];
  assign term = issue_step[5:3];
  assign side_tap = term == 3'd5;

  always_comb begin
    case (term)
      3'd0: group = coefficients[est_set][0];
      3'd1: group = coefficients[est_set][1];
      3'd2: group = coefficients[est_set][2];
      3'd3: group = coefficients[est_set][3];
      default: group = coefficients[est_set][4];
    endcase
  end

  clock_gate u_gate_operand (.clk, .enable(issue_valid), .scan_en, .gclk(operand_clock));

  // A side tap takes c0r Dr - c0i Di, then c0r Di + c0i Dr, first for D(-1), then for D(+1).
  always_ff @(posedge operand_clock) begin
    if (side_tap) begin
      operand_a <= ANGLE_W'(segment[0] ? c0_tap_im : c0_tap_re);
      operand_b <= (segment[0] ^ segment[1]) ? d_im[segment[2]] : d_re[segment[2]];
      operand_start <= !segment[0];
      operand_last <= segment[0];
      operand_subtract <= segment[0] && !segment[1];
      operand_round <= ROUND_TAP;
      case (segment[2:1])
        2'd0: operand_dest <= DEST_CM_IM;
        2'd1: operand_dest <= DEST_CM_RE;
        2'd2: operand_dest <= DEST_CP_IM;
        default: operand_dest <= DEST_CP_RE;
      endcase
    end else begin
      operand_a <= thetas[segment];
      operand_b <= group[segment];
      operand_start <= segment == 3'd0;
      operand_last <= segment == 3'd7;
      operand_subtract <= 1'b0;
      operand_round <= term == 3'd0 ? ROUND_MEAN : ROUND_DFT;
      operand_dest <= dest_t'(term);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue_valid;
  end

  // PARTIAL PRODUCTS
  // The 16 x 12 product is split at bit 6 of the coefficient to take two stages.
  logic product_clock;
  logic product_valid;
  logic signed [ANGLE_W+6:0] product_low;
  logic signed [ANGLE_W+6:0] product_high;
  logic product_start;
  logic product_last;
  logic product_subtract;
  round_t product_round;
  dest_t product_dest;

  clock_gate u_gate_product (.clk, .enable(operand_valid), .scan_en, .gclk(product_clock));

  always_ff @(posedge product_clock) begin
    product_low <= operand_a * $signed({1'b0, operand_b[5:0]});
    product_high <= operand_a * $signed(operand_b[COEF_W-1:6]);
    product_start <= operand_start;
    product_last <= operand_last;
    product_subtract <= operand_subtract;
    product_round <= operand_round;
    product_dest <= operand_dest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  // ACCUMULATOR
  logic sum_clock;
  logic sum_last;
  logic signed [SUM_W-1:0] sum;
  logic signed [SUM_W-1:0] product;
  logic signed [SUM_W-1:0] sum_base;
  round_t sum_round;
  dest_t sum_dest;

  assign product = (SUM_W'(product_high) <<< 6) + SUM_W'(product_low);
  assign sum_base = product_start ? '0 : sum;

  clock_gate u_gate_sum (.clk, .enable(product_valid), .scan_en, .gclk(sum_clock));

  always_ff @(posedge sum_clock) begin
    sum <= product_subtract ? sum_base - product : sum_base + product;
    sum_round <= product_round;
    sum_dest <= product_dest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_last <= 1'b0;
    else
      sum_last <= product_valid && product_last;
  end

  // ROUNDING
  logic result_clock;
  logic signed [ANGLE_W-1:0] result;
  logic signed [SUM_W-12:0] rounded;
  logic signed [ANGLE_W-1:0] limited;

  always_comb begin
    if (sum_round == ROUND_DFT)
      rounded = (SUM_W-11)'(sum >>> 16) + (SUM_W-11)'({sum[15] & (sum[16] | (|sum[14:0]))});
    else
      rounded = (SUM_W-11)'(sum >>> 11) + (SUM_W-11)'({sum[10] & (sum[11] | (|sum[9:0]))});
    if (sum_round == ROUND_MEAN) begin
      if (rounded > (SUM_W-11)'(32767))
        limited = 16'sh7fff;
      else if (rounded < -(SUM_W-11)'(32768))
        limited = 16'sh8000;
      else
        limited = rounded[ANGLE_W-1:0];
    end else begin
      if (rounded > (SUM_W-11)'(2047))
        limited = 16'sd2047;
      else if (rounded < -(SUM_W-11)'(2048))
        limited = -16'sd2048;
      else
        limited = rounded[ANGLE_W-1:0];
    end
  end

  clock_gate u_gate_result (.clk, .enable(sum_last), .scan_en, .gclk(result_clock));

  always_ff @(posedge result_clock)
    result <= limited;

  always_ff @(posedge clk) begin
    if (!rst_n)
      dest_load <= '0;
    else
      for (int d = 0; d < DESTS; d++)
        dest_load[d] <= sum_last && sum_dest == dest_t'(d);
  end

  // DESTINATIONS
  logic phase_clock;
  logic signed [COEF_W-1:0] tap;
  logic signed [COEF_W-1:0] tap_negated;
  logic [DESTS-1:1][COEF_W-1:0] destination;

  clock_gate u_gate_phase (.clk, .enable(dest_load[DEST_PHI2]), .scan_en, .gclk(phase_clock));

  always_ff @(posedge phase_clock)
    phi_2 <= phi_1 + result;

  // -j P swaps the parts and negates the real part, which can saturate.
  assign tap = result[COEF_W-1:0];
  assign tap_negated = tap == -12'sd2048 ? 12'sd2047 : -tap;

  for (genvar d = int'(DEST_DMR); d < DESTS; d++) begin : g_dest
    logic dest_clock;
    logic signed [COEF_W-1:0] value;

    clock_gate u_gate (.clk, .enable(dest_load[d]), .scan_en, .gclk(dest_clock));

    always_ff @(posedge dest_clock)
      value <= (d == int'(DEST_CM_IM) || d == int'(DEST_CP_IM)) ? tap_negated : tap;

    assign destination[d] = value;
  end

  assign d_re[0] = destination[DEST_DMR];
  assign d_im[0] = destination[DEST_DMI];
  assign d_re[1] = destination[DEST_DPR];
  assign d_im[1] = destination[DEST_DPI];
  assign p2_cm = {destination[DEST_CM_IM], destination[DEST_CM_RE]};
  assign p2_cp = {destination[DEST_CP_IM], destination[DEST_CP_RE]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotate_request <= 1'b0;
    else
      rotate_request <= dest_load[DEST_PHI2];
  end

  // ASSERTIONS
  no_overlapping_estimates: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    theta_load[7] |-> !issue_valid && !waiting);

endmodule
