// Logic that the second unique word inserts into release 1.2's netlist, one module for each unit.
// Ports ending in _n join a register's inverted output. Ports ending in _old join the net that
// release 1.2 drives, and their _new partner takes over that net's loads.
module uw2_config
  import fde_pkg::*;
(
  input  logic       tag_a5_old,              // header tag compare
  input  logic [7:0] tag_n,                   // port_data[31:24]
  input  logic       port_valid_n,
  input  logic [1:0] port_user_n,
  input  logic       set_done,                // word taken on the last beat
  input  logic       last_word,
  input  logic       active_set_n,
  input  logic       packet_uw_b_n,
  input  logic [1:0] set_uw_b_n,
  input  logic       data31_old,              // first configuration stage, bit 31
  output logic       tag_a5_new,
  output logic       packet_uw_b_d,
  output logic [1:0] set_uw_b_d,
  output logic       active_uw_b,
  output logic       data31_new
);

  logic       packet_start;
  logic       packet_uw_b;
  logic [1:0] set_uw_b;

  assign packet_start = ~port_valid_n & ~port_user_n[1] & port_user_n[0];
  assign packet_uw_b = ~packet_uw_b_n;
  assign set_uw_b = ~set_uw_b_n;

  assign tag_a5_new = tag_a5_old | (~tag_n == PKT_TAG_UW_B);
  assign packet_uw_b_d = packet_start ? ~tag_n == PKT_TAG_UW_B : packet_uw_b;
  assign set_uw_b_d[0] = set_done & ~active_set_n ? packet_uw_b : set_uw_b[0];
  assign set_uw_b_d[1] = set_done & active_set_n ? packet_uw_b : set_uw_b[1];
  assign active_uw_b = active_set_n ? set_uw_b[0] : set_uw_b[1];
  assign data31_new = last_word ? packet_uw_b : data31_old;

endmodule

module uw2_input
  import fde_pkg::*;
(
  input  logic       start_accept,
  input  logic       start_uw_b,
  input  logic       block_uw_b_n,
  input  logic [4:0] beat_count_n,
  input  logic       sign_i_n_old,
  input  logic       sign_q_n_old,
  input  logic       sign_b_i_n,
  input  logic       sign_b_q_n,
  output logic       block_uw_b_d,
  output logic       sign_b_i_d,
  output logic       sign_b_q_d,
  output logic       sign_i_n_new,            // term inputs, by the block's set
  output logic       sign_q_n_new
);

  logic [4:0] following_symbol;

  assign block_uw_b_d = start_accept ? start_uw_b : ~block_uw_b_n;
  assign following_symbol = ~beat_count_n + 5'd1;
  assign sign_b_i_d = start_accept ? UW_B_I[1] : UW_B_I[following_symbol];
  assign sign_b_q_d = start_accept ? UW_B_Q[1] : UW_B_Q[following_symbol];

  always_comb begin
    if (start_accept) begin
      sign_i_n_new = ~(start_uw_b ? UW_B_I[0] : UW_I[0]);
      sign_q_n_new = ~(start_uw_b ? UW_B_Q[0] : UW_Q[0]);
    end else begin
      sign_i_n_new = ~block_uw_b_n ? sign_b_i_n : sign_i_n_old;
      sign_q_n_new = ~block_uw_b_n ? sign_b_q_n : sign_q_n_old;
    end
  end

endmodule

module uw2_phase
  import fde_pkg::*;
(
  input  logic       [3:0] write_index_n,
  input  logic             write_data31_n,
  input  logic       [1:0] bank_uw_b_n,
  input  logic             frame_tag_set_n,
  input  logic       [7:0] sample_index_n,
  input  logic       [4:1] ref_re_d_old,      // corr_ref_re and corr_ref_im, bits 4:1
  input  logic       [4:1] ref_im_d_old,
  output logic       [1:0] bank_uw_b_d,
  output logic       [4:1] ref_re_d_new,
  output logic       [4:1] ref_im_d_new
);

  logic       constellation_word;
  logic       frame_uw_b;
  logic [7:0] time_index;
  logic       trailing_word;

  assign constellation_word = write_index_n == 4'd0;
  assign bank_uw_b_d[0] = constellation_word ? ~write_data31_n : ~bank_uw_b_n[0];
  assign bank_uw_b_d[1] = constellation_word ? ~write_data31_n : ~bank_uw_b_n[1];

  // The slicer's time index is the sample index bit-reversed.
  always_comb
    for (int b = 0; b < 8; b++)
      time_index[b] = ~sample_index_n[7-b];

  assign frame_uw_b = frame_tag_set_n ? ~bank_uw_b_n[0] : ~bank_uw_b_n[1];
  assign trailing_word = time_index[7:5] == 3'd7 && frame_uw_b;
  assign ref_re_d_new = trailing_word ? {4{UW_B_I[time_index[4:0]]}} : ref_re_d_old;
  assign ref_im_d_new = trailing_word ? {4{UW_B_Q[time_index[4:0]]}} : ref_im_d_old;

endmodule

module uw2_insert
  import fde_pkg::*;
(
  input  logic       tag_a5_old,
  input  logic [7:0] tag_n,
  input  logic       port_valid_n,
  input  logic [1:0] port_user_n,
  input  logic       set_done,
  input  logic       last_word,
  input  logic       active_set_n,
  input  logic       packet_uw_b_n,
  input  logic [1:0] set_uw_b_n,
  input  logic       data31_old,
  output logic       tag_a5_new,
  output logic       packet_uw_b_d,
  output logic [1:0] set_uw_b_d,
  output logic       data31_new,

  input  logic       start_accept,
  input  logic       block_uw_b_n,
  input  logic [4:0] beat_count_n,
  input  logic       sign_i_n_old,
  input  logic       sign_q_n_old,
  input  logic       sign_b_i_n,
  input  logic       sign_b_q_n,
  output logic       block_uw_b_d,
  output logic       sign_b_i_d,
  output logic       sign_b_q_d,
  output logic       sign_i_n_new,
  output logic       sign_q_n_new,

  input  logic [3:0] write_index_n,
  input  logic       write_data31_n,
  input  logic [1:0] bank_uw_b_n,
  input  logic       frame_tag_set_n,
  input  logic [7:0] sample_index_n,
  input  logic [4:1] ref_re_d_old,
  input  logic [4:1] ref_im_d_old,
  output logic [1:0] bank_uw_b_d,
  output logic [4:1] ref_re_d_new,
  output logic [4:1] ref_im_d_new
);

  logic active_uw_b;

  uw2_config u_config (.*);
  uw2_input u_input (.*, .start_uw_b(active_uw_b));
  uw2_phase u_phase (.*);

endmodule
