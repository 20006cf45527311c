// Formal model only: the inverse transform with scan_en held at 0 and its reset low on the first
// edge. Every other input is free on every edge, the reset included.
module transform_top (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [2:0]         in_tag,
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im
);

  logic       out_valid;
  logic       out_first;
  logic [7:0] out_index;

  logic f_started = 1'b0;
  logic f_first_taken = 1'b0;

  always_ff @(posedge clk) begin
    f_started <= 1'b1;
    if (!rst_n)
      f_first_taken <= 1'b0;
    else if (out_valid && out_first)
      f_first_taken <= 1'b1;
  end

  always_comb
    if (!f_started)
      assume (!rst_n);

  fde_fft #(.INVERSE(1'b1), .TAG_W(3)) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_tag    (in_tag),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_index (out_index),
    .out_tag   (),
    .out_re    (),
    .out_im    ()
  );

  // FIRST SAMPLE AT INDEX 0, AND AHEAD OF ANY OTHER
  always_comb begin
    if (f_started && out_first)
      assert (out_index == 8'd0);
    if (f_started && out_valid)
      assert (out_first || f_first_taken);
  end

endmodule
