// Formal model only: the input stage against a mutant copy of it, with the packet decoder that
// closes the loop through the active set's select.
module front_miter
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [1:0]  s_axis_tuser,
  input  logic [1:0]  set_held,
  input  logic        start_free,
  input  logic [1:0]  start_spec_buf,
  input  logic        start_parity,
  input  logic        start_set
);

  // FIRST EDGE IN RESET
  // The input stage, the decoder and the scheduler take the same reset stage.
  logic f_started = 1'b0;

  always_ff @(posedge clk)
    f_started <= 1'b1;

  always_comb
    if (!f_started)
      assume (!rst_n);

  // TWO COPIES
  logic        start_next [2];
  logic        port_valid [2];
  logic [1:0]  port_user [2];
  logic [31:0] port_data [2];
  logic        block_cut [2];
  logic        fwd_valid [2];
  logic        fwd_first [2];
  logic [2:0]  fwd_tag [2];
  logic signed [13:0] fwd_re [2];
  logic signed [13:0] fwd_im [2];
  logic        uw_valid [2];
  logic        uw_parity [2];
  logic        uw_set [2];
  logic signed [23:0] uw_re [2];
  logic signed [23:0] uw_im [2];

  logic start_accept;
  logic active_valid;
  logic active_uw_b;

  fde_input u_golden (
    .clk, .rst_n, .scan_en(1'b0), .s_axis_tdata, .s_axis_tvalid, .s_axis_tuser,
    .start_next(start_next[0]), .port_valid(port_valid[0]), .port_user(port_user[0]),
    .port_data(port_data[0]), .block_cut(block_cut[0]), .start_accept, .start_spec_buf,
    .start_parity, .start_set, .start_uw_b(active_uw_b),
    .fwd_valid(fwd_valid[0]), .fwd_first(fwd_first[0]), .fwd_tag(fwd_tag[0]), .fwd_re(fwd_re[0]),
    .fwd_im(fwd_im[0]), .uw_valid(uw_valid[0]), .uw_parity(uw_parity[0]), .uw_set(uw_set[0]),
    .uw_re(uw_re[0]), .uw_im(uw_im[0])
  );

  fde_input_mutant u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .s_axis_tdata, .s_axis_tvalid, .s_axis_tuser,
    .start_next(start_next[1]), .port_valid(port_valid[1]), .port_user(port_user[1]),
    .port_data(port_data[1]), .block_cut(block_cut[1]), .start_accept, .start_spec_buf,
    .start_parity, .start_set, .start_uw_b(active_uw_b),
    .fwd_valid(fwd_valid[1]), .fwd_first(fwd_first[1]), .fwd_tag(fwd_tag[1]), .fwd_re(fwd_re[1]),
    .fwd_im(fwd_im[1]), .uw_valid(uw_valid[1]), .uw_parity(uw_parity[1]), .uw_set(uw_set[1]),
    .uw_re(uw_re[1]), .uw_im(uw_im[1])
  );

  // DECODER AND START
  // The scheduler accepts a start as block_start & active_valid & (~others_in_flight | on_grid);
  // the last term is left free.
  fde_config u_config (
    .clk, .rst_n, .scan_en(1'b0), .port_valid(port_valid[0]), .port_user(port_user[0]),
    .port_data(port_data[0]), .set_held, .active_set(), .active_valid, .active_uw_b,
    .packet_reject(), .wgt_wr_valid(), .wgt_wr_set(), .wgt_wr_addr(), .wgt_wr_data(),
    .cfg_valid(), .cfg_set(), .cfg_index(), .cfg_data()
  );

  assign start_accept = port_valid[0] & port_user[0][0] & active_valid & start_free;

  // SAME TERMS
  // The sums and the result pipeline are the same logic in both copies, started by term_first and
  // loaded from the term registers on term_valid. The miter therefore compares the terms, not the
  // sums, which the property checker cannot carry. Registers without a reset power up apart in the
  // two copies, so a payload is compared only with its valid flag, and the port data from the
  // second edge on.
  logic [1:0] term_valid;
  logic [1:0] term_first;
  logic [1:0] term_last;
  logic [4*(PORT_W+1)+1:0] terms [2];

  assign term_valid = {u_mutant.term_valid, u_golden.term_valid};
  assign term_first = {u_mutant.term_first, u_golden.term_first};
  assign term_last = {u_mutant.term_last, u_golden.term_last};
  assign terms[0] = {u_golden.term_re_i, u_golden.term_re_q, u_golden.term_im_q, u_golden.term_im_i,
                     u_golden.term_flip_i, u_golden.term_flip_q};
  assign terms[1] = {u_mutant.term_re_i, u_mutant.term_re_q, u_mutant.term_im_q, u_mutant.term_im_i,
                     u_mutant.term_flip_i, u_mutant.term_flip_q};

  logic f_second = 1'b0;

  always_ff @(posedge clk)
    if (f_started)
      f_second <= 1'b1;

  always_comb begin
    if (f_started) begin
      assert (start_next[0] == start_next[1]);
      assert ({port_valid[0], port_user[0], block_cut[0]} == {port_valid[1], port_user[1], block_cut[1]});
      assert ({fwd_valid[0], fwd_first[0], uw_valid[0]} == {fwd_valid[1], fwd_first[1], uw_valid[1]});
      assert (term_valid[0] == term_valid[1]);
      assert (term_first[0] == term_first[1]);
      assert (term_last[0] == term_last[1]);
      if (f_second)
        assert (port_data[0] == port_data[1]);
      if (fwd_first[0])
        assert (fwd_tag[0] == fwd_tag[1]);
      if (fwd_valid[0])
        assert ({fwd_re[0], fwd_im[0]} == {fwd_re[1], fwd_im[1]});
      if (uw_valid[0])
        assert ({uw_parity[0], uw_set[0]} == {uw_parity[1], uw_set[1]});
      if (term_valid[0])
        assert (terms[0] == terms[1]);
    end
  end

endmodule
