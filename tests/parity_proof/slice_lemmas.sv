// Formal model only: lemmas that make SINGLE_ACCESS inductive on the slice. Each ties a register
// on the way from the scheduler to the output memories to the in-flight table: a block in entry
// e at slot phase p has age 512 * e + p, and the lemmas name the ages at which a block's pass,
// frame or readout holds each register. The ages come from the RTL's constants (pass commands
// due at ages 573 and 1341, the output command at 1926) and the units' latencies. All of them are
// checked together by k-induction, from the fourth edge on, when every unit has been reset;
// before it, the lemmas of the reset tree say how far the port's reset has come.
//
// LEMMA_ROOT names the slice instance; a simulation may point it at a testbench's.
`ifndef LEMMA_ROOT
`define LEMMA_ROOT slice_top.u_dut
`endif

module slice_lemmas (
  input logic       clk,
  input logic [3:0] edges
);

  logic on;

  assign on = edges >= 4'd4;

  localparam int ENTRIES = 5;

  // SCHEDULER STATE
  logic [8:0]         ph;
  logic [ENTRIES-1:0] ev;
  logic               sp;

  assign ph = `LEMMA_ROOT.u_sched.slot_phase;
  assign ev = `LEMMA_ROOT.u_sched.entry_valid;
  assign sp = `LEMMA_ROOT.u_sched.slot_parity;

  // A block of age a exists now.
  function automatic logic blk(input int a);
    return ev[a / 512] && ph == 9'(a % 512);
  endfunction

  // A block with an age in [lo, hi] exists now, and its parity is par.
  function automatic logic rng_par(input int lo, input int hi, input logic any, input logic par);
    logic r;
    r = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (hi - 512 * e >= 0 && lo - 512 * e <= 511) begin
        if (ev[e] && ph >= 9'((lo - 512 * e < 0) ? 0 : lo - 512 * e)
            && ph <= 9'((hi - 512 * e > 511) ? 511 : hi - 512 * e)
            && (any || par == (sp ^ e[0])))
          r = 1'b1;
      end
    end
    return r;
  endfunction

  function automatic logic rng(input int lo, input int hi);
    return rng_par(lo, hi, 1'b1, 1'b0);
  endfunction

  // The parity of the block with an age in [lo, hi]; 0 where there is none.
  function automatic logic par_of(input int lo, input int hi);
    return rng_par(lo, hi, 1'b0, 1'b1);
  endfunction

  // LATENCIES OF THE INVERSE TRANSFORM'S SEGMENTS
  function automatic int first_cycle(input int segment);
    int latency [11] = '{129, 65, 2, 33, 17, 2, 9, 5, 2, 3, 2};
    int cycles;
    cycles = 0;
    for (int k = 0; k < segment; k++)
      cycles += latency[k];
    return cycles;
  endfunction

  // PASS FRAMES
  // A pass-1 frame belongs to a block 768 cycles younger than a pass-2 frame at the same point.
  localparam int P1 = 0;
  localparam int P2 = 768;

  function automatic logic frames(input int lo, input int hi);
    return rng(lo + P1, hi + P1) || rng(lo + P2, hi + P2);
  endfunction

  // The tag bits {pass 2, parity} that the frame in [lo, hi] carries, checked where one is.
  function automatic logic tag_ok(input int lo, input int hi, input logic pass2, input logic parity);
    return (!rng(lo + P1, hi + P1) || (!pass2 && parity == par_of(lo + P1, hi + P1)))
        && (!rng(lo + P2, hi + P2) || (pass2 && parity == par_of(lo + P2, hi + P2)));
  endfunction

  always_ff @(posedge clk) begin
    // RESET TREE
    if (edges == 4'd1)
      assert (!`LEMMA_ROOT.u_reset.port_rst_n);
    if (edges == 4'd2)
      assert (~|`LEMMA_ROOT.u_reset.branch_rst_n);
    if (edges == 4'd3)
      assert (~|`LEMMA_ROOT.unit_rst_n);
    if (edges >= 4'd2)
      assert (&`LEMMA_ROOT.u_reset.branch_rst_n || ~|`LEMMA_ROOT.u_reset.branch_rst_n);
    if (edges >= 4'd3)
      assert (&`LEMMA_ROOT.unit_rst_n || ~|`LEMMA_ROOT.unit_rst_n);

    if (on) begin

      // SCHEDULER
      assert (!ev[4] || ph <= 9'd111);
      for (int e = 0; e < ENTRIES; e++)
        assert (!ev[e] || `LEMMA_ROOT.u_sched.entry_parity[e] == (sp ^ e[0]));
      assert (!(`LEMMA_ROOT.u_sched.port_valid && `LEMMA_ROOT.u_sched.port_user[0])
              || `LEMMA_ROOT.u_sched.table_enable);
      assert (!(`LEMMA_ROOT.u_sched.transform_flush || |`LEMMA_ROOT.u_sched.flush_stage)
              || ev[4:1] == '0);
      assert (`LEMMA_ROOT.u_sched.command_enable == (blk(573) || blk(1341) || blk(1926)));
      assert (`LEMMA_ROOT.u_sched.pass_valid[0] == (blk(574) || blk(1342)));
      assert (`LEMMA_ROOT.u_sched.pass_valid[1] == (blk(575) || blk(1343)));
      assert (!`LEMMA_ROOT.u_sched.pass_valid[0] ||
              tag_ok(574, 574, `LEMMA_ROOT.u_sched.pass_second[0], `LEMMA_ROOT.u_sched.pass_block_parity[0]));
      assert (!`LEMMA_ROOT.u_sched.pass_valid[1] ||
              tag_ok(575, 575, `LEMMA_ROOT.u_sched.pass_second[1], `LEMMA_ROOT.u_sched.pass_block_parity[1]));
      assert (`LEMMA_ROOT.u_sched.out_start == blk(1927));
      assert (!`LEMMA_ROOT.u_sched.out_start || `LEMMA_ROOT.u_sched.out_buf == par_of(1927, 1927));

      // FREQUENCY-DOMAIN STAGE
      assert (`LEMMA_ROOT.u_fdstage.start == frames(576, 576));
      assert (`LEMMA_ROOT.u_fdstage.read_pending == frames(576, 831));
      assert (!(`LEMMA_ROOT.u_fdstage.read_pending && !`LEMMA_ROOT.u_fdstage.start)
              || `LEMMA_ROOT.u_fdstage.spec_rd_addr == 8'(ph - 9'd66));
      for (int k = 0; k <= 13; k++) begin
        assert (`LEMMA_ROOT.u_fdstage.valid[k] == frames(577 + k, 832 + k));
        assert (`LEMMA_ROOT.u_fdstage.first[k] == frames(577 + k, 577 + k));
      end
      assert (tag_ok(576, 831, `LEMMA_ROOT.u_fdstage.tag_pass_two, `LEMMA_ROOT.u_fdstage.tag_parity));
      assert (tag_ok(590, 845, `LEMMA_ROOT.u_fdstage.inv_tag[2], `LEMMA_ROOT.u_fdstage.inv_tag[0]));

      // INVERSE TRANSFORM
      assert (`LEMMA_ROOT.u_inv_fft.first_q == frames(591, 591));
      assert (`LEMMA_ROOT.u_inv_fft.input_window_q == frames(592, 846));
      for (int k = 1; k <= 11; k++)
        assert (`LEMMA_ROOT.u_inv_fft.window_q[k] == frames(591 + first_cycle(k), 846 + first_cycle(k)));
      assert (!(`LEMMA_ROOT.u_inv_fft.first_q || `LEMMA_ROOT.u_inv_fft.input_window_q
                || |`LEMMA_ROOT.u_inv_fft.window_q)
              || `LEMMA_ROOT.u_inv_fft.count_now == 8'(ph - 9'd79));
      // The reset opens the control gate for one more edge, so only this way round holds.
      assert (!(`LEMMA_ROOT.u_inv_fft.first_q || `LEMMA_ROOT.u_inv_fft.input_window_q
                || |`LEMMA_ROOT.u_inv_fft.window_q) || `LEMMA_ROOT.u_inv_fft.control_enable);
      assert (tag_ok(591, 846, `LEMMA_ROOT.u_inv_fft.input_tag[2], `LEMMA_ROOT.u_inv_fft.input_tag[0]));
      assert (tag_ok(720, 859, `LEMMA_ROOT.u_inv_fft.middle_tag[2], `LEMMA_ROOT.u_inv_fft.middle_tag[0]));
      assert (tag_ok(860, 1115, `LEMMA_ROOT.u_inv_fft.out_tag[2], `LEMMA_ROOT.u_inv_fft.out_tag[0]));
      assert (`LEMMA_ROOT.u_inv_fft.out_first == frames(860, 860));

      // SLICER
      assert (`LEMMA_ROOT.u_phase.u_slicer.input_valid == frames(861, 1116));
      assert (tag_ok(861, 1116, `LEMMA_ROOT.u_phase.u_slicer.frame_pass2,
                     `LEMMA_ROOT.u_phase.u_slicer.frame_tag_parity));
      assert (!rng(1630, 1885) || `LEMMA_ROOT.u_phase.u_slicer.decision_parity == par_of(1630, 1885));
      assert (!`LEMMA_ROOT.u_phase.u_slicer.out_wr_valid || rng(1630, 1885));

      // OUTPUT STAGE
      assert (!`LEMMA_ROOT.u_output.write_valid
              || (rng(1631, 1886) && `LEMMA_ROOT.u_output.write_buf == par_of(1631, 1886)));
      for (int k = 0; k < 3; k++) begin
        assert (`LEMMA_ROOT.u_output.command_valid[k] == blk(1928 + k));
        assert (!`LEMMA_ROOT.u_output.command_valid[k]
                || `LEMMA_ROOT.u_output.command_buf[k] == par_of(1928 + k, 1928 + k));
      end
      assert (`LEMMA_ROOT.u_output.read_active == rng(1931, 2154));
      assert (!`LEMMA_ROOT.u_output.read_active || `LEMMA_ROOT.u_output.read_count == 8'(ph + 9'd117));
      assert (!`LEMMA_ROOT.u_output.read_active
              || `LEMMA_ROOT.u_output.read_buf == par_of(1931, 2154));
      assert (`LEMMA_ROOT.u_output.sequencer_enable
              == (`LEMMA_ROOT.u_output.command_valid[2] || `LEMMA_ROOT.u_output.read_active));
    end
  end

endmodule
