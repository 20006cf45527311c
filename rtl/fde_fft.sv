// Pipelined 256-point transform, one sample per cycle in and out, output in bit-reversed order.
module fde_fft #(
  parameter bit INVERSE = 1'b0,
  parameter int TAG_W = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic [7:0]         out_index,
  output logic [TAG_W-1:0]   out_tag,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  // SEGMENTS, IN STREAM ORDER
  localparam int RANK1 = 0;
  localparam int RANK2 = 1;
  localparam int TWIDDLE2 = 2;
  localparam int RANK3 = 3;
  localparam int RANK4 = 4;
  localparam int TWIDDLE4 = 5;
  localparam int RANK5 = 6;
  localparam int RANK6 = 7;
  localparam int TWIDDLE6 = 8;
  localparam int RANK7 = 9;
  localparam int RANK8 = 10;
  localparam int OUTPUT = 11;
  localparam int SEGMENTS = 12;

  localparam int W16_STAGES = 2;
  localparam int W256_STAGES = 2;

  // Rank latency is its span plus the output register.
  localparam int LATENCY [OUTPUT] = '{
    128 + 1, 64 + 1, W16_STAGES, 32 + 1, 16 + 1, W256_STAGES, 8 + 1, 4 + 1, W16_STAGES, 2 + 1, 1 + 1
  };

  // Input register to a segment's first sample
  function automatic int first_cycle(input int segment);
    int cycles;
    cycles = 0;
    for (int k = 0; k < segment; k++)
      cycles += LATENCY[k];
    return cycles;
  endfunction

  localparam int FFT_LATENCY = 1 + first_cycle(OUTPUT);   // in_first to out_first, 270

  logic start;
  logic input_clk;
  logic control_clk;
  logic [OUTPUT-1:0] segment_clk;
  logic signed [13:0] sample_re, sample_im;
  logic [TAG_W-1:0] input_tag;
  logic [TAG_W-1:0] middle_tag;

  logic first_q;                        // input register holds sample 0
  logic control_enable;
  logic [7:0] count;
  logic [7:0] count_now;                // position of the sample in the input register
  logic [7:0] count_next;
  logic [7:0] position_next [SEGMENTS];

  logic input_window_q;
  logic [SEGMENTS-1:1] window_q;
  logic [SEGMENTS-1:0] window;          // segment takes in the samples of a frame
  logic [SEGMENTS-1:0] window_next;
  logic rank1_enable;
  logic [OUTPUT-1:1] enable_q;
  logic [OUTPUT-1:0] enable;
  logic [OUTPUT-1:0] enable_next;

  logic [8:2] butterfly_q;
  logic rotate3_q, rotate5_q, rotate7_q;
  logic [8:1] butterfly;
  logic [8:1] rotate;
  logic rank1_write;
  logic [3:0] exponent2, exponent6;
  logic [7:0] exponent4;

  logic signed [13:0] rank_re [1:8];
  logic signed [13:0] rank_im [1:8];
  logic signed [13:0] twiddle2_re, twiddle2_im;
  logic signed [13:0] twiddle4_re, twiddle4_im;
  logic signed [13:0] twiddle6_re, twiddle6_im;

  assign start = in_valid && in_first;

  // INPUT REGISTER
  // The source drives in_valid straight from a register, so it serves as this gate's enable.
  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
    if (in_first)
      input_tag <= in_tag;
  end

  // FREE-RUNNING CONTROL
  // A frame may start from idle, so these three registers see every edge.
  always_ff @(posedge clk)
    if (!rst_n) begin
      first_q <= 1'b0;
      control_enable <= 1'b1;
      rank1_enable <= 1'b0;
    end else begin
      first_q <= start;
      control_enable <= start || (|window_next);
      rank1_enable <= enable_next[RANK1];
    end

  // The reset forces the control gate open, so that one reset edge clears the registers behind it
  // from any power-up state.
  clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable || !rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // SAMPLE COUNT
  // All frames in flight share one 256-cycle grid. A first sample from idle arrives before the
  // control gate opens, so first_q forces the count that the first rank sees.
  assign count_now = first_q ? 8'd0 : count;
  assign count_next = count_now + 8'd1;

  always_ff @(posedge control_clk)
    if (!rst_n)
      count <= 8'd0;
    else
      count <= count_next;

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_position
    localparam int FIRST = first_cycle(k);
    assign position_next[k] = count_next - 8'(FIRST);
  end

  // FRAME WINDOWS
  // Each window takes over the one before it at the segment's sample 0.
  assign window = {window_q, first_q || input_window_q};

  always_comb begin
    window_next[RANK1] = start || (!flush && window[RANK1] && position_next[RANK1] != 8'd0);
    for (int k = 1; k < SEGMENTS; k++)
      window_next[k] = !flush && (position_next[k] == 8'd0 ? window[k-1] : window[k]);
  end

  always_ff @(posedge control_clk)
    if (!rst_n) begin
      input_window_q <= 1'b0;
      window_q <= '0;
    end else begin
      input_window_q <= !flush && window[RANK1] && position_next[RANK1] != 8'd0;
      window_q <= window_next[SEGMENTS-1:1];
    end

  // CLOCK ENABLES
  // A segment runs until the next one has taken the whole frame, which covers the emptying of
  // its delay. The multipliers open one or two cycles early for their twiddle registers.
  always_comb begin
    enable_next = window_next[OUTPUT-1:0] | window_next[OUTPUT:1];
    if (position_next[TWIDDLE2] == 8'd255 && window_next[RANK2])
      enable_next[TWIDDLE2] = 1'b1;
    if (position_next[TWIDDLE4] >= 8'd254 && window_next[RANK4])
      enable_next[TWIDDLE4] = 1'b1;
    if (position_next[TWIDDLE6] == 8'd255 && window_next[RANK6])
      enable_next[TWIDDLE6] = 1'b1;
  end

  always_ff @(posedge control_clk)
    if (!rst_n)
      enable_q <= '0;
    else
      enable_q <= enable_next[OUTPUT-1:1];

  assign enable = {enable_q, rank1_enable};

  for (genvar k = 0; k < OUTPUT; k++) begin : g_segment
    clock_gate u_gate (
      .clk     (clk),
      .enable  (enable[k]),
      .scan_en (scan_en),
      .gclk    (segment_clk[k])
    );
  end

  // RANK CONTROL
  // The first rank may start from idle, so it decodes count_now directly.
  always_ff @(posedge control_clk) begin
    butterfly_q[2] <= position_next[RANK2][6];
    butterfly_q[3] <= position_next[RANK3][5];
    butterfly_q[4] <= position_next[RANK4][4];
    butterfly_q[5] <= position_next[RANK5][3];
    butterfly_q[6] <= position_next[RANK6][2];
    butterfly_q[7] <= position_next[RANK7][1];
    butterfly_q[8] <= position_next[RANK8][0];
    rotate3_q <= !position_next[RANK3][5] && position_next[RANK3][4];
    rotate5_q <= !position_next[RANK5][3] && position_next[RANK5][2];
    rotate7_q <= !position_next[RANK7][1] && position_next[RANK7][0];
  end

  assign butterfly = {butterfly_q, count_now[7]};
  assign rotate = {1'b0, rotate7_q, 1'b0, rotate5_q, 1'b0, rotate3_q, 1'b0, !count_now[7] && count_now[6]};

  // Macro write enable
  always_ff @(posedge control_clk)
    if (!rst_n)
      rank1_write <= 1'b0;
    else
      rank1_write <= window[RANK1];

  // TWIDDLE CONTROL
  // Exponents lead their samples by one cycle, two after rank 4. They are taken from the count
  // register, which is off only in the cycle of a first sample from idle, when no frame is near
  // a multiplier.
  logic [7:0] twiddle2_position, twiddle4_position, twiddle6_position;

  assign twiddle2_position = count + 8'(2 - first_cycle(TWIDDLE2));
  assign twiddle6_position = count + 8'(2 - first_cycle(TWIDDLE6));

  always_ff @(posedge control_clk) begin
    // i[5:4] x {i[6], i[7]}
    exponent2 <= 4'(twiddle2_position[5:4]) * 4'({twiddle2_position[6], twiddle2_position[7]});

    // i[1:0] x {i[2], i[3]}
    exponent6 <= 4'(twiddle6_position[1:0]) * 4'({twiddle6_position[2], twiddle6_position[3]});

    // i[3:0] x i[7:4] bit-reversed
    twiddle4_position <= count + 8'(4 - first_cycle(TWIDDLE4));
    exponent4 <= 8'(twiddle4_position[3:0])
               * 8'({twiddle4_position[4], twiddle4_position[5], twiddle4_position[6], twiddle4_position[7]});
  end

  // OUTPUT CONTROL
  assign out_valid = window_q[OUTPUT];

  always_ff @(posedge control_clk)
    if (!rst_n) begin
      out_first <= 1'b0;
      out_index <= 8'd0;
    end else begin
      out_first <= window_next[OUTPUT] && position_next[OUTPUT] == 8'd0;
      out_index <= position_next[OUTPUT];
    end

  // TAG QUEUE
  // Two frames can be between in_first and out_first, so the tag moves on halfway.
  always_ff @(posedge control_clk)
    if (!rst_n || flush) begin
      middle_tag <= '0;
      out_tag <= '0;
    end else begin
      if (window[RANK1] && position_next[RANK2] == 8'd0)
        middle_tag <= input_tag;
      if (window[RANK8] && position_next[OUTPUT] == 8'd0)
        out_tag <= middle_tag;
    end

  // DATAPATH
  fde_fft_rank #(.SPAN(128), .HALVE(1'b0), .ROTATE(1'b1), .INVERSE(INVERSE)) u_rank1 (
    .clk         (segment_clk[RANK1]),
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .butterfly   (butterfly[1]),
    .rotate      (rotate[1]),
    .write       (rank1_write),
    .read        (rank1_enable),
    .in_re       (sample_re),
    .in_im       (sample_im),
    .out_re      (rank_re[1]),
    .out_im      (rank_im[1])
  );

  fde_fft_rank #(.SPAN(64), .HALVE(1'b1), .ROTATE(1'b0), .INVERSE(INVERSE)) u_rank2 (
    .clk         (segment_clk[RANK2]),
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .butterfly   (butterfly[2]),
    .rotate      (rotate[2]),
    .write       (1'b0),
    .read        (1'b0),
    .in_re       (rank_re[1]),
    .in_im       (rank_im[1]),
    .out_re      (rank_re[2]),
    .out_im      (rank_im[2])
  );

  fde_fft_w16 #(.INVERSE(INVERSE)) u_twiddle2 (
    .clk      (segment_clk[TWIDDLE2]),
    .exponent (exponent2),
    .in_re    (rank_re[2]),
    .in_im    (rank_im[2]),
    .out_re   (twiddle2_re),
    .out_im   (twiddle2_im)
  );

  fde_fft_rank #(.SPAN(32), .HALVE(1'b0), .ROTATE(1'b1), .INVERSE(INVERSE)) u_rank3 (
    .clk         (segment_clk[RANK3]),
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .butterfly   (butterfly[3]),
    .rotate      (rotate[3]),
    .write       (1'b0),
    .read        (1'b0),
    .in_re       (twiddle2_re),
    .in_im       (twiddle2_im),
    .out_re      (rank_re[3]),
    .out_im      (rank_im[3])
  );

  fde_fft_rank #(.SPAN(16), .HALVE(1'b1), .ROTATE(1'b0), .INVERSE(INVERSE)) u_rank4 (
    .clk         (segment_clk[RANK4]),
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .butterfly   (butterfly[4]),
    .rotate      (rotate[4]),
    .write       (1'b0),
    .read        (1'b0),
    .in_re       (rank_re[3]),
    .in_im       (rank_im[3]),
    .out_re      (rank_re[4]),
    .out_im      (rank_im[4])
  );

  fde_fft_w256 #(.INVERSE(INVERSE)) u_twiddle4 (
    .clk      (segment_clk[TWIDDLE4]),
    .exponent (exponent4),
    .in_re    (rank_re[4]),
    .in_im    (rank_im[4]),
    .out_re   (twiddle4_re),
    .out_im   (twiddle4_im)
  );

  fde_fft_rank #(.SPAN(8), .HALVE(1'b0), .ROTATE(1'b1), .INVERSE(INVERSE)) u_rank5 (
    .clk         (segment_clk[RANK5]),
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .butterfly   (butterfly[5]),
    .rotate      (rotate[5]),
    .write       (1'b0),
    .read        (1'b0),
    .in_re       (twiddle4_re),
    .in_im       (twiddle4_im),
    .out_re      (rank_re[5]),
    .out_im      (rank_im[5])
  );

  fde_fft_rank #(.SPAN(4), .HALVE(1'b1), .ROTATE(1'b0), .INVERSE(INVERSE)) u_rank6 (
    .clk         (segment_clk[RANK6]),
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .butterfly   (butterfly[6]),
    .rotate      (rotate[6]),
    .write       (1'b0),
    .read        (1'b0),
    .in_re       (rank_re[5]),
    .in_im       (rank_im[5]),
    .out_re      (rank_re[6]),
    .out_im      (rank_im[6])
  );

  fde_fft_w16 #(.INVERSE(INVERSE)) u_twiddle6 (
    .clk      (segment_clk[TWIDDLE6]),
    .exponent (exponent6),
    .in_re    (rank_re[6]),
    .in_im    (rank_im[6]),
    .out_re   (twiddle6_re),
    .out_im   (twiddle6_im)
  );

  fde_fft_rank #(.SPAN(2), .HALVE(1'b0), .ROTATE(1'b1), .INVERSE(INVERSE)) u_rank7 (
    .clk         (segment_clk[RANK7]),
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .butterfly   (butterfly[7]),
    .rotate      (rotate[7]),
    .write       (1'b0),
    .read        (1'b0),
    .in_re       (twiddle6_re),
    .in_im       (twiddle6_im),
    .out_re      (rank_re[7]),
    .out_im      (rank_im[7])
  );

  fde_fft_rank #(.SPAN(1), .HALVE(1'b1), .ROTATE(1'b0), .INVERSE(INVERSE)) u_rank8 (
    .clk         (segment_clk[RANK8]),
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .butterfly   (butterfly[8]),
    .rotate      (rotate[8]),
    .write       (1'b0),
    .read        (1'b0),
    .in_re       (rank_re[7]),
    .in_im       (rank_im[7]),
    .out_re      (rank_re[8]),
    .out_im      (rank_im[8])
  );

  assign out_re = rank_re[8];
  assign out_im = rank_im[8];

  // CHECKS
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

  // Frames in flight share the 256-cycle grid, and their samples come on consecutive cycles.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
    start && !flush && (input_window_q || first_q || |window_q) |-> count_now == 8'd255);

  // On the edge that takes a flush the window still shows the frame while the input has stopped,
  // so the flush is sampled like the rest.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen) || $sampled(flush))
    window[RANK1] && position_next[RANK1] != 8'd0 |-> in_valid && !in_first);
`endif

endmodule
