// Slicer and phase estimator of the equalizer slice.
module fde_phase
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ifft_valid,                    // straight from a register, gates a clock
  input  logic ifft_first,
  input  logic [7:0] ifft_index,
  input  logic [2:0] ifft_tag,                // {pass2, cfg_set, parity}
  input  logic signed [FFT_W-1:0] ifft_re,
  input  logic signed [FFT_W-1:0] ifft_im,

  input  logic uw_valid,                      // straight from a register, gates a clock
  input  logic uw_parity,
  input  logic uw_set,
  input  logic signed [CORR_W-1:0] uw_re,
  input  logic signed [CORR_W-1:0] uw_im,

  input  logic cfg_valid,                     // straight from a register, gates a clock
  input  logic cfg_set,
  input  logic [3:0] cfg_index,
  input  logic [31:0] cfg_data,

  output logic [23:0] p1_c0,                  // {im, re}
  output logic [23:0] p2_c0,
  output logic [23:0] p2_cm,
  output logic [23:0] p2_cp,

  output logic out_wr_valid,
  output logic out_wr_buf,
  output logic [7:0] out_wr_addr,
  output logic [31:0] out_wr_data
);

  // CORDIC destinations
  localparam int DEST_UW = 0;                 // 0 and 1 by block parity
  localparam int DEST_THETA = 2;              // 2 to 9 by segment
  localparam int DEST_P1 = 10;
  localparam int DEST_P2 = 11;
  localparam int DESTS = 12;
  localparam int DEST_W = $clog2(DESTS);

  // CONFIGURATION BANKS
  logic [1:0][32*PKT_WIENER_WORDS-1:0] wiener;
  logic [1:0][1:0] order;
  logic [1:0][2:0] step;
  logic [1:0][11:0] phi_ref;

  fde_phase_cfg u_cfg (
    .clk,
    .rst_n,
    .scan_en,
    .cfg_valid,
    .cfg_set,
    .cfg_index,
    .cfg_data,
    .wiener,
    .order,
    .step,
    .phi_ref
  );

  // SLICER
  logic corr_valid;
  logic corr_done;
  logic corr_first;
  logic [2:0] corr_segment;
  logic signed [PORT_W-1:0] corr_y_re;
  logic signed [PORT_W-1:0] corr_y_im;
  logic signed [4:0] corr_ref_re;
  logic signed [4:0] corr_ref_im;
  logic est_set;
  logic est_parity;

  fde_slicer u_slicer (
    .clk,
    .rst_n,
    .scan_en,
    .ifft_valid,
    .ifft_first,
    .ifft_index,
    .ifft_tag,
    .ifft_re,
    .ifft_im,
    .order,
    .step,
    .corr_valid,
    .corr_done,
    .corr_first,
    .corr_segment,
    .corr_y_re,
    .corr_y_im,
    .corr_ref_re,
    .corr_ref_im,
    .frame_set(est_set),
    .frame_parity(est_parity),
    .out_wr_valid,
    .out_wr_buf,
    .out_wr_addr,
    .out_wr_data
  );

  // SEGMENT CORRELATORS
  logic sums_ready;
  logic [7:0] issue_select;
  logic signed [CORR_W-1:0] sum_re;
  logic signed [CORR_W-1:0] sum_im;

  fde_phase_corr u_corr (
    .clk,
    .rst_n,
    .scan_en,
    .in_valid(corr_valid),
    .in_done(corr_done),
    .in_first(corr_first),
    .in_segment(corr_segment),
    .in_y_re(corr_y_re),
    .in_y_im(corr_y_im),
    .in_ref_re(corr_ref_re),
    .in_ref_im(corr_ref_im),
    .sums_ready,
    .read_select(issue_select),
    .sum_re,
    .sum_im
  );

  // UNIQUE-WORD SUM
  logic uw_clock;
  logic signed [CORR_W-1:0] uw_sum_re;
  logic signed [CORR_W-1:0] uw_sum_im;
  logic uw_block_parity;
  logic uw_block_set;

  clock_gate u_gate_uw (.clk, .enable(uw_valid), .scan_en, .gclk(uw_clock));

  always_ff @(posedge uw_clock) begin
    uw_sum_re <= uw_re;
    uw_sum_im <= uw_im;
    uw_block_parity <= uw_parity;
    uw_block_set <= uw_set;
  end

  // CORDIC REQUESTS
  // The schedule keeps the unique-word phase of one block apart from the residual phases of
  // another, so two requests never wait together. Fixed priority still serves both if they do.
  logic uw_request;
  logic p1_request;
  logic theta_request;
  logic p2_request;
  logic [2:0] theta_segment;
  logic grant_uw;
  logic grant_p1;
  logic grant_theta;
  logic grant_p2;
  logic uw_request_next;
  logic p1_request_next;
  logic theta_request_next;
  logic p2_request_next;
  logic requesting;
  logic rotate_request;
  logic [DESTS-1:0] cordic_load;

  assign grant_uw = uw_request;
  assign grant_p1 = p1_request && !uw_request;
  assign grant_theta = theta_request && !uw_request && !p1_request;
  assign grant_p2 = p2_request && !uw_request && !p1_request && !theta_request;

  always_comb begin
    uw_request_next = uw_valid || (uw_request && !grant_uw);
    p1_request_next = cordic_load[DEST_UW] || cordic_load[DEST_UW+1] || (p1_request && !grant_p1);
    theta_request_next = sums_ready || (theta_request && !(grant_theta && theta_segment == 3'd7));
    p2_request_next = rotate_request || (p2_request && !grant_p2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uw_request <= 1'b0;
      p1_request <= 1'b0;
      theta_request <= 1'b0;
      p2_request <= 1'b0;
      theta_segment <= '0;
      requesting <= 1'b0;
    end else begin
      uw_request <= uw_request_next;
      p1_request <= p1_request_next;
      theta_request <= theta_request_next;
      p2_request <= p2_request_next;
      if (sums_ready)
        theta_segment <= '0;
      else if (grant_theta)
        theta_segment <= theta_segment + 3'd1;
      requesting <= uw_request_next || p1_request_next || theta_request_next || p2_request_next;
    end
  end

  // ISSUE
  // requesting is high exactly when one of the grants is.
  logic issue_clock;
  logic issue_valid;
  logic issue_rotate;
  logic issue_uw;
  logic issue_p1;
  logic [DEST_W-1:0] issue_dest;

  clock_gate u_gate_issue (.clk, .enable(requesting), .scan_en, .gclk(issue_clock));

  always_ff @(posedge issue_clock) begin
    issue_rotate <= grant_p1 || grant_p2;
    issue_uw <= grant_uw;
    issue_p1 <= grant_p1;
    issue_select <= 8'b1 << theta_segment;
    if (grant_uw)
      issue_dest <= DEST_W'(DEST_UW) + DEST_W'(uw_block_parity);
    else if (grant_p1)
      issue_dest <= DEST_W'(DEST_P1);
    else if (grant_theta)
      issue_dest <= DEST_W'(DEST_THETA) + DEST_W'(theta_segment);
    else
      issue_dest <= DEST_W'(DEST_P2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= requesting;
  end

  // CORDIC
  logic [1:0][ANGLE_W-1:0] phi_1;
  logic [ANGLE_W-1:0] phi_2;
  logic signed [CORR_W-1:0] cordic_x;
  logic signed [CORR_W-1:0] cordic_y;
  logic [ANGLE_W-1:0] cordic_angle;
  logic [ANGLE_W-1:0] angle;
  logic signed [COEF_W-1:0] cordic_re;
  logic signed [COEF_W-1:0] cordic_im;

  assign cordic_x = issue_uw ? uw_sum_re : sum_re;
  assign cordic_y = issue_uw ? uw_sum_im : sum_im;
  assign cordic_angle = -(issue_p1 ? phi_1[uw_block_parity] : phi_2);

  fde_cordic #(.DESTS(DESTS)) u_cordic (
    .clk,
    .rst_n,
    .scan_en,
    .in_valid(issue_valid),
    .in_rotate(issue_rotate),
    .in_dest(issue_dest),
    .in_x(cordic_x),
    .in_y(cordic_y),
    .in_angle(cordic_angle),
    .out_load(cordic_load),
    .out_angle(angle),
    .out_re(cordic_re),
    .out_im(cordic_im)
  );

  // FIRST-PASS TAP
  // phi_1 = phi_uw - 16 phi_ref stays per parity until the block's second-pass taps are formed.
  for (genvar p = 0; p < 2; p++) begin : g_phi_1
    logic phi_clock;
    logic [ANGLE_W-1:0] phase;

    clock_gate u_gate (.clk, .enable(cordic_load[DEST_UW+p]), .scan_en, .gclk(phi_clock));

    always_ff @(posedge phi_clock)
      phase <= angle - {phi_ref[uw_block_set], 4'b0};

    assign phi_1[p] = phase;
  end

  logic p1_clock;

  clock_gate u_gate_p1 (.clk, .enable(cordic_load[DEST_P1]), .scan_en, .gclk(p1_clock));

  always_ff @(posedge p1_clock)
    p1_c0 <= {cordic_im, cordic_re};

  // SECOND-PASS TAPS
  fde_wiener u_wiener (
    .clk,
    .rst_n,
    .scan_en,
    .theta_load(cordic_load[DEST_THETA +: 8]),
    .theta(angle),
    .c0_load(cordic_load[DEST_P2]),
    .c0_re(cordic_re),
    .c0_im(cordic_im),
    .wiener,
    .est_set,
    .phi_1(phi_1[est_parity]),
    .phi_2,
    .rotate_request,
    .p2_c0,
    .p2_cm,
    .p2_cp
  );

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

  no_cordic_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    $onehot0({uw_request, p1_request, theta_request, p2_request}));

  no_lost_unique_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    uw_valid |-> !uw_request);

  no_early_frame_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    sums_ready |-> !theta_request);
`endif

endmodule
