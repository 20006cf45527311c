// Simulation only: checks the slice lemmas on every edge of a bench run, from the edge after the
// first reset of the units on. Compile with +define+LEMMA_ROOT=fde_slice_tb.dut.
module lemma_sim;

  logic [3:0] edges = 4'd0;
  int         active = 0;
  int         writes = 0;
  int         reads = 0;
  int         overlaps = 0;

  always @(posedge `LEMMA_ROOT.clk) begin
    if (edges == 4'd0 && `LEMMA_ROOT.unit_rst_n === '0)
      edges <= 4'd15;
    if (edges == 4'd15) begin
      active++;
      writes += `LEMMA_ROOT.u_output.write_valid;
      reads += `LEMMA_ROOT.u_output.read_active;
      overlaps += `LEMMA_ROOT.u_output.write_valid & `LEMMA_ROOT.u_output.read_active;
    end
  end

  slice_lemmas u_lemmas (.clk(`LEMMA_ROOT.clk), .edges(edges));

  final
    $display("LEMMAS checked on %0d edges: %0d with a pass-2 write, %0d reading, %0d both", active, writes, reads, overlaps);

endmodule
