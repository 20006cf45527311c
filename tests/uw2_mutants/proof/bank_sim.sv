// Simulation only: the bank lemmas on every edge of a bench run, from the units' first reset on.
module bank_sim;

  logic [3:0] edges = 4'd0;
  int         active = 0;
  int         decisions = 0;
  int         trailing = 0;
  int         trailing_b = 0;
  int         apart = 0;

  always @(posedge `LEMMA_ROOT.clk) begin
    if (edges == 4'd0 && `LEMMA_ROOT.unit_rst_n === '0)
      edges <= 4'd15;
    if (edges == 4'd15) begin
      active++;
      if (`LEMMA_ROOT.u_phase.u_slicer.input_valid) begin
        decisions++;
        if (!`LEMMA_ROOT.u_phase.u_slicer.frame_pass2
            && `LEMMA_ROOT.u_phase.u_slicer.time_index[7:5] == 3'd7) begin
          trailing++;
          trailing_b += `LEMMA_ROOT.u_phase.u_slicer.frame_uw_b;
        end
      end
      if (u_lemmas.mutant_uw_b !== `LEMMA_ROOT.u_phase.uw_b)
        apart++;
    end
  end

  bank_lemmas u_lemmas (.clk(`LEMMA_ROOT.clk), .edges(edges));

  final
    $display("LEMMAS checked on %0d edges: %0d decisions, %0d of pass 1 in segment 7 (%0d with UW B), %0d %s",
             active, decisions, trailing, trailing_b, apart, "edges with the selects of a bank apart");

endmodule
