// Eight segment correlators of the first-pass samples against their decisions or the unique word.
module fde_phase_corr
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,                      // straight from a register, gates the product stage
  input  logic in_done,
  input  logic in_first,
  input  logic [2:0] in_segment,
  input  logic signed [PORT_W-1:0] in_y_re,
  input  logic signed [PORT_W-1:0] in_y_im,
  input  logic signed [4:0] in_ref_re,
  input  logic signed [4:0] in_ref_im,

  output logic sums_ready,                    // high once, the cycle after the last sum is written
  input  logic [7:0] read_select,             // one-hot
  output logic signed [CORR_W-1:0] sum_re,
  output logic signed [CORR_W-1:0] sum_im
);

  localparam int PRODUCT_W = PORT_W + 4;
  localparam int PAIR_W = PRODUCT_W + 1;

  // PRODUCTS
  logic product_clock;
  logic product_valid;
  logic product_done;
  logic product_first;
  logic [2:0] product_segment;
  logic signed [PRODUCT_W-1:0] product_re_re;
  logic signed [PRODUCT_W-1:0] product_im_im;
  logic signed [PRODUCT_W-1:0] product_im_re;
  logic signed [PRODUCT_W-1:0] product_re_im;

  clock_gate u_gate_product (.clk, .enable(in_valid), .scan_en, .gclk(product_clock));

  always_ff @(posedge product_clock) begin
    product_re_re <= PRODUCT_W'(in_y_re * in_ref_re);
    product_im_im <= PRODUCT_W'(in_y_im * in_ref_im);
    product_im_re <= PRODUCT_W'(in_y_im * in_ref_re);
    product_re_im <= PRODUCT_W'(in_y_re * in_ref_im);
    product_first <= in_first;
    product_segment <= in_segment;
  end

  // PAIR SUMS
  logic pair_clock;
  logic pair_valid;
  logic pair_done;
  logic pair_first;
  logic signed [PAIR_W-1:0] pair_re;
  logic signed [PAIR_W-1:0] pair_im;
  logic [7:0] sum_load;

  clock_gate u_gate_pair (.clk, .enable(product_valid), .scan_en, .gclk(pair_clock));

  always_ff @(posedge pair_clock) begin
    pair_re <= PAIR_W'(product_re_re) + PAIR_W'(product_im_im);
    pair_im <= PAIR_W'(product_im_re) - PAIR_W'(product_re_im);
    pair_first <= product_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_done <= 1'b0;
      pair_valid <= 1'b0;
      pair_done <= 1'b0;
      sums_ready <= 1'b0;
      sum_load <= '0;
    end else begin
      product_valid <= in_valid;
      product_done <= in_done;
      pair_valid <= product_valid;
      pair_done <= product_done;
      sums_ready <= pair_done;
      for (int s = 0; s < 8; s++)
        sum_load[s] <= product_valid && product_segment == 3'(s);
    end
  end

  // ACCUMULATORS
  // One adder serves all eight sums. The read port is shared with the readout, which
  // comes only after the frame's last sample. A sum stays below 2^21, so none saturates.
  logic [7:0][CORR_W-1:0] sums_re;
  logic [7:0][CORR_W-1:0] sums_im;
  logic [7:0] selected;
  logic signed [CORR_W-1:0] next_re;
  logic signed [CORR_W-1:0] next_im;

  assign selected = pair_valid ? sum_load : read_select;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int s = 0; s < 8; s++) begin
      sum_re = sum_re | (sums_re[s] & {CORR_W{selected[s]}});
      sum_im = sum_im | (sums_im[s] & {CORR_W{selected[s]}});
    end
    next_re = CORR_W'(pair_re);
    next_im = CORR_W'(pair_im);
    if (!pair_first) begin
      next_re = next_re + sum_re;
      next_im = next_im + sum_im;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_sum
    logic sum_clock;
    logic signed [CORR_W-1:0] value_re;
    logic signed [CORR_W-1:0] value_im;

    clock_gate u_gate (.clk, .enable(sum_load[s]), .scan_en, .gclk(sum_clock));

    always_ff @(posedge sum_clock) begin
      value_re <= next_re;
      value_im <= next_im;
    end

    assign sums_re[s] = value_re;
    assign sums_im[s] = value_im;
  end

endmodule
