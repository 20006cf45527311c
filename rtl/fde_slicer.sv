// Slicer for the inverse-transform output, feeding the segment correlators and the output buffer.
module fde_slicer
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ifft_valid,                    // straight from a register, gates the input stage
  input  logic ifft_first,
  input  logic [7:0] ifft_index,
  input  logic [2:0] ifft_tag,                // {pass2, cfg_set, parity}
  input  logic signed [FFT_W-1:0] ifft_re,
  input  logic signed [FFT_W-1:0] ifft_im,

  input  logic [1:0][1:0] order,              // per configuration set
  input  logic [1:0][2:0] step,

  output logic corr_valid,                    // pass 1 sample
  output logic corr_done,                     // with the frame's last sample
  output logic corr_first,                    // first sample of its segment in the frame
  output logic [2:0] corr_segment,
  output logic signed [PORT_W-1:0] corr_y_re,
  output logic signed [PORT_W-1:0] corr_y_im,
  output logic signed [4:0] corr_ref_re,
  output logic signed [4:0] corr_ref_im,

  output logic frame_set,                     // of the last pass 1 frame
  output logic frame_parity,

  output logic out_wr_valid,
  output logic out_wr_buf,
  output logic [7:0] out_wr_addr,
  output logic [31:0] out_wr_data
);

  // sat12 and decision on one axis
  function automatic logic signed [PORT_W-1:0] port_value(input logic signed [FFT_W-1:0] value);
    if (value > FFT_W'(2047))
      port_value = 12'sd2047;
    else if (value < -FFT_W'(2048))
      port_value = -12'sd2048;
    else
      port_value = value[PORT_W-1:0];
  endfunction

  function automatic logic [3:0] level_index(input logic signed [PORT_W-1:0] value,
                                             input logic [1:0] order_bits,
                                             input logic [2:0] step_bits);
    logic signed [PORT_W-1:0] shifted;
    logic signed [PORT_W:0] index;
    logic signed [PORT_W:0] levels;
    levels = (PORT_W+1)'(2) << order_bits;
    shifted = value >>> (4'(step_bits) + 4'd1);
    index = (PORT_W+1)'(shifted) + (levels >>> 1);
    if (index < 0)
      level_index = 4'd0;
    else if (index >= levels)
      level_index = 4'(levels - 1);
    else
      level_index = index[3:0];
  endfunction

  function automatic logic signed [4:0] odd_level(input logic [3:0] index, input logic [1:0] order_bits);
    odd_level = 5'({index, 1'b1}) - 5'(5'd2 << order_bits);
  endfunction

  // INPUT STAGE
  logic input_clock;
  logic input_valid;
  logic signed [PORT_W-1:0] sample_re;
  logic signed [PORT_W-1:0] sample_im;
  logic [7:0] sample_index;
  logic frame_pass2;
  logic frame_tag_set;
  logic frame_tag_parity;
  logic [1:0] frame_order;
  logic [2:0] frame_step;

  clock_gate u_gate_input (.clk, .enable(ifft_valid), .scan_en, .gclk(input_clock));

  always_ff @(posedge input_clock) begin
    sample_re <= port_value(ifft_re);
    sample_im <= port_value(ifft_im);
    sample_index <= ifft_index;
    if (ifft_first) begin
      frame_pass2 <= ifft_tag[2];
      frame_tag_set <= ifft_tag[1];
      frame_tag_parity <= ifft_tag[0];
      frame_order <= order[ifft_tag[1]];
      frame_step <= step[ifft_tag[1]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= ifft_valid;
  end

  // DECISION STAGE
  logic decision_clock;
  logic [7:0] time_index;
  logic [3:0] index_re;
  logic [3:0] index_im;
  logic decision_set;
  logic decision_parity;

  always_comb begin
    for (int b = 0; b < 8; b++)
      time_index[b] = sample_index[7-b];
    index_re = level_index(sample_re, frame_order, frame_step);
    index_im = level_index(sample_im, frame_order, frame_step);
  end

  clock_gate u_gate_decision (.clk, .enable(input_valid), .scan_en, .gclk(decision_clock));

  // Segment 7 is the trailing unique word, which is its own reference.
  always_ff @(posedge decision_clock) begin
    out_wr_data <= {index_im, index_re, sample_im, sample_re};
    out_wr_addr <= time_index;
    corr_first <= sample_index < 8'd8;
    if (time_index[7:5] == 3'd7) begin
      corr_ref_re <= UW_I[time_index[4:0]] ? -5'sd1 : 5'sd1;
      corr_ref_im <= UW_Q[time_index[4:0]] ? -5'sd1 : 5'sd1;
    end else begin
      corr_ref_re <= odd_level(index_re, frame_order);
      corr_ref_im <= odd_level(index_im, frame_order);
    end
    decision_set <= frame_tag_set;
    decision_parity <= frame_tag_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_done <= 1'b0;
      out_wr_valid <= 1'b0;
    end else begin
      corr_valid <= input_valid && !frame_pass2;
      corr_done <= input_valid && !frame_pass2 && sample_index == 8'd255;
      out_wr_valid <= input_valid && frame_pass2 && time_index < 8'(DATA_LEN);
    end
  end

  assign corr_y_re = out_wr_data[PORT_W-1:0];
  assign corr_y_im = out_wr_data[2*PORT_W-1:PORT_W];
  assign corr_segment = out_wr_addr[7:5];
  assign out_wr_buf = decision_parity;

  // FRAME TAG OF THE ESTIMATE
  logic done_clock;

  clock_gate u_gate_done (.clk, .enable(corr_done), .scan_en, .gclk(done_clock));

  always_ff @(posedge done_clock) begin
    frame_set <= decision_set;
    frame_parity <= decision_parity;
  end

endmodule
