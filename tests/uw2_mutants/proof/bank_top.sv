// Formal model only: the ECO level's slice, with the bank mutant's fact and its lemmas.
module bank_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [1:0]  s_axis_tuser,
  input  logic [15:0] scan_in
);

  // FIRST EDGE IN RESET
  // The reset reaches every unit three edges after the port, so from the fourth edge on all have
  // been reset. Every input is free after the first edge, resets included.
  logic [3:0] edges = 4'd0;

  always_ff @(posedge clk)
    if (edges != 4'd15)
      edges <= edges + 4'd1;

  always_comb
    if (edges == 4'd0)
      assume (!rst_n);

  fde_slice u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .m_axis_tdata    (),
    .m_axis_tvalid   (),
    .m_axis_tuser    (),
    .m_axis_tlast    (),
    .m_status_drop   (),
    .m_status_reject (),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  bank_lemmas u_lemmas (.clk(clk), .edges(edges));

endmodule
