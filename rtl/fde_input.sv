// Input port register, block framing, window stream and unique-word correlation.
module fde_input
  import fde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // PORT
  input  logic [31:0]        s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic [1:0]         s_axis_tuser,
  output logic               start_next,      // a block start is being sampled now
  output logic               port_valid,
  output logic [1:0]         port_user,
  output logic [31:0]        port_data,

  // BLOCK START
  output logic               block_cut,
  input  logic               start_accept,
  input  logic [1:0]         start_spec_buf,
  input  logic               start_parity,
  input  logic               start_set,

  // WINDOW STREAM
  output logic               fwd_valid,
  output logic               fwd_first,
  output logic [2:0]         fwd_tag,
  output logic signed [13:0] fwd_re,
  output logic signed [13:0] fwd_im,

  // UNIQUE WORD
  output logic               uw_valid,
  output logic               uw_parity,
  output logic               uw_set,
  output logic signed [23:0] uw_re,
  output logic signed [23:0] uw_im
);

  localparam int COUNT_W   = 9;
  localparam int TERM_W    = PORT_W + 2;
  localparam int SUM_W     = TERM_W + $clog2(2 * UW_LEN);   // 64 terms of at most 4096 in magnitude

  localparam logic [COUNT_W-1:0] WINDOW_FIRST = COUNT_W'(UW_LEN);
  localparam logic [COUNT_W-1:0] TRAIL_FIRST  = COUNT_W'(UW_LEN + DATA_LEN);
  localparam logic [COUNT_W-1:0] LAST_BEAT    = COUNT_W'(BLOCK_BEATS - 1);

  // PORT REGISTER
  // Data and valid are taken together on every edge, so nothing ahead of them can gate their clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_user <= 2'b00;
    end else begin
      port_valid <= s_axis_tvalid;
      port_user <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk)
    port_data <= s_axis_tdata;

  assign start_next = s_axis_tvalid & s_axis_tuser[0];

  // BEAT CLASSES
  logic               block_open;
  logic               zero_fill;
  logic [COUNT_W-1:0] beat_count;             // index of the port beat in the open block
  logic               beat_taken;
  logic               window_started;
  logic               window_sample;
  logic               fill_sample;
  logic               trail_beat;
  logic               last_beat;

  assign block_cut = block_open & (~port_valid | port_user[0] | port_user[1]);
  assign beat_taken = block_open & ~block_cut;
  assign window_started = beat_count > WINDOW_FIRST;
  assign window_sample = beat_taken & (beat_count >= WINDOW_FIRST);
  assign fill_sample = ((block_cut & window_started) | zero_fill) & ~start_accept;
  assign trail_beat = beat_count >= TRAIL_FIRST;
  assign last_beat = beat_count == LAST_BEAT;

  // FRAMING FLAGS
  // A block cut inside its window is completed with zero samples so that later frames keep their
  // 256-cycle alignment in the transform. Any accepted start ends the fill, because the scheduler
  // then flushes the transform.
  logic               block_open_next;
  logic               zero_fill_next;
  logic [COUNT_W-1:0] beat_count_next;

  always_comb begin
    block_open_next = block_open;
    zero_fill_next = zero_fill;
    beat_count_next = beat_count + COUNT_W'(1);

    if (start_accept) begin
      block_open_next = 1'b1;
      zero_fill_next = 1'b0;
      beat_count_next = COUNT_W'(1);
    end else if (beat_taken) begin
      block_open_next = ~last_beat;
    end else if (block_cut) begin
      block_open_next = 1'b0;
      zero_fill_next = window_started & ~last_beat;
    end else if (zero_fill) begin
      zero_fill_next = ~last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      zero_fill <= 1'b0;
    end else begin
      block_open <= block_open_next;
      zero_fill <= zero_fill_next;
    end
  end

  // GATE ENABLES
  // Each enable is loaded one cycle ahead of the registers it gates. A start is seen on the pins,
  // one cycle before the scheduler decides on it.
  logic framing_enable;
  logic stream_enable;
  logic term_enable;
  logic next_active;

  assign next_active = block_open_next | zero_fill_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_enable <= 1'b0;
      stream_enable <= 1'b0;
      term_enable <= 1'b0;
    end else begin
      framing_enable <= start_next | next_active;
      stream_enable <= (block_open_next & (beat_count_next >= WINDOW_FIRST)) | zero_fill_next;
      term_enable <= start_next
                   | (block_open_next & (beat_count_next < WINDOW_FIRST))
                   | (block_open_next & (beat_count_next >= TRAIL_FIRST));
    end
  end

  logic framing_clk;
  logic stream_clk;
  logic term_clk;

  clock_gate u_framing_gate (.clk(clk), .enable(framing_enable), .scan_en(scan_en), .gclk(framing_clk));
  clock_gate u_stream_gate  (.clk(clk), .enable(stream_enable),  .scan_en(scan_en), .gclk(stream_clk));
  clock_gate u_term_gate    (.clk(clk), .enable(term_enable),    .scan_en(scan_en), .gclk(term_clk));

  // BEAT COUNTER AND BLOCK TAGS
  logic [1:0] block_spec_buf;
  logic       block_parity;
  logic       block_set;

  always_ff @(posedge framing_clk) begin
    beat_count <= beat_count_next;
    if (start_accept) begin
      block_spec_buf <= start_spec_buf;
      block_parity <= start_parity;
      block_set <= start_set;
    end
  end

  // WINDOW STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
    end else begin
      fwd_valid <= window_sample | fill_sample;
      fwd_first <= beat_taken & (beat_count == WINDOW_FIRST);
    end
  end

  always_ff @(posedge stream_clk) begin
    fwd_re <= window_sample ? FFT_W'(signed'(port_data[11:0])) : '0;
    fwd_im <= window_sample ? FFT_W'(signed'(port_data[23:12])) : '0;
  end

  // The tag is sampled with fwd_first, and the block tags hold until the next accepted start.
  assign fwd_tag = {1'b1, block_spec_buf};

  // UNIQUE-WORD SIGNS
  // The reference symbols are +1 or -1, so every product is the received value or its complement.
  // The signs are registered a beat ahead, and the lookup runs beside the accept decision, which only
  // picks the result, so that neither sits in the term path.
  logic [4:0] following_symbol;
  logic       sign_i;
  logic       sign_q;

  assign following_symbol = beat_count[4:0] + 5'd1;

  always_ff @(posedge clk) begin
    if (start_next) begin
      sign_i <= UW_I[0];
      sign_q <= UW_Q[0];
    end else if (start_accept) begin
      sign_i <= UW_I[1];
      sign_q <= UW_Q[1];
    end else begin
      sign_i <= UW_I[following_symbol];
      sign_q <= UW_Q[following_symbol];
    end
  end

  // UNIQUE-WORD TERMS
  // Each term is a pair of operands, negated ones being inverted with their +1 added into the sums
  // later: re = rI uI + rQ uQ and im = rQ uI - rI uQ.
  logic                    uw_beat;
  logic signed [PORT_W:0]  received_i;
  logic signed [PORT_W:0]  received_q;

  assign uw_beat = start_accept | (beat_taken & ((beat_count < WINDOW_FIRST) | trail_beat));
  assign received_i = (PORT_W+1)'(signed'(port_data[11:0]));
  assign received_q = (PORT_W+1)'(signed'(port_data[23:12]));

  logic                   term_valid;
  logic                   term_first;
  logic                   term_last;
  logic signed [PORT_W:0] term_re_i;
  logic signed [PORT_W:0] term_re_q;
  logic signed [PORT_W:0] term_im_q;
  logic signed [PORT_W:0] term_im_i;
  logic                   term_flip_i;
  logic                   term_flip_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= uw_beat;
      term_first <= start_accept;
      term_last <= beat_taken & last_beat;
    end
  end

  always_ff @(posedge term_clk) begin
    term_re_i <= sign_i ? ~received_i : received_i;
    term_re_q <= sign_q ? ~received_q : received_q;
    term_im_q <= sign_i ? ~received_q : received_q;
    term_im_i <= sign_q ? received_i : ~received_i;
    term_flip_i <= sign_i;
    term_flip_q <= sign_q;
  end

  // CORRELATION SUMS
  // Carry-save accumulation, so that no carry runs the width of the sum in one cycle. The +1 of an
  // inverted operand goes into the free low bit of a carry vector. The imaginary part always
  // inverts one of its operands.
  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] x, input logic [SUM_W-1:0] y,
                                                  input logic [SUM_W-1:0] z, input logic carry_in);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] majority;
    sum = x ^ y ^ z;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[SUM_W-2:0], carry_in, sum};
  endfunction

  logic                    sum_clk;
  logic                    sum_done;
  logic [SUM_W-1:0]        save_re;
  logic [SUM_W-1:0]        carry_re;
  logic [SUM_W-1:0]        save_im;
  logic [SUM_W-1:0]        carry_im;
  logic [2*SUM_W-1:0]      partial_re;
  logic [2*SUM_W-1:0]      partial_im;
  logic [2*SUM_W-1:0]      next_re;
  logic [2*SUM_W-1:0]      next_im;

  clock_gate u_sum_gate (.clk(clk), .enable(term_valid), .scan_en(scan_en), .gclk(sum_clk));

  assign partial_re = compress(term_first ? '0 : save_re, term_first ? '0 : carry_re,
                               SUM_W'(term_re_i), term_flip_i);
  assign next_re = compress(partial_re[SUM_W-1:0], partial_re[2*SUM_W-1:SUM_W],
                            SUM_W'(term_re_q), term_flip_q);
  assign partial_im = compress(term_first ? '0 : save_im, term_first ? '0 : carry_im,
                               SUM_W'(term_im_q), term_flip_i);
  assign next_im = compress(partial_im[SUM_W-1:0], partial_im[2*SUM_W-1:SUM_W],
                            SUM_W'(term_im_i), ~term_flip_q);

  always_ff @(posedge sum_clk) begin
    save_re <= next_re[SUM_W-1:0];
    carry_re <= next_re[2*SUM_W-1:SUM_W];
    save_im <= next_im[SUM_W-1:0];
    carry_im <= next_im[2*SUM_W-1:SUM_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_done <= 1'b0;
    else
      sum_done <= term_valid & term_last;
  end

  // RESULT PIPELINE TO THE PHASE ESTIMATOR
  // The two halves of the final addition take one stage each on the way east.
  localparam int LOW_W  = SUM_W / 2;
  localparam int HIGH_W = SUM_W - LOW_W;

  logic                     low_valid;
  logic                     low_clk;
  logic                     low_parity;
  logic                     low_set;
  logic [LOW_W:0]           low_re;
  logic [LOW_W:0]           low_im;
  logic [HIGH_W-1:0]        high_save_re;
  logic [HIGH_W-1:0]        high_carry_re;
  logic [HIGH_W-1:0]        high_save_im;
  logic [HIGH_W-1:0]        high_carry_im;

  clock_gate u_low_gate (.clk(clk), .enable(sum_done), .scan_en(scan_en), .gclk(low_clk));

  always_ff @(posedge clk) begin
    if (!rst_n)
      low_valid <= 1'b0;
    else
      low_valid <= sum_done;
  end

  always_ff @(posedge low_clk) begin
    low_parity <= block_parity;
    low_set <= block_set;
    low_re <= (LOW_W+1)'(save_re[LOW_W-1:0]) + (LOW_W+1)'(carry_re[LOW_W-1:0]);
    low_im <= (LOW_W+1)'(save_im[LOW_W-1:0]) + (LOW_W+1)'(carry_im[LOW_W-1:0]);
    high_save_re <= save_re[SUM_W-1:LOW_W];
    high_carry_re <= carry_re[SUM_W-1:LOW_W];
    high_save_im <= save_im[SUM_W-1:LOW_W];
    high_carry_im <= carry_im[SUM_W-1:LOW_W];
  end

  logic                    full_valid;
  logic                    full_clk;
  logic                    full_parity;
  logic                    full_set;
  logic signed [SUM_W-1:0] full_re;
  logic signed [SUM_W-1:0] full_im;

  clock_gate u_full_gate (.clk(clk), .enable(low_valid), .scan_en(scan_en), .gclk(full_clk));

  always_ff @(posedge clk) begin
    if (!rst_n)
      full_valid <= 1'b0;
    else
      full_valid <= low_valid;
  end

  always_ff @(posedge full_clk) begin
    full_parity <= low_parity;
    full_set <= low_set;
    full_re <= {high_save_re + high_carry_re + HIGH_W'(low_re[LOW_W]), low_re[LOW_W-1:0]};
    full_im <= {high_save_im + high_carry_im + HIGH_W'(low_im[LOW_W]), low_im[LOW_W-1:0]};
  end

  logic output_clk;

  clock_gate u_output_gate (.clk(clk), .enable(full_valid), .scan_en(scan_en), .gclk(output_clk));

  always_ff @(posedge clk) begin
    if (!rst_n)
      uw_valid <= 1'b0;
    else
      uw_valid <= full_valid;
  end

  always_ff @(posedge output_clk) begin
    uw_parity <= full_parity;
    uw_set <= full_set;
    uw_re <= CORR_W'(full_re);
    uw_im <= CORR_W'(full_im);
  end

endmodule
