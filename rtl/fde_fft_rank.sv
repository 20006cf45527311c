// Radix-2 butterfly rank of the transform with its feedback delay.
module fde_fft_rank #(
  parameter int SPAN = 128,           // butterfly distance, also the feedback delay in words
  parameter bit HALVE = 1'b0,         // even ranks halve with rounding instead of saturating
  parameter bit ROTATE = 1'b0,        // odd ranks turn the marked differences by a quarter
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,           // rank clock, gated
  input  logic               control_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               butterfly,     // second half of each block of 2 x SPAN samples
  input  logic               rotate,
  input  logic               write,         // delay macro only
  input  logic               read,          // delay macro only
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  logic signed [13:0] held_re, held_im;     // sample or difference from SPAN cycles ago
  logic signed [13:0] top_re, top_im;
  logic signed [13:0] bottom_re, bottom_im;
  logic signed [13:0] turned_re, turned_im;
  logic [27:0] feed;
  logic [27:0] held;

  // NUMBER FORMAT
  function automatic logic signed [13:0] clamp(input logic signed [14:0] value);
    if (value > 15'sd8191)
      return 14'sd8191;
    if (value < -15'sd8192)
      return -14'sd8192;
    return value[13:0];
  endfunction

  // Half with ties to even is (u +- v + r) / 2, where r is set when u +- v ends in binary 11.
  // r comes from the operands' two low bits so that one adder does the rounding. Only 16383
  // leaves the range and saturates.
  function automatic logic signed [13:0] halve_sum(input logic signed [13:0] u, input logic signed [13:0] v);
    logic round_up;
    logic signed [15:0] total;
    round_up = (u[0] ^ v[0]) & (u[1] ^ v[1] ^ (u[0] & v[0]));
    total = 16'(u) + 16'(v) + $signed({15'd0, round_up});
    return clamp(15'(total >>> 1));
  endfunction

  function automatic logic signed [13:0] halve_difference(input logic signed [13:0] u, input logic signed [13:0] v);
    logic round_up;
    logic signed [15:0] total;
    round_up = (u[0] ^ v[0]) & (u[1] ^ v[1] ^ (!u[0] & v[0]));
    total = 16'(u) - 16'(v) + $signed({15'd0, round_up});
    return clamp(15'(total >>> 1));
  endfunction

  function automatic logic signed [13:0] saturate_sum(input logic signed [13:0] u, input logic signed [13:0] v);
    return clamp(15'(u) + 15'(v));
  endfunction

  function automatic logic signed [13:0] saturate_difference(input logic signed [13:0] u, input logic signed [13:0] v);
    return clamp(15'(u) - 15'(v));
  endfunction

  function automatic logic signed [13:0] negate(input logic signed [13:0] value);
    logic signed [14:0] wide;
    wide = 15'(value);
    return clamp(-wide);
  endfunction

  // BUTTERFLY
  assign top_re = HALVE ? halve_sum(held_re, in_re) : saturate_sum(held_re, in_re);
  assign top_im = HALVE ? halve_sum(held_im, in_im) : saturate_sum(held_im, in_im);
  assign bottom_re = HALVE ? halve_difference(held_re, in_re) : saturate_difference(held_re, in_re);
  assign bottom_im = HALVE ? halve_difference(held_im, in_im) : saturate_difference(held_im, in_im);

  // QUARTER TURN, -j FORWARD AND +j INVERSE
  assign turned_re = INVERSE ? negate(held_im) : held_im;
  assign turned_im = INVERSE ? held_re : negate(held_re);

  // OUTPUT
  // The first half of a block goes into the delay while the block before leaves it.
  always_ff @(posedge clk)
    if (butterfly) begin
      out_re <= top_re;
      out_im <= top_im;
    end else if (ROTATE && rotate) begin
      out_re <= turned_re;
      out_im <= turned_im;
    end else begin
      out_re <= held_re;
      out_im <= held_im;
    end

  assign feed = butterfly ? {bottom_im, bottom_re} : {in_im, in_re};
  assign {held_im, held_re} = held;

  // FEEDBACK DELAY
  // The loop from held through the butterfly back to held is exactly SPAN cycles, counting the
  // write and read registers of the macro and of the register file.
  if (SPAN == 128) begin : g_macro
    logic [27:0] feed_q;
    logic [27:0] read_word;
    logic [6:0] write_address;
    logic [6:0] read_address;

    always_ff @(posedge clk)
      feed_q <= feed;

    // A word is read 125 cycles after its write, three addresses ahead of the write pointer.
    always_ff @(posedge control_clk)
      if (!rst_n) begin
        write_address <= 7'd0;
        read_address <= 7'd3;
      end else begin
        write_address <= write_address + 7'd1;
        read_address <= read_address + 7'd1;
      end

    sram_dly u_dly128 (
      .clk   (clk),
      .wen   (write),
      .waddr (write_address),
      .wdata (feed_q),
      .ren   (read),
      .raddr (read_address),
      .rdata (read_word)
    );

    always_ff @(posedge clk)
      held <= read_word;

  end else if (SPAN >= 32) begin : g_regfile
    logic [27:0] feed_q;

    always_ff @(posedge clk)
      feed_q <= feed;

    fde_fft_regdelay #(
      .DEPTH (SPAN - 2),
      .WIDTH (28)
    ) u_delay (
      .clk         (clk),
      .control_clk (control_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_word  (feed_q),
      .read_word   (held)
    );

  end else begin : g_shift
    logic [27:0] line [SPAN];

    always_ff @(posedge clk) begin
      line[0] <= feed;
      for (int k = 1; k < SPAN; k++)
        line[k] <= line[k-1];
    end

    assign held = line[SPAN-1];
  end

endmodule
