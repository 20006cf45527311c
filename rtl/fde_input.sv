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
  localparam int UW_STAGES = 3;               // about 250 um to the phase estimator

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
                   | (block_open_next & ((beat_count_next < WINDOW_FIRST) | (beat_count_next >= TRAIL_FIRST)));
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

  // UNIQUE-WORD TERMS
  // The reference symbols are +1 or -1, so each term is a sum of the received I and Q with signs.
  logic                    uw_beat;
  logic [4:0]              uw_symbol;
  logic                    uw_negate_i;
  logic                    uw_negate_q;
  logic signed [PORT_W:0]  received_i;
  logic signed [PORT_W:0]  received_q;
  logic signed [PORT_W:0]  signed_ii;
  logic signed [PORT_W:0]  signed_qq;
  logic signed [PORT_W:0]  signed_qi;
  logic signed [PORT_W:0]  signed_iq;

  assign uw_beat = start_accept | (beat_taken & ((beat_count < WINDOW_FIRST) | trail_beat));
  assign uw_symbol = start_accept ? 5'd0 : beat_count[4:0];
  assign uw_negate_i = UW_I[uw_symbol];
  assign uw_negate_q = UW_Q[uw_symbol];
  assign received_i = (PORT_W+1)'(signed'(port_data[11:0]));
  assign received_q = (PORT_W+1)'(signed'(port_data[23:12]));
  assign signed_ii = uw_negate_i ? -received_i : received_i;
  assign signed_qq = uw_negate_q ? -received_q : received_q;
  assign signed_qi = uw_negate_i ? -received_q : received_q;
  assign signed_iq = uw_negate_q ? received_i : -received_i;

  logic                     term_valid;
  logic                     term_first;
  logic                     term_last;
  logic signed [TERM_W-1:0] term_re;
  logic signed [TERM_W-1:0] term_im;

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
    term_re <= TERM_W'(signed_ii) + TERM_W'(signed_qq);
    term_im <= TERM_W'(signed_qi) + TERM_W'(signed_iq);
  end

  // CORRELATION SUMS
  logic                     sum_clk;
  logic                     sum_done;
  logic signed [CORR_W-1:0] sum_re;
  logic signed [CORR_W-1:0] sum_im;

  clock_gate u_sum_gate (.clk(clk), .enable(term_valid), .scan_en(scan_en), .gclk(sum_clk));

  always_ff @(posedge sum_clk) begin
    sum_re <= (term_first ? '0 : sum_re) + CORR_W'(term_re);
    sum_im <= (term_first ? '0 : sum_im) + CORR_W'(term_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_done <= 1'b0;
    else
      sum_done <= term_valid & term_last;
  end

  // RESULT PIPELINE TO THE PHASE ESTIMATOR
  logic                     stage_valid  [UW_STAGES];
  logic                     stage_parity [UW_STAGES];
  logic                     stage_set    [UW_STAGES];
  logic signed [CORR_W-1:0] stage_re     [UW_STAGES];
  logic signed [CORR_W-1:0] stage_im     [UW_STAGES];

  for (genvar s = 0; s < UW_STAGES; s++) begin : g_uw_stage
    logic                     valid_in;
    logic                     parity_in;
    logic                     set_in;
    logic signed [CORR_W-1:0] re_in;
    logic signed [CORR_W-1:0] im_in;
    logic                     stage_clk;
    logic                     valid_q;
    logic                     parity_q;
    logic                     set_q;
    logic signed [CORR_W-1:0] re_q;
    logic signed [CORR_W-1:0] im_q;

    if (s == 0) begin : g_first
      assign valid_in = sum_done;
      assign parity_in = block_parity;
      assign set_in = block_set;
      assign re_in = sum_re;
      assign im_in = sum_im;
    end else begin : g_next
      assign valid_in = stage_valid[s-1];
      assign parity_in = stage_parity[s-1];
      assign set_in = stage_set[s-1];
      assign re_in = stage_re[s-1];
      assign im_in = stage_im[s-1];
    end

    clock_gate u_gate (.clk(clk), .enable(valid_in), .scan_en(scan_en), .gclk(stage_clk));

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= valid_in;
    end

    always_ff @(posedge stage_clk) begin
      parity_q <= parity_in;
      set_q <= set_in;
      re_q <= re_in;
      im_q <= im_in;
    end

    assign stage_valid[s] = valid_q;
    assign stage_parity[s] = parity_q;
    assign stage_set[s] = set_q;
    assign stage_re[s] = re_q;
    assign stage_im[s] = im_q;
  end

  assign uw_valid = stage_valid[UW_STAGES-1];
  assign uw_parity = stage_parity[UW_STAGES-1];
  assign uw_set = stage_set[UW_STAGES-1];
  assign uw_re = stage_re[UW_STAGES-1];
  assign uw_im = stage_im[UW_STAGES-1];

endmodule
