// The bank mutant's fact and the lemmas that make it inductive on the slice.
//
// LEMMA_ROOT names the slice instance; a simulation may point it at a testbench's.
`ifndef LEMMA_ROOT
`define LEMMA_ROOT bank_top.u_dut
`endif
`define SCHED `LEMMA_ROOT.u_sched
`define FD `LEMMA_ROOT.u_fdstage
`define INV `LEMMA_ROOT.u_inv_fft
`define SLICER `LEMMA_ROOT.u_phase.u_slicer
`define DECODER `LEMMA_ROOT.u_config
`define BANKS `LEMMA_ROOT.u_phase.u_cfg

module bank_lemmas
  import fde_pkg::*;
(
  input logic       clk,
  input logic [3:0] edges
);

  logic on;

  assign on = edges >= 4'd4;

  // MUTANT BANKS
  // The copy takes the words that the slice's own banks take, on the same reset.
  logic       bank_rst_n;
  logic       cfg_valid;
  logic       cfg_set;
  logic [3:0] cfg_index;
  logic [31:0] cfg_data;
  logic [1:0] mutant_uw_b;

  assign bank_rst_n = `LEMMA_ROOT.u_phase.rst_n;
  assign cfg_valid = `LEMMA_ROOT.cfg_valid;
  assign cfg_set = `LEMMA_ROOT.cfg_set;
  assign cfg_index = `LEMMA_ROOT.cfg_index;
  assign cfg_data = `LEMMA_ROOT.cfg_data;

  fde_phase_cfg_mutant u_mutant (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (1'b0),
    .cfg_valid (cfg_valid),
    .cfg_set   (cfg_set),
    .cfg_index (cfg_index),
    .cfg_data  (cfg_data),
    .wiener    (),
    .order     (),
    .step      (),
    .phi_ref   (),
    .uw_b      (mutant_uw_b)
  );

  // SELECT READ BY EVERY DECISION
  // The slicer reads the select only into its segment 7 reference, which it loads on a decision
  // edge, so the two slices agree while every decision finds the two selects of its set equal.
  always_ff @(posedge clk)
    if (on && `SLICER.input_valid)
      assert (mutant_uw_b[`SLICER.frame_tag_set]
              == `LEMMA_ROOT.u_phase.uw_b[`SLICER.frame_tag_set]);

  // LEMMAS
  // A block in table entry e at slot phase p has age 512 * e + p. The lemmas tie every register
  // from the scheduler to the slicer to the block whose age it belongs to, and the decoder's
  // writes and the banks to the sets that blocks hold. A frame of pass 1 belongs to a block 768
  // cycles younger than a frame of pass 2 at the same point.
  localparam int ENTRIES = 5;
  localparam int P1 = 0;
  localparam int P2 = 768;

  logic [8:0]         ph;
  logic [ENTRIES-1:0] ev;
  logic               sp;

  assign ph = `SCHED.slot_phase;
  assign ev = `SCHED.entry_valid;
  assign sp = `SCHED.slot_parity;

  function automatic logic blk(input int a);
    return ev[a / 512] && ph == 9'(a % 512);
  endfunction

  function automatic logic in_entry(input int e, input int lo, input int hi);
    return hi - 512 * e >= 0 && lo - 512 * e <= 511 && ev[e]
           && ph >= 9'((lo - 512 * e < 0) ? 0 : lo - 512 * e)
           && ph <= 9'((hi - 512 * e > 511) ? 511 : hi - 512 * e);
  endfunction

  function automatic logic rng(input int lo, input int hi);
    logic r;
    r = 1'b0;
    for (int e = 0; e < ENTRIES; e++)
      if (in_entry(e, lo, hi))
        r = 1'b1;
    return r;
  endfunction

  // Every block with an age in [lo, hi] has this parity and set.
  function automatic logic block_ok(input int lo, input int hi, input logic parity, input logic set);
    logic r;
    r = 1'b1;
    for (int e = 0; e < ENTRIES; e++)
      if (in_entry(e, lo, hi) && (parity != (sp ^ e[0]) || set != `SCHED.entry_set[e]))
        r = 1'b0;
    return r;
  endfunction

  function automatic logic frames(input int lo, input int hi);
    return rng(lo + P1, hi + P1) || rng(lo + P2, hi + P2);
  endfunction

  // The tag {pass 2, set, parity} of the frame in [lo, hi], checked where one is.
  function automatic logic tag_ok(input int lo, input int hi, input logic [2:0] tag);
    return (!rng(lo + P1, hi + P1) || (!tag[2] && block_ok(lo + P1, hi + P1, tag[0], tag[1])))
        && (!rng(lo + P2, hi + P2) || (tag[2] && block_ok(lo + P2, hi + P2, tag[0], tag[1])));
  endfunction

  function automatic int first_cycle(input int segment);
    int latency [11] = '{129, 65, 2, 33, 17, 2, 9, 5, 2, 3, 2};
    int cycles;
    cycles = 0;
    for (int k = 0; k < segment; k++)
      cycles += latency[k];
    return cycles;
  endfunction

  // WRITES ON THEIR WAY TO A BANK
  // Positions 0 to 2 are the decoder's word stages and 3 the banks' write stage, youngest first.
  function automatic logic writes(input int position, input logic set);
    case (position)
      0: return `DECODER.word_valid[0] && `DECODER.word_set[0] == set;
      1: return `DECODER.word_valid[1] && `DECODER.word_set[1] == set;
      2: return `DECODER.word_valid[2] && `DECODER.word_set[2] == set;
      default: return `BANKS.bank_write[set];
    endcase
  endfunction

  // The youngest write to the set on its way is the constellation word, or with none on its way
  // the two selects of the set are equal. Either way they are equal once the writes are done.
  function automatic logic settled(input logic set);
    if (writes(0, set))
      return `DECODER.word_index[0] == 4'd15;
    if (writes(1, set))
      return `DECODER.word_index[1] == 4'd15;
    if (writes(2, set))
      return `DECODER.word_index[2] == 4'd15;
    if (writes(3, set))
      return `BANKS.write_index == 4'd15;
    return mutant_uw_b[set] == `LEMMA_ROOT.u_phase.uw_b[set];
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
        assert (!ev[e] || `SCHED.entry_parity[e] == (sp ^ e[0]));
      assert (!(`SCHED.port_valid && `SCHED.port_user[0]) || `SCHED.table_enable);
      assert (!(`SCHED.transform_flush || |`SCHED.flush_stage) || ev[4:1] == '0);
      assert (`SCHED.command_enable == (blk(573) || blk(1341) || blk(1926)));
      assert (`SCHED.pass_valid[0] == (blk(574) || blk(1342)));
      assert (`SCHED.pass_valid[1] == (blk(575) || blk(1343)));
      for (int s = 0; s < 2; s++)
        assert (!`SCHED.pass_valid[s] || tag_ok(574 + s, 574 + s,
                {`SCHED.pass_second[s], `SCHED.pass_cfg_set[s], `SCHED.pass_block_parity[s]}));

      // FREQUENCY-DOMAIN STAGE
      assert (`FD.start == frames(576, 576));
      assert (`FD.read_pending == frames(576, 831));
      assert (!(`FD.read_pending && !`FD.start)
              || `FD.spec_rd_addr == 8'(ph - 9'd66));
      for (int k = 0; k <= 13; k++) begin
        assert (`FD.valid[k] == frames(577 + k, 832 + k));
        assert (`FD.first[k] == frames(577 + k, 577 + k));
      end
      assert (tag_ok(576, 831, {`FD.tag_pass_two, `FD.tag_set,
                                `FD.tag_parity}));
      assert (tag_ok(590, 845, `FD.inv_tag));

      // INVERSE TRANSFORM
      assert (`INV.first_q == frames(591, 591));
      assert (`INV.input_window_q == frames(592, 846));
      for (int k = 1; k <= 11; k++)
        assert (`INV.window_q[k] == frames(591 + first_cycle(k), 846 + first_cycle(k)));
      assert (!(`INV.first_q || `INV.input_window_q || |`INV.window_q) || `INV.count_now == 8'(ph - 9'd79));
      // The reset opens the control gate for one more edge, so only this way round holds.
      assert (!(`INV.first_q || `INV.input_window_q || |`INV.window_q) || `INV.control_enable);
      assert (tag_ok(591, 846, `INV.input_tag));
      assert (tag_ok(720, 859, `INV.middle_tag));
      assert (tag_ok(860, 1115, `INV.out_tag));
      assert (`INV.out_first == frames(860, 860));

      // SLICER
      assert (`SLICER.input_valid == frames(861, 1116));
      assert (tag_ok(861, 1116, {`SLICER.frame_pass2, `SLICER.frame_tag_set, `SLICER.frame_tag_parity}));

      // DECODER
      assert (`DECODER.cfg_enable == (`DECODER.packet_open && `DECODER.word_count >= 8'd192));
      assert (!(`DECODER.packet_open && `SCHED.set_held[`DECODER.inactive_set]));
      assert (!`DECODER.active_valid || settled(`DECODER.active_set));

      // BANKS
      assert (u_mutant.bank_write == `BANKS.bank_write);
      assert (!(|u_mutant.bank_write)
              || {u_mutant.write_index, u_mutant.write_data} == {`BANKS.write_index, `BANKS.write_data});

      // HELD SETS
      // A block holds its set from age 1 to 1935. No write to the set enters the stages after the
      // block's start, so from age 4 on none is left and the two selects are equal.
      for (int e = 0; e < 4; e++) begin
        if (ev[e] && (e < 3 || ph <= 9'd399)) begin
          assert (settled(`SCHED.entry_set[e]));
          for (int p = 0; p < 4; p++)
            if (512 * e + int'(ph) > p)
              assert (!writes(p, `SCHED.entry_set[e]));
        end
      end
    end
  end

endmodule

`undef SCHED
`undef FD
`undef INV
`undef SLICER
`undef DECODER
`undef BANKS
