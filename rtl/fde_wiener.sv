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
  localparam int SUMS = 2 * ICI_TAPS - 1;     // M, then Dr and Di of each side tap
  localparam int WIENER_STEPS = 8 * SUMS;
  localparam int SIDE_STEPS = 4 * (ICI_TAPS - 1);
  localparam int LAST_STEP = WIENER_STEPS + SIDE_STEPS - 1;
  localparam int STEP_W = $clog2(LAST_STEP + 1);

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

  // Destinations that the tap count uses, by dest_t. Two taps use only bin +1.
  localparam logic [DESTS-1:0] DEST_USED = ICI_TAPS == 3 ? 9'h1FF : ICI_TAPS == 2 ? 9'h199 : 9'h001;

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

  // SEQUENCER
  // The Wiener sums take eight steps each in the order of the coefficients, and the side taps
  // four steps each once D and c0 are known.
  logic issue_valid;
  logic [STEP_W-1:0] issue_step;
  logic waiting;                              // for D and c0 before the side taps
  logic side_start;
  logic [DESTS-1:0] dest_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_step <= '0;
    end else if (theta_load[7]) begin
      issue_valid <= 1'b1;
      issue_step <= '0;
    end else if (issue_valid) begin
      issue_step <= issue_step + 1'b1;
      if (issue_step == STEP_W'(WIENER_STEPS - 1) || issue_step == STEP_W'(LAST_STEP))
        issue_valid <= 1'b0;
    end else if (side_start) begin
      issue_valid <= 1'b1;
    end
  end

  // SIDE-TAP WAIT
  if (ICI_TAPS > 1) begin : g_side_wait
    logic c0_ready;
    logic d_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= 1'b0;
        c0_ready <= 1'b0;
        d_ready <= 1'b0;
      end else if (theta_load[7]) begin
        waiting <= 1'b0;
        c0_ready <= 1'b0;
        d_ready <= 1'b0;
      end else begin
        if (c0_load)
          c0_ready <= 1'b1;
        if (dest_load[DEST_DPI])
          d_ready <= 1'b1;
        if (issue_valid) begin
          if (issue_step == STEP_W'(WIENER_STEPS - 1))
            waiting <= 1'b1;
        end else if (side_start) begin
          waiting <= 1'b0;
        end
      end
    end

    assign side_start = waiting && c0_ready && d_ready;
  end else begin : g_no_side_wait
    assign waiting = 1'b0;
    assign side_start = 1'b0;
  end

  // OPERANDS
  logic [1:0][4:0][7:0][COEF_W-1:0] coefficients;   // a, bmr, bmi, bpr, bpi by segment
  logic [SUMS-1:0][7:0][COEF_W-1:0] groups;         // of the sums in use, for the block's set
  logic [7:0][COEF_W-1:0] group;
  logic [2:0] segment;
  logic [2:0] term;

  assign coefficients = wiener;
  assign segment = issue_step[2:0];
  assign term = 3'(issue_step >> 3);

  // Coefficient group of each sum (a, bmr, bmi, bpr, bpi).
  for (genvar k = 0; k < SUMS; k++) begin : g_group
    localparam int GROUP = (ICI_TAPS == 2 && k != 0) ? k + 2 : k;

    assign groups[k] = coefficients[est_set][GROUP];
  end

  always_comb begin
    group = groups[SUMS-1];
    for (int k = 0; k < SUMS - 1; k++)
      if (term == 3'(k))
        group = groups[k];
  end

  logic side_tap;
  logic side;                                 // 1 for D(+1)
  logic signed [ANGLE_W-1:0] side_a;
  logic signed [COEF_W-1:0] side_b;
  logic [1:0][COEF_W-1:0] d_re;              // D(-1), D(+1)
  logic [1:0][COEF_W-1:0] d_im;

  // A side tap takes c0r Dr - c0i Di, then c0r Di + c0i Dr, first for D(-1), then for D(+1).
  if (ICI_TAPS > 1) begin : g_side_operands
    logic signed [COEF_W-1:0] c0_tap_re;
    logic signed [COEF_W-1:0] c0_tap_im;

    assign side_tap = term == 3'(SUMS);
    assign side = ICI_TAPS == 3 ? segment[2] : 1'b1;
    assign c0_tap_re = p2_c0[COEF_W-1:0];
    assign c0_tap_im = p2_c0[2*COEF_W-1:COEF_W];
    assign side_a = ANGLE_W'(segment[0] ? c0_tap_im : c0_tap_re);
    assign side_b = (segment[0] ^ segment[1]) ? d_im[side] : d_re[side];
  end else begin : g_no_side_operands
    assign side_tap = 1'b0;
    assign side = 1'b0;
    assign side_a = '0;
    assign side_b = '0;
  end

  logic operand_clock;
  logic operand_valid;
  logic signed [ANGLE_W-1:0] operand_a;
  logic signed [COEF_W-1:0] operand_b;
  logic operand_start;
  logic operand_last;

  clock_gate u_gate_operand (.clk, .enable(issue_valid), .scan_en, .gclk(operand_clock));

  always_ff @(posedge operand_clock) begin
    if (side_tap) begin
      operand_a <= side_a;
      operand_b <= side_b;
      operand_start <= !segment[0];
      operand_last <= segment[0];
    end else begin
      operand_a <= thetas[segment];
      operand_b <= group[segment];
      operand_start <= segment == 3'd0;
      operand_last <= segment == 3'd7;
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

  clock_gate u_gate_product (.clk, .enable(operand_valid), .scan_en, .gclk(product_clock));

  always_ff @(posedge product_clock) begin
    product_low <= operand_a * $signed({1'b0, operand_b[5:0]});
    product_high <= operand_a * $signed(operand_b[COEF_W-1:6]);
    product_start <= operand_start;
    product_last <= operand_last;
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

  always_ff @(posedge sum_clock)
    sum <= product_subtract ? sum_base - product : sum_base + product;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_last <= 1'b0;
    else
      sum_last <= product_valid && product_last;
  end

  // SUM KIND
  // With the mean alone every sum is added, rounded and loaded the same way, so nothing about
  // it travels down the pipeline.
  if (ICI_TAPS > 1) begin : g_kind
    logic operand_subtract;
    round_t operand_round;
    dest_t operand_dest;
    round_t product_round;
    dest_t product_dest;

    always_ff @(posedge operand_clock) begin
      if (side_tap) begin
        operand_subtract <= segment[0] && !segment[1];
        operand_round <= ROUND_TAP;
        case ({side, segment[1]})
          2'd0: operand_dest <= DEST_CM_IM;
          2'd1: operand_dest <= DEST_CM_RE;
          2'd2: operand_dest <= DEST_CP_IM;
          default: operand_dest <= DEST_CP_RE;
        endcase
      end else begin
        operand_subtract <= 1'b0;
        operand_round <= term == 3'd0 ? ROUND_MEAN : ROUND_DFT;
        operand_dest <= dest_t'((ICI_TAPS == 2 && term != 3'd0) ? term + 3'd2 : term);
      end
    end

    always_ff @(posedge product_clock) begin
      product_subtract <= operand_subtract;
      product_round <= operand_round;
      product_dest <= operand_dest;
    end

    always_ff @(posedge sum_clock) begin
      sum_round <= product_round;
      sum_dest <= product_dest;
    end
  end else begin : g_mean_kind
    assign product_subtract = 1'b0;
    assign sum_round = ROUND_MEAN;
    assign sum_dest = DEST_PHI2;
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

  for (genvar d = 0; d < DESTS; d++) begin : g_dest_load
    if (DEST_USED[d]) begin : g_used
      logic load;

      always_ff @(posedge clk) begin
        if (!rst_n)
          load <= 1'b0;
        else
          load <= sum_last && sum_dest == dest_t'(d);
      end

      assign dest_load[d] = load;
    end else begin : g_unused
      assign dest_load[d] = 1'b0;
    end
  end

  // DESTINATIONS
  logic phase_clock;

  clock_gate u_gate_phase (.clk, .enable(dest_load[DEST_PHI2]), .scan_en, .gclk(phase_clock));

  always_ff @(posedge phase_clock)
    phi_2 <= phi_1 + result;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotate_request <= 1'b0;
    else
      rotate_request <= dest_load[DEST_PHI2];
  end

  logic signed [COEF_W-1:0] tap;
  logic signed [COEF_W-1:0] tap_negated;
  logic [DESTS-1:1][COEF_W-1:0] destination;

  // -j P swaps the parts and negates the real part, which can saturate.
  assign tap = result[COEF_W-1:0];
  assign tap_negated = tap == -12'sd2048 ? 12'sd2047 : -tap;

  for (genvar d = int'(DEST_DMR); d < DESTS; d++) begin : g_dest
    if (DEST_USED[d]) begin : g_used
      logic dest_clock;
      logic signed [COEF_W-1:0] value;

      clock_gate u_gate (.clk, .enable(dest_load[d]), .scan_en, .gclk(dest_clock));

      always_ff @(posedge dest_clock)
        value <= (d == int'(DEST_CM_IM) || d == int'(DEST_CP_IM)) ? tap_negated : tap;

      assign destination[d] = value;
    end else begin : g_unused
      assign destination[d] = '0;
    end
  end

  assign d_re[0] = destination[DEST_DMR];
  assign d_im[0] = destination[DEST_DMI];
  assign d_re[1] = destination[DEST_DPR];
  assign d_im[1] = destination[DEST_DPI];
  assign p2_cm = {destination[DEST_CM_IM], destination[DEST_CM_RE]};
  assign p2_cp = {destination[DEST_CP_IM], destination[DEST_CP_RE]};

  // ASSERTIONS
`ifndef SYNTHESIS
  // The checks start three edges after the first reset edge. A simulation may start from any
  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
  // since a disable condition is read after the edge's updates.
  logic [1:0] reset_age = 2'd0;
  logic reset_seen;

  always_ff @(posedge clk)
    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
      reset_age <= reset_age + 2'd1;

  assign reset_seen = reset_age == 2'd3;

  no_overlapping_estimates: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    theta_load[7] |-> !issue_valid && !waiting);
`endif

endmodule
