// Formal model only: the slicer against a mutant copy of it, on the same free inputs.
module slicer_miter
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ifft_valid,
  input  logic ifft_first,
  input  logic [7:0] ifft_index,
  input  logic [2:0] ifft_tag,
  input  logic signed [FFT_W-1:0] ifft_re,
  input  logic signed [FFT_W-1:0] ifft_im,
  input  logic [1:0][1:0] order,
  input  logic [1:0][2:0] step,
  input  logic [1:0] uw_b
);

  // FIRST EDGE IN RESET
  // The inverse transform shares the slicer's reset. From the edge after it, the transform's first
  // sample has index 0, and no sample comes before a first one (transform_top.sv).
  logic f_started = 1'b0;
  logic f_first_taken = 1'b0;

  always_ff @(posedge clk) begin
    f_started <= 1'b1;
    if (!rst_n)
      f_first_taken <= 1'b0;
    else if (ifft_valid && ifft_first)
      f_first_taken <= 1'b1;
  end

  always_comb begin
    if (!f_started)
      assume (!rst_n);
`ifndef FREE_FRAMING
    else begin
      if (ifft_first)
        assume (ifft_index == 8'd0);
      if (ifft_valid)
        assume (ifft_first || f_first_taken);
    end
`endif
  end

  // TWO COPIES
  logic corr_valid [2];
  logic corr_done [2];
  logic corr_first [2];
  logic [2:0] corr_segment [2];
  logic signed [PORT_W-1:0] corr_y_re [2];
  logic signed [PORT_W-1:0] corr_y_im [2];
  logic signed [4:0] corr_ref_re [2];
  logic signed [4:0] corr_ref_im [2];
  logic frame_set [2];
  logic frame_parity [2];
  logic out_wr_valid [2];
  logic out_wr_buf [2];
  logic [7:0] out_wr_addr [2];
  logic [31:0] out_wr_data [2];

  fde_slicer u_golden (
    .clk, .rst_n, .scan_en(1'b0), .ifft_valid, .ifft_first, .ifft_index, .ifft_tag, .ifft_re, .ifft_im,
    .order, .step, .uw_b,
    .corr_valid(corr_valid[0]), .corr_done(corr_done[0]), .corr_first(corr_first[0]),
    .corr_segment(corr_segment[0]), .corr_y_re(corr_y_re[0]), .corr_y_im(corr_y_im[0]),
    .corr_ref_re(corr_ref_re[0]), .corr_ref_im(corr_ref_im[0]), .frame_set(frame_set[0]),
    .frame_parity(frame_parity[0]), .out_wr_valid(out_wr_valid[0]), .out_wr_buf(out_wr_buf[0]),
    .out_wr_addr(out_wr_addr[0]), .out_wr_data(out_wr_data[0])
  );

  fde_slicer_mutant u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .ifft_valid, .ifft_first, .ifft_index, .ifft_tag, .ifft_re, .ifft_im,
    .order, .step, .uw_b,
    .corr_valid(corr_valid[1]), .corr_done(corr_done[1]), .corr_first(corr_first[1]),
    .corr_segment(corr_segment[1]), .corr_y_re(corr_y_re[1]), .corr_y_im(corr_y_im[1]),
    .corr_ref_re(corr_ref_re[1]), .corr_ref_im(corr_ref_im[1]), .frame_set(frame_set[1]),
    .frame_parity(frame_parity[1]), .out_wr_valid(out_wr_valid[1]), .out_wr_buf(out_wr_buf[1]),
    .out_wr_addr(out_wr_addr[1]), .out_wr_data(out_wr_data[1])
  );

  // SAME OUTPUTS
  // Registers without a reset power up apart in the two copies, so a payload is compared only
  // with its valid flag, and the frame tag once a frame has ended since the reset.
  logic f_frame_ended = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      f_frame_ended <= 1'b0;
    else if (corr_done[0])
      f_frame_ended <= 1'b1;

  always_comb begin
    if (f_started) begin
      assert (corr_valid[0] == corr_valid[1]);
      assert (corr_done[0] == corr_done[1]);
      assert (out_wr_valid[0] == out_wr_valid[1]);
      if (corr_valid[0])
        assert ({corr_first[0], corr_segment[0], corr_y_re[0], corr_y_im[0], corr_ref_re[0], corr_ref_im[0]}
                == {corr_first[1], corr_segment[1], corr_y_re[1], corr_y_im[1], corr_ref_re[1], corr_ref_im[1]});
      if (out_wr_valid[0])
        assert ({out_wr_buf[0], out_wr_addr[0], out_wr_data[0]} == {out_wr_buf[1], out_wr_addr[1], out_wr_data[1]});
      if (f_frame_ended)
        assert ({frame_set[0], frame_parity[0]} == {frame_set[1], frame_parity[1]});
    end
  end

endmodule
